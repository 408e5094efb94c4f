# TOOLS
SYNTH_TOOL = gatesyn
LAYOUT_TOOL = laypnr -exit

# The layout tool's own settings, which the flow's stages take in through their setup.
LAYOUT_TOOL_HOOKS = tools/layout_hooks.tcl
LAYOUT_TOOL_FILES = $(LAYOUT_TOOL_HOOKS)
export LAYOUT_TOOL_HOOKS

# SYNTHESIS
# The sources and the build folder come from the flow's settings, which may be read after this file.
.SECONDEXPANSION:
%/synth/synp.v: $$(call hashed,$$(RTL_SOURCES) tools/synth.tcl $$(SDC_FILES)) $$(HASH_DIR)/settings.sha256
	@mkdir -p $(@D) $*/logs
	$(SYNTH_TOOL) tools/synth.tcl > $*/logs/synth.log 2>&1 || (tail -20 $*/logs/synth.log; false)

synth: $$(SYNTH_NETLIST)

.PHONY: synth

# The netlist is reached only through its checksum, so make would take it for an intermediate file.
.PRECIOUS: %/synth/synp.v

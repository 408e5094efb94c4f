# EQUIVALENCE OF THE LAST NETLIST WITH THE RTL
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.
EQUIV_NETLIST ?= $(FLOW_BUILD)/3_4_place.v
EQUIV_HINTS ?= $(SYNTH_DIR)/hints
EQUIV_DIR = $(abspath $(realpath $(dir $(FLOW_BUILD)))/$(notdir $(FLOW_BUILD)))/equiv
EQUIV_WALL_S ?= 1200
EQUIV_THREADS ?= 4
EQUIV_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
EQUIV_LIBS = $(LIB_FILES_SS) $(MACRO_LIBS)
comma = ,
empty =
space = $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(abspath $(item))'))

equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top synp $(foreach lib,$(filter %SEQ_RVT_SS_nldm_220123.lib,$(LIB_FILES_SS)) $(MACRO_LIBS),--lib $(lib)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(EQUIV_RTL) \
	  > $(EQUIV_DIR)/ref.log 2>&1 || (tail -5 $(EQUIV_DIR)/ref.log; false)
	python3 tools/equiv_prepare.py $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(EQUIV_HINTS) $(EQUIV_DIR)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: synp" \
	  "verilog_design2_top: synp" \
	  "liberty_files: [$(call quoted,$(EQUIV_LIBS))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk]" \
	  "hints: ['in/hints']" \
	  "clock_gates: as_enables" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "threads: $(EQUIV_THREADS)" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQUIV_DIR)/eqcheck.log || tail -5 $(EQUIV_DIR)/eqcheck.log; exit $$status

.PHONY: equiv

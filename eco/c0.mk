# STEPPING C0 SOURCES
# Stepping C0 is a full-mask base at 1.25 GHz with B1's function and the REVISION register. Its RTL,
# reference model and bench are rtl/, model/ and tb/ with B1's patches and then C0's (eco/c0/)
# applied to copies in C0_SRC, so that rtl/, model/ and tb/ keep building A0, B0 and B1.
# C0_SRC/design.json is the design description of C0, with its clock and constraints.
C0_SRC ?= build/c0_src
C0_BUILD ?= build/synp_c0
C0_PERIOD_NS = 0.8
C0_SDC_FUNC = constraints/synp_c0_func.sdc
C0_SETTINGS ?= flow/settings_c0.tcl
C0_SDC_FILES = constraints/synp_common.sdc $(wildcard constraints/synp_c0_*.sdc)
C0_PATCHES = $(B1_PATCHES) $(wildcard eco/c0/*.patch)
C0_INPUTS = design.json eco/c0/design.py $(C0_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f)

$(C0_SRC)/design.json: $(call hashed,$(C0_INPUTS))
	rm -rf $(C0_SRC)
	mkdir -p $(C0_SRC)
	cp -r rtl model tb $(C0_SRC)/
	for p in $(C0_PATCHES); do patch -s -p1 -d $(C0_SRC) < $$p || exit 1; done
	python3 eco/c0/design.py design.json $(C0_SRC) $(C0_PERIOD_NS) $(C0_SDC_FUNC) > $@.new && mv $@.new $@

c0_src: $(C0_SRC)/design.json

C0_RTL_SOURCES = $(patsubst %,$(C0_SRC)/%,$(RTL_SOURCES))

# C0 LAYOUT
# C0 runs the project's flow, stage for stage, in a build folder of its own, with C0's sources and
# constraints. 'make c0-TARGET' makes the flow's TARGET for C0 (c0-place, c0-layout, c0-check_floorplan).
# The inner make gets folders of its own for the B0 and B1 builds that it would otherwise derive
# from its FLOW_BUILD, so that it never touches A0's.
C0_FLOW = FLOW_BUILD=$(C0_BUILD) RTL_SOURCES="$(C0_RTL_SOURCES)" SDC_FUNC=$(C0_SDC_FUNC) \
  FLOW_LEVEL_SETTINGS=$(C0_SETTINGS) \
  SDC_FILES="$(C0_SDC_FILES)" CONFIG=signoff/synp_c0.toml ECO_BUILD=$(C0_BUILD)_unused_b0 \
  B1_BUILD=$(C0_BUILD)_unused_b1

c0-%: $(C0_SRC)/design.json FORCE
	$(MAKE) --no-print-directory $* $(C0_FLOW)

.PHONY: c0_src

# C0 CHECKS
# A0's own checks on C0's layout, with C0's figures: the specification's 25% of cells in SLVT, and
# the utilization reported rather than held to A0's 52%. The abstract's pins must be A0's, pin for
# pin, since C0 drops into the chip's slice footprint unchanged.
C0_CHECKS = SLVT_MAX_PCT=25 UTIL_TOLERANCE_PCT=100 CHECK_DESIGN=$(C0_SRC)/design.json \
  CHECK_CELL_MODELS=checks/tie_cells.sv

check-c0: $(C0_SRC)/design.json
	$(MAKE) --no-print-directory check-all $(C0_FLOW) $(C0_CHECKS)
	$(MAKE) --no-print-directory check-c0-pins

check-c0-pins: $(C0_SRC)/design.json
	$(MAKE) --no-print-directory $(FLOW_BUILD)/views/synp.lef VIEWS_DIR=$(FLOW_BUILD)/views
	$(MAKE) --no-print-directory $(C0_BUILD)/views/synp.lef $(C0_FLOW) VIEWS_DIR=$(C0_BUILD)/views
	python3 checks/lef_pins.py $(FLOW_BUILD)/views/synp.lef $(C0_BUILD)/views/synp.lef

# C0 VIEWS
views_c0: c0-layout
	$(MAKE) --no-print-directory views_of $(C0_FLOW) VIEWS_DIR=$(C0_BUILD)/views VIEWS_CONSTRAINTS=constraints/synp_c0

.PHONY: check-c0 check-c0-pins views_c0

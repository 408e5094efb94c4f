# SETTINGS
FLOW_BUILD ?= build/synp
FLOW_THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
KLAYOUT ?= klayout
OPENROAD ?= openroad

LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
LIB_FILES_SS = $(foreach vt,RVT LVT SLVT,$(filter-out %FAKE.lib,$(wildcard $(LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*)))
# The fast corner takes the same releases of the libraries as the slow one.
LIB_FILES_FF = $(subst _SS_,_FF_,$(LIB_FILES_SS))
MACRO_LIBS = $(addprefix $(LIB_DIR)/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt

RTL_SOURCES = rtl/synp_pkg.sv $(filter-out rtl/synp_pkg.sv,$(wildcard rtl/*.sv))
SDC_FUNC = constraints/synp_func.sdc
# The B0 and C0 steppings' constraints belong to their own builds.
SDC_FILES = $(filter-out constraints/synp_b0_% constraints/synp_c0_%,$(wildcard constraints/*.sdc))
SYNTH_DIR = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/synp.v

export FLOW_BUILD FLOW_THREADS PLATFORM_DIR LIB_FILES_SS LIB_FILES_FF MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS
export RTL_SOURCES SDC_FUNC SYNTH_DIR SYNTH_NETLIST

# A level other than A0 names a file of its own settings, which override flow/settings.tcl.
FLOW_LEVEL_SETTINGS ?=
export FLOW_LEVEL_SETTINGS

# CONTENT STAMPS
# A stage depends on checksums of its inputs, not on their dates. Each checksum file is written
# again only when the content changes, so a stage whose inputs came out the same is not run again.
# Levels built side by side share some stamps, so each writer takes a file name of its own first.
HASH_DIR = $(FLOW_BUILD)/hash
hashed = $(patsubst %,$(HASH_DIR)/%.sha256,$(1))

$(HASH_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; sha256sum $< | cut -d ' ' -f 1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Settings that reach the scripts through the environment count as an input of every stage.
FLOW_SETTINGS = FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_TOOL=$(LAYOUT_TOOL)
$(HASH_DIR)/settings.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$.new; echo '$(FLOW_SETTINGS)' | sha256sum | cut -d ' ' -f 1 > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# STAGES
# A stage's inputs are the database before it, its script, the shared setup and the constraints.
FLOW_COMMON = $(call hashed,flow/setup.tcl flow/settings.tcl $(FLOW_LEVEL_SETTINGS) $(SDC_FILES) $(LAYOUT_TOOL_FILES)) \
  $(HASH_DIR)/settings.sha256

define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	$(LAYOUT_TOOL) flow/$(1).tcl > $(FLOW_BUILD)/logs/$(1).log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/$(1).log; false)
endef

# stage TARGET, SCRIPT, INPUT DATABASE
define stage
$(FLOW_BUILD)/$(1): $(call hashed,$(3) flow/$(2).tcl) $(FLOW_COMMON)
	$$(call run_stage,$(2))
endef

$(eval $(call stage,2_1_floorplan.odb,floorplan,$(SYNTH_NETLIST)))
$(eval $(call stage,2_2_scan.odb,scan_swap,$(FLOW_BUILD)/2_1_floorplan.odb))
$(eval $(call stage,2_3_macros.odb,macros,$(FLOW_BUILD)/2_2_scan.odb))
$(eval $(call stage,2_4_pins.odb,pins,$(FLOW_BUILD)/2_3_macros.odb))
$(FLOW_BUILD)/2_4_pins.odb: $(call hashed,flow/pin_places.tcl)
$(eval $(call stage,2_5_taps.odb,tapcells,$(FLOW_BUILD)/2_4_pins.odb))
$(eval $(call stage,2_6_pdn.odb,pdn,$(FLOW_BUILD)/2_5_taps.odb))
$(eval $(call stage,3_1_global_place.odb,global_place,$(FLOW_BUILD)/2_6_pdn.odb))
$(eval $(call stage,3_2_spares.odb,spares,$(FLOW_BUILD)/3_1_global_place.odb))
$(eval $(call stage,3_3_scan_stitch.odb,scan_stitch,$(FLOW_BUILD)/3_2_spares.odb))
$(eval $(call stage,3_4_place.odb,place,$(FLOW_BUILD)/3_3_scan_stitch.odb))
$(eval $(call stage,3_5_place_repair.odb,place_repair,$(FLOW_BUILD)/3_4_place.odb))
$(eval $(call stage,4_1_cts.odb,cts,$(FLOW_BUILD)/3_5_place_repair.odb))
$(eval $(call stage,4_2_cts_repair.odb,cts_repair,$(FLOW_BUILD)/4_1_cts.odb))
$(eval $(call stage,5_1_global_route.odb,global_route,$(FLOW_BUILD)/4_2_cts_repair.odb))
$(eval $(call stage,5_2_route.odb,detailed_route,$(FLOW_BUILD)/5_1_global_route.odb))
$(eval $(call stage,5_3_route_repair.odb,route_repair,$(FLOW_BUILD)/5_2_route.odb))
$(FLOW_BUILD)/5_3_route_repair.odb: $(call hashed,flow/link_paths.tcl flow/clock_slew.tcl)
$(eval $(call stage,5_4_antenna.odb,antenna,$(FLOW_BUILD)/5_3_route_repair.odb))
$(eval $(call stage,6_1_fill.odb,fill,$(FLOW_BUILD)/5_4_antenna.odb))
$(eval $(call stage,6_final.odb,final,$(FLOW_BUILD)/6_1_fill.odb))

# Files that a stage writes beside its database.
$(FLOW_BUILD)/3_4_place.def $(FLOW_BUILD)/3_4_place.v: $(FLOW_BUILD)/3_4_place.odb ;
$(FLOW_BUILD)/4_2_cts_repair.def: $(FLOW_BUILD)/4_2_cts_repair.odb ;
$(FLOW_BUILD)/5_1_global_route.def: $(FLOW_BUILD)/5_1_global_route.odb ;
$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.odb ;

# GDS
# KLayout streams the final DEF with the platform's layer map and merges the cells' layouts. The SRAM
# macros of the kit have no layout and stay empty cells.
$(FLOW_BUILD)/6_final.gds: $(call hashed,$(FLOW_BUILD)/6_final.def flow/gds.py)
	$(KLAYOUT) -b -zz -r flow/gds.py -rd design=$(FLOW_BUILD)/6_final.def -rd out=$@ \
	  -rd tech=$(LAYER_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  > $(FLOW_BUILD)/logs/gds.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/gds.log; false)

# PICTURE
$(FLOW_BUILD)/layout.png: $(call hashed,$(FLOW_BUILD)/6_final.def flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/6_final.def PICTURE=$@ \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 || (tail -20 $(FLOW_BUILD)/logs/picture.log; false)

# TARGETS
floorplan: $(FLOW_BUILD)/2_1_floorplan.odb
scan_swap: $(FLOW_BUILD)/2_2_scan.odb
macros: $(FLOW_BUILD)/2_3_macros.odb
pins: $(FLOW_BUILD)/2_4_pins.odb
tapcells: $(FLOW_BUILD)/2_5_taps.odb
pdn: $(FLOW_BUILD)/2_6_pdn.odb
global_place: $(FLOW_BUILD)/3_1_global_place.odb
spares: $(FLOW_BUILD)/3_2_spares.odb
scan_stitch: $(FLOW_BUILD)/3_3_scan_stitch.odb
place: $(FLOW_BUILD)/3_4_place.odb $(FLOW_BUILD)/3_4_place.def
place_repair: $(FLOW_BUILD)/3_5_place_repair.odb
cts: $(FLOW_BUILD)/4_2_cts_repair.odb
global_route: $(FLOW_BUILD)/5_1_global_route.odb
route: $(FLOW_BUILD)/5_4_antenna.odb
final: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v
gds: $(FLOW_BUILD)/6_final.gds
picture: $(FLOW_BUILD)/layout.png
layout: final gds picture

# CHECKS
check_floorplan: $(FLOW_BUILD)/3_4_place.odb flow/check_floorplan.tcl
	CHECK_DB=$(FLOW_BUILD)/3_4_place.odb $(LAYOUT_TOOL) flow/check_floorplan.tcl > $(FLOW_BUILD)/logs/check_floorplan.log 2>&1; \
	  status=$$?; cat $(FLOW_BUILD)/logs/check_floorplan.log; exit $$status

# Worst setup path of each class of path that the plan weighs, on the database of PATHS_STAGE as it
# stands: the report builds nothing.
PATHS_STAGE ?= 3_4_place
paths:
	test -f $(FLOW_BUILD)/$(PATHS_STAGE).odb || (echo "paths: no database $(FLOW_BUILD)/$(PATHS_STAGE).odb"; false)
	PATHS_DB=$(PATHS_STAGE).odb PATHS_OUT=$(FLOW_BUILD)/reports/paths_$(PATHS_STAGE).tsv \
	  PATHS_TREE=$(if $(filter 4_% 5_% 6_%,$(PATHS_STAGE)),1,0) \
	  $(LAYOUT_TOOL) flow/path_classes.tcl > $(FLOW_BUILD)/logs/paths_$(PATHS_STAGE).log 2>&1 \
	  || (tail -20 $(FLOW_BUILD)/logs/paths_$(PATHS_STAGE).log; false)
	column -t -s '	' $(FLOW_BUILD)/reports/paths_$(PATHS_STAGE).tsv

clean_flow:
	rm -rf $(FLOW_BUILD)

.PHONY: FORCE floorplan scan_swap macros pins tapcells pdn global_place spares scan_stitch place place_repair cts
.PHONY: global_route route final gds picture layout check_floorplan paths clean_flow

# BUMP-PLAN MARGIN
# The static drop under a coarser bump array than the planned one: every other column and every
# other row of each rail (86.4 um by 50 um, 12 VDD and 8 VSS bumps). The variant configuration is
# generated from the sign-off's own, with only the [power] sources replaced, and the sign-off's
# power and drop checks run on the routed database. The 2% limit applies to the planned array only,
# so this run's verdict is read for its figures.
IR_COARSE = build/ir_coarse
# It reads the routed database as it stands and builds nothing.
ir-coarse:
	test -f $(FLOW_BUILD)/6_final.def || (echo "ir-coarse: no routed database in $(FLOW_BUILD)"; false)
	mkdir -p $(IR_COARSE)
	python3 flow/bumps.py --column-pitch 86.4 --row-pitch 50 --rows 5 --config $(CONFIG) > $(IR_COARSE)/synp_coarse.toml
	-$(SIGNOFF) run $(IR_COARSE)/synp_coarse.toml -j $(SIGNOFF_JOBS) -D build=$(FLOW_BUILD) --only ir --out $(IR_COARSE)/signoff
	python3 -c "import json; c=json.load(open('$(IR_COARSE)/signoff/report.json'))['checks']['ir']; [print(i['name'], i['status'], i['text']) for i in c['items']]"

.PHONY: ir-coarse

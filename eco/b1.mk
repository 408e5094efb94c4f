# STEPPING B1 SOURCES
# Stepping B1 changes the RTL, the reference model and the bench only through the patches in
# eco/b1/. They are applied to copies in B1_SRC, so that rtl/, model/ and tb/ keep building A0
# and B0. B1_SRC/design.json is the design description of B1: the same as design.json with the
# RTL, model and bench files taken from the copies.
B1_SRC ?= build/b1_src
B1_PATCHES = $(wildcard eco/b1/*.patch)
B1_PLUSARGS = eco/b1/plusargs.txt
B1_INPUTS = design.json eco/b1/design.py $(B1_PLUSARGS) $(B1_PATCHES) $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.f)

$(B1_SRC)/design.json: $(call hashed,$(B1_INPUTS))
	rm -rf $(B1_SRC)
	mkdir -p $(B1_SRC)
	cp -r rtl model tb $(B1_SRC)/
	for p in $(B1_PATCHES); do patch -s -p1 -d $(B1_SRC) < $$p || exit 1; done
	python3 eco/b1/design.py design.json $(B1_SRC) $(B1_PLUSARGS) > $@.new && mv $@.new $@

b1_src: $(B1_SRC)/design.json

# The RTL files of B1, in the order of design.json
B1_RTL_SOURCES = $(patsubst %,$(B1_SRC)/%,$(RTL_SOURCES))

.PHONY: b1_src

# B1 SYNTHESIS
# The patched RTL is synthesized by the same script and settings as A0. Its netlist is the
# reference of the metal-only ECO and the sign-off's synthesized netlist of B1. The inner make gets
# a B1 folder of its own, since a B1_BUILD from the command line would make its synthesis this rule.
B1_BUILD ?= $(FLOW_BUILD)_b1
B1_SYNTH_NETLIST = $(B1_BUILD)/synth/synp.v

$(B1_SYNTH_NETLIST): $(B1_SRC)/design.json FORCE
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(B1_BUILD) B1_BUILD=$(B1_BUILD)_b1 RTL_SOURCES="$(B1_RTL_SOURCES)"

b1_synth: $(B1_SYNTH_NETLIST)

.PHONY: b1_synth

# PATCH
# The logic that differs between B0's routed netlist and B1's synthesized one, mapped onto the
# spare cells' functions. A first pass lists the B0 nets that the patch may read, the router's
# timer gives their arrival times on the B0 wires, and the second pass lets the latest of them
# enter the patch last.
B1_PATCH = $(B1_BUILD)/patch.json
B1_PATCH_ARGS = --ref $(B1_SYNTH_NETLIST) --impl $(ECO_BUILD)/6_final.v --impl-def $(ECO_BUILD)/6_final.def \
  --liberty $(LIB_FILES_SS) $(MACRO_LIBS)

$(B1_BUILD)/candidates.txt: $(call hashed,$(ECO_BUILD)/6_final.v $(ECO_BUILD)/6_final.def $(B1_SYNTH_NETLIST) flow/eco_b1_patch.py)
	@mkdir -p $(B1_BUILD)/logs
	python3 flow/eco_b1_patch.py $(B1_PATCH_ARGS) --out $(B1_BUILD)/patch_first.json --candidates $@ \
	  > $(B1_BUILD)/logs/patch_first.log 2>&1 || (tail -20 $(B1_BUILD)/logs/patch_first.log; false)

$(B1_BUILD)/arrivals.txt: $(B1_BUILD)/candidates.txt $(call hashed,$(ECO_BUILD)/6_final.odb flow/eco_b1_arrivals.tcl)
	FLOW_BUILD=$(ECO_BUILD) B1_CANDIDATES=$< B1_ARRIVALS=$@ SDC_FUNC=$(SDC_B0_FUNC) \
	  $(LAYOUT_TOOL) flow/eco_b1_arrivals.tcl > $(B1_BUILD)/logs/arrivals.log 2>&1 \
	  || (tail -20 $(B1_BUILD)/logs/arrivals.log; false)

# Where no circuit lets every late net enter last within the search's depth, the first pass's patch,
# found without arrival times, is taken, and the ECO's timing judges it. The mended RTL's B0 was such a
# case: the ordered search left six inputs after four splits, and with five it found 36 gates that
# the confirmation patterns rejected.
$(B1_PATCH): $(B1_BUILD)/arrivals.txt
	python3 flow/eco_b1_patch.py $(B1_PATCH_ARGS) --out $@ --arrivals $< \
	  > $(B1_BUILD)/logs/patch.log 2>&1 \
	  || { grep -q 'no circuit of at most' $(B1_BUILD)/logs/patch.log && cp $(B1_BUILD)/patch_first.json $@ \
	       && echo "B1 patch: the first pass's patch, found without arrival times"; } \
	  || (tail -20 $(B1_BUILD)/logs/patch.log; false)

$(B1_BUILD)/patch.tcl: $(B1_PATCH) flow/json_tcl.py
	python3 flow/json_tcl.py $< > $@

# METAL-ONLY ECO
# It starts from the routed B0 database and changes only connections and wires. The touched nets
# are routed in a scratch session of the layout tool, which the ECO starts (flow/eco_b1_route.tcl).
B1_ECO_SCRIPTS = flow/eco_b1.tcl flow/eco_b1_hold.py flow/eco_b1_route.tcl
$(B1_BUILD)/6_final.odb: $(call hashed,$(ECO_BUILD)/6_final.odb $(B1_ECO_SCRIPTS) $(B1_BUILD)/patch.tcl) $(FLOW_COMMON)
	@mkdir -p $(B1_BUILD)/logs
	FLOW_BUILD=$(ECO_BUILD) B1_BUILD=$(B1_BUILD) B1_PATCH=$(B1_BUILD)/patch.tcl SDC_FUNC=$(SDC_B0_FUNC) \
	  LAYOUT_TOOL="$(LAYOUT_TOOL)" $(LAYOUT_TOOL) flow/eco_b1.tcl > $(B1_BUILD)/logs/eco_b1.log 2>&1 || (tail -20 $(B1_BUILD)/logs/eco_b1.log; false)
	@grep -E '^(ECO|ROUTE) ' $(B1_BUILD)/logs/eco_b1.log

$(B1_BUILD)/6_final.def $(B1_BUILD)/6_final.v $(B1_BUILD)/6_final.spef: $(B1_BUILD)/6_final.odb ;

$(B1_BUILD)/6_final.gds: $(call hashed,$(B1_BUILD)/6_final.def flow/gds.py)
	$(KLAYOUT) -b -zz -r flow/gds.py -rd design=$(B1_BUILD)/6_final.def -rd out=$@ \
	  -rd tech=$(LAYER_TECH) -rd lefs="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd cells="$(CELL_GDS)" \
	  > $(B1_BUILD)/logs/gds.log 2>&1 || (tail -20 $(B1_BUILD)/logs/gds.log; false)

eco_b1: $(B1_BUILD)/6_final.odb $(B1_BUILD)/6_final.def $(B1_BUILD)/6_final.v $(B1_BUILD)/6_final.gds

.PHONY: eco_b1

# EQUIVALENCE OF THE B0 NETLIST WITH THE A0 NETLIST
# The ECO only adds buffers to and resizes cells of the routed A0 design, so its netlist is proved
# equal to A0's register by register, scan chains included. eqcheck refuses paths through a symbolic
# link and inputs in its working folder, so it runs in the real build folder with its inputs one
# folder below. The list quoting comes from the equivalence include of the A0 flow.
ECO_BUILD ?= $(FLOW_BUILD)_b0
EQUIV_B0_DIR = $(abspath $(realpath $(dir $(ECO_BUILD)))/$(notdir $(ECO_BUILD)))/equiv
EQUIV_B0_WALL_S ?= 1200
EQUIV_B0_THREADS ?= 4

equiv_b0: $(FLOW_BUILD)/6_final.v $(ECO_BUILD)/6_final.v
	@rm -rf $(EQUIV_B0_DIR)
	@mkdir -p $(EQUIV_B0_DIR)/in
	cp $(FLOW_BUILD)/6_final.v $(EQUIV_B0_DIR)/in/a0.v
	cp $(ECO_BUILD)/6_final.v $(EQUIV_B0_DIR)/in/b0.v
	printf '%s\n' \
	  "input_paths: ['in/a0.v', 'in/b0.v']" \
	  "verilog_design1_top: synp" \
	  "verilog_design2_top: synp" \
	  "liberty_files: [$(call quoted,$(LIB_FILES_SS) $(MACRO_LIBS))]" \
	  "registers: paired" \
	  "clock: [core_clk]" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]" \
	  "budget_wall_s: $(EQUIV_B0_WALL_S)" \
	  "threads: $(EQUIV_B0_THREADS)" > $(EQUIV_B0_DIR)/job.yaml
	cd $(EQUIV_B0_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -h "Verdict" $(EQUIV_B0_DIR)/eqcheck.log || tail -5 $(EQUIV_B0_DIR)/eqcheck.log; exit $$status

.PHONY: equiv_b0

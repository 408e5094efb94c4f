# EQUIVALENCE OF THE B1 NETLIST WITH THE B0 NETLIST
# B1 changes the next state of the registers that its ECO drives, and nothing else. eqcheck pairs
# the registers by name and must find exactly those points different; its verdict is then
# NOT-EQUIVALENT (exit 1), and any other verdict, or another set of points, fails.
EQUIV_B1_DIR = $(abspath $(realpath $(dir $(B1_BUILD)))/$(notdir $(B1_BUILD)))/equiv
EQUIV_B1_WALL_S ?= 1200
EQUIV_B1_THREADS ?= 4

equiv_b1: $(ECO_BUILD)/6_final.v $(B1_BUILD)/6_final.v
	@rm -rf $(EQUIV_B1_DIR)
	@mkdir -p $(EQUIV_B1_DIR)/in
	cp $(ECO_BUILD)/6_final.v $(EQUIV_B1_DIR)/in/b0.v
	cp $(B1_BUILD)/6_final.v $(EQUIV_B1_DIR)/in/b1.v
	printf '%s\n' \
	  "input_paths: ['in/b0.v', 'in/b1.v']" \
	  "verilog_design1_top: synp" \
	  "verilog_design2_top: synp" \
	  "liberty_files: [$(call quoted,$(LIB_FILES_SS) $(MACRO_LIBS))]" \
	  "registers: paired" \
	  "clock: [core_clk]" \
	  "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]" \
	  "budget_wall_s: $(EQUIV_B1_WALL_S)" \
	  "threads: $(EQUIV_B1_THREADS)" > $(EQUIV_B1_DIR)/job.yaml
	cd $(EQUIV_B1_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > $(EQUIV_B1_DIR)/status
	python3 tools/equiv_points.py $(EQUIV_B1_DIR)/eqcheck.log $$(cat $(EQUIV_B1_DIR)/status) \
	  $(B1_BUILD)/changed_registers.txt $(EQUIV_B1_DIR)/points.txt

.PHONY: equiv_b1

set_thread_count $::env(FLOW_THREADS)
set views $::env(VIEWS_DIR)
read_db $::env(FLOW_BUILD)/6_final.odb

# ABSTRACT
# Every layer that the block uses is closed over the whole die, so the chip's router reaches the
# block only at its pins.
write_abstract_lef -bloat_occupied_layers $views/synp.lef

# NETLIST
# Fillers, decaps and well taps have no function and no pins but supplies, so they stay in the
# GDS only.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/synp.v

# PARASITICS
# The platform's rules hold a single model, which sign-off takes for every corner.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $views/synp.spef

set_thread_count $::env(FLOW_THREADS)
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)

# LIBRARIES
set libs [dict get {ss LIB_FILES_SS tt LIB_FILES_TT ff LIB_FILES_FF} $corner]
foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN
read_db $::env(FLOW_BUILD)/6_final.odb

# CONSTRAINTS
# The functional constraints as written for the hand-off, less their port drivers. A model carries
# the clock port's driving cell in every arc, and the chip's own drivers come on top of that.
read_sdc $views/model/synp_func.sdc
read_spef $views/synp.spef

# TIMING MODEL
write_timing_model -library_name synp_$corner -cell_name synp $views/synp_$corner.lib

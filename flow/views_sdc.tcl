set_thread_count $::env(FLOW_THREADS)
set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# LIBRARIES
# All three corners are loaded, so the reference register that each port budget counts from is
# the one nearest the mean clock arrival at every corner.
set corners {slow typical fast}
define_corners {*}$corners
foreach corner $corners libs {LIB_FILES_SS LIB_FILES_TT LIB_FILES_FF} {
  foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
read_db $::env(FLOW_BUILD)/6_final.odb
read_spef $views/synp.spef

# CONSTRAINTS
# The mode's constraints are read as sign-off reads them, behind the built tree, and written back
# with every budget resolved, so that the file needs none of the procedures that it sources.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $views/synp_$mode.sdc

# SETTINGS FROM MAKE
set platform   $env(PLATFORM_DIR)
set out_dir    $env(SYNTH_DIR)
set sources    $env(RTL_SOURCES)
set sdc_file   $env(SDC_FUNC)

# LIBRARIES
# The first library sets the units (ps, fF), so the macros' views, in ns and pF, come last.
set_thread_count $env(FLOW_THREADS)
foreach lib $env(LIB_FILES_SS) {
  read_liberty $lib
}
foreach lib $env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) {
  read_lef $lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}

# CELLS
# Plain flops go to DFFHQN, whose scan twin SDFH has the same QN polarity. Clock gates are ICGx1.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *DC_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# DESIGN
set_flatten_separator /
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
# The flow-link output registers are timed from the clock pin over a short branch of their own, where
# a clock gate's delay would come out of the output budget. They keep their enables as multiplexers.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8 \
  -except {u_table/u_link_tx/flm_tx_data u_table/u_link_tx/flm_tx_valid}
read_rtl -top synp $sources
read_sdc -read_dir /opt/signoff $sdc_file

# BUILD
synthesize -effort medium -stages $out_dir/stages
write_netlist $out_dir/synp.v
write_register_record $out_dir/registers.txt
write_hints $out_dir/hints

# REPORTS
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/timing.rpt

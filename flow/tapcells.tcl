set input_db 2_4_pins.odb
source [file join [file dirname [info script]] setup.tcl]

# TAPS
# Rows are cut 2 um around every macro, which keeps its halo free of cells.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -distance 25 -halo_width_x 2 -halo_width_y 2

write_db $::env(FLOW_BUILD)/2_5_taps.odb

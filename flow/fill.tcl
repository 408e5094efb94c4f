set input_db 5_4_antenna.odb
source [file join [file dirname [info script]] setup.tcl]

# FILL
# Every gap in the rows gets a filler of its neighbours' threshold voltage, which the kit's rules
# want. Decap cells stay out, since their metal can break spacing to the routed wires.
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement -verbose

write_db $::env(FLOW_BUILD)/6_1_fill.odb

set usage "usage: tclsh cell_models.tcl KIT_VERILOG_DIR OUTPUT.v"
lassign $argv kit output
if {$output eq ""} {
  puts stderr $usage
  exit 2
}

# The kit models only the regular threshold voltage, and the low and super-low flavors have the same
# logic, so each module is written once for every flavor. Primitives are repeated in every file of
# the kit and are kept once. The clock gate's model comes from the testbench models instead.
set files [lsort [glob -directory $kit asap7sc7p5t_*_RVT_*.v]]
lappend files [file join $kit empty.v]
if {[llength $files] < 6} {
  puts stderr "cell models missing in $kit"
  exit 2
}

set primitives {}
set modules {}
foreach path $files {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  foreach unit [regexp -all -inline {\nprimitive\s.*?\nendprimitive} $text] {
    regexp {primitive\s+(\w+)} $unit -> name
    if {![dict exists $primitives $name]} {
      dict set primitives $name $unit
    }
  }
  foreach unit [regexp -all -inline {\nmodule\s.*?\nendmodule} $text] {
    regexp {module\s+(\w+)} $unit -> name

    # The timing checks would drive the delayed copies of the inputs, but the simulator ignores
    # specify blocks, so each copy is tied to its input.
    set inputs {}
    foreach {declaration list} [regexp -all -inline {\n\s*input\s+([\w, ]+);} $unit] {
      lappend inputs {*}[split $list ", "]
    }
    set ties {}
    foreach {declaration list} [regexp -all -inline {\n\s*wire\s+(delayed_[\w, ]+);} $unit] {
      foreach signal [split $list ", "] {
        if {[regexp {^delayed_(\w+)$} $signal -> input] && $input in $inputs} {
          append ties "\tassign $signal = $input;\n"
        }
      }
    }
    regsub {\nendmodule$} $unit "\n$ties\nendmodule" unit

    # The table primitives of flops and latches update their outputs at once, which races in the
    # simulator where a gated clock arrives later than a free one. Nonblocking registers do not.
    regsub -all {altos_dff\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*,\s*\w+\s*\);} $unit \
      "reg \\1_state;\n\talways @(posedge \\2) \\1_state <= \\3;\n\tassign \\1 = \\1_state;" unit
    regsub -all {altos_latch\s*\(\s*(\w+)\s*,\s*\w+\s*,\s*(\w+)\s*,\s*(\w+)\s*\);} $unit \
      "reg \\1_state;\n\talways @* if (\\2) \\1_state <= \\3;\n\tassign \\1 = \\1_state;" unit
    if {$name ne "ICGx1_ASAP7_75t_R"} {
      dict set modules $name $unit
    }
  }
}

set channel [open $output w]
puts $channel "`timescale 1ns/1ps"
foreach unit [dict values $primitives] {
  puts $channel $unit
}
foreach flavor {R L SL} {
  dict for {name unit} $modules {
    regsub {_ASAP7_75t_R\M} $unit "_ASAP7_75t_$flavor" unit
    puts $channel $unit
  }
}
close $channel
puts "cell models: [dict size $modules] cells in 3 flavors, [dict size $primitives] primitives"

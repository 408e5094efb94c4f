set corner $::env(VIEWS_CORNER)
set build $::env(FLOW_BUILD)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$build/views"}]
set scratch [expr {[info exists ::env(CHECK_BUILD)] ? $::env(CHECK_BUILD) : "$build/checks"}]

set input_groups {
  header_in {hdr_in_valid hdr_in_data[*] hdr_in_meta[*] hdr_in_last hdr_out_ready}
  link_in {flm_rx_valid flm_rx_data[*] flm_rx_credit}
}
set output_groups {
  header_out {hdr_in_ready hdr_out_valid hdr_out_data[*] hdr_out_meta[*] hdr_out_last}
  link_out {flm_tx_valid flm_tx_data[*] flm_tx_credit}
}

# LIBRARIES
# Only this corner is loaded. The typical and fast corners take the same releases of the libraries
# as the slow one. The model is read before any netlist, so that its instance in the wrapper below
# links to the model and not to the block's module of the same name.
set release [string map [list _SS_ _[string toupper $corner]_] $::env(LIB_FILES_SS)]
foreach lib [concat $release $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_liberty $views/synp_$corner.lib

# FIGURES
# Setup and hold are the times before and after the clock edge at the core_clk pin between which
# the port must be stable, found from the slack with no input delay and no uncertainty. Output
# figures are arrivals at the port from that edge.
proc input_figures {ports period} {
  set figures {}
  foreach port $ports {
    set name [get_full_name $port]
    # An unconnected port reads as zero slack, not as unconstrained.
    set net [get_nets -quiet $name]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
      continue
    }
    foreach edge {rise fall} {
      set setup [get_property $port slack_max_$edge]
      set hold [get_property $port slack_min_$edge]
      if {$setup ne "INF"} {
        dict set figures "setup $name $edge" [expr {$period - $setup}]
      }
      if {$hold ne "INF"} {
        dict set figures "hold $name $edge" [expr {-$hold}]
      }
    }
  }
  return $figures
}

proc output_figures {ports} {
  set figures {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check delay} {late max early min} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $delay]
        if {[llength $ends] > 0} {
          dict set figures "$check $name $edge" [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]
        }
      }
    }
  }
  return $figures
}

# The worst few arcs of a group and check, counted once a port.
proc worst_arcs {figures check count order} {
  set arcs {}
  foreach key [dict keys $figures "$check *"] {
    lappend arcs [list $key [dict get $figures $key]]
  }
  set chosen {}
  set seen {}
  foreach arc [lsort -real -index 1 -$order $arcs] {
    set port [lindex $arc 0 1]
    if {$port ni $seen && [llength $chosen] < $count} {
      lappend seen $port
      lappend chosen [lindex $arc 0]
    }
  }
  return $chosen
}

# BLOCK
read_verilog $build/6_final.v
link_design synp
read_sdc $views/model/synp_func.sdc
read_spef $views/synp.spef

# The port budgets and the clock uncertainty are left out, since the chip applies its own.
set period [get_property [get_clocks core_clk] period]
set_clock_uncertainty 0 [all_clocks]
set inputs {}
foreach {group patterns} $input_groups {
  set ports($group) [get_ports $patterns]
  foreach port $ports($group) {
    lappend inputs [get_full_name $port]
  }
}
unset_input_delay [get_ports $inputs]
set_input_delay 0 -clock core_clk [get_ports $inputs]
foreach {group patterns} $output_groups {
  set ports($group) [get_ports $patterns]
}

# WORST ARCS
set worst_count 2
set arcs {}
foreach {group patterns} $input_groups {
  set figures [input_figures $ports($group) $period]
  foreach check {setup hold} {
    foreach arc [worst_arcs $figures $check $worst_count decreasing] {
      lappend arcs $group $arc
      set derated($arc) [dict get $figures $arc]
    }
  }
}
foreach {group patterns} $output_groups {
  set figures [output_figures $ports($group)]
  foreach {check order} {late decreasing early increasing} {
    foreach arc [worst_arcs $figures $check $worst_count $order] {
      lappend arcs $group $arc
      set derated($arc) [dict get $figures $arc]
    }
  }
}

# The model is compared with the block's loads at the chosen outputs.
foreach {group arc} $arcs {
  set port [get_ports [lindex $arc 1]]
  if {[get_property $port direction] eq "output"} {
    set load([lindex $arc 1]) [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
  }
}

# The same arcs at nominal delay, without the variation derates.
unset_timing_derate
foreach {group arc} $arcs {
  lassign $arc check name edge
  set port [get_ports $name]
  if {$check in {setup hold}} {
    set figures [input_figures $port $period]
  } else {
    set figures [output_figures $port]
  }
  set nominal($arc) [dict get $figures $arc]
}

# MODEL
# The model stands alone in a wrapper, with no slew at the clock and the inputs, and the block's
# own output loads.
set widths {}
set directions {}
foreach lib_pin [get_lib_pins synp_$corner/synp/*] {
  set name [get_full_name $lib_pin]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> bus bit]} {
    if {![dict exists $widths $bus] || [dict get $widths $bus] <= $bit} {
      dict set widths $bus [expr {$bit + 1}]
    }
  } else {
    dict set directions $name [get_property $lib_pin direction]
  }
}
file mkdir $scratch
set wrapper $scratch/synp_model_$corner.v
set out [open $wrapper w]
puts $out "module synp_model ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
  if {[dict exists $widths $name]} {
    puts $out "  $direction \[[expr {[dict get $widths $name] - 1}]:0\] $name;"
  } else {
    puts $out "  $direction $name;"
  }
}
set connections {}
foreach name [dict keys $directions] {
  lappend connections ".$name\($name\)"
}
puts $out "  synp block ([join $connections {, }]);"
puts $out "endmodule"
close $out

read_verilog $wrapper
link_design synp_model
if {[get_property [get_cells block] is_hierarchical]} {
  puts "views_timing unknown: the wrapper linked the block's netlist, not the model"
  exit 2
}
# With an ideal clock the timer takes the model's clock tree path off every arc, so the clock is
# propagated as it is at the chip level.
create_clock -name core_clk -period $period [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_input_transition 0 [all_inputs]
set_output_delay 0 -clock core_clk [all_outputs]
set_input_delay 0 -clock core_clk [get_ports $inputs]
foreach {name cap} [array get load] {
  set_load $cap [get_ports $name]
}

# REPORT
puts [format "%-6s %-10s %-6s %-22s %-5s %10s %10s %10s" corner group check port edge block nominal model]
foreach {group arc} $arcs {
  lassign $arc check name edge
  set port [get_ports $name]
  if {$check in {setup hold}} {
    set figures [input_figures $port $period]
  } else {
    set figures [output_figures $port]
  }
  set model [expr {[dict exists $figures $arc] ? [format %.2f [dict get $figures $arc]] : "none"}]
  puts [format "%-6s %-10s %-6s %-22s %-5s %10.2f %10.2f %10s" $corner $group $check $name $edge \
    $derated($arc) $nominal($arc) $model]
}

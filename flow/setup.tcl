# SETTINGS
# A0's settings come first, and a level's own file (FLOW_LEVEL_SETTINGS) overrides some of them.
source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
  source $::env(FLOW_LEVEL_SETTINGS)
}

# LIBRARIES
# Standard cells come first, since the first library gives the session its units (ps, fF). Stages that
# repair hold set corners to {slow fast} before this file; the SRAM macros have one view for both.
set_thread_count $::env(FLOW_THREADS)
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set libs [dict get {slow LIB_FILES_SS fast LIB_FILES_FF} $corner]
  foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    if {[llength $corners] > 1} {
      read_liberty -corner $corner $lib
    } else {
      read_liberty $lib
    }
  }
}

# DESIGN
if {$input_db eq ""} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST)
  link_design synp
} else {
  read_db $::env(FLOW_BUILD)/$input_db
}

# CONSTRAINTS
# The functional constraints hold scan_en at 0. The flow leaves it free, so that its port gets a
# buffer and its net a tree like any other, and shift paths get hold repair too.
proc read_constraints {} {
  read_sdc $::env(SDC_FUNC)
  unset_case_analysis [get_ports scan_en]
}
read_constraints

# CELLS
# Repairs keep to the cells that synthesis may use, and bring in no flop without scan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFF* SDFL* DH* DL* ICG* *DC_ASAP7*}

# WIRES
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform's clock wire is about three times as resistive as M5, which carries the trunk.
set_wire_rc -clock -layer M5
if {$input_db ne ""} {
  set_routing_layers -signal M2-M7 -clock M5-M7
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(FLOW_BUILD)/reports
file mkdir $reports

# TOOL SETTINGS
# Settings and reports of the layout tool's own come from the file that the tools' make include
# names. Its procedures live in ::tool, and tool_step calls one where it exists.
namespace eval ::tool {}
proc tool_step {name args} {
  if {[info commands ::tool::$name] ne ""} {
    ::tool::$name {*}$args
  }
}
if {[info exists ::env(LAYOUT_TOOL_HOOKS)] && $::env(LAYOUT_TOOL_HOOKS) ne ""} {
  source $::env(LAYOUT_TOOL_HOOKS)
}

# SCAN ENABLE TREE
# Marks the buffers and nets from the scan_en port down as kept, or frees them again.
proc keep_scan_enable_tree {keep} {
  set nets [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
  set buffers 0
  while {[llength $nets]} {
    set nets [lassign $nets net]
    $net setDoNotTouch $keep
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
        $inst setDoNotTouch $keep
        incr buffers
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $buffers
}

# FROZEN PARTS OF ONE DATABASE
# Macros by master, place, orientation and status, and every shape of every supply net.
proc frozen_parts {path} {
  read_db $path
  set block [ord::get_db_block]
  set macros [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  set supply [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getTechVia] ne "NULL" ? [[$sbox getTechVia] getName] : [[$sbox getBlockVia] getName]}]
          lappend shapes [list via $via [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        } else {
          lappend shapes [list [[$sbox getTechLayer] getName] [$sbox getWireShapeType] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
    }
    dict set supply [$net getName] [lsort $shapes]
  }
  ord::clear
  return [list $macros $supply]
}

lassign [frozen_parts $::env(FROZEN_START)] start_macros start_supply
lassign [frozen_parts $::env(FROZEN_FINAL)] final_macros final_supply
set faults 0

# MACROS
dict for {name state} $start_macros {
  if {![dict exists $final_macros $name]} {
    puts "frozen_macro $name is missing"
    incr faults
  } elseif {[dict get $final_macros $name] ne $state} {
    puts "frozen_macro $name was {$state}, is {[dict get $final_macros $name]}"
    incr faults
  }
}
foreach name [dict keys $final_macros] {
  if {![dict exists $start_macros $name]} {
    puts "frozen_macro $name is new"
    incr faults
  }
}
puts "frozen_macros [dict size $start_macros] in the start database"

# SUPPLY NETS
set shapes 0
dict for {name start} $start_supply {
  set final [expr {[dict exists $final_supply $name] ? [dict get $final_supply $name] : {}}]
  incr shapes [llength $start]
  if {$final ne $start} {
    set lost [dict create]
    foreach shape $start {
      dict set lost $shape 1
    }
    set added 0
    foreach shape $final {
      if {[dict exists $lost $shape]} {
        dict unset lost $shape
      } else {
        incr added
      }
    }
    set lost [dict size $lost]
    puts "frozen_supply $name has $lost shapes fewer and $added more"
    incr faults
  }
}
foreach name [dict keys $final_supply] {
  if {![dict exists $start_supply $name]} {
    puts "frozen_supply $name is new"
    incr faults
  }
}
puts "frozen_supply [dict size $start_supply] nets, $shapes shapes in the start database"

puts "frozen_faults $faults"
exit [expr {$faults > 0}]

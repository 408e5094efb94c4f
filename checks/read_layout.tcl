# LAYOUT
# A database is read as it is. A DEF needs the technology LEF first, then the cell and macro LEFs.
proc read_layout {} {
  set path $::env(CHECK_DB)
  if {![file readable $path]} {
    error "cannot read $path"
  }
  if {[string match *.def $path]} {
    if {![info exists ::env(CHECK_LEFS)] || [llength $::env(CHECK_LEFS)] == 0} {
      error "a DEF needs CHECK_LEFS"
    }
    foreach lef $::env(CHECK_LEFS) {
      read_lef $lef
    }
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "$path holds no placed design"
  }
  return $block
}

proc area_um2 {master block} {
  set dbu [$block getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Fill, tap and decap cells are physical only.
proc physical_only {master} {
  regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]
}

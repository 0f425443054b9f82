# ---------------------------------------------------------------
# eco_route.tcl   placing and routing the changes of an ECO round
# ---------------------------------------------------------------

# Before the edits: fill taken out, every cell's location and master kept,
# and the global router started in incremental mode
proc eco_begin {} {
  remove_fillers
  set locations [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  return $locations
}

# After the edits. Cells that stay put keep their wires: every cell is
# locked through the legalization but the new and resized ones, and each
# net of a cell that moved loses its wires, so that the router takes it
# again. Then fill, detailed routing and up to two rounds of antenna
# repair, reports named after PREFIX.
proc eco_end {locations fill_cells reports prefix} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name]} continue
    if {[lindex [dict get $locations $name] 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $locations $name] && [lindex [dict get $locations $name] 0] eq [$inst getLocation]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  puts "$prefix: $moved new or moved cells"
  global_route -end_incremental -allow_congestion

  filler_placement $fill_cells
  check_placement
  global_connect
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $reports/${prefix}_drc.rpt \
    -verbose 1

  set round 0
  while {[check_antennas -report_file $reports/${prefix}_antenna_$round.rpt] && $round < 2} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    filler_placement $fill_cells
    check_placement
    global_connect
    detailed_route \
      -droute_end_iter 64 \
      -output_drc $reports/${prefix}_drc_$round.rpt \
      -verbose 1
    incr round
  }
  check_antennas -report_file $reports/${prefix}_antenna.rpt
  return $moved
}

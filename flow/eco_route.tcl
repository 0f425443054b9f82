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
# locked through the legalization but the new, resized and moved ones, and each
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
    if {[lindex [dict get $locations $name] 0] ne [$inst getLocation]} continue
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

# ---------------------------------------------------------------
# Slew and load on the extraction
# ---------------------------------------------------------------

# repair_design takes no parasitics from a SPEF: it falls back to wire
# load models (EST-0027) and finds nothing to mend. Run flow9's sign-off
# found 121 pins over the slew limit at the slow corner, most of them on
# nets from a 1x gate of the read-data multiplexer round a bank column
# (up to 1,006 um routed for 433 um between the pins), and 6 drivers over
# 300 fF. So each net with a pin over its slew or capacitance limit on
# the extraction is mended at its driver: a buffer is made one size
# larger (16x at most), and any other cell gets an 8x buffer beside its
# output that takes all the net's loads. The pads' outside pins, held to
# their tables under sign-off's macro_pin list, and nets whose driver is
# a pad or a macro are left alone. The procedures need insert_driver and
# pin_location of clock_balance.tcl.
proc limit_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -max_capacitance -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin] && ![string match u_pad_* $pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

proc mend_limits {} {
  set larger {sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
  set mended [dict create]
  set upsized 0
  set buffered 0
  set violators [limit_violators]
  foreach name $violators {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [dict exists $mended [get_full_name $net]]} continue
    dict set mended [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set db_net [sta::sta_to_db_net $net]
    if {![string match sg13g2_* $master] || [string match sg13g2_IOPad* $master] || $master eq "sg13g2_buf_16"} continue
    if {[$db_net getSigType] eq "CLOCK" || [$db_net isDoNotTouch] || [string match sg13g2_slgcp* $master]} continue
    if {[dict exists $larger $master]} {
      replace_cell $cell [dict get $larger $master]
      incr upsized
    } else {
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[catch {insert_driver sg13g2_buf_8 $loads [pin_location $driver] eco_load} message]} {
        puts "slew and load: no buffer on [get_full_name $net]: $message"
        continue
      }
      incr buffered
    }
  }
  puts "slew and load: [llength $violators] pins over, $upsized buffers made larger, $buffered buffers added"
  return [list [llength $violators] $upsized $buffered]
}

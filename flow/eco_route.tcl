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
# net of a cell that moved or was resized loses its wires, so that the
# router takes it again (a resized cell's pins lie elsewhere). Then fill, detailed routing and up to two rounds of antenna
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
    if {[dict exists $locations $name] && [dict get $locations $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  puts "$prefix: $moved new, moved or resized cells"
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

# ---------------------------------------------------------------
# Clock-pin slew on the extraction
# ---------------------------------------------------------------

# Sign-off holds the slew at every register clock pin to 150 ps at the
# typical corner, a limit that the SDC does not state. Run release2 read
# 180 ps there on 23 pins behind three 1x register-bank gates with 8 loads
# on about 110 um of wire, and run flow12, whose ECO split gates over
# 0.20 ns at the slow corner, still read 272 ps on five macro control
# registers on a long leaf net of an 8x tree buffer, and 153 ps behind a
# gate left with 4 loads after its split. The typical slew of those pins
# was the slow one divided by 1.33 to 1.63, so the limit here, at the slow
# corner, lies below that range.
set clock_slew_limit 0.18

# The clock nets with a register clock pin over LIMIT, each with its pins
# over and their slews
proc clock_slew_nets {limit} {
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    dict lappend nets [sta::sta_to_db_net [get_nets -of_objects $pin]] [list $pin $slew]
  }
  return $nets
}

# Each such net is mended at its driver. A register-bank gate with two or
# more loads, whose clock net has room for one more load under the fanout
# limit of 8, hands the half of its loads that lies farther along the
# longer side of their spread to a copy of itself at that half's centre,
# and moves to the other half's centre; the old net loses its wires, and
# eco_end routes both gates' nets. Otherwise the pins over the limit are
# taken in groups that lie within 60 um of each group's first pin, and
# each group gets a 4x buffer at its centre that drives it alone. Run
# release3's first ECO put one buffer midway between two such pins far
# apart, which then still read 248 ps at typical, and split gates on two
# clock leaf nets that already had 8 loads.
#
# A buffer adds a stage, and a split shortens the wire, so either moves
# the sinks in the latency window. In release3 the buffer in front of the
# bank 5 read register made it the latest sink, 0.21 ns later than at
# routing, and a split of a timebase gate made its registers the earliest,
# 0.17 ns earlier (skew 0.663 ns against 0.415 before the ECO). Splitting
# a tree buffer instead, which moves the wire to its input net, took that
# register 0.72 ns later, since the delay cell before it then drove 470 um
# (run eco-split). So where LATENCIES (pin to latency, ns) is given, a
# buffer goes only where its pins stay 0.25 ns under the latest sink, a
# split only where the gate's registers stay 0.2 ns over the earliest, the
# buffer first in the early half of the window, and a net with neither is
# left and reported. Without LATENCIES the split comes first.
proc mend_clock_slew {limit {latencies {}}} {
  set block [ord::get_db_block]
  set split 0
  set buffered 0
  set left 0
  set guarded [dict size $latencies]
  if {$guarded} {
    set earliest [tcl::mathfunc::min {*}[dict values $latencies]]
    set latest   [tcl::mathfunc::max {*}[dict values $latencies]]
  }
  dict for {net pins} [clock_slew_nets $limit] {
    set worst [tcl::mathfunc::max {*}[lmap item $pins {lindex $item 1}]]
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isPad] || [[$driver getMaster] isBlock]} continue
    set master [[$driver getMaster] getName]
    set parent_loads 0
    if {[string match sg13g2_slgcp_* $master]} {
      foreach iterm [[[$driver findITerm CLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { incr parent_loads }
      }
    }
    set can_split [expr {[string match sg13g2_slgcp_* $master] && ![string match u_core.u_cg_*.u_cell [$driver getName]] && [llength $loads] >= 2 && $parent_loads < 8}]
    set can_buffer 1
    set early 0
    if {$guarded} {
      set over [lmap item $pins {set pin [get_full_name [lindex $item 0]]; expr {[dict exists $latencies $pin] ? [dict get $latencies $pin] : [continue]}}]
      set all  [lmap iterm $loads {set pin [string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]; expr {[dict exists $latencies $pin] ? [dict get $latencies $pin] : [continue]}}]
      if {[llength $over]} {
        set can_buffer [expr {[tcl::mathfunc::max {*}$over] + 0.25 <= $latest}]
        set early [expr {[tcl::mathfunc::min {*}$over] < ($earliest + $latest) / 2}]
      }
      if {[llength $all] && [tcl::mathfunc::min {*}$all] - 0.2 < $earliest} { set can_split 0 }
    }
    if {$can_split && !($early && $can_buffer)} {
      split_clock_gate $driver $loads
      puts [format "clock-pin slew: %s, %.3f ns on %d loads, split" [$driver getName] $worst [llength $loads]]
      incr split
    } elseif {$can_buffer} {
      set groups [near_groups [lmap item $pins {lindex $item 0}] 60]
      foreach over $groups {
        set xs [lmap pin $over {lindex [pin_location $pin] 0}]
        set ys [lmap pin $over {lindex [pin_location $pin] 1}]
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        insert_driver sg13g2_buf_4 $over $location eco_clock_slew
        incr buffered
      }
      puts [format "clock-pin slew: %s, %.3f ns on %d of %d loads, %d buffers" [$driver getName] $worst [llength $pins] [llength $loads] [llength $groups]]
    } else {
      puts [format "clock-pin slew: %s, %.3f ns on %d of %d loads, left: no latency to spare for a buffer or a split" [$driver getName] $worst [llength $pins] [llength $loads]]
      incr left
    }
  }
  puts "clock-pin slew: $split bank gates split, $buffered buffers added, $left nets left"
  return [expr {$split + $buffered}]
}

# Latency of each register clock pin that CLOCK reaches, rising edges
proc register_latencies {clock} {
  set latencies [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock $clock] {
    if {$clock ni [lmap item [get_property $pin clocks] {get_name $item}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { dict set latencies [get_full_name $pin] $arrival }
  }
  return $latencies
}

# Pins in groups, each of the pins within SPAN um (Manhattan) of the
# group's first pin, taken in the order given
proc near_groups {pins span} {
  set groups {}
  while {[llength $pins]} {
    lassign [pin_location [lindex $pins 0]] x0 y0
    set group {}
    set rest {}
    foreach pin $pins {
      lassign [pin_location $pin] x y
      if {abs($x - $x0) + abs($y - $y0) <= $span} { lappend group $pin } else { lappend rest $pin }
    }
    lappend groups $group
    set pins $rest
  }
  return $groups
}

proc split_clock_gate {gate loads} {
  set block [ord::get_db_block]
  set net [[$gate findITerm GCLK] getNet]
  set points [lmap iterm $loads {point_of $iterm}]
  lassign [spread $points] dx dy
  set points [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set near [lrange $points 0 [expr {[llength $points] / 2 - 1}]]
  set far  [lrange $points [expr {[llength $points] / 2}] end]
  set index 0
  while {[$block findInst [$gate getName]_slew$index] ne "NULL"} { incr index }
  set name [$gate getName]_slew$index
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  foreach pin {GATE CLK SCE} {
    [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set copy_net [odb::dbNet_create $block ${name}_clk]
  $copy_net setSigType CLOCK
  [$copy findITerm GCLK] connect $copy_net
  foreach point $far {
    set iterm [lindex $point 2]
    $iterm disconnect
    $iterm connect $copy_net
  }
  foreach inst [list $gate $copy] half [list $near $far] {
    set xs [lmap point $half {lindex $point 0}]
    set ys [lmap point $half {lindex $point 1}]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  # The copy adds a load to the enable and test-enable nets. Where that
  # takes a net over the fanout limit of 8 (run flow12's sign-off: 3 nets
  # at 9), a 2x buffer beside the two gates drives both their pins.
  foreach pin {GATE SCE} {
    set fanout 0
    foreach iterm [[[$gate findITerm $pin] getNet] getITerms] {
      if {[$iterm isInputSignal]} { incr fanout }
    }
    if {$fanout > 8} {
      insert_driver sg13g2_buf_2 [get_pins [list [$gate getName]/$pin $name/$pin]] \
        [pin_location [get_pins [$gate getName]/$pin]] eco_fanout
    }
  }
  return $name
}

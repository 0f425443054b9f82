# ---------------------------------------------------------------
# clock_balance.tcl   core_clk latency balance with delay cells
# ---------------------------------------------------------------

# insert_buffer appends a number to the names that it is given, so the
# new buffer is found as the driver of its loads
proc insert_driver {cell loads location name} {
  insert_buffer -buffer_cell $cell -load_pins $loads -location $location \
    -buffer_name $name -net_name ${name}_net
  set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

proc pin_location {pin} {
  set box [[sta::sta_to_db_pin [get_pins $pin]] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# A pin's place, for cutting groups of pins by place
proc point_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { lassign [[$iterm getInst] getLocation] x y }
  return [list $x $y $iterm]
}

# Width and height of the box round a list of points
proc spread {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
               [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Clock pins of core_clk registers and macros, with their latency. The
# ts registers also reach core_clk through the ts clock multiplexer, so
# each pin is taken only where the timer sees core_clk on it. The tx_clk
# divider takes the falling edge, half a period later, and its forwarded
# clock must keep the latency of the tx data registers.
proc sink_latencies {} {
  set latencies {}
  set half_period [expr {[get_property [get_clocks core_clk] period] / 2}]
  foreach edge {rise fall} {
    foreach pin [all_registers -clock_pins -edge_triggered -${edge}_clock core_clk] {
      if {"core_clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$edge eq "fall"} { set arrival [expr {$arrival - $half_period}] }
      dict set latencies [get_full_name $pin] $arrival
    }
  }
  return $latencies
}

# A latch on the net of a register's clock pin, such as a scan lockup
# latch, is delayed with it
proc with_latches {pins} {
  set found $pins
  foreach pin $pins {
    foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
      if {[string match sg13g2_dl* [get_property [get_cells -of_objects $load] ref_name]]} { lappend found $load }
    }
  }
  return $found
}

# Every sink more than the window ahead of the ceiling gets delay cells,
# pins of one net with a like deficit sharing them, until its latency is
# within the aim of the ceiling. A batch's first cell is a buffer that
# drives its pins, and later cells go in front of that buffer.
proc balance_sinks {ceiling window aim estimate} {
  set points [dict create]
  set total 0
  foreach round {1 2 3 4 5 6} {
    {*}$estimate
    # Least deficit of the early sinks behind each insertion point
    set deficits [dict create]
    dict for {pin latency} [sink_latencies] {
      if {$latency >= $ceiling - $window} continue
      set deficit [expr {$ceiling - $aim - $latency}]
      if {$deficit < 0.1} continue
      set point [expr {[dict exists $points $pin] ? [dict get $points $pin] : $pin}]
      if {![dict exists $deficits $point] || $deficit < [lindex [dict get $deficits $point] 0]} {
        dict set deficits $point [list $deficit $pin]
      }
    }
    set early [dict create]
    dict for {point item} $deficits {
      lassign $item deficit pin
      set fresh [expr {$point eq $pin}]
      set net [get_full_name [get_nets -of_objects [get_pins $point]]]
      dict lappend early [list $net $fresh] [list $deficit $pin $point]
    }

    set added 0
    dict for {place items} $early {
      set fresh [lindex $place 1]
      set items [lsort -real -index 0 $items]
      while {[llength $items]} {
        set first [lindex $items 0 0]
        lassign [pin_location [lindex $items 0 2]] first_x first_y
        set batch {}
        set rest {}
        foreach item $items {
          lassign [pin_location [lindex $item 2]] x y
          set near [expr {abs($x - $first_x) + abs($y - $first_y) < 60}]
          if {$near && [lindex $item 0] < $first + 0.15 && [llength $batch] < 8} { lappend batch $item } else { lappend rest $item }
        }
        set items $rest
        set batch_points [lmap item $batch {lindex $item 2}]
        set pins [lmap point $batch_points {get_pins $point}]
        if {$fresh} { set pins [with_latches $pins] }
        set xs [lmap point $batch_points {lindex [pin_location $point] 0}]
        set ys [lmap point $batch_points {lindex [pin_location $point] 1}]
        set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        set macro 0
        foreach pin $pins {
          if {[[sta::sta_to_db_inst [get_cells -of_objects $pin]] isBlock]} { set macro 1 }
        }
        if {$fresh} {
          set cell [expr {[llength $batch] > 3 || $macro ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
        } elseif {$first > 0.45} {
          set cell sg13g2_dlygate4sd3_1
        } else {
          set cell sg13g2_buf_2
        }
        set buffer [insert_driver $cell $pins $location clock_delay]
        if {$fresh} {
          foreach item $batch { dict set points [lindex $item 1] $buffer/A }
        }
        incr added
      }
    }
    incr total $added
    puts [format "latency balance round %d: ceiling %.3f ns, %d early places, %d cells added" $round $ceiling [dict size $early] $added]
    if {!$added} break
    detailed_placement
  }
  return $total
}

# The latest rising-edge sink, the tree's own ceiling. The divider's
# falling edge leaves the clock pad about 0.6 ns later than the rising
# one, so it is left out here and its insertion is reported on its own.
proc latest_sink {} {
  set rising [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
    dict set rising [get_full_name $pin] 1
  }
  set latest {}
  dict for {pin latency} [sink_latencies] {
    if {[dict exists $rising $pin]} { lappend latest $latency }
  }
  return [tcl::mathfunc::max {*}$latest]
}

# Clock pins of the registers and macros behind a tree buffer, through
# buffers, inverters, delay cells and bank gates
proc tree_sinks {cell} {
  set sinks {}
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load_cell [get_full_name [get_cells -of_objects $load]]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [get_property [get_cells $load_cell] ref_name]]} {
      lappend sinks {*}[tree_sinks $load_cell]
    } else {
      lappend sinks [get_full_name $load]
    }
  }
  return $sinks
}

# Tree cells driven by a cell: buffers, inverters and delay cells. Bank
# gates end the walk, since delay after a gate runs only while it is open.
proc tree_children {cell} {
  set children {}
  set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    set load_cell [get_cells -of_objects $load]
    if {[regexp {^sg13g2_(buf|inv|dlygate)} [get_property $load_cell ref_name]]} {
      lappend children [get_full_name $load_cell]
    }
  }
  return $children
}

# A chain of delay cells in front of LOADS for about DEFICIT ns at the slow
# corner: 0.62 ns a delay cell, 0.12 ns a 2x buffer. Returns the count.
proc delay_chain {loads location deficit} {
  set added 0
  while {$deficit > 0.5} {
    set cell [insert_driver sg13g2_dlygate4sd3_1 $loads $location clock_delay]
    set loads [get_pins $cell/A]
    set deficit [expr {$deficit - 0.62}]
    incr added
  }
  while {$deficit > 0.1} {
    set cell [insert_driver sg13g2_buf_2 $loads $location clock_delay]
    set loads [get_pins $cell/A]
    set deficit [expr {$deficit - 0.12}]
    incr added
  }
  return $added
}

# Delay is shared as high in each tree as it can be. Level by level from
# the unit buffers down, a tree cell whose latest sink lies more than
# 0.15 ns under the aim waits on one chain in front of it that brings that
# sink to the aim. The sinks still early after that get their own cells
# from balance_sinks. Run release2 put 2,969 delay cells at the sinks,
# each early sink or batch of sinks a chain of its own, and the always-open
# branch alone held 240 of them, 0.23 mW in idle: its sinks lay 0.5 to
# 0.9 ns under the aim, and the tx_clk divider at the east edge, its latest
# sink, kept the one chain in front of the whole branch short.
proc delay_levels {tops ceiling aim estimate} {
  set total 0
  set level $tops
  for {set depth 0} {$depth < 16 && [llength $level]} {incr depth} {
    set latencies [sink_latencies]
    set next {}
    set added 0
    foreach cell $level {
      set latest {}
      foreach pin [tree_sinks $cell] {
        if {[dict exists $latencies $pin]} { lappend latest [dict get $latencies $pin] }
      }
      if {[llength $latest]} {
        set deficit [expr {$ceiling - $aim - [tcl::mathfunc::max {*}$latest]}]
        if {$deficit > 0.15} {
          set location [lmap value [[sta::sta_to_db_inst [get_cells $cell]] getLocation] {ord::dbu_to_microns $value}]
          incr added [delay_chain [get_pins -of_objects [get_cells $cell] -filter "direction == input"] $location $deficit]
        }
      }
      lappend next {*}[tree_children $cell]
    }
    puts [format "latency balance level %d: %d tree cells, %d delay cells added" $depth [llength $level] $added]
    incr total $added
    if {$added} {
      detailed_placement
      {*}$estimate
    }
    set level $next
  }
  return $total
}

# A clock net over the fanout limit, or a leaf net whose registers spread
# wider than the span, hands its loads in groups taken along the longer
# side of their spread to buffers at each group's centre
proc split_clock_fanout {limit {span_limit 250}} {
  set split 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] < 2 || $driver eq "NULL" || [[$driver getMaster] isPad]} continue
    set points [lmap iterm $loads {list [lindex [$iterm getAvgXY] 1] [lindex [$iterm getAvgXY] 2] [$iterm getInst]/[[$iterm getMTerm] getName]}]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set leaf 1
    foreach iterm $loads {
      if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp|mux)} [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
    }
    set span   [ord::dbu_to_microns [expr {$dx + $dy}]]
    set groups [expr {int(ceil([llength $points] / double($limit)))}]
    if {$leaf && $span > $span_limit} { set groups [expr {max($groups, int(ceil($span / $span_limit)))}] }
    if {$groups < 2} continue
    set wide [expr {$dx >= $dy}]
    set points [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set size   [expr {int(ceil([llength $points] / double($groups)))}]
    for {set first 0} {$first < [llength $points]} {incr first $size} {
      set group [lrange $points $first [expr {$first + $size - 1}]]
      set pins {}
      foreach point $group {
        lassign [split [lindex $point 2] /] inst pin
        lappend pins [get_pins [$inst getName]/$pin]
      }
      set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
      insert_driver sg13g2_buf_8 $pins [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] clock_split
    }
    incr split
  }
  return $split
}

# Latency of every core_clk sink, latest first, with a summary line
proc write_clock_latencies {file} {
  set latencies [sink_latencies]
  set values [dict values $latencies]
  set out [open $file w]
  puts $out [format "sinks %d  earliest %.3f ns  latest %.3f ns  spread %.3f ns" [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  foreach {pin latency} [lsort -stride 2 -index 1 -real -decreasing $latencies] {
    puts $out [format "%8.3f  %s" $latency $pin]
  }
  close $out
}

# Clock paths of the latest registers, for reading
proc report_clock_paths {file count} {
  set seen {}
  close [open $file w]
  foreach {pin latency} [lsort -stride 2 -index 1 -real -decreasing [sink_latencies]] {
    set cell [get_cells -of_objects [get_pins $pin]]
    set name [get_full_name $cell]
    if {$name in $seen || ![llength [get_pins -of_objects $cell -filter "direction == output"]]} continue
    lappend seen $name
    report_checks -from $cell -path_delay max -format full_clock_expanded -fields {cap slew fanout} >> $file
    if {[llength $seen] >= $count} break
  }
}

# ---------------------------------------------------------------
# cts.tcl   clock tree from the core centre and repair
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set_thread_count $threads

read_stage_db $build_dir/scan.odb

proc read_constraints {} {
  global project_dir sdc_files
  foreach sdc $sdc_files {
    read_sdc [file join $project_dir $sdc]
  }
  # scan_en stays free in the flow, so that chain paths get hold repair
  unset_case_analysis [get_ports scan_en]
}
read_constraints
source [file join [file dirname [info script]] parasitics.tcl]
set_corner_rc

# Clock nets are routed on Metal3 to Metal5, so their estimate takes the
# mean of those layers' resistance and capacitance
set_wire_rc -clock -resistance 9.5e-4 -capacitance 1.45e-4
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Hold at the tx outputs is judged by sign-off one corner at a time. With
# both corners in this session the forwarded tx_clk mixes their latencies
# and reads 3 ns short at the fast corner, so those checks are left out
# here. Their pad nets and the tx_clk pad net are kept from repair, so
# that the forwarded clock stays as fast as its data.
# The ports go through a variable: OpenSTA's exception checks read the
# command's own text as a list, which the bus brackets break
proc keep_tx_outputs {} {
  set tx_ports [get_ports {tx_data[*] tx_tag[*] tx_p1}]
  set_false_path -hold -to $tx_ports
}
keep_tx_outputs
foreach port [$block getBTerms] {
  if {![regexp {^tx_(data|tag|p1|clk)} [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} { [[$pad findITerm c2p] getNet] setDoNotTouch 1 }
  }
}
set reports $build_dir/reports
file mkdir $reports
set start [clock seconds]

# ---------------------------------------------------------------
# Level 1 gates and trunk
# ---------------------------------------------------------------

# The level 1 gates are the core's own gate instances on the clock pad's
# net. Synthesis adds register-bank gates there too, for registers with
# an enable outside the units, and those stay level 2. The core_clk level
# 1 gates stand together at the core centre, at the head of the spine
# between the bank columns, from which every branch runs north or south
# without a macro in its way. Under the index macro, which headed the
# spine up to run release1, every branch to the north half ran round it
# and came 1.3 ns late at global route. The ts_rx gate runs on ts_clk,
# which enters on the west side, so it stays beside its unit.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < $centre_x && $centre_x < [$box xMax] && [$box yMin] < $centre_y && $centre_y < [$box yMax]} {
    error "the core centre lies on the macro [$inst getName]"
  }
}
set clock_pad [$block findInst u_pad_clk]
set unit_gates {}
foreach iterm [[[$clock_pad findITerm p2c] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match u_core.u_cg_*.u_cell [$inst getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
    lappend unit_gates $inst
  }
}
if {[llength $unit_gates] < 8} { error "expected eight or more level 1 gates on core_clk, found [llength $unit_gates]" }
puts "level 1 gates: [lmap gate $unit_gates {$gate getName}]"

set radius [expr {12 * $dbu}]
set step   [expr {2 * 3.14159265 / [llength $unit_gates]}]
set index 0
foreach gate $unit_gates {
  set angle [expr {$index * $step}]
  $gate setLocation [expr {round($centre_x + $radius * cos($angle))}] [expr {round($centre_y + $radius * sin($angle))}]
  $gate setPlacementStatus PLACED
  incr index
}

# Each gate's enable flip-flop stands beside it, so that the enable path is
# short although the gate sees its clock 2 ns before the leaf registers
set enable_flops 0
foreach gate $unit_gates {
  if {![regexp {^u_core\.u_cg_(.+)\.u_cell$} [$gate getName] -> unit]} continue
  foreach inst [$block getInsts] {
    if {[string match "u_core.${unit}_gate_open*" [$inst getName]]} {
      $inst setLocation {*}[$gate getLocation]
      incr enable_flops
    }
  }
}
puts "level 1 gate enable flip-flops placed beside their gates: $enable_flops"
set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement
foreach gate $unit_gates {
  $gate setPlacementStatus FIRM
}

# The trunk is a chain of strong buffers on the line from the clock pad to
# the ring, so that the tree builder cannot hang the gates on a leaf of the
# macro tree. Its buffers stand every 350 um or less.
set pad_box   [$clock_pad getBBox]
set trunk_x0  [ord::dbu_to_microns $centre_x]
set trunk_y0  [ord::dbu_to_microns $centre_y]
set trunk_x1  [ord::dbu_to_microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
set trunk_y1  [ord::dbu_to_microns [$core yMax]]
set segments  [expr {int(ceil((abs($trunk_x1 - $trunk_x0) + $trunk_y1 - $trunk_y0) / 350.0))}]
set loads     [lmap gate $unit_gates {get_pins [$gate getName]/CLK}]
set trunk_nets {}
for {set stage 0} {$stage <= $segments} {incr stage} {
  set x [expr {$trunk_x0 + ($trunk_x1 - $trunk_x0) * $stage / $segments}]
  set y [expr {$trunk_y0 + ($trunk_y1 - $trunk_y0) * $stage / $segments}]
  set buffer [insert_driver sg13g2_buf_16 $loads [list $x $y] clock_trunk_$stage]
  lappend trunk_nets [get_full_name [get_nets -of_objects [get_pins $buffer/X]]]
  set loads [get_pins $buffer/A]
}

# The tree builder leaves a net alone once it drives a buffer, so the
# pad's other loads, the ts clock multiplexer and the bank gates of
# registers outside the units, move behind a root buffer of their own at
# the pad
set pad_net [get_nets -of_objects [get_pins u_pad_clk/p2c]]
set loads {}
foreach pin [get_pins -of_objects $pad_net -filter "direction == input"] {
  if {[get_full_name $pin] ne "$buffer/A"} { lappend loads $pin }
}
set location [list $trunk_x1 [expr {$trunk_y1 - 10}]]
set root_buffer [insert_driver sg13g2_buf_16 $loads $location clock_root]

# ---------------------------------------------------------------
# Output registers
# ---------------------------------------------------------------

# The modulator outputs drive 10 pF through their pads and leave their
# register with the balanced tree's full latency, so each output register,
# the tx_clk divider too, stands inside the core edge next to its pad. The
# status registers stay where placement put them: their bound runs from
# the register's clock pin (constraints, status outputs), and at their pads
# they stretched the free-running branch over the die.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set edge [expr {10 * $dbu}]
foreach port [$block getBTerms] {
  if {![regexp {^(tx_data|tx_tag|tx_p1|tx_clk)} [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} continue
    set net [[$pad findITerm c2p] getNet]
    while 1 {
      set driver NULL
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
      }
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "NULL" || ![string match sg13g2_sdfrbpq_* [[$driver getMaster] getName]]} continue
    lassign [centre $pad] x y
    set x [expr {min(max($x, [$core xMin] + $edge), [$core xMax] - $edge)}]
    set y [expr {min(max($y, [$core yMin] + $edge), [$core yMax] - $edge)}]
    $driver setLocation $x $y
  }
}

# ---------------------------------------------------------------
# Register-bank gates
# ---------------------------------------------------------------

# Widest cluster that a bank gate drives, um of half perimeter. A gate on
# the always-open branch sees its clock in every idle cycle, and its copies
# each add a clock pin and a leaf there, so its registers are dealt out in
# wider clusters: the gates' outputs toggle only when they open.
set bank_span 80
set free_bank_span 250

# Synthesis splits each enable's gate into copies of 8 registers taken by
# name, so a copy's registers can lie a millimetre apart. The copies of one
# enable share their enable, clock and test enable, so their registers are
# dealt out again by place: the family's registers are cut in halves along
# the longer side of their spread until each cluster holds 8 or fewer
# within the span below, and each cluster gets a copy of the gate at its
# centre, which drives it directly. New copies are made where the family
# has too few.
proc cut_points {points limit {count 8}} {
  lassign [spread $points] dx dy
  if {[llength $points] <= $count && ($dx + $dy <= $limit || [llength $points] == 1)} { return [list $points] }
  set points [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set cut [expr {[llength $points] / 2}]
  return [concat [cut_points [lrange $points 0 [expr {$cut - 1}]] $limit $count] [cut_points [lrange $points $cut end] $limit $count]]
}

# The pads at the root of a clock net, back through buffers, inverters,
# the clock inputs of gates and both data inputs of a multiplexer
proc clock_pads {net} {
  return [walk_nets [list $net] clock_pads_step]
}
proc clock_pads_step {net} {
  set pads {}
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[[$driver getMaster] isPad]} {
      lappend pads [$driver getName]
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      lappend next [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_slgcp_* $master]} {
      lappend next [[$driver findITerm CLK] getNet]
    } elseif {[string match sg13g2_mux2_* $master]} {
      lappend next [[$driver findITerm A0] getNet] [[$driver findITerm A1] getNet]
    }
  }
  return [list $pads $next]
}

# A gate on the jtag_tck or ts_clk tree drives 4 registers at most. With
# 8 and about 100 um of wire, the 1x gate's output slew at typical was
# 178 ps on 78 TAP clock pins (run release1) and 188 ps on 86 ts_rx
# clock pins (run flow9), against the limit of 150. The TAP clock runs
# only while a tester drives TCK, and the ts_rx registers sit behind
# their unit gate, so the extra copies cost little power.
set small_gate_count 4
set small_gate_pads  {u_pad_jtag_tck u_pad_ts_clk}

set families [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]] || $inst in $unit_gates} continue
  if {[string match u_core.u_cg_ts_rx* [$inst getName]]} continue
  set key [lmap pin {GATE CLK SCE} {[$inst findITerm $pin] getNet}]
  dict lappend families $key $inst
}
set bank_gates {}
set small_families 0
set copies  0
set removed 0
set free_clock [[[$block findInst u_core.u_cg_free.u_cell] findITerm GCLK] getNet]
dict for {key gates} $families {
  set limit [expr {round(([lindex $key 1] eq $free_clock ? $free_bank_span : $bank_span) * $dbu)}]
  set count 8
  foreach pad [clock_pads [lindex $key 1]] {
    if {$pad in $small_gate_pads} { set count $small_gate_count }
  }
  if {$count != 8} { incr small_families }
  set points {}
  foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} { lappend points [point_of $iterm] }
    }
  }
  set first [lindex $gates 0]
  foreach group [cut_points $points $limit $count] {
    if {[llength $gates]} {
      set gate  [lindex $gates 0]
      set gates [lrange $gates 1 end]
      set net [[$gate findITerm GCLK] getNet]
    } else {
      set name [$first getName]_copy$copies
      set gate [odb::dbInst_create $block [$first getMaster] $name]
      foreach pin {GATE CLK SCE} {
        [$gate findITerm $pin] connect [[$first findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clk]
      [$gate findITerm GCLK] connect $net
      incr copies
    }
    foreach point $group {
      set iterm [lindex $point 2]
      if {[$iterm getNet] ne $net} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    $gate setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $gate setPlacementStatus PLACED
    lappend bank_gates $gate
  }
  foreach gate $gates {
    set net [[$gate findITerm GCLK] getNet]
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "bank gates [llength $bank_gates] in [dict size $families] families ($small_families on jtag_tck or ts_clk), $copies new copies, $removed removed"

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# ---------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------

# The tree builder gets every clock net from the pads through buffers,
# multiplexers and the unit gates, except the trunk. The bank nets are
# already built above.
proc tree_nets {skip} {
  set block [ord::get_db_block]
  set queue {}
  foreach port {clk ts_clk jtag_tck} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
      set pad [$iterm getInst]
      if {[[$pad getMaster] isPad]} { lappend queue [[$pad findITerm p2c] getNet] }
    }
  }
  set nets {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact $nets $net] >= 0} continue
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin  [[$iterm getMTerm] getName]
      switch -glob [[$inst getMaster] getName] {
        sg13g2_slgcp_* {
          if {$pin eq "CLK" && ($inst in $::unit_gates || [$inst getName] eq "u_core.u_cg_ts_rx.u_cell")} {
            lappend queue [[$inst findITerm GCLK] getNet]
          }
        }
        sg13g2_mux2_* - sg13g2_buf_* - sg13g2_inv_* {
          if {$pin eq "S"} continue
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
          }
        }
      }
    }
  }
  set names {}
  foreach net $nets {
    set name [$net getName]
    if {[lsearch -exact $skip $name] < 0 && ![string match clock_bank_net* $name]} { lappend names $name }
  }
  return $names
}

# The divider's inverter is copied beside its loads, so that the tree
# is not built behind it
repair_clock_inverters

# The Liberty fanout limit of 8 binds clock nets too. The tree builder
# skips any net that holds a buffer of its own list, so the trunk and the
# root use the 16x buffer and the trees the 4x and 8x.
lappend trunk_nets [get_full_name $pad_net]
clock_tree_synthesis \
  -clk_nets [tree_nets $trunk_nets] \
  -root_buf sg13g2_buf_8 \
  -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable \
  -sink_clustering_size 8 \
  -sink_clustering_max_diameter 150 \
  -distance_between_buffers 400 \
  -dont_use_dummy_load \
  -obstruction_aware \
  -repair_clock_nets

# Each level 1 gate drives a 16x buffer beside it at the centre, which
# takes the wire to its branch
set unit_buffers {}
foreach gate $unit_gates {
  set gate_name [$gate getName]
  set loads [get_pins -of_objects [get_nets -of_objects [get_pins $gate_name/GCLK]] -filter "direction == input"]
  set location [lmap value [$gate getLocation] {ord::dbu_to_microns $value}]
  lappend unit_buffers [insert_driver sg13g2_buf_16 $loads $location clock_unit]
}

# A clock net keeps the Liberty fanout limit of 8, which the tree builder
# exceeds at some tree roots
set split [split_clock_fanout 8]
puts "clock nets split for fanout: $split"
detailed_placement

# The tree's cells keep their places from here on, so that legalizing the
# cells added later cannot pull a clock wire long
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf|clock_)} [$inst getName]] || [string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
  }
}

write_db $build_dir/cts_built.odb

# ---------------------------------------------------------------
# Latency balance
# ---------------------------------------------------------------

# The tree builder balances each tree alone, so the small units see their
# clock early. Delay is shared as high in each unit's tree as it can be
# (delay_levels), and the sinks still early get cells of their own. All of
# them stand below the gates, none on the trunk or at the root.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_ceiling [latest_sink]
set balance_window  0.40
set balance_aim     0.20
set tree_delays [delay_levels $unit_buffers $balance_ceiling $balance_aim {estimate_parasitics -placement}]
puts "latency balance: ceiling [format %.3f $balance_ceiling] ns, $tree_delays delay cells in front of tree cells"
balance_sinks $balance_ceiling $balance_window $balance_aim {estimate_parasitics -placement}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clock_delay* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# The ts input registers that take ts_clk on the root, ahead of the tree
# below the ts_rx gate, are port registers. Run flow5's sign-off read the
# ts_rx gate's enable flip-flop, its D from the ts_valid pad, 1.65 ns
# before the mean of the ts port registers (limit 1.11 ns), and run
# release2's read the ts_valid input register in_valid 0.88 ns before it
# and 1.57 ns before the mean on scan_clk in shift mode (limit 1.2 ns).
# Every register whose data input the ts_valid, ts_sync or ts_data pads
# reach through logic, and whose clock pin lies more than 0.5 ns
# before the median latency of the ts_rx gate's sinks, waits on delay
# cells for that median, one chain for the early pins of each clock net.
# The gate's enable keeps most of a ts_clk period.
proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
# Registers whose data input a net reaches through logic: a breadth-first
# walk over the inputs of combinational cells, ending at register, latch,
# clock gate, pad and macro pins
proc pad_registers {net} {
  return [by_name [walk_nets [list $net] pad_registers_step] {$object getName}]
}
proc pad_registers_step {net} {
  set found {}
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^sg13g2_s?df} $name]} {
      if {[[$iterm getMTerm] getName] eq "D"} { lappend found $inst }
    } elseif {![$master isPad] && ![$master isBlock] && ![regexp {^sg13g2_(dl[hl]|s?lgcp|antenna|tie)} $name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend next [$out getNet] }
      }
    }
  }
  return [list $found $next]
}
set ts_latencies {}
foreach pin [tree_sinks u_core.u_cg_ts_rx.u_cell] {
  lappend ts_latencies [get_property [get_pins $pin] arrival_max_rise]
}
set ts_median [median $ts_latencies]
set ts_port_clocks {}
foreach port [$block getBTerms] {
  if {![regexp {^ts_(valid|sync|data)} [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} continue
    foreach register [pad_registers [[$pad findITerm p2c] getNet]] {
      set clock_pin [get_pins [$register getName]/CLK]
      if {[get_property $clock_pin arrival_max_rise] < $ts_median - 0.5} { lappend ts_port_clocks $clock_pin }
    }
  }
}
set ts_port_clocks [by_name $ts_port_clocks {get_full_name $object}]
if {![llength $ts_port_clocks]} { error "found no early ts input register" }
set ts_earliest [tcl::mathfunc::min {*}[lmap pin $ts_port_clocks {get_property $pin arrival_max_rise}]]
set ts_nets [dict create]
foreach pin $ts_port_clocks {
  dict lappend ts_nets [get_full_name [get_nets -of_objects $pin]] $pin
}
set ts_delays 0
dict for {net pins} $ts_nets {
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]]
  set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  incr ts_delays [delay_chain $pins $location [expr {$ts_median - $latest}]]
}
detailed_placement
estimate_parasitics -placement
puts [format "ts input registers: %d clock pins on %d nets, earliest %.3f ns before the median of the ts_rx gate's %d sinks, %d delay cells, now %.3f ns" \
  [llength $ts_port_clocks] [dict size $ts_nets] [expr {$ts_median - $ts_earliest}] [llength $ts_latencies] $ts_delays \
  [expr {$ts_median - [tcl::mathfunc::min {*}[lmap pin $ts_port_clocks {get_property $pin arrival_max_rise}]]}]]
foreach inst [$block getInsts] {
  if {[string match clock_delay* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# In shift mode the ts registers take the scan clock from the clk pad
# through the ts clock multiplexer, whose scan input hangs on the root
# buffer there. Run release2's sign-off read the ts input register
# in_valid at 1.31 ns on scan_clk against a mean of 2.88 ns over the
# port registers (limit 1.2 ns from the mean). The scan input waits on
# delay cells, so that the ts registers' median latency in shift mode,
# the scan input's arrival plus the ts tree behind the multiplexer, meets
# the median of the core_clk sinks. In functional mode the input is held
# off by scan_mode and the cells run idle with core_clk.
set ts_mux [get_cells u_core.u_ts_clock_mux.u_cell]
if {[llength $ts_mux] != 1} { error "expected one ts clock multiplexer" }
set scan_input [get_pins u_core.u_ts_clock_mux.u_cell/A1]
set ts_input   [get_pins u_core.u_ts_clock_mux.u_cell/A0]
if {"core_clk" ni [lmap clock [get_property $scan_input clocks] {get_name $clock}]} {
  error "the ts clock multiplexer's A1 input is not on core_clk"
}
set ts_sinks {}
foreach pin [all_registers -clock_pins -edge_triggered -rise_clock ts_clk] {
  set latency [get_property $pin arrival_max_rise]
  if {$latency ne ""} { lappend ts_sinks $latency }
}
if {[llength $ts_sinks] < 100} { error "found only [llength $ts_sinks] ts_clk register clock pins with a latency" }
set ts_tree [expr {[median $ts_sinks] - [get_property $ts_input arrival_max_rise]}]
set shift_median [expr {[get_property $scan_input arrival_max_rise] + $ts_tree}]
set core_median [median [dict values [sink_latencies]]]
set shift_shortfall [expr {$core_median - $shift_median}]
set shift_delays [delay_chain $scan_input [pin_location $scan_input] $shift_shortfall]
detailed_placement
estimate_parasitics -placement
puts [format "ts registers in shift mode: median %.3f ns against %.3f ns of the core_clk sinks, %d delay cells at the scan input, now %.3f ns" \
  $shift_median $core_median $shift_delays [expr {[get_property $scan_input arrival_max_rise] + $ts_tree}]]
foreach inst [$block getInsts] {
  if {[string match clock_delay* [$inst getName]]} { $inst setPlacementStatus FIRM }
}

# Port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
keep_tx_outputs
estimate_parasitics -placement

report_clock_latency -clocks core_clk -scenes slow > $reports/cts_latency.rpt
write_clock_summary $reports/cts_clock.txt
write_clock_latencies $reports/cts_clock_latencies.txt
write_timing_summary $reports/cts_tree_summary.txt "clock tree built, before repair"
write_db $build_dir/cts_tree.odb

# ---------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------

# Wires that cross a bank stack detour through the spine, which the
# placement estimate does not see: at global route such nets read 3.8 ns
# slow. They are buffered here by length, and setup keeps a margin,
# because repair on the global route's parasitics legalized after every
# move and did not finish in 20 minutes.
set hold_margin  0.08
set setup_margin 0.3
# The routed wires detour where the estimate runs straight, and run flow5's
# sign-off found 169 slew and capacitance misses on nets that met here,
# bank DIN pins among them (0.595 ns limit). Slew and load keep 20% back.
repair_design -max_wire_length 300 -slew_margin 20 -cap_margin 20 -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes slow -fields {slew cap fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -fields {slew cap fanout} -digits 3 > $reports/cts_hold.rpt
write_timing_summary $reports/cts_summary.txt "clock tree and repair, [expr {[clock seconds] - $start}] s"

write_db $build_dir/cts.odb

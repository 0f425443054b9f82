# ---------------------------------------------------------------
# scan.tcl   scan flops, two placed chains and repair
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
set_thread_count $threads

read_db $build_dir/place.odb
foreach lib [liberty_files slow] {
  read_liberty $lib
}
foreach sdc $sdc_files {
  read_sdc [file join $project_dir $sdc]
}
source [file join [file dirname [info script]] parasitics.tcl]
set_corner_rc slow
set_dont_use $dont_use

# The flow leaves scan_en free, so that its buffer tree is built and the
# chain paths get hold repair. The modes of sign-off hold it by case analysis.
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# The core side of a pad: p2c of an input, c2p of an output
proc pad_pin {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if {![[$pad getMaster] isPad]} continue
    foreach pin {p2c c2p} {
      set found [$pad findITerm $pin]
      if {$found ne "NULL"} { return $found }
    }
  }
  error "no pad on port $port_name"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The net on an output pin, made if the pin drives nothing yet
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Clock tree of a register: the pad at its root, and whether the path
# passes the ts clock multiplexer or an inverter
proc clock_tree {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set muxed 0
  set inverted 0
  while 1 {
    set driver [driver_of $net]
    if {$driver eq "NULL"} { error "clock of [$inst getName] has no driver" }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[[$cell getMaster] isPad]} {
      set root $net
      break
    }
    switch -glob $master {
      sg13g2_slgcp_* { set net [[$cell findITerm CLK] getNet] }
      sg13g2_mux2_* {
        set muxed 1
        set net [[$cell findITerm A1] getNet]
      }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [[$cell findITerm A] getNet]
      }
      sg13g2_buf_* { set net [[$cell findITerm A] getNet] }
      default { error "clock of [$inst getName] passes $master" }
    }
  }
  if {$root eq [[pad_pin jtag_tck] getNet]} { return tck }
  if {$root ne [[pad_pin clk] getNet]} { error "clock of [$inst getName] comes from [$root getName]" }
  if {$muxed} { return ts }
  if {$inverted} { return divider }
  return core
}

# ---------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------

# Every flop but the TAP's gets the scan twin of its master. The TAP runs
# on jtag_tck, and some of its output registers lost the u_jtag_tap
# prefix in synthesis, so the clock decides as well as the name.
set scan_enable [[pad_pin scan_en] getNet]
set flops {}
set tap_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set master_name [$master getName]
  if {[string match sg13g2_slgcp_* $master_name]} continue
  if {![string match sg13g2_df* $master_name]} {
    error "register [$inst getName] has master $master_name, which has no scan twin here"
  }
  if {[string match u_core.u_jtag_tap.* [$inst getName]] || [clock_tree $inst CLK] eq "tck"} {
    incr tap_flops
    continue
  }
  lappend flops $inst
}

set replaced {}
foreach inst $flops {
  set name   [$inst getName]
  set twin   [[ord::get_db] findMaster sg13g2_s[string range [[$inst getMaster] getName] 7 end]]
  if {$twin eq "NULL"} { error "no scan twin of [[$inst getMaster] getName]" }
  set origin [$inst getLocation]
  set orient [$inst getOrient]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  $flop setOrient $orient
  $flop setLocation {*}$origin
  $flop setPlacementStatus PLACED
  lappend replaced $flop
}
puts "scan flops: [llength $replaced], TAP flops left plain: $tap_flops"

# ---------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------

set trees {core {} ts {} divider {}}
foreach flop $replaced {
  dict lappend trees [clock_tree $flop CLK] $flop
}
if {[llength [dict get $trees divider]] != 1} {
  error "expected one falling-edge divider flop, found [llength [dict get $trees divider]]"
}
set divider [lindex [dict get $trees divider] 0]

# Greedy nearest neighbour from a start point
proc nearest_order {flops start} {
  set left {}
  foreach flop $flops {
    lappend left [list $flop {*}[centre $flop]]
  }
  lassign $start x y
  set order {}
  while {[llength $left]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $left {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set item [lindex $left $best]
    lappend order [lindex $item 0]
    lassign [lrange $item 1 2] x y
    set left [lreplace $left $best $best]
  }
  return $order
}

# A first synchronizer stage takes a signal from another clock, an input
# pad or the raw reset, and no chain may end on one
proc first_stage {flop} {
  if {[string match *.stage1* [$flop getName]]} { return 1 }
  set driver [driver_of [[$flop findITerm D] getNet]]
  if {$driver eq "NULL"} { return 0 }
  set cell [$driver getInst]
  if {[[$cell getMaster] isPad]} { return 1 }
  if {[[$cell getMaster] isSequential] && [$cell findITerm CLK] ne "NULL"} {
    return [expr {[clock_tree $cell CLK] ne [clock_tree $flop CLK]}]
  }
  return 0
}

# Two chains balanced to one flop. Chain 0 takes the ts registers, which
# sit in the north-west, and the western core registers; chain 1 starts
# on the divider and takes the eastern core registers. With the divider
# last (up to run release1), scan_out1 changed on the falling edge and
# missed the tester's strobe by 1.097 ns at the slow corner; first, it
# hands its bit to a rising-edge register half a period later, and the
# chain's output changes on the rising edge like chain 0's.
set total   [llength $replaced]
set length0 [expr {$total - $total / 2}]
set ts_flops [dict get $trees ts]
set core_flops {}
foreach flop [dict get $trees core] {
  lappend core_flops [list $flop [lindex [centre $flop] 0]]
}
set core_flops [lmap item [lsort -integer -index 1 $core_flops] {lindex $item 0}]
set west_count [expr {$length0 - [llength $ts_flops]}]
if {$west_count < 1} { error "chain 0 cannot hold the [llength $ts_flops] ts registers" }

set scan_in0 [pad_pin scan_in0]
set ts_order   [nearest_order $ts_flops [centre [$scan_in0 getInst]]]

# The ts part hands over to the core part through a lockup latch, which
# must not hang on a synchronizer's first stage, so the last ts register
# that is no first stage moves to the end
for {set index [expr {[llength $ts_order] - 1}]} {$index >= 0} {incr index -1} {
  if {![first_stage [lindex $ts_order $index]]} break
}
if {$index < 0} { error "every ts register is a first synchronizer stage" }
set ts_order [concat [lreplace $ts_order $index $index] [list [lindex $ts_order $index]]]
set west_order [nearest_order [lrange $core_flops 0 [expr {$west_count - 1}]] [centre [lindex $ts_order end]]]
# Chain 1 runs on from the divider, so that its first core register
# stands beside it
set east_order [nearest_order [lrange $core_flops $west_count end] [centre $divider]]

while {[first_stage [lindex $west_order end]]} {
  set west_order [linsert [lrange $west_order 0 end-1] end-1 [lindex $west_order end]]
}
while {[first_stage [lindex $east_order end]]} {
  set east_order [linsert [lrange $east_order 0 end-1] end-1 [lindex $east_order end]]
}
set chain0 [concat $ts_order $west_order]
set chain1 [concat [list $divider] $east_order]

# ---------------------------------------------------------------
# Lockup latches
# ---------------------------------------------------------------

set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master   [[ord::get_db] findMaster [lindex $tie_high 0]]

proc lockup_latch {name data_net clock_net near} {
  global block latch_master tie_master tie_high
  lassign [centre $near] x y
  set latch [odb::dbInst_create $block $latch_master $name]
  set tie   [odb::dbInst_create $block $tie_master ${name}_tie]
  set reset [odb::dbNet_create $block ${name}_reset_n]
  [$tie findITerm [lindex $tie_high 1]] connect $reset
  [$latch findITerm RESET_B] connect $reset
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect $clock_net
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output
  foreach cell [list $latch $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  return $output
}

# From ts to core the latch is clocked by the ts register and opens in
# its low phase, so that data wait half a period for the core edge
set last_ts  [lindex $ts_order end]
set lockup0  [lockup_latch scan_lockup_ts [output_net $last_ts Q] [[$last_ts findITerm CLK] getNet] $last_ts]

# Out of the divider no latch is needed: its bit, launched on the falling
# edge, reaches the next register's rising edge half a period later, and
# holds until the falling edge after it.

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------

proc stitch {chain first_net lockups} {
  set from $first_net
  foreach flop $chain {
    if {[dict exists $lockups [$flop getName]]} { set from [dict get $lockups [$flop getName]] }
    [$flop findITerm SCD] connect $from
    set from [output_net $flop Q]
  }
  return $from
}

set end0 [stitch $chain0 [$scan_in0 getNet] [dict create [[lindex $west_order 0] getName] $lockup0]]
# The divider also forwards tx_clk, so the chain takes its bit through a
# buffer of its own beside it, and the forwarded clock's net gains only
# that buffer's input
set buffer_master [[ord::get_db] findMaster [lindex $buffer_cell 0]]
set buffer [odb::dbInst_create $block $buffer_master scan_divider_buffer]
[$buffer findITerm [lindex $buffer_cell 1]] connect [output_net $divider Q]
set divider_bit [odb::dbNet_create $block scan_divider_net]
[$buffer findITerm [lindex $buffer_cell 2]] connect $divider_bit
$buffer setLocation {*}[centre $divider]
$buffer setPlacementStatus PLACED
set end1 [stitch $chain1 [[pad_pin scan_in1] getNet] [dict create [[lindex $east_order 0] getName] $divider_bit]]

# The scan outputs were tied low until now
proc drive_scan_output {port_name net} {
  set c2p [pad_pin $port_name]
  set old [$c2p getNet]
  if {$old ne "NULL"} {
    set tie [driver_of $old]
    if {$tie ne "NULL"} { odb::dbInst_destroy [$tie getInst] }
    $c2p disconnect
    if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
  }
  $c2p connect $net
}

drive_scan_output scan_out0 $end0
drive_scan_output scan_out1 $end1

global_connect

# ---------------------------------------------------------------
# Chain description
# ---------------------------------------------------------------

# One line a register, in shift order from the scan input, and one a
# lockup latch before the register that it feeds. Names are written as
# timing reports print them, without the database's escapes.
set channel [open $build_dir/scan_chains.txt w]
puts $channel "# chain position instance edge clock"
foreach index {0 1} chain [list $chain0 $chain1] lockups [list \
    [list [[lindex $west_order 0] getName] scan_lockup_ts] {}] {
  puts $channel "# chain $index: scan_in$index to scan_out$index, [llength $chain] registers"
  set position 0
  foreach flop $chain {
    set tree [clock_tree $flop CLK]
    if {[llength $lockups] && [$flop getName] eq [lindex $lockups 0]} {
      puts $channel [format "%d %5s %s %s %s" $index - [lindex $lockups 1] latch [expr {$tree eq "divider" ? "divider" : "ts"}]]
    }
    puts $channel [format "%d %5d %s %s %s" $index $position [string map {\\ ""} [$flop getName]] [expr {$tree eq "divider" ? "fall" : "rise"}] $tree]
    incr position
  }
}
close $channel
puts "chains: [llength $chain0] and [llength $chain1] registers"

# ---------------------------------------------------------------
# Legalization and repair
# ---------------------------------------------------------------

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

estimate_parasitics -placement
repair_design -max_utilization $max_utilization
repair_timing -setup -max_utilization $max_utilization -repair_tns 100

detailed_placement
check_placement -verbose
global_connect

# ---------------------------------------------------------------
# Reports
# ---------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $reports/scan_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/scan_electrical.rpt

write_timing_summary $reports/scan_summary.txt "scan: [llength $replaced] scan flops, chains of [llength $chain0] and [llength $chain1]"

write_db $build_dir/scan.odb

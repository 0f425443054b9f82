# ---------------------------------------------------------------
# eco.tcl   timing repair on the routed database
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set_thread_count $threads

read_stage_db $build_dir/route.odb
read_built_constraints
source [file join [file dirname [info script]] parasitics.tcl]
set_corner_rc
set_dont_use $dont_use

set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set start [clock seconds]

# Routing layers as in the routing stage
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer

# As in the earlier stages, the tx outputs and their pad nets are left to
# sign-off, which times the forwarded clock one corner at a time
set_false_path -hold -to [get_ports {tx_data[*] tx_tag[*] tx_p1}]
foreach port [$block getBTerms] {
  if {![regexp {^tx_(data|tag|p1|clk)} [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} { [[$pad findITerm c2p] getNet] setDoNotTouch 1 }
  }
}

# ---------------------------------------------------------------
# Extracted timing before
# ---------------------------------------------------------------

# The routing stage's extraction, one read for each corner. Extracting in
# this session would drop the router's patches from the wires that the
# router then reads again (DRT-1010).
read_corner_spefs $build_dir/route.spef
report_parasitic_annotation
write_timing_summary $reports/eco_before_summary.txt "routed and extracted, before the ECO"

# ---------------------------------------------------------------
# Clock ECO
# ---------------------------------------------------------------

# The global route's parasitics read the clock wires slower than the
# extraction, so the routing stage's balance delays some sinks too much.
# On the extraction, each sink above the window's top has the nearest
# delay cell in its path replaced by a 4x buffer, until the window holds or
# no such cell is left. A cell is made faster only where none of its sinks would then
# fall below the earliest. Resizing keeps every net, so the extraction
# still applies.
proc late_delay_cell {pin} {
  set pin [get_pins $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[string match clock_delay* $name] && [get_property $cell ref_name] eq "sg13g2_dlygate4sd3_1"} {
      return $name
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} { return "" }
  }
  return ""
}

# The divider's falling edge leaves the pad 0.6 ns after the rising one,
# and it keeps its own balance to the tx data registers, so only rising
# sinks are taken
proc rising_latencies {} {
  set rising [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered -rise_clock core_clk] {
    dict set rising [get_full_name $pin] 1
  }
  set latencies [dict create]
  dict for {pin latency} [sink_latencies] {
    if {[dict exists $rising $pin]} { dict set latencies $pin $latency }
  }
  return $latencies
}

# Latency window, each limit the specification's less 0.05 ns. The top is
# counted from the clock pad pin, as the project's clock check counts it.
set clock_top    3.45
set clock_window 0.55
proc pad_arrival {} {
  return [get_property [get_pins u_pad_clk/pad] arrival_max_rise]
}

# ---------------------------------------------------------------
# Clock-pin slew, ahead of the latency window
# ---------------------------------------------------------------

# Each clock pin over the slew limit of clock_slew_nets is mended at its
# net (mend_clock_slew in eco_route.tcl), routed and extracted before the
# clock ECO, so that the window below is drawn with the mends' stages in
# it. Up to run release3 the mends came after the window, and its buffers
# and splits took the skew from 0.415 to 0.663 ns.
set spef_base $build_dir/route.spef
if {[dict size [clock_slew_nets $clock_slew_limit]]} {
  set locations [eco_begin]
  mend_clock_slew $clock_slew_limit
  eco_end $locations $fill_cells $reports eco_slew
  set spef_base $build_dir/eco_slew.spef
  extract_corners $spef_base
  write_timing_summary $reports/eco_slew_summary.txt "clock-pin slew mended, routed and extracted"
}

write_clock_latencies $reports/eco_clock_before.txt
set values [dict values [rising_latencies]]
set clock_late [expr {[tcl::mathfunc::max {*}$values] > min($clock_top + [pad_arrival], [tcl::mathfunc::min {*}$values] + $clock_window)}]
set slow_clock_nets [dict size [clock_slew_nets $clock_slew_limit]]

# A database that meets timing is passed on as it is
set setup_worst 1e9
set hold_worst  1e9
foreach scene [get_scenes] {
  set object [sta::find_scene $scene]
  set setup_worst [expr {min($setup_worst, [nanoseconds [sta::worst_slack_scene $object max]])}]
  set hold_worst  [expr {min($hold_worst, [nanoseconds [sta::worst_slack_scene $object min]])}]
}
puts [format "ECO: setup %.3f ns, hold %.3f ns before repair" $setup_worst $hold_worst]
if {$setup_worst >= 0 && $hold_worst >= 0 && !$clock_late && !$slow_clock_nets} {
  write_db $build_dir/eco.odb
  foreach path [list $spef_base {*}[lmap corner {slow fast} {corner_spef $spef_base $corner}]] {
    file copy -force $path [file join [file dirname $path] [regsub {^(route|eco_slew)} [file tail $path] eco]]
  }
  file copy -force $reports/eco_before_summary.txt $reports/eco_summary.txt
  exit
}

# ---------------------------------------------------------------
# Repair
# ---------------------------------------------------------------

# Fill out, every cell's location kept, global router in incremental mode
set locations [eco_begin]

set faster  {sg13g2_dlygate4sd3_1 sg13g2_buf_4}
set savings {sg13g2_dlygate4sd3_1 0.60}
set resized 0
foreach round {1 2 3 4} {
  set latencies [rising_latencies]
  set values [dict values $latencies]
  set earliest [tcl::mathfunc::min {*}$values]
  set top [expr {min($clock_top + [pad_arrival], $earliest + $clock_window)}]
  set cells [dict create]
  dict for {pin latency} $latencies {
    if {$latency <= $top} continue
    set cell [late_delay_cell $pin]
    if {$cell eq "" || [dict exists $cells $cell]} continue
    set below [lmap sink [tree_sinks $cell] {expr {[dict exists $latencies $sink] ? [dict get $latencies $sink] : 1e9}}]
    set saving [dict get $savings [get_property [get_cells $cell] ref_name]]
    if {[tcl::mathfunc::min {*}$below] - $saving >= $earliest} { dict set cells $cell 1 }
  }
  puts [format "clock ECO round %d: %.3f to %.3f ns, %d cells made faster" $round $earliest [tcl::mathfunc::max {*}$values] [dict size $cells]]
  if {![dict size $cells]} break
  foreach cell [dict keys $cells] {
    replace_cell [get_cells $cell] [dict get $faster [get_property [get_cells $cell] ref_name]]
    incr resized
  }
}

# Early sinks. The late tail that no delay cell explains stays, so each
# sink below the window's bottom, taken from the latest rising sink, gets
# a cell in front of the highest tree cell above it whose sinks all stay at
# or under the latest with that cell's delay: the fastest of a 1x buffer
# and the three delay cells that covers the shortfall. The walk stops
# below the level 1 gates, so nothing goes on the trunk, and below any
# cell with a sink that a cell of this round already delays.
proc clock_driver {pin} {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
  if {$driver eq ""} { return "" }
  set cell [get_cells -of_objects $driver]
  if {![regexp {^sg13g2_(buf|dlygate|slgcp)} [get_property $cell ref_name]]} { return "" }
  set name [get_full_name $cell]
  if {[string match u_core.u_cg_*.u_cell $name] || [regexp {^clock_(trunk|root)} $name]} { return "" }
  return $name
}
proc clock_input {cell} {
  set pin [expr {[string match sg13g2_slgcp* [get_property [get_cells $cell] ref_name]] ? "CLK" : "A"}]
  return [get_full_name [get_pins $cell/$pin]]
}
# Delays at the slow corner on a clock net's load
set delay_ladder {sg13g2_buf_2 0.12 sg13g2_buf_1 0.15 sg13g2_dlygate4sd1_1 0.26 sg13g2_dlygate4sd2_1 0.34 sg13g2_dlygate4sd3_1 0.62}
set slower_cells [lrange $delay_ladder 2 end]
set early_cells 0
set latest [tcl::mathfunc::max {*}[dict values [rising_latencies]]]
set bottom [expr {$latest - $clock_window}]
foreach round {1 2 3} {
  set latencies [rising_latencies]
  set handled [dict create]
  set added 0
  foreach {pin latency} [lsort -real -stride 2 -index 1 $latencies] {
    if {$latency >= $bottom} break
    if {[dict exists $handled $pin]} continue
    set shortfall [expr {$bottom - $latency}]
    set type sg13g2_dlygate4sd3_1
    set delay 0.62
    foreach {candidate value} $slower_cells {
      if {$value >= $shortfall} { set type $candidate; set delay $value; break }
    }
    set best ""
    set cell [clock_driver $pin]
    while {$cell ne ""} {
      set sinks [tree_sinks $cell]
      if {[llength [lmap sink $sinks {expr {[dict exists $handled $sink] ? 1 : [continue]}}]]} break
      set below [lmap sink $sinks {expr {[dict exists $latencies $sink] ? [dict get $latencies $sink] : 1e9}}]
      if {[tcl::mathfunc::max {*}$below] + $delay > $latest} break
      set best $cell
      set cell [clock_driver [clock_input $cell]]
    }
    if {$best eq ""} continue
    set location [lmap value [[sta::sta_to_db_inst [get_cells $best]] getLocation] {ord::dbu_to_microns $value}]
    insert_driver $type [get_pins [clock_input $best]] $location clock_eco
    foreach sink [tree_sinks $best] { dict set handled $sink 1 }
    incr added
  }
  puts [format "clock ECO early round %d: latest %.3f ns, bottom %.3f ns, %d cells added" $round $latest $bottom $added]
  incr early_cells $added
  if {!$added} break
}

write_clock_latencies $reports/eco_clock_after.txt

# ---------------------------------------------------------------
# Clock-pin slew
# ---------------------------------------------------------------

# A clock pin still over the limit is mended only where the latency
# window has room for the mend (mend_clock_slew in eco_route.tcl)
mend_clock_slew $clock_slew_limit [rising_latencies]

# ---------------------------------------------------------------
# Slew and load on the extraction
# ---------------------------------------------------------------

# Each net with a pin over its slew or capacitance limit on the
# extraction is mended at its driver (mend_limits in eco_route.tcl)
mend_limits


# The loaded database holds no global routes, from which the resizer's
# buffering moves build their trees (RSZ-0074, even with -skip_buffering),
# so setup is repaired by sizing and pin swaps alone
set setup_margin 0.05
set hold_margin  0.05
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization -sequence sizeup,swap
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Cells that stay put keep their wires; the new, resized and moved ones
# are legalized and routed, with antenna repair
eco_end $locations $fill_cells $reports eco
write_db $build_dir/eco.odb

# ---------------------------------------------------------------
# Extracted timing after
# ---------------------------------------------------------------

extract_corners $build_dir/eco.spef
report_parasitic_annotation

# ---------------------------------------------------------------
# Latency window on the extraction
# ---------------------------------------------------------------

# The early cells are placed on latencies read before the changed nets
# have wires. In run release6 the bank 0 and 1 registers came out of
# routing 0.34 ns later than that reading (three cells stacked over the
# rounds, one a 1x buffer at the end of a 0.36 pF net), and the project's
# clock check read 0.690 ns of skew and 3.580 ns of insertion. So the
# routed tree is read again, and each sink above the window's top has the
# nearest delay cell in its path made faster along the ladder, by the
# least step that brings it under the top, or else the largest step that
# keeps every sink of that cell at or over the earliest. Then the changed
# cells are routed again.
proc window_delay_cell {pin} {
  set pin [get_pins $pin]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} { return "" }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[regexp {^clock_(delay|eco)} $name] && [string match sg13g2_dlygate* $master]} { return $name }
    if {![regexp {^sg13g2_(buf|dlygate|slgcp)} $master]} { return "" }
    set pin [get_pins [clock_input $name]]
  }
  return ""
}

write_clock_latencies $reports/eco_clock_routed.txt
set trim_locations ""
set trimmed 0
foreach round {1 2} {
  set latencies [rising_latencies]
  set values [dict values $latencies]
  set earliest [tcl::mathfunc::min {*}$values]
  set top [expr {min($clock_top + [pad_arrival], $earliest + $clock_window)}]
  set changes [dict create]
  foreach {pin latency} [lsort -real -decreasing -stride 2 -index 1 $latencies] {
    if {$latency <= $top} break
    set cell [window_delay_cell $pin]
    if {$cell eq "" || [dict exists $changes $cell]} continue
    set below [lmap sink [tree_sinks $cell] {expr {[dict exists $latencies $sink] ? [dict get $latencies $sink] : 1e9}}]
    set low [tcl::mathfunc::min {*}$below]
    set high [tcl::mathfunc::max {*}[lmap value $below {expr {$value < 1e9 ? $value : [continue]}}]]
    set delay [dict get $delay_ladder [get_property [get_cells $cell] ref_name]]
    set choice ""
    foreach {type value} [lsort -real -decreasing -stride 2 -index 1 $delay_ladder] {
      if {$value >= $delay || $low - ($delay - $value) < $earliest} continue
      set choice $type
      if {$high - ($delay - $value) <= $top} break
    }
    if {$choice ne ""} { dict set changes $cell $choice }
  }
  puts [format "clock window round %d: %.3f to %.3f ns, top %.3f ns, %d cells made faster" \
    $round $earliest [tcl::mathfunc::max {*}$values] $top [dict size $changes]]
  if {![dict size $changes]} break
  if {$trim_locations eq ""} { set trim_locations [eco_begin] }
  dict for {cell type} $changes {
    replace_cell [get_cells $cell] $type
    incr trimmed
  }
}
if {$trimmed} {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
  eco_end $trim_locations $fill_cells $reports eco_window
  write_db $build_dir/eco.odb
  extract_corners $build_dir/eco.spef
  report_parasitic_annotation
}
write_clock_latencies $reports/eco_clock_final.txt

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes slow -fields {slew cap fanout} -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -fields {slew cap fanout} -digits 3 > $reports/eco_hold.rpt
write_timing_summary $reports/eco_summary.txt "ECO, [expr {[clock seconds] - $start}] s"

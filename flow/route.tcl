# ---------------------------------------------------------------
# route.tcl   global and detailed routing with repair
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
set_thread_count $threads

read_stage_db $build_dir/cts_shift.odb
read_built_constraints
source [file join [file dirname [info script]] parasitics.tcl]
set_corner_rc
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reports $build_dir/reports
file mkdir $reports
set hold_margin 0.08
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set times {}
set start [clock seconds]

proc lap {name} {
  global times start
  lappend times $name [expr {[clock seconds] - $start}]
  set start [clock seconds]
}

# ---------------------------------------------------------------
# Tracks and layers
# ---------------------------------------------------------------

# Tracks on the cells' grid in both directions: 0.48 um across and
# 0.42 um along the rows, from the core origin
set core [$block getCoreArea]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [[ord::get_db_tech] findLayer $name]
  set grid  [$block findTrackGrid $layer]
  if {$grid ne "NULL"} { odb::dbTrackGrid_destroy $grid }
  make_tracks $name \
    -x_offset [ord::dbu_to_microns [expr {[$core xMin] % round(0.48 * $dbu)}]] -x_pitch 0.48 \
    -y_offset [ord::dbu_to_microns [expr {[$core yMin] % round(0.42 * $dbu)}]] -y_pitch 0.42
}

# Clock nets stay off Metal2, whose resistance is up to four times the
# upper layers', so that their delay follows the clock stage's estimate.
# Metal4 and Metal5 alone left 77 overflows at the bank channel mouths,
# which the detailed router refused (DRT-0352).
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer

# Crowding Metal2 slows detailed routing most. Metal3 keeps more, because
# every wire in a bank channel runs on Metal3 or Metal5: at 0.5 the
# channel mouths still overflowed after 50 rounds, and at 0.2 they did
# again once the sixteen contexts and the clock tree had grown the logic.
foreach {layer adjustment} {Metal2 0.50 Metal3 0.10 Metal4 0.15 Metal5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The tx outputs keep their nets and leave their hold to sign-off, as in
# the clock tree stage
set_false_path -hold -to [get_ports {tx_data[*] tx_tag[*] tx_p1}]
foreach port [$block getBTerms] {
  if {![regexp {^tx_(data|tag|p1|clk)} [$port getName]]} continue
  foreach iterm [[$port getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} { [[$pad findITerm c2p] getNet] setDoNotTouch 1 }
  }
}

# ---------------------------------------------------------------
# Global route and repair
# ---------------------------------------------------------------

# Overflow left after the rounds is reported and left to the detailed
# router, whose violations are counted in the record
global_route -congestion_iterations 30 -allow_congestion -verbose \
  -congestion_report_file $reports/route_congestion.rpt
lap global_route

estimate_parasitics -global_routing
write_timing_summary $reports/route_global_summary.txt "global route, before repair"

# ---------------------------------------------------------------
# Clock latency on the global route
# ---------------------------------------------------------------

# The placement estimate misses the clock wires' detours around the
# macros and through the spine, so early sinks are delayed again on the
# global route's parasitics, each round routing the new cells first. As in
# the clock stage, the delay goes as high in each branch as it can
# (delay_levels) before the sinks still early get cells of their own: run
# flow12 added 1,479 cells here at the sinks, against 390 in its clock
# stage.
proc route_estimate {} {
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  global_route -start_incremental
}
write_clock_latencies $reports/route_clock_before.txt
report_clock_paths $reports/route_clock_paths.rpt 6
set balance_ceiling [latest_sink]

# The legalizer that places each inserted cell starts with a placement
detailed_placement
global_route -start_incremental
set unit_buffers {}
foreach inst [$block getInsts] {
  if {[string match clock_unit* [$inst getName]]} { lappend unit_buffers [$inst getName] }
}
if {[llength $unit_buffers] < 8} { error "expected a 16x buffer behind each level 1 gate, found [llength $unit_buffers]" }
set added [delay_levels $unit_buffers $balance_ceiling 0.20 route_estimate]
incr added [balance_sinks $balance_ceiling 0.40 0.20 route_estimate]
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
foreach inst [$block getInsts] {
  if {[string match clock_delay* [$inst getName]]} { $inst setPlacementStatus FIRM }
}
write_clock_latencies $reports/route_clock_after.txt
puts [format "route balance: ceiling %.3f ns, %d delay cells" $balance_ceiling $added]
lap clock_balance

global_route -start_incremental
# No slew and load repair here: on release1's database it grew the
# routed total negative slack from -17.4 to -177 ns (run diag-route
# against release1), since its buffers lengthen the very nets that the
# router then detours. Those limits are repaired at placement and on the
# extraction in the ECO stage.
repair_timing -setup -max_utilization $max_utilization -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion_repair.rpt
lap global_repair

estimate_parasitics -global_routing
write_timing_summary $reports/route_repair_summary.txt "global route, after repair"
write_db $build_dir/route_global.odb

# ---------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_placement
check_antennas -report_file $reports/route_antenna_global.rpt
lap antennas

# ---------------------------------------------------------------
# Fill and detailed route
# ---------------------------------------------------------------

# Plain fill cells only, because the decap cells break M1.b of the kit's
# rules. They are placed before detailed routing, so that the router
# sees them.
filler_placement $fill_cells
check_placement
global_connect

detailed_route \
  -droute_end_iter 64 \
  -output_drc $reports/route_drc.rpt \
  -verbose 1
lap detailed_route

# The routed wires break the antenna rule on a few dozen nets that global
# routing passed. Diodes go in where the fill cells made room, and the
# router mends the touched nets.
set round 0
while {[check_antennas -report_file $reports/route_antenna_$round.rpt] && $round < 2} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
  filler_placement $fill_cells
  check_placement
  global_connect
  detailed_route \
    -droute_end_iter 64 \
    -output_drc $reports/route_drc_$round.rpt \
    -verbose 1
  incr round
}
lap antenna_rounds

check_antennas -report_file $reports/route_antenna.rpt
write_db $build_dir/route.odb

# ---------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------

# The timer sees the extraction only through a SPEF, one a corner
extract_corners $build_dir/route.spef
report_parasitic_annotation
lap extraction

report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes slow -fields {slew cap fanout} -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -fields {slew cap fanout} -digits 3 > $reports/route_hold.rpt
write_clock_summary $reports/route_clock.txt
write_timing_summary $reports/route_summary.txt "routed and extracted"

set channel [open $reports/route_times.txt w]
foreach {name seconds} $times {
  puts $channel [format "%-16s %6d s" $name $seconds]
}
close $channel

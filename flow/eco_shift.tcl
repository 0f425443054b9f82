# ---------------------------------------------------------------
# eco_shift.tcl   hold repair under the shift constraints, on the
#                 routed database after the ECO
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
source [file join [file dirname [info script]] parasitics.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] eco_route.tcl]
set_thread_count $threads

# In shift mode the ts registers run on scan_clk through the ts clock
# multiplexer, so the paths between them and the core registers, which
# are crossings in use, get hold checks on one clock, across the 2 ns
# between the ts tree's and the core tree's latency. The clock stage
# repairs them on placement estimates (shift_repair.tcl); run release1's
# sign-off still found -0.248 ns of shift hold on the routed layout.
# OpenROAD repairs one mode a session, so this stage follows the ECO.
# It also mends any pin still over its slew or capacitance limit, and any
# register clock pin over the clock-pin slew limit, on the ECO's
# extraction, since the ECO's own cells are routed only at its end (run
# flow9's database: 127 pins over before the ECO, 3 after).
read_db $build_dir/eco.odb
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [liberty_files $corner] {
    read_liberty -corner $corner $lib
  }
}
set ::clock_tree_built 1
read_sdc [file join $project_dir constraints/shift.sdc]
set_propagated_clock [all_clocks]
set_corner_rc
set_dont_use $dont_use
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock Metal3-$max_signal_layer

set reports $build_dir/reports
file mkdir $reports
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set start [clock seconds]

read_corner_spefs $build_dir/eco.spef
report_parasitic_annotation
write_timing_summary $reports/eco_shift_before_summary.txt "shift constraints, routed and extracted, before the repair"

set hold_worst 1e9
foreach scene [get_scenes] {
  set hold_worst [expr {min($hold_worst, [nanoseconds [sta::worst_slack_scene [sta::find_scene $scene] min]])}]
}
set limit_pins [llength [limit_violators]]
set slow_clock_nets [dict size [clock_slew_nets $clock_slew_limit]]
puts [format "shift ECO: hold %.3f ns, %d pins over their slew or capacitance limit, %d clock nets over the clock-pin slew limit before repair" \
  $hold_worst $limit_pins $slow_clock_nets]
if {$hold_worst >= 0 && !$limit_pins && !$slow_clock_nets} {
  write_db $build_dir/eco_shift.odb
  file copy -force $reports/eco_shift_before_summary.txt $reports/eco_shift_summary.txt
  exit
}

set locations [eco_begin]
mend_clock_slew $clock_slew_limit
mend_limits
repair_timing -hold -hold_margin 0.05 -max_utilization $max_utilization
eco_end $locations $fill_cells $reports eco_shift
write_db $build_dir/eco_shift.odb

extract_corners $build_dir/eco_shift.spef
report_parasitic_annotation
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -scenes fast -fields {slew cap fanout} -digits 3 > $reports/eco_shift_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_shift_electrical.rpt
write_timing_summary $reports/eco_shift_summary.txt "shift constraints, after the repair, [expr {[clock seconds] - $start}] s"

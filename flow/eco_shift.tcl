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
read_stage_db $build_dir/eco.odb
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

# ---------------------------------------------------------------
# Reset synchronizers on the ts root
# ---------------------------------------------------------------

# In shift mode the registers that rst_n resets are port registers of
# scan_clk. The ts-side reset synchronizer stands on the ts root, ahead of
# the ts_rx gate's tree, so through the ts clock multiplexer it took
# scan_clk 1.138 ns before the mean of scan_clk's port registers in run
# release3 and 1.270 ns in run eco-window (sign-off limit 1.2 ns). Each
# register that the rst_n pad resets through buffers and inverters, and
# whose scan_clk latency lies more than 0.5 ns under the median of the
# scan_clk register clock pins, waits on delay cells for that median, one
# chain for each clock net. In functional mode the chain delays the
# ts-side reset release on ts_clk, whose period is 37 ns.
proc reset_registers {port} {
  set block [ord::get_db_block]
  set nets {}
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} { lappend nets [[[$iterm getInst] findITerm p2c] getNet] }
  }
  return [walk_nets $nets reset_registers_step]
}
proc reset_registers_step {net} {
  set found {}
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend next [$out getNet] }
      }
    } elseif {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "RESET_B"} {
      lappend found [string map {\\ ""} [$inst getName]]/CLK
    }
  }
  return [list $found $next]
}
set scan_latencies [register_latencies scan_clk]
set scan_median [lindex [lsort -real [dict values $scan_latencies]] [expr {[dict size $scan_latencies] / 2}]]
set early_resets [dict create]
foreach pin [reset_registers rst_n] {
  if {![dict exists $scan_latencies $pin]} { error "no scan_clk latency at the rst_n register $pin" }
  if {[dict get $scan_latencies $pin] < $scan_median - 0.5} {
    dict lappend early_resets [get_full_name [get_nets -of_objects [get_pins $pin]]] $pin
  }
}
puts [format "rst_n registers: %d clock pins more than 0.5 ns under the scan_clk median of %.3f ns" \
  [llength [concat {*}[dict values $early_resets]]] $scan_median]

# ---------------------------------------------------------------
# tx_clk output
# ---------------------------------------------------------------

# In shift mode the tester strobes the tx_clk pad 10 ns before the next
# scan_clk edge, half a period after the divider's falling-edge launch.
# With the divider 3.5 ns down the clock tree and 0.6 mm from its pad the
# path missed by 0.292 ns (run release6, signoff slack). Its cells are
# sized up, since the resizer's sizing moves left it at -0.279 ns there,
# and where that is not enough the balance's delay cells ahead
# of the divider's clock inverter come out. In functional mode tx_clk is
# forwarded with the data that it strobes, and the divider's own input
# has half a period.
set tx_clk_margin 0.1

proc tx_clk_slack {} {
  set paths [find_timing_paths -to [get_ports tx_clk] -path_delay max]
  if {![llength $paths]} { error "eco_shift: no timed path to tx_clk" }
  return [get_property [lindex $paths 0] slack]
}

# Cells of the worst path to tx_clk, the divider first
proc tx_clk_cells {} {
  set path [lindex [find_timing_paths -to [get_ports tx_clk] -path_delay max] 0]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name [$pin instance]]
    if {$name ni $cells} { lappend cells $name }
  }
  return $cells
}

# Delay cells with one load each, back from the divider's clock inverter
proc divider_delays {divider} {
  set inverter [[[[$divider findITerm CLK] getNet] getFirstOutput] getInst]
  if {![string match sg13g2_inv_* [[$inverter getMaster] getName]]} {
    error "eco_shift: the divider's clock comes from [[$inverter getMaster] getName], not an inverter"
  }
  set delays {}
  set net [[$inverter findITerm A] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_delay* [$driver getName]]} break
    lappend delays [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return [list $inverter $delays]
}

set tx_clk_before [tx_clk_slack]
puts [format "tx_clk output: %.3f ns before repair" $tx_clk_before]

set hold_worst 1e9
foreach scene [get_scenes] {
  set hold_worst [expr {min($hold_worst, [nanoseconds [sta::worst_slack_scene [sta::find_scene $scene] min]])}]
}
set limit_pins [llength [limit_violators]]
set slow_clock_nets [dict size [clock_slew_nets $clock_slew_limit]]
puts [format "shift ECO: hold %.3f ns, %d pins over their slew or capacitance limit, %d clock nets over the clock-pin slew limit before repair" \
  $hold_worst $limit_pins $slow_clock_nets]
if {$hold_worst >= 0 && !$limit_pins && !$slow_clock_nets && ![dict size $early_resets] &&
    $tx_clk_before >= $tx_clk_margin} {
  write_db $build_dir/eco_shift.odb
  file copy -force $reports/eco_shift_before_summary.txt $reports/eco_shift_summary.txt
  exit
}

set locations [eco_begin]

# The divider becomes a 2x flip-flop and each buffer after it 16x
set resized {}
if {$tx_clk_before < $tx_clk_margin} {
  set cells [tx_clk_cells]
  set divider [[ord::get_db_block] findInst [lindex $cells 0]]
  foreach name $cells {
    set master [[[[ord::get_db_block] findInst $name] getMaster] getName]
    if {[regsub {^(sg13g2_sdfrbpq)_1$} $master {\1_2} bigger] || [regsub {^(sg13g2_buf)_(1|2|4|8)$} $master {\1_16} bigger]} {
      replace_cell [get_cells $name] $bigger
      lappend resized $name
    }
  }
}
set tx_clk_sized [tx_clk_slack]
set removed {}
if {$tx_clk_sized < $tx_clk_margin} {
  lassign [divider_delays $divider] inverter removed
  if {[llength $removed]} {
    remove_buffers {*}$removed
    set wire [[[$inverter findITerm A] getNet] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}
puts [format "tx_clk output: %.3f ns after sizing %s, %.3f ns with %d delay cells taken out of the divider's clock (%s)" \
  $tx_clk_sized [join $resized " "] [tx_clk_slack] [llength $removed] [join $removed " "]]

set reset_delays 0
dict for {net pins} $early_resets {
  set latest [tcl::mathfunc::max {*}[lmap pin $pins {dict get $scan_latencies $pin}]]
  set xs [lmap pin $pins {lindex [pin_location $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_location $pin] 1}]
  set location [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  incr reset_delays [delay_chain [get_pins $pins] $location [expr {$scan_median - $latest}]]
}
puts "rst_n registers: $reset_delays delay cells"
# The shift tree is the functional one from the clock pad, so the
# mends keep to the latency window of the scan_clk register pins
mend_clock_slew $clock_slew_limit [register_latencies scan_clk]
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

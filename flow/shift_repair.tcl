# ---------------------------------------------------------------
# shift_repair.tcl   repair under the scan shift constraints
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
set_thread_count $threads

# In shift mode the ts registers run on scan_clk through the ts clock
# multiplexer, so the paths between them and the core registers, which
# are crossings in use, get hold checks on one clock. The scan outputs,
# unread in use, are timed here too. OpenROAD repairs one mode a session,
# so this stage follows the clock tree stage on its own.
read_stage_db $build_dir/cts.odb
read_sdc [file join $project_dir constraints/shift.sdc]
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] parasitics.tcl]
set_corner_rc
set_wire_rc -clock -resistance 9.5e-4 -capacitance 1.45e-4
set_dont_use $dont_use

set reports $build_dir/reports
file mkdir $reports
estimate_parasitics -placement
write_timing_summary $reports/shift_repair_before.txt "shift constraints, before repair"

# In shift mode rst_n reaches every register's reset pin straight from
# its pad through the synchronizers' bypass, bounded by one core period.
# Placement buffered that net with chains of 1x buffers, whose routed
# wires made it 0.8 ns slower than the estimate, so every buffer that
# drives reset pins, and those in front of them, is made 4x at least.
set block [ord::get_db_block]
proc reset_buffers_step {net} {
  set found {}
  set next {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    lappend found $driver
    lappend next [[$driver findITerm A] getNet]
  }
  return [list $found $next]
}
set reset_nets {}
foreach inst [$block getInsts] {
  set pin [$inst findITerm RESET_B]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend reset_nets [$pin getNet] }
}
set reset_buffers [by_name [walk_nets $reset_nets reset_buffers_step] {$object getName}]
set resized 0
foreach buffer $reset_buffers {
  if {[[$buffer getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
    replace_cell [get_cells [$buffer getName]] sg13g2_buf_4
    incr resized
  }
}
puts "reset distribution: [llength $reset_buffers] buffers, $resized made 4x"
detailed_placement
estimate_parasitics -placement

set hold_margin 0.08
repair_timing -setup -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_timing_summary $reports/shift_repair_summary.txt "shift constraints, after repair"
write_db $build_dir/cts_shift.odb

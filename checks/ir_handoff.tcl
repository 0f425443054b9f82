# ---------------------------------------------------------------
# ir_handoff.tcl   static IR drop of both rails at scaled load
# ---------------------------------------------------------------

# The load factor multiplies the whole power of every standard cell and
# macro, leakage included, and the result is set per instance with
# set_pdnsim_inst_power. Leakage does not grow with load, so the scaled
# leakage is a small overstatement on the safe side. The grid is resistive,
# so the drop at a factor f is f times the drop at full load.

source flow/settings.tcl

proc fail {text} {
  puts "FAIL ir_handoff: $text"
  exit 1
}

set odb_file    $::env(CHECK_ODB)
set spef_file   $::env(CHECK_SPEF)
set activity    $::env(ACTIVITY)
set scope       $::env(ACTIVITY_SCOPE)
set reference   $::env(POWER_DESIGN)
set work        $::env(IR_WORK)
set load_factor $::env(LOAD_FACTOR)
foreach file [list $odb_file $spef_file $activity $reference] {
  if {![file exists $file] || [file size $file] == 0} { fail "cannot run, $file is missing" }
}
if {![string is double -strict $load_factor] || $load_factor < 1.0} {
  fail "cannot run, load factor '$load_factor' is not a number of 1 or more"
}
file mkdir $work

# ---------------------------------------------------------------
# Design and full-load activity at the slow corner
# ---------------------------------------------------------------

read_db $odb_file
foreach lib [liberty_files slow] {
  read_liberty $lib
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# The slow corner's extraction, capacitance scaled as the power check and
# sign-off read it (flow/parasitics.tcl)
source flow/parasitics.tcl
set spef_file [corner_spef $spef_file slow]
if {![file exists $spef_file]} { fail "cannot run, $spef_file is missing" }
read_spef $spef_file
read_saif -scope $scope $activity

set block [ord::get_db_block]
set scene [sta::cmd_scene]
set supply 1.08

# ---------------------------------------------------------------
# Core supply pads
# ---------------------------------------------------------------

# Each rail is fed only where its four core supply pads, one on each side,
# join the core ring: at the pad end of the stub that joins each pad, the
# last stub width of it, which lies on the pad's rail pin. Every other shape of the
# rail floats.
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc pad_side {box} {
  global die
  set distances [dict create \
    west  [expr {[$box xMin] - [$die xMin]}] east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

# The rail's wire nearest the pad's middle among those that run into it
# across its core edge: the pad's own stub, or a ring stub that ends on it
proc pad_stub {net pad_box side} {
  set best ""
  set x_middle [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]
  set y_middle [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[$box xMax] <= [$pad_box xMin] || [$box xMin] >= [$pad_box xMax] ||
          [$box yMax] <= [$pad_box yMin] || [$box yMin] >= [$pad_box yMax]} continue
      if {$side in {north south}} {
        set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x_middle)}]
      } else {
        set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y_middle)}]
      }
      if {$best eq "" || $offset < [lindex $best 0]} {
        set best [list $offset $box]
      }
    }
  }
  return [lindex $best 1]
}

set rails {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss}
foreach {rail pad_master} $rails {
  set net [$block findNet $rail]
  if {$net eq "NULL"} { fail "cannot run, no net $rail" }
  set sides {}
  set stream [open $work/$rail.sources w]
  foreach iterm [$net getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] getName] ne $pad_master} continue
    set pad_box [$pad getBBox]
    set side [pad_side $pad_box]
    set stub [pad_stub $net $pad_box $side]
    if {$stub eq ""} { fail "cannot run, no wire of $rail joins [$pad getName] to the ring" }
    set width [expr {$side in {north south} ? [$stub getDX] : [$stub getDY]}]
    switch $side {
      north { set x [expr {([$stub xMin] + [$stub xMax]) / 2.0}]; set y [expr {[$stub yMax] - $width / 2.0}] }
      south { set x [expr {([$stub xMin] + [$stub xMax]) / 2.0}]; set y [expr {[$stub yMin] + $width / 2.0}] }
      east  { set x [expr {[$stub xMax] - $width / 2.0}]; set y [expr {([$stub yMin] + [$stub yMax]) / 2.0}] }
      west  { set x [expr {[$stub xMin] + $width / 2.0}]; set y [expr {([$stub yMin] + [$stub yMax]) / 2.0}] }
    }
    lappend sides $side
    puts $stream [format "%.3f, %.3f, %.3f, %s" [expr {$x / $dbu}] [expr {$y / $dbu}] \
      [expr {$width / double($dbu)}] [expr {$rail eq "VDD" ? $supply : 0.0}]]
    puts [format "source: %s %s, %s side, stub end at (%.2f, %.2f) um on %s" $rail [$pad getName] $side \
      [expr {$x / $dbu}] [expr {$y / $dbu}] [[$stub getTechLayer] getName]]
  }
  close $stream
  if {[lsort $sides] ne {east north south west}} {
    fail "cannot run, $rail pads lie on the sides {$sides}, not one on each side"
  }
}

# ---------------------------------------------------------------
# Instance power at the load factor
# ---------------------------------------------------------------

# Full load against the power check
set values [sta::design_power $scene]
array set group_power {}
foreach group {total sequential combinational clock macro pad} {
  set group_power($group) [lindex $values 3]
  set values [lrange $values 4 end]
}
set core_power [expr {$group_power(sequential) + $group_power(combinational) + $group_power(clock) + $group_power(macro)}]

if {[catch {exec python3 -c {
import json, sys
groups = json.load(open(sys.argv[1]))["groups"]
print(sum(float(groups[name]["total"]) for name in ("sequential", "combinational", "clock", "macro")))
} $reference} reference_power]} {
  fail "cannot run, no power groups in $reference"
}
if {abs($core_power - $reference_power) > 0.01 * $reference_power} {
  fail [format "cannot run, core power %.4f mW here against %.4f mW in %s" \
    [expr {$core_power * 1e3}] [expr {$reference_power * 1e3}] $reference]
}

# Every instance gets its power here, since psm would take its own
# unscaled figure for any instance left out. Pad cells get none, because
# the kit's IO Liberty does not split a pad's power between the core and
# the pad supply.
set cells [get_cells *]
if {[llength $cells] != [llength [$block getInsts]]} {
  fail "cannot run, [llength $cells] cells in the timing network against [llength [$block getInsts]] instances"
}
set scaled 0.0
set pads 0
foreach cell $cells {
  set inst [sta::sta_to_db_inst $cell]
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] || [string match COVER* $type]} {
    set power 0.0
    incr pads
  } else {
    set power [expr {$load_factor * [lindex [sta::instance_power $cell $scene] 3]}]
  }
  set_pdnsim_inst_power -inst [$inst getName] -power $power
  set scaled [expr {$scaled + $power}]
}
puts [format "power: %.4f mW of standard cells and macros at full load, %.4f mW at %.2f times, %d pad cells at 0" \
  [expr {$core_power * 1e3}] [expr {$scaled * 1e3}] $load_factor $pads]
if {abs($scaled - $load_factor * $core_power) > 0.01 * $scaled} {
  fail "cannot run, instance power sums to [expr {$scaled * 1e3}] mW, not $load_factor times the core power"
}

# ---------------------------------------------------------------
# Both rails
# ---------------------------------------------------------------

foreach {rail pad_master} $rails {
  set_pdnsim_net_voltage -net $rail -voltage [expr {$rail eq "VDD" ? $supply : 0.0}]
}
foreach {rail pad_master} $rails {
  file delete -force $work/$rail.grid_errors.rpt $work/$rail.errors.rpt
  check_power_grid -net $rail -error_file $work/$rail.grid_errors.rpt
  analyze_power_grid -net $rail -vsrc $work/$rail.sources \
    -voltage_file $work/$rail.voltage.csv -error_file $work/$rail.errors.rpt
  if {![file exists $work/$rail.voltage.csv]} { fail "cannot run, no voltages of $rail" }
  foreach report [list $work/$rail.grid_errors.rpt $work/$rail.errors.rpt] {
    if {[file exists $report] && [file size $report] > 0} { fail "cannot run, the $rail grid has errors (see $report)" }
  }
}
puts "supply: $supply V, slow corner"

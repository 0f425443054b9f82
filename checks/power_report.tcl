# ---------------------------------------------------------------
# power_report.tcl   cell power by corner and clock group
# ---------------------------------------------------------------

source flow/settings.tcl

proc fail {text} {
  puts "FAIL power_report: $text"
  exit 1
}

set odb_file $build_dir/final.odb
if {[info exists ::env(CHECK_ODB)]} { set odb_file $::env(CHECK_ODB) }
set activity $::env(ACTIVITY)
set scope    $::env(ACTIVITY_SCOPE)
set corner   $::env(POWER_CORNER)
set report   $::env(POWER_REPORT).$corner
foreach file [list $odb_file $activity] {
  if {![file exists $file]} { fail "cannot run, $file is missing" }
}

# A SPEF that is named must exist, else one beside the database is taken
set spef_file ""
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  set spef_file $::env(CHECK_SPEF)
  if {![file exists $spef_file]} { fail "cannot run, $spef_file is missing" }
} elseif {[file exists [file rootname $odb_file].spef]} {
  set spef_file [file rootname $odb_file].spef
}

# ---------------------------------------------------------------
# Design at one corner
# ---------------------------------------------------------------

# One corner a session: with several, OpenSTA takes a macro's
# cell_leakage_power from the library read first at every corner
read_db $odb_file
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The flow writes its SPEF from the kit's one extraction rule file, and
# beside it one file for the slow and one for the fast corner with the
# capacitance scaled as sign-off scales it (flow/parasitics.tcl). The
# corner's own file is read; the typical corner reads the extraction as
# it is.
if {$spef_file ne ""} {
  source flow/parasitics.tcl
  if {[dict exists $corner_cap_scale $corner]} {
    set spef_file [corner_spef $spef_file $corner]
    if {![file exists $spef_file]} { fail "cannot run, $spef_file is missing" }
    set parasitics "read from $spef_file, capacitance scaled by [dict get $corner_cap_scale $corner] for the $corner corner"
  } else {
    set parasitics "read from $spef_file, as extracted"
  }
  read_spef $spef_file
  sta::with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "cannot run, no parasitic annotation count after reading $spef_file"
  }
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} { incr signal_nets }
  }
  if {$unannotated > 0.01 * $signal_nets} {
    fail "cannot run, $spef_file leaves $unannotated of $signal_nets nets without parasitics"
  }
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set extracted /tmp/[file rootname [file tail [info script]]]_[pid].spef
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from $odb_file with the kit's rules, no SPEF beside it"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, $odb_file is not routed"
}
puts "parasitics: $parasitics"

# ---------------------------------------------------------------
# Activity
# ---------------------------------------------------------------

read_saif -scope $scope $activity

# A pin counts as annotated where the power engine takes its activity
# from the SAIF or from the clock; report_activity_annotation's own
# count of unannotated pins wraps below zero on this design
proc clean {name} {
  return [string map {\\ ""} $name]
}

set cells {}
foreach inst [get_cells *] {
  if {![string match sg13g2_fill* [get_property $inst ref_name]]} { lappend cells $inst }
}
array set pin_count {}
array set annotated_count {}
set pins 0
set annotated 0
foreach inst $cells {
  set name [clean [get_full_name $inst]]
  set pin_count($name) 0
  set annotated_count($name) 0
  foreach pin [get_pins -of_objects $inst] {
    incr pin_count($name)
    if {[lindex [get_property $pin activity] 2] in {saif clock constant}} { incr annotated_count($name) }
  }
  incr pins $pin_count($name)
  incr annotated $annotated_count($name)
}
puts "activity: $annotated of $pins cell pins from $activity or the clock"

# ---------------------------------------------------------------
# Rows by cell name
# ---------------------------------------------------------------

# Units are the instances below u_core. Cells that the flow added keep
# the prefix of the step that added them.
set flow_rows {
  {^clock_(trunk|root)}                                   {clock trunk and root}
  {^clock_unit}                                           {clock unit buffers}
  {^clkbuf_}                                              {clock tree buffers}
  {^clock_bank}                                           {clock bank buffers}
  {^clock_delay}                                          {clock delay cells}
  {^_[0-9]+__[0-9]+$}                                     {clock inverter copies}
  {^hold[0-9]}                                            {hold repair}
  {^(place|wire|fanout|max_length|max_cap|load_slew|rebuffer)[0-9]} {repair buffers}
  {^ANTENNA_}                                             {antenna diodes}
  {^scan_lockup}                                          {scan lockup latches}
}

set flow_row_names [lmap {pattern row} $flow_rows {set row}]

proc name_row {name master} {
  if {[regexp {^u_core\.u_cg_[^.]+\.} $name]} { return {level-1 gates} }
  if {[regexp {^u_core\.(u_[^.]+)\.} $name -> unit]} { return $unit }
  if {[string match u_core.* $name]} { return u_core }
  foreach {pattern row} $::flow_rows {
    if {[regexp $pattern $name]} { return $row }
  }
  if {[regexp {^_[0-9]+_(_part[0-9]+)?$} $name] && [regexp {^sg13g2_s?lgcp_} $master]} { return {bank gates} }
  return top
}

proc cell_class {inst} {
  set type [[$inst getMaster] getType]
  if {$type eq "BLOCK"} { return macro }
  if {[string match PAD* $type] || [string match COVER* $type]} { return pad }
  return std
}

# Logic without a unit prefix is given the unit that most of its loads
# belong to, through other such cells, repair buffers and clock cells
interp recursionlimit {} 100000
proc fanout_unit {inst} {
  global fanout_unit_of
  set name [clean [$inst getName]]
  if {[info exists fanout_unit_of($name)]} { return $fanout_unit_of($name) }
  set fanout_unit_of($name) ""
  set row [name_row $name [[$inst getMaster] getName]]
  if {$row ne "top" && $row ni $::flow_row_names && $row ne "bank gates"} {
    set fanout_unit_of($name) $row
    return $row
  }
  if {$row eq "top" && ![regexp {^_[0-9]} $name]} {
    set fanout_unit_of($name) top
    return top
  }
  array set votes {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set net_row [name_row [clean [$net getName]] ""]
    if {[string match u_* $net_row]} {
      set fanout_unit_of($name) $net_row
      return $net_row
    }
    if {[llength [$net getBTerms]]} { incr votes(top) }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set unit [fanout_unit [$load getInst]]
      if {$unit ne ""} { incr votes($unit) }
    }
  }
  set best ""
  foreach unit [lsort [array names votes]] {
    if {$best eq "" || $votes($unit) > $votes($best)} { set best $unit }
  }
  set fanout_unit_of($name) $best
  return $best
}

# ---------------------------------------------------------------
# Clock networks from the clock pads
# ---------------------------------------------------------------

# Each clock is followed from its pad through buffers, inverters, delay
# cells and multiplexers that pass it in this mode. A clock gate starts a
# group of its own: a unit gate (u_cg_*) its subtree, any other gate on the
# ungated network the root gates. Everything else ends the trace as a sink.
array set clock_group {}
array set clock_role {}
array set clock_name {}
array set branch {}
set sinks {}
set level1_gates {}

proc sink_kind {master} {
  if {[string match RM_* $master]} { return macro }
  if {[regexp {^sg13g2_s?lgcp_} $master]} { return gate }
  if {[regexp {^sg13g2_s?df} $master]} { return flop }
  if {[regexp {^sg13g2_dl[hl]} $master]} { return latch }
  if {[string match sg13g2_mux* $master]} { return mux }
  return other
}

proc trace_clock {net clock group driver} {
  global clock_group clock_role clock_name sinks level1_gates parent
  set queue [list [list $net $group $driver]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net group driver
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set name   [clean [$inst getName]]
      set master [[$inst getMaster] getName]
      set pin    [[$iterm getMTerm] getName]
      if {[string match sg13g2_antenna* $master] || [info exists clock_role($name)]} continue
      set outputs [lmap out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        set out
      }]

      if {[regexp {^sg13g2_(buf|inv|dlygate|dly)} $master -> kind]} {
        set clock_role($name) [dict get {buf buffer inv inverter dlygate delay dly delay} $kind]
      } elseif {[regexp {^sg13g2_s?lgcp_} $master] && $pin eq "CLK"} {
        lappend sinks [list $name CLK $master gate $group $clock]
        if {[string match ungated:* $group] && [regexp {^u_core\.(u_cg_[^.]+)\.} $name -> gate]} {
          set clock_role($name) {level-1 gate}
          lappend level1_gates $name
          set clock_group($name) gate:$gate
          set clock_name($name) $clock
          set parent($name) $driver
          foreach out $outputs { lappend queue [list [$out getNet] gate:$gate $name] }
          continue
        }
        set clock_role($name) {bank gate}
        if {[string match ungated:* $group]} { set group root:$clock }
      } elseif {[string match sg13g2_mux* $master] && $pin ne "S"} {
        set passes 0
        foreach out $outputs {
          if {$clock in [lmap passed [get_property [get_pins $name/[[$out getMTerm] getName]] clocks] {get_name $passed}]} {
            set passes 1
          }
        }
        if {!$passes} {
          lappend sinks [list $name $pin $master mux $group $clock]
          continue
        }
        set clock_role($name) mux
      } else {
        lappend sinks [list $name $pin $master [sink_kind $master] $group $clock]
        continue
      }
      set clock_group($name) $group
      set clock_name($name) $clock
      set parent($name) $driver
      foreach out $outputs { lappend queue [list [$out getNet] $group $name] }
    }
  }
}

foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} continue
  set clock [get_name $clock]
  foreach port [get_property [get_clocks $clock] sources] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set pad [$iterm getInst]
      if {![[$pad getMaster] isPad]} continue
      set pad_name [clean [$pad getName]]
      set clock_role($pad_name) pad
      set clock_group($pad_name) ungated:$clock
      set clock_name($pad_name) $clock
      trace_clock [[$pad findITerm p2c] getNet] $clock ungated:$clock $pad_name
    }
  }
}
if {![llength $level1_gates]} { fail "cannot run, no unit clock gate (u_cg_*) found on a clock network" }
puts "clock trace: [llength $level1_gates] level-1 gates, [llength $sinks] sinks"

# The trunk is the ungated path from a pad to the level-1 gates, the root
# everything else on the ungated network
foreach gate $level1_gates {
  set name $parent($gate)
  while {[info exists parent($name)]} {
    set branch($name) trunk
    set name $parent($name)
  }
}
foreach name [array names clock_role] {
  if {![info exists branch($name)] && [string match ungated:* $clock_group($name)] && $clock_role($name) ne "pad"} {
    set branch($name) root
  }
}

# Register and latch clock pins that no pad reaches are sinks too
set traced {}
foreach sink $sinks { dict set traced "[lindex $sink 0]/[lindex $sink 1]" 1 }
foreach pin [concat [all_registers -edge_triggered -clock_pins] [all_registers -level_sensitive -clock_pins]] {
  set name [clean [get_full_name [get_cells -of_objects $pin]]]
  set lib_pin [get_property $pin lib_pin_name]
  if {[dict exists $traced $name/$lib_pin]} continue
  set master [get_property [get_cells -of_objects $pin] ref_name]
  lappend sinks [list $name $lib_pin $master [sink_kind $master] untraced ""]
  dict set traced $name/$lib_pin 1
}

# ---------------------------------------------------------------
# Macro clock pins and their drivers
# ---------------------------------------------------------------

set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match RM_* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match *CLK $pin]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { fail "cannot run, [$inst getName]/$pin is not connected" }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [clean [[$other getInst] getName]] }
    }
    if {$driver eq ""} { fail "cannot run, no driver of [$inst getName]/$pin" }
    set loads [llength [lmap other [$net getITerms] { if {![$other isInputSignal]} continue; set other }]]
    lappend macro_clocks [list [clean [$inst getName]] $pin [clean [$net getName]] $driver $loads]
  }
}
if {![llength $macro_clocks]} { fail "cannot run, no macro clock pins found" }

# ---------------------------------------------------------------
# Power by cell
# ---------------------------------------------------------------

proc csv {fields} {
  return [join [lmap field $fields {
    if {[regexp {[",]} $field]} { set field "\"[string map {\" \"\"} $field]\"" }
    set field
  }] ,]
}

set scene [sta::cmd_scene]
set stream [open $report.cells.csv w]
puts $stream [csv {instance master class row fanout_unit clock clock_group clock_role branch pins annotated internal switching leakage total}]
foreach inst $cells {
  set name   [clean [get_full_name $inst]]
  set master [get_property $inst ref_name]
  set db_inst [sta::sta_to_db_inst $inst]
  set fields [list $name $master [cell_class $db_inst] [name_row $name $master] [fanout_unit $db_inst]]
  foreach table {clock_name clock_group clock_role branch} {
    lappend fields [expr {[info exists ${table}($name)] ? [set ${table}($name)] : ""}]
  }
  lappend fields $pin_count($name) $annotated_count($name)
  foreach value [sta::instance_power $inst $scene] { lappend fields [format %.6e $value] }
  puts $stream [csv $fields]
}
close $stream

set stream [open $report.sinks.csv w]
puts $stream [csv {instance pin master kind clock_group clock}]
foreach sink $sinks { puts $stream [csv $sink] }
close $stream

set stream [open $report.macro_clocks.csv w]
puts $stream [csv {macro pin net driver loads}]
foreach row $macro_clocks { puts $stream [csv $row] }
close $stream

# Groups as report_power gives them
set values [sta::design_power $scene]
set group_texts {}
foreach group {total sequential combinational clock macro pad} {
  lappend group_texts [format {    "%s": {"internal": %.6e, "switching": %.6e, "leakage": %.6e, "total": %.6e}} \
    $group {*}[lrange $values 0 3]]
  set values [lrange $values 4 end]
}
set stream [open $report.design.json w]
puts $stream "\{\n  \"corner\": \"$corner\",\n  \"parasitics\": \"$parasitics\",\n  \"pins\": $pins,\n  \"annotated\": $annotated,"
puts $stream "  \"groups\": \{\n[join $group_texts ,\n]\n  \}\n\}"
close $stream

report_power

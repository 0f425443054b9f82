# ---------------------------------------------------------------
# clock_tree.tcl   clock insertion delay, skew and clock-pin slew
# ---------------------------------------------------------------

source flow/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

proc fail {text} {
  puts "FAIL clock_tree: $text"
  exit 1
}

set odb_file   [env_or CHECK_ODB $build_dir/final.odb]
set mode       [env_or CLOCK_MODE func]
set corner     [env_or CLOCK_CORNER slow]
set sdc_file   constraints/$mode.sdc
set session    "$mode mode, $corner corner"

# The specification's clock limits from the pad, slow corner
set max_insertion_ns 3.5
set max_skew_ns      0.6

if {![file exists $odb_file]} { fail "cannot run, $odb_file is missing" }
if {![file exists $sdc_file]} { fail "cannot run, $sdc_file is missing" }

# ---------------------------------------------------------------
# Clock-path slew limit of the mode
# ---------------------------------------------------------------

# The mode file and any file that it names, such as func.sdc in mbist.sdc
set sdc_text [read [open $sdc_file]]
foreach name [lsort -unique [regexp -all -inline {\w+\.sdc} $sdc_text]] {
  if {"constraints/$name" ne $sdc_file && [file exists constraints/$name]} {
    append sdc_text \n [read [open constraints/$name]]
  }
}

# An SDC clock-path limit holds at every corner of its mode. Without one,
# the specification's limit stands: sign-off's 150 ps at the registers'
# clock pins at the typical corner (clock_slew_ps, which the limits file
# leaves at its default). The slew is reported at every corner and mode,
# and judged where a limit holds.
set slew_limits {}
foreach line [split $sdc_text \n] {
  if {![regexp {^\s*set_max_transition\s.*-clock_path} $line]} continue
  if {![regexp {\s([0-9]*\.?[0-9]+)(\s|$)} $line -> value]} { fail "cannot run, unparsed line in the SDC: $line" }
  lappend slew_limits $value
}
set spec_slew_ns 0.150
if {$corner eq "typ"} { lappend slew_limits $spec_slew_ns }

set measure_tree [expr {$mode eq "func" && $corner eq "slow"}]

# ---------------------------------------------------------------
# Design, libraries and parasitics
# ---------------------------------------------------------------

read_db $odb_file
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# A routed database is extracted, a placed one only estimated
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  # The timer sees the extraction only through a SPEF
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef_file [file join [env_or TMPDIR /tmp] [file rootname [file tail [info script]]]_[pid].spef]
  write_spef $spef_file
  read_spef $spef_file
  file delete $spef_file
} else {
  puts "note: $odb_file is not routed, so parasitics are estimated from placement"
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set failures 0

# ---------------------------------------------------------------
# Insertion delay and skew, core_clk
# ---------------------------------------------------------------

if {$measure_tree} {
  # The tx_clk divider drives the tx_clk pad, through buffers at most
  set net [get_nets -of_objects [get_pins u_pad_tx_clk/c2p]]
  set divider ""
  while {$divider eq ""} {
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} { fail "cannot run, no single driver found for the tx_clk pad" }
    set cell [get_cells -of_objects $driver]
    if {[llength [get_pins -of_objects $cell -filter "is_register_clock"]]} {
      set divider $cell
    } else {
      set inputs [get_pins -of_objects $cell -filter "direction==input"]
      if {[llength $inputs] != 1} { fail "cannot run, no register found behind the tx_clk pad" }
      set net [get_nets -of_objects $inputs]
    }
  }

  # Edge-triggered sinks only, and only where core_clk reaches the pin
  # under the mode's case analysis: the ts registers see it through the ts
  # clock multiplexer only in scan mode, and a lockup latch opens on the
  # other edge
  set clock_pins {}
  foreach pin [all_registers -clock_pins -edge_triggered -clock core_clk] {
    if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} { lappend clock_pins $pin }
  }
  if {![llength $clock_pins]} { fail "cannot run, no core_clk register clock pins found" }

  # Insertion is counted from the pad pin, so the board driver is left
  # out. Every sink takes the rising edge, except the divider, which
  # takes the falling edge.
  sta::find_timing 1
  set pad_rise [get_property [get_pins u_pad_clk/pad] arrival_max_rise]
  set pad_fall [get_property [get_pins u_pad_clk/pad] arrival_max_fall]
  set latest  -1e9
  set earliest 1e9
  set sinks 0
  set divider_ns ""
  foreach pin $clock_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "cannot run, no clock arrival at [get_full_name $pin]"
    }
    if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $divider]} {
      set divider_ns [expr {$arrival - $pad_fall}]
      continue
    }
    set arrival [expr {$arrival - $pad_rise}]
    incr sinks
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  if {$divider_ns eq ""} { fail "cannot run, the divider [get_full_name $divider] has no core_clk clock pin" }

  set skew [expr {$latest - $earliest}]
  puts [format "core_clk sinks      %6d" $sinks]
  puts [format "earliest insertion  %6.3f ns  %s" $earliest $earliest_pin]
  puts [format "latest insertion    %6.3f ns  %s" $latest $latest_pin]
  puts [format "tx_clk divider      %6.3f ns  %s, falling edge" $divider_ns [get_full_name $divider]]

  set insertion [expr {max($latest, $divider_ns)}]
  set verdict [expr {$insertion <= $max_insertion_ns ? "PASS" : "FAIL"}]
  puts [format "%s clock_tree: insertion delay %.3f ns (limit %.1f ns)" $verdict $insertion $max_insertion_ns]
  if {$verdict eq "FAIL"} { incr failures }
  set verdict [expr {$skew <= $max_skew_ns ? "PASS" : "FAIL"}]
  puts [format "%s clock_tree: skew %.3f ns over %d sinks (limit %.1f ns)" $verdict $skew $sinks $max_skew_ns]
  if {$verdict eq "FAIL"} { incr failures }
}

# ---------------------------------------------------------------
# Clock-pin slew: every register and macro clock pin of the mode, and
# every pin of the clock networks inside the pad ring for the record
# ---------------------------------------------------------------

proc worst_slew {pins} {
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e6} {
      fail "cannot run, $::session: no slew at [get_full_name $pin]"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

sta::find_timing 1
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  if {[llength [get_property $pin clocks]]} { lappend sink_pins $pin }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
      if {[llength $pin] && [llength [get_property $pin clocks]]} { lappend sink_pins $pin }
    }
  }
}
set unique {}
foreach pin $sink_pins { dict set unique [get_full_name $pin] $pin }
set sink_pins [dict values $unique]
if {![llength $sink_pins]} { fail "cannot run, $session: no clock pin of a register or macro reached by a clock" }

set tree_pins {}
foreach clock [all_clocks] {
  foreach net [sta::find_clk_nets $clock] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {([string match sg13g2_* $master] && ![string match sg13g2_IOPad* $master]) || [string match RM_* $master]} {
        lappend tree_pins $pin
      }
    }
  }
}
if {![llength $tree_pins]} { fail "cannot run, $session: no clock tree pins found" }

lassign [worst_slew $sink_pins] worst worst_pin
lassign [worst_slew $tree_pins] tree_worst tree_worst_pin
puts [format "%s: worst slew at a clock network pin inside the pad ring %.3f ns at %s, %d pins" \
  $session $tree_worst $tree_worst_pin [llength $tree_pins]]
if {[llength $slew_limits]} {
  set limit [tcl::mathfunc::min {*}$slew_limits]
  set over 0
  foreach pin $sink_pins {
    if {[get_property $pin slew_max] > $limit} { incr over }
  }
  set verdict [expr {$over ? "FAIL" : "PASS"}]
  puts [format "%s clock_tree: %s: worst clock-pin slew %.3f ns at %s, %d of %d register and macro clock pins over %.3f ns" \
    $verdict $session $worst $worst_pin $over [llength $sink_pins] $limit]
  if {$over} { incr failures }
} else {
  puts [format "clock_tree: %s: worst clock-pin slew %.3f ns at %s over %d register and macro clock pins (no limit at this corner)" \
    $session $worst $worst_pin [llength $sink_pins]]
}

if {$failures} { exit 1 }

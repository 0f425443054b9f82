# ---------------------------------------------------------------
# check_floorplan.tcl   placed design against floorplan and scan targets
# ---------------------------------------------------------------

# The settings under test may be another copy than the flow's own, and
# the database a later one than placement, such as the scan stage's
set settings [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_SETTINGS)]} { set settings $::env(FLOW_SETTINGS) }
source $settings
set database $build_dir/place.odb
if {[info exists ::env(CHECK_DB)]} { set database $::env(CHECK_DB) }
read_db $database

set block    [ord::get_db_block]
set tech     [ord::get_db_tech]
set dbu      [$block getDbUnitsPerMicron]
set core     [$block getCoreArea]
set die      [$block getDieArea]
set failures {}
set notes    {}

proc fail {message} {
  lappend ::failures $message
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# ---------------------------------------------------------------
# Targets
# ---------------------------------------------------------------

# The core was sized for 56% of cells and macros. Below 50% the die is
# larger than its cost allows, above 65% the bank channels lose their margin.
set utilization_range {50.0 65.0}
set signal_layer_range {Metal1 Metal5}
set grid_layers        {TopMetal1 TopMetal2}
set min_channel        110.0
set min_halo           5.0
set pads_per_side      16
set core_supplies      {sg13g2_IOPadVdd sg13g2_IOPadVss}
set wide_top_line      5.0
set wide_top_spacing   5.0
set wide_top_run       50.0
set scan_chains        2

# Signal pads of each side, bottom to top on west and east, left to right
# on north and south
set side_pads {
  west  {ts_clk ts_data[0] ts_data[1] ts_data[2] ts_data[3] ts_data[4] ts_data[5] ts_data[6] ts_data[7] ts_valid ts_sync pps}
  east  {tx_clk tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7] tx_tag[0] tx_tag[1] tx_tag[2] tx_p1}
  north {clk rst_n st_tb_lock st_ts_lock st_crc_err st_overflow st_late st_fef}
  south {jtag_tck jtag_tms jtag_tdi jtag_tdo jtag_trst_n scan_en scan_mode scan_in0 scan_in1 scan_out0 scan_out1}
}

# ---------------------------------------------------------------
# Flow settings
# ---------------------------------------------------------------

set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} { lappend layer_order [$layer getName] }
}
lassign [lmap name $signal_layer_range {lsearch $layer_order $name}] lowest highest
foreach name [list $min_signal_layer $max_signal_layer] {
  set level [lsearch $layer_order $name]
  if {$level < $lowest || $level > $highest} {
    fail "signal layer $name lies outside [join $signal_layer_range ..]"
  }
}
if {$bank_channel < $min_channel} {
  fail "bank channel of $bank_channel um is below $min_channel um"
}
if {$macro_halo < $min_halo} {
  fail "macro halo of $macro_halo um is below $min_halo um"
}

# ---------------------------------------------------------------
# Utilization
# ---------------------------------------------------------------

set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover] || [$master isFiller]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
lassign $utilization_range low high
if {$utilization < $low || $utilization > $high} {
  fail [format "utilization %.1f%% lies outside %g%% to %g%%" $utilization $low $high]
}
lappend notes [format "utilization %.1f%%" $utilization]

# ---------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------

# A pad's side is the die edge nearest to it
proc side_of {box} {
  global die
  set gaps [list \
    west  [expr {[$box xMin] - [$die xMin]}] \
    east  [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] \
    north [expr {[$die yMax] - [$box yMax]}]]
  set best ""
  foreach {side gap} $gaps {
    if {$best eq "" || $gap < $nearest} {
      set best $side
      set nearest $gap
    }
  }
  return $best
}

if {[$die dx] != [$die dy]} {
  fail "the die is not square"
}
set found {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isPad] || [$master getType] eq "PAD_SPACER" || [string match *Corner* [$master getName]]} continue
  set box  [$inst getBBox]
  set side [side_of $box]
  set position [expr {$side in {west east} ? [$box yMin] : [$box xMin]}]
  dict lappend found $side [list $position $inst]
}
foreach {side expected} $side_pads {
  set pads [expr {[dict exists $found $side] ? [lsort -integer -index 0 [dict get $found $side]] : {}}]
  if {[llength $pads] != $pads_per_side} {
    fail "$side side holds [llength $pads] pads, not $pads_per_side"
  }
  set order {}
  set supplies {}
  foreach pad $pads {
    set inst [lindex $pad 1]
    lappend supplies [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach port [$net getBTerms] {
        if {[$port getSigType] eq "SIGNAL"} { lappend order [$port getName] }
      }
    }
  }
  if {$order ne [lrange $expected 0 end]} {
    fail "$side pads run $order, not $expected"
  }
  foreach master $core_supplies {
    if {[llength [lsearch -all -exact $supplies $master]] != 1} {
      fail "$side side holds [llength [lsearch -all -exact $supplies $master]] $master pads, not one"
    }
  }
}

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# The edge that a master's signal pins lie on, at R0
proc pin_edge {master} {
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] < [$master getHeight] / 2} { incr low } else { incr high }
  }
  return [expr {$low && !$high ? "bottom" : $high && !$low ? "top" : "both"}]
}

# The side that an instance's pins face once it is placed
proc facing {inst} {
  set edge [pin_edge [$inst getMaster]]
  set flipped [expr {[$inst getOrient] in {MX R180}}]
  if {$edge eq "both"} { return both }
  return [expr {($edge eq "bottom") != $flipped ? "south" : "north"}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  return $found
}

# Keep-out: no cell within the halo of a macro
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macro_boxes [list [$inst getName] [$inst getBBox]] }
}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad] || [$master isCover]} continue
  set box [$inst getBBox]
  foreach macro $macro_boxes {
    lassign $macro name keep
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      fail "[$inst getName] lies within the halo of $name"
    }
  }
}

# Frame buffer: two columns of four in the south, flush with the west and
# east core edges, each pair facing its channel. On the frozen 1,945 um
# core a 985 um column passes the middle by 16 um, so the columns are held
# below the index, which stands on the east column.
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set index_bottom [$core yMax]
foreach inst [instances_of $index_master] {
  set index_bottom [expr {min($index_bottom, [[$inst getBBox] yMin])}]
}
set columns {west {} east {}}
set banks_top [$core yMin]
foreach bank [instances_of $bank_master] {
  set box [$bank getBBox]
  set banks_top [expr {max($banks_top, [$box yMax])}]
  if {[$box xMin] == [$core xMin]} {
    dict lappend columns west $bank
  } elseif {[$box xMax] == [$core xMax]} {
    dict lappend columns east $bank
  } else {
    fail "bank [$bank getName] is flush with neither the west nor the east core edge"
  }
  if {[$box yMax] >= $index_bottom} {
    fail "bank [$bank getName] reaches past the bottom of the index"
  }
}
dict for {column banks} $columns {
  if {[llength $banks] != 4} {
    fail "the $column column holds [llength $banks] banks, not 4"
    continue
  }
  set banks [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $banks]
  foreach {lower upper} $banks {
    if {[facing $lower] ne "north" || [facing $upper] ne "south"} {
      fail "$column pair [$lower getName], [$upper getName] does not face its channel ([$lower getOrient], [$upper getOrient])"
    }
    set channel [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
    if {$channel < $min_channel} {
      fail "$column channel above [$lower getName] is $channel um, below $min_channel um"
    }
  }
}

# Elastic buffer at the north-west, pins facing south
foreach inst [instances_of $ebuf_master] {
  set box [$inst getBBox]
  if {[$box xMin] != [$core xMin] || [$box yMax] != [$core yMax] || [facing $inst] ne "south"} {
    fail "elastic buffer [$inst getName] is not at the north-west corner facing south"
  }
}

# Index on top of the east column, flush with its west edge, pins facing
# north, so that the head of the spine stays open
set spine_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set east_x [expr {[$core xMax] - [[[ord::get_db] findMaster $bank_master] getWidth]}]
foreach inst [instances_of $index_master] {
  set box [$inst getBBox]
  if {[$box xMin] != $east_x || [$box yMin] < $banks_top || [facing $inst] ne "north"} {
    fail "index [$inst getName] is not on top of the east column facing north"
  }
}

# L1 copies at the north-east, pins facing south
foreach inst [instances_of $l1_master] {
  set box [$inst getBBox]
  if {[$box xMin] < $spine_middle || [$box yMin] < $core_middle_y || [facing $inst] ne "south"} {
    fail "L1 copy [$inst getName] is not at the north-east facing south"
  }
}

# ---------------------------------------------------------------
# Power grid layers and TopMetal2 spacing
# ---------------------------------------------------------------

set top_lines {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      dict set layers $layer 1
      if {$layer eq "TopMetal2"} { lappend top_lines [list [$net getName] $wire] }
    }
  }
  if {[$net getName] in {VDD VSS}} {
    foreach layer $grid_layers {
      if {![dict exists $layers $layer]} { fail "the [$net getName] grid has no $layer" }
    }
  }
}

# A TopMetal2 line wider than 5 um keeps 5 um from any line that runs
# beside it for more than 50 um
set wide   [expr {round($wide_top_line * $dbu)}]
set gap    [expr {round($wide_top_spacing * $dbu)}]
set run    [expr {round($wide_top_run * $dbu)}]
set count  [llength $top_lines]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $top_lines $i] net_a a
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $top_lines $j] net_b b
    if {min([$a getDX], [$a getDY]) <= $wide && min([$b getDX], [$b getDY]) <= $wide} continue
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_x >= 0 && $overlap_y >= 0} continue
    if {-$overlap_y > 0 && -$overlap_y < $gap && $overlap_x > $run} {
      fail "TopMetal2 lines of $net_a and $net_b run [microns $overlap_x] um side by side [microns [expr {-$overlap_y}]] um apart"
    }
    if {-$overlap_x > 0 && -$overlap_x < $gap && $overlap_y > $run} {
      fail "TopMetal2 lines of $net_a and $net_b run [microns $overlap_y] um side by side [microns [expr {-$overlap_x}]] um apart"
    }
  }
}

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

# The net that a port's pad passes into the core
proc core_net {name} {
  set port [[ord::get_db_block] findBTerm $name]
  foreach iterm [[$port getNet] getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isPad]} continue
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [$pin getNet] ne [$port getNet] && [[$pin getMTerm] getSigType] eq "SIGNAL"} {
        return [$pin getNet]
      }
    }
  }
  return NULL
}

# Every clock gate takes scan_en as its test enable, through buffers at most
proc reaches_from {net source} {
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    if {$net eq $source} { return 1 }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set scan_enable [core_net scan_en]
foreach inst [instances_of $clock_gate_cell] {
  set pin [$inst findITerm $clock_gate_test]
  if {$scan_enable eq "NULL" || ![reaches_from [$pin getNet] $scan_enable]} {
    fail "clock gate [$inst getName] does not take scan_en at $clock_gate_test"
  }
}

# Every register is a scan flop or has one of its footprint
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential]} continue
  set name [$master getName]
  if {[string match sg13g2_sdf* $name]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* $name]} {
    incr plain_flops
    if {[[ord::get_db] findMaster [regsub {^sg13g2_d} $name sg13g2_sd]] eq "NULL"} {
      fail "[$inst getName] is a $name, which has no scan twin"
    }
  }
}

# Chains run from scan_inN to scan_outN through SCD pins, buffers and
# lockup latches. None may end on a synchronizer's first stage.
# The next chain element on a net, searched through buffers, since the
# repairs may split a register's fan-out over several of them
proc next_stage {net {depth 0}} {
  set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isPad] && [string match *scan_out* [$inst getName]]} { return [list port $inst] }
    if {[string match sg13g2_dl* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      return [list pass $inst [$inst findITerm Q]]
    }
  }
  if {$depth >= 8} { return {} }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {![string match sg13g2_buf* [[$inst getMaster] getName]]} continue
    set found [next_stage [[$inst findITerm X] getNet] [expr {$depth + 1}]]
    if {[llength $found]} { return $found }
  }
  return {}
}

# The register that drives a net, through buffers and inverters
proc driving_register {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    if {[[$driver getMaster] isSequential]} { return $driver }
    set inputs [lmap input [$driver getITerms] { expr {[$input isInputSignal] ? $input : [continue]} }]
    if {[llength $inputs] != 1} { return "" }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}
set divider [driving_register [core_net tx_clk]]
if {$divider eq ""} {
  fail "no register drives the tx_clk pad"
}

if {$scan_flops == 0} {
  lappend notes "scan chains: none stitched yet, $plain_flops registers ready for the scan stage"
} else {
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [core_net scan_in$chain]
    set flops {}
    set end ""
    while {$net ne "NULL" && [llength $flops] <= $scan_flops} {
      set step [next_stage $net]
      if {![llength $step]} break
      lassign $step kind inst output
      if {$kind eq "port"} {
        set end [$inst getName]
        break
      }
      if {$kind eq "flop"} {
        lappend flops $inst
        set output [$inst findITerm Q]
      }
      set net [$output getNet]
    }
    if {$end ne "u_pad_scan_out$chain"} {
      fail "chain $chain from scan_in$chain does not reach scan_out$chain"
      continue
    }
    lappend lengths [llength $flops]
    set last [lindex $flops end]
    if {[string match *stage1* [$last getName]]} {
      fail "chain $chain ends on the synchronizer stage [$last getName]"
    }
    set place [lsearch -exact $flops $divider]
    if {$place > 0} {
      fail "the tx_clk divider is not first in chain $chain"
    }
    if {$place >= 0} { set divider_chain $chain }
  }
  if {![info exists divider_chain]} {
    fail "the tx_clk divider is in no chain"
  }
  if {[llength $lengths] == $scan_chains} {
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
      fail "chains of $lengths registers are not balanced within one"
    }
    if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
      fail "chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flops"
    }
    lappend notes "scan chains of $lengths registers"
  }
}

# ---------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------

foreach note $notes {
  puts "note: $note"
}
foreach failure $failures {
  puts "FAIL: $failure"
}
if {[llength $failures]} {
  puts "floorplan check failed on $database with $settings"
  exit 1
}
puts "floorplan check passed on $database with $settings"

# ---------------------------------------------------------------
# place.tcl   global and detailed placement with design repair
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/pdn.odb
foreach lib [liberty_files slow] {
  read_liberty $lib
}
foreach sdc $sdc_files {
  read_sdc [file join $project_dir $sdc]
}
source [file join [file dirname [info script]] parasitics.tcl]
set_corner_rc slow

# The pads drive the board, and their outside nets are the SDC's loads
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {[$net getSigType] eq "SIGNAL"} { $net setDoNotTouch 1 }
}

set_routing_layers -signal $min_signal_layer-$max_signal_layer
dict for {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# ---------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------

# One timing-driven pass, at 64% overflow. A second one, at the default
# 20%, aborts inside OpenSTA's required-time search (RequiredCmp::requiredsSave).
global_placement -timing_driven -routability_driven \
  -timing_driven_net_reweight_overflow {64} \
  -density $place_density -pad_left $cell_padding -pad_right $cell_padding

# ---------------------------------------------------------------
# Capture registers of the banks and the index
# ---------------------------------------------------------------

# Each bank's read data, and the index's, is captured by the flip-flops
# that its DOUT pins drive. They are found through those nets, since synthesis names them
# after the read bus, and each moves into a strip of the channel beside its
# pin after global placement, so that a DOUT net stays under the macro's
# 64 fF limit. Later stages only legalize them. A placement region would
# hold them too, but global placement diverges with one inside the
# channels' partial blockages (GPL-0305), and the legalizer crashes on
# one placed later.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set halo  [expr {round($macro_halo * $dbu)}]
set depth [expr {round($capture_depth * $dbu)}]
set capture_count [dict create $bank_master 64 $index_master 48]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $capture_count $master]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set y0 [expr {[$box yMax] + $halo}]
  } else {
    set y0 [expr {[$box yMin] - $halo - $depth}]
  }
  set captures {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach sink [[$iterm getNet] getITerms] {
      if {![$sink isInputSignal] || [[$sink getMTerm] getName] ne "D"} continue
      set capture [$sink getInst]
      lappend captures $capture
      $capture setLocation $pin_x [expr {$y0 + $depth / 2}]
    }
  }
  if {[llength $captures] != [dict get $capture_count $master]} {
    error "macro [$inst getName] has [llength $captures] capture registers, not [dict get $capture_count $master]"
  }
}

# ---------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------

estimate_parasitics -placement
repair_design -max_utilization $max_utilization

# Every tied pin, most of them the macros' masks and delay pins, gets a tie
# cell of its own beside it
foreach tie [list $tie_low $tie_high] {
  repair_tie_fanout -separation $tie_separation [join $tie /]
}

# The channel blockages steer global placement alone, because the
# legalizer takes a partial blockage for a full one
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} { odb::dbBlockage_destroy $blockage }
}

set_placement_padding -global -left $cell_padding -right $cell_padding
detailed_placement

# ---------------------------------------------------------------
# Setup repair at the slow corner
# ---------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/place.odb

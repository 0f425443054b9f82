# ---------------------------------------------------------------
# floorplan.tcl   die, pad ring, macros and rows
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lef [lef_files] {
  read_lef $lef
}
foreach lib [liberty_files slow] {
  read_liberty $lib
}
read_verilog $build_dir/synth.v
link_design $top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# Instances of a master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found [$inst getName] }
  }
  return [lsort -dictionary $found]
}

# ---------------------------------------------------------------
# Die, core and tracks
# ---------------------------------------------------------------

# The core edges fall on whole sites and rows
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_cell [$lib findSite $site] }
}
set site_width  [microns [$site_cell getWidth]]
set row_height  [microns [$site_cell getHeight]]
set core_x0 [expr {ceil($core_offset / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_offset / $row_height) * $row_height}]
set core_x1 [expr {floor(($die_size - $core_offset) / $site_width) * $site_width}]
set core_y1 [expr {floor(($die_size - $core_offset) / $row_height) * $row_height}]
initialize_floorplan \
  -die_area  [list 0 0 $die_size $die_size] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
  -site      $site

# Tracks start on the core origin, so that cell pins sit on them
set core [$block getCoreArea]
dict for {layer pitch} $track_pitch {
  set step [expr {round($pitch * $dbu)}]
  make_tracks $layer \
    -x_offset [microns [expr {[$core xMin] % $step}]] -x_pitch $pitch \
    -y_offset [microns [expr {[$core yMin] % $step}]] -y_pitch $pitch
}

# ---------------------------------------------------------------
# Pad ring
# ---------------------------------------------------------------

# Supply nets, so that abutment and bond pads join the named nets
add_global_connection -net VDD   -pin_pattern {^VDD$}   -power
add_global_connection -net VSS   -pin_pattern {^VSS$}   -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
global_connect

make_fake_io_site -name IOLibSite  -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

# A signal pad is the one on its port's net. Supply pads are taken in name
# order, those whose names carry the side first.
set spare_supplies {}
dict for {net master} $supply_masters {
  dict set spare_supplies $net [instances_of $master]
}
set placed_pads {}
foreach {side first pitch names} $pad_groups {
  set row IO_[string toupper $side]
  set position $first
  foreach name $names {
    if {[dict exists $spare_supplies $name]} {
      set left [dict get $spare_supplies $name]
      if {![llength $left]} { error "no $name pad is left for the $side side" }
      set pad [lindex $left 0]
      foreach candidate $left {
        if {[string match "*_$side*" $candidate]} {
          set pad $candidate
          break
        }
      }
      dict set spare_supplies $name [lsearch -all -inline -exact -not $left $pad]
    } else {
      set port [$block findBTerm $name]
      if {$port eq "NULL"} { error "no port $name" }
      set pad ""
      foreach iterm [[$port getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set pad [[$iterm getInst] getName] }
      }
      if {$pad eq ""} { error "no pad on port $name" }
    }
    place_pad -row $row -location $position $pad
    lappend placed_pads $pad
    set position [expr {$position + $pitch}]
  }
}
dict for {net left} $spare_supplies {
  if {[llength $left]} { error "$net pads left without a place: $left" }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad] && [$inst getName] ni $placed_pads} {
    error "pad [$inst getName] has no place in the ring"
  }
}

place_corners $pad_corner

# Fillers also keep supply pads from abutting another pad
foreach side {NORTH SOUTH EAST WEST} {
  place_io_fill -row IO_$side {*}$pad_fillers
}
connect_by_abutment
place_bondpad -bond $bond_pad -offset $bond_offset $placed_pads
remove_io_rows

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

proc place_at {name x y orient} {
  set block [ord::get_db_block]
  set inst  [$block findInst $name]
  set grid  [expr {[$block getDbUnitsPerMicron] / 200}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * 200) * $grid}] [expr {round($y * 200) * $grid}]
  $inst setPlacementStatus FIRM
}

proc master_size {master} {
  set cell [[ord::get_db] findMaster $master]
  return [list [microns [$cell getWidth]] [microns [$cell getHeight]]]
}

# Frame buffer: two columns of four in the south half, flush with the
# west and east core edges. Each pair faces its pins across a channel,
# the lower bank mirrored, and the pairs stand back to back.
lassign [master_size $bank_master] bank_width bank_height
set banks [instances_of $bank_master]
if {[llength $banks] != 8} { error "expected 8 frame buffer banks, found [llength $banks]" }
set pair_height [expr {2 * $bank_height + $bank_channel}]
set column_x    [list $core_x0 [expr {$core_x1 - $bank_width}]]
foreach column {0 1} {
  set x [lindex $column_x $column]
  foreach pair {0 1} {
    set y [expr {$core_y0 + $pair * ($pair_height + $bank_back_gap)}]
    set lower [lindex $banks [expr {4 * $column + 2 * $pair}]]
    set upper [lindex $banks [expr {4 * $column + 2 * $pair + 1}]]
    place_at $lower $x $y MX
    place_at $upper $x [expr {$y + $bank_height + $bank_channel}] R0
  }
}
set south_top [expr {$core_y0 + 2 * $pair_height + $bank_back_gap}]

# Index on top of the east column, back to back with its top bank and
# flush with the column's west edge, pins facing north towards fb_ctrl.
# At the head of the spine (up to run release1) it capped the spine: the
# macro blocks Metal1 to Metal4, so no vertical wire crossed it, and the
# traffic between the spine and the north half ran east and west through
# the 60 um gap beneath it, whose Metal3 and Metal5 the global route
# filled. A net of 234 um between its pins went 2,044 um round the east
# column (run diag-route, net _06928_).
lassign [master_size $index_master] index_width index_height
set index [instances_of $index_master]
place_at [lindex $index 0] [lindex $column_x 1] [expr {$south_top + $index_gap}] MX

# Elastic buffer at the north-west, pins facing ts_rx and t2mi_parse
lassign [master_size $ebuf_master] ebuf_width ebuf_height
place_at [lindex [instances_of $ebuf_master] 0] $core_x0 [expr {$core_y1 - $ebuf_height}] R0

# L1 copies at the north-east, beside l1_sig and tx_out
lassign [master_size $l1_master] l1_width l1_height
set x [expr {$core_x1 - $l1_width}]
foreach copy [instances_of $l1_master] {
  place_at $copy $x [expr {$core_y1 - $l1_height}] R0
  set x [expr {$x - $l1_width - $l1_gap}]
}

foreach master $macros {
  foreach name [instances_of $master] {
    if {[[$block findInst $name] getPlacementStatus] ne "FIRM"} { error "macro $name has no place" }
  }
}

# ---------------------------------------------------------------
# Rows and blockages
# ---------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The bank channels keep room for the wires along them, so other logic is
# held to a low density there, outside the capture strips along the pins
set strip [expr {$macro_halo + $capture_depth}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master || [$inst getOrient] ne "MX"} continue
  set box [$inst getBBox]
  create_blockage -max_density $channel_density -region [list \
    [microns [$box xMin]] [expr {[microns [$box yMax]] + $strip}] \
    [microns [$box xMax]] [expr {[microns [$box yMax]] + $bank_channel - $strip}]]
}

# ---------------------------------------------------------------
# Netlist clean-up
# ---------------------------------------------------------------

# ABC's buffers make way for placement-aware ones. The pads count as
# buffers too, so they are held for that step.
set pads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isPad]} { lappend pads $inst }
}
foreach pad $pads {
  $pad setDoNotTouch 1
}
remove_buffers
foreach pad $pads {
  $pad setDoNotTouch 0
}

# A clock gate that drives only registers drives eight of them at most,
# the library's fanout limit, so that no buffer stands below it. Larger
# groups get copies of the gate, the registers taken in name order.
set gate_master [[ord::get_db] findMaster $clock_gate_cell]
foreach name [instances_of $clock_gate_cell] {
  set gate  [$block findInst $name]
  set clock [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$clock getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] ne $gate} { lappend loads $iterm }
    }
  }
  set registers {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && $master ne $gate_master} {
      lappend registers [list [[$iterm getInst] getName] $iterm]
    }
  }
  if {[llength $registers] != [llength $loads] || [llength $registers] <= $clock_gate_fanout} continue
  set registers [lmap entry [lsort -dictionary -index 0 $registers] { lindex $entry 1 }]
  for {set first $clock_gate_fanout} {$first < [llength $registers]} {incr first $clock_gate_fanout} {
    set part [expr {$first / $clock_gate_fanout}]
    set copy [odb::dbInst_create $block $gate_master ${name}_part$part]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$clock getName]_part$part]
    [$copy findITerm GCLK] connect $net
    foreach iterm [lrange $registers $first [expr {$first + $clock_gate_fanout - 1}]] {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

write_db $build_dir/floorplan.odb

# ---------------------------------------------------------------
# pdn.tcl   core ring, mesh, rails and macro straps
# ---------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build_dir/floorplan.odb
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------

# The ring is fed from the pins that the eight core supply pads turn to the core
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_core_offset \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}

add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset -extend_to_core_ring

add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ---------------------------------------------------------------
# Macro straps
# ---------------------------------------------------------------

# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross
# them and reach the TopMetal1 mesh above
define_pdn_grid -name sram -macro -cells $macros -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer TopMetal1]

pdngen

# ---------------------------------------------------------------
# Supply pad stubs
# ---------------------------------------------------------------

# The ring's own pad stubs reach the pad ring's rails only east and west,
# and mostly beside the supply pads rather than on them. Every core supply
# pad that no ring stub reaches gets a stub of its own, straight from its
# ring line onto its rail pin, with a via wherever the stub meets a line of
# another layer.
# VDD, the outer ring, goes on TopMetal2 onto the pad's TopMetal2 rail pin.
# VSS, the inner ring, has only a TopMetal1 rail pin, and must pass the VDD
# ring on the other layer: TopMetal1 under the north and south lines, and
# TopMetal2 over the east and west lines, stepping down inside the pad.
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set stub_half [expr {round($pad_stub_width / 2.0 * $dbu)}]
set stub_via  [$block findVia via6_7_10000_10000_5_5_1960_1960]
if {$stub_via eq "NULL"} { error "pdn: no ring corner via to reuse for the pad stubs" }

# Ring line of a net along one side, as {layer low high} across the side
proc ring_line {net side} {
  set vertical [expr {$side in {west east}}]
  set best ""
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
      if {$vertical != ([$box getDX] < [$box getDY])} continue
      set low  [expr {$vertical ? [$box xMin] : [$box yMin]}]
      set high [expr {$vertical ? [$box xMax] : [$box yMax]}]
      if {$best eq "" || ($side in {north east} && $low > [lindex $best 1]) ||
          ($side in {south west} && $low < [lindex $best 1])} {
        set best [list [[$box getTechLayer] getName] $low $high]
      }
    }
  }
  return $best
}

# Rail pin of a pad on one layer, as {low high} across the side and
# {low high} along it. The rail is 15 um or more across, the bond-side pin
# 3 um.
proc pad_rail {inst pin_name layer_name side} {
  set vertical [expr {$side in {west east}}]
  set limit [expr {10 * [[$inst getBlock] getDbUnitsPerMicron]}]
  set rail ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ne $pin_name} continue
    foreach shape [$iterm getGeometries] {
      lassign $shape layer box
      if {[$layer getName] ne $layer_name} continue
      if {$vertical ? [$box dx] < $limit : [$box dy] < $limit} continue
      set rail [expr {$vertical ? [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] :
                                  [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]}]
    }
  }
  return $rail
}

# Rectangle from a span across the side and one along it
proc side_box {side across along} {
  lassign $across a1 a2
  lassign $along b1 b2
  if {$side in {west east}} {
    return [list $a1 $b1 $a2 $b2]
  }
  return [list $b1 $a1 $b2 $a2]
}

# Shapes of another net on a layer, vias included, as {x1 y1 x2 y2}
proc other_shapes {block net_name layer_name} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net getName] eq $net_name || ![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          set layers [expr {$via eq "NULL" ? {} : [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]}]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        if {$layer_name in $layers} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $shapes
}

# True if a rectangle comes within a clearance of any shape
proc crowded {rect shapes clearance} {
  lassign $rect x1 y1 x2 y2
  foreach shape $shapes {
    lassign $shape a1 b1 a2 b2
    if {$x1 - $clearance < $a2 && $a1 < $x2 + $clearance && $y1 - $clearance < $b2 && $b1 < $y2 + $clearance} {
      return 1
    }
  }
  return 0
}

# The stub keeps the wide-line spacing of TopMetal2 from the other rail's
# shapes on both top metals, and moves along the pad to find it
set stub_clearance [expr {round(5.0 * $dbu)}]
set stub_step      [expr {round(0.5 * $dbu)}]
set pad_stubs {}
foreach inst [by_name [$block getInsts] {$object getName}] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net_name VDD
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net_name VSS
  } else {
    continue
  }
  set box [$inst getBBox]
  set distances [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  set vertical [expr {$side in {west east}}]

  set net  [$block findNet $net_name]
  set line [ring_line $net $side]

  # A ring stub that already ends on this pad's rail joins it
  set joined ""
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax] ||
          [$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} continue
      set joined $wire
    }
  }
  if {$joined ne ""} {
    puts [format "pad stub: %s %s side, joined by a ring stub at x %.2f to %.2f, y %.2f to %.2f um" \
      [$inst getName] $side [expr {[$joined xMin] / double($dbu)}] [expr {[$joined xMax] / double($dbu)}] \
      [expr {[$joined yMin] / double($dbu)}] [expr {[$joined yMax] / double($dbu)}]]
    lappend pad_stubs $net_name:$side
    continue
  }
  if {$net_name eq "VDD"} {
    set stub_layer TopMetal2
  } else {
    set stub_layer [expr {$vertical ? "TopMetal2" : "TopMetal1"}]
  }
  set rail_layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]
  set rail [pad_rail $inst [string tolower $net_name] $rail_layer $side]
  if {$line eq "" || $rail eq ""} { error "pdn: no ring line or rail pin for [$inst getName]" }
  lassign $line line_layer line_low line_high

  # Across the side: from the ring line's inner edge to the rail's far edge
  if {$side in {north east}} {
    set across [list $line_low [lindex $rail 1]]
  } else {
    set across [list [lindex $rail 0] $line_high]
  }
  set middle [expr {$vertical ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
  set other_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
  set obstacles [dict create]
  foreach layer_name {TopMetal1 TopMetal2} {
    dict set obstacles $layer_name [other_shapes $block $net_name $layer_name]
  }
  set vias {}
  if {$line_layer ne $stub_layer} {
    lappend vias [expr {($line_low + $line_high) / 2}]
  }
  if {$rail_layer ne $stub_layer} {
    lappend vias [expr {([lindex $rail 0] + [lindex $rail 1]) / 2}]
  }
  set via_half [expr {[[$stub_via getBBox] getDX] / 2}]
  set center ""
  for {set offset 0} {$offset < [$box getDX] / 2 && $center eq ""} {incr offset $stub_step} {
    foreach candidate [list [expr {$middle + $offset}] [expr {$middle - $offset}]] {
      set along [list [expr {$candidate - $stub_half}] [expr {$candidate + $stub_half}]]
      if {[lindex $along 0] < [lindex $rail 2] || [lindex $along 1] > [lindex $rail 3]} continue
      if {[crowded [side_box $side $across $along] [dict get $obstacles $stub_layer] $stub_clearance]} continue
      set clear 1
      foreach position $vias {
        set square [side_box $side [list [expr {$position - $via_half}] [expr {$position + $via_half}]] \
          [list [expr {$candidate - $via_half}] [expr {$candidate + $via_half}]]]
        foreach layer_name {TopMetal1 TopMetal2} {
          if {[crowded $square [dict get $obstacles $layer_name] $stub_clearance]} { set clear 0 }
        }
      }
      if {$clear} {
        set center $candidate
        break
      }
    }
  }
  if {$center eq ""} { error "pdn: no room for a stub on [$inst getName] clear of $other_name" }
  set along [list [expr {$center - $stub_half}] [expr {$center + $stub_half}]]

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $stub_layer] {*}[side_box $side $across $along] STRIPE
  foreach position $vias {
    if {$vertical} {
      odb::dbSBox_create $swire $stub_via $position $center STRIPE
    } else {
      odb::dbSBox_create $swire $stub_via $center $position STRIPE
    }
  }
  lassign [side_box $side $across $along] x1 y1 x2 y2
  puts [format "pad stub: %s %s side, %s, %d vias, x %.2f to %.2f, y %.2f to %.2f um" [$inst getName] $side \
    $stub_layer [llength $vias] [expr {$x1 / double($dbu)}] [expr {$x2 / double($dbu)}] \
    [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}]]
  lappend pad_stubs $net_name:$side
}
if {[lsort $pad_stubs] ne [lsort {VDD:east VDD:north VDD:south VDD:west VSS:east VSS:north VSS:south VSS:west}]} {
  error "pdn: supply pad stubs on [lsort $pad_stubs], expected one VDD and one VSS pad on each side"
}

# ---------------------------------------------------------------
# Check
# ---------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/pdn.odb

# ---------------------------------------------------------------
# settings.tcl   flow settings of otsego_chip by stage
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Design and views
# ---------------------------------------------------------------

# Every stage runs from the project's root
set project_dir  [pwd]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set build_dir    [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads      [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Top, RTL, macros and constraints come from design.json alone
proc design_field {args} {
  global project_dir
  return [exec python3 -c {
import json, sys
value = json.load(open(sys.argv[1]))
for key in sys.argv[2:]:
    value = value[key]
print(" ".join(value) if isinstance(value, list) else value)
} [file join $project_dir design.json] {*}$args]
}

set top       [design_field top]
set macros    [design_field macros]
set sdc_files [design_field flow sdc]

# Corners as the library names end, which differ for pads and SRAMs
set corner_names {slow slow_1p08V_125C       typ typ_1p20V_25C     fast fast_1p32V_m40C}
set io_corners   {slow slow_1p08V_3p0V_125C  typ typ_1p2V_3p3V_25C fast fast_1p32V_3p6V_m40C}
set sram_corners {slow slow_1p08V_125C       typ typ_1p20V_25C     fast fast_1p32V_m55C}

# A macro's LEF and GDS from the platform where they lie there, else from
# the kit. Liberty always comes from the kit, because the platform's copies
# of the 512x64 and 256x48 views give DOUT a max_capacitance of 6.4e-14 pF,
# which stops repair_design (RSZ-0169).
proc macro_view {macro kind {corner ""}} {
  global platform_dir sram_dir sram_corners
  if {$kind eq "lib"} {
    set file ${macro}_[dict get $sram_corners $corner].lib
    set dirs [list $sram_dir/lib]
  } else {
    set file $macro.$kind
    set dirs [list $platform_dir/$kind $sram_dir/$kind]
  }
  foreach dir $dirs {
    if {[file exists $dir/$file]} { return $dir/$file }
  }
  error "no $kind view of $macro at corner '$corner'"
}

proc liberty_files {corner} {
  global platform_dir corner_names io_corners macros
  set files [list \
    $platform_dir/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib \
    $platform_dir/lib/sg13g2_io_[dict get $io_corners $corner].lib]
  foreach macro $macros { lappend files [macro_view $macro lib $corner] }
  return $files
}

proc lef_files {} {
  global platform_dir macros
  set files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $platform_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
  foreach macro $macros { lappend files [macro_view $macro lef] }
  return $files
}

# ---------------------------------------------------------------
# Stage sessions
# ---------------------------------------------------------------

# A stage's database, timed at the slow and fast corners
proc read_stage_db {odb} {
  read_db $odb
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# The functional constraints on a built tree. The flow leaves scan_en free
# unless told, so that chain paths get hold repair; sign-off's modes hold
# it by case analysis.
proc read_built_constraints {{free_scan_en 1}} {
  global project_dir sdc_files
  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    read_sdc [file join $project_dir $sdc]
  }
  set_propagated_clock [all_clocks]
  if {$free_scan_en} { unset_case_analysis [get_ports scan_en] }
}

# Objects once each, in the order of their names. A database or timer
# object's handle holds its address, which moves with the process's memory
# layout (the length of the checkout's path was enough), so a list sorted
# by handle, and any cells made in its order, differ between checkouts.
proc by_name {objects name_of} {
  set named [dict create]
  foreach object $objects {
    dict set named [eval $name_of] $object
  }
  return [lmap name [lsort [dict keys $named]] {dict get $named $name}]
}

# A breadth-first walk over nets from a list of them. The step command is
# called once with each net and returns what it found there and the nets
# to visit next; the walk returns everything found, in the order found.
proc walk_nets {nets step} {
  set found {}
  set queue $nets
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    lassign [{*}$step $net] hits next
    lappend found {*}$hits
    lappend queue {*}$next
  }
  return $found
}

# ---------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------

set clock_period_ps    8413
set abc_driver         sg13g2_buf_4
set abc_load_ff        6.0

# Pads are never logic, scan flops come with the scan stage, and
# clock gates only from the RTL wrappers and the clockgate pass
set dont_use {
  sg13g2_IOPad*
  sg13g2_Filler*
  sg13g2_Corner
  sg13g2_lgcp_1
  sg13g2_slgcp_1
  sg13g2_sighold
  sg13g2_dfrbp_2
  sg13g2_sdf*
  sg13g2_antennanp
}

# Register-bank clock gates for groups of four registers or more
set clock_gate_cell    sg13g2_slgcp_1
set clock_gate_ports   GATE:CLK:GCLK
set clock_gate_test    SCE
set clock_gate_min     4

set tie_high           {sg13g2_tiehi L_HI}
set tie_low            {sg13g2_tielo L_LO}
set buffer_cell        {sg13g2_buf_1 A X}

# ---------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------

# Seal ring and bond pads, pads, a 50 um gap for the core ring, then the core.
# The die was frozen at 2,685 um with 56% starting utilization; the revised
# RTL places 0.034% under that (run flow8's scan database, 55.97%), so the
# die is 2,680 um, inside the locked die area.
set die_size           2680.0
set io_offset          140.0
set core_offset        370.0
set site               CoreSite

# Routing tracks, Metal2 and Metal4 vertical
set track_pitch {
  Metal1     0.42
  Metal2     0.48
  Metal3     0.42
  Metal4     0.48
  Metal5     0.42
  TopMetal1  2.28
  TopMetal2  4.00
}

# Pad ring cells
set pad_corner         sg13g2_Corner
set pad_fillers        {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set pad_depth          180.0
set bond_pad           bondpad_70x70
set bond_offset        {5.0 -70.0}
set supply_masters     {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}

# Pad groups: side, position of the first pad's lower or left edge
# from the die origin, pitch, and pads bottom to top or left to right.
# Supply pads go by their net, signal pads by their port.
set pad_groups {
  west   420  180  {IOVSS VSS VDD IOVDD}
  west  1060   85  {ts_clk ts_data[0] ts_data[1] ts_data[2] ts_data[3] ts_data[4] ts_data[5] ts_data[6] ts_data[7] ts_valid ts_sync pps}
  east   560  200  {VSS VDD}
  east  1040   90  {IOVSS}
  east  1130   85  {tx_clk tx_data[0] tx_data[1] tx_data[2] tx_data[3] tx_data[4] tx_data[5] tx_data[6] tx_data[7] tx_tag[0] tx_tag[1] tx_tag[2] tx_p1}
  north  380  120  {IOVDD IOVSS IOVDD VDD VSS IOVSS IOVDD IOVSS}
  north 1302   85  {clk rst_n st_tb_lock st_ts_lock st_crc_err st_overflow st_late st_fef}
  south  400  160  {VDD VSS IOVDD IOVSS IOVDD}
  south 1150   85  {jtag_tck jtag_tms jtag_tdi jtag_tdo jtag_trst_n scan_en scan_mode scan_in0 scan_in1 scan_out0 scan_out1}
}

# Register-bank gates drive this many registers at most
set clock_gate_fanout  8

# Macro masters by role
set bank_master        RM_IHPSG13_1P_512x64_c2_bm_bist
set ebuf_master        RM_IHPSG13_2P_512x32_c2_bm_bist
set index_master       RM_IHPSG13_1P_256x48_c2_bm_bist
set l1_master          RM_IHPSG13_1P_256x32_c2_bm_bist

# Channel between the pin edges of a bank pair, gap between the backs of
# two pairs and between the east column and the index, and the halo that
# keeps cells off every macro edge
set bank_channel       110.0
set bank_back_gap      3.0
set index_gap          3.0
set l1_gap             20.0
set macro_halo         10.0

# Highest cell density in the bank channels during global placement, percent
set channel_density    30

# Strip of the channel along a bank's read-data pins that holds its
# capture registers, from the halo
set capture_depth      24.0

# ---------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------

# The ring is wider than 5 um on TopMetal2, so its lines stand 5 um apart.
# The mesh stays at 4 um, below the width at which that spacing applies.
set ring_width         10.0
set ring_spacing       5.0
set ring_core_offset   5.0
set rail_width         0.44
set mesh_width         4.0
set mesh_pitch         60.0
set mesh_offset        30.0
set pad_stub_width     10.0
set strap_layer        Metal5
set strap_width        2.0
set strap_pitch        20.0
set strap_offset       5.0

# ---------------------------------------------------------------
# Placement
# ---------------------------------------------------------------

# Metal1 carries the cells' pins and rails, so signal routes start on Metal2
set min_signal_layer   Metal2
set max_signal_layer   Metal5
set place_density      0.55

# Setup repair after placement, ns of margin
set setup_margin       0.05
set cell_padding       1
# The repair cap, percent of the core. Run flow5 ended at 60.0% after its
# balance, and flow6's hold repair on the global route stopped at the old
# cap of 60 (RSZ-0050), so the routed-database repair of slew and
# capacitance had no room.
set max_utilization    65
set tie_separation     5.0

# Tracks that global routing keeps back for the detailed router
set layer_adjustment   {Metal2 0.50 Metal3 0.40 Metal4 0.20 Metal5 0.15}


# ---------------------------------------------------------------
# otsego_chip.toml   sign-off configuration of the whole chip
# ---------------------------------------------------------------

include = "signoff/otsego_chip.limits.toml"
design  = "design.json"

# The database may be an earlier stage's, or another build's, while
# working: -D stage=cts, -D flow=build/flow-trial
[vars]
stage = "final"
flow  = "build/flow"

[files]
synth = "$flow/synth.v"
odb   = "$flow/$stage.odb"
gds   = "$flow/final.gds"

# ---------------------------------------------------------------
# Macros
# ---------------------------------------------------------------

# The kit's Liberty is used for every macro: the platform's copies of some
# give DOUT a capacitance limit that no driver meets

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib  = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# ---------------------------------------------------------------
# Modes
# ---------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# ---------------------------------------------------------------
# Pad views for each corner
# ---------------------------------------------------------------

[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------
# Scan
# ---------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in0", "scan_in1", "scan_out0", "scan_out1"]
stage  = "layout"
reason = "scan flops and chains are stitched after placement, and scan_en is low in use"

# ---------------------------------------------------------------
# Port budgets of the test and status pins
# ---------------------------------------------------------------

# TAP pins against TCK: inputs change on the falling edge, TDO is read on the rising one
[[timing.port]]
name     = ["jtag_tdi", "jtag_tms"]
input_ns = [0.0, 10.0]

[[timing.port]]
name      = ["jtag_tdo"]
output_ns = [0.0, 10.0]

# The scan outputs are held to the pin in use, where a false path takes
# them out of timing. Status levels have no port budget: the SDC bounds
# each from its register's clock pin.
[[timing.port]]
name      = ["scan_out*"]
modes     = ["func", "mbist"]
output_ns = [0.0, 0.0]

# Scan inputs are unused outside shift
[[timing.port]]
name     = ["scan_in*"]
modes    = ["func", "mbist"]
input_ns = [0.0, 0.0]

# Tester pins in shift, at 25 MHz
[[timing.port]]
name     = ["ts_data*", "ts_valid", "ts_sync", "scan_in*"]
modes    = ["shift"]
input_ns = [5.0, 10.0]

[[timing.port]]
name      = ["tx_*", "st_*", "scan_out*"]
modes     = ["shift"]
output_ns = [0.0, 10.0]

# ---------------------------------------------------------------
# Output pads into the board load
# ---------------------------------------------------------------

# The 10 pF board load is above the 30 mA pad's Liberty limit of 2.6 pF,
# while its delay tables reach 30 pF (design review, finding D5)
[[timing.macro_pin]]
name   = ["u_pad_tx_clk/pad", "u_pad_tx_data_0/pad", "u_pad_tx_data_1/pad", "u_pad_tx_data_2/pad", "u_pad_tx_data_3/pad", "u_pad_tx_data_4/pad", "u_pad_tx_data_5/pad", "u_pad_tx_data_6/pad", "u_pad_tx_data_7/pad", "u_pad_tx_tag_0/pad", "u_pad_tx_tag_1/pad", "u_pad_tx_tag_2/pad", "u_pad_tx_p1/pad", "u_pad_st_tb_lock/pad", "u_pad_st_ts_lock/pad", "u_pad_st_crc_err/pad", "u_pad_st_overflow/pad", "u_pad_st_late/pad", "u_pad_st_fef/pad", "u_pad_jtag_tdo/pad", "u_pad_scan_out0/pad", "u_pad_scan_out1/pad"]
reason = "board load of 10 pF on every output, inside the pad's delay tables"

# ---------------------------------------------------------------
# Structure
# ---------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_ts"]
reason = "lockup latch where scan chain 0 passes from the ts clock tree to the core_clk tree"

# ---------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["pps"]
to     = ["u_core.u_timebase.u_pps_sync.stage1"]
reason = "1PPS from the GNSS receiver, an outside pin"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.bist_done", "u_core.bist_run_tck", "u_core.stats_ready", "u_core.stats_request_tck", "u_core.ts_lock", "u_core.u_ebuf.rd_binary[9]", "u_core.u_ebuf.rd_gray", "u_core.u_ebuf.u_wr_gray_sync.d", "u_core.u_ebuf.u_wr_busy_sync.d", "u_core.u_fe_reset.ack_ts", "u_core.u_fe_reset.request"]
reason = "levels, toggles and the Gray-coded buffer pointers, each through a two-flop synchronizer. The BIST-run, statistics-request and ts_lock synchronizers run on u_gate_slow_sync, opened once per elementary period; the write-pointer one on u_ebuf.u_cg_wr_sync, opened while the write side is busy; the acknowledge one on u_fe_reset.u_cg_handshake, opened from request to done"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core.u_core_reset_sync.stage1", "u_core.u_core_reset_sync.stage2", "u_core.u_ts_reset_sync.stage1", "u_core.u_ts_reset_sync.stage2"]
reason = "chip reset, asserted at once and released through one synchronizer per domain"

[[crossing]]
scheme = "qualified"
from   = ["u_core.ts_pid"]
to     = ["u_core.u_ts_rx.pid"]
reason = "the receiver takes the PID only while the synchronized front-end reset request holds it clear"

[[crossing]]
scheme = "qualified"
from   = ["u_core.bist_fail", "u_core.stats_snapshot"]
to     = ["u_core.u_jtag_tap.dr_shift"]
reason = "captured only once the synchronized done or snapshot-ready flag shows the core has stopped changing them"

[[crossing]]
scheme = "qualified"
from   = ["u_core.stats_select"]
to     = ["u_core.u_fb_ctrl.snapshot_select"]
reason = "the context number is held by the TAP and decoded into the one-hot select in the cycle that sees the synchronized request toggle; the snapshot loads from the counters a cycle later"

[[crossing]]
scheme = "other"
from   = ["jtag_trst_n"]
reason = "the IEEE 1149.1 test reset, asynchronous to TCK by definition; the TAP sits in Test-Logic-Reset while TMS is high across its release"

# ---------------------------------------------------------------
# Supply feed
# ---------------------------------------------------------------

# Each rail is fed where its four core supply pads join the core ring: at
# the pad end of each pad's own stub, on the pad's rail pin (flow/pdn.tcl
# prints the stubs, checks/ir_handoff.tcl finds the same points)
[power]
sources.VDD = [["TopMetal2", 286.5, 830.0], ["TopMetal2", 440.0, 286.5], ["TopMetal2", 780.0, 2393.5], ["TopMetal2", 2393.5, 810.0]]
sources.VSS = [["TopMetal2", 306.665, 646.655], ["TopMetal1", 598.0, 305.0], ["TopMetal1", 898.0, 2375.0], ["TopMetal2", 2373.335, 606.655]]

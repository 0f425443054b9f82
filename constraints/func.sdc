# ---------------------------------------------------------------
# func.sdc   functional mode constraints of otsego_chip
# ---------------------------------------------------------------

# ---------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------

create_clock -name core_clk -period 8.413  [get_ports clk]
create_clock -name ts_clk   -period 37.037 [get_ports ts_clk]
create_clock -name jtag_tck -period 100.0  [get_ports jtag_tck]

# The tx_clk pad is driven by the divider on the falling edge of core_clk,
# so the forwarded clock rises at every second falling edge of its master
create_generated_clock -name tx_clk -source [get_ports clk] -master_clock core_clk \
  -edges {2 4 6} [get_ports tx_clk]

# Setup 3% of each period, hold 50 ps
set_clock_uncertainty -setup 0.253 [get_clocks core_clk]
set_clock_uncertainty -setup 0.505 [get_clocks tx_clk]
set_clock_uncertainty -setup 1.112 [get_clocks ts_clk]
set_clock_uncertainty -setup 3.000 [get_clocks jtag_tck]
set_clock_uncertainty -hold  0.050 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------

# Scan is off in use. A low scan_mode selects ts_clk at the ts clock
# multiplexer and keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_mode]

# scan_en is low in use, so every clock gate follows its functional enable
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------
# Board drivers and loads
# ---------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# ---------------------------------------------------------------
# Transport stream input, ts_clk
# ---------------------------------------------------------------

# Data are valid 15 ns after the sender's edge and held 2 ns, both at the ts_clk pin
set ts_inputs [get_ports {ts_data[*] ts_valid ts_sync}]
set_input_delay -clock ts_clk -max 15.0 $ts_inputs
set_input_delay -clock ts_clk -min  2.0 $ts_inputs

# ---------------------------------------------------------------
# Modulator output, tx_clk
# ---------------------------------------------------------------

# The modulator needs 7.5 ns setup and 1.0 ns hold at the tx_clk pin
set tx_outputs [get_ports {tx_data[*] tx_tag[*] tx_p1}]
set_output_delay -clock tx_clk -max  7.5 $tx_outputs
set_output_delay -clock tx_clk -min -1.0 $tx_outputs

# The output registers load only in the core_clk cycle that ends while
# tx_clk is high (the assertion on tx_phase in tx_out holds this, Design
# review of the architecture, D7), so each launch is sampled by the tx_clk
# rise 1.5 core periods later, and the launch one core period before that
# rise holds its data through it
set_multicycle_path 2 -setup -start -from [get_clocks core_clk] -to [get_clocks tx_clk]
set_multicycle_path 1 -hold  -start -from [get_clocks core_clk] -to [get_clocks tx_clk]

# ---------------------------------------------------------------
# Status and scan outputs
# ---------------------------------------------------------------

# Status levels are asynchronous to the host, which samples each through
# its own synchronizer. Each leaves a register with no logic after it, and
# is bounded from that register's clock pin to the pin by one core period,
# so the bound holds wherever the register sits in the latency window. A
# port budget against core_clk would count the tree's 3 ns of latency on
# top of 4.35 ns of pad into the 10 pF board load.
set status_outputs [get_ports st_*]
set_max_delay 8.4 -ignore_clock_latency -to $status_outputs
set_false_path -hold -to $status_outputs

# The scan outputs carry the last register of each chain, a core_clk
# register in use, and are timed against core_clk at the pin
set scan_outputs [get_ports {scan_out0 scan_out1}]
set_output_delay -clock core_clk -max 0.0 $scan_outputs
set_output_delay -clock core_clk -min 0.0 $scan_outputs

# In use the scan outputs are unread: each carries the last register of its
# chain, and the tester reads them only in shift mode, where shift.sdc
# times them against scan_clk
set_false_path -to [get_ports {scan_out0 scan_out1}]

# ---------------------------------------------------------------
# Scan inputs, core_clk
# ---------------------------------------------------------------

# scan_in0 and scan_in1 reach only the scan inputs of the first register
# of each chain, which scan_en holds deselected in use. They are timed
# against core_clk at the pin, so that no input is left without a clock.
set scan_inputs [get_ports {scan_in0 scan_in1}]
set_input_delay -clock core_clk -max 0.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs

# ---------------------------------------------------------------
# JTAG, jtag_tck
# ---------------------------------------------------------------

# The test controller drives TMS and TDI after the falling TCK edge and
# samples TDO at the rising edge, with 10 ns to spare for its own timing
set jtag_inputs [get_ports {jtag_tms jtag_tdi}]
set_input_delay -clock jtag_tck -clock_fall -max 10.0 $jtag_inputs
set_input_delay -clock jtag_tck -clock_fall -min  0.0 $jtag_inputs
set_output_delay -clock jtag_tck -max 10.0 [get_ports jtag_tdo]
set_output_delay -clock jtag_tck -min  0.0 [get_ports jtag_tdo]

# ---------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------

# pps, rst_n and jtag_trst_n keep no phase to any clock. Their input delays
# only start the paths, which the maximum delays below bound.
set_input_delay -clock core_clk 0.0 [get_ports {pps rst_n}]
set_input_delay -clock jtag_tck 0.0 [get_ports jtag_trst_n]

# pps enters through a two-flop synchronizer in the timebase
set_max_delay 8.4 -ignore_clock_latency -from [get_ports pps]
set_false_path -hold -from [get_ports pps]

# rst_n asserts asynchronously and is released through one synchronizer
# per clock domain
set_max_delay 8.4 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# jtag_trst_n resets the TAP asynchronously while TCK is stopped
set_max_delay 8.4 -ignore_clock_latency -from [get_ports jtag_trst_n]
set_false_path -hold -from [get_ports jtag_trst_n]

# ---------------------------------------------------------------
# Clock domain crossings
# ---------------------------------------------------------------

# Gray-coded buffer pointers, the front-end reset handshake, ts_lock and
# the PID taken while the receiver is held clear cross between ts_clk and
# core_clk through two-flop synchronizers. Each path is held within one
# core period so that a Gray code changes one bit at a time at the far end.
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ts_clk]
set_false_path -hold -from [get_clocks ts_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ts_clk]

# BIST run and the statistics request cross from the TAP through
# synchronizers, and BIST results and statistics return as data held
# until their synchronized flags are seen
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_max_delay 8.4 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks jtag_tck]

`verilator_config
// ---------------------------------------------------------------
// power_trace.vlt   trace only the netlist for power
// ---------------------------------------------------------------

// With the testbench's own signals traced under --trace-underscore,
// version 5.046 stops with an internal error in V3Localize on some
// netlists. Power reads only the netlist's nets.
tracing_off -file "*/otsego_tb.sv"
tracing_off -file "*/power_harness.sv"

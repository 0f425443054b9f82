# Otsego-T2MI

Otsego-T2MI is the T2-MI input processor and SFN frame scheduler of a DVB-T2
exciter chip. It takes T2-MI from an 8-bit parallel transport stream, keeps up
to 6 ms of baseband frames in a 32 KB frame buffer, and releases T2 frames and
future-extension parts to the modulator at the emission time given by the
stream's timestamps, the network delay and the transmitter's own offset. It is
one flat chip, `otsego_chip`, in IHP SG13G2 at 118.86 MHz, with 12 SRAM macros
in a 64-pad ring.

![Routed layout](runs/release1.png)

The picture is the routed, filled and sealed layout of run `release1`, the
release run, on the 2,680 µm die, with the eight frame buffer banks in two
columns in the south half, the index macro across the middle, and the
logic, the elastic buffer and the L1 copies in the north half.

The specification is `doc/specification.rst`, the port and register view
`doc/interface.rst`, the pad list `doc/pinout.rst`, and the review table
`doc/design_review.rst`. The notes for chip integration are
`doc/integration.rst`.

## Targets

Release 1.0 is run `release1`: `make THREADS=6 signoff` from a clean clone
of commit b666e6d with an empty `build/`. Figures are at the slow corner
(1.08 V, 125 C) unless stated, and every one comes from that run: the
sign-off figures from its `signoff run` (written to `runs/signoff.csv`),
the others from the project's checks on the same files. Its record is
`runs/release1.rst`.

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock, every mode and corner | setup and hold met at 8.413 ns | setup -2.047 ns (231 endpoints, drivers into long routed nets across the index row); hold -0.162 ns (3 endpoints); shift: scan_out1 -1.097 ns, hold -0.248 ns | sign-off slack |
| TS input throughput | 1000 bytes per 1000 ts_clk | 1000 | sign-off bench, run `throughput` |
| Compare to tx_p1 | 6 core cycles | 4 cycles on the RTL | `checks/p1_latency` |
| Clock insertion delay | 3.5 ns from the pad | 3.599 ns | `checks/clock_tree.tcl` |
| Clock skew | 0.6 ns | 0.708 ns | as above |
| Clock-pin slew, typical | 150 ps | 178 ps on 78 jtag_tck pins | sign-off clocks |
| Port-register skew | 2% of the period or 300 ps (3% or 500 ps with macros) | ts_clk met; scan_clk 1.99 ns (limit 1.2) | sign-off clocks |
| Die area | 7,210,000 µm² | 7,182,400 µm² (2,680 µm square) | sign-off goals |
| Utilization | 56% starting | 56.2% starting, 60.6% final | `checks/utilization.tcl` |
| Static IR drop per rail | 1.6% at full load, 2% at 1.25 times | 0.06% and 0.06% at sign-off's workload; at 1.25 times full load from the four VDD and four VSS pads 0.38% VDD, 0.36% VSS, worst near (1263, 1554) µm | sign-off ir, `checks/ir_map.py`, `checks/ir_handoff` |
| TopMetal2 spacing | 5 µm beside lines over 5 µm wide | closest 5.00 µm, no pair under | `checks/tm2_spacing.py` |
| Scan shift, both chains | every bit through | 2,785 bits through each chain | `checks/scan_shift` |
| Idle power / full load | 15% | 49.6% (1.62 of 3.27 mW) | `checks/power_ratios` |
| Partial power / full load | 40% | 65.8% (2.15 of 3.27 mW) | as above |
| Flops behind clock gates | 90% | 99.5% (5,502 of 5,529) | `checks/gated_flops.tcl` |
| SRAM enables in idle | none | none in 109,673 idle cycles | `checks/power_ratios` |
| Every clock pin running in idle has a reason | all | 281 of 281 | `checks/idle_sinks.py` |
| Status outputs straight from registers | no logic after the register | all six | `checks/status_outputs.tcl` |
| Memory BIST on the final netlist | all 12 macros pass | pass (gatesim, 24 of 24 items) | sign-off gatesim |
| DRC, LVS, antennas | clean | clean, GatPoly and Activ densities met | sign-off |

The design is not signed off. The sign-off that `make signoff` ran ended in
SIGNOFF FAIL only because the pending list still held the GatPoly row of
run `flow5`, which the new fill had cleared; run again on the same files
with the list brought up to date, it ended in SIGNOFF OPEN with 25 checks
passing (`runs/release1.rst`). What is open, each item a row of
`signoff/pending` with its figure and cause:

- sign-off slack: the setup, hold and shift misses of the table. The routed
  extraction of `release1` read 2 ns worse than its repaired global route,
  where run `flow5` lost 0.24 ns, on nets that cross the index macro's row.
- sign-off clocks: the jtag_tck clock-pin slew and the scan_clk port skew
  of the table.
- sign-off electrical: the index macro's `A_DOUT` load, up to 463 fF
  against 64 fF (37 pins), whose capture registers stand away from its
  pins, and slew on 118 pins.
- sign-off routing, a `tool:` row: `signoff` counts the 44 port pins, which
  lie on the bond pads' TopMetal2, as nets above the Metal5 routing limit.
  Tried again on signoff 1.6d; the figures `wire_length_TopMetal1_um` and
  `wire_length_TopMetal2_um`, both 0, and the routing-layer setting that
  `flow/check_floorplan.tcl` holds stand in for it.
- the project's own power ratios and clock tree of the table. Idle power is
  bounded by the always-open clock branch and the trunk (0.80 of 1.62 mW)
  and the delay cells of the balance (0.33 mW).

The design is a single flat level, so sign-off timing is flat.

## Size

`NUM_PLP` is 16. Trial synthesis counted 22,738 standard cells at 8 PLP
contexts and 26,814 at 16, about 420 a context, so 16 (the top of the
accepted range of 4 to 16) comes nearest the planned 31,000 (run
`place-np8`). The placed netlist of run `release1` has 32,213 cells with
scan flip-flops (592,569 µm²), besides 64 pads and 12 macros, and the
routed layout 41,986 (758,263 µm²).

## RTL

The RTL was frozen at commit e0e4905 (`NUM_PLP` = 16). The changes of the
architecture's revision at RTL freeze (idle and partial-load gating, gated
macro clocks, the frame buffer read pipeline, the emission compare gate and
the level 1 enable flip-flops) were made after it, each with its reason in
its commit message. A further RTL change needs a reason from a report, a
review finding or a failing test.

## Test

The test command, which `.ci/run` calls, is:

    make test

It runs the reference model's self-test, the testbench with mutants through
`signoff`, the flow through global placement, `signoff run --early` on the
placed database, and the floorplan check.

## Sign-off

`make signoff` rebuilds the layout from synthesis through scan, the clock
tree, shift-mode repair, routing, the ECO, a hold ECO under the shift
constraints, the final stage and the GDS with seal ring and fill, runs
`signoff run` on it, and then every project check (`make -k checks`). Each
stage reruns when the content of its inputs changes. In run `release1` synthesis to the GDS took about 1.1 hours on 6 threads,
sign-off about 60 minutes on 6 and the project's checks about 25 minutes.

`make views` puts the hand-off views of the final layout in `build/views`
and reads each back with its tool. They are the GDS with seal ring and fill,
the LEF abstract, the netlist, a Liberty model of the functional mode for
each corner, the SDC of each mode, and one SPEF that serves all three
corners, because the kit's extraction rules hold a single model.
`build/views/manifest.txt` gives each file's source, size and SHA-256.
`make pinout` writes `doc/pinout.rst` from the final database. After the
checks, `make power-table` writes the power of the three workloads by unit
and clock group (`runs/release1-power.rst` for the release run), and
`make ir-handoff` draws the static IR drop at 1.25 times full load from the
four VDD and four VSS pads.

## Tools

The project needs the installed `signoff` command (the sign-off judge; only
its SIGNOFF PASS signs the design off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit under `$PDK_ROOT` and the OpenROAD flow platform files under `$FLOW_HOME`.

# Otsego-T2MI

Otsego-T2MI is the T2-MI input processor and SFN frame scheduler of a DVB-T2
exciter chip. It takes T2-MI from an 8-bit parallel transport stream, keeps up
to 6 ms of baseband frames in a 32 KB frame buffer, and releases T2 frames and
future-extension parts to the modulator at the emission time given by the
stream's timestamps, the network delay and the transmitter's own offset. It is
one flat chip, `otsego_chip`, in IHP SG13G2 at 118.86 MHz, with 12 SRAM macros
in a 64-pad ring.

![Routed layout](runs/release5.png)

The picture is the routed, filled and sealed layout of run `release5`, the
release run, on the 2,680 µm die, with the eight frame buffer banks in two
columns in the south half, the index macro on top of the east column, and
the logic, the elastic buffer and the L1 copies in the north half.

The specification is `doc/specification.rst`, the port and register view
`doc/interface.rst`, the pad list `doc/pinout.rst`, and the review table
`doc/design_review.rst`. The notes for chip integration are
`doc/integration.rst`.

## Targets

Release 1.4 is run `release5`: `make THREADS=6 signoff` from a clean
clone of commit 3cd1e38 with an empty `build/`, which built the layout
from synthesis to the GDS, signed it off and ran every project check in
one folder. A second clean clone of the same commit at a longer path
(run `repeat-release5`, `make THREADS=6 gds`, not signed off) wrote the
same database at every stage and the same final DEF and netlist byte for
byte. Figures are at the slow corner (1.08 V, 125 C) unless stated, and
every one comes from that run: the sign-off figures from its `signoff run`
(written to `runs/signoff.csv`), the others from the project's checks on
the same files. Its record is `runs/release5.rst`; release 1.3 was run
`release4` (`runs/release4.rst`).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock, every mode and corner | setup and hold met at 8.413 ns | setup +0.148 ns, hold +0.048 ns (fast corner); shift setup +0.299 ns, hold +0.048 ns | sign-off slack |
| TS input throughput | 1000 bytes per 1000 ts_clk | 1000 | sign-off bench, run `throughput` |
| Compare to tx_p1 | 6 core cycles | 4 cycles on the RTL | `checks/p1_latency` |
| Clock insertion delay | 3.5 ns from the pad | 3.194 ns | `checks/clock_tree.tcl` |
| Clock skew | 0.6 ns | 0.550 ns over 5,061 sinks | as above |
| Clock-pin slew, typical | 150 ps | 116.2 ps, no pin over; the project's check 0.116 ns in each mode | sign-off clocks, `checks/clock_tree.tcl` |
| Port-register skew | 2% of the period or 300 ps (3% or 500 ps with macros); 3% in shift | core_clk 0.168 ns, ts_clk 0.025 ns, jtag_tck 0.396 ns, scan_clk 0.522 ns (limit 1.2) | sign-off clocks |
| Die area | 7,210,000 µm² | 7,182,400 µm² (2,680 µm square) | sign-off goals |
| Utilization | 56% starting | 56.3% starting, 59.2% final | `checks/utilization.tcl` |
| Static IR drop per rail | 1.6% at full load, 2% at 1.25 times | 0.044% VDD and 0.045% VSS at sign-off's workload; at 1.25 times full load (3.60 mW) from the four VDD and four VSS pads 0.30% VDD, 0.27% VSS, worst near (1595, 1615) µm | sign-off ir, `checks/ir_map.py`, `checks/ir_handoff` |
| TopMetal2 spacing | 5 µm beside lines over 5 µm wide | closest 5.00 µm, no pair under | `checks/tm2_spacing.py` |
| Scan shift, both chains | every bit through | 2,785 bits through each chain | `checks/scan_shift` |
| Idle power / full load | 15% | 47.2% (1.34 of 2.84 mW): missed | `checks/power_ratios` |
| Partial power / full load | 40% | 64.0% (1.82 of 2.84 mW): missed | as above |
| Flops behind clock gates | 90% | 99.5% (5,502 of 5,529) | `checks/gated_flops.tcl` |
| SRAM enables in idle | none | none in 109,673 idle cycles | `checks/power_ratios` |
| Every clock pin running in idle has a reason | all | 308 of 308 | `checks/idle_sinks.py` |
| Status outputs straight from registers | no logic after the register | all six | `checks/status_outputs.tcl` |
| Memory BIST on the final netlist | all 12 macros pass | pass (gatesim, 24 of 24 items) | sign-off gatesim |
| DRC, LVS, antennas, electrical | clean | clean; no slew, capacitance or fanout miss | sign-off |

The design is not signed off. The sign-off of `release5` ended in
SIGNOFF OPEN with 28 checks passing and one open on its row of
`signoff/pending`, and one of the project's checks fails:

- sign-off routing, a `tool:` row: `signoff` counts the 44 port pins, which
  lie on the bond pads' TopMetal2, as nets above the Metal5 routing limit.
  Run again on signoff 1.6d in runs `flow12`, `release3`, `release4`,
  `retry-routing-2` and `release5` with the same result; the figures
  `wire_length_TopMetal1_um` and `wire_length_TopMetal2_um`, both 0, and
  the routing-layer setting that `flow/check_floorplan.tcl` holds stand in
  for it.
- the project's power ratios of the table, after four attempts (listed in
  `signoff/pending`). Of the 1.34 mW in idle, the always-open branch behind
  `u_cg_free` draws 0.63 mW, the ungated core_clk network 0.13 mW, the
  ts_clk and jtag_tck roots 0.05 mW and the balance's delay cells 0.13 mW
  (`runs/release5-power.rst`). The fourth attempt, run `flow14`, made each
  gate family of the always-open branch one gate at the gate cluster with
  its tree below it and placed the branch's slow registers there: idle
  38.1% and partial 57.8% of 2.48 mW; it was not released, since its
  tree's latency rose (skew 0.638 ns, shift-mode output setup at `tx_clk`
  -0.087 ns, `runs/flow14.rst`). What limits the ratios is the clock plan
  itself: the core_clk root and trunk to the gate cluster, the level 1
  gates, the ts_clk and jtag_tck roots, the gates' enable flip-flops, the
  phase counter and the tx_clk divider run in every idle cycle whatever
  the layout, and with all leakage they drew 347 µW, 12.2% of full load
  (`make power-floor`, `checks/power_floor.py`; 14.0% of `flow14`'s lower
  full load). That leaves 79 µW under the idle limit for the always-open
  branch, the registers it clocks and all data activity, which drew
  0.99 mW here and 0.60 mW in `flow14`; and at that floor, the work that
  partial load adds gives 44.7%, over the partial limit
  (`runs/release5.rst`, section 3).

The flow now writes the same databases from any checkout: up to release
1.3 the clock stage sorted the ts input registers by their database
handles, whose text moves with the process's memory layout, and a clean
clone at another path routed slightly differently (`runs/release5.rst`,
section 4). The project's clock check judges clock-pin slew in every mode
at the typical corner and reports it at the other corners.

The design is a single flat level, so sign-off timing is flat.

## Size

`NUM_PLP` is 16. Trial synthesis counted 22,738 standard cells at 8 PLP
contexts and 26,814 at 16, about 420 a context, so 16 (the top of the
accepted range of 4 to 16) comes nearest the planned 31,000 (run
`place-np8`). The placed netlist of run `release5` (the same placement as
`release3`'s and `release4`'s) has 32,498 cells with scan flip-flops
(595,824 µm²), besides 64 pads and 12 macros, and the routed layout 38,473
(703,528 µm²).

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
stage reruns when the content of its inputs changes. In run `release5`
synthesis to the GDS took 50 minutes on 6 threads beside another flow run
(`repeat-release5`), sign-off 48 minutes and the project's checks 31
minutes.

`make views` puts the hand-off views of the final layout in `build/views`
and reads each back with its tool. They are the GDS with seal ring and fill,
the LEF abstract, the netlist, a Liberty model of the functional mode for
each corner, the SDC of each mode, and one SPEF that serves all three
corners, because the kit's extraction rules hold a single nominal model: it
is read with its capacitance scaled by 1.12 at the slow corner and 0.88 at
the fast one, as sign-off and the flow read it, and the slow and fast
Liberty models are written from it so scaled (up to run `release2` they
were written from the nominal file: its slow model's session read setup
+0.605 ns where sign-off read +0.117 ns, run `views-release2` in
`runs/flow12.rst`).
`build/views/manifest.txt` gives each file's source, size and SHA-256.
`make pinout` writes `doc/pinout.rst` from the final database. After the
checks, `make power-table` writes the power of the three workloads by unit
and clock group (`runs/release5-power.rst` for the release run), `make
power-floor` the part of idle that the clock plan runs in every cycle, and
`make ir-handoff` draws the static IR drop at 1.25 times full load from the
four VDD and four VSS pads.

## Tools

The project needs the installed `signoff` command (the sign-off judge; only
its SIGNOFF PASS signs the design off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit under `$PDK_ROOT` and the OpenROAD flow platform files under `$FLOW_HOME`.

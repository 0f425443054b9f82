# Otsego-T2MI

Otsego-T2MI is the T2-MI input processor and SFN frame scheduler of a DVB-T2
exciter chip. It takes T2-MI from an 8-bit parallel transport stream, keeps up
to 6 ms of baseband frames in a 32 KB frame buffer, and releases T2 frames and
future-extension parts to the modulator at the emission time given by the
stream's timestamps, the network delay and the transmitter's own offset. It is
one flat chip, `otsego_chip`, in IHP SG13G2 at 118.86 MHz, with 12 SRAM macros
in a 64-pad ring.

![Routed layout](runs/release8.png)

The picture is the routed, filled and sealed layout of run `release8`, the
release run, on the 2,680 µm die, with the eight frame buffer banks in two
columns in the south half, the index macro on top of the east column, and
the logic, the elastic buffer and the L1 copies in the north half.

The specification is `doc/specification.rst`, the port and register view
`doc/interface.rst`, the pad list `doc/pinout.rst`, and the review table
`doc/design_review.rst`. The notes for chip integration are
`doc/integration.rst`.

## Targets

Release 1.7 is run `release8`. A clean clone of commit bb77a2a with an
empty `build/` built it with `make THREADS=6 gds`; the clone then moved to
eff0d53 (testbench and documents, no input of any stage), and `make
THREADS=6 signoff` ran `signoff run --record` and the project's checks on
those files. The power-ratio check could not build its netlist harness
there and was mended at 769935f (`runs/release8.rst`, section 5);
`signoff run --record` ran again at 48b14cb on the same files with the same
verdict and figures. Figures are at the slow corner (1.08 V, 125 C) unless
stated, and every one comes from that run: the sign-off figures from its
`signoff run` (written to `runs/signoff.csv`), the others from the
project's checks on the same files. Its record is `runs/release8.rst`;
release 1.6 was run `release7` (`runs/release7.rst`).

| Target | Limit | Measured | Check |
|---|---|---|---|
| Core clock, every mode and corner | setup and hold met at 8.413 ns | setup +0.472 ns, hold +0.045 ns (fast corner); shift output setup at `tx_clk` +0.293 ns, hold +0.045 ns | sign-off slack |
| TS input throughput | 1000 bytes per 1000 ts_clk | 1000 | sign-off bench, run `throughput` |
| Compare to tx_p1 | 6 core cycles | 4 cycles in the timebase and workload runs on the RTL; 6 at worst behind the END of a cut frame, held by the RTL assertion | `checks/p1_latency` |
| Clock insertion delay | 3.5 ns from the pad | 3.368 ns | `checks/clock_tree.tcl` |
| Clock skew | 0.6 ns | 0.567 ns over 5,082 sinks | as above |
| Clock-pin slew, typical | 150 ps | 115.6 ps, no pin over; the project's check 0.116 ns in each mode | sign-off clocks, `checks/clock_tree.tcl` |
| Port-register skew | 2% of the period or 300 ps (3% or 500 ps with macros); 3% in shift | core_clk 0.187 ns, ts_clk 0.074 ns, jtag_tck 0.402 ns, scan_clk 0.475 ns (limit 1.2) | sign-off clocks |
| Die area | 7,210,000 µm² | 7,182,400 µm² (2,680 µm square) | sign-off goals |
| Utilization | 56% starting | 56.4% starting, 59.4% final | `checks/utilization.tcl` |
| Static IR drop per rail | 1.6% at full load, 2% at 1.25 times | fed at the pad ends of the eight core supply pads' stubs: 0.040% VDD and 0.043% VSS at sign-off's workload; at 1.25 times full load (3.60 mW) 0.24% VDD, 0.29% VSS, worst near (1275, 1588) µm on VSS | sign-off ir, `checks/ir_map.py`, `checks/ir_handoff` |
| TopMetal2 spacing | 5 µm beside lines over 5 µm wide | closest 5.00 µm, no pair under | `checks/tm2_spacing.py` |
| Scan shift, both chains | every bit through | 2,796 bits through each chain | `checks/scan_shift` |
| Idle power / full load | 15% | 47.1% (1.34 of 2.84 mW): missed | `checks/power_ratios` |
| Partial power / full load | 40% | 63.9% (1.82 of 2.84 mW): missed | as above |
| Flops behind clock gates | 90% | 99.5% (5,525 of 5,552) | `checks/gated_flops.tcl` |
| SRAM enables in idle | none | none in 109,671 idle cycles | `checks/power_ratios` |
| Every clock pin running in idle has a reason | all | 303 of 303 | `checks/idle_sinks.py` |
| Status outputs straight from registers | no logic after the register | all six | `checks/status_outputs.tcl` |
| Memory BIST on the final netlist | all 12 macros pass | pass (gatesim, 24 of 24 items) | sign-off gatesim |
| DRC, LVS, antennas, electrical | clean | clean; no slew, capacitance or fanout miss | sign-off |

Each of the eight core supply pads, one VDD and one VSS on each side, is
joined to the core ring by its own stub (Otsego-T2MI specification, section
6.3), and both IR analyses feed each rail at those stubs' pad ends.

The design is not signed off. The sign-off of `release8` ended in
SIGNOFF OPEN with 28 checks passing and routing open on its row of
`signoff/pending`, and the project's power-ratio check fails, also listed
there:

- sign-off routing, a `tool:` row: `signoff` counts the 44 port pins, which
  lie on the bond pads' TopMetal2, as nets above the Metal5 routing limit.
  Run again on signoff 1.6d in runs `flow12`, `release3`, `release4`,
  `retry-routing-2`, `release5`, `release6`, `release7`, `release8` and
  `repeat-rel8` with the same result; the figures `wire_length_TopMetal1_um` and
  `wire_length_TopMetal2_um`, both 0, and the routing-layer setting that
  `flow/check_floorplan.tcl` holds stand in for it.
- the project's power ratios of the table, after four attempts (listed in
  `signoff/pending`). What limits them is the clock plan itself: the
  core_clk root and trunk to the gate cluster, the level 1 gates, the
  ts_clk and jtag_tck roots, the gates' enable flip-flops, the phase
  counter and the tx_clk divider run in every idle cycle whatever the
  layout, and with all leakage they drew 341 µW, 12.0% of full load
  (`make power-floor`, `checks/power_floor.py`). That leaves 86 µW under the
  idle limit for the always-open branch, the registers it clocks and all
  data activity, which drew 1.00 mW; and at that floor, the work that
  partial load adds gives 44.4%, over the partial limit
  (`runs/release8-power.rst`; the fourth attempt, run `flow14`, is in
  `runs/flow14.rst`).

Weaknesses found and left: two mutants survive the bench, `l1_sig.sv:303`
(`cut` stuck at 0 in the L1 scan state machine: the bench's L1-cut episode
reaches it, but its only effect is three unused L1 reads during an FEF
part, `runs/release7.rst`, section 4) and `ts_rx.sv:361` (`pointer_left`
never reset, which cannot show at an output, since it is read only while
`pointer_armed`, which reset clears); the clock check reports, unjudged,
0.396 ns of slew at the clock input of one macro's BIST clock gate at the
slow corner; the ECO's reading of the routed clock window
(`runs/release7.rst`, section 1) changed no cell in `release7` or
`release8`, so its resize and second routing pass have not run in a build;
the flow's final report, with both corners loaded, reads the tx_tag
outputs 0.487 ns short and fast hold -2.549 ns, where sign-off, one corner
at a time, passes both; the bench's episode for the walk's bound on
`frame_idx` covers FRAMES_PER_SF 2 only and does not time the discard of
the entry of the next superframe (`runs/release8.rst`, section 6); and the
power-ratio check now builds its netlist harness with Verilator's gate
optimization off, to get round a Verilator fault, and compiles it at -O1,
so its build takes about 19 minutes.

The flow writes the same databases from any checkout at a fixed thread
count: run `repeat-rel7`, a clean clone of 27765e9 at a longer path,
wrote `release7`'s netlist, databases, final DEF and netlist byte for byte
(`runs/release7.rst`, section 6), and `release8` was itself built from a
clean clone with an empty `build/`. Run `repeat-rel8`, a clean clone of
release 1.7 built on another machine, gave `release8`'s stage reports and
the same 15 sign-off figures (`runs/lock-window.rst`). The project's clock check judges
clock-pin slew in every mode at the typical corner and reports it at the
other corners, and stops at its first failing mode and corner.

The design is a single flat level, so sign-off timing is flat.

## Size

`NUM_PLP` is 16. Trial synthesis counted 22,738 standard cells at 8 PLP
contexts and 26,814 at 16, about 420 a context, so 16 (the top of the
accepted range of 4 to 16) comes nearest the planned 31,000 (run
`place-np8`). Synthesis of run `release8` gives 26,801 cells, and its
routed layout has 39,290 standard cells (711,561 µm²), besides 64 pads
and 12 macros.

## RTL

The RTL was frozen at commit e0e4905 (`NUM_PLP` = 16). The changes of the
architecture's revision at RTL freeze (idle and partial-load gating, gated
macro clocks, the frame buffer read pipeline, the emission compare gate and
the level 1 enable flip-flops) were made after it, each with its reason in
its commit message. A further RTL change needs a reason from a report, a
review finding or a failing test. Release 1.5 repairs the cut order at a T2
frame start, the release walk's classes, admission, packets aborted in
their header, the BBHDR `plp_id`, addressing overruns and the assertions on
gated clocks, each with a testbench episode that fails on release 1.4
(`runs/release6.rst`, sections 1 and 2). Release 1.6 changes no RTL.
Release 1.7 bounds the release walk's class of entries after the running
T2 frame to a `frame_idx` below FRAMES_PER_SF, with a testbench episode
that fails on release 1.6 (`runs/release8.rst`, sections 1 and 2).

Release 1.7 is a new run of the whole flow, whose ECO stages are the
flow's own and run on its own routed database. No script or patch of an
earlier ECO or metal change stands outside the build, so none was
retired.

## Test

The test command, which `.ci/run` calls, is:

    make test

It runs the reference model's self-test, the testbench with mutants through
`signoff`, the flow through global placement, `signoff run --early` on the
placed database, and the floorplan check.

`make latency-bounds` simulates the RTL in the runs that measure the
latencies stated in the Otsego-T2MI interface, sections 3.8, 6.3 and 7.2
(run `latency-rtl`,
`runs/latency-rtl.rst`), and fails where one is over its bound. It takes
about 1.5 minutes on 4 threads and runs in neither CI nor `make signoff`.

## Sign-off

`make signoff` rebuilds the layout from synthesis through scan, the clock
tree, shift-mode repair, routing, the ECO, a hold ECO under the shift
constraints that also mends the `tx_clk` output in shift mode, the final stage and the GDS with seal ring and fill, runs
`signoff run` on it, and then every project check (`make -k checks`). Each
stage reruns when the content of its inputs changes. In run `release8`
synthesis to the GDS took about 41 minutes on 6 threads, sign-off 48
minutes, and the project's checks after it about 26 minutes without the
power ratios and 40 minutes for those.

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
and clock group (`runs/release8-power.rst` for the release run), `make
power-floor` the part of idle that the clock plan runs in every cycle, and
`make ir-handoff` draws the static IR drop at 1.25 times full load, fed at
the pad ends of the eight core supply pads' stubs.

## Tools

The project needs the installed `signoff` command (the sign-off judge; only
its SIGNOFF PASS signs the design off), Yosys with read_slang, OpenROAD and
OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3, with the IHP SG13G2
kit under `$PDK_ROOT` and the OpenROAD flow platform files under `$FLOW_HOME`.

=============================================================
flow9 to flow11: the open spine, sign-off's parasitics, ECOs
=============================================================

``flow9`` rebuilt the design from synthesis to the GDS (``make gds``) in a
worktree of commit 1e72ea0, then took ``signoff run`` (``--out
build/signoff/s5``) and the project checks. ``flow10`` ran the same
build from the clock stage on, with the changes of commit 0c9c2aa that
``flow9``'s sign-off called for; its stages up to scan are ``flow9``'s,
whose scripts it shares. ``flow11`` tried one more clock stage change on
``flow10``'s build (section 5), and ``retry-routing`` ran the tool row
again (section 6). Figures are the flow's own reports unless sign-off is
named.

1 Diagnosis on release1's database
==================================

Run ``release1`` ended with setup -2.047 ns at sign-off against -1.325 ns in
the flow's own final report, and its routed extraction read 2 ns worse than
its repaired global route. Two causes were found.

Detours round the index macro. On ``diag-route``'s routed database the net
``_06928_`` (a 1x ``a221oi`` into a buffer 234 um away) was routed 2,044 um,
and its global route guide took the same path: down the channel between the
bank columns, east under bank 7, up its east side and back west. The guides
crossing the 60 um gap between bank 7's top and the index macro counted 14
to 27 a 7 um cell on Metal3 and 13 to 17 on Metal5, a full gap, while 200 um
further east they counted under 8. The index stood at the head of the spine
and blocked Metal1 to Metal4, so no vertical wire crossed it, and all the
traffic between the spine and the north half ran through that gap.

Parasitics. Sign-off's extraction (its ``parasitics/*.tcl`` and the SPEF
headers) sets the kit's via resistances (20 ohm a cut on Via1 to Via4) and
scales the one nominal model's capacitance by 1.12 at the slow corner and
0.88 at the fast one (its note: "IHP_rcx_patterns.rules is nominal only: max
and min RC are its capacitance times 1.12 and 0.88"). The flow kept the
platform's 2 ohm vias and read one nominal SPEF at both corners. Extracted
that way, ``diag-route``'s database read -3.293 ns at the slow corner where
the flow had read -2.280 ns.

Trial: repair_design on the extraction of ``diag-route`` (own session)
reported 202 nets repaired with 4 buffers, and the pins over their limits
stayed (418 lines of violators before, 399 after): it printed EST-0027 and
used wire load models.

2 Changes
=========

=========================================  ===============================================
Change                                     Called for by
=========================================  ===============================================
index on top of the east column, pins      the full gap under the index and the 2,044 um
north, capture registers beside its pins   route (section 1); index DOUT 463 fF (release1)
level 1 gates at the core centre           the index no longer heads the spine
estimates and extraction with the kit's    flow -1.325 against sign-off -2.047 ns on
vias and capacitance scaled 1.12 / 0.88    release1
no slew and load repair on the global      diag-route: routed TNS -17.4 ns without it,
route                                      -177 ns with it (release1)
scan chain 1 starts on the falling-edge    release1 shift: scan_out1 -1.097 ns at the
divider; no lockup latch after it          tester's strobe
hold ECO under the shift constraints       release1 shift hold -0.248 ns
gates on jtag_tck drive 4 registers        release1: clock-pin slew 178 ps at typical
(commit 1e72ea0), on ts_clk too (0c9c2aa)  (jtag); flow9: 188 ps (ts_rx)
ECO mends slew and load on the extraction  flow9 sign-off: 121 pins over the slew limit,
at each offending driver (0c9c2aa)         6 drivers over 300 fF, setup -0.0013 ns
=========================================  ===============================================

3 flow9
=======

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
scan                    -0.251    -2.806     --        32,498       595,824
clock tree              +0.225    0.000      +0.080    39,787       712,880
global route, before    -1.056    -15.52     -0.070    39,813       717,648
global route, repaired  +0.008    0.000      +0.077    41,948       750,737
routed, extracted       -0.942    -9.893     +0.024    42,026       751,162
ECO                     -0.104    -0.105     +0.045    42,038       751,454
======================  ========  =========  ========  ===========  ===========

The ECO's worst path is the tx_data[0] output, which the flow times with
both corners loaded; sign-off, one corner at a time, passes it. The
core_clk registers ended at -0.001 ns. Global routing had no overflow
(Metal3 16.5%, Metal5 2.6% of the resources); detailed routing took 785 s
(release1: about 42 minutes for the whole routing stage). Starting
utilization 56.3%, final 60.4% (``checks/utilization.tcl``).

Sign-off (``build/signoff/s5``, signoff 1.6d, not recorded) ended in
SIGNOFF FAIL with 25 checks passing: record failed because
``runs/signoff.csv`` held ``release1``'s figures, and four checks were open.
Setup missed by 0.0013 ns on one endpoint (``east_select[1]`` to
``fb_rd_data[41]``) in func and mbist; hold and every shift check passed
(release1: scan_out1 -1.097 ns, tx_clk -0.564 ns, hold -0.248 ns). 121 pins
were over the slew limit at the slow corner (worst ``wire14254/A``, 4.55 ns,
behind the 1x ``o21ai`` ``_34400_``) and 6 drivers over 300 fF; the index
``A_DOUT`` nets no longer appear. Clock-pin slew at typical was 188 ps on 86
ts_rx pins behind 1x gates with 8 registers (the jtag pins no longer
appear), and the scan_clk port skew 1.584 ns (release1 1.99). DRC, LVS, IR,
gatesim, equiv, rtl, crossings, bench, coverage and mutants passed; the
signoff power figure was 14.15 mW against 24.06 in release1, and the wire
length 2.757 m against 3.112 m.

Project checks on ``flow9``: scan shift passes (2,785 bits through each
chain, after 2,721 and 2,719 rising-edge cycles); clock tree insertion
3.030 ns and skew 0.489 ns over 5,061 sinks, both within the limits
(release1: 3.599 and 0.708 ns); gated flops 99.5%; no memory enable in
109,673 idle cycles; idle sinks 285 of 285 with a reason; TopMetal2 spacing
5.00 um; status outputs each straight from a flip-flop. Power ratios fail:
idle 46.6% and partial 63.7% of full-load standard-cell power at the slow
corner (release1 49.6% and 65.8%; limits 15% and 40%).

4 flow10
========

``flow10`` has 40 register-bank gate families on jtag_tck or ts_clk cut to
4 registers a gate (1,169 gates, against 1,148 in ``flow9``).

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
clock tree              +0.225    0.000      +0.080    39,827       713,763
global route, before    -1.056    -15.49     -0.071    39,846       718,417
global route, repaired  +0.008    0.000      +0.068    41,984       751,555
routed, extracted       -0.874    -9.168     +0.026    42,052       751,925
ECO                     -0.103    -0.103     +0.051    42,120       754,720
shift hold ECO          +0.197    0.000      +0.052    42,124       754,823
======================  ========  =========  ========  ===========  ===========

The ECO found 135 pins over their slew or capacitance limit on the
extraction, made 70 buffers larger and added 54; after its routing 3 pins
were still over, and the shift hold ECO made 2 buffers larger and added 1.
The shift ECO's row is under the shift constraints; the ECO's worst path is
the tx_data[0] output again, and the core_clk registers ended at +0.118 ns.

Sign-off of ``flow10`` (``build/signoff/s10``, signoff 1.6d, stopped after
its timing checks, since ``release2`` built the same netlist): slack and
electrical had no miss left (each failed only on its pending row, "nothing
fails under the pending row ...: remove the row"); clocks open on 23
core_clk pins at 180.5 ps at typical (``u_core.u_fb_index.head[4]``, behind
a 1x gate with 8 registers over 72 um and 109 um of wire) and on the
scan_clk port skew, 1.573 ns (limit 1.2: ``u_core.in_valid`` at 1.309 ns on
the ts tree against a mean of 2.882 ns, 11 of 32 port registers over);
routing open on the tool row.

5 flow11: register-bank gates within 50 um
==========================================

``flow11`` ran ``flow10``'s build again from the clock stage, with one
change to ``flow/cts.tcl``: a register-bank gate with more than 4 registers
keeps them within 50 um (80 um before), against the 23 core_clk clock pins
at 180.5 ps at typical behind 1x gates with 8 registers over 72 um and
about 110 um of wire. The cut made 1,700 gates (flow10: 1,169).

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
clock tree              +0.244    0.000      +0.078    40,493       731,787
routed, extracted       -0.896    -14.55     -0.002    44,852       804,296
ECO                     -0.465    -4.660     +0.039    44,947       807,301
shift hold ECO          +0.137    0.000      +0.051    44,968       807,696
======================  ========  =========  ========  ===========  ===========

The ECO's worst path is the tx_data[3] output, timed with both corners
loaded. A sign-off of the timing checks alone (``signoff run --only
clocks,slack,electrical``, out ``build/signoff/s11``) gave: slack passes
(setup +0.137 ns, hold +0.051 ns); the clock-pin slew passes (worst 103.4
ps at typical); but the scan_clk port skew grew to 1.906 ns at the slow
corner and 1.216 ns at typical (limit 1.2; the core registers' mean
latency 3.219 ns against 2.882 ns in ``flow10``), and one bank input,
``g_bank[6]`` ``A_DIN[31]``, had a slew of 0.622 ns (limit 0.595), which
the ECO's mend at the driver does not reach. The cell area grew 7%
(807,696 against 754,823 um2). The change was not kept: the release stays
on ``flow10``'s clock stage, and the clock-pin slew stays open there.

6 The tool row
===============

The ``routing:top_layer`` item was run again with signoff 1.6d on
``release1``'s database (``signoff run --only routing``, out
``build/retry-routing``): it fails as before, "44 nets above Metal5: clk
on TopMetal2 at 1342.000 2575.000 um, ...", the bond pads' port pins. The
row stays.

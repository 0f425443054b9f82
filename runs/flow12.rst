===============================================================
flow12 and flow13: shared delay, ts port registers, clock slew
===============================================================

``flow12`` ran the flow from the clock stage to the GDS (``make gds``) in a
worktree of commit 7819fd3, on the stages up to scan of run ``release2``
(the same scripts and inputs up to there), then took ``signoff run``
(``--out build/signoff/s6``) and the power check. ``flow13`` ran the
routing stage of commit 9cc84f5 on ``flow12``'s clock database and was
stopped after its latency balance. Three ECO trials ran the ECO stage of a
later commit on a routed database of an earlier run (section 3), and one
trial read ``release2``'s views again (section 4). Figures are the flow's
own reports unless sign-off is named.

1 Causes
========

============================================  ==============================================
Finding (run)                                  Cause
============================================  ==============================================
clock-pin slew 180 ps at typical on 23 pins   1x bank gates with 8 loads on about 110 um of
(``release2`` sign-off, limit 150)            wire; the same pins read 0.27 to 0.28 ns at the
                                              slow corner
scan_clk port skew 1.573 ns (``release2``     in shift mode the ts registers take scan_clk
sign-off, limit 1.2), ``in_valid`` at 1.309   through the ts clock multiplexer at the clk pad's
ns against a mean of 2.882 ns                 root, and ``in_valid`` sits on the ts root ahead
                                              of the ts_rx gate's tree
2,980 delay cells in ``release2``'s clock     the balance put a chain at each early sink or
stage, 0.50 mW at full load and 0.24 mW in    batch of sinks; the always-open branch held 240
idle                                          of them, since its latest sink, the tx_clk
                                              divider at the east edge, kept the one chain in
                                              front of the branch short
============================================  ==============================================

2 Changes and figures
=====================

Clock stage (commit 7819fd3). Delay goes as high in each branch as it can
(``delay_levels``): level by level from each 16x unit buffer down, a tree
cell whose latest sink lies more than 0.15 ns under the aim waits on one
chain in front of it, and only the sinks still early get cells of their
own. The ts input registers on the ts root wait for the median latency of
the ts_rx gate's sinks, and the ts clock multiplexer's scan input waits
for the median of the core_clk sinks.

==========================================  ==================  ==================
Clock stage, same scan database             ``release2``        ``flow12``
==========================================  ==================  ==================
delay cells in front of tree cells          11 (unit trees)     251
delay cells at the sinks                    2,969               139
cells, standard-cell area                   39,827, 713,763     37,137, 675,011
                                            um2                 um2
setup / hold, slow corner                   +0.225 / +0.163 ns  +0.236 / +0.163 ns
ts registers in shift mode, median          --                  2.545 ns, 2.890 ns
                                                                after 3 cells
==========================================  ==================  ==================

The routing stage of ``flow12`` still balanced on the global route with a
chain at each early sink and added 1,479 delay cells. ``flow13`` ran that
stage with ``delay_levels`` ahead of the per-sink cells (commit 9cc84f5)
and added 162 cells in front of tree cells and 166 at the sinks in its
first round; its second round had found 9 early places when it was
stopped.

``flow12``'s ECO split 61 bank gates with a clock pin over 0.20 ns at the
slow corner; its setup after the ECO was +0.501 ns on core_clk
(``release2``: +0.118 ns), hold +0.028 ns at the fast corner, and the
shift ECO left setup +0.192 ns and hold +0.050 ns. Standard-cell area at
the end: 711,912 um2 (``release2``: 754,823 um2).

``flow12``'s sign-off (``build/signoff/s6``) passed slack, and failed:

- electrical: 3 nets at fanout 9 (limit 8), the enable and scan_en nets
  that a split gate's copy joined.
- clocks: clock-pin slew 272 ps at typical on five bank control registers
  (``wen``, ``men``, ``ren`` of banks 4 and 5) on the long leaf net of an
  8x tree buffer, which the gate-only split did not reach, and 153 ps on
  four registers behind a gate left with 4 loads after its split; scan_clk
  port skew 1.256 ns (limit 1.2), the ts_rx gate's enable flip-flop at
  1.609 ns against a mean of 2.865 ns. Its data input comes through logic,
  and the walk from the ts pads followed buffers alone.
- routing, the ``tool:`` row.

Commits 4d1fa5e and 4e758f3 answer them: a gate copy that takes its
enable or test-enable net over fanout 8 gets a 2x buffer for the pair; the
clock-pin slew is mended on every clock net with a pin over 0.18 ns at the
slow corner, in the ECO and again in the shift ECO, a bank gate by a split
and any other driver by a 4x buffer at the pins over; the walk from the ts
pads goes through combinational logic.

Power (``checks/power_ratios`` on ``flow12``, slow corner): full load
2,524 uW (``release2``: 2,902), partial 1,610 uW, idle 1,160 uW (1,353);
ratios 63.8% and 46.9% (63.8% and 46.6%). The balance's delay cells fell
from 500 to 340 uW at full load and from 240 to 170 uW in idle, and the
area with them, but the ratios stayed: in idle the always-open branch
behind ``u_cg_free`` still draws 653 uW with 214 cells, 19 of its 8x tree
buffers alone 390 uW, of which 256 uW switch their wires, since its
running clock pins lie from the west edge (the 1PPS and elastic-buffer
synchronizers) to the east edge (the tx_clk divider) and across the north
half (timebase, status registers). The ungated core_clk trunk adds 113 uW,
the ts_clk and jtag_tck roots 54 uW.

3 ECO trials
============

``eco-release2`` ran the ECO of commit 7819fd3 on ``release2``'s routed
database: 6 bank gates split; the worst clock-pin slew at typical on its
extraction was 124 ps, read by an own STA session (one corner, the
extraction, every register clock pin) that reads 180 ps, sign-off's
figure, on ``release2``'s final database.

``eco-flow12`` ran the ECO of commit 4e758f3 on ``flow12``'s routed
database: 72 bank gates split and one 4x buffer added at the bank control
registers; setup +0.495 ns on core_clk, hold +0.045 ns; worst clock-pin
slew at typical 136 ps by the same reading. Its shift ECO then found 3
clock nets over 0.18 ns at the slow corner and split their gates.

4 Views
=======

``views-release2`` wrote the slow view of ``release2``'s final database with
the slow corner's scaled extraction (commit 7819fd3). The view session's
own summary read setup +0.117 ns, sign-off's figure, where the view of
``release2``, written from the nominal extraction, read +0.605 ns.

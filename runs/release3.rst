===================================
release3: the release run of 1.2
===================================

``release3`` is ``make THREADS=6 gds`` from a clean clone of commit 4e758f3
with an empty ``build/`` (synthesis, floorplan, placement, scan, the clock
tree, shift-mode repair, routing, the ECO, the shift hold ECO, the final
stage and the GDS with seal ring and fill); then a checkout of commit
5594dbf in the same folder, which changed only ``flow/eco_route.tcl``, and
``make THREADS=6 gds`` again, which ran the ECO, the shift hold ECO, the
final stage and the GDS again and no earlier stage (every earlier stamp
held, since no earlier stage reads that file); then a checkout of commit
9e3e0ee, which changed only ``signoff/pending`` and records, and ``make
THREADS=6 signoff``: no stage ran again, then ``signoff run`` with
``--record``, then every project check (``make -k checks``). The first
layout, before commit 5594dbf, is called ``release3a`` below. Every figure
in this record comes from ``release3`` unless another run is named. The
changes since ``release2`` and the runs that called for them are in
``flow12.rst``.

1 Stages
========

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
scan                    -0.251    -2.806     --        32,498       595,824
clock tree              +0.236    0.000      +0.080    37,135       674,979
global route, before    -0.635    -15.05     -0.083    37,148       679,535
global route, repaired  +0.025    0.000      +0.080    37,628       686,689
routed, extracted       -0.976    -8.638     +0.034    37,694       687,048
ECO                     -0.142    -0.331     +0.042    38,387       702,659
shift hold ECO          +0.308    0.000      +0.051    38,416       703,323
======================  ========  =========  ========  ===========  ===========

Each row is the flow's own report at the slow corner (hold at the fast
one), with the parasitics that sign-off reads (``flow/parasitics.tcl``).
The ECO's worst path is the tx_data[0] output, timed with both corners
loaded; the core_clk registers ended at +0.283 ns. The shift hold ECO's row
is under the shift constraints. The final database read alone at the slow
corner gave setup +0.273 ns and hold +0.166 ns, and alone at the fast
corner hold +0.051 ns (the views' sessions).

The clock stage put 251 delay cells in front of tree cells and 139 at the
sinks, and the routing stage's balance on the global route 337; ``release2``
put 2,980 and 1,977. The ECO split 307 bank gates and
added 4 buffers for clock-pin slew (``release3a``: 307 and 2, with one
buffer midway between two far pins), and the shift hold ECO 14 and 3. On
the extraction after the ECO the core_clk sinks spread from 2.891 to 3.313
ns.

2 Sign-off
==========

``signoff run --record`` (signoff 1.6d, ``build/signoff/otsego_chip``) ended
in SIGNOFF OPEN with 28 checks passing and routing open on its ``tool:``
row; its figures are ``runs/signoff.csv``. The run took 57 minutes.

=========================  =======================================================
Item                       release3
=========================  =======================================================
setup, func and mbist      +0.273 ns slow, +2.900 ns typical, +3.276 ns fast
hold, func and mbist       +0.166 ns slow, +0.109 ns typical, +0.051 ns fast
shift                      setup +0.308 ns slow (tx_clk output); hold +0.166 ns
                           slow, +0.051 ns fast
electrical                 no slew, capacitance or fanout miss (28 of 28 items)
port skew                  core_clk 0.160 ns, ts_clk 0.026 ns (limit 1.111),
                           jtag_tck 0.393 ns; scan_clk 1.138 ns (limit 1.2),
                           ``u_core.u_ts_reset_sync.stage2`` at 1.729 ns
                           against a mean of 2.867 ns, no port register over
clock-pin slew, typical    138.0 ps at worst (``core_st_crc_err``), no pin of
                           5,530 over 150 ps
IR                         VDD 0.044% (0.522 mV), VSS 0.045% (0.540 mV)
power (sign-off workload)  14.01 mW
routing                    the tool row only: 44 port pins on TopMetal2
DRC, LVS, antenna, equiv,  pass; memory BIST on all 12 macros passes in the
rtl, gatesim, crossings,   simulation of the final netlist (gatesim, 24 of 24);
bench, coverage, mutants   equiv proved all 5,562 registers' next states
goals                      die area 7,182,400 um2 (limit 7,210,000)
wire length                2.699 m (release2 2.760 m)
=========================  =======================================================

The ``record`` check had nothing to compare, since ``--record`` wrote the
figures; ``flow12``'s sign-off, run without it, failed it on the cell area
and wire length recorded from ``release2``.

3 Project checks
================

``make -k checks`` ran on ``release3``'s final files after its sign-off,
about 25 minutes. ``checks/idle_sinks.py`` was then run by hand on the
power check's idle list with the final netlist, since ``make -k`` skips it
after the power check fails; ``make power-table`` and ``make ir-handoff``
ran by hand too (``release3-power.rst``, ``release3-ir125-vdd.png`` and
``-vss.png``; the sign-off IR maps are ``release3-ir-vdd.png`` and
``-vss.png``). ``make ir-handoff`` first stopped with "cannot run, core
power 2.7921 mW here against 2.8761 mW" in the power check's report: it
read the nominal extraction while the power check now reads the slow
corner's scaled one. It was run again with ``checks/ir_handoff.tcl`` of the
landing commit, which reads the scaled file too. The clock check stops at its first failing mode and corner,
so it read the clock-pin slew of no corner; sign-off's clocks check read it.

=======================  =====================================================  ======
Check                    release3                                               Result
=======================  =====================================================  ======
scan_shift               2,785 bits through each chain, 0 errors, after         pass
                         2,721 and 2,719 rising-edge cycles
reset_xcheck             22 output bits known in all 5,000 cycles               pass
clock_tree               insertion 3.149 ns (bank 5 ``read_issued``), skew      fail
                         0.663 ns over 5,061 sinks, earliest 2.485 ns
                         (``seconds[38]``); divider 2.741 ns on the falling
                         edge
gated_flops              99.5%, 5,502 of 5,529                                  pass
memory enables           none of the 12 macros high in 109,673 idle cycles      pass
power_ratios             idle 47.2%, partial 64.0% of 2.84 mW (slow); 46.4%     fail
                         and 63.5% at typical
idle_sinks               311 of 311 clock pins running in idle with a reason    pass
ir_map                   VDD 0.52 mV (0.04%), VSS 0.54 mV (0.04%) on the        pass
                         sign-off's IR run
ir_handoff               1.25 times full load (3.60 mW) from the four VDD and   pass
                         four VSS pads: VDD 3.26 mV (0.30%), VSS 2.80 mV
                         (0.26%) of 1.08 V, worst near (1595, 1615) um
utilization              start 56.3%, final 59.1%                               pass
tm2_spacing              closest 5.00 um, no pair under                         pass
p1_latency               worst 4 core cycles (RTL)                              pass
status_outputs           all six straight from a flip-flop                      pass
=======================  =====================================================  ======

Of the 1,339 uW of standard-cell power in idle at the slow corner, the
always-open branch behind ``u_cg_free`` drew 635 uW, the ungated core_clk
network 130 uW, the ts_clk and jtag_tck networks 55 uW and the delay cells
of the balance 132 uW (``release3-power.rst``); release2 had 549, 126, 53
and 241 uW of 1,353 uW, read then from the nominal extraction at the slow
corner, which the power check now scales by 1.12 as sign-off does. The
clock skew is taken up in section 4.

``make views`` built the hand-off views of ``release3`` and read each back
(``checks/check_views``): "PASS check_views: 10 views read back, 3 corners
by 3 modes in OpenSTA". ``make pinout`` wrote ``doc/pinout.rst`` from its
database; only the run name in its header changed.

4 Still open
============

- Clock skew, 0.663 ns against 0.6: the ECO stages mend clock-pin slew
  after the clock ECO has set the latency window, and a buffer put in front
  of pins adds a stage: the bank 5 ``read_issued`` registers took one in
  the ECO and another in the shift hold ECO and became the latest sinks.
  Read with the flow's own latency procedure on the final database, the
  spread is 0.707 ns with the slow corner's scaled extraction and 0.663 ns
  with the nominal one, from ``seconds[38]`` to ``read_issued`` in both;
  the ECO's own latency report, before the slew mends, read 0.422 ns. The
  mends should split or resize where a pin has no latency to spare, and the
  clock ECO's window should be set after them.
- Power ratios: see section 3 and ``release3-power.rst``.
- The tool row of routing.

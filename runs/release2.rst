===================================
release2: the release run of 1.1
===================================

``release2`` is ``make THREADS=6 gds`` from a clean clone of commit
0c9c2aa with an empty ``build/`` (synthesis, floorplan, placement, scan, the
clock tree, shift-mode repair, routing, the ECO, the shift hold ECO, the
final stage and the GDS with seal ring and fill), then a checkout of commit
45d8a95 in the same folder, which changed only ``signoff/pending``, and
``make THREADS=6 signoff``: no stage ran again (every stamp held), then
``signoff run`` with ``--record``, then every project check (``make -k
checks``). Every figure in this record comes from ``release2`` unless
another run is named. The changes since ``release1`` and the runs that
called for them are in ``flow9.rst``.

``release2`` built the same netlist as ``flow10`` (the final Verilog files
have the same MD5 sum, 808786ac...) and the same stage figures; only the
ECO's run time differed (586 s against 517 s).

1 Stages
========

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
scan                    -0.251    -2.806     --        32,498       595,824
clock tree              +0.225    0.000      +0.080    39,827       713,763
global route, before    -1.056    -15.49     -0.071    39,846       718,417
global route, repaired  +0.008    0.000      +0.068    41,984       751,555
routed, extracted       -0.874    -9.168     +0.026    42,052       751,925
ECO                     -0.103    -0.103     +0.051    42,120       754,720
shift hold ECO          +0.197    0.000      +0.052    42,124       754,823
======================  ========  =========  ========  ===========  ===========

Each row is the flow's own report at the slow corner (hold at the fast
one), with the parasitics that sign-off reads (``flow/parasitics.tcl``).
The ECO's worst path is the tx_data[0] output, timed with both corners
loaded; the core_clk registers ended at +0.118 ns. The shift hold ECO's row
is under the shift constraints.

2 Sign-off
==========

``signoff run --record`` (signoff 1.6d, ``build/signoff/otsego_chip``) ended
in SIGNOFF OPEN with 27 checks passing and routing and clocks open on their
pending rows; its figures are ``runs/signoff.csv``.

=========================  =======================================================
Item                       release2
=========================  =======================================================
setup, func and mbist      +0.117 ns slow, +1.938 ns typical, +2.672 ns fast
hold, func and mbist       +0.106 ns slow, +0.083 ns typical, +0.052 ns fast
shift                      setup +0.197 ns slow; hold +0.106 ns slow,
                           +0.052 ns fast
electrical                 no slew, capacitance or fanout miss (28 of 28 items)
port skew                  core_clk 0.211 ns, ts_clk 0.878 ns (limit 1.111),
                           jtag_tck 0.392 ns; scan_clk 1.573 ns (limit 1.2):
                           ``u_core.in_valid`` at 1.309 ns against a mean of
                           2.882 ns, 11 of 32 port registers over
clock-pin slew, typical    180.5 ps on 23 of 5,530 pins (limit 150),
                           ``u_core.u_fb_index.head[4]`` the worst
clock latency, skew        2.936 ns mean latency; sign-off's clock_skew_ns
                           figure 1.918 ns over every clock pin of every clock
IR                         VDD 0.051% (0.609 mV), VSS 0.045% (0.537 mV)
power (sign-off workload)  14.19 mW, 10.56 mW of it in the pads
routing                    the tool row only: 44 port pins on TopMetal2
DRC, LVS, antenna, equiv,  pass; memory BIST on all 12 macros passes in the
rtl, gatesim, crossings,   simulation of the final netlist (gatesim, 24 of 24)
bench, coverage, mutants
goals                      die area 7,182,400 um2 (limit 7,210,000)
wire length                2.760 m (release1 3.112 m)
=========================  =======================================================

The ``equiv`` check notes that 2 of 19,846 compare points rest on 20,000
random cycles rather than a proof, and that the scan outputs are not
compared.

3 Project checks
================

``make -k checks`` ran on ``release2``'s final files after its sign-off.
``checks/idle_sinks.py`` was then run by hand on the power check's idle list
with the final netlist, since ``make -k`` skips it after the power check
fails; ``make power-table`` and ``make ir-handoff`` ran by hand too
(``release2-power.rst``, ``release2-ir125-vdd.png`` and ``-vss.png``; the
sign-off IR maps are ``release2-ir-vdd.png`` and ``-vss.png``).

=======================  =====================================================  ======
Check                    release2                                               Result
=======================  =====================================================  ======
scan_shift               2,785 bits through each chain, 0 errors, after         pass
                         2,721 and 2,719 rising-edge cycles
reset_xcheck             22 output bits known in all 5,000 cycles               pass
clock_tree               insertion 3.040 ns, skew 0.499 ns over 5,061 sinks;    pass
                         earliest 2.541 ns (``core_tx_p1``), divider 2.753 ns
                         on the falling edge; it reads no clock-pin slew
                         limit, since the SDC sets no clock-path transition
gated_flops              99.5%, 5,502 of 5,529                                  pass
memory enables           none of the 12 macros high in 109,673 idle cycles      pass
power_ratios             idle 46.6%, partial 63.8% of 2.90 mW (slow); 45.9%     fail
                         and 63.3% at typical
idle_sinks               290 of 290 clock pins running in idle with a reason    pass
ir_map                   VDD 0.61 mV (0.05%), VSS 0.54 mV (0.04%) on the        pass
                         sign-off's IR run
ir_handoff               1.25 times full load (3.68 mW) from the four VDD and   pass
                         four VSS pads: VDD 4.51 mV (0.42%), VSS 2.53 mV
                         (0.23%) of 1.08 V, worst near (1673, 1841) um
utilization              start 56.3%, final 60.5%                               pass
tm2_spacing              closest 5.00 um, no pair under                         pass
p1_latency               worst 4 core cycles (RTL)                              pass
status_outputs           all six straight from a flip-flop                      pass
=======================  =====================================================  ======

Of the 1,353 uW of standard-cell power in idle at the slow corner, the
always-open branch behind ``u_cg_free`` drew 549 uW, the ungated core_clk
network 126 uW, the ts_clk network 38 uW and the delay cells of the balance
241 uW (``release2-power.rst``); release1 had 644, 156 and 329 uW of 1,623.
The power check reads the flow's nominal SPEF at both corners, without the
1.12 scaling at the slow corner.

``make views`` then built the hand-off views of ``release2`` and read each
back (``checks/check_views``): "PASS check_views: 10 views read back, 3
corners by 3 modes in OpenSTA". ``make pinout`` wrote ``doc/pinout.rst``
from its database; only the run name in its header changed, the pads being
where ``release1`` had them.

4 Still open
============

- Clock-pin slew: the 1x gate ``sg13g2_slgcp_1`` drives 8 registers over
  72 um of spread and 109 um of wire (``_40687_`` in ``flow10``). Run
  ``flow11`` tried gates of more than 4 registers held within 50 um; see
  ``flow9.rst``.
- scan_clk port skew: in shift mode the ts registers see scan_clk through
  the ts clock multiplexer at the ts tree's latency, about 1.6 ns before the
  core registers. Not attempted in this release.
- Power ratios: see section 3.
- The tool row of routing.

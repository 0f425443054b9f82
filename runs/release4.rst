================================
release4: the release run of 1.3
================================

``release4`` is the layout of run ``eco-window`` (``flow14.rst``), signed
off. Its folder began as a copy of run ``release3``'s, which was ``make
THREADS=6 gds`` from a clean clone of commit 4e758f3 with an empty
``build/``. At commit 18ded81, which changed only the ECO stages' scripts
(``flow/eco.tcl``, ``flow/eco_route.tcl``, ``flow/eco_shift.tcl``), ``make
THREADS=6 gds`` ran the ECO, the shift hold ECO, the final stage and the
GDS again and no earlier stage: every earlier stamp held, since no earlier
stage reads those files (the shift hold ECO ran a second time after its
script's last change, on the same ECO database). At commit f53392c, which
changed only ``signoff/pending``, ``make THREADS=6 signoff`` ran no stage
again, then ``signoff run`` with ``--record``, then every project check
(``make -k checks``). A clean clone of commit f53392c with an empty
``build/`` (run ``repeat-release4``) wrote the same final DEF and netlist
byte for byte (section 4). Every figure
in this record comes from ``release4`` unless another run is named.

1 Stages
========

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
routed, extracted       -0.976    -8.638     +0.034    37,694       687,048
clock-pin slew round    -0.962    -9.303     +0.003    38,274       699,005
ECO                     -0.323    -2.077     -0.005    38,431       702,919
shift hold ECO          +0.290    0.000      +0.047    38,481       703,757
======================  ========  =========  ========  ===========  ===========

The stages up to routing are ``release3``'s (``release3.rst``). Each row
is the flow's own report at the slow corner (hold at the fast one), with
the parasitics that sign-off reads. The ECO's worst setup path is the
tx_data[0] output, timed with both corners loaded, and its worst hold
path a scan path, timed with scan_en free; sign-off times the first one
corner at a time and the second only in shift mode. The shift hold ECO's
row is under the shift constraints.

The ECO first mended clock-pin slew: 307 bank gates split and 4 buffers,
882 new or moved cells, routed and extracted (the clock-pin slew round).
On that extraction the core_clk sinks spread from 2.854 to 3.570 ns
(clock source to pin, scaled slow extraction), and the window's early
rounds put 34 cells in front of the sinks more than 0.55 ns under the
latest. 22 buffers then mended the pins still over the slew limit on the
new routes, each where the window had room. The shift hold ECO put three
delay cells in front of the ts-side reset synchronizer's two registers,
which lay 1.36 ns under the scan_clk median of 3.204 ns, and found no
clock net over the slew limit.

2 Sign-off
==========

``signoff run --record`` (signoff 1.6d, ``build/signoff/otsego_chip``) ended
in SIGNOFF OPEN with 28 checks passing and routing open on its ``tool:``
row; its figures are ``runs/signoff.csv``. The run took about 52 minutes.

=========================  =======================================================
Item                       release4
=========================  =======================================================
setup, func and mbist      +0.257 ns slow, +1.908 ns typical, +2.652 ns fast
hold, func and mbist       +0.138 ns slow, +0.093 ns typical, +0.047 ns fast
shift                      setup +0.290 ns slow; hold +0.138 ns slow, +0.047 ns
                           fast
electrical                 no slew, capacitance or fanout miss (28 of 28 items)
port skew                  core_clk 0.159 ns, ts_clk 0.022 ns (limit 1.111),
                           jtag_tck 0.394 ns; scan_clk 0.518 ns (limit 1.2),
                           ``u_core.in_data[1]`` at 2.483 ns against a mean of
                           3.001 ns (``release3``: 1.138 ns, the ts-side reset
                           synchronizer)
clock-pin slew, typical    114.8 ps at worst (``u_fb_ctrl.write_data[1]``), no
                           pin of 5,530 over 150 ps (``release3``: 138.0 ps)
IR                         VDD 0.044% (0.523 mV), VSS 0.045% (0.542 mV)
power (sign-off workload)  14.02 mW
routing                    the tool row only: 44 port pins on TopMetal2
DRC, LVS, antenna, equiv,  pass; memory BIST on all 12 macros passes in the
rtl, gatesim, crossings,   simulation of the final netlist (gatesim, 24 of 24);
bench, coverage, mutants   equiv proved all 5,562 registers' next states
goals                      die area 7,182,400 um2 (limit 7,210,000)
wire length                2.697 m (``release3`` 2.699 m)
=========================  =======================================================

3 Project checks
================

``make -k checks`` ran on ``release4``'s final files after its sign-off,
about 23 minutes. ``checks/idle_sinks.py`` was then run by hand on the
power check's idle list with the final netlist, since ``make -k`` skips it
after the power check fails; ``make power-table`` and ``make ir-handoff``
ran by hand too (``release4-power.rst``, ``release4-ir125-vdd.png`` and
``-vss.png``; the sign-off IR maps are ``release4-ir-vdd.png`` and
``-vss.png``). The clock check judged insertion and skew in the func mode
at the slow corner; it found no ``set_max_transition -clock_path`` in the
SDC of any mode, so it judged no clock-pin slew, and sign-off's clocks
check is the one that did (section 2).

=======================  =====================================================  ======
Check                    release4                                               Result
=======================  =====================================================  ======
scan_shift               2,785 bits through each chain, 0 errors, after         pass
                         2,721 and 2,719 rising-edge cycles
reset_xcheck             22 output bits known in all 5,000 cycles               pass
clock_tree               insertion 3.203 ns (bank 6 ``rd_data[48]``), skew      pass
                         0.570 ns over 5,061 sinks, earliest 2.633 ns
                         (``u_scheduler.remaining[3]``); divider 2.758 ns on
                         the falling edge
gated_flops              99.5%, 5,502 of 5,529                                  pass
memory enables           none of the 12 macros high in 109,673 idle cycles      pass
power_ratios             idle 47.1%, partial 64.0% of 2.84 mW (slow); 46.4%     fail
                         and 63.5% at typical
idle_sinks               308 of 308 clock pins running in idle with a reason    pass
ir_map                   VDD 0.52 mV (0.04%), VSS 0.54 mV (0.05%) on the        pass
                         sign-off's IR run
ir_handoff               1.25 times full load (3.60 mW) from the four VDD and   pass
                         four VSS pads: VDD 3.27 mV (0.30%), VSS 2.87 mV
                         (0.27%) of 1.08 V, worst near (1595, 1615) um
utilization              start 56.3%, final 59.2%                               pass
tm2_spacing              closest 5.00 um, no pair under                         pass
p1_latency               worst 4 core cycles (RTL)                              pass
status_outputs           all six straight from a flip-flop                      pass
=======================  =====================================================  ======

Of the 1,339 uW of standard-cell power in idle at the slow corner, the
always-open branch behind ``u_cg_free`` drew 631 uW, the ungated core_clk
network 130 uW, the ts_clk and jtag_tck networks 55 uW and the delay cells
of the balance 134 uW (``release4-power.rst``): the ECO changed them by a
few uW from ``release3``. Run ``flow14`` (``flow14.rst``) is the fourth
attempt on the ratios.

``make views`` built the hand-off views of ``release4`` and read each back
(``checks/check_views``): "PASS check_views: 10 views read back, 3 corners by 3
modes in OpenSTA". ``make pinout`` wrote
``doc/pinout.rst`` from its database; only the run name in its
header changed.

4 Still open
============

- Power ratios: see section 3, ``release4-power.rst`` and ``flow14.rst``.
- The tool row of routing.

Weaknesses found and left:

- The skew passes with 30 ps to spare. The ECO draws its window of 0.55
  ns on the slow corner's scaled extraction from the clock source, and the
  project's check reads the nominal extraction from the pad; the two
  differ by a few tens of ps in spread.
- The project's clock check found no clock-path slew limit in the SDC of
  any mode, so it judged no clock-pin slew; sign-off's clocks check judged
  it (114.8 ps, limit 150 ps).
- The guarded slew mend counts 0.25 ns for a buffer where it is asked to
  stand; in run ``flow14`` legalization put one 90 um from its pins, which
  then became the latest sinks by 0.13 ns (skew 0.638 ns). The shift hold
  ECO judges its mends on scan_clk's window, not core_clk's; in
  ``release4`` it mended no clock net.
- A clock pin over 0.18 ns of slew at the slow corner with no latency to
  spare is left and reported (none in ``release4``; one at 0.182 ns in
  ``flow14``'s ECO).
- The breadth-first net walk is written three times: ``clock_pads`` and
  ``pad_registers`` in ``flow/cts.tcl`` and ``reset_registers`` in
  ``flow/eco_shift.tcl`` (``duplicates``). A shared procedure would change
  the inputs of the released layout's stages, so they were left.
- The release folder was built across commits; the stamps of every stage
  held (section 1). A clean clone of commit f53392c with an empty
  ``build/``, ``make THREADS=6 gds`` (run ``repeat-release4``, not signed
  off), wrote the same scan, clock-stage, routed and ECO databases, and the
  same final DEF and netlist, byte for byte, as ``release4``; its final
  SPEF differs only in its date line.

================================
release5: the release run of 1.4
================================

``release5`` is ``make THREADS=6 signoff`` from a clean clone of commit
3cd1e38 with an empty ``build/``: synthesis, every back-end stage, the GDS,
``signoff run --record`` and every project check (``make -k checks``), in
one folder. A second clean clone of the same commit at a longer path
(run ``repeat-release5``, ``make THREADS=6 gds``, not signed off) wrote the
same databases of every stage and the same final DEF and netlist byte for
byte (section 4). Every figure in this record comes from ``release5``
unless another run is named.

Against release 1.3 (run ``release4``), the commits since change no design
rule of the flow: the clock stage and the shift stage take the ts input
registers and the reset buffers in the order of their names (section 4),
the stages share one session prologue and one net walk, and the project's
clock check judges clock-pin slew in every mode. The layout differs from
``release4``'s in the names and order of the ts delay chains, and so in
its routing.

1 Stages
========

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
clock tree              +0.236    0.000      +0.080    37,135       674,979
global route            -0.635    -15.05     -0.083    37,148       679,535
routed, extracted       -0.921    -7.696     +0.032    37,699       687,075
ECO                     -0.333    -2.204     +0.005    38,435       702,915
shift hold ECO          +0.299    0.000      +0.048    38,473       703,528
======================  ========  =========  ========  ===========  ===========

Each row is the flow's own report at the slow corner (hold at the fast
one), with the parasitics that sign-off reads. The ECO's worst setup path
is the tx_data[0] output, timed with both corners loaded, which sign-off
times one corner at a time and passes; the shift hold ECO's row is under
the shift constraints.

The ECO first mended clock-pin slew: 307 bank gates split and 4 buffers,
881 new or moved cells, routed and extracted. On that extraction the
core_clk sinks spread from 2.853 to 3.568 ns (clock source to pin, scaled
slow extraction); the window's early rounds put 33 cells in front of the
sinks more than 0.55 ns under the latest, and 21 buffers then mended the
pins still over the slew limit, each where the window had room, none left.
The shift hold ECO put three delay cells in front of the ts-side reset
synchronizer's two registers and found no clock net over the slew limit.

2 Sign-off
==========

``signoff run --record`` (signoff 1.6d, ``build/signoff/otsego_chip``) ended
in SIGNOFF OPEN with 28 checks passing and routing open on its ``tool:``
row; its figures are ``runs/signoff.csv``. The run took about 48 minutes.

=========================  =======================================================
Item                       release5
=========================  =======================================================
setup, func and mbist      +0.148 ns slow, +1.910 ns typical, +2.652 ns fast
                           (``release4``: +0.257 ns slow)
hold, func and mbist       +0.157 ns slow, +0.097 ns typical, +0.048 ns fast
shift                      setup +0.299 ns slow; hold +0.157 ns slow, +0.048 ns
                           fast
electrical                 no slew, capacitance or fanout miss (28 of 28 items)
port skew                  core_clk 0.168 ns, ts_clk 0.025 ns (limit 1.111),
                           jtag_tck 0.396 ns; scan_clk 0.522 ns (limit 1.2),
                           ``u_core.in_data[1]`` at 2.479 ns against a mean of
                           3.001 ns
clock-pin slew, typical    116.2 ps at worst (``u_fb_ctrl.write_data[1]``), no
                           pin of 5,530 over 150 ps
IR                         VDD 0.044% (0.523 mV), VSS 0.045% (0.541 mV)
power (sign-off workload)  14.02 mW
routing                    the tool row only: 44 port pins on TopMetal2
DRC, LVS, antenna, equiv,  pass; memory BIST on all 12 macros passes in the
rtl, gatesim, crossings,   simulation of the final netlist (gatesim, 24 of 24);
bench, coverage, mutants   equiv proved all 5,562 registers' next states;
                           mutants 96.7% (all) and 95.0% (control), coverage
                           96.6% of lines and 95.0% of branches
goals                      die area 7,182,400 um2 (limit 7,210,000)
wire length                2.696 m (``release4`` 2.697 m)
=========================  =======================================================

The worst setup path is ``g_bank[4]``'s memory enable into ``fb_gate_open``,
the frame buffer unit gate's enable flip-flop at the gate cluster.

3 Project checks
================

``make -k checks`` ran on ``release5``'s final files after its sign-off.
``checks/idle_sinks.py`` was then run by hand on the power check's idle list
with the final netlist, since ``make -k`` skips it after the power check
fails; ``make power-table``, ``make power-floor`` and ``make ir-handoff``
ran by hand too (``release5-power.rst``, ``release5-ir125-vdd.png`` and
``-vss.png``; the sign-off IR maps are ``release5-ir-vdd.png`` and
``-vss.png``). The clock check now judges clock-pin slew in each of the
three modes at the typical corner, against the specification's 150 ps, and
reports it at the slow and fast corners.

=======================  =====================================================  ======
Check                    release5                                               Result
=======================  =====================================================  ======
scan_shift               2,785 bits through each chain, 0 errors, after         pass
                         2,721 and 2,719 rising-edge cycles
reset_xcheck             22 output bits known in all 5,000 cycles               pass
clock_tree               insertion 3.194 ns (``core_st_tb_lock``), skew 0.550   pass
                         ns over 5,061 sinks, earliest 2.644 ns
                         (``u_scheduler.remaining[3]``); divider 2.750 ns on
                         the falling edge
clock_tree, clock-pin    func, shift and mbist modes at typical: 0.116 ns at    pass
slew                     worst (``u_fb_ctrl.write_data[0]``), none of 5,556
                         register and macro clock pins over 0.150 ns;
                         reported at slow 0.173 ns and at fast 0.078 ns
gated_flops              99.5%, 5,502 of 5,529                                  pass
memory enables           none of the 12 macros high in 109,673 idle cycles      pass
power_ratios             idle 47.2%, partial 64.0% of 2.84 mW (slow); 46.4%     fail
                         and 63.5% at typical
idle_sinks               308 of 308 clock pins running in idle with a reason    pass
                         (the same pins as ``release4``)
ir_map                   VDD 0.52 mV (0.04%), VSS 0.54 mV (0.05%) on the        pass
                         sign-off's IR run
ir_handoff               1.25 times full load (3.60 mW) from the four VDD and   pass
                         four VSS pads: VDD 3.27 mV (0.30%) at (1594.5,
                         1614.5) um, VSS 2.87 mV (0.27%) at (1217.0, 1618.0)
                         um, of 1.08 V
utilization              start 56.3%, final 59.2%                               pass
tm2_spacing              closest 5.00 um, no pair under                         pass
p1_latency               worst 4 core cycles (RTL)                              pass
status_outputs           all six straight from a flip-flop                      pass
=======================  =====================================================  ======

Of the 1,339 uW of standard-cell power in idle at the slow corner, the
always-open branch behind ``u_cg_free`` drew 632 uW, the ungated core_clk
network 130 uW, the ts_clk and jtag_tck networks 55 uW and the delay cells
of the balance 134 uW (``release5-power.rst``), within 1 uW of
``release4``'s.

The floor report (``make power-floor``, ``checks/power_floor.py``) sums the
standard cells that the clock plan runs in every idle cycle whatever the
layout:

==================================================  ======  ========
Idle, every cycle (slow corner)                      Cells   uW
==================================================  ======  ========
core_clk root and trunk, ts clock multiplexer           10     137.3
level 1 gate cells                                       9      16.1
ts_clk and jtag_tck clock roots and their gates        223      66.2
level 1 gate enable flip-flops                           9      33.1
phase counter, tick and tx_clk phase register            6      40.2
tx_clk divider                                           1      12.1
leakage of every other standard cell                38,215      41.9
floor                                                          347.0
==================================================  ======  ========

That floor is 12.2% of full load. The idle limit of 15% leaves 79 uW above
it for the always-open branch, the registers that it clocks and all data
activity, which drew 992 uW here; in run ``flow14``, the fourth attempt,
the floor was 349 uW, 14.0% of its 2.48 mW of full load, and the rest
596 uW, where the limit leaves 23 uW. At the floor, the work that partial
load adds over idle here (478 uW, against 1,499 uW at full load) gives
44.7%, over the partial limit of 40%.

``make views`` built the hand-off views of ``release5`` and read each back
(``checks/check_views``): "PASS check_views: 10 views read back, 3 corners by 3
modes in OpenSTA". ``make pinout`` wrote
``doc/pinout.rst`` from its database; only the run name in its header
changed.

4 Repeatability
===============

Up to release 1.3, the clock stage sorted the ts input registers by their
database handles, whose text holds the object's address, and the shift
stage walked the reset buffers in the same way. The address moves with the
process's memory layout, which the checkout's path was enough to change. A
clean clone of commit 5f629fa at another path (run ``release5-pre``,
stopped in its ECO) routed to -0.973 ns where ``release4``'s folder had
-0.976 ns from the same scan database, and two clock stage runs on that
scan database from checkouts at paths of different lengths (run
``order-check``) named the ts delay chains in different orders: the same
cells at the same places, under other names, which the router then took in
another order. Earlier repeats (``repeat-flow14``, ``repeat-release4``)
had matched byte for byte from checkouts at paths of the same length.

From commit 3cd1e38 the stages take those registers and buffers in the
order of their names. Two clock stage runs from checkouts at paths of
different lengths then wrote the same database byte for byte, and run
``repeat-release5`` (a clean clone whose path is 26 characters longer than
``release5``'s) wrote the same floorplan, power
grid, placed, scan, clock, shift, routed, ECO, shift hold ECO and final
databases and the same final DEF and netlist; its SPEF differs only in the
date line.

5 Still open
============

- Power ratios: section 3, ``release5-power.rst``, ``flow14.rst`` and the
  row in ``signoff/pending``.
- The tool row of routing, run again on signoff 1.6d on ``release4``'s
  database (run ``retry-routing-2``) and in ``release5``, with the same
  result.

Weaknesses found and left:

- The skew passes with 50 ps to spare (``release4``: 30 ps). The ECO draws
  its window of 0.55 ns on the slow corner's scaled extraction from the
  clock source, and the project's check reads the nominal extraction from
  the pad.
- The project's clock check reads its own extraction of the database. A
  routed net whose wire no longer starts on its driver's pin (RCX-0114) is
  extracted without wire and reads fast; the check does not find such nets
  itself, and sign-off's routing check finds wires that miss their pins
  (``own-checks.rst``).
- At typical, the worst slew at any clock network pin inside the pad ring
  is 0.288 ns, at the input of a slew-mend buffer of the ECO
  (``eco_clock_slew*``), which no limit judges; every register and macro
  clock pin is at 116 ps or less.
- The twelve copies of the tx phase gate under ``u_cg_tx`` draw 43 uW in
  idle with their clock stopped: their enable, the divider's next state,
  toggles in every cycle into the gates' open latches, and its repair
  buffers across the die draw about 40 uW more. Holding that enable when
  the tx unit gate is closed is an RTL change that no run has tried.
- The guarded slew mend counts 0.25 ns for a buffer where it is asked to
  stand; in run ``flow14`` legalization put one 90 um from its pins, which
  then became the latest sinks by 0.13 ns.
- The flow's ECO and final reports time the tx_data outputs with both
  corners loaded and read them 0.33 ns short; sign-off, one corner at a
  time, passes them.

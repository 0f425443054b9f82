==========================================
lock-window: bounds of the 1PPS window
==========================================

The testbench did not test the bounds of the 1PPS acceptance window. An
edge is good when the magnitude of its error e is ``LOCK_WINDOW`` or less
(Otsego-T2MI interface, section 6.2). A copy of ``timebase.sv`` whose
late-half compare took ``>`` for ``>=``, so that an edge at exactly
e = -``LOCK_WINDOW`` was bad, passed every run of the bench, because no run
placed an edge on a bound. No RTL was changed.

1 Episode
=========

The directed run has a new episode, lock window. It writes
``SUBSEC_STEP`` 1, ``LOCK_WINDOW`` 8 and ``SECONDS_LOAD_LO`` 16 in one TS
packet and ``SUBSEC_WRAP`` 40 in the next, after the first 1PPS edge has
realigned ``subsec`` below 8. A realign at the tick of period p gives
``subsec`` s at the tick of period p + 1 + s, so each edge rises in
cycle 13p + 2 of the period p whose tick must see a given error, and is
applied at that tick. The edges are given below.

==================  ========  ==========  =========  =====  =========================
Edge                Period    Tick        subsec     e      Expected
==================  ========  ==========  =========  =====  =========================
first               51        675         51 or up   bad    realign, load second 16
three good          59-75     779-987     7          +7     lock at the third
late, one past      107       1403        31         -9     lock dropped, realign
three good          115-131   1507-1715   7          +7     lock again
early bound         140       1832        8          +8     lock kept
late bound          164       2144        32         -8     lock kept, no realign
early, one past     181       2365        9          +9     lock dropped
==================  ========  ==========  =========  =====  =========================

``st_tb_lock`` is read in every core cycle, keeping its state through
each applied tick and showing a change from 13 cycles after it up to the
next edge. The interface gives no latency from the tick to the status pin,
so the 12 cycles after a tick that changes the lock are not read. A
timestamp for second 18, subsec 4, completed after the late-bound edge,
must give P1 in period 176, where time that had not been realigned reaches
it. A realign there would have moved time 7 units ahead and P1 to
period 169. The episode adds 2,412 core cycles to the directed run.

2 Faulty copies
===============

Each copy below changed one compare of ``timebase.sv`` and ran the bench
on the RTL (``signoff run --only lock,design,bench``, signoff 1.6d). The
first row ran with the testbench of 72ee452 and the others with the one of
d6cbe6e.

===================================  ==========  ========================================
Copy                                 Bench       First message of the directed run
===================================  ==========  ========================================
late half ``>`` for ``>=``,          17 of 17    (none, the fault passed)
testbench of 72ee452
late half ``>`` for ``>=``           16 of 17    ``st_tb_lock 0 in cycle 2146 after the
                                                 edge at e = -8 applied in cycle 2144;
                                                 expected 1``, then P1 first high in
                                                 cycle 2202, outside period 176
early half ``<`` for ``<=``          16 of 17    ``st_tb_lock 0 in cycle 1834 after the
                                                 edge at e = +8 applied in cycle 1832;
                                                 expected 1``
late half one unit too wide          16 of 17    ``st_tb_lock 1 in cycle 1416 after the
                                                 edge at e = -9 applied in cycle 1403;
                                                 expected 0``
early half one unit too wide         16 of 17    ``st_tb_lock 1 in cycle 2378 after the
                                                 edge at e = +9 applied in cycle 2365;
                                                 expected 0``
none (d6cbe6e)                       17 of 17    (pass)
===================================  ==========  ========================================

In each failing copy only the directed run failed, and in it only this
episode.

3 Sign-off
==========

Run ``repeat-rel8`` is a clean clone of 72ee452 (release 1.7, the RTL of
``release8``) on a new machine with an empty ``build/``, built by ``make
THREADS=6 gds`` in 106 minutes (41 in ``release8``, here with bench runs
beside it), then moved to d6cbe6e (this testbench, no input of any stage)
for ``make THREADS=6 signoff``, which found every stage up to date. The
flow's stage reports read as ``release8``'s (clock tree -0.201 ns with
hold +0.035 ns, shift hold ECO +0.293 ns with hold +0.045 ns, 39,290
standard cells, 711,561 um2), and ``signoff run --record`` wrote the same
15 figures to ``runs/signoff.csv`` as ``release8``, so the file did not
change.

The sign-off results are given below.

===========================  ================================================
Item                         repeat-rel8
===========================  ================================================
verdict                      SIGNOFF OPEN, 28 passed, routing open on its
                             ``tool:`` row (tried again, same result)
setup, func (slow)           +0.472 ns
hold (slow / typical /       +0.129 / +0.086 / +0.045 ns
fast)
shift output setup at        +0.293 ns
``tx_clk``
bench                        17 of 17, the directed run with this episode
gatesim                      24 of 24, the final netlist with this episode
mutants (all / control)      96.7% / 95.0%, the same two survivors
coverage (lines / branches)  97.3% / 95.7% (``release8`` 97.2% / 95.6%)
port skew, clock-pin slew,   0.475 ns, 115.6 ps, 0.043%
IR
===========================  ================================================

The bench's simulations took 46.5 s in all, against 19.9 s in
``release8``, because a CI run on the same machine ran beside them, and
sign-off took 89 minutes.

The project's checks in ``make signoff`` passed except the power ratios,
which read idle 47.1% and partial 63.9% of 2.84 mW, as in ``release8``
(pending). tm2_spacing, ir_map, utilization, scan_shift, reset_xcheck,
clock_tree (3.368 ns, 0.567 ns), gated_flops, memory enables and
status_outputs passed. The power table, power floor, hand-off IR, views and
pinout were not run again.

4 Not checked
=============

The window's bounds are tested only while locked, and the unlocked edges
sit at e = +7. The half-wrap split point is not probed, and the edges rise in
mid-period, so the c + 3 detect of interface section 6.2 is not timed to
the cycle. The episode's P1 check also rests on the seconds load at the
first edge and the increment at the realign of the e = -9 edge.

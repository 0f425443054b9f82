================================
release7: the release run of 1.6
================================

``release7`` is the layout of release 1.6. Its folder started as a copy of
``release6``'s build folder, whose stages up to routing have the same
inputs at this commit, so their stamps held. At commit 27765e9 ``make
THREADS=6 gds`` reran the ECO, the shift hold ECO, the final stage and the
GDS, and ``signoff run --record`` and the project's checks ran on those
files. A clean clone of 27765e9 at a longer path (run ``repeat-rel7``,
``make THREADS=6 gds`` with an empty ``build/``) was built beside it for
the repeat (section 6). Every figure in this record comes from
``release7`` unless another run is named.

1 Clock latency window
======================

``release6`` missed the project's clock check, with insertion 3.580 ns and
skew 0.690 ns over 5,082 sinks (``release5`` 3.194 ns and 0.550 ns). Its
ECO had drawn the window on its own reading and ended at a spread of
0.548 ns, but that reading was taken before its new cells were routed.
The latencies of ``release6``'s ECO database, read again on its extraction
(run ``window-trial``), put 12 capture and address registers of bank 0
above the window, and bank 0 and 1's registers 0.34 ns later than the ECO
had read them:

.. code-block:: text

   clkbuf_5_1_0_u_core.fb_clk/X (sg13g2_buf_8)   8  0.357  0.259  0.260   2.327
   clock_eco15608/A (sg13g2_buf_1)                      0.475  0.213   2.540
   clock_eco15608/X (sg13g2_buf_1)               1  0.003  0.053  0.239   2.779
   ...
   clock_eco15626/X (sg13g2_dlygate4sd3_1)       1  0.003  0.058  0.535
   clock_eco15583/X (sg13g2_buf_1)               1  0.007  0.058  0.116
   _41595__part3_copy313/GCLK (sg13g2_slgcp_1)   4  0.019  0.135  0.207

The register ``g_bank[0].u_ram.rd_data[24]`` had collected three early
cells over the ECO's three rounds, a 1x buffer, another 1x buffer at the
end of a 0.357 pF net (0.239 ns with its 0.475 ns input slew) and a delay
cell, each round reading the latencies before any of them was routed. The
rounds also had only two sizes,
a 1x buffer of about 0.15 ns and a delay cell of about 0.7 ns, so a
shortfall of 0.19 ns got the delay cell and landed at the top of the
window.

The ECO now takes the fastest of a 1x buffer and the kit's three delay
cells (about 0.15, 0.26, 0.34 and 0.62 ns at the slow corner) that covers a
shortfall, and once the ECO is routed and extracted it reads the window
again from the clock pad pin. Each sink above the top has the nearest delay
cell in its path made faster by the least step that brings it under, where
no sink of that cell falls under the earliest, and the changed cells are
routed again. A resized cell that stays put now loses its wires in every
ECO pass, as the shift hold ECO already did. On ``release6``'s ECO database
the reading step alone made 9 delay cells smaller and took the latest sink
from 3.979 to 3.808 ns from the clock source (``window-trial``, before
routing).

In ``release7`` the early rounds added 25, 14 and 1 cells (``release6``
33, 18 and 5). After routing the window read 3.263 to 3.803 ns from the
clock source, a spread of 0.540 ns, and no sink above the top had a delay
cell in its path, so the reading step changed nothing and its second
routing pass did not run.

The figures before and after are given below, from the project's clock
check (nominal extraction, from the pad) on the final database.

========================  ==========================  ==========================
Figure                    release6                    release7
========================  ==========================  ==========================
insertion delay           3.580 ns, fail              3.406 ns, pass
                          (``g_bank[0]`` capture)     (``g_bank[6].u_ram.ren``)
skew                      0.690 ns, fail              0.521 ns, pass
earliest sink             2.890 ns                    2.885 ns
tx_clk divider (falling)  3.025 ns                    3.039 ns
ECO's routed reading      not read                    3.263 to 3.803 ns
early cells               56                          40
========================  ==========================  ==========================

2 Stages
========

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
routed, extracted       -0.900    -5.492     -0.008    38,565       695,650
ECO                     -0.424    -2.537     +0.021    39,310       711,178
shift hold ECO          +0.056    0.000      +0.050    39,343       711,769
======================  ========  =========  ========  ===========  ===========

The routed row is ``release6``'s, whose database this run took. Each row is
the flow's own report at the slow corner (hold at the fast one). The ECO's
worst setup path is the tx_data[0] output, timed with both corners loaded,
which sign-off times one corner at a time and passes. The shift hold ECO
read the ``tx_clk`` output in shift mode at -0.284 ns before its repair,
+0.171 ns after sizing and one delay cell out, and +0.056 ns routed.

3 Sign-off
==========

``signoff run --record`` (signoff 1.6d, ``build/signoff/otsego_chip``) ended
in SIGNOFF OPEN with 28 checks passing and routing open on its ``tool:``
row; its figures are ``runs/signoff.csv``. The run took about 70 minutes
beside the project's checks and the repeat build.

=========================  =======================================================
Item                       release7
=========================  =======================================================
setup, func and mbist      +0.356 ns slow, +2.020 ns typical, +2.718 ns fast
                           (``release6`` +0.356 ns slow)
hold, func and mbist       +0.085 ns slow, +0.069 ns typical, +0.050 ns fast
shift                      output setup at ``tx_clk`` +0.056 ns slow
                           (``release6`` +0.079 ns); hold +0.085 ns slow,
                           +0.050 ns fast
electrical                 no slew, capacitance or fanout miss (28 of 28 items)
port skew                  core_clk 0.113 ns, ts_clk 0.075 ns (limit 1.111),
                           jtag_tck 0.405 ns; scan_clk 0.532 ns (limit 1.2),
                           ``u_core.in_data[7]`` at 2.697 ns against a mean of
                           3.229 ns
clock-pin slew, typical    113.8 ps at worst (``u_fb_ctrl.bank_addr[7][3]``), no
                           pin of 5,553 over 150 ps
IR                         VDD 0.040% (0.482 mV), VSS 0.044% (0.530 mV), fed at
                           the 4 points of ``power.sources`` on each rail
power (sign-off workload)  14.12 mW
routing                    the tool row only: 44 port pins on TopMetal2; no
                           open, short or rule violation
DRC, LVS, antenna, equiv,  pass; memory BIST on all 12 macros passes in the
rtl, gatesim, crossings,   simulation of the final netlist (gatesim, 24 of 24);
bench, coverage, mutants   mutants 96.7% (all) and 95.0% (control), coverage
                           96.5% of lines and 95.1% of branches
goals                      die area 7,182,400 um2 (limit 7,210,000)
wire length                2.694 m (``release6`` 2.695 m)
=========================  =======================================================

The bench, mutant, coverage and gatesim figures above are those of the
testbench at 27765e9. Two episodes were added to the directed run after it
(section 4), and ``signoff run --only lock,design,bench,mutants,coverage,gatesim``
ran again on that testbench (run ``release7-bench``): bench 17 of 17,
gatesim 24 of 24, mutants 96.7% (all) and 95.0% (control) with the same two
survivors, coverage 97.2% of lines and 95.6% of branches, and 19.7 s of
simulation for the twelve bench runs.

4 Testbench
===========

Two directed episodes were added after the sign-off above, with no change to
RTL or flow.

* L1 cut. Superframes of two T2 frames of 1, 2, 9 and 14 periods, each with
  an FEF part after it, put the FEF start in the P1 block while ``l1_sig``
  still reads the L1 lengths, later in the P1 block, in L1PRE and in
  L1POST. What goes out before the FEF byte must be the P1 block and L1
  byte for byte with no END, the FEF byte must come in the first period of
  its FEF part with IDLE after it, and the next T2 frames must send the
  whole P1 block and L1 again, then their frames GOOD. A ``tx_out`` copy
  whose FEF start neither leaves L1 mode nor cuts ``l1_sig`` fails it with
  8 misses, the first ``T2 frame {0,0} of 1 periods sent 45 bytes of its
  P1 block and L1 and no FEF byte``.
* Short packets. Six T2-MI packets of 3 payload bytes, each followed at once
  by a frame, reach the branch of ``ts_rx`` that writes a packet's last word
  at its first CRC byte. A ``ts_rx`` copy that does not write that word
  fails with 11 misses, and all six frames behind the short packets are
  lost.

The mutant ``l1_sig.sv:303`` (``cut`` stuck at 0) still survives. With the
whole branch removed by hand, all 12 bench runs pass and the directed run's
output log, every byte and status change with its cycle, is identical to
the RTL's: after a cut the scan reads three more L1 words during the FEF
part, which nothing uses, since ``tx_out`` has left its L1 mode and the next
P1 start restarts ``l1_sig``. Sign-off's mutant changes only the logic of
``future_used`` there, which would matter only for an FEF start in the cycle
after a P1 start, and a T2 frame lasts at least one 13-cycle period.

5 Project checks
================

``make -k`` ran the project's checks on the final files beside the sign-off,
``idle_sinks`` by hand after it (``power_ratios`` failing stops its make
target), and ``ir_map``, the power table, the power floor and the hand-off
IR after the sign-off.

=======================  =====================================================  ======
Check                    release7                                               Result
=======================  =====================================================  ======
scan_shift               2,796 bits through each chain, 0 errors, after         pass
                         2,732 and 2,731 rising-edge cycles
reset_xcheck             22 output bits known in all 5,000 cycles               pass
clock_tree               insertion 3.406 ns (``g_bank[6].u_ram.ren``), skew     pass
                         0.521 ns over 5,082 sinks, earliest 2.885 ns
                         (``u_fb_ctrl.bank_addr[5][6]``); divider 3.039 ns on
                         the falling edge
clock_tree, clock-pin    0.114 ns at typical in func, shift and mbist, none of  pass
slew                     5,579 register and macro clock pins over 0.150 ns;
                         reported at slow 0.170 ns and at fast 0.093 ns
gated_flops              99.5%, 5,525 of 5,552                                  pass
memory enables           none of the 12 macros high in 109,671 idle cycles      pass
power_ratios             idle 47.7%, partial 64.5% of 2.93 mW (slow); 47.0%     fail
                         and 64.0% at typical
idle_sinks               310 of 310 clock pins running in idle with a reason    pass
ir_map                   VDD 0.48 mV (0.04%), VSS 0.53 mV (0.04%) on the        pass
                         sign-off's IR run
ir_handoff               1.25 times full load (3.71 mW) fed at the pad ends of  pass
                         the eight core supply pads' stubs: VDD 3.26 mV
                         (0.30%) at (1426.6, 1530.9) um, VSS 3.73 mV (0.35%)
                         at (1635.8, 1912.7) um, of 1.08 V
utilization              start 56.5%, final 59.4%                               pass
tm2_spacing              closest 5.00 um, no pair under                         pass
p1_latency               worst 4 core cycles (RTL)                              pass
status_outputs           all six straight from a flip-flop                      pass
views                    10 views read back, 3 corners by 3 modes in OpenSTA    pass
=======================  =====================================================  ======

The floor that the clock plan runs in every idle cycle is 344 uW, 11.7% of
full load (``make power-floor``), and at that floor partial load would be
44.6%. The clock check's worst slew at a clock-network pin that is not a
register or macro clock pin is 0.516 ns at the slow corner, at the input of
the leaf buffer ``clkbuf_leaf_95_u_core.fb_clk``, reported and not judged.
The sign-off IR maps are ``release7-ir-vdd.png`` and ``-vss.png``, the
hand-off ones ``release7-ir125-vdd.png`` and ``-vss.png``, and the power
table ``release7-power.rst``.

6 Repeat
========

``repeat-rel7`` built a clean clone of 27765e9, at a checkout path
longer than ``release7``'s, with an empty ``build/`` and ``make THREADS=6
gds``, in about 45 minutes. Its synthesized netlist, scan, routed, ECO and
shift hold databases and its final DEF and netlist are byte-identical to
``release7``'s, so the layout that ``release7`` signed off is the one that a
clean checkout builds.

7 Not run or open
=================

* Power ratios (pending row): idle 47.7% and partial 64.5% of 2.93 mW.
* The sign-off routing check's ``tool:`` row, as in every release.
* Two mutants survive, ``l1_sig.sv:303`` (section 4) and ``ts_rx.sv:361``
  (``pointer_left`` never reset, read only while ``pointer_armed``, which
  reset clears).
* The reading step of section 1 changed no cell in this run, so its resize
  and second routing pass have run only as a reading on ``release6``'s ECO
  database (``window-trial``), not in a build.
* The shift-mode ``tx_clk`` output setup margin is 0.056 ns.
* The flow's final report reads the tx_data outputs 0.512 ns short and
  fast hold -2.713 ns with both corners loaded; sign-off, one corner at a
  time, passes both.

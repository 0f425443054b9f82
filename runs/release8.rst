================================
release8: the release run of 1.7
================================

``release8`` is the layout of release 1.7, built from a clean clone of
commit bb77a2a with an empty ``build/`` by ``make THREADS=6 gds``. The
clone was moved to eff0d53 after the GDS (documents and a testbench
episode, no input of any stage), and ``make THREADS=6 signoff`` then found
every stage up to date and ran ``signoff run --record`` and the project's
checks on those files. The power-ratio check failed to build there and was
mended at 769935f (section 5), and the checks that read its files ran
after it. Every figure in this record comes from ``release8``
unless another run is named.

1 Release walk classes
======================

Release 1.6 classed an entry of the running superframe as after the
running T2 frame F whenever its ``frame_idx`` was higher than F's, whatever
``FRAMES_PER_SF`` was. With two T2 frames a superframe, a stray entry
{3, 21} stored between the frames of {3, 0} and {3, 1} stopped the walk
after {3, 0}, so {3, 1} released nothing and its two frames were discarded
as late at the start of superframe 4. An entry {5, 37} stored behind the
frames of superframe 4 held the walk, as it should, until superframe 5
started, and then held it again at {5, 0} and {5, 1}, so none of superframe
5's four frames went out. 6 of the 12 frames stored in time were released.

The after term of ``entry_after`` in ``scheduler.sv`` now also needs the
entry's ``frame_idx`` to be below ``frames_total`` (``FRAMES_PER_SF``, 0
counting as 1). Such an entry is before F, so the walk discards it with
``STATUS.LATE`` when it reaches it. An entry of the next superframe still
holds the walk, at most until that superframe starts. The reference model's
``frame_relation`` takes the superframe's frame count the same way, and two
known-answer tests (the class bounds, and the walk of the case above) fail
on the release 1.6 model and pass on this one. The generated test cases
came out byte-identical. ``make latency-bounds`` passed on the new RTL
with the figures of ``latency-rtl`` (21 runs), among them the entry behind
a frame being sent decided in the cycle after its END in 1,890 of 1,890
cases.

2 Testbench
===========

The directed run has a new episode, frame index bound. It plays the case
above with FRAMES_PER_SF 2, FRAME_LEN 60 and the reset ``PLP_MAP``: frames
for {3, 0} on ``plp_id`` 1 and 2 (14 and 53 bytes), entry {3, 21} on
``plp_id`` 0 (20 bytes), frames for {3, 1} (31 and 63 bytes), all before
superframe 3's timestamp, then during superframe 3 two frames each for
{4, 0} and {4, 1}, entry {5, 37}, and two frames each for {5, 0} and
{5, 1}, with the timestamps of superframes 4 and 5 after them. Each of the
12 frames must go out GOOD in its own T2 frame, the two entries must never
come out, ``st_late`` must be low before superframe 3 and high by the end
of {3, 0}, and the per-context counters must read as below.

The results on the two RTL versions are given below (bench on the RTL,
signoff 1.6d).

==============================  =============================  =============================
Figure                          release 1.6 RTL (dfb087c)      release 1.7 RTL (eff0d53)
==============================  =============================  =============================
frames out GOOD in their frame  6 of 12                        12 of 12
context 0 stored/released/      2/0/1/0                        2/0/2/0
discarded/bad
contexts 1 and 2                6/3/1/0                        6/6/0/0
directed run                    fail, this episode only        pass
bench                           16 of 17 items                 17 of 17 items
==============================  =============================  =============================

On the release 1.6 RTL the first message was ``frame index bound: 6 of the
12 frames stored in time for superframes 3 to 5 did not come out GOOD in
their own T2 frame; the 31-byte plp_id 1 frame of T2 frame {3,1} did not
come out``, followed by the ``st_late`` check at {3, 0} and the counters.

3 Stages
========

Each row is the flow's own report at the slow corner, with hold at the
fast one.

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
clock tree              -0.201    -0.201     +0.035    37,861       682,142
global route            -0.633    -13.57     -0.161    37,877       686,877
routed, extracted       -0.829    -6.218     -0.008    38,488       694,797
ECO                     -0.439    -1.999     +0.003    39,246       710,809
shift hold ECO          +0.293    0.000      +0.045    39,290       711,561
======================  ========  =========  ========  ===========  ===========

Global routing ended with no overflow (10.9% of the Metal2 to Metal5
resources used). The clock tree and ECO rows' worst path is the tx_tag[2]
output, timed with both corners loaded, which sign-off times one corner at
a time and passes; their worst register path is +0.310 ns and +0.482 ns.
The ECO's early rounds added 6, 3 and 0 cells. Routed, its window read
3.198 to 3.771 ns from the clock source with its top at 3.747 ns, and no
sink above the top had a delay cell in its path, so the reading step
changed nothing and its second routing pass did not run, as in
``release7``. The shift hold ECO read the ``tx_clk`` output in shift mode
at +0.055 ns before its repair and +0.293 ns after. Synthesis to the GDS
took about 41 minutes.

4 Sign-off
==========

``signoff run --record`` (signoff 1.6d) ended in SIGNOFF OPEN with 28
checks passing and routing open on its ``tool:`` row, tried again with the
same result. It ran in ``make signoff`` and again at 48b14cb on the same
files, after the clone's copy of ``runs/signoff.csv`` was lost, with the
same verdict and the same 15 recorded figures. Each run took 48 minutes.
Its figures are ``runs/signoff.csv``.

=========================  ==========================  ==========================
Item                       release7                    release8
=========================  ==========================  ==========================
setup, func and mbist      +0.356 ns                   +0.472 ns slow, +2.220 ns
                                                       typical, +2.827 ns fast
hold, func and mbist       +0.085 / +0.069 / +0.050    +0.129 / +0.086 / +0.045
(slow / typical / fast)    ns                          ns
shift output setup at      +0.056 ns                   +0.293 ns
``tx_clk``
shift hold (slow / fast)   +0.085 / +0.050 ns          +0.130 / +0.045 ns
port skew, core_clk        0.113 ns                    0.187 ns (limit 0.5)
port skew, ts_clk          0.075 ns                    0.074 ns
port skew, jtag_tck        0.405 ns                    0.402 ns
port skew, scan_clk        0.532 ns                    0.475 ns (limit 1.2)
clock-pin slew, typical    113.8 ps                    115.6 ps, no pin of 5,553
                                                       over 150 ps
IR, VDD / VSS              0.040% / 0.044%             0.040% / 0.043%
power (sign-off workload)  14.12 mW                    14.02 mW
electrical                 no miss                     no miss (28 of 28 items)
DRC, LVS, antenna, equiv,  pass                        pass
rtl, crossings
gatesim                    24 of 24                    24 of 24
bench                      17 of 17                    17 of 17, 19.9 s simulated
mutants (all / control)    96.7% / 95.0%               96.7% / 95.0%, same two
                                                       survivors
coverage (lines /          96.5% / 95.1%               97.2% / 95.6%
branches)
synthesis cells            26,693                      26,801
wire length                2.694 m                     2.705 m
die area                   7,182,400 um2               7,182,400 um2
=========================  ==========================  ==========================

The routing row is the only open item: ``signoff`` counts the 44 port
pins, which lie on the bond pads' TopMetal2, as nets above the Metal5
routing limit. There is no open, short or rule violation.

5 Project checks
================

``make signoff`` ran the project's checks after the sign-off, one after
another (``make -k checks``), in 26 minutes. ``power_ratios`` and
``idle_sinks``, then the power table, the power floor and the hand-off IR,
ran at 769935f, and the views and the pinout at eff0d53.

The results are given below.

=======================  =====================================================  ======
Check                    release8                                               Result
=======================  =====================================================  ======
scan_shift               2,796 bits through each chain, 0 errors, after         pass
                         2,732 and 2,731 rising-edge cycles
reset_xcheck             22 output bits known in all 5,000 cycles               pass
clock_tree               insertion 3.368 ns (``g_bank[5].u_ram.ren``), skew     pass
                         0.567 ns over 5,082 sinks, earliest 2.800 ns (the
                         bank 7 macro's clock pin); divider 2.960 ns on the
                         falling edge
clock_tree, clock-pin    0.116 ns at typical in func, shift and mbist, none of  pass
slew                     5,579 register and macro clock pins over 0.150 ns;
                         reported at slow 0.173 ns and at fast 0.078 ns
gated_flops              99.5%, 5,525 of 5,552                                  pass
memory enables           none of the 12 macros high in 109,671 idle cycles      pass
power_ratios             idle 47.1%, partial 63.9% of 2.84 mW (slow); 46.3%     fail
                         and 63.4% at typical (``release7`` 47.7% and 64.5% of
                         2.93 mW)
idle_sinks               303 of 303 clock pins running in idle with a reason    pass
ir_map                   VDD 0.48 mV (0.04%), VSS 0.51 mV (0.04%) on the        pass
                         sign-off's IR run
ir_handoff               1.25 times full load (3.60 mW) fed at the pad ends of  pass
                         the eight core supply pads' stubs: VDD 2.54 mV
                         (0.24%) at (1639.7, 1750.1) um, VSS 3.08 mV (0.29%)
                         at (1274.6, 1587.8) um, of 1.08 V
utilization              start 56.4%, final 59.4%                               pass
tm2_spacing              closest 5.00 um, no pair under                         pass
p1_latency               worst 4 core cycles (RTL)                              pass
status_outputs           all six straight from a flip-flop                      pass
views                    10 views read back, 3 corners by 3 modes in OpenSTA    pass
=======================  =====================================================  ======

In ``make signoff`` the power-ratio check stopped before its simulations:
its netlist harness did not build. Verilator 5.046 ended with
``Internal Error: tb/otsego_tb.sv:3956:7: ../V3Localize.cpp:210: AstVarRef
not under function``, at a fork in the testbench's BIST reset episode. The
testbenches of release 1.6, of 27765e9 (on which ``release7``'s check ran)
and of this release failed the same way on ``release8``'s netlist, and
those of 27765e9 and of this release built on ``release7``'s, so the fault
follows the netlist and not the new episode.
The trials on ``release8``'s netlist are listed below.

==================================================  =======================================
Build of the netlist harness                        Result
==================================================  =======================================
as in ``release7``                                  internal error
``-fno-localize``                                   Verilator crashes (signal 11)
``-fno-inline``, ``-fno-dfg``, ``-fno-merge-cond``,  internal error
``-fno-reorder``, ``-fno-life``, ``-fno-combine``,
``-fno-dedup``, ``-fno-split``, ``-fno-subst``,
``--output-split-cfuncs 0``, ``--output-split 0``
tracing off by line outside the chip instance       internal error
tracing off in the whole testbench file             builds, but the dump holds no net
without ``--trace-underscore``                      builds, but most nets are left out
``-O0``                                             builds; idle run unfinished after 30 min
``-fno-gate``                                       builds; idle run 14 min (about 1 before)
``-fno-gate``, model compiled at ``-O1``            builds in 19 min; idle run 52 s
==================================================  =======================================

The check now builds the harness with ``-fno-gate`` and compiles the model
at ``-O1`` in place of ``-O0`` (commits 50fa51a and 769935f). On
``release8`` the check then took 40 minutes on 6 threads, 19 of them to
build the harness. Its figures differ from ``release7``'s by what the new
layout changed, and whether the build options themselves change the
activity was not measured on one layout.

The floor that the clock plan runs in every idle cycle is 341 uW, 12.0% of
full load (``make power-floor``), so the idle limit leaves 86 uW above it,
and at that floor partial load would be 44.4%. The clock check's worst slew
at a clock-network pin that is not a register or macro clock pin is 0.396
ns at the slow corner, at the clock input of bank 0's BIST clock gate
(``g_bank[0].u_ram.u_cg_macro_bist``), reported and not judged
(``release7`` 0.516 ns at a leaf buffer). The sign-off IR maps are
``release8-ir-vdd.png`` and ``-vss.png``, the hand-off ones
``release8-ir125-vdd.png`` and ``-vss.png``, the power table
``release8-power.rst`` and the idle clock pins ``release8-idle-sinks.csv``.


6 Not run or open
=================

* Power ratios (pending row): idle 47.1% and partial 63.9% of 2.84 mW.
* The sign-off routing check's ``tool:`` row, as in every release.
* Two mutants survive, ``l1_sig.sv:303`` and ``ts_rx.sv:361``, as in
  ``release7``.
* The ECO's reading of the routed clock window changed no cell again, so its
  resize and second routing pass have still run only as a reading on
  ``release6``'s ECO database (``window-trial``), not in a build.
* The frame index bound episode does not time the discard of entry
  {5, 37}: a walk that held it through {5, 0} would fail on the frames of
  {5, 0}, but one that discarded it at the right frame start for another
  reason would pass. It covers FRAMES_PER_SF 2 only, not 0 (counting as
  1) nor a ``frame_idx`` of 255, which only the model's known-answer test
  takes, and no walk meets an entry two superframes ahead.
* The flow's final report reads the tx_tag outputs 0.487 ns short and fast
  hold -2.549 ns with both corners loaded; sign-off, one corner at a time,
  passes both.

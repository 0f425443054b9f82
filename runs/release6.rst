================================
release6: the release run of 1.5
================================

``release6`` is the layout of release 1.5, built in one folder from a clean
clone with an empty ``build/``. ``make THREADS=6 signoff`` started on commit
2b27413 and built synthesis to the GDS. The clone was moved to 0c5e610
while it routed (a testbench episode and documents, no input of any stage),
and its first sign-off failed shift-mode output setup at ``tx_clk`` (section
3), after which that sign-off was stopped. At 31d14ca the shift hold ECO
mends that path, and ``make THREADS=6 gds`` reran the shift hold ECO, the
final stage and the GDS, since the stamps follow content. At e7a1232 one
immediate assertion in ``fb_ctrl.sv`` is guarded (section 4), and ``make``
reran synthesis alone, whose netlist came out byte-identical, so no later
stage ran. ``signoff run --record`` then ran on e7a1232, beside the project's
checks. Every figure in this record comes from ``release6`` unless another
run is named.

1 Repairs in this release
=========================

Release 1.4 (run ``release5``, commit e4a6ed3) failed the cases below. Each
has a testbench episode that fails on release 1.4's RTL and passes on this
one (section 2).

* Cut order. ``tx_out`` let a baseband byte out only outside its L1 mode,
  which the P1 start sets, so the END of a frame cut at a T2 frame start
  went out after the new P1 block and L1. The scheduler's cut also left out
  a waiting END GOOD, and a frame that the walk took just before the
  segment start became a lone END CUT counted as released. The END of a cut
  frame now takes the first launch slot after the P1 start, a frame counts
  as released once ``tx_out`` takes its first BBHDR byte, and a frame taken
  but not out sends nothing and counts as discarded. ``tx_p1`` then comes
  one launch slot later, at the 6th core cycle at worst.
* Walk classes. Every entry 2,048 to 4,095 frames behind the running frame
  counted as after it and stopped the walk, so one stray entry held it for
  up to 8 superframes. After now means the rest of the running superframe
  or the next superframe.
* Admission. A frame needed all its words free at its start, so five
  64800-bit frames with 6 ms of spread at 40 Mbit/s lost the fifth with
  OVERFLOW. A frame is now allocated at its start and written as older
  frames free its words; a word that arrives before its address is freed
  overruns the frame (ABORTED, OVERFLOW).
* Header aborts. ``ts_rx`` completed an aborted header with zeros, and the
  parser took ``frame_idx``, ``plp_id`` and the length from that padding.
  ``ts_rx`` now holds data word 1 until the packet's 9th byte, and writes a
  packet lost before it as its header with ``payload_len`` 0 and ABORT.
* BBHDR ``plp_id``. It was taken from ``PLP_MAP`` when the walk took the
  frame and waited behind the P1 and L1; it is now the value of the cycle
  that ``tx_out`` takes the byte.
* Addressing overruns. Loop and function lengths were never compared with
  what was left of ``ia_length``; any overrun now drops the packet with
  CRC_ERR.
* Assertions on gated clocks. ``$past`` on the unit clocks compared against
  samples from before ``rst_n``; the properties now keep their history in
  registers that reset clears.
* Supply pads. The ring's pad stubs reached the pad ring only on the west
  and east sides, so the north and south supply pads fed the core through
  the pad ring's rail. Each core supply pad now has its own stub onto its
  rail pin, and both IR analyses are fed at the stubs' pad ends. The first
  trial of the stubs (run ``pdn-trial``, release 1.4's RTL with the new
  grid) shorted VDD to VSS on TopMetal2 at (325.04, 817.5) um, where the
  ring's VSS stubs cross the west and east VDD pads. Its sign-off found the
  short in routing and in LVS; each stub now keeps 5 um from the other
  rail, and ``release6`` has no short.

2 Tests
=======

The episodes below run in the testbench's ``directed`` and ``mbist`` runs.
Each was run on release 1.4's RTL, where it fails with the message given,
and passes on this release's RTL.

==========================  ==========  ============================================================
Episode                     Run         Release 1.4
==========================  ==========  ============================================================
cut order                   directed    END 03 as byte 50 after the P1; END 00 after the next P1;
                                        2 END bytes of frames whose BBHDR never went out
unsent drop                 directed    END 03 outside a frame, after the P1
stray entry                 directed    12 of the 12 frames stored in time did not come out
admission                   directed    frame 5 did not come out, ``st_overflow`` set
header abort                directed    a frame came out from a packet aborted after 6 bytes
late map                    directed    BBHDR 00000028, expected 32000028
addressing overrun          directed    ``st_crc_err`` low, P1 100 periods late
reset in reception          mbist       ``fb_ctrl.sv:712`` fired 125 cycles after the release
reset in BIST               mbist       ``index_ram.sv:98`` fired 30 cycles after the release
==========================  ==========  ============================================================

The errors run compares cuts byte for byte again: a cut frame's END must be
the last byte before the P1 block. On release 1.4 it fails at output byte
7,036 (a P1 where BBDATA or END CUT was expected). The reference model
follows the same rules, and its regenerated ``errors`` case changes only
where they do.

The mutant with the scheduler's ``drop`` stuck at 0 survived the first
draw on this RTL; the ``unsent drop`` episode now catches it.

3 Stages
========

======================  ========  =========  ========  ===========  ===========
Stage                   WNS ns    TNS ns     Hold ns   Cells        Area um2
======================  ========  =========  ========  ===========  ===========
clock tree              +0.046    0.000      +0.065    37,910       682,859
global route            -0.611    -26.89     -0.201    37,926       687,523
routed, extracted       -0.900    -5.492     -0.008    38,565       695,650
ECO                     -0.418    -2.470     +0.014    39,334       711,410
shift hold ECO          +0.079    0.000      +0.047    39,376       712,147
======================  ========  =========  ========  ===========  ===========

Each row is the flow's own report at the slow corner (hold at the fast
one). The ECO's worst setup path is the tx_data[0] output, timed with both
corners loaded, which sign-off times one corner at a time and passes; the
shift hold ECO's row is under the shift constraints, where its worst setup
path is the ``tx_clk`` output.

The first sign-off read -0.292 ns of shift-mode output setup at ``tx_clk``
(release5 +0.299 ns). In shift mode the tester strobes the pad 10 ns before
the next ``scan_clk`` edge, half a period after the divider's falling-edge
launch, and in this placement the divider stands 0.6 mm from its pad behind
a 1x flip-flop and three buffers:

.. code-block:: text

   clock_delay14767/X (sg13g2_buf_2)         0.263   23.419
   core_tx_clk$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)  0.636   24.114
   u_pad_tx_clk/pad (sg13g2_IOPadOut30mA)     4.336   29.092
   slack (VIOLATED)                                    -0.292

The shift hold ECO now makes the divider a 2x flip-flop and its buffers
16x (-0.050 ns, where the resizer's own sizing moves stopped at -0.279 ns),
and takes the balance's one delay cell ahead of the divider's clock
inverter out (+0.163 ns before routing, +0.079 ns routed).

4 Sign-off
==========

``signoff run --record`` (signoff 1.6d, ``build/signoff/otsego_chip``) ended
in SIGNOFF OPEN with 28 checks passing and routing open on its ``tool:``
row; its figures are ``runs/signoff.csv``. The run took about 63 minutes.

=========================  =======================================================
Item                       release6
=========================  =======================================================
setup, func and mbist      +0.356 ns slow, +2.728 ns typical, +3.161 ns fast
                           (``release5``: +0.148 ns slow)
hold, func and mbist       +0.094 ns slow, +0.078 ns typical, +0.047 ns fast
shift                      output setup at ``tx_clk`` +0.079 ns slow (first
                           sign-off -0.292 ns, ``release5`` +0.299 ns); register
                           setup +6.341 ns; hold +0.094 ns slow, +0.047 ns fast
electrical                 no slew, capacitance or fanout miss (28 of 28 items)
port skew                  core_clk 0.142 ns, ts_clk 0.075 ns (limit 1.111),
                           jtag_tck 0.406 ns; scan_clk 0.542 ns (limit 1.2),
                           ``u_core.in_data[7]`` at 2.697 ns against a mean of
                           3.239 ns
clock-pin slew, typical    113.8 ps at worst (``u_fb_ctrl.bank_addr[7][3]``), no
                           pin of 5,553 over 150 ps
IR                         VDD 0.040% (0.481 mV), VSS 0.044% (0.529 mV), fed at
                           the 4 points of ``power.sources`` on each rail
power (sign-off workload)  14.13 mW
routing                    the tool row only: 44 port pins on TopMetal2; no
                           short (``pdn-trial`` had one)
DRC, LVS, antenna, equiv,  pass; memory BIST on all 12 macros passes in the
rtl, gatesim, crossings,   simulation of the final netlist (gatesim, 24 of 24);
bench, coverage, mutants   mutants 96.7% (all) and 95.0% (control), coverage
                           96.5% of lines and 95.1% of branches
goals                      die area 7,182,400 um2 (limit 7,210,000)
wire length                2.695 m (``release5`` 2.696 m)
=========================  =======================================================

5 Project checks
================

``make -k`` ran the project's checks on the final files of 31d14ca beside
the sign-off; ``reset_xcheck`` ran again on e7a1232 and ``idle_sinks`` on
777f85a, and ``ir_map`` after the sign-off.

=======================  =====================================================  ======
Check                    release6                                               Result
=======================  =====================================================  ======
scan_shift               2,796 bits through each chain, 0 errors, after         pass
                         2,732 and 2,731 rising-edge cycles
reset_xcheck             22 output bits known in all 5,000 cycles, no RTL       pass
                         assertion (first run on 31d14ca: fb_ctrl.sv:799)
clock_tree               insertion 3.580 ns                                     fail
                         (``g_bank[0].u_ram.rd_data[24]``), skew 0.690 ns over
                         5,082 sinks, earliest 2.890 ns
                         (``u_fb_ctrl.bank_addr[5][6]``); divider 3.025 ns on
                         the falling edge
clock_tree, clock-pin    func, shift and mbist modes at typical, run by hand:   pass
slew                     0.114 ns at worst, none of 5,579 register and macro
                         clock pins over 0.150 ns; reported at slow 0.170 ns
gated_flops              99.5%, 5,525 of 5,552                                  pass
memory enables           none of the 12 macros high in 109,671 idle cycles      pass
power_ratios             idle 47.6%, partial 64.4% of 2.93 mW (slow); 46.9%     fail
                         and 63.9% at typical
idle_sinks               310 of 310 clock pins running in idle with a reason    pass
                         (first run: 309 of 310)
ir_map                   VDD 0.48 mV (0.04%), VSS 0.53 mV (0.04%) on the        pass
                         sign-off's IR run
ir_handoff               1.25 times full load (3.71 mW) fed at the pad ends of  pass
                         the eight core supply pads' stubs: VDD 3.26 mV
                         (0.30%) at (1426.6, 1530.9) um, VSS 3.76 mV (0.35%)
                         at (1635.8, 1912.7) um, of 1.08 V (``release5``,
                         fed at the bond pads: 0.30% and 0.27%)
utilization              start 56.5%, final 59.4%                               pass
tm2_spacing              closest 5.00 um, no pair under                         pass
p1_latency               worst 4 core cycles (RTL)                              pass
status_outputs           all six straight from a flip-flop                      pass
views                    10 views read back, 3 corners by 3 modes in OpenSTA    pass
=======================  =====================================================  ======

Of the 1,396 uW of standard-cell power in idle at the slow corner, the
always-open branch behind ``u_cg_free`` drew 677 uW, the ungated core_clk
network 131 uW, the ts_clk and jtag_tck networks 49 uW and the delay cells of
the balance 121 uW (``release6-power.rst``). The floor that the clock plan
runs in every idle cycle is 344 uW, 11.7% of full load
(``make power-floor``); at that floor partial load would be 44.5%. The
sign-off IR maps are ``release6-ir-vdd.png`` and ``-vss.png``, the hand-off
ones ``release6-ir125-vdd.png`` and ``-vss.png``.

The reset X-check first failed on ``fb_ctrl.sv:799``: the new frame-start
assertion, an immediate one, was taken at 4.2 ns with the synchronized
reset still unknown, before the reset reached the unit. It now asserts only
once a start was seen. ``idle_sinks`` first found 309 of 310 pins with a
reason: chain 0's order put the ts flip-flop ahead of the lockup latch
``scan_lockup_ts`` on the ts_clk root, so the latch's clock pin runs in idle
(1 uW); the reason list now names it.

The clock check fails insertion and skew. The same figures stand on the ECO
stage's database (3.584 ns and 0.680 ns), so the shift hold ECO did not
cause them. The tree of the revised netlist ends later, at the frame
buffer's capture and enable registers of banks 0, 1, 5 and 6, and the ECO
drew its latency window on the slow corner's scaled extraction from the
clock source, where it read 3.257 to 3.805 ns, a spread of 0.548 ns within
its 0.55 ns target. The check reads the nominal extraction from the pad and
finds 0.690 ns. The check stops at its first failing mode and corner, so
its clock-pin slew judgement at the typical corner was run by hand in each
mode: 0.114 ns at worst (``u_fb_ctrl.bank_addr[7][3]``) in func, shift and
mbist, no pin of 5,579 over 0.150 ns. It also reported, unjudged, 0.523 ns
of slew at the input of the leaf buffer ``clkbuf_leaf_95_u_core.fb_clk`` at
the typical corner.

6 Not run or open
=================

* The clock insertion and skew misses of section 5 (pending row
  ``clock_tree``): not yet tried are the ECO's window drawn on the check's
  own reading and the late bank registers moved up the tree.
* Power ratios (pending row): idle 47.6% and partial 64.4% of 2.93 mW.
* The sign-off routing check's ``tool:`` row, as in every release.
* Two mutants survive: ``l1_sig.sv:303`` (``cut`` stuck at 0 in the
  scan state machine) and ``ts_rx.sv:361`` (``pointer_left`` never reset).
  The second cannot show at an output, since ``pointer_left`` is read only
  while ``pointer_armed``, which reset clears and which is set together
  with a new ``pointer_left``. No test was written for the first.
* The branch of ``ts_rx`` that pushes a packet's last word at its first CRC
  byte (a packet of exactly 3 payload bytes) is reached by no bench run.
* The flow's final report reads the tx_data outputs 0.520 ns short and fast
  hold -2.691 ns with both corners loaded; sign-off, one corner at a time,
  passes both.
* No second clean clone of e7a1232 was built, so this layout's repeat is
  not shown.

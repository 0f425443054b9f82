===============================================
latency-rtl: pin-to-effect latencies on the RTL
===============================================

The latencies that the Otsego-T2MI interface and specification state were
measured in a simulation of ``otsego_chip`` on the RTL of commit ec7d134. The
harness, ``checks/latency_harness.sv``, is a SystemVerilog top of its own
that drives the TS, 1PPS and TAP pins and reads the RTL's registers by
hierarchical name at every core edge. It is built as ``checks/probe_build``
builds the testbench: Verilator 5.046 with ``--binary --timing --assert`` and
``-DFUNCTIONAL``, the kit's behavioural SRAM models and
``checks/sim_models.v``. No layout stage was run, and no RTL assertion
failed.

``make latency-bounds`` runs ``checks/latency_bounds rtl
build/checks/latency_bounds``, which builds the harness, runs the 21 runs of
section 1 at most ``THREADS`` at a time, and prints PASS or FAIL for every
figure of section 2 and every rule of section 4 against what the documents
state. It fails on any of them, and on a MISS, an ERROR, an unparsed line, a
run without DONE, a crash or a time-out of 900 s. It takes 1.5 minutes with
``THREADS=4`` (40 s of that for the build) and is left out of ``make checks``
and CI. Run from the repository with the harness of commit aa03e3f, every
log but the two stop runs that lose their packet matched the first
measurement's line for line, and those two now report the loss on their STOP
line instead of a MISS.

``clk`` ran at 8.413 ns and TCK at 100 ns. ``ts_clk`` ran at 37.037 ns
(27 MHz) and at 100 ns (10 MHz), which separates the ``ts_clk`` periods of
each bound from its core cycles. Every run started ``ts_clk`` and TCK at a
random phase, and the packet runs put a random gap before each packet, so the
phase of ``clk`` against ``ts_clk`` was swept. The T2-MI packets went out on
PID 0x1000, each alone or the first of a burst at a pointer target. A latency
is counted from the rising edge of ``ts_clk`` that takes the byte named to the
core edge at which the register concerned takes its new value.

1 Stimulus
==========

The harness runs are listed below.

==========  ====================================================================  =============================
Run         Stimulus                                                              Seeds
==========  ====================================================================  =============================
packets     per seed 60 each of register writes of 1 to 12 entries, addressing    4 at 27 MHz, 2 at 10 MHz
            packets of 1 to 8 write functions or 1 to 12 time offsets,
            timestamps that need two normalizing subtracts (subseconds,
            ``NETWORK_DELAY`` and ``TX_OFFSET`` at their largest) or one add,
            packets with a failed CRC, frames lost part way by
            ``transport_error_indicator``, a continuity error, a short TS
            packet or a pointer out of range, frames cut at a pointer target,
            and register writes right behind such a cut
tiny        L1-future packets of 0 to 8 payload bytes right behind a frame cut    1 at each ``ts_clk``
            at each of 108 pointer targets
stop        ``ts_clk`` stopped after the 2nd or 3rd edge after a register         1
            write's last byte, and after the 5th or 6th behind a cut
fef         10 superframes of 6 frames, ``FRAME_LEN`` 40, ``FEF_LEN`` 9,          1
            ``FEF_INTERVAL`` 2 and then 3, frames cut by the FEF start, 301
            periods apart so that both ``tx_clk`` phases occur
walk        30 superframes of 22 frames of 1 to 60 bytes, each stored before      3
            its superframe while the next one's frames arrive
mbist       25 tests a seed at random TCK phases, with frames streaming in        2 at 27 MHz, 1 at 10 MHz
l1, checks  the rules of section 4                                                1
==========  ====================================================================  =============================

2 Results
=========

The worst figures measured and the bounds that the documents state are given
below. T is a ``ts_clk`` period and C a core cycle, and k counts the writes
of a packet from 1.

==================================================  ======  =======================================  =======================
Figure                                              Events  Worst measured                           Bound stated
==================================================  ======  =======================================  =======================
k-th write of a register-write packet applied       720     3T + (k + 10.998)C                       3T + (11 + k)C
k-th write of an addressing packet applied          360     3T + (k + 10.996)C                       3T + (11 + k)C
emission armed, two subtracts                       180     3T + 16.000C                             3T + 16C
emission armed, one add                             180     3T + 15.000C                             3T + 16C
``STATUS.CRC_ERR`` after a failed CRC               360     3T + 11.000C                             3T + 11C
``STATUS.CRC_ERR`` after an abort                   720     12T + 8.988C                             12T + 9C
``st_crc_err`` after ``STATUS.CRC_ERR``             all     1.000C                                   1C
END word written, packets of 14 bytes or more       2,880   3rd edge after the last byte             3rd edge
END word behind a cut, 10, 11, 12 and 13 bytes      864     6th, 5th, 4th and 4th edge               6th edge
register write, ``ts_clk`` stopped after 2, 3       2       not applied, applied                     applied after 3
10-byte packet behind a cut, stopped after 5, 6     2       not applied, applied                     applied after 6
FEF byte first in the output register               21      cycle 13f+4 or 13f+5                     13f+4 or 13f+5
FEF byte behind a cut END                           3       13f+6 and 13f+7                          two cycles later
``st_fef`` register                                 24      high from 13f+3 to 13e+2                 same
MBIST done after Update-DR                          75      5,164.33C + 4T (43.58 µs at 27 MHz)      5,165C + 4T
next entry decided behind a frame                   1,890   in the cycle after END is taken, always  same
IDLE bytes inside a stored frame                    1,980   2 with 1 byte in the last word, 1 with   up to 3, only when the
                                                            2, none otherwise; 3 and 2 in the 3 of   last word holds 1 to 3
                                                            these frames with a read that waited     bytes
==================================================  ======  =======================================  =======================

The aborts split as below, after 12 ``ts_clk`` periods: a short TS packet
8.0 core cycles at worst, a cut at a pointer target 8.99, and the losses by
``transport_error_indicator``, continuity and pointer 3.5. The ABORT word went
out at the 4th to 12th edge after the byte that showed the loss.

3 Derivation
============

A packet's last byte is taken into the input register at edge E0. ``ts_rx``
sees it at E1, queues the END token at E2, and writes the END word at E3. The
read side then needs 11 core edges at most: two for the write side's busy flag
through its synchronizer, two for the write pointer through the synchronizer
that the flag opens, one for the parser's gate, one for ``rd_empty``, two for
the read and its capture register, one into the parser's FIFO, one for the
packet's outcome and one for ``STATUS`` in ``cfg_regs``. The first of these
edges falls within a core period of E3. When the write side is still busy from
the packet's earlier words, the first two are saved. A staged write goes out
on the register port one cycle after the outcome and is held from the next
edge, so the k-th write is applied at 11 + k. A timestamp takes one cycle to
load the sum, one to add the delay and offset, one for each normalizing step
and one to install, 16 with the two subtracts that the widest sums need, since
``NETWORK_DELAY`` and ``TX_OFFSET`` each stay under a second.

The byte that shows a loss is taken at E0, ``ts_rx`` registers the loss at E1
and queues the ABORT at E2. From E3 the writer pads the open group of eight
words with zero words, one per edge, and a CONTINUE that was due first adds
one, so the ABORT word is written by E12. The pad words keep the read side
awake, and ``STATUS`` follows within 9 core edges. Without padding the ABORT
goes out at E3 or E4, well inside the bound. A packet of at most 3
payload bytes that starts at the cutting pointer target has its END queued
before the padding ends, and the END then goes out as late as the 6th edge
after the packet's last byte.

At the tick that brings a segment's count to zero, the boundary is registered
in cycle 13f+1 and ``fef_start`` and ``fef_active`` in 13f+2, and the status
register follows in 13f+3. ``tx_out`` takes the FEF byte in the first launch
cycle after ``fef_start``, 13f+3 or 13f+4, and a cut END takes that slot
first. At the boundary that ends the part, in 13e+1, ``fef_active`` falls in
13e+2 and ``st_fef``'s register in 13e+3.

The MBIST run bit passes a synchronizer clocked at the tick, 26 cycles at most.
Three cycles open the ``mbist`` gate and raise the handshake request, the ts
side answers at its 4th ``ts_clk`` edge, and the answer passes two core edges.
Hold, the 4 and 4 settle cycles and the march with its drain follow, 5,134
cycles, so done rises within 5,165 core cycles and 4 ``ts_clk`` periods. Done
passes the TAP's two-flop synchronizer on TCK, so a Capture-DR reads it from
the third rising edge of TCK after it rises.

The walk decides an entry only while the send state is idle, which it becomes
in the cycle after ``tx_out`` takes the END byte. The next entry is already
loaded by then, about 6 cycles after the release, and the shortest frame takes
12 cycles to send. A frame's status word is read when its last data word moves
into the shift register, and the word returns 7 cycles later, or 8 when the
read meets a write to its bank. A last word of 1, 2 or 3 bytes covers 2, 4 or
6 of those cycles, which leaves 2, 1 or no IDLE byte before the END, and one
more after a wait. Every earlier word returns within the 14 cycles of the 7
bytes ahead of it.

4 Rules checked in the same run
===============================

The rules that the documents state from this run are listed below with what
the harness saw.

==================================================  ========================================================
Rule                                                Seen
==================================================  ========================================================
timestamp length                                    ``payload_len`` 80 to 87 with 11 bytes dropped with
                                                    ``STATUS.CRC_ERR``, 88 armed
register-write length                               ``payload_len`` 40N - 1 to 40N - 8 for N of 1 and 12
                                                    dropped with ``STATUS.CRC_ERR`` and nothing written, 40N
                                                    written
``FEF_INTERVAL`` written during a superframe        3 written in frame 3 after an FEF part behind frame 1:
                                                    the next part came behind frame 4, and later superframes
                                                    had theirs behind frames 2 and 5
front-end reset and ``STATUS.CRC_ERR``              22 in-band resets behind a filler of 0 to 40 bytes, then
                                                    a frame or an L1 packet: each met the next packet before
                                                    its 9th byte, and ``STATUS.CRC_ERR`` stayed 0; BIST
                                                    started during frames ended 6 open frames ABORTED (1, 3
                                                    and 2 in the three runs), and ``STATUS.CRC_ERR`` stayed 0
superframe end with no emission pending             a 300-byte frame ran to END GOOD 320 cycles after the
                                                    end, and the 20-byte frame behind it waited and was
                                                    discarded at the next frame start
L1 packet aborted                                   after 5 to 8 bytes the next copy stayed as it was, after
                                                    9 to 14 it was marked invalid (L1-current and L1-future);
                                                    a 3-byte payload from its 9th byte on, a 2-byte payload
                                                    never
L1 packet with a failed CRC                         0 to 2 payload bytes left the next copy as it was, 3 and
                                                    4 marked it invalid
L1 packet outside its length                        769-byte L1-current and 257-byte L1-future packets wrote
                                                    nothing and left the next copy as it was
addressing function past its entry's loop           not applied, and the next entry's time offset was
                                                    (``TX_OFFSET`` 0x123)
seconds load                                        HI then LO loaded 0x1200000005; LO 7 then HI 0x34 loaded
                                                    0x1200000007
==================================================  ========================================================

5 Bad input
===========

The check was run once on a copy of ``rtl/`` outside the repository in which
``cfg_regs`` takes ``crc_err_set`` into ``STATUS`` through one more register,
with its clock request held for that cycle. It exited 1 with these lines.

.. code-block:: text

   FAIL  STATUS.CRC_ERR after a failed CRC                        360  3T + 12.000C                                3T + 11C
   FAIL  STATUS.CRC_ERR after an abort                            720  12T + 9.988C                                12T + 9C
   FAIL latency_bounds: 0 of 21 runs and 2 figures failed (see build/checks/latency_bounds_bad/logs)

The figures that the extra register moves are compared below.

=================================  =============  ==================
Figure                             RTL            Copy
=================================  =============  ==================
``STATUS.CRC_ERR`` after a CRC     3T + 11.000C   3T + 12.000C
``STATUS.CRC_ERR`` after an abort  12T + 8.988C   12T + 9.988C
``st_crc_err`` after ``STATUS``    1.000C         1.000C
=================================  =============  ==================

Every other figure passed on the copy. The rules of section 4 passed too,
because they read ``STATUS`` 60 cycles or more after the packet. With the
time-out cut to 5 s in a copy of the script, the eight longest runs each
failed with "timed out after 5 s" and "no DONE", and a missing RTL file or an
unset ``PDK_ROOT`` stops the check with "cannot run".

6 Not checked
=============

The run is of the RTL alone, with zero delays, so the figures count clock
edges and leave the gate delays inside them. Its synchronizers never go
metastable, but one that resolves late acts as an input that just missed the
edge, which the phase sweep covers. The phases were sampled, not stepped
through, and every worst figure lies within 0.02 core cycles of the count
above. ``ts_clk`` ran only at 27 MHz and 10 MHz. The P1 window was not
measured again.

``STATUS.CRC_ERR`` is timed only after a failed CRC and after an abort, so
the bound that the interface gives for a length error or an addressing
overrun is not measured. The third TCK edge from which MBIST_STATUS captures
done is derived in section 3 and not judged. That each in-band reset met the
next packet before its 9th byte is judged from no frame ending ABORTED and no
L1 copy discarded.

=========================
Otsego-T2MI design review
=========================

The architecture of Otsego-T2MI was reviewed before design work began. Concrete
cases were worked through the plan step by step, its budgets were recomputed,
and only faults that could be shown with a failing case were kept. Findings D1
to D9 come from that review. R1 to R5 come from the review of later changes to
the architecture, and their fixes are now part of the design. A serious finding
breaks operation or sign-off, and a minor one leaves a constraint or budget
wrong without causing a failure.

The findings are listed below. The covering run is a testbench run (workload,
partial, idle, throughput, errors, resets, timebase, mbist or config) or a flow
run. Status gives the result on the RTL of this release: pass where the
covering run passed, open where it missed or has not run on the final layout. The testbench run
review plays one stream that holds R1 to R5 together, and passes.

+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| Finding      | Failing case                                 | Severity | Fix                                          | Covered by                 | Status  |
+==============+==============================================+==========+==============================================+============================+=========+
| D1 elastic   | A baseband frame packet for a 64800-bit FEC  | serious  | The buffer passes each word on as soon as it | throughput run with        | pass    |
| buffer       | frame is 4,039 to 6,743 bytes (Kbch of       |          | is written, one Gray step per word. ts_rx    | 64800-bit rate 5/6 frames  |         |
| smaller than | 32,208 to 53,840 bits plus 6 header, 3 frame |          | ends each packet with a control word that    | at one byte per ts_clk,    |         |
| a packet     | and 4 CRC bytes). The plan passed a packet   |          | carries its CRC result or an abort, so the   | errors run with CRC        |         |
|              | on only after its CRC had passed, so the     |          | parser stays framed after any error. The     | failures and lost bytes in |         |
|              | 2,048-byte buffer overflowed at byte 2,049   |          | rewind of fb_ctrl on a CRC failure is        | long and short packets     |         |
|              | and every normal-FEC frame was lost. A       |          | replaced by R2, and the padding by R4.       |                            |         |
|              | stopped ts_clk during the commit also hid    |          |                                              |                            |         |
|              | the tail of a good packet.                   |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| D2 front-end | A register-write packet sets the front-end   | serious  | The reset also drops the parser's open       | resets run with a          | pass    |
| reset        | reset while the parser has started the next  |          | packet. The plan's rewind of the write       | front-end reset in each    |         |
| mid-packet   | packet. The pointers clear, and after        |          | pointer becomes an ABORTED frame, which      | cycle of a packet read,    |         |
|              | restart the new stream's first words         |          | keeps its full size. FE_RESET clears itself  | followed by clean packets  |         |
|              | complete that packet as a corrupt frame with |          | when its four-phase handshake completes.     | that must come out whole   |         |
|              | a live descriptor, while the parser reads    |          |                                              |                            |         |
|              | payload as a header. A level reset bit could |          |                                              |                            |         |
|              | never be cleared, since configuration        |          |                                              |                            |         |
|              | arrives through the front end it holds.      |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| D3 BIST      | The TAP starts BIST in hot standby while     | serious  | A BIST start runs the front-end reset first  | mbist run started and      | pass    |
| during       | ts_rx writes the elastic buffer. BIST_EN     |          | and then holds the core units cleared. MEN   | ended in mid-traffic, with |         |
| traffic      | switches the macro's clock from ts_clk to    |          | and BIST_MEN stay low two cycles of each     | the enable assertion       |         |
|              | core_clk in mid-access, and the macro's data |          | port's clock either side of each BIST_EN     |                            |         |
|              | sheet forbids any access one cycle either    |          | edge, asserted in each wrapper. The units    |                            |         |
|              | side of a BIST_EN edge. BIST_EN has no       |          | leave reset empty.                           |                            |         |
|              | timing arc and no model check, so neither    |          |                                              |                            |         |
|              | timing nor simulation flags it. After the    |          |                                              |                            |         |
|              | test the pointers and queues still describe  |          |                                              |                            |         |
|              | data that the March test overwrote.          |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| D4 bank      | The macros block Metal1 to Metal4, so all    | serious  | Masks are tied at the macro and BIST data    | flow run, global route     | pass    |
| channels     | wires in a bank channel run along it on      |          | comes from one pattern bit registered beside | congestion over the        |         |
| short of     | Metal3 or Metal5. With 80 µm channels and    |          | each macro. Channels are at least 110 µm     | channels after the first   |         |
| tracks       | BIST data and masks routed per bit, 349      |          | wide, giving about 240 wires on about 520    | placement, kept with its   |         |
|              | wires met 380 tracks (92%) before pin        |          | tracks.                                      | run record                 |         |
|              | access.                                      |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| D5 output    | The slow-corner Liberty capacitance limit at | serious  | sg13g2_IOPadOut30mA for all outputs, the     | flow run, signoff          | open    |
| pads below   | the pad pin is 0.66 pF (4 mA), 2.10 pF (16   |          | same cell for tx_clk and its data. Its       | electrical checks in every |         |
| the board    | mA) and 2.63 pF (30 mA). At 10 pF all 22     |          | tables reach 30 pF, so each outside pin is   | mode and corner            |         |
| load         | outputs break the capacitance limit at every |          | listed as a macro pin with its reason and    |                            |         |
|              | corner and the 1.2 ns transition limit at    |          | held to the range of the tables.             |                            |         |
|              | the slow corner.                             |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| D6           | A second at 8 MHz is 118,857,142 6/7 cycles. | serious  | The phase counter is never restarted and the | timebase run over at least | pass    |
| fractional   | A second-length register of 118,857,143 with |          | fraction of a second is carried as a         | seven short seconds, with  |         |
| second       | the 13-cycle counter restarted each second   |          | remainder, now in timestamp units (R1). The  | emissions in the last and  |         |
|              | gives a last period of 2 cycles. An emission |          | specification states which period holds each | first period of a second   |         |
|              | in that period fires there and tx_p1 reaches |          | second boundary.                             |                            |         |
|              | the pad in period 0 of the next second. The  |          |                                              |                            |         |
|              | grid also slips 2 cycles a second against    |          |                                              |                            |         |
|              | the modulator's sample clock.                |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| D7 forwarded | Static timing launches the output registers  | minor    | tx_clk is generated on the falling edges of  | workload run with the      | pass    |
| clock        | at each core_clk edge, so a plain constraint |          | core_clk, with a multicycle of two for setup | launch-phase assertion,    |         |
| constraint   | checks a 4.21 ns path against 7.5 ns of      |          | and one for hold counted at the start clock, | flow run output timing at  |         |
|              | setup. A rising-edge divider gives 0.9 ns of |          | and its reason written in the constraints.   | both corners               |         |
|              | setup margin.                                |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| D8 clock     | sg13g2_slgcp_1, the only gate, takes about   | minor    | A trunk to the core centre with the level 1  | flow run, insertion and    | open    |
| insertion    | 0.54 ns driving 8 buffer inputs, and a 2.7   |          | gates there, and level 2 gates driving       | skew script on the first   |         |
| budget       | mm route from a gate at the north edge to    |          | registers directly, for a budget of 3.05 ns. | clock tree at the slow     |         |
|              | the far banks about 1.26 ns, for about 3.4   |          | The falling-edge tx_clk divider, about 0.7   | corner                     |         |
|              | ns against the 3.5 ns limit.                 |          | ns in the pad, is measured separately.       |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| D9 two-port  | The wrapper rule named A_DLY and A_DOUT      | minor    | All \*_DLY pins are tied high and the        | flow run, placed timing of | pass    |
| buffer read  | only, but the elastic buffer reads through   |          | reading port's DOUT is registered at the     | the elastic buffer read    |         |
| port         | B_DOUT (7.03 ns derated, 1.03 ns left) and   |          | pins.                                        | path                       |         |
|              | its data sheet requires B_DLY tied high as   |          |                                              |                            |         |
|              | well.                                        |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| R1 subsecond | The plan counted subseconds in elementary    | serious  | Subseconds are kept in the timestamp unit.   | timebase run, workload run | pass    |
| unit         | periods, 9,142,857 1/7 to the second, but    |          | SUBSEC_STEP (7) is added at each tick and    |                            |         |
|              | the T2-MI timestamp counts them in units of  |          | SUBSEC_WRAP (64,000,000) subtracted at the   |                            |         |
|              | 1/64 µs at 8 MHz, seven to a period. A       |          | wrap with the remainder kept. An emission    |                            |         |
|              | timestamp for the middle of a second carries |          | fires in the first period at or after its    |                            |         |
|              | 32,000,000, which a period counter wrapping  |          | time.                                        |                            |         |
|              | at 9,142,857 never reaches, so the           |          |                                              |                            |         |
|              | superframe never starts. One in the first    |          |                                              |                            |         |
|              | seventh of a second fires seven times too    |          |                                              |                            |         |
|              | late.                                        |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| R2 release   | With D1's first fix a descriptor was written | serious  | The descriptor is written at frame start and | workload run at full load, | pass    |
| before the   | only after the frame's CRC result, and a     |          | the data as it arrives, and the reader       | errors run with CRC        |         |
| last word    | failed frame rewound the write pointer, so a |          | follows wr_ptr. The frame ends with a status | failures in released       |         |
|              | frame had to be complete before its release. |          | word in the buffer, whose result goes to the | frames and an overrun      |         |
|              | At 40 Mbit/s, 6 ms of spread takes 3,755     |          | modulator as the END tag (GOOD, CRC_FAIL or  | frame, directed run with   |         |
|              | words with 64800-bit frames, and the frame   |          | ABORTED). A frame is admitted without room   | five 64800-bit frames and  |         |
|              | still arriving adds 843, for 4,598 words     |          | for its part not yet received: its words are | 6 ms of spread             |         |
|              | against the 4,095 usable. Admission that     |          | allocated at its start and written as older  |                            |         |
|              | reserved a whole frame at its start still    |          | frames free them, and a word that arrives    |                            |         |
|              | needed that room, so five such frames with   |          | before its address is freed ends the frame   |                            |         |
|              | 6 ms of spread lost the fifth with OVERFLOW. |          | ABORTED with OVERFLOW.                       |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| R3           | The parser held timestamp, individual        | serious  | Each held type has a maximum length (11, 64, | errors run with oversized  | pass    |
| held-packet  | addressing, register-write and L1 packets in |          | 60, 768 and 256 bytes). Short packets are    | and corrupted lengths of   |         |
| length       | the elastic buffer until their CRC result. A |          | staged in parser registers and L1 packets    | every type, config run     |         |
|              | corrupted 16-bit payload_len can ask for 8   |          | written into the next copy as they arrive,   |                            |         |
|              | KB, four times the buffer, so the buffer     |          | so the parser never holds words in the       |                            |         |
|              | fills, ts_rx drops words and the input stops |          | elastic buffer. A longer packet is read and  |                            |         |
|              | taking packets.                              |          | dropped as a length error.                   |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| R4 abort     | D1's first fix padded each damaged packet to | serious  | A control word follows each group of up to 8 | errors run with TS packets | pass    |
| padding      | the length in its header. A TS packet lost   |          | data words. An abort completes only the      | lost at every position of  |         |
|              | early in a 6,743-byte packet leaves about    |          | current group with zero words and writes     | long packets and back to   |         |
|              | 1,680 words to pad at one word per ts_clk,   |          | ABORT, at most 9 writes, and a 16-byte FIFO  | back, throughput run       |         |
|              | while the next packet's bytes keep arriving  |          | in ts_rx holds the bytes that arrive         |                            |         |
|              | at one per ts_clk. The input would have to   |          | meanwhile.                                   |                            |         |
|              | stall or hold about 1,680 bytes.             |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| R5           | The walk released only entries for the       | serious  | At each T2 frame start the walk discards,    | errors run with late       | pass    |
| late-frame   | current frame. An entry whose T2 frame had   |          | with STATUS.LATE, every entry that is        | frames, config run         |         |
| discard      | passed, or whose context had been disabled,  |          | neither the current frame nor after it, and  | disabling a context with   |         |
|              | stayed at the index tail. The walk stopped   |          | every entry for it whose context is          | frames queued, directed    |         |
|              | there for good, nothing behind it was        |          | disabled. After it means a later frame_idx   | run with a stray entry of  |         |
|              | released, and the buffer filled within 6.55  |          | of the running superframe below              | another numbering and      |         |
|              | ms, after which all frames were dropped with |          | FRAMES_PER_SF, or the next superframe, so    | entries with frame_idx at  |         |
|              | OVERFLOW. Classing half of the 12-bit frame  |          | only an entry that the walk can still        | or above FRAMES_PER_SF     |         |
|              | numbers as after the current one still let   |          | release holds it, and one of the next        |                            |         |
|              | such an entry hold the walk for up to 8      |          | superframe at most until that superframe     |                            |         |
|              | superframes, and classing every higher       |          | starts. Both are counted per context and     |                            |         |
|              | frame_idx of the running superframe as after |          | their words freed as if read.                |                            |         |
|              | it let an entry with a frame_idx at or above |          |                                              |                            |         |
|              | FRAMES_PER_SF hold the walk for the rest of  |          |                                              |                            |         |
|              | that superframe.                             |          |                                              |                            |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+

D1's rewind of the write pointer on a CRC failure is replaced by R2. The
descriptor is written at frame start, the status word is kept in the buffer and
the END tag tells the modulator. D2's rewind of the write pointer likewise
becomes an ABORTED frame.

The statuses above are those of the covering runs on this release's RTL. On
the layout of run ``release2``, D8's budget held: the project's clock check
measured 3.040 ns of insertion delay from the pad (limit 3.5 ns).

Review of the clock tree as built
=================================

The clock stage departs from the plan's section 6.4 in four ways. A 16x
buffer chain runs from the clock pad to the core centre and drives the unit
gates, each unit gate stands beside the logic of its enable, each bank gate
drives one buffer at the centre of its registers, and delay cells bring every
early sink to within 0.4 ns of the latest. The change was reviewed in the
same way, on the clock stage's and the router's databases of run
``flow-np16``. The findings are listed below, with their status after run
``flow-np16-m3``, which took in the fixes marked so.

+--------------+----------------------------------------------+----------+----------------------------------------------+---------+
| Finding      | Failing case                                 | Severity | Fix                                          | Status  |
+==============+==============================================+==========+==============================================+=========+
| R6 balance   | The balance is made on placement parasitics. | serious  | Balance on parasitics that see the detours.  | open    |
| before       | Routed and extracted, the core_clk registers |          | A balance on the global route was tried: it  |         |
| routing      | arrive from 3.06 to 4.22 ns (skew 1.16 ns,   |          | read the latest sink at 4.68 ns and added    |         |
|              | 3.93 ns from the pad), against 0.43 ns of    |          | over 2,400 cells in two rounds, so it was    |         |
|              | skew before routing. One sched leaf carries  |          | stopped and left out. Clock nets on Metal3   |         |
|              | 0.45 pF once routed.                         |          | to Metal5 gave 3.80 ns and 1.38 ns of skew   |         |
|              |                                              |          | in run flow-np16-m3.                         |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+---------+
| R7 routed    | extract_parasitics alone left 40,467 drivers | serious  | Every extraction is written to a SPEF and    | fixed   |
| reports not  | unannotated, so the routing stage's reports  |          | read back for each corner (76 drivers left   |         |
| extracted    | and the project's clock check read the       |          | unannotated, on nets without wires).         |         |
|              | estimate: about 2.80 ns of insertion on a    |          |                                              |         |
|              | layout at 3.93 ns.                           |          |                                              |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+---------+
| R8 clock-pin | After routing, 12 register clock pins are    | minor    | Size each bank buffer by its wire, not the   | open    |
| slew after   | over 150 ps at the typical corner, the worst |          | spread of its registers, and split long      |         |
| routing      | 0.425 ns on a jtag leaf of 0.39 pF and one   |          | leaves.                                      |         |
|              | 8x bank buffer driving 0.296 pF.             |          |                                              |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+---------+
| R9 delay     | The ungated registers and macros take 166    | serious  | One chain of delay cells in front of each    | open    |
| cells that   | delay cells of their own, which toggle in    |          | early tree's top buffer instead of cells at  |         |
| never stop   | idle: 0.84 mW at the typical corner, 24% of  |          | its sinks. Every tree had a sink near the    |         |
|              | the last full-load figure.                   |          | ceiling, so no chain was placed; clock nets  |         |
|              |                                              |          | on Metal3 to Metal5 halved the delay cells.  |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+---------+
| R10          | The tx_clk divider, balanced to the tx data  | minor    | Place the divider beside the tx_clk pad.     | fixed   |
| scan_out1    | registers, launches scan_out1 on the falling |          |                                              |         |
| in shift     | edge and is 2.0 mm from its pad: shift setup |          |                                              |         |
|              | -0.253 ns after repair.                      |          |                                              |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+---------+
| R11 ts       | The balance takes the ts registers, which    | minor    | Take a sink only where the timer sees        | fixed   |
| registers    | reach core_clk through the ts clock          |          | core_clk on its pin.                         |         |
| balanced     | multiplexer, as core_clk sinks: 231 cells.   |          |                                              |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+---------+
| R12 bank     | The balance looks for bank buffers by a name | minor    | None needed: the cells stand behind the bank | noted   |
| grouping     | that insert_buffer never gives, so a bank is |          | buffers, where they stop with the gate. The  |         |
|              | never delayed as a whole.                    |          | stage's comment now says so.                 |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+---------+

The statuses above are those after run ``flow-np16-m3``. On the layout of
run ``release2``, R6's skew held: the project's clock check measured 0.499
ns over 5,061 sinks after routing (limit 0.6 ns), and sign-off found 23
register clock pins at 180.5 ps at typical, behind 1x register-bank gates
with 8 registers (R8). From run ``release3`` on, both ECO stages mend each
register clock pin over 0.18 ns of slew at the slow corner on the
extraction, by splitting its bank gate or by a buffer beside the pins, and
sign-off of that run found no clock-pin slew miss (R8); but R6's skew did
not hold there: 0.663 ns, since those buffers added a stage in front of
the latest sinks after the clock ECO had set the latency window. The balance now
shares its delay as high in each branch as it can, so the always-open
branch takes a few chains in front of its tree cells instead of a chain at
each sink (R9): the clock stage placed 390 delay cells where ``release2``'s
placed 2,980, and the balance's delay cells drew 170 uW in idle at the slow
corner in run ``flow12`` against 240 uW in ``release2``. Idle power as a
share of full load did not fall with them (``runs/flow12.rst``). From run
``release4`` on, the ECO mends clock-pin slew first, routes and extracts
the mends, and only then draws its latency window; a pin still over the
limit is mended only where the window has room. R6's skew held again:
0.570 ns over 5,061 sinks, and sign-off found no clock-pin slew miss (R8;
``runs/flow14.rst``). Run ``release5``, a clean build of the same rules
whose ts delay chains are named in another order, read 0.550 ns, and the
project's clock check, which now judges clock-pin slew in every mode,
found none over 150 ps at typical (``runs/release5.rst``).

Review of the revision at RTL freeze
====================================

The first routed layout of the frozen RTL (run ``flow-np16-m3``) missed its
power, clock and read-path targets, and the architecture was revised for
idle power, partial load, the clock tree, frame buffer reads, the status
outputs and the outline. That revision was reviewed in the same way, with the
routed run's records and the RTL for facts. The findings are listed below with
their status after runs ``flow4``, ``flow5``, ``release1`` and ``release2``.

+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| Finding      | Failing case                                 | Severity | Fix                                          | Covered by                 | Status  |
+==============+==============================================+==========+==============================================+============================+=========+
| E1 tick-     | The tick is high in phase 12 and subseconds  | serious  | Each timebase gate opens in the cycle in     | timebase and review runs,  | pass    |
| gated        | change at its end. A compare register loaded |          | which its registers load today: next time in | emissions at a period's    |         |
| compare      | only in the tick cycle fires P1 one period   |          | phase 11, time in the tick, and the compare  | time and one unit either   |         |
|              | late, and next-time registers loaded at the  |          | register on a gate of its own opened in      | side; RTL assertion that   |         |
|              | tick run subseconds at half rate.            |          | phase 0, at an arm and the cycle after it.   | subseconds advance by the  |         |
|              |                                              |          |                                              | step at every tick; both   |         |
|              |                                              |          |                                              | seen to fail on each fault |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| E2 TS byte   | A TS data register gated by the registered   | serious  | ``u_gate_ts_input`` takes ``ts_valid``       | timebase run: isolated     | pass    |
| after a gap  | ``ts_valid`` misses every byte that follows  |          | straight from its pad, valid 15 ns into the  | valid bytes and bursts of  |         |
|              | an idle cycle.                               |          | 37 ns period.                                | 1 to 8, all CRCs good;     |         |
|              |                                              |          |                                              | fails on the faulty gate   |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| E3 ungated   | Free-running sinks on a small branch at the  | serious  | They stand behind ``u_cg_free`` at the gate  | the project's clock check  | pass    |
| branch       | cluster arrive 2 ns before the gated         |          | cluster and are balanced with the gated      | over every core_clk sink   |         |
| outside the  | branches.                                    |          | branches.                                    | on the routed layout: in   |         |
| skew limit   |                                              |          |                                              | release8 insertion 3.368   |         |
|              |                                              |          |                                              | ns and skew 0.567 ns over  |         |
|              |                                              |          |                                              | 5,082 sinks (release7:     |         |
|              |                                              |          |                                              | 3.406 and 0.521 ns,        |         |
|              |                                              |          |                                              | release6: 3.580 and 0.690  |         |
|              |                                              |          |                                              | ns, a miss)                |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| E4 idle flop | The planned idle list held 52 flip-flops     | serious  | The idle budget is drawn from the netlist.   | the power check's idle     | pass    |
| count        | where the netlist clocks 76 in every cycle.  |          | Slow synchronizers run on gates opened once  | table, and idle_sinks.py,  |         |
| understated  |                                              |          | per period or by activity, named in their    | which gives each clock pin |         |
|              |                                              |          | crossing entries.                            | running in idle its reason |         |
|              |                                              |          |                                              | (301 of 302 in flow5, 281  |         |
|              |                                              |          |                                              | of 281 in release1, 290 of |         |
|              |                                              |          |                                              | 290 in release2)           |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+
| E5 status    | With 3.2 ns of latency and 4.35 ns of pad    | serious  | Asynchronous levels straight from registers, | signoff timing in every    | pass    |
| outputs at   | into 10 pF, the pin budget against core_clk  |          | bounded by 8.4 ns from the register's clock  | mode; status_outputs       |         |
| the common   | misses by about 0.7 ns.                      |          | pin with hold removed; the interface gives   | structure check; testbench |         |
| latency      |                                              |          | the host's sampling rule.                    | assertion at the pins      |         |
+--------------+----------------------------------------------+----------+----------------------------------------------+----------------------------+---------+

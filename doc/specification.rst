=========================
Otsego-T2MI specification
=========================

1 Design
========

Otsego-T2MI is the T2-MI input processor and SFN frame scheduler of a DVB-T2
exciter. It sits between the distribution network and the exciter's modulator.
It takes T2-MI packets from an 8-bit parallel transport stream, keeps up to
6 ms of baseband frames in per-PLP queues, and releases them to the modulator
as T2 frames and future-extension (FEF) parts. Each superframe starts at its
emission time, which is the stream's timestamp plus the network delay plus
this transmitter's offset, on a time base disciplined by the GNSS 1PPS. The P1
fields, the L1-pre and the L1-post are rebuilt on the chip with their dynamic
fields updated. Configuration arrives in band, in individual-addressing packets
and in a private register-write packet.

The chip is one flat level, ``otsego_chip``, in IHP SG13G2. It contains about
31,000 standard cells and 12 SRAM macros in a ring of 64 pads. The core clock
is 118.857 MHz (8.413 ns), 13 times the 64/7 MHz sample rate of an 8 MHz
channel, so one elementary period of the channel is 13 core cycles.

The number of PLP contexts is the parameter ``NUM_PLP``, from 4 to 16. Trial
synthesis counted the cells at 8 and 16, and the design is built and frozen
with 16. Throughput does not depend on it.

1.1 Targets
-----------

The targets below hold at the slow corner (1.08 V, 125 C), with hold also
checked at the fast corner. The measured figures, with the runs that made
them, are kept in the target table of the README. Budgets that rest on the
SRAM macros' Liberty models are estimates.

+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Figure                   | Target                                       | Checked by                     | Result       |
+==========================+==============================================+================================+==============+
| Core clock               | 118.857 MHz (8.413 ns) in modes func and     | signoff timing, extracted      | README       |
|                          | mbist, 25 MHz in shift                       | parasitics, 5% OCV             |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| TS input                 | valid 15 ns after the rising edge of ts_clk, | signoff port budgets           | README       |
|                          | held 2 ns                                    |                                |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Modulator output         | 7.5 ns setup and 1.0 ns hold against tx_clk, | signoff port budgets           | README       |
|                          | 10 pF on each output                         |                                |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Input throughput         | one byte per ts_clk cycle (1000 bytes per    | throughput run                 | README       |
|                          | 1000 clocks)                                 |                                |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Compare to tx_p1         | at most 6 core cycles                        | RTL assertion, timebase and    | README       |
|                          |                                              | workload runs                  |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Clock insertion delay    | 3.5 ns or less from the pad (budget 3.05 ns, | clock tree script              | README       |
|                          | estimate)                                    |                                |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Clock skew               | 0.6 ns or less                               | clock tree script              | README       |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Utilization              | 56%                                          | floorplan check in CI          | README       |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Die                      | square, 2,680 µm, 16 pads per side           | floorplan check in CI          | README       |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Static IR drop           | under 2% per rail at 1.25 times full-load    | signoff power grid             | README       |
|                          | power (1.6% at full load)                    |                                |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Idle power               | standard cells at 15% of full load or less   | power script, idle and         | README       |
|                          |                                              | workload runs                  |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Partial-load power       | standard cells at 40% of full load or less   | power script, partial and      | README       |
|                          |                                              | workload runs                  |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Gated flops              | 90% or more behind a clock gate              | gating script on the netlist   | README       |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| SRAM enables in idle     | none in any idle cycle                       | idle run                       | README       |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Memory BIST              | pass on all 12 macros in simulation of the   | mbist run                      | README       |
|                          | final netlist                                |                                |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Scan                     | two chains at 25 MHz, balanced within one    | scan shift simulation          | README       |
|                          | flop                                         |                                |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Cells                    | about 31,000 (ceiling 62,000)                | synthesis                      | README       |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| TopMetal2 spacing        | 5 µm between lines wider than 5 µm that run  | spacing script                 | README       |
|                          | side by side for over 50 µm                  |                                |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+
| Layout                   | DRC and LVS clean without waivers, antennas  | signoff                        | README       |
|                          | repaired                                     |                                |              |
+--------------------------+----------------------------------------------+--------------------------------+--------------+

2 Units and pipeline
====================

Data flows from the west pads to the east pads. Each unit is a module in a file of
the same name, and the units are listed below in the order of the data path.

+-----------------+------------------------+-------------------------------------------------------------+
| Unit            | Clock                  | Function                                                    |
+=================+========================+=============================================================+
| ``ts_rx``       | ts_clk                 | TS packet sync, PID filter, continuity check, T2-MI packet  |
|                 |                        | reassembly and CRC-32 check, word stream into the elastic   |
|                 |                        | buffer                                                      |
+-----------------+------------------------+-------------------------------------------------------------+
| ``ebuf``        | ts_clk (write),        | 512 x 32 two-port elastic buffer with Gray-coded pointers   |
|                 | core_clk (read)        |                                                             |
+-----------------+------------------------+-------------------------------------------------------------+
| ``t2mi_parse``  | core_clk               | reads the word stream and dispatches packets by type        |
+-----------------+------------------------+-------------------------------------------------------------+
| ``fb_ctrl``     | core_clk               | frame buffer of eight banks, admission, write packing, bank |
|                 |                        | arbitration, read capture, per-context counters             |
+-----------------+------------------------+-------------------------------------------------------------+
| ``fb_index``    | core_clk               | 256 x 48 frame descriptors in arrival order                 |
+-----------------+------------------------+-------------------------------------------------------------+
| ``timebase``    | core_clk, own gates    | 1PPS synchronizer, 13-cycle phase, seconds and subseconds,  |
|                 |                        | lock                                                        |
+-----------------+------------------------+-------------------------------------------------------------+
| ``scheduler``   | core_clk               | emission time, time compare, T2 frame and FEF sequencing,   |
|                 |                        | release walk                                                |
+-----------------+------------------------+-------------------------------------------------------------+
| ``l1_sig``      | core_clk               | P1 fields and sequence, L1-pre and L1-post with CRC-32,     |
|                 |                        | current and next L1 copies                                  |
+-----------------+------------------------+-------------------------------------------------------------+
| ``tx_out``      | core_clk               | tagged byte stream, ``tx_p1``, forwarded clock              |
+-----------------+------------------------+-------------------------------------------------------------+
| ``cfg_regs``    | core_clk               | registers written in band, sticky status bits               |
+-----------------+------------------------+-------------------------------------------------------------+
| ``jtag_tap``    | jtag_tck, ungated      | TAP, IDCODE, BIST control and status, statistics            |
+-----------------+------------------------+-------------------------------------------------------------+
| ``mbist``       | core_clk               | March C- test of all 12 macros                              |
+-----------------+------------------------+-------------------------------------------------------------+

The TS pads are sampled by an input register bank on ts_clk, whose byte
registers are gated by ``ts_valid`` at the pad (section 7), and ``ts_rx`` sees
each byte one clock later. ``ts_rx`` reassembles T2-MI packets
and writes them into the elastic buffer as 32-bit words, with a control word
after each group of up to eight data words (section 10). The core side reads
one word per cycle. ``t2mi_parse`` streams baseband frames to ``fb_ctrl`` as
they arrive, stages short packets in registers and writes L1 packets
into the next L1 copy. A word written by ``ts_rx`` is consumed by the parser
in under 40 core cycles.

``fb_ctrl`` writes a frame's descriptor into the index when the frame starts,
packs two 32-bit words into each 64-bit frame buffer word and ends the frame
with a status word (section 11). The scheduler starts a superframe when the
time reaches its emission time. At each T2 frame start it walks the index
(section 12), reads released frames back from the frame buffer and hands their
bytes to ``tx_out`` behind the P1 and L1 bytes from ``l1_sig``.

The input takes one byte per ts_clk cycle (27 MB/s) without stalling, and
the frame buffer accepts a 64-bit word per core cycle. The output carries
one byte per tx_clk period (59.4 MB/s), about twelve times a 40 Mbit/s
multiplex.

3 Memories
==========

3.1 Macros
----------

Every macro sits behind a wrapper. The table gives the macros with their LEF
sizes, which add up to 1.52 mm².

+--------------------+-------------------------------------+--------+-----------------+----------------------------+
| Instance           | Macro                               | Count  | Size (µm)       | Clocks                     |
+====================+=====================================+========+=================+============================+
| elastic buffer     | ``RM_IHPSG13_2P_512x32_c2_bm_bist`` | 1      | 685.5 x 219.8   | port A ts_clk (write),     |
|                    |                                     |        |                 | port B core_clk (read)     |
+--------------------+-------------------------------------+--------+-----------------+----------------------------+
| frame buffer banks | ``RM_IHPSG13_1P_512x64_c2_bm_bist`` | 8      | 784.5 x 191.3   | core_clk                   |
+--------------------+-------------------------------------+--------+-----------------+----------------------------+
| frame index        | ``RM_IHPSG13_1P_256x48_c2_bm_bist`` | 1      | 596.5 x 118.8   | core_clk                   |
+--------------------+-------------------------------------+--------+-----------------+----------------------------+
| L1 copies          | ``RM_IHPSG13_1P_256x32_c2_bm_bist`` | 2      | 416.6 x 118.8   | core_clk                   |
+--------------------+-------------------------------------+--------+-----------------+----------------------------+

Each wrapper ties all ``*_DLY`` pins high and ties the functional and BIST bit
masks to all ones at the macro. BIST write data is one pattern bit, registered
beside the macro and fanned out there, so the bank channels carry no per-bit
BIST wiring. The reading port's ``DOUT`` (``B_DOUT`` for the elastic buffer) is
captured in a register at the pins, with nothing between them but the
register's enable multiplexer. A memory enable is asserted only in a cycle that
accesses that macro, and only for the bank addressed. Each macro clock pin
(``A_CLK``, ``B_CLK`` and their ``BIST_CLK`` pins) is driven through a clock gate
in the wrapper, enabled by the ``MEN`` or ``BIST_MEN`` of the same port, so it
toggles only in a cycle that accesses that port. The capture register stays on
the unit clock.

A read presents address, ``MEN`` and ``REN`` in cycle n. ``DOUT`` is valid in
cycle n+1 and the capture register holds it in cycle n+2.

3.2 Frame buffer
----------------

The frame buffer is one circular store of 4096 words of 64 bits, 262,144 bits
or 32 KB, written in arrival order and shared by all PLP contexts, so that one
PLP alone can use all of it. The derivation of its cover at a 40 Mbit/s
multiplex is given below.

==================================================================  =====  ============
Quantity                                                            Words  At 40 Mbit/s
==================================================================  =====  ============
Words that can be in use (4096 less one)                            4,095  6.55 ms
6 ms of multiplex                                                   3,750  6.00 ms
Same with status words and padding, shortest frames (48 + 1 words)  3,829  6.13 ms
Margin                                                              266    0.43 ms
One 64800-bit frame of 6,730 bytes (842 + 1 words)                  843    1.35 ms
==================================================================  =====  ============

The shortest DVB-T2 baseband frame (3,072 bits, 384 bytes) gives the largest
share of status words. At a T2 frame start the store holds the delay spread,
which is the frames received for that T2 frame and for later ones, the last of
them in part. A frame is allocated its full size at its start, but its words
need room only as they arrive (section 11.3). Words of its allocation that
older frames still hold are freed by the release walk, which sends at about
twelve times the 40 Mbit/s input, before the frame's data reaches them. With
64800-bit frames, 6 ms before a T2 frame start is four frames and 3,080 bytes
of a fifth, which take 3,757 words, although the five frames are allocated
4,215. Release may start before a frame's last word has arrived, so a frame is
never held whole.

3.3 Frame index
---------------

The index holds 256 descriptors of 48 bits, of which 42 are used. A frame of
the shortest DVB-T2 size occupies 49 words, so at most 83 such frames fit in
the frame buffer and the index is not the limit. Only frames of 120 bytes or
less (15 data words) can fill the index before the buffer.

3.4 Elastic buffer
------------------

The elastic buffer holds 512 words of 32 bits (2 KB). It passes each word on as
soon as it is written, so it does not have to hold a packet. Its fill is derived
below for a byte in each cycle of a 27 MHz ts_clk.

====================================================================  ===========================
Quantity                                                              Value
====================================================================  ===========================
Peak write rate, one word per ts_clk                                  27 Mword/s
Average write rate, 4 bytes per data word and one control word per 8  7.6 Mword/s
Drain, one word per core cycle                                        118.86 Mword/s
Words in flight in the pointer synchronizers                          5 or fewer
Parser stall absorbed at the peak write rate                          507 ts_clk cycles (18.8 µs)
====================================================================  ===========================

The drain is 4.4 times the peak write rate, so the buffer runs nearly empty.
The depth of 512 words leaves a wide margin over what the rate needs.

3.5 Read timing
---------------

The read data of each macro is captured at its pins because the access time
leaves little of the core clock period. The budget at the slow corner is
derived below from the macros' Liberty models, so it is an estimate.

==================================================  ============
Item                                                ns
==================================================  ============
``core_clk`` period                                 8.413
Setup uncertainty, 3%                               0.253
Capture register setup                              0.10
Clock to ``DOUT`` from the model (estimate)         6.42 to 6.73
Same with the 5% late derate (estimate)             7.06
Left for the wire and skew to the capture register  1.00
==================================================  ============

The frame buffer's bank multiplexer takes the capture registers one cycle
after they load (section 11.4). The elastic buffer's ``B_DOUT`` path has the
same budget (7.03 ns derated).

3.6 Memory BIST
---------------

During BIST, ``BIST_CLK`` of all macros is ``core_clk``, including port A of
the elastic buffer. ``BIST_EN`` switches the macro's internal clock and has no
timing arc, so neither static timing nor simulation of the model would flag an
access near its edges. BIST therefore runs only with the memories idle, in the
following sequence.

#. The synchronized run bit from the TAP rises.
#. The front-end reset handshake runs (section 4.3) and ``t2mi_parse``,
   ``fb_ctrl``, ``fb_index``, ``scheduler``, ``l1_sig`` and ``tx_out`` are held
   cleared.
#. After 4 cycles ``BIST_EN`` rises, with ``MEN`` and ``BIST_MEN`` low, and
   after 4 more cycles March C- runs on all 12 macros in parallel. Each macro
   is addressed up to its size, with a solid background from the pattern
   bit. The elements are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
   down(r1,w0) and up(r0).
#. Done and one fail bit per macro are set.
#. When the run bit falls, ``BIST_MEN`` goes low, ``BIST_EN`` falls 4 cycles
   later, and after 4 more cycles the units are released. They leave reset
   empty and the front end restarts.

``MEN`` and ``BIST_MEN`` of each macro must be low in the two cycles before and
the two cycles after each ``BIST_EN`` edge. Every wrapper asserts this. The
macro clock gates are then closed, so both clocks of the macro's internal
multiplexer are low when it switches.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The chip has three clock inputs and one forwarded clock. The SDC names below
are fixed because the sign-off limits name them.

+--------------+------------------------------+----------+--------------+--------------+------------------------+
| SDC name     | Source                       | Period   | Setup        | Modes        | Relation               |
|              |                              | (ns)     | uncertainty  |              |                        |
|              |                              |          | (ns)         |              |                        |
+==============+==============================+==========+==============+==============+========================+
| ``core_clk`` | port ``clk``                 | 8.413    | 0.253        | func, mbist  | reference              |
+--------------+------------------------------+----------+--------------+--------------+------------------------+
| ``ts_clk``   | port ``ts_clk``              | 37.037   | 1.112        | func, mbist  | asynchronous           |
+--------------+------------------------------+----------+--------------+--------------+------------------------+
| ``jtag_tck`` | port ``jtag_tck``            | 100      | 3.0          | all          | asynchronous           |
+--------------+------------------------------+----------+--------------+--------------+------------------------+
| ``tx_clk``   | generated on the falling     | 16.826   | 0.505        | func, mbist  | core_clk divided by 2  |
|              | edges of ``core_clk``, port  |          |              |              |                        |
|              | ``tx_clk``                   |          |              |              |                        |
+--------------+------------------------------+----------+--------------+--------------+------------------------+
| ``scan_clk`` | port ``clk``                 | 40       | 1.2          | shift        | reference              |
+--------------+------------------------------+----------+--------------+--------------+------------------------+

Setup uncertainty is 3% of each period and hold uncertainty is 50 ps. OCV is
5% early and late on cells and nets. The 1PPS input ``pps`` is asynchronous
data, not a clock.

4.2 Forwarded clock
-------------------

``tx_phase`` toggles each core cycle, and the divider flop copies it to
``tx_clk`` on the falling edge of ``core_clk``. The output registers load only
at core edges where ``tx_phase`` is 1, which end a cycle while ``tx_clk`` is
high. The modulator samples them at the next rising edge of ``tx_clk``, 1.5
core periods after the launch. The margins at the modulator are derived below,
before pad mismatch and OCV.

=====================================================  =====
Item                                                   ns
=====================================================  =====
Launch edge to the sampling edge of ``tx_clk``         12.62
Modulator setup                                        7.50
Setup margin                                           5.12
Previous rising edge of ``tx_clk`` to the launch edge  4.21
Modulator hold                                         1.00
Hold margin                                            3.21
=====================================================  =====

A divider on the rising edge would leave 0.9 ns of setup margin, less than the
uncertainty and the OCV on two pad delays of about 4 ns, and is not used.
Static timing sees a launch at each core edge, so the SDC defines ``tx_clk``
on the falling edges of ``core_clk`` and gives the paths from ``core_clk`` to
``tx_clk`` a multicycle of two for setup and one for hold, counted at the start
clock. The RTL asserts the launch phase that this multicycle relies on. Both
``tx_clk`` and its data use the same output pad cell, so the pad delays track.

4.3 Resets
----------

Three resets are used, and the BIST hold acts as a fourth on the core units.
Their scope and minimum length are given below.

+------------------------+--------------------------------------+----------------------------+----------------------+
| Reset                  | Scope                                | Minimum length             | Release              |
+========================+======================================+============================+======================+
| ``rst_n`` (pad, active | whole chip except the TAP: both      | 148 ns, four ts_clk        | through one two-flop |
| low)                   | clock domains, registers, timebase   | periods                    | synchronizer per     |
|                        | and status                           |                            | domain               |
+------------------------+--------------------------------------+----------------------------+----------------------+
| ``jtag_trst_n`` (pad,  | TAP only                             | 100 ns, one TCK period     | asynchronous         |
| active low)            |                                      |                            |                      |
+------------------------+--------------------------------------+----------------------------+----------------------+
| front-end reset        | ``ts_rx``, both elastic buffer       | its handshake, at most 8   | clears itself when   |
| (``CONTROL.FE_RESET``) | pointers, the parser's open packet,  | ts_clk periods and 8 core  | the handshake        |
|                        | ``fb_ctrl``'s open frame             | cycles (0.37 µs at 27 MHz) | completes            |
+------------------------+--------------------------------------+----------------------------+----------------------+
| BIST hold              | front end as above, then             | the length of the test     | when the TAP clears  |
|                        | ``t2mi_parse``, ``fb_ctrl``,         |                            | the run bit          |
|                        | ``fb_index``, ``scheduler``,         |                            |                      |
|                        | ``l1_sig``, ``tx_out``               |                            |                      |
+------------------------+--------------------------------------+----------------------------+----------------------+

``rst_n`` clears all flops at once, so entering reset needs no clock. Its
minimum length is four periods of the slowest clock that it resets (ts_clk at
27 MHz). Every crossing between the core and ts domains, the longest being the
four-phase front-end handshake, is then held in reset on both sides for more
than two edges of each clock, and the reset cannot end between the two stages
of a synchronizer on one side only. The two domains leave reset up to two
ts_clk periods apart, and no port accepts a transfer until the logic behind it
has left reset. While ``scan_mode`` is high the reset synchronizers pass
``rst_n`` straight through.

``jtag_trst_n`` resets the TAP asynchronously, and ``rst_n`` leaves the TAP
alone. The signals from the TAP to the core are levels or toggles held in TAP
registers, so one TCK period is enough. The core follows the TAP's reset values
through the core's synchronizers.

The front-end reset is a reset of the ts domain alone, with the core side of
the front end. It is set by a register write and runs a four-phase handshake.

#. The core raises ``fe_req``, which is synchronized into the ts domain.
#. The ts side holds its clear, clears its write pointer and returns
   ``fe_ack``, which is synchronized into the core domain.
#. The core clears the read side and drops ``fe_req``.
#. The ts side releases its clear and drops ``fe_ack``. When the core sees it
   low, the handshake is complete and ``FE_RESET`` clears itself.

Each synchronization takes up to three edges of the receiving clock and each
reply one more, so the handshake ends within 8 ts_clk periods and 8 core
cycles. The core side of the front end is held clear while ``fe_req`` or its
copy of ``fe_ack`` is high. The parser drops its open packet, and ``fb_ctrl``
ends its open frame as ABORTED. Stored frames, the index, the timebase, the
scheduler, the L1 copies and the registers are not affected. ``ts_lock`` falls
and ``ts_rx`` hunts for sync again, and ``ts_rx`` loads ``TS_PID`` while its
clear is held. If ts_clk is stopped the handshake waits for it, and so does
BIST, which uses the same handshake.

4.4 Modes
---------

Three modes are signed off, each with an SDC file. They are listed below.

+----------+------------+----------+--------------------------------------+--------------------------------+
| Mode     | scan_mode  | scan_en  | Clocks                               | Use                            |
+==========+============+==========+======================================+================================+
| func     | 0          | 0        | core_clk, ts_clk, jtag_tck, tx_clk   | operation                      |
+----------+------------+----------+--------------------------------------+--------------------------------+
| shift    | 1          | 1        | scan_clk at 25 MHz on ``clk``, also  | scan shift over two chains     |
|          |            |          | reaching the ts domain through       |                                |
|          |            |          | ``otsego_clock_mux``                 |                                |
+----------+------------+----------+--------------------------------------+--------------------------------+
| mbist    | 0          | 0        | as func, with all macros clocked     | memory BIST started from the   |
|          |            |          | through ``BIST_CLK`` by core_clk     | TAP                            |
+----------+------------+----------+--------------------------------------+--------------------------------+

The mbist constraints source the func constraints and set no case analysis on
the BIST enable, a TAP register; their own text gives the reason. In shift, all scanned registers run on scan_clk and the
asynchronous resets come from ``rst_n`` directly. The two chains are balanced
to within one flop. TAP registers are not scanned, the ``tx_clk`` divider is
first in its chain, so that both scan outputs change on the rising edge, and no
chain ends on the first stage of a synchronizer. The divider hands its bit
through a buffer of its own to a rising-edge register half a period later, so
no lockup latch follows it; chain 0 passes from the ts registers to the core
registers through the lockup latch ``scan_lockup_ts``.

5 Pads and pinout
=================

Each side holds 16 pads, among them one core ``VDD`` and one core ``VSS``. The
signal pads of each side are given below in order, left to right on the north
and south sides and bottom to top on the east and west sides.

+--------+----------------------------------------------------------------+----------------------------+
| Side   | Signal pads in order                                           | Supply pads                |
+========+================================================================+============================+
| West   | ``ts_clk``, ``ts_data[7:0]``, ``ts_valid``, ``ts_sync``,       | VDD, VSS, IOVDD, IOVSS     |
|        | ``pps``                                                        |                            |
+--------+----------------------------------------------------------------+----------------------------+
| East   | ``tx_clk``, ``tx_data[7:0]``, ``tx_tag[2:0]``, ``tx_p1``       | VDD, VSS, IOVSS            |
+--------+----------------------------------------------------------------+----------------------------+
| North  | ``clk``, ``rst_n``, ``st_tb_lock``, ``st_ts_lock``,            | VDD, VSS, 3 IOVDD, 3 IOVSS |
|        | ``st_crc_err``, ``st_overflow``, ``st_late``, ``st_fef``       |                            |
+--------+----------------------------------------------------------------+----------------------------+
| South  | ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo``,        | VDD, VSS, 2 IOVDD, IOVSS   |
|        | ``jtag_trst_n``, ``scan_en``, ``scan_mode``, ``scan_in0``,     |                            |
|        | ``scan_in1``, ``scan_out0``, ``scan_out1``                     |                            |
+--------+----------------------------------------------------------------+----------------------------+

The supply pads are set between the signal pads by the floorplan, keeping the
signal order and placing ``clk`` near the middle of the north side, where the
clock trunk starts.

Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``, the same
cell for ``tx_clk`` and its data. The output cell's Liberty capacitance limit
(2.6 pF at the slow corner) is below the 10 pF board load, while its delay
tables reach 30 pF. Each output pad's outside pin is therefore listed as a
macro pin in the sign-off configuration and held to the range of its tables.
The pin functions and their timing are given in the Otsego-T2MI interface,
section 1.

6 Floorplan and clocking
========================

6.1 Die and core
----------------

The die is core-limited. Its size was fixed at RTL freeze from the placed
netlist of run ``flow-np16-m3`` at 2,685 µm and is derived below. The die area
is held to 7.21 mm² or less. The netlist of the revised RTL places 0.6%
smaller (593,089 µm² against 597,701 µm² with scan flip-flops, run
``flow8``), which gave 55.97% on the 2,685 µm die, so the die is now 2,680 µm,
7.18 mm².

==================================================  ==========================
Quantity                                            Value
==================================================  ==========================
Macros, sum of the LEF sizes                        1.521 mm²
Standard cells placed, scan flip-flops included     0.597 mm²
Core area at 56% starting utilization               3.76 mm², 1,940 µm square
Pad ring, bond pads and seal ring                   370 µm on each side
Die                                                 2,680 µm square, 7.18 mm²
Pads per side, 16 of 80 µm                          1.28 mm of about 2.0 mm
==================================================  ==========================

Starting utilization counts the placed cells and macros over the core, and the
final figure adds the clock tree and repair cells.

6.2 Macro placement
-------------------

The eight frame buffer banks form two columns of four in the south half, flush
with the west and east core edges. Two columns of 784.5 µm leave a spine of
about 371 µm between them, which ``fb_ctrl`` fills. In each column the banks
are paired with their pin edges facing a shared channel of at least 110 µm
(the lower bank mirrored, the upper one upright), and the pairs stand back to
back. A column is then 4 x 191.3 + 2 x 110 = 985 µm high. Each bank's capture
registers stand in a strip of its channel 24 µm deep along its read-data
pins. The floorplan finds them as the flip-flops on the bank's ``A_DOUT`` nets
and holds them there by a placement region, so that each ``A_DOUT`` net stays
under the macro's 64 fF limit.

The macros block Metal1 to Metal4, so all wires in a channel run along it on
Metal3 or Metal5. Metal5 runs east to west, so signals cross over the banks
only in that direction. The track count of a channel is derived below.

=========================================================================  =========
Quantity                                                                   Value
=========================================================================  =========
Channel width                                                              110 µm
Tracks per layer at the 0.42 µm pitch                                      261
Tracks on Metal3 and Metal5                                                about 520
Wires (write data, two banks' read data, address, enables, BIST controls)  about 240
Tracks used                                                                46%
=========================================================================  =========

Should the tracks be laid at 0.48 µm instead, a channel holds 458 tracks and
52% are used.

The north half holds the logic and the other four macros. The elastic buffer
is at the north-west, near the TS pads, with its pins facing south towards
``ts_rx`` and ``t2mi_parse``. The index stands on top of the east column, back
to back with its top bank and flush with the column's west edge, its pins
facing north towards ``fb_ctrl``; its capture registers stand in a strip along
its read-data pins, as a bank's do. The head of the spine stays open: the macro
blocks Metal1 to Metal4, so no vertical wire crosses it, and where it headed the
spine (up to run release1) the traffic between the spine and the north half
detoured through the gap beneath it. The
two L1 macros are at the north-east, near ``l1_sig`` and ``tx_out``, which sits
against the east pads. ``jtag_tap`` and ``mbist`` are at the foot of the spine
near the south pads.

6.3 Power grid
--------------

The grid is a TopMetal1 and TopMetal2 ring and mesh fed from the eight core
supply pads, one VDD and one VSS pad on each side. Each pad is joined to its
ring line by a stub onto the pad's rail pin. VDD, the outer ring, has
TopMetal2 stubs. VSS has TopMetal1 stubs under the VDD ring on the north and
south sides, and on the west and east sides the TopMetal2 stubs that the ring
brings to the pad ring. The IR analyses feed each rail at the pad ends of its
four stubs. Metal1 rails feed the cells, and Metal5 straps over the macros
reach their Metal4 supply pins. A TopMetal2 line wider than 5 µm keeps 5 µm
from any line that runs beside it for more than 50 µm, in straps and rings
alike. Signals use Metal1 to Metal5. The chip is one level, so the whole static
IR limit (1.6% at full load, derived in section 7) belongs to it.

6.4 Clock tree
--------------

The clock enters at the middle of the north side and runs on a trunk to the
centre of the core, where the level 1 gates stand together. ``sg13g2_slgcp_1`` is the
kit's only clock gate and the library allows it a fanout of 8, so each level 2
gate drives its registers directly. The insertion delay from the pad is
budgeted below at the slow corner. The figures are estimates.

=========================================  ====
Stage                                      ns
=========================================  ====
Input pad                                  0.30
Trunk to the core centre                   0.60
Level 1 gate driving its branch buffers    0.55
Branch to the farthest unit, about 1.5 mm  1.20
Level 2 gate driving up to 8 registers     0.40
Total, against 3.5 ns                      3.05
=========================================  ====

The skew limit is 0.6 ns. The ``tx_clk`` divider is clocked on the falling
edge, sees about 0.7 ns in the pad, and has its insertion delay measured
separately.

The tree is built in the following order.

#. The core_clk level 1 gates, ``u_cg_free`` among them, stand in a ring at the
   core centre, at the head of the spine, from which every branch runs north
   or south without a macro in its way. Each gate's enable flip-flop stands
   beside it.
#. A chain of 16x buffers, at most 350 µm apart, runs on the line from the
   clock pad to the ring and drives the gates. Each gate drives a 16x buffer
   beside it, from which its branch is built.
#. The copies of each register-bank gate are dealt out by place. The
   registers of one enable are cut in halves along the longer side of their
   spread until each cluster holds 8 or fewer within 80 µm, and each cluster
   gets a gate copy at its centre that drives it directly. A ``jtag_tck`` gate
   drives 4 at most, since its 1x output with 8 loads broke the 150 ps
   clock-pin slew limit at typical.
#. The tree builder makes the branches below the level 1 gates and the
   ``ts_clk`` and ``jtag_tck`` trees. A clock net over the fanout of 8, or a
   leaf wider than 250 µm, is split.
#. Delay cells below the gates bring every rising-edge ``core_clk`` sink to
   within 0.4 ns of the latest, first on placement estimates and again on the
   global route's parasitics. The delay is shared as high in each branch as
   it can be: level by level from the branch's 16x buffer down, a tree cell
   whose latest sink lies more than 0.15 ns under the aim (0.2 ns under the
   latest sink of the tree) waits on one chain in front of it, and only the
   sinks still early after that get cells of their own. No delay cell stands
   on the trunk.
#. The ts input registers on the ``ts_clk`` root (the ``ts_valid`` input
   register, the ``ts_rx`` gate's enable flip-flop and the data registers
   behind the TS data gate) wait on delay cells for the median latency of
   the ``ts_rx`` gate's sinks, so that the ts port registers lie together.
#. In shift mode the ts registers take the scan clock from the clk pad
   through the ts clock multiplexer. Its scan input waits on delay cells, so
   that the ts registers' median latency on ``scan_clk`` meets the median of
   the ``core_clk`` sinks; in functional mode ``scan_mode`` holds that input
   off.
#. On the routed extraction, the ECO first mends every register clock pin
   over 0.18 ns of slew at the slow corner (0.11 to 0.135 ns at typical,
   against sign-off's 150 ps): a register-bank gate with room on its own
   clock net hands the farther half of its loads to a copy of itself at
   their centre, and other pins get a 4x buffer for each group within
   60 µm. The mends are routed and extracted before the latency window is
   drawn, so that the window holds their stages.
#. The clock ECO then replaces the delay cell in front of the latest sinks
   by a buffer, where no sink below it would fall under the earliest, and
   puts a cell in front of the highest tree cell above each sink more than
   0.55 ns under the latest: the fastest of a 1x buffer and the three delay
   cells (about 0.15, 0.26, 0.34 and 0.62 ns) that covers the shortfall. A
   pin that is still over the slew limit is mended only where the window
   has room: a buffer where its pins stay 0.25 ns under the latest sink, a
   split where the gate's registers stay 0.2 ns over the earliest.
#. Those cells are placed on latencies read before their nets have wires,
   so once the ECO is routed and extracted the window is read again. Each
   sink above its top (3.45 ns from the clock pad pin, or 0.55 ns over the
   earliest sink) has the nearest delay cell in its path made faster by
   the least step that brings it under, where no sink of that cell falls
   under the earliest, and the changed cells are routed again.
#. A second ECO on the routed extraction repairs hold under the shift
   constraints, where the ts registers run on scan_clk and the paths between
   them and the core registers cross the difference between the two trees'
   latencies. The registers that ``rst_n`` resets are port registers of
   scan_clk there; those on the ts root (the ts-side reset synchronizer)
   wait on delay cells for the median of the scan_clk register clock pins.
   Its clock-pin slew mends keep to scan_clk's latency window.

Clock nets are routed on Metal3 to Metal5. The figures of the tree as built
are given in the run records.

6.5 Parasitics in the flow
--------------------------

Every stage of the flow estimates and extracts wire parasitics as sign-off
reads them: vias at the kit's resistances from its technology LEF (20 Ω a cut
on Via1 to Via4, where the platform's estimate takes 2 Ω), and the capacitance
of the kit's one extraction model scaled by 1.12 at the slow corner and 0.88 at
the fast one, the capacitance units of sign-off's own extraction. Up to run
release1 the flow read nominal capacitance at both corners with the platform's
vias, and saw that run's worst path at -1.325 ns where sign-off saw -2.047 ns.
The routing stage repairs setup and hold on the global route, but not slew and
load: there, its buffers lengthened the nets that the router then detoured,
and the routed total negative slack grew from -17.4 to -177 ns (runs
diag-route and release1).

7 Power and clock gating
========================

The exciter spends most of its life idle, so idle power comes from clock gating
and from memory enables asserted only on access. Clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``otsego_clock_gate``, with the test
enable driven by ``scan_en``. The two levels are described below.

+----------+----------------------------------------------+----------------------------------------------+
| Level    | Gates                                        | Enable                                       |
+==========+==============================================+==============================================+
| 1        | one per unit in ``otsego_core``: ``ts_rx``   | the flip-flop ``<unit>_gate_open``, loaded   |
|          | (on ts_clk), ``t2mi_parse``, ``fb_ctrl``,    | in the cycle before each cycle at whose end  |
|          | ``fb_index``, ``scheduler``, ``l1_sig``,     | one of the unit's registers or macros must   |
|          | ``tx_out``, ``cfg_regs``, ``mbist``          | be clocked                                   |
+----------+----------------------------------------------+----------------------------------------------+
| 1        | ``u_cg_free`` in ``otsego_core``             | tied high                                    |
+----------+----------------------------------------------+----------------------------------------------+
| 2        | register-bank gates inferred by synthesis    | the register enable                          |
|          | from register enables                        |                                              |
+----------+----------------------------------------------+----------------------------------------------+
| 2        | gates named in the RTL, listed below         | the event listed below                       |
+----------+----------------------------------------------+----------------------------------------------+

Each unit gate takes its enable from a flip-flop beside it (``ts_rx_gate_open``,
``parse_gate_open``, ``fb_gate_open``, ``index_gate_open``, ``sched_gate_open``,
``l1_gate_open``, ``tx_gate_open``, ``cfg_gate_open`` and ``bist_gate_open``
in ``otsego_core``), clocked by ``u_cg_free`` or, for ``ts_rx``, by ts_clk. Its
input is the unit's request for the next cycle. A unit's own busy terms are
taken as they stand, so the gate stays open one cycle after they fall. An
event from another unit is taken one cycle ahead of the register that carries
it, either from that register's input or, for the many pulses of
``t2mi_parse``, from the producer's own gate. Levels that are held until the
unit takes them (``ebuf_rd_empty``, the BIST run bit, the front-end core clear
and the index's empty flag) reach the unit one cycle later than before. The
front-end reset's ts-side clear is registered once after its synchronizer, so
that the ``ts_rx`` request sees it a cycle ahead. ``ts_valid`` is taken from
its pad.

The elastic buffer's write side runs on the ``ts_rx`` gated clock and its read
side on the ``t2mi_parse`` gated clock, and its enables are combined into those
gates. The ``core_clk`` registers that must run in every cycle, and the clock
pins of the named gates on ``core_clk``, are placed behind ``u_cg_free``. They
then form one branch from the gate cluster, which the clock tree builds to the
latency of the gated branches. The registers behind a named gate have no enable
of their own, so synthesis adds no gate below it and there is no third level.

The gates named in the RTL are listed below with the cycles in which they open.
The flop counts are those of the netlist written by ``make synth``.

==============================  ===================================================  =====  ===============================================
Gate                            Registers                                            Flops  Open in
==============================  ===================================================  =====  ===============================================
``u_timebase.u_cg_next``        next subseconds and carry, seconds plus one, 1PPS    71     phase 11, the cycle before the tick
                                error measures
``u_timebase.u_cg_time``        ``subsec``, lock state and good count                30     phase 12, the tick
``u_timebase.u_cg_seconds``     ``seconds``                                          40     a tick at which ``seconds`` changes
``u_timebase.u_cg_load``        seconds load value                                   40     the cycle after a write to ``SECONDS_LOAD_LO``
``u_scheduler.u_cg_compare``    emission compare: ``pending``, ``armed``,            8      phase 0, the cycle after the tick; an install,
                                ``fire_q``, ``late_q``, fired superframe index              the cycle after it and the cycle after a fire
``u_gate_slow_sync``            synchronizers of the BIST run bit, the statistics    6      phase 12
                                request and ``ts_lock``
``u_gate_status``               the six ``st_*`` registers                           6      a cycle in which one of them changes
``u_fe_reset.u_cg_handshake``   core side of the front-end reset handshake           7      from a request to the cycle after done
``u_ebuf.u_cg_wr_sync``         write-pointer synchronizer                           20     while the synchronized ``wr_busy`` is high
``u_ebuf.u_cg_rd_sync``         read-pointer synchronizer, ``wr_full`` and           22     a ts_clk cycle with a write or clear, or in
                                ``wr_busy``, on ts_clk                                      which ``wr_busy`` is high or the synchronized
                                                                                            read pointer differs from the write pointer
``u_gate_ts_input``             ``in_data`` and ``in_sync``, on ts_clk               9      a ts_clk cycle with ``ts_valid`` high at the pad
memory wrapper gates            each macro clock pin, CLK behind ``u_cg_macro``      --     a cycle with that port's ``MEN`` high,
                                and BIST_CLK behind ``u_cg_macro_bist`` (a gate             or with ``BIST_MEN`` high for
                                for each port in the elastic buffer's wrapper)              ``BIST_CLK``
==============================  ===================================================  =====  ===============================================

Each timebase gate opens in the cycle in which its registers load, so the time
still changes at the end of phase 12 and each period's time is seen from its
phase 0. ``u_gate_ts_input`` takes ``ts_valid`` from the pad, where it is valid
15 ns into the 37 ns period, so the byte after an idle cycle is captured at its
own edge. ``wr_busy`` is high on the write side until every word written has
been read, and for one ts_clk cycle after a clear, so both stages of the
write-pointer synchronizer hold the pointer when its gate closes. The write
side's copy of the read pointer, with ``wr_full`` and ``wr_busy``, follows the
read side behind ``u_ebuf.u_cg_rd_sync``, so the ``ts_rx`` gate closes after
the receiver's last write and does not wait for the word to be read.

A unit gate is opened by the unit's work and never by the passage of time. A
pending emission needs the scheduler's clock only in the cycle in which it
fires, and a running T2 frame or FEF part only in a tick cycle and in the cycle
after its count reaches zero, because time changes only at the tick. The
``mbist`` gate is closed once the run has finished, however long the TAP
leaves the run bit set.

Every configuration register of 4 bits or more, and every statistics counter
and the snapshot in ``fb_ctrl``, loads through an inferred bank gate whose
enable is its own write or count event, below the ``cfg_regs`` or ``fb_ctrl``
unit gate. The narrower control and status bits of ``cfg_regs`` load through
the unit gate alone, whose enable is the union of their update events.

The statistics snapshot reads the TAP's context number, a ``jtag_tck``
register, in the cycle that sees the synchronized request toggle: the number
is decoded one-hot into registers then, and the snapshot loads from the
counters through the core's own multiplexer a cycle later. The crossing from
``jtag_tck`` thus ends on the 16 select registers, behind a 4-to-16 decoder.

The three workloads and their targets are given below. The TS port carries at
most 216 Mbit/s, so full load is one 40 Mbit/s multiplex shared by all
contexts.

+--------------+------------------------------------------------------+----------------------------------+
| Workload     | Conditions                                           | Target                           |
+==============+======================================================+==================================+
| full load    | a 40 Mbit/s multiplex carrying all ``NUM_PLP``       | reference, static IR drop 1.6%   |
|              | contexts, FEF enabled                                | or less                          |
+--------------+------------------------------------------------------+----------------------------------+
| partial      | one PLP at 10 Mbit/s                                 | standard-cell power 40% of full  |
|              |                                                      | load or less                     |
+--------------+------------------------------------------------------+----------------------------------+
| idle         | timebase locked, ts_clk running, ``ts_valid`` low    | standard-cell power 15% of full  |
|              |                                                      | load or less, no memory enable   |
|              |                                                      | in any cycle                     |
+--------------+------------------------------------------------------+----------------------------------+

Static IR drop is linear in current, so the limit of 2% at 1.25 times
full-load power is 1.6% at full load. At least 90% of the flops must be behind
a clock gate. In idle, all gated units must have their clocks stopped.

The registers that are still clocked in idle are listed below, from the same
netlist, with ts_clk running and ``ts_valid`` low.

====================================================  ========  =====  ============================================
Registers                                             Clock     Flops  Reason
====================================================  ========  =====  ============================================
phase counter and tick                                core_clk  5      the elementary-period grid never stops
1PPS synchronizer, delay and edge detect              core_clk  4      ``pps`` is asynchronous and may be high for
                                                                       only 2 cycles
pending 1PPS edge                                     core_clk  1      holds an edge until the next tick
armed seconds load                                    core_clk  1      set by a register write in any cycle
core reset synchronizer                               core_clk  2      releases ``rst_n``
``tx_phase`` and the ``tx_clk`` divider               core_clk  2      ``tx_clk`` runs in idle
``wr_busy`` synchronizer                              core_clk  2      wakes the write-pointer synchronizer
unit gate enable flip-flops                           core_clk  8      each samples its unit's request
``ts_rx_gate_open``                                   ts_clk    1      samples ``ts_valid`` at the pad
``in_valid``                                          ts_clk    1      the first valid byte wakes the receiver
front-end reset request synchronizer, clear and ack   ts_clk    4      a request from the core comes with no
                                                                       ts_clk event that could open a gate
ts reset synchronizer                                 ts_clk    2      releases ``rst_n``
timebase next time, time and lock                     core_clk  101    once per period, in phase 11 or 12
slow synchronizers                                    core_clk  6      once per period, in phase 12
emission compare                                      core_clk  8      once per period, in phase 0
TAP                                                   jtag_tck  31     clocked only while ``jtag_tck`` runs
====================================================  ========  =====  ============================================

In every idle cycle 25 flip-flops are clocked on core_clk and 8 on ts_clk, and
115 more load once per elementary period, which costs about as much as 9
flip-flops clocked in every cycle. The clock pins of the nine unit gates, of
``u_cg_free`` and of the nine named gates behind it toggle in every core_clk
cycle, and those of the ``ts_rx`` gate, ``u_ebuf.u_cg_rd_sync`` and
``u_gate_ts_input`` in every ts_clk cycle. Synthesis copies a gate for every
eight registers, and the clock stage deals the registers of one enable out
again by place (section 6.4), so each named gate stands as one or more copies
in the layout, and every copy's clock pin toggles with its parent's clock.

8 Time base
===========

Time is 40 bits of seconds and 27 bits of subseconds. Subseconds are counted in
the unit of the T2-MI timestamp, which is 1/64 µs in an 8 MHz channel (ETSI TS
102 773, Modulator Interface (T2-MI) for DVB-T2, section 5.2.7). One
elementary period of 7/64 µs is then 7 units, and a second is 64,000,000
units.

The phase counter counts 0 to 12 from the first core cycle after reset and is
never restarted. In the cycle with phase 12 (the tick) the time advances.
The next time is registered at the end of phase 11 and becomes the time at the
end of phase 12, each through a clock gate that opens in that cycle only
(section 7).

#. ``subsec`` becomes ``subsec + SUBSEC_STEP``.
#. If the result is ``SUBSEC_WRAP`` or more, ``SUBSEC_WRAP`` is subtracted and
   ``seconds`` is incremented.

At 8 MHz the step is 7 and the wrap 64,000,000. The wrap is not a multiple of
7, so the remainder carries into the next second and a second lasts
9,142,857 1/7 periods. The seconds after reset or a realignment to 1PPS follow the
seven-second cycle below.

======  ==============================  =========
Second  ``subsec`` in its first period  Periods
======  ==============================  =========
0       0                               9,142,858
1       6                               9,142,857
2       5                               9,142,857
3       4                               9,142,857
4       3                               9,142,857
5       2                               9,142,857
6       1                               9,142,857
======  ==============================  =========

Seven seconds take 64,000,000 periods. A second boundary falls inside the last
period of the ending second, the one at whose tick ``subsec`` passes the wrap,
7 - r units after its start, where r is the ``subsec`` of the next second's
first period. For r = 0 the boundary coincides with the start of that first
period. The first period at or after a whole second is always the first period
of the new second.

The step and wrap are registers, so that other channel bandwidths and
shortened seconds in simulation are served. The elementary period is 7 units in
the 5, 6, 7, 8 and 10 MHz channels. The 1.7 MHz channel (71 units) does not fit
the 4-bit step, and a 10 MHz channel would need ``clk`` above the signed-off
frequency. The 1PPS discipline and the cycle numbering are given in the
Otsego-T2MI interface, section 6.

9 Emission and frames
=====================

9.1 Emission time
-----------------

When a timestamp packet has passed its CRC, the scheduler computes its emission
time.

``emission = {seconds, subsec} + NETWORK_DELAY + TX_OFFSET``

``TX_OFFSET`` is signed. The sum is normalized against ``SUBSEC_WRAP`` (subsec
below the wrap, carry or borrow into seconds). It is formed over a few cycles
and registered with the timestamp's ``superframe_idx``, together with
``emission_late = emission + SUBSEC_STEP``, normalized in the same way. The
rule holds for ``NETWORK_DELAY`` and ``TX_OFFSET`` each smaller than one second
(``SUBSEC_WRAP``) in magnitude. The ``bw`` and ``utco`` fields of the timestamp
are not used, and null or relative timestamps get no special treatment.

9.2 Compare
-----------

The compare of time against the pending emission covers all 67 bits and is
registered in the cycle it is made. Time changes only at the end of a tick
cycle, so the compare is made in phase 0, the first cycle of each period, and
in the cycle after a timestamp is armed. It fires in the first such cycle in
which time is at or after ``emission``. If time is also at or after ``emission_late`` in
that cycle, the timestamp is late, so it is dropped, ``STATUS.LATE`` is set and
nothing starts. Otherwise the superframe starts at once with T2 frame 0 and its
P1. Because time is constant within a period, an emission armed before its
period fires in the first cycle of the first period at or after it.

9.3 Latency to tx_p1
--------------------

From the compare register to ``tx_p1`` at the output register takes at most 6
core cycles, so P1 leaves in the period in which the emission fired. The budget
is given below.

======  ===========================================================================
Cycle   Register
======  ===========================================================================
0       compare result
1       scheduler P1 start, with the END of a frame cut by it offered to ``tx_out``
2       ``tx_out`` P1 flag, plus at most one cycle waiting for the ``tx_clk`` phase
3 to 4  output register, launching to the pad: the S1 byte, or the END of a cut
        frame
5 to 6  with a cut frame, the S1 byte in the next launch slot
======  ===========================================================================

This leaves one cycle of the six when no frame is cut, and none behind the END
of a cut frame. An assertion in the RTL and a check in the testbench hold it.

9.4 T2 frames and FEF parts
---------------------------

T2 frame k+1 starts ``FRAME_LEN`` periods after frame k, counted in ticks. With
``FEF_ENABLE`` set, an FEF part of ``FEF_LEN`` periods follows each
``FEF_INTERVAL``-th T2 frame of the superframe, and ``st_fef`` is high during
it. After ``FRAMES_PER_SF`` frames, and the FEF part that follows the last one
if it is due, the superframe ends and the scheduler waits for the next
emission. A frame still being sent then runs to its END, and the walk waits
for the next frame start. ``FRAMES_PER_SF`` and ``FEF_INTERVAL`` of 0 act
as 1. ``FRAME_LEN``, and ``FEF_LEN`` with FEF enabled, must be at least 1.

The next superframe's timestamp normally arrives while one is running. It is
armed at once and fires at its time, and a superframe still running then is
cut. A timestamp that arrives while another is still pending replaces it.

Each T2 frame start goes to ``l1_sig``, with the frame index and a
superframe-start flag, and to ``tx_out``. The frame number of T2 frame k is
F = {``superframe_idx``, k}, 12 bits, with ``superframe_idx`` from the
timestamp.

10 Elastic buffer word stream
=============================

``ts_rx`` writes each T2-MI packet into the elastic buffer as data words from
header byte 0 to the last payload byte, four bytes to a word with the first in
bits 31:24 and the last word padded with zeros. The CRC bytes are checked and
not written. A packet of ``payload_len`` bits takes
``ceil((6 + ceil(payload_len/8)) / 4)`` data words. A control word follows each
group of data words, and a group holds ``min(8, remaining data words)``. The
word formats are given below.

+------------+----------+--------------------------------------------------------------+
| Word       | Bits     | Content                                                      |
+============+==========+==============================================================+
| data       | 31:0     | four packet bytes, first byte in 31:24                       |
+------------+----------+--------------------------------------------------------------+
| control    | 31:30    | kind, 01 CONTINUE after a group that is not the last, 10 END |
|            |          | after the last group, 11 ABORT                               |
+------------+----------+--------------------------------------------------------------+
| control    | 0        | CRC_OK, in END only                                          |
+------------+----------+--------------------------------------------------------------+
| control    | 29:1     | zero                                                         |
+------------+----------+--------------------------------------------------------------+

The reader tells data and control words apart by their position, from the
length in the header. When a packet is lost part way (Otsego-T2MI interface,
section 2), ``ts_rx`` completes the current group with zero words
and writes ABORT in place of CONTINUE or END. Data word 1 is held back until
the packet's 9th byte arrives or its data ends. A packet lost before its 9th
byte with data still to come is written as its header alone: data word 0 with
the bytes received and zeros after them, data word 1 as zeros, so that
``payload_len`` reads 0, and ABORT. The parser then reads no field that did not
arrive and drops the packet. An abort costs at most 9 writes. A 16-byte FIFO in
``ts_rx`` holds the bytes that arrive meanwhile, at most 9 plus a partial word,
and ``ts_rx`` writes at most one word per ts_clk. The input then does not
stall.

If the elastic buffer is full on the ts side, the word is dropped and the
packet is aborted as soon as there is room. With the drain of section 3.4 this
does not happen in operation.

The elastic buffer presents ``rd_valid`` 2 cycles after ``rd_en``, and
``rd_empty`` counts the reads already issued. A front-end reset clears both
pointers through the handshake of section 4.3.

11 Frame buffer layout and admission
====================================

11.1 Layout
-----------

Word address bits 2:0 select the bank and bits 11:3 the row in the bank. A
frame of ``len`` bytes occupies ``ceil(len/8)`` data words from its start
address, with the first BBFrame byte in bits 63:56 and the last word padded
with zeros, followed by one status word. The status word holds the outcome in
bits 1:0 (00 GOOD, 01 CRC_FAIL, 10 ABORTED) and zeros elsewhere.

The descriptor written to the index has the fields below.

=====  =================================================
Bits   Field
=====  =================================================
47:36  frame number, {``superframe_idx``, ``frame_idx``}
35:32  context
31     ``intl_frame_start``
30:29  zero
28:16  length in bytes
15:12  zero
11:0   start word address
=====  =================================================

11.2 Admission
--------------

At a frame's start ``fb_ctrl`` maps its ``plp_id`` to the lowest context k
whose ``PLP_MAP`` entry is enabled and holds that ``plp_id``. A frame with no
such context is read through and not stored, and sets no STATUS bit. If its
``plp_id`` matches a disabled context, it is counted as discarded in the lowest
such context. If the index is full, or the previous admitted frame's status
word is still waiting for room (section 11.3), the frame is dropped and
``STATUS.OVERFLOW`` is set. Otherwise it is allocated ``ceil(len/8) + 1`` words
from the end of the last admitted frame, and its descriptor is written to the
index at once, before the frame's data.

Free words are counted from the end of the last admitted frame to ``free_ptr``,
less one. The spare word keeps a full buffer from making the pointers equal, so
equal pointers always mean an empty buffer. Where a frame is allocated more
words than are free, its last words are still held by older frames. Their
number, the deficit, is set at admission and falls as ``free_ptr`` moves on,
down to zero. ``fb_ctrl`` takes each move of ``free_ptr`` as its distance from
the value last sampled, so moves made while the unit's clock is stopped are
counted too. While a deficit remains, a move of ``free_ptr`` opens the unit's
clock gate. Two samples are then never more than two moves apart, at most two
frames, well inside the 4096 words that a distance modulo 4096 tells apart.

11.3 Writing
------------

Data words are written as they arrive, two 32-bit parser words to each 64-bit
word. A data word is written only when no older frame holds its address, which
is true of all but the frame's last deficit words. A data word that arrives
while its address is still held overruns the frame. ``STATUS.OVERFLOW`` is then
set, the rest of the frame's data is dropped and the frame ends ABORTED. At the
frame's end the status word is written at start + ``ceil(len/8)`` once the
deficit is zero. Until then the status word waits, with the unit's clock
running, and a frame that starts meanwhile is dropped (section 11.2). An
ABORTED frame, whether aborted in the stream, by a front-end reset, by data
ending early or by an overrun, moves the write pointer straight past its status
slot when its status word is written, so a frame always keeps its full size.
The words skipped hold stale data. ``fb_ctrl`` exports ``wr_ptr``, the next
word to be written. It moves past a word in the cycle that issues the word's
write to its bank, so a read acknowledged in any later cycle reaches the macro
after the write. While a status word waits, ``wr_ptr`` stays at the frame's
first unwritten word.

11.4 Bank access
----------------

A write is accepted in every cycle. A read that meets a write on the same bank
waits one cycle, and a read and a write of different banks proceed in the same
cycle. The scheduler needs one word in 16 core cycles for the output, so these
waits do not limit it.

A read acknowledged in cycle n returns its word on ``rd_data``, with
``rd_valid``, in cycle n+5. The word is in the bank's capture register from
cycle n+3. The bank is decoded in that cycle and registered as a one-hot select
in one copy for each column of banks (0 to 3 west, 4 to 7 east), and in cycle
n+4 each column's half of the multiplexer and a final column select load
``rd_data``. The capture register is read one cycle after it loads, so a bank
must not be read in two consecutive cycles. The scheduler keeps one read in
flight, which ensures this. It raises ``rd_req`` for a frame's first word in
the cycle after the release. For each later word it raises it in the first
cycle with its word buffer empty, or in the cycle after ``wr_ptr`` passes the
word while the frame is still arriving.

12 Release walk
===============

At each T2 frame start with frame number F = {``superframe_idx``,
``frame_idx``}, the scheduler continues from the index tail. Each entry is
classed by its frame number e and handled as given below.

+------------------------------------+--------------+------------------------+----------------------------+
| Entry                              | Context      | Action                 | Reported                   |
+====================================+==============+========================+============================+
| equal to F                         | enabled      | released               | released count             |
+------------------------------------+--------------+------------------------+----------------------------+
| equal to F                         | disabled     | discarded              | discarded count only       |
+------------------------------------+--------------+------------------------+----------------------------+
| after F: in F's superframe with a  | any          | walk stops until the   | none                       |
| higher ``frame_idx`` that is below |              | next frame start       |                            |
| ``FRAMES_PER_SF`` (0 counting as   |              |                        |                            |
| 1), or in the next superframe,     |              |                        |                            |
| whose ``superframe_idx`` is F's    |              |                        |                            |
| plus 1 modulo 16, with any         |              |                        |                            |
| ``frame_idx``                      |              |                        |                            |
+------------------------------------+--------------+------------------------+----------------------------+
| before F: every other entry        | any          | discarded              | ``STATUS.LATE``, discarded |
|                                    |              |                        | count                      |
+------------------------------------+--------------+------------------------+----------------------------+

The walk never skips an entry, and only an entry that a later T2 frame of the
running superframe can release, or an entry of the next superframe, holds it.
An entry of the next superframe holds it at most until that superframe starts. When it reaches the head, it waits
for new entries until the next T2 frame or FEF start. An entry behind a frame
being sent is decided in the cycle after ``tx_out`` takes that frame's END
byte (run ``latency-rtl``). Released and discarded entries are popped and
their words freed as if read. A discarded or cut frame that is still arriving
is freed to its end at once, so ``free_ptr``, the first word still in use, can
run ahead of ``wr_ptr`` by the rest of that frame until its last word is
written. Admission counts free words from the end of the last
admitted frame, not from ``wr_ptr``, so it is not disturbed.

A released frame whose data is not yet written follows ``wr_ptr``, and the
scheduler does not request a word at or beyond it. It holds each read request
until it is acknowledged. The frame goes out as BBHDR, ``len`` bytes of BBDATA
and an END byte that carries its status word, so a frame whose CRC failed
reaches the modulator marked CRC_FAIL and is discarded there. A released frame
is out once ``tx_out`` has taken its first BBHDR byte, and its released count
is taken then. At the next T2 frame start or FEF start, a byte that ``tx_out``
takes in that cycle has gone out before it. A frame that is out and whose END
byte ``tx_out`` has not taken is then cut: its END byte reads CUT, also when
only an END GOOD was waiting, and it is the last byte before the P1 block or
the FEF byte; ``STATUS.LATE`` is set and its remaining words are freed. A
released frame that is not out sends no byte: it is counted discarded,
``STATUS.LATE`` is set and its words are freed.

13 L1 copies
============

The L1 data is held in two 256 x 32 macros, the current copy and the next copy,
chosen by a select flop. The raw L1-current payload is written into the next
copy from word 0 and the raw L1-future payload from word 192, four bytes to a
word with the first in bits 31:24. L1 packets are written as they arrive, the
first word when the third payload byte (the 9th byte of the T2-MI packet,
header included) has arrived. A packet is committed at its END with CRC_OK. An
L1 packet aborted before its 9th byte leaves the next copy as it was. Once its
first word is written, a failed CRC or an abort marks its part of the next copy
invalid, and a packet of 2 payload bytes or less, which writes nothing before
its END, leaves the copy as it was. An L1 packet outside its accepted length is
not written and leaves the next copy as it was. Writing an L1-current packet
clears the copy's committed mark at its first word.

At the first frame start of a superframe, before that frame's L1 is read, the
copies swap if the next copy holds a committed L1-current packet. The new next
copy is then empty. L1-future data is valid in a copy when it was committed
after the copy's L1-current packet. ``l1_sig`` checks when reading that the L1
lengths are multiples of 8 bits, and sends no L1 for a copy that breaks this.
The S1 byte comes from registers, so it is ready in the cycle after the P1
start.

14 Rules for verification
=========================

The following internal rules are asserted in the RTL or checked by the
testbench.

* The output registers change only at core edges where ``tx_phase`` is 1.
* From the compare register to ``tx_p1`` takes at most 6 core cycles.
* ``MEN`` and ``BIST_MEN`` of each macro are low in the two cycles before and
  the two after each ``BIST_EN`` edge.
* No memory enable is asserted in a cycle without an access, and none in idle.
* The parser gives ``fb_ctrl`` at most one open frame and at most one word per
  cycle, exactly ``ceil(len/4)`` words for a GOOD or CRC_FAIL frame and fewer
  for an ABORTED one. On a clear with a frame open, it ends the frame ABORTED in
  the first cycle of the clear and is quiet afterwards.
* Every frame with a descriptor keeps its full size, ``ceil(len/8)`` data
  words and a status word. An ABORTED frame skips the data words it did not
  receive, and an overrun frame those after the overrun.
* ``wr_ptr`` never meets ``free_ptr`` while older frames hold words of the
  open frame.
* The scheduler does not read at or beyond ``wr_ptr``. ``free_ptr`` runs ahead
  of ``wr_ptr`` only after the open frame has been discarded or cut, and then
  by no more than the rest of that frame.
* A unit's ``clock_enable`` is high in each cycle at whose end any of its
  registers or macros is clocked.
* The elastic buffer's ``rd_valid`` comes 2 cycles after ``rd_en``, the
  index's ``rd_valid`` 2 cycles after ``rd_ack``, and the frame buffer's
  ``rd_valid`` 5 cycles after ``rd_ack``.
* No bank is read in two consecutive cycles.
* No macro clock pin sees a rising edge in a cycle without an access on its
  port.
* The front end leaves reset empty, and no port accepts a transfer while the
  logic behind it is in reset.

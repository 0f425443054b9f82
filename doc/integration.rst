=============================
Otsego-T2MI integration notes
=============================

1 Design
========

Otsego-T2MI is the T2-MI input processor and SFN frame scheduler of the
DVB-T2 exciter. It takes an 8-bit parallel transport stream on the west side,
keeps up to 6 ms of baseband frames in a 32 KB frame buffer, and sends a
tagged byte stream with a forwarded clock to the modulator on the east side.
The emission time of each superframe is set by a time base disciplined by the
GNSS 1PPS. It is one flat chip, ``otsego_chip``, in IHP SG13G2, with 12 SRAM
macros in a ring of 64 pads on a 2,680 µm square die. Configuration arrives
in band, and the registers cannot be read from the board. The board sees the
chip's state only through six status pins and the TAP.

The design is not signed off. Measured figures come from run ``release8``,
the run of release 1.7 (built from a clean clone of commit bb77a2a and
judged by sign-off at commit 48b14cb, as the README states), unless another
run is named. These notes were written from the Otsego-T2MI
specification and interface, the constraints, the sign-off open items and
the run records, and nothing was run for them.

2 Clocks
========

2.1 Sources
-----------

The chip has three clock inputs and one forwarded clock. The scan clock
shares the ``clk`` pad. The sources are listed below.

+--------------+--------------+----------------------+-------------+----------------------------------+
| SDC name     | Pin          | Frequency            | Side        | Source and relation              |
+==============+==============+======================+=============+==================================+
| ``core_clk`` | ``clk``      | 118.857 MHz          | north,      | modulator's PLL, 13 times the    |
|              |              | (8.413 ns), 50% duty | near middle | 8 MHz channel's sample rate      |
+--------------+--------------+----------------------+-------------+----------------------------------+
| ``ts_clk``   | ``ts_clk``   | 27 MHz or less       | west        | TS sender, asynchronous          |
|              |              | (37.037 ns or more)  |             |                                  |
+--------------+--------------+----------------------+-------------+----------------------------------+
| ``jtag_tck`` | ``jtag_tck`` | 10 MHz or less       | south       | test controller, asynchronous    |
|              |              | (100 ns or more)     |             |                                  |
+--------------+--------------+----------------------+-------------+----------------------------------+
| ``tx_clk``   | ``tx_clk``   | 59.43 MHz            | east        | output, ``clk`` divided by 2     |
|              | (output)     | (16.826 ns)          |             |                                  |
+--------------+--------------+----------------------+-------------+----------------------------------+
| ``scan_clk`` | ``clk``      | 25 MHz (40 ns)       | north       | tester, shift mode only          |
+--------------+--------------+----------------------+-------------+----------------------------------+

The constraints allow a setup uncertainty of 3% of each period and a hold
uncertainty of 50 ps, with 5% on-chip variation. The documents set no
separate jitter limit for the clock sources. ``pps`` is asynchronous data,
not a clock, and must be high and low for 16.8 ns (two core cycles) or more
each.

The clock enters at the middle of the north side and runs on a buffer trunk
to the level 1 clock gates near the core centre (Otsego-T2MI specification,
section 6.4). The project's clock tree check measures the routed tree from
the ``clk`` pad over 5,082 sinks at the slow corner, with the results given
below.

=======================================  ========  ===========  ==========
Figure                                   Limit     Measured     Run
=======================================  ========  ===========  ==========
Insertion delay, latest                  3.5 ns    3.368 ns     release8
Insertion delay, earliest                none      2.800 ns     release8
Skew                                     0.6 ns    0.567 ns     release8
``tx_clk`` divider clock, falling edge   none      2.960 ns     release8
=======================================  ========  ===========  ==========

The latest sink is the read enable register
``u_core.u_fb_ctrl.g_bank[5].u_ram.ren`` and the earliest the clock pin of
the bank 7 macro, ``u_core.u_fb_ctrl.g_bank[7].u_ram.u_macro``. The skew bears on hold inside the
core, which sign-off met at every corner.

2.2 Forwarded clock and modulator timing
----------------------------------------

``tx_clk`` is made by a flip-flop on the falling edge of ``core_clk``, so it
has a 50% duty cycle. The output registers of ``tx_data``, ``tx_tag`` and
``tx_p1`` load only at the ``clk`` edges that end a core cycle while
``tx_clk`` is high. The data therefore change 4.21 ns (half a core period)
after a rising edge of ``tx_clk``, and the modulator samples them at the
next rising edge, 12.62 ns after the change (Otsego-T2MI interface, section
5.1). ``tx_clk`` and its data leave through the same pad cell,
``sg13g2_IOPadOut30mA``, so their pad delays track.

The chip is timed at its own pins, against ``tx_clk`` at the ``tx_clk`` pin.
The receiving side must meet the figures below at its inputs, and any skew
between the board traces of ``tx_clk`` and its data counts against them.

==========================================  ==========================
Requirement at the modulator                Value
==========================================  ==========================
Setup before the rising edge, at most       7.5 ns
Hold after that edge, at most               1.0 ns
Load on each output, at most                10 pF
==========================================  ==========================

Before pad mismatch and on-chip variation, this leaves 5.12 ns of setup
margin and 3.21 ns of hold margin (Otsego-T2MI specification, section 4.2).
The sign-off of run ``release8`` lists no miss on these outputs in any mode.
Scan chain 1 starts on the falling-edge divider, so ``scan_out1`` changes on
the rising edge, as ``scan_out0`` does.
``tx_clk`` is low during ``rst_n`` and first rises in core cycle 1 after
release. It keeps running through front-end resets and memory BIST, with
IDLE bytes on the outputs.

3 Pins and board
================

3.1 Pad order
-------------

Each side holds 16 pads, 44 signal and 20 supply pads in all. The signal
pads of each side are given below in order, left to right on the north and
south sides and bottom to top on the east and west sides, with the supply
pads that the floorplan sets between them.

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

3.2 Board drivers and loads
---------------------------

Every input is timed as driven by an ``sg13g2_buf_4`` into its
``sg13g2_IOPadIn`` pad, and every output into a board load of 10 pF. The
output pad, ``sg13g2_IOPadOut30mA``, has a Liberty capacitance limit of
2.6 pF at the slow corner but delay tables up to 30 pF, so sign-off holds
each outside pin to the range of its tables (Otsego-T2MI design review,
finding D5). A load above 10 pF on any output is outside what was timed.

3.3 Input timing
----------------

The timing that the senders must meet at the pins is given below.

========================================  ==============================================================
Pins                                      Requirement at the pin
========================================  ==============================================================
``ts_data``, ``ts_valid``, ``ts_sync``    valid 15 ns after the rising edge of ``ts_clk``, held 2 ns
``jtag_tms``, ``jtag_tdi``                valid within 10 ns of the falling edge of ``jtag_tck``
``jtag_tdo``                              read by the controller at the rising edge, with 10 ns setup
``pps``, ``rst_n``, ``jtag_trst_n``       asynchronous, pulse widths as in sections 2.1 and 4.1
========================================  ==============================================================

``jtag_tdo`` is driven in every TAP state, because the pad has no
high-impedance state, and reads 0 outside Shift-IR and Shift-DR. It must
not share a net with another device's TDO.

3.4 Status outputs
------------------

The six ``st_*`` pins are asynchronous levels. Each comes straight from a
core-domain register through its pad, with no logic after the register, and
is 0 in reset. The host must sample each pin through its own two-flop
synchronizer and must not take two pins as one word (Otsego-T2MI interface,
section 5.4). The constraints bound each path to 8.4 ns from the clock pin
of its register into 10 pF, with clock latency left out. Measured from the
``clk`` pad, a change therefore reaches the pin within 8.4 ns plus the
register's insertion delay (at most 3.368 ns, the latest sink of the tree,
in run ``release8``). Run ``release8`` met the 8.4 ns bound, and the
project's check found every status pin driven straight from a flip-flop.

``st_crc_err``, ``st_overflow`` and ``st_late`` are the sticky bits of
``STATUS`` and stay high until cleared in band by a write of 1. ``st_fef``
is high for each FEF part, which lasts one elementary period (109 ns) or
more. ``st_ts_lock`` follows the TS lock within three elementary periods,
because its synchronizer samples once per period. In shift mode the status
pins follow the scanned registers behind them and carry no status.

4 Resets and power-up
=====================

4.1 Resets
----------

Two reset pins are used, and two further resets act inside the chip. They
are listed below.

+-------------------+-----------------------+------------+---------------------------------------------+
| Reset             | Scope                 | Low for,   | Release                                     |
|                   |                       | at least   |                                             |
+===================+=======================+============+=============================================+
| ``rst_n``         | core and ts domains,  | 148 ns     | asserted at once, released through one      |
|                   | registers, timebase,  |            | two-flop synchronizer per domain            |
|                   | status, not the TAP   |            |                                             |
+-------------------+-----------------------+------------+---------------------------------------------+
| ``jtag_trst_n``   | TAP only              | 100 ns     | asynchronous, with TMS high                 |
+-------------------+-----------------------+------------+---------------------------------------------+
| front-end reset   | ``ts_rx``, elastic    | its        | clears itself within 8 ts_clk periods and   |
| (``FE_RESET``)    | buffer, open packet   | handshake  | 8 core cycles, needs ``ts_clk`` running     |
|                   | and open frame        |            |                                             |
+-------------------+-----------------------+------------+---------------------------------------------+
| BIST hold         | front end and core    | the test   | when the TAP clears the run bit             |
|                   | units                 |            |                                             |
+-------------------+-----------------------+------------+---------------------------------------------+

The 148 ns of ``rst_n`` are four periods of a 27 MHz ``ts_clk``, which keep
every crossing between the core and ts domains in reset for more than two
edges of each clock. Both clocks must run during that time. If ``rst_n``
rises between ``clk`` edges k-1 and k, the core synchronizer releases at
edge k+1, and the cycle that starts there is core cycle 0. The ts
synchronizer releases at the second rising edge of ``ts_clk`` after
``rst_n`` rises, and TS bytes are taken from the next edge. While
``scan_mode`` is high both synchronizers pass ``rst_n`` straight through.
What each reset keeps is given in the Otsego-T2MI interface, section 8.

``rst_n`` leaves the TAP alone. A TAP run bit of 1 starts memory BIST as soon
as ``rst_n`` is released (Otsego-T2MI interface, section 9.3), and BIST
destroys the stored frames and L1 copies. The TAP must therefore be reset by
``jtag_trst_n`` at power-up. Where no test controller is fitted,
``jtag_trst_n`` can be held low.

4.2 Power-up
------------

The order below brings the chip from power-up to operation.

#. Apply the core and pad supplies with ``rst_n`` and ``jtag_trst_n`` low
   and ``scan_mode`` and ``scan_en`` low. The design itself sets no order
   between the core and pad supplies.
#. Start ``clk`` and ``ts_clk``. Keep ``rst_n`` low for at least 148 ns with
   both running, and ``jtag_trst_n`` low for at least 100 ns. Either may be
   released first. Hold TMS high when ``jtag_trst_n`` rises.
#. Send the configuration as register-write or individual-addressing
   packets on the T2-MI PID 0x1000. A new ``TS_PID`` is taken at the next
   front-end reset. The entry that sets ``CONTROL.FE_RESET`` must be the
   last of its packet and carry the wanted ``FEF_ENABLE`` (Otsego-T2MI
   interface, sections 3.6 and 4).
#. Apply 1PPS. ``st_tb_lock`` rises after three good edges. The seconds
   count is loaded through ``SECONDS_LOAD_HI`` and ``SECONDS_LOAD_LO`` at
   the next applied edge, so write ``SECONDS_LOAD_HI`` before
   ``SECONDS_LOAD_LO``.

After ``rst_n`` rises the output carries IDLE bytes with ``tx_clk``
running, until the first timestamp fires. It carries no L1 until an
L1-current packet has been received and swapped in.

5 Test access
=============

5.1 TAP
-------

The TAP follows IEEE Std 1149.1 with a 4-bit instruction register, which
captures 0001 and selects IDCODE after reset. Registers shift least
significant bit first, and there is no boundary-scan register. The
instructions are listed below. Their data registers are given in the
Otsego-T2MI interface, section 7.1.

======  ================  =======  ============================================
Code    Instruction       DR bits  Use
======  ================  =======  ============================================
0x1     IDCODE            32       reads 0x10001001
0x2     MBIST_CTRL        1        run bit, loaded at Update-DR
0x3     MBIST_STATUS      13       bit 12 done, bits 11:0 fail per macro
0x4     STATS_SELECT      4        context number, requests a snapshot
0x5     STATS             65       bit 64 ready, four 16-bit counters
other   BYPASS            1        bypass
======  ================  =======  ============================================

To read a context's counters, load STATS_SELECT with its number and capture
STATS until bit 64 reads 1. The counters are cleared only by ``rst_n``.

5.2 Memory BIST
---------------

Memory BIST runs March C- on all 12 macros in parallel, on ``core_clk``. It
is run from the TAP as follows.

#. Load MBIST_CTRL with 1.
#. Capture MBIST_STATUS until done (bit 12) reads 1, then read the fail
   bits. A fail bit of 1 marks a failing macro.
#. Load MBIST_CTRL with 0. The core units are released empty and the front
   end restarts.

Fail bit 0 belongs to the elastic buffer, bits 1 to 8 to frame buffer banks
0 to 7, bit 9 to the frame index and bits 10 and 11 to L1 copies 0 and 1.
The fail bits are valid only while done reads 1, and done falls when the run
bit is cleared. ``ts_clk`` must run, because the test starts with the
front-end handshake. March C- takes 10 operations per word, so the 512-word
macros set the length of the test, about 5,120 core cycles (43 µs) plus the
handshake and a few settling cycles. A test started during traffic loses
the stored frames, the index, the pending emission and both L1 copies. A
``jtag_trst_n`` pulse ends a running test, and ``rst_n`` stops it but
leaves the run bit set.

BIST passed on all 12 macros in the gate-level simulation of the final
netlist of run ``release8``, within its sign-off (24 of 24 items).

5.3 Scan
--------

The chip has three modes, set by two pins as listed below. Scan is
constrained for shift only. No capture mode is constrained, and the project
writes no test patterns.

=======  =============  ===========  ================================================
Mode     ``scan_mode``  ``scan_en``  Clocks
=======  =============  ===========  ================================================
func     0              0            ``core_clk``, ``ts_clk``, ``jtag_tck``, ``tx_clk``
shift    1              1            ``scan_clk`` at 25 MHz on ``clk``, ``jtag_tck``
mbist    0              0            as func, macros clocked by ``core_clk``
=======  =============  ===========  ================================================

In shift, ``clk`` carries the 25 MHz tester clock to every scanned
register, and the ts domain reaches it through the ts clock multiplexer.
``scan_en`` also opens every clock gate. The reset synchronizers are
bypassed, so ``rst_n`` reaches every register directly and must be held high
during shift and changed only with ``scan_clk`` stopped. The two chains run
from ``scan_in0`` to ``scan_out0`` and from ``scan_in1`` to ``scan_out1``,
and differ in length by one flop at most. TAP registers are not scanned.
One lockup latch stands where chain 0 passes from the ts registers to the
core registers. The ``tx_clk`` divider is the first flop of chain 1 and
hands its bit to the next register half a period later, so both scan
outputs change after the rising edge of ``scan_clk``.

The constraints assume that the tester drives every input between 5 and
10 ns after its ``scan_clk`` edge and needs every output valid 10 ns before
the next rising edge, both at the pins. The chain order, with each flop's
clock edge, is written by the scan stage with the netlist.

The shift simulation of the final netlist passed 2,796 bits through each
chain (run ``release8``), and its sign-off met setup and hold in shift mode
at every corner, and the ``scan_clk`` port skew (0.475 ns, limit 1.2 ns).
The ``tx_clk`` output has the least shift-mode setup margin, +0.293 ns.

6 Supplies and power
====================

6.1 Supply pads and IR drop
---------------------------

The core runs at 1.20 V, signed off at 1.08 V (slow, 125 C) and 1.32 V
(fast, -40 C). The pad ring is at 3.3 V, with pad corners of 3.0 and 3.6 V.
The core is fed from four VDD and four VSS pads, one of each on every side,
and the pad ring from six IOVDD and six IOVSS pads (section 3.1). The core
grid is a TopMetal1 and TopMetal2 ring and mesh, and each core supply pad is
joined to its ring line by its own stub onto the pad's rail pin (Otsego-T2MI
specification, section 6.3). The
static IR limit is 2% per rail at 1.25 times full-load power, which is 1.6%
at full load. The chip is one level, so the whole limit belongs to it. The
drop is measured on the die from the core supply pads, and package and
board drops are not in it.

The static IR drop of run ``release8`` is given below as a share of 1.08 V.
Both analyses feed each rail at the pad ends of its four stubs. The
sign-off reads it at its own full-load workload. The project's check reads
it at 1.25 times full load, which is 3.60 mW of standard cells and macros.

============================  ==================  ==================  ======  ==========
Workload                      VDD                 VSS                 Limit   Run
============================  ==================  ==================  ======  ==========
full load, sign-off           0.481 mV (0.040%)   0.510 mV (0.043%)   1.6%    release8
1.25 times full load          2.54 mV (0.24%)     3.08 mV (0.29%)     2%      release8
============================  ==================  ==================  ======  ==========

The worst drop at 1.25 times full load lies near (1275, 1588) µm on VSS. The maps
are kept with the run records.

6.2 Power
---------

Full load is a 40 Mbit/s multiplex on every PLP context with FEF parts
enabled. Partial load is one PLP at 10 Mbit/s. Idle is the hot standby, with
the timebase locked, ``ts_clk`` running and ``ts_valid`` low. The
standard-cell power is given below. The ratios are judged at the slow
corner.

==============  ==========  ============  ==========  ============  ======  ==========
Workload        Slow        Of full load  Typical     Of full load  Limit   Run
==============  ==========  ============  ==========  ============  ======  ==========
full load       2,843 µW    100%          3,455 µW    100%          none    release8
partial load    1,816 µW    63.9%         2,191 µW    63.4%         40%     release8
idle            1,338 µW    47.1%         1,600 µW    46.3%         15%     release8
==============  ==========  ============  ==========  ============  ======  ==========

Both ratios miss their limits. Of the 1,338 µW in idle, the always-open
branch behind ``u_cg_free`` draws 602 µW, the ungated ``core_clk`` network
133 µW and the delay cells of the balance 142 µW. The part that the clock
plan runs in every idle cycle whatever the layout (the ``core_clk`` root
and trunk, the level 1 gates and their enable flip-flops, the ``ts_clk``
and ``jtag_tck`` roots, the phase counter, the ``tx_clk`` divider and all
leakage) is 341 µW, 12.0% of full load (``make power-floor``). The figures rest on the
testbench's workloads and on the flow's extraction, read at the slow
corner with its capacitance scaled by 1.12 as sign-off reads it (up to
release 1.1 it was read unscaled there). No SRAM enable was high in
109,671 idle cycles, and 99.5% of the flops (5,525 of 5,552) stand behind
clock gates (run ``release8``).

The power of the whole chip at the slow corner is split below. The macro
figures rest on the kit's SRAM model and Liberty and are estimates.

=====================  ===========  ===========  ===========  ==========
Part                   Full         Partial      Idle         Run
=====================  ===========  ===========  ===========  ==========
standard cells         2,843 µW     1,816 µW     1,338 µW     release8
macros (estimate)      39.2 µW      28.8 µW      25.1 µW      release8
pads                   8,518 µW     7,857 µW     7,573 µW     release8
whole chip             11,401 µW    9,702 µW     8,936 µW     release8
=====================  ===========  ===========  ===========  ==========

At the typical corner the whole chip drew 14,086 µW at full load and
11,033 µW in idle (run ``release8``). The sign-off of run ``release8`` gives
one power figure, 14.02 mW, read at the typical corner on its own workload.
The pads' share fell from run ``release1`` (16,074 µW at full load, slow)
with the routed layout; the cause was not looked into.

7 Hand-off views
================

``make gds`` builds the layout with seal ring and fill, with the netlist,
an abstract LEF, the extracted SPEF and the SDC beside it, and ``make
views`` writes Liberty timing models at the slow, typical and fast corners.
The slow and fast models are written from the extraction with its
capacitance scaled as sign-off scales it. Views made from the layout of run
``release8`` come from a layout that is not signed off.

8 Open items
============

The sign-off of run ``release8`` did not pass: it ended open on one row.
Every miss is listed below with its figure, and each has its row among the
open items.

+----------------------------+--------------------------------------------------+----------------------------------+
| Item                       | Figure (run ``release8``)                        | Limit or state                   |
+============================+==================================================+==================================+
| ``otsego_chip:routing:``   | the 44 port pins on the bond pads' TopMetal2 are | a fault of the check on signoff  |
| ``top_layer``              | counted as nets above Metal5. No signal wire     | 1.6d, tried again with the same  |
|                            | lies above Metal5 (runs ``flow5``, ``release1``, | result                           |
|                            | ``release2``, ``flow12``, ``release3``,          |                                  |
|                            | ``release4``, ``release5``, ``release6``,        |                                  |
|                            | ``release7`` and ``release8``)                   |                                  |
+----------------------------+--------------------------------------------------+----------------------------------+
| ``power_ratios``           | idle 47.1%, partial 63.9% of full-load           | 15% and 40%                      |
|                            | standard-cell power at the slow corner           |                                  |
+----------------------------+--------------------------------------------------+----------------------------------+

For the board, no functional timing miss is listed: sign-off met setup and
hold in every mode and corner, the port skews of every clock and the
clock-pin slew. The Otsego-T2MI design review also keeps findings D5, D8,
R6 and R9 open, each with its covering run.

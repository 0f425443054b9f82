=====================
Otsego-T2MI interface
=====================

1 Pins
======

Otsego-T2MI has 44 signal pins and 20 supply pads. The transport stream and
1PPS enter on the west side, the modulator output leaves on the east side,
clock, reset and status are on the north side and test access is on the south
side. The order of the pads on the die is given in the Otsego-T2MI
specification, section 5.

1.1 Signal pins
---------------

The signal pins are listed below. Pins marked async have no timing relation to
a clock at the pins.

+------------------------------+------+------------+----------------------------------------------------------+
| Pin                          | Dir  | Reference  | Function                                                 |
+==============================+======+============+==========================================================+
| ``ts_clk``                   | in   | none       | TS byte clock, up to 27 MHz, asynchronous to ``clk``     |
+------------------------------+------+------------+----------------------------------------------------------+
| ``ts_data[7:0]``             | in   | ts_clk     | TS byte                                                  |
+------------------------------+------+------------+----------------------------------------------------------+
| ``ts_valid``                 | in   | ts_clk     | byte valid                                               |
+------------------------------+------+------------+----------------------------------------------------------+
| ``ts_sync``                  | in   | ts_clk     | high with the first byte of a TS packet                  |
+------------------------------+------+------------+----------------------------------------------------------+
| ``pps``                      | in   | async      | 1PPS from the GNSS receiver, rising edge used            |
+------------------------------+------+------------+----------------------------------------------------------+
| ``clk``                      | in   | none       | core clock 118.857 MHz from the modulator's PLL, scan    |
|                              |      |            | clock 25 MHz in shift mode                               |
+------------------------------+------+------------+----------------------------------------------------------+
| ``rst_n``                    | in   | async      | chip reset, active low                                   |
+------------------------------+------+------------+----------------------------------------------------------+
| ``tx_clk``                   | out  | none       | forwarded clock, ``clk`` divided by 2                    |
+------------------------------+------+------------+----------------------------------------------------------+
| ``tx_data[7:0]``             | out  | tx_clk     | output byte                                              |
+------------------------------+------+------------+----------------------------------------------------------+
| ``tx_tag[2:0]``              | out  | tx_clk     | tag of the output byte (section 5.2)                     |
+------------------------------+------+------------+----------------------------------------------------------+
| ``tx_p1``                    | out  | tx_clk     | high with the first byte of a P1 block                   |
+------------------------------+------+------------+----------------------------------------------------------+
| ``st_tb_lock``               | out  | async      | timebase locked (section 5.4)                            |
+------------------------------+------+------------+----------------------------------------------------------+
| ``st_ts_lock``               | out  | async      | TS sync locked                                           |
+------------------------------+------+------------+----------------------------------------------------------+
| ``st_crc_err``               | out  | async      | ``STATUS.CRC_ERR``                                       |
+------------------------------+------+------------+----------------------------------------------------------+
| ``st_overflow``              | out  | async      | ``STATUS.OVERFLOW``                                      |
+------------------------------+------+------------+----------------------------------------------------------+
| ``st_late``                  | out  | async      | ``STATUS.LATE``                                          |
+------------------------------+------+------------+----------------------------------------------------------+
| ``st_fef``                   | out  | async      | high during an FEF part                                  |
+------------------------------+------+------------+----------------------------------------------------------+
| ``jtag_tck``                 | in   | none       | TCK, up to 10 MHz                                        |
+------------------------------+------+------------+----------------------------------------------------------+
| ``jtag_tms``                 | in   | jtag_tck   | TMS                                                      |
+------------------------------+------+------------+----------------------------------------------------------+
| ``jtag_tdi``                 | in   | jtag_tck   | TDI                                                      |
+------------------------------+------+------------+----------------------------------------------------------+
| ``jtag_tdo``                 | out  | jtag_tck   | TDO, driven in all TAP states because the pad has no     |
|                              |      |            | high-impedance state, 0 outside Shift-IR and Shift-DR    |
+------------------------------+------+------------+----------------------------------------------------------+
| ``jtag_trst_n``              | in   | async      | TAP reset, active low                                    |
+------------------------------+------+------------+----------------------------------------------------------+
| ``scan_en``                  | in   | none       | scan shift enable and test enable of all clock gates,    |
|                              |      |            | low in operation                                         |
+------------------------------+------+------------+----------------------------------------------------------+
| ``scan_mode``                | in   | none       | scan mode, low in operation                              |
+------------------------------+------+------------+----------------------------------------------------------+
| ``scan_in0``, ``scan_in1``   | in   | clk        | scan chain inputs                                        |
+------------------------------+------+------------+----------------------------------------------------------+
| ``scan_out0``, ``scan_out1`` | out  | clk        | scan chain outputs                                       |
+------------------------------+------+------------+----------------------------------------------------------+

Inputs use the pad cell ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut30mA``.

1.2 Timing
----------

The timing at the pins is given below. It is checked at the slow corner
(1.08 V, 125 C), and hold also at the fast corner, with a setup uncertainty of
3% of each clock period and a hold uncertainty of 50 ps.

+------------------------------+--------------------------------------------------------------------+
| Pins                         | Requirement                                                        |
+==============================+====================================================================+
| ``clk``                      | 8.413 ns period with a 50% duty cycle, 40 ns in shift mode         |
+------------------------------+--------------------------------------------------------------------+
| ``ts_clk``                   | period 37.037 ns or more                                           |
+------------------------------+--------------------------------------------------------------------+
| ``ts_data``, ``ts_valid``,   | valid 15 ns after the rising edge of ``ts_clk`` at the pin and     |
| ``ts_sync``                  | held 2 ns after it, sampled at the next rising edge                |
+------------------------------+--------------------------------------------------------------------+
| ``tx_data``, ``tx_tag``,     | 7.5 ns setup and 1.0 ns hold at the modulator against the rising   |
| ``tx_p1``                    | edge of ``tx_clk``                                                 |
+------------------------------+--------------------------------------------------------------------+
| all outputs                  | 10 pF load                                                         |
+------------------------------+--------------------------------------------------------------------+
| ``jtag_tck``                 | period 100 ns or more                                              |
+------------------------------+--------------------------------------------------------------------+
| ``rst_n``                    | low for 148 ns or more                                             |
+------------------------------+--------------------------------------------------------------------+
| ``jtag_trst_n``              | low for 100 ns or more                                             |
+------------------------------+--------------------------------------------------------------------+
| ``pps``                      | high and low for 2 core cycles (16.8 ns) or more each              |
+------------------------------+--------------------------------------------------------------------+

2 Transport stream input
========================

2.1 TS packets
--------------

The input carries TS packets of 188 bytes (ISO/IEC 13818-1, section 2.4.3.2).
A byte is taken at a rising edge of ``ts_clk`` when ``ts_valid`` is high.
``ts_sync`` is high with the first byte of each packet, which must be 0x47.
Gaps with ``ts_valid`` low may fall anywhere. The rules below apply.

* A packet is good when it starts with ``ts_sync`` and 0x47 and the next
  ``ts_sync`` comes exactly 188 valid bytes later. ``st_ts_lock`` rises after
  two consecutive good packets and falls on any bad one. Lock is a status only,
  and bytes are processed from the first packet that starts with ``ts_sync``
  and 0x47.
* Only packets whose PID equals ``TS_PID`` are processed, and such a packet
  with ``transport_error_indicator`` set is lost.
* ``adaptation_field_control`` 01 carries payload only. With 11 the adaptation
  field (1 + its length bytes) is skipped and the payload follows. Packets with
  10 carry no payload, and packets with 00 are discarded.
* The continuity counter of a packet with payload must be one more than the
  previous one, modulo 16. A counter equal to the previous one is a duplicate
  the first time and is discarded. Any other value is a continuity error, the
  packet is lost and its counter becomes the reference. The first packet after a reset, or after one
  with ``transport_error_indicator`` set, is taken without a check.
* A pointer field that points beyond the payload of its TS packet makes the
  packet lost.
* A bad packet, or a lost packet with the T2-MI PID, aborts the open T2-MI
  packet and sends ``ts_rx`` to HUNT.

A packet is processed by the third rising edge of ``ts_clk`` after its last
byte, so ``ts_clk`` must not stop before it. A packet of at most 3 payload
bytes that starts at the pointer target where the packet before it is aborted
can take until the sixth edge, because the abort first pads its group of words
(Otsego-T2MI specification, section 10).

2.2 T2-MI packet reassembly
---------------------------

With ``payload_unit_start_indicator`` set, the first payload byte is a pointer
field p, and a new T2-MI packet starts at payload byte 1 + p. Bytes 1 to p
continue the open packet. A packet that is not exactly complete at the pointer
target is aborted. In HUNT, ``ts_rx`` skips to the next pointer target, and
after any reset it starts in HUNT. After a packet completes, the next byte
starts a new packet unless it is 0xFF, which is stuffing and sends ``ts_rx`` to
HUNT until the next pointer target.

The first 9 bytes of a T2-MI packet hold its header and, in a baseband frame,
``frame_idx``, ``plp_id`` and ``intl_frame_start``. A packet aborted before
all 9 have arrived is dropped whole. It stores no frame, writes nothing to an
L1 copy, changes no L1 committed or valid mark and applies nothing. A baseband
frame aborted at its 9th byte or later ends ABORTED (section 5.3), and any
other packet aborted that late is dropped. Every abort sets
``STATUS.CRC_ERR``.

3 T2-MI packets
===============

3.1 Header and CRC
------------------

A T2-MI packet (ETSI TS 102 773, Modulator Interface (T2-MI) for DVB-T2,
section 5.1) is a 6-byte header, ``ceil(payload_len/8)`` payload bytes and a
4-byte CRC-32. The header holds ``packet_type`` (8 bits), ``packet_count`` (8),
``superframe_idx`` (4), rfu (12) and ``payload_len`` (16, in bits).
``packet_count`` is not checked. The CRC covers header and payload, with the
polynomial 0x04C11DB7, initial value 0xFFFFFFFF, MSB first, no reflection and
no final inversion (ISO/IEC 13818-1, Annex A). Its check value for the ASCII
string "123456789" is 0x0376E6E7.

A packet whose CRC fails sets ``STATUS.CRC_ERR``. A baseband frame with a
failed CRC is still sent, with END CRC_FAIL, and any other packet is dropped.

3.2 Types handled
-----------------

The packet types handled and their accepted payload lengths are given below.
Lengths in bytes are ``ceil(payload_len/8)``, and where the table gives
``payload_len`` itself, in bits, no other value is accepted.

+--------+------------------------+------------------------------------------+----------------------------+
| Type   | Packet                 | Handling                                 | Accepted payload           |
+========+========================+==========================================+============================+
| 0x00   | baseband frame         | streamed into the frame buffer as it     | 4 to 6,733 bytes, BBFrame  |
|        |                        | arrives                                  | of 1 to 6,730 bytes        |
+--------+------------------------+------------------------------------------+----------------------------+
| 0x10   | L1-current             | written into the next L1 copy from word  | up to 768 bytes            |
|        |                        | 0                                        |                            |
+--------+------------------------+------------------------------------------+----------------------------+
| 0x11   | L1-future              | written into the next L1 copy from word  | up to 256 bytes            |
|        |                        | 192                                      |                            |
+--------+------------------------+------------------------------------------+----------------------------+
| 0x20   | timestamp              | staged, then sets the pending emission   | ``payload_len`` 88         |
+--------+------------------------+------------------------------------------+----------------------------+
| 0x21   | individual addressing  | staged, then applied as register writes  | up to 64 bytes             |
+--------+------------------------+------------------------------------------+----------------------------+
| 0x80   | register write         | staged, then applied as register writes  | ``payload_len`` 40N, N     |
|        |                        |                                          | from 1 to 12               |
+--------+------------------------+------------------------------------------+----------------------------+
| other  | auxiliary I/Q, cell    | read and dropped without effect          | any                        |
|        | insertion, bias        |                                          |                            |
|        | balancing, FEF parts   |                                          |                            |
|        | and others             |                                          |                            |
+--------+------------------------+------------------------------------------+----------------------------+

A packet outside its accepted length is read and dropped and sets
``STATUS.CRC_ERR``, as a CRC failure does. Staged packets take effect only
after their CRC has passed. L1 packets are committed only after their CRC has
passed.

3.3 Baseband frame
------------------

The payload is ``frame_idx`` (8 bits), ``plp_id`` (8), ``intl_frame_start`` (1),
rfu (7) and the BBFrame bytes. The frame length ``len`` is
``ceil(payload_len/8) - 3`` bytes. The frame number is {``superframe_idx``,
``frame_idx``}, 12 bits.

3.4 L1-current and L1-future
----------------------------

The L1-current payload is ``frame_idx`` (8 bits), rfu (8), L1PRE (168),
``L1CONF_LEN`` (16), L1CONF, ``L1DYN_CURR_LEN`` (16), L1DYN, ``L1EXT_LEN`` (16)
and L1EXT. The L1-future payload is ``frame_idx`` (8), rfu (8),
``L1DYN_NEXT_LEN`` (16) and L1DYN_NEXT. Lengths are in bits and must be
multiples of 8, otherwise no L1 is sent from that copy. The fields are those of
ETSI EN 302 755, Frame structure, channel coding and modulation for DVB-T2,
section 7.2.

3.5 Timestamp
-------------

The payload is rfu (4 bits), ``bw`` (4), ``seconds`` (40), ``subseconds`` (27)
and ``utco`` (13), as in ETSI TS 102 773, section 5.2.7. Only ``seconds`` and
``subseconds`` are used. The emission time is derived in the Otsego-T2MI
specification, section 9.

3.6 Register-write packet
-------------------------

Packet type 0x80 is private to this chip. Its payload is N entries of 5 bytes,
an 8-bit address and 32 bits of data, most significant byte first, with N from
1 to 12. The entries are applied in packet order on the register write port
after the CRC has passed. The parser is cleared by a front-end reset, so an
entry that sets ``CONTROL.FE_RESET`` must be the last one of its packet.

3.7 Individual addressing
-------------------------

The payload is ``ia_length`` (8 bits, the number of bytes that follow) and a
loop of transmitter entries. Each entry is ``tx_identifier`` (16),
``function_loop_length`` (8) and functions, each of ``function_tag`` (8),
``function_length`` (8) and a body of ``function_length`` bytes. Only entries
whose ``tx_identifier`` equals ``TX_ID`` are applied. The functions handled are
given below. Others, and these two with another body length, are skipped by
their length.

+--------+--------------------------+----------------------------------+----------------------------------+
| Tag    | Function                 | Body                             | Effect                           |
+========+==========================+==================================+==================================+
| 0x00   | time offset              | 2 bytes, signed, in subsecond    | ``TX_OFFSET``, sign-extended to  |
|        |                          | units                            | 24 bits                          |
+--------+--------------------------+----------------------------------+----------------------------------+
| 0x80   | private register write   | 5 bytes, address and 32-bit      | one register write               |
|        |                          | data, most significant byte      |                                  |
|        |                          | first                            |                                  |
+--------+--------------------------+----------------------------------+----------------------------------+

The resulting register writes are applied in packet order after the CRC has
passed. ``TX_ID`` is compared while the packet is parsed. A packet is dropped
whole and sets ``STATUS.CRC_ERR`` when ``ia_length`` runs past the payload, or
when any ``function_loop_length`` or ``function_length`` is larger than the
bytes of ``ia_length`` left after it, in any transmitter's entry and for any
tag. A function that runs past its entry's ``function_loop_length`` but not
past ``ia_length`` is not applied. Such a function ends its entry, and parsing
goes on with the next entry from the byte after the entry's loop.

3.8 Latency
-----------

The time from the pins to the effect of a packet is bounded as given below. It
is counted from the rising edge of ``ts_clk`` that takes the byte named, and
was measured on the RTL in run ``latency-rtl`` with ``ts_clk`` at 27 MHz and
10 MHz. Within each bound it varies with the phase of ``clk`` against
``ts_clk`` and with the traffic just before the packet.

+------------------------------------------+------------------------------+--------------------------------+
| Effect                                   | Counted from                 | Within                         |
+==========================================+==============================+================================+
| k-th register write of a register-write  | the packet's last byte       | 3 ts_clk periods and 11 + k    |
| or individual addressing packet applied  |                              | core cycles                    |
+------------------------------------------+------------------------------+--------------------------------+
| emission of a timestamp armed            | the packet's last byte       | 3 ts_clk periods and 16 core   |
|                                          |                              | cycles                         |
+------------------------------------------+------------------------------+--------------------------------+
| ``STATUS.CRC_ERR`` set by a CRC failure, | the packet's last byte       | 3 ts_clk periods and 11 core   |
| a length error or an addressing overrun  |                              | cycles                         |
+------------------------------------------+------------------------------+--------------------------------+
| ``STATUS.CRC_ERR`` set by an abort       | the byte at which a TS       | 12 ts_clk periods and 9 core   |
|                                          | packet is found bad or lost, | cycles                         |
|                                          | or the pointer target that   |                                |
|                                          | cuts the open packet         |                                |
+------------------------------------------+------------------------------+--------------------------------+

A register write is applied when the register holds its new value (section
4), and an emission is armed at the core edge from which its compare can fire
(section 6.3). ``st_crc_err`` follows ``STATUS.CRC_ERR`` one core cycle later. A TS
packet is found lost at its fourth byte (``transport_error_indicator`` or the
continuity counter) or at its pointer field, and bad at the byte where its
sync or length check fails (section 2.1). An abort takes longer because
``ts_rx`` first pads the open group with up to 8 words, one per ``ts_clk``
period.

4 Registers
===========

The registers have 8-bit addresses and 32-bit data. They are written only in
band, by the register-write packet and by individual addressing, and cannot be
read. The map is given below.

+----------+--------------------+------------------+----------------+--------------------------------------------+
| Address  | Name               | Bits             | Reset          | Function                                   |
+==========+====================+==================+================+============================================+
| 0x00     | CONTROL            | 0 FE_RESET, 1    | 0              | FE_RESET starts the front-end reset and    |
|          |                    | FEF_ENABLE       |                | clears itself when it is done              |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x01     | STATUS             | 0 CRC_ERR, 1     | 0              | sticky, write 1 to clear, drive            |
|          |                    | OVERFLOW, 2 LATE |                | ``st_crc_err``, ``st_overflow`` and        |
|          |                    |                  |                | ``st_late``                                |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x02     | TS_PID             | 12:0             | 0x1000         | T2-MI PID, taken at the next front-end     |
|          |                    |                  |                | reset                                      |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x03     | TX_ID              | 15:0             | 0x0000         | this transmitter's identifier              |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x04     | NETWORK_DELAY      | 26:0             | 0              | subsecond units                            |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x05     | TX_OFFSET          | 23:0             | 0              | signed, subsecond units                    |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x06     | SECONDS_LOAD_HI    | 7:0              | 0              | seconds 39:32 to load                      |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x07     | SECONDS_LOAD_LO    | 31:0             | 0              | seconds 31:0 to load, and a write arms the |
|          |                    |                  |                | load for the next 1PPS edge                |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x08     | SUBSEC_WRAP        | 26:0             | 64,000,000     | subsecond units per second                 |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x09     | SUBSEC_STEP        | 3:0              | 7              | subsecond units per elementary period      |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x0A     | LOCK_WINDOW        | 15:0             | 70             | 1PPS acceptance window, subsecond units    |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x0B     | FRAME_LEN          | 23:0             | 1,828,571      | T2 frame length in elementary periods      |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x0C     | FRAMES_PER_SF      | 7:0              | 2              | T2 frames per superframe, 0 acts as 1      |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x0D     | FEF_LEN            | 23:0             | 0              | FEF part length in elementary periods      |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x0E     | FEF_INTERVAL       | 7:0              | 1              | T2 frames between FEF parts, 0 acts as 1   |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x0F     | P1_FIELDS          | 2:0 S1, 7:4 S2   | 0              | P1 signalling fields                       |
+----------+--------------------+------------------+----------------+--------------------------------------------+
| 0x10 + k | PLP_MAP k          | 7:0 plp_id, 8    | plp_id k,      | PLP context k, for k below ``NUM_PLP``     |
|          |                    | enable           | enable 1       |                                            |
+----------+--------------------+------------------+----------------+--------------------------------------------+

A write takes effect in the cycle after its strobe on the write port. Writes
to other addresses, and to ``PLP_MAP`` k for k of ``NUM_PLP`` or more, are
ignored, and so are unused bits. Both CONTROL bits are written together, so a
write that starts a front-end reset must carry the wanted ``FEF_ENABLE``.
Writing ``FE_RESET`` as 0 does not stop a front-end reset that is running. A
new ``SUBSEC_WRAP`` must be written while ``subsec`` is below it.

5 Output stream
===============

5.1 Launch phase
----------------

``tx_clk`` is ``clk`` divided by 2, and one byte is sent per ``tx_clk``
period. ``tx_data``, ``tx_tag`` and ``tx_p1`` change only at the rising edges
of ``clk`` that end a core cycle with ``tx_phase`` at 1, a cycle that ends while
``tx_clk`` is high. They change 0.5 core period (4.21 ns) after a rising edge of
``tx_clk``, and the modulator samples them at the next one, 1.5 core periods
(12.62 ns) after the change. ``tx_phase`` is 0 in core cycle 0
(section 6.1) and toggles each cycle, so the outputs change only at edges that
start even-numbered core cycles and ``tx_clk`` rises in the middle of each
odd-numbered one. In reset ``tx_clk`` is low and the outputs are 0. ``tx_clk``
keeps running through front-end resets and BIST.

5.2 Tags
--------

Every output byte carries one of the tags below on ``tx_tag``.

+--------+----------+----------------------------------------------------------------------------------+
| Code   | Tag      | Bytes                                                                            |
+========+==========+==================================================================================+
| 0      | IDLE     | 0x00                                                                             |
+--------+----------+----------------------------------------------------------------------------------+
| 1      | P1       | the S1 byte {00000, S1}, the S2 byte {0000, S2}, then 48 bytes of the P1         |
|        |          | sequence                                                                         |
+--------+----------+----------------------------------------------------------------------------------+
| 2      | L1PRE    | the 21 L1PRE bytes of the current copy                                           |
+--------+----------+----------------------------------------------------------------------------------+
| 3      | L1POST   | L1CONF bytes, L1DYN bytes with byte 0 replaced by the current frame index,       |
|        |          | L1DYN_NEXT bytes if the L1-future data is valid, L1EXT bytes, then a CRC-32 over |
|        |          | these L1POST bytes (4 bytes, most significant first, the CRC of section 3.1)     |
+--------+----------+----------------------------------------------------------------------------------+
| 4      | BBHDR    | ``plp_id``, ``frame_idx``, {``intl_frame_start``, 00, len 12:8}, len 7:0         |
+--------+----------+----------------------------------------------------------------------------------+
| 5      | BBDATA   | the ``len`` bytes of the BBFrame                                                 |
+--------+----------+----------------------------------------------------------------------------------+
| 6      | FEF      | 0x00 at the start of an FEF part                                                 |
+--------+----------+----------------------------------------------------------------------------------+
| 7      | END      | the frame's status, 0x00 GOOD, 0x01 CRC_FAIL, 0x02 ABORTED, 0x03 CUT             |
+--------+----------+----------------------------------------------------------------------------------+

``tx_p1`` is high with the S1 byte only. The P1 sequence is the PRBS
1 + x^14 + x^15 with its register initialised to 100101010000000 (bits 1 to
15), the generator of the BB scrambler in ETSI EN 302 755, section 5.2.4. Each
output bit is bit 14 xor bit 15, and 384 bits are packed most significant bit
first into 48 bytes, which start 0x03 0xF6 0x08 0x34 and end 0xFA 0xB4. The
``plp_id`` in BBHDR is the one held in the ``PLP_MAP`` entry of the frame's
context in the core cycle in which that byte is loaded into the output
register.

5.3 Order within a T2 frame
---------------------------

Each T2 frame is sent in the order below.

#. The P1 block, 50 bytes.
#. If the current L1 copy is valid, L1PRE and then L1POST.
#. The released baseband frames in index order, each as BBHDR, ``len`` bytes of
   BBDATA and END.
#. IDLE while waiting.

A frame is sent with ``len`` BBDATA bytes unless it is cut. With END CRC_FAIL
every BBDATA byte is as received. With ABORTED, the BBDATA bytes from the
start of the 8-byte word in which the abort or overrun falls are not defined,
counting words from the first BBDATA byte. A frame whose data is all stored
when it is released carries no IDLE byte, except up to 3 just before its END
when its last 8-byte word holds 1 to 3 BBDATA bytes (run ``latency-rtl``). A
frame still arriving can also carry IDLE bytes wherever it waits for its data.
The next T2 frame start cuts whatever is still being sent. A baseband frame
whose first BBHDR byte has gone out and whose END has not gets END CUT, also
when only its END was left, and that END is the last byte before the P1 block;
a byte loaded into the output register in the cycle of the frame start has
gone out before it. A released frame whose first BBHDR byte has not gone out
sends no byte. An L1 stream is abandoned without an END byte. At an FEF start,
a frame in progress is cut in the same way, its END goes out before the FEF
byte, then IDLE for the rest of the FEF part.

5.4 Status outputs
------------------

The status outputs are asynchronous levels. Each is driven straight from a
core-domain register through its pad, with no logic after the register, and
is 0 in reset. A change reaches the pin within one core period (8.4 ns) of the
register's clock pin, into the 10 pF board load; from the rising edge at the
``clk`` pad that adds the clock tree's insertion delay, at most 3.5 ns. The
pins keep no phase to ``clk`` at the board, so the host must sample each one
through its own two-flop synchronizer and must not take two pins as one word.
``st_ts_lock`` follows a change of the TS lock within three elementary
periods, because its synchronizer samples once per period. The outputs are
listed below.

+------------------+------------------------------------------------------------------------+
| Pin              | Meaning                                                                |
+==================+========================================================================+
| ``st_tb_lock``   | timebase locked to 1PPS (section 6.2)                                  |
+------------------+------------------------------------------------------------------------+
| ``st_ts_lock``   | TS sync locked, from the ts domain through a synchronizer              |
+------------------+------------------------------------------------------------------------+
| ``st_crc_err``   | ``STATUS.CRC_ERR``, set by a CRC failure, an abort, a length error or  |
|                  | an addressing loop or function length that overruns ``ia_length``      |
+------------------+------------------------------------------------------------------------+
| ``st_overflow``  | ``STATUS.OVERFLOW``, set when a frame is dropped for lack of index     |
|                  | entries or room, or overruns words that older frames still hold        |
+------------------+------------------------------------------------------------------------+
| ``st_late``      | ``STATUS.LATE``, set by a late timestamp, a late frame, a cut frame or |
|                  | a released frame that a frame start stops before its BBHDR goes out    |
+------------------+------------------------------------------------------------------------+
| ``st_fef``       | high during an FEF part                                                |
+------------------+------------------------------------------------------------------------+

6 Time base and P1
==================

6.1 Cycle numbering
-------------------

If ``rst_n`` rises between the core edges k-1 and k, the core reset
synchronizer releases at edge k+1, and the core cycle that starts at edge k+1
is cycle 0. The phase is 0 in cycle 0 and is never restarted. Period p spans
core cycles 13p to 13p+12. The time value of period p holds in those cycles and
is updated at the edge that ends cycle 13p+12. Time is 0 in period 0 and the
timebase is unlocked. The arithmetic of the time value is given in the
Otsego-T2MI specification, section 8.

6.2 1PPS and lock
-----------------

``pps`` passes a two-flop synchronizer and an edge-detect register. If it rises
just after the edge that starts core cycle c, the detect pulse is in cycle c+3.
The edge is applied in the first tick cycle t (phase 12) at or after cycle
c+3. There the timebase measures the error e from ``subsec`` in cycle t.

* e = ``subsec`` when ``subsec`` is below ``SUBSEC_WRAP``/2, and
  ``subsec - SUBSEC_WRAP`` otherwise.
* The edge is good when the magnitude of e is ``LOCK_WINDOW`` or less (70 units,
  10 periods, at reset) and bad otherwise.

``subsec`` is below ``SUBSEC_WRAP``/2 when 2 x ``subsec`` < ``SUBSEC_WRAP``.

A realignment replaces the increment at that tick. ``subsec`` becomes 0, so the
period that starts at cycle t+1 has ``subsec`` 0. ``seconds`` takes the armed
load value, or else is incremented when ``subsec`` was ``SUBSEC_WRAP``/2 or more,
and the load is disarmed. The action for each edge is given below.

+------------+------------+--------------------------------------------------------------------+
| State      | Edge       | Action                                                             |
+============+============+====================================================================+
| unlocked   | good       | realign, add 1 to the good count, lock when the count reaches 3    |
+------------+------------+--------------------------------------------------------------------+
| unlocked   | bad        | realign, good count to 0                                           |
+------------+------------+--------------------------------------------------------------------+
| locked     | good       | normal increment, and an armed load is applied and disarmed:       |
|            |            | ``seconds`` takes the load value, or the load value less 1 when    |
|            |            | the incremented ``subsec`` is ``SUBSEC_WRAP``/2 or more, so that   |
|            |            | the carry still ahead brings the loaded second                     |
+------------+------------+--------------------------------------------------------------------+
| locked     | bad        | lock dropped, good count to 0, realign                             |
+------------+------------+--------------------------------------------------------------------+
| locked     | none       | holdover, lock kept                                                |
+------------+------------+--------------------------------------------------------------------+

``st_tb_lock`` shows the lock state. A write to ``SECONDS_LOAD_LO`` arms the
load of {``SECONDS_LOAD_HI``, ``SECONDS_LOAD_LO``} for the next applied edge.
The load takes ``SECONDS_LOAD_HI`` as it is when ``SECONDS_LOAD_LO`` is
written.

6.3 P1 timing
-------------

An emission fires in period p, the first period whose time is at or after the
emission time, provided it was armed before that period began. The compare is
registered at the edge that ends cycle 13p. Sampling the pad at rising edges
of ``clk``, ``tx_p1`` must first be seen high in a core cycle n with
13p+2 <= n <= 13p+8, inside period p. T2 frame k+1 of the superframe has its P1
``FRAME_LEN`` periods after that of frame k, plus ``FEF_LEN`` when an FEF part
lies between them, in the same window of its period.

An FEF part that follows T2 frame k begins in period f, ``FRAME_LEN`` periods
after the period of that frame's P1, and e = f + ``FEF_LEN`` is the first
period after it. Its FEF byte is first seen in core cycle 13f+4 or 13f+5,
depending on the ``tx_clk`` phase, and two cycles later behind the END of a
cut frame. The ``st_fef`` register is high from core cycle 13f+3 to core cycle
13e+2 (run ``latency-rtl``).

7 Test access
=============

7.1 TAP
-------

The TAP follows the IEEE 1149.1 state machine (IEEE Std 1149.1, Test Access
Port and Boundary-Scan Architecture). The instruction register has 4 bits,
loads 0001 in Capture-IR and selects IDCODE after reset. TMS and TDI are
sampled on the rising edge of TCK and TDO changes on the falling edge.
Registers shift least significant bit first. There is no boundary-scan
register. The instructions are given below.

+--------+----------------+----------+--------------------------------------------------------------------+
| Code   | Instruction    | DR bits  | Data register                                                      |
+========+================+==========+====================================================================+
| 0x1    | IDCODE         | 32       | 0x10001001                                                         |
+--------+----------------+----------+--------------------------------------------------------------------+
| 0x2    | MBIST_CTRL     | 1        | run bit, loaded at Update-DR, captured from its current value      |
+--------+----------------+----------+--------------------------------------------------------------------+
| 0x3    | MBIST_STATUS   | 13       | bit 12 done, bits 11:0 fail per macro (0 while done is 0), capture |
|        |                |          | only                                                               |
+--------+----------------+----------+--------------------------------------------------------------------+
| 0x4    | STATS_SELECT   | 4        | context number, loaded at Update-DR, which also requests a         |
|        |                |          | snapshot                                                           |
+--------+----------------+----------+--------------------------------------------------------------------+
| 0x5    | STATS          | 65       | bit 64 snapshot ready, 63:48 frames stored, 47:32 frames released, |
|        |                |          | 31:16 frames discarded, 15:0 frames bad (all 0 while bit 64 is 0), |
|        |                |          | capture only                                                       |
+--------+----------------+----------+--------------------------------------------------------------------+
| 0xF    | BYPASS         | 1        | bypass                                                             |
+--------+----------------+----------+--------------------------------------------------------------------+
| other  | BYPASS         | 1        | bypass                                                             |
+--------+----------------+----------+--------------------------------------------------------------------+

The fail bits of MBIST_STATUS belong to the macros below.

======  =========================
Bit     Macro
======  =========================
0       elastic buffer
1 to 8  frame buffer banks 0 to 7
9       frame index
10      L1 copy 0
11      L1 copy 1
======  =========================

7.2 Memory BIST
---------------

A test is run with the following steps.

#. Load MBIST_CTRL with 1.
#. Capture MBIST_STATUS until done reads 1, then read the fail bits. A fail bit
   of 1 marks a failing macro.
#. Load MBIST_CTRL with 0. The core units are released empty and the front end
   restarts.

Done and the fail bits are read while the run bit is still 1. Done falls when
the run bit is cleared, and the fail bits clear when the next test starts. The
test is March C- on each macro, 10 operations per word, so the 512-word macros
set its length. Done rises at most 5,165 core cycles plus 4 ts_clk periods
(43.6 µs at 27 MHz) after the Update-DR that loads the run bit with 1, and
MBIST_STATUS captures it from the third rising edge of TCK after that (run
``latency-rtl``). The sequence on the chip is given in the Otsego-T2MI
specification, section 3.6. BIST needs ``ts_clk`` running, because it starts
with the front-end handshake.

7.3 Statistics
--------------

``fb_ctrl`` keeps four 16-bit saturating counters per context, cleared only by
``rst_n``. They are kept over front-end resets and BIST.

* Stored counts frames whose descriptor was written.
* Bad counts stored frames that ended with a status other than GOOD.
* Released counts frames released by the walk whose first BBHDR byte has gone
  out, counted when it goes out; a released frame whose BBHDR has not begun at
  the next T2 frame or FEF start sends nothing and counts as discarded.
* Discarded counts frames discarded by the walk, late or with their context
  disabled, and frames dropped at admission whose ``plp_id`` matches only a
  disabled context (counted in the lowest such context).

A frame that matches no context, or is dropped for lack of space, enters no
counter. To read a context, load STATS_SELECT with its number and then capture
STATS until bit 64 reads 1. Context numbers of ``NUM_PLP`` or more read as
zero.

7.4 Scan
--------

In shift mode ``scan_mode`` and ``scan_en`` are 1 and ``clk`` carries the
25 MHz scan clock to all scanned registers, the ts domain included. The two
chains run from ``scan_in0`` to ``scan_out0`` and from ``scan_in1`` to
``scan_out1`` and differ in length by one flop at most. TAP registers are not
scanned. In operation both ``scan_mode`` and ``scan_en`` are 0.

8 Resets
========

The effect of each reset at the pins is given below. No port accepts a
transfer while the logic behind it is in reset.

+------------------+--------------------------------+------------------------------+--------------------------------+
| Reset            | Lost                           | Kept                         | After release                  |
+==================+================================+==============================+================================+
| ``rst_n``        | everything in the core and ts  | the TAP, with its run bit    | outputs 0 with ``tx_clk`` low  |
|                  | domains, registers back to     | and selected context         | until it first rises in cycle  |
|                  | their reset values, time 0 and |                              | 1. The ts synchronizer         |
|                  | unlocked                       |                              | releases at the second rising  |
|                  |                                |                              | edge of ``ts_clk`` after       |
|                  |                                |                              | ``rst_n`` rises, and TS bytes  |
|                  |                                |                              | are taken from the next edge   |
|                  |                                |                              | on.                            |
+------------------+--------------------------------+------------------------------+--------------------------------+
| ``jtag_trst_n``  | the TAP state, run bit 0,      | everything else, a running   | IDCODE selected                |
|                  | selected context 0             | BIST ends                    |                                |
+------------------+--------------------------------+------------------------------+--------------------------------+
| front-end reset  | the open packet, the open      | stored frames, index,        | bytes after the ts side is     |
|                  | frame (ended ABORTED), TS      | timebase, scheduler, L1      | released are kept, even before |
|                  | bytes that arrive while the ts | copies, registers, counters  | ``FE_RESET`` clears            |
|                  | side is held                   |                              |                                |
+------------------+--------------------------------+------------------------------+--------------------------------+
| BIST hold        | as the front-end reset, and    | timebase, registers, STATUS, | output IDLE until a timestamp  |
|                  | all frames, the index, the     | counters                     | fires, and no L1 until a new   |
|                  | pending emission, the running  |                              | L1-current packet has been     |
|                  | superframe and both L1 copies  |                              | swapped in                     |
+------------------+--------------------------------+------------------------------+--------------------------------+

After any reset ``ts_rx`` is in HUNT, so the first T2-MI packet taken is the one
that starts at the first pointer target. A TS packet that starts in the first
ts_clk cycle after the ts side is released is taken whole.

9 Requests that meet
====================

The outcome wherever two requests meet on one address or resource is given in
the tables below, or it is stated that the order is free.

9.1 Memories
------------

Requests on the memories are listed below.

+--------------------------------------+--------------------------------------------------------------+
| Requests                             | Outcome                                                      |
+======================================+==============================================================+
| Frame buffer read and write of the   | The write goes first and the read waits one cycle. Reads and |
| same bank in one cycle               | writes of different banks proceed together.                  |
+--------------------------------------+--------------------------------------------------------------+
| Index write of the head entry and    | The write goes first and the read is not acknowledged in     |
| read of the tail in one cycle        | that cycle. A read of the entry being written waits and      |
|                                      | returns the new entry.                                       |
+--------------------------------------+--------------------------------------------------------------+
| L1 copy swap and an L1 read          | The copies swap only at the first frame start of a           |
|                                      | superframe, before that frame's L1 is read. An L1 read still |
|                                      | in progress is cut with its frame, so no read spans a swap.  |
+--------------------------------------+--------------------------------------------------------------+
| L1-current packet being written at   | The packet has cleared the next copy's committed mark, so    |
| the first frame start of a           | the copies do not swap and the current copy stays in use.    |
| superframe                           |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| L1-future packet being written at a  | The packet is lost and is valid in neither copy.             |
| swap                                 |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Parser writing the next L1 copy      | No conflict, the copies are separate macros.                 |
| while ``l1_sig`` reads the current   |                                                              |
| one                                  |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Release of a frame still being       | The reader follows ``wr_ptr``. If the frame then fails or is |
| written                              | aborted, its END byte carries CRC_FAIL or ABORTED.           |
+--------------------------------------+--------------------------------------------------------------+
| Frame arriving with the index full,  | The frame is dropped and ``STATUS.OVERFLOW`` is set.         |
| or while the previous frame's status |                                                              |
| word waits for room                  |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Frame data reaching words that older | The frame is overrun. ``STATUS.OVERFLOW`` is set, the rest   |
| frames still hold                    | of its data is dropped and it ends ABORTED. Its status word  |
|                                      | is written once those words are freed.                       |
+--------------------------------------+--------------------------------------------------------------+
| Elastic buffer full on the ts side   | The word is dropped and the packet is aborted as soon as     |
|                                      | there is room.                                               |
+--------------------------------------+--------------------------------------------------------------+

9.2 Registers
-------------

Requests on the registers are listed below.

+--------------------------------------+--------------------------------------------------------------+
| Requests                             | Outcome                                                      |
+======================================+==============================================================+
| Hardware set and write-1-to-clear of | The bit stays set.                                           |
| a STATUS bit in one cycle            |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Write of ``FE_RESET`` = 1 in the     | A new front-end reset starts.                                |
| cycle the front-end handshake        |                                                              |
| completes                            |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Write of ``SECONDS_LOAD_LO`` in the  | The edge applies the old value and the load is armed again   |
| cycle a 1PPS edge consumes the armed | with the new one.                                            |
| load                                 |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Register write and a use of that     | The use sees the old value, and the new one from the next    |
| register in the same cycle           | cycle.                                                       |
+--------------------------------------+--------------------------------------------------------------+
| Two writes to one register in one    | They are applied in packet order and the last one stays.     |
| packet                               |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| ``NETWORK_DELAY`` or ``TX_OFFSET``   | The pending emission keeps its time and later timestamps use |
| written while an emission is pending | the new value. For a timestamp whose sum is being formed in  |
|                                      | the cycle of the write, the order is free.                   |
+--------------------------------------+--------------------------------------------------------------+
| ``FRAME_LEN``, ``FRAMES_PER_SF``,    | Whether the running superframe takes the new value at its    |
| ``FEF_LEN``, ``FEF_INTERVAL`` or     | next frame is free. The next superframe uses the new value.  |
| ``FEF_ENABLE`` written while a       | A new ``FEF_INTERVAL`` that the running superframe takes     |
| superframe runs                      | counts its T2 frames from the last FEF part, or from the     |
|                                      | superframe start before the first.                           |
+--------------------------------------+--------------------------------------------------------------+
| ``PLP_MAP`` k written while frames   | Frames keep the context they were admitted to. A frame whose |
| of context k are stored              | context is disabled when the walk reaches it is discarded. A |
|                                      | released frame carries the ``plp_id`` held in ``PLP_MAP`` k  |
|                                      | in the cycle in which its first BBHDR byte is loaded into    |
|                                      | the output register, so a write in an earlier cycle shows.   |
+--------------------------------------+--------------------------------------------------------------+
| ``TX_ID`` written by an individual   | The entries of that packet were compared with the old value. |
| addressing packet                    | The new value applies from the next packet.                  |
+--------------------------------------+--------------------------------------------------------------+
| ``TS_PID`` written                   | The new PID is taken at the next front-end reset.            |
+--------------------------------------+--------------------------------------------------------------+

9.3 Resets and BIST
-------------------

Resets and BIST that meet traffic are listed below.

+--------------------------------------+--------------------------------------------------------------+
| Requests                             | Outcome                                                      |
+======================================+==============================================================+
| Front-end reset during a packet      | The open packet is dropped. It does not set                  |
|                                      | ``STATUS.CRC_ERR``. An open baseband frame ends ABORTED with |
|                                      | its full size and, if released, goes out with END 0x02. A    |
|                                      | staged packet without its END is dropped, and an L1 packet   |
|                                      | in progress is marked invalid in the next copy.              |
+--------------------------------------+--------------------------------------------------------------+
| Register-write entries after the one | They may be lost, because the parser is cleared.             |
| that sets ``FE_RESET`` in the same   |                                                              |
| packet                               |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| BIST started during traffic          | The front-end reset runs first and the core units are then   |
|                                      | held. Stored frames, the index, the pending emission, the    |
|                                      | running superframe and both L1 copies are lost, and the      |
|                                      | output is IDLE. The units leave reset empty.                 |
+--------------------------------------+--------------------------------------------------------------+
| BIST started while a front-end reset | The two share the handshake. Whether ``FE_RESET`` clears     |
| started by CONTROL runs              | before or during the test is free, and the front end stays   |
|                                      | held until the test has ended.                               |
+--------------------------------------+--------------------------------------------------------------+
| ``rst_n`` during BIST                | The test stops with the chip reset. The TAP is not reset, so |
|                                      | if its run bit is still 1, a new test starts after ``rst_n`` |
|                                      | is released.                                                 |
+--------------------------------------+--------------------------------------------------------------+
| ``jtag_trst_n`` during BIST          | The run bit goes to 0 and the test ends as if it had been    |
|                                      | cleared.                                                     |
+--------------------------------------+--------------------------------------------------------------+
| Snapshot request and a counter       | The order is free, so the increment appears in this snapshot |
| increment in one cycle               | or the next.                                                 |
+--------------------------------------+--------------------------------------------------------------+
| MBIST_STATUS captured while done     | Done may read 0 or 1, and the fail bits are valid only when  |
| changes                              | it reads 1.                                                  |
+--------------------------------------+--------------------------------------------------------------+

9.4 Time and frames
-------------------

Timestamps, frame starts and frames that meet are listed below.

+--------------------------------------+--------------------------------------------------------------+
| Requests                             | Outcome                                                      |
+======================================+==============================================================+
| Timestamp arriving while a           | It is armed at once and fires at its time. A superframe      |
| superframe runs                      | still running then is cut.                                   |
+--------------------------------------+--------------------------------------------------------------+
| Timestamp arriving while another is  | The new one replaces the pending one.                        |
| pending                              |                                                              |
+--------------------------------------+--------------------------------------------------------------+
| Timestamp armed after its emission   | If time has not reached the emission time plus one step, it  |
| time                                 | fires at once and its P1 can come later in the period than   |
|                                      | section 6.3 allows. Otherwise it is late, so it is dropped,  |
|                                      | ``STATUS.LATE`` is set and nothing starts.                   |
+--------------------------------------+--------------------------------------------------------------+
| T2 frame start (P1) during a frame   | The frame is cut with END 0x03 (CUT), the last byte before   |
| being sent                           | the P1 block, and ``STATUS.LATE`` is set, also when only its |
|                                      | END GOOD was left. A released frame whose first BBHDR byte   |
|                                      | has not gone out sends no byte, is counted discarded and     |
|                                      | sets ``STATUS.LATE``. An L1 stream in progress is abandoned  |
|                                      | without an END byte.                                         |
+--------------------------------------+--------------------------------------------------------------+
| FEF start during a frame being sent  | The frame is cut as above and the FEF byte follows its END.  |
+--------------------------------------+--------------------------------------------------------------+
| Baseband frame arriving during its   | It is released as it arrives, behind the frames of that T2   |
| T2 frame                             | frame already in the index.                                  |
+--------------------------------------+--------------------------------------------------------------+
| Baseband frame arriving after its T2 | It is discarded with ``STATUS.LATE`` when the walk reaches   |
| frame                                | it, during the T2 frame then running or at the next frame    |
|                                      | start.                                                       |
+--------------------------------------+--------------------------------------------------------------+
| Frame stored behind an entry for a   | It waits, since the walk never skips an entry, and is        |
| later T2 frame                       | discarded as late at the next frame start. An entry holds    |
|                                      | the walk only when it is after the running T2 frame: in its  |
|                                      | superframe with a higher ``frame_idx`` below                 |
|                                      | ``FRAMES_PER_SF`` (0 counting as 1), or in the next          |
|                                      | superframe (``superframe_idx`` plus 1, modulo 16) with any   |
|                                      | ``frame_idx``. An entry of the next superframe holds it at   |
|                                      | most until that superframe starts.                           |
+--------------------------------------+--------------------------------------------------------------+
| Frame whose T2 frame is neither the  | It is discarded with ``STATUS.LATE`` when the walk reaches   |
| running one nor after it             | it, and does not hold the walk, whatever its frame number.   |
|                                      | This includes a frame of the running superframe whose        |
|                                      | ``frame_idx`` is at or above ``FRAMES_PER_SF``.              |
+--------------------------------------+--------------------------------------------------------------+
| 1PPS edge, second wrap and an armed  | ``seconds`` takes the loaded value, since the incremented    |
| load at the same tick while locked   | ``subsec`` is below ``SUBSEC_WRAP``/2.                       |
+--------------------------------------+--------------------------------------------------------------+

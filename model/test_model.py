# ---------------------------------------------------------------
# test_model.py   known answers for the reference model
# ---------------------------------------------------------------

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import otsego_model as model
import t2mi

TS_START = 16


def short_stream(damaged_serial=None, bursts=None, frame_len=1000, frames_per_sf=1):
    stream = t2mi.Stream(TS_START)
    if bursts:
        stream.set_bursts(bursts)
    stream.preamble()
    writes = [(model.SUBSEC_WRAP, 7000), (model.FRAME_LEN, frame_len), (model.FRAMES_PER_SF, frames_per_sf),
              (model.P1_FIELDS, 0x52)]
    stream.put([t2mi.register_packet(writes)])
    pre = bytes(range(21))
    stream.put([t2mi.l1_current_packet(pre, bytes(range(100, 140)), bytes(range(8)))])
    packets = [t2mi.baseband_packet(serial, 879, 0, serial, 1) for serial in range(3)]
    if damaged_serial is not None:
        packets[damaged_serial] = t2mi.damage(packets[damaged_serial], 200)
    stream.put(packets)

    # free-running time reaches (2, 0) in period 2000
    stream.put([t2mi.timestamp_packet(2, 0, 1)])
    return stream.playout.lines


def frames_out(exp):
    frames = []
    position = 0
    while position < len(exp):
        if exp[position] >> 8 & 7 != model.TAG_BBHDR:
            position += 1
            continue
        length = ((exp[position + 2] & 0x1F) << 8) | (exp[position + 3] & 0xFF)
        data = bytes(value & 0xFF for value in exp[position + 4:position + 4 + length])
        frames.append((exp[position] & 0xFF, data, exp[position + 4 + length] & 0xFF))
        position += 5 + length
    return frames


# ---------------------------------------------------------------
# Directed streams
# ---------------------------------------------------------------

# One second is 1000 periods, so period p holds time (p // 1000, 7 * (p % 1000)) with no PPS
WRAP = 7000


def prologue(writes=(), l1=None):
    stream = t2mi.Stream(TS_START)
    stream.preamble()
    stream.put([t2mi.register_packet([(model.SUBSEC_WRAP, WRAP)] + list(writes))])
    if l1 is not None:
        stream.put([t2mi.l1_current_packet(*l1)])
    return stream


def stamp(superframe, period):
    return t2mi.timestamp_packet(period // 1000, 7 * (period % 1000), superframe)


def parsed(stream):
    """The frames of a stream as the parser sees them, with no schedule."""
    lines = stream.playout.lines
    result = model.Model(lines, TS_START, [], 1)
    result.frontend.run(lines)
    return result


def tags(exp):
    return [value >> 8 & 7 for value in exp]


def short_l1(size=40):
    return bytes(range(21)), bytes(range(100, 100 + size)), bytes(range(8))


class KnownAnswers(unittest.TestCase):

    def test_crc32_mpeg2(self):
        self.assertEqual(model.crc32_mpeg2(b'123456789'), 0x0376E6E7)

    def test_p1_sequence_start(self):
        self.assertEqual(model.P1_SEQUENCE[:8], bytes([0x03, 0xF6, 0x08, 0x34, 0x30, 0xB8, 0xA3, 0x93]))

    def test_second_boundary_at_8_mhz(self):
        # Period 9,142,857 holds 63,999,999 and its tick passes the wrap, keeping 6 units.
        last = 9142857
        seconds, subsec = 0, 7 * last
        self.assertEqual(subsec, 63999999)
        self.assertEqual(model.Timebase.increment(seconds, subsec, 7, 64000000), (1, 6))
        self.assertEqual(13 * (last + 1), 118857154)

    def test_short_second_keeps_remainder(self):
        registers = model.RegisterFile()
        registers.write(model.SUBSEC_WRAP, 6400, 0, 0)
        timebase = model.Timebase(registers, [], [], 6402)
        for period in range(100, 6402):
            self.assertEqual(timebase.time(period), divmod(7 * period, 6400))
        self.assertEqual(timebase.time(6400), (7, 0))

    def test_pps_realigns_and_locks(self):
        registers = model.RegisterFile()
        registers.write(model.SUBSEC_WRAP, 7000, 0, 0)
        registers.write(model.SECONDS_LOAD_LO, 500, 0, 0)
        pps = [6000 + 13000 * number for number in range(5)]
        timebase = model.Timebase(registers, pps, [(0, 0)], 4600)
        self.assertEqual(timebase.time(462), (500, 0))
        self.assertEqual(timebase.time(1462), (501, 0))
        self.assertIn(('lock', 3461, -7), timebase.events)

    def test_packet_round_trip(self):
        result = model.run(short_stream(), TS_START, [], 45000)
        self.assertEqual(result.p1, [2000])
        self.assertEqual(result.exp[0], 0x902)
        self.assertEqual(result.exp[1], 0x105)
        frames = frames_out(result.exp)
        self.assertEqual([plp_id for plp_id, _, _ in frames], [0, 1, 2])
        for serial, (_, data, status) in enumerate(frames):
            self.assertEqual(status, model.GOOD)
            self.assertEqual(data, t2mi.bbframe_content(serial, 879))

    def test_flipped_crc_byte_is_reported(self):
        result = model.run(short_stream(damaged_serial=1), TS_START, [], 45000)
        self.assertEqual([frame.status for frame in result.frames],
                         [model.GOOD, model.CRC_FAIL, model.GOOD])
        self.assertEqual([status for _, _, status in frames_out(result.exp)],
                         [model.GOOD, model.CRC_FAIL, model.GOOD])

    def test_bursts_keep_their_lengths(self):
        playout = t2mi.Playout(TS_START)
        playout.set_bursts([(1, 1), (3, 2)])
        playout.send(bytes(9))
        valid = ''.join('1' if line & 0x200 else '0' for line in playout.lines)
        self.assertEqual(valid, '101110010111001')

    def test_packet_round_trip_in_bursts(self):
        lines = short_stream(bursts=[(length, 1 + length % 3) for length in range(1, 9)])
        result = model.run(lines, TS_START, [], 60000)
        self.assertEqual(result.p1, [2000])
        self.assertEqual([status for _, _, status in frames_out(result.exp)], [model.GOOD] * 3)

    def test_frame_cut_at_the_next_t2_frame(self):
        # 60 periods leave room for the P1, the L1 and about 300 bytes of the first frame
        result = model.run(short_stream(frame_len=60, frames_per_sf=2), TS_START, [], 45000)
        self.assertEqual(result.p1, [2000, 2060])
        self.assertEqual([frame.fate for frame in result.frames],
                         [('cut', 0x100, 2000), ('discarded', 'late'), ('discarded', 'late')])
        self.assertIn(13 * 2060, result.status['LATE'])
        start = [value >> 8 & 7 for value in result.exp].index(model.TAG_BBHDR) + 4
        end = [value >> 8 & 7 for value in result.exp].index(model.TAG_END)
        self.assertEqual(result.exp[end], (model.TAG_END << 8) | model.CUT)
        window = [bool(value & model.CUT_WINDOW) for value in result.exp[start:end]]
        self.assertTrue(window[0] is False and window[-1] is True and window == sorted(window))
        self.assertLess(end - start, 879)
        data = bytes(value & 0xFF for value in result.exp[start:end])
        self.assertEqual(data, t2mi.bbframe_content(0, 879)[:end - start])
        self.assertEqual(result.exp[end + 1], 0x902)

    # Cut at a T2 frame start

    def test_cut_end_is_the_last_byte_before_the_p1(self):
        stream = prologue([(model.FRAME_LEN, 60), (model.FRAMES_PER_SF, 2)], short_l1())
        stream.put([t2mi.baseband_packet(0, 1000, 0, 0, 1)])
        stream.put([stamp(1, 2000)])
        result = model.run(stream.playout.lines, TS_START, [], 45000)
        self.assertEqual(result.p1, [2000, 2060])
        self.assertEqual(result.frames[0].fate, ('cut', 0x100, 2000))
        end = tags(result.exp).index(model.TAG_END)
        self.assertEqual(result.exp[end], (model.TAG_END << 8) | model.CUT)
        self.assertEqual(result.exp[end + 1] >> 8, 0x9)
        start = tags(result.exp).index(model.TAG_BBHDR) + 4
        self.assertLess(end - start, 400)
        self.assertIn(13 * 2060, result.status['LATE'])
        self.assertEqual(result.statistics()[0], {'stored': 1, 'released': 1, 'discarded': 0, 'bad': 0})

    def test_frame_with_only_its_end_left_is_cut(self):
        # The CRC of a 174-byte frame is in the next TS packet, which comes after the next frame start
        stream = prologue([(model.FRAME_LEN, 200), (model.FRAMES_PER_SF, 2)])
        stream.put([stamp(1, 2000)])
        stream.idle_until(13 * 2000 + 100)
        ts_packets, _ = stream.mux.pack([t2mi.baseband_packet(0, 174, 0, 0, 1)])
        stream.send_ts(ts_packets[:1])
        stream.idle_until(13 * 2200 + 500)
        stream.send_ts(ts_packets[1:])
        result = model.run(stream.playout.lines, TS_START, [], 13 * 2400 + 3000)
        self.assertEqual(result.frames[0].fate, ('cut', 0x100, 2000))
        end = tags(result.exp).index(model.TAG_END)
        self.assertEqual(result.exp[end], (model.TAG_END << 8) | model.CUT)
        self.assertEqual(result.exp[end + 1] >> 8, 0x9)
        start = tags(result.exp).index(model.TAG_BBHDR) + 4
        self.assertEqual(bytes(value & 0xFF for value in result.exp[start:end]), t2mi.bbframe_content(0, 174))

        # Only the last word may wait for the CRC, so only its bytes may give way to the END
        window = [value for value in result.exp[start:end] if value & model.CUT_WINDOW]
        self.assertEqual(len(window), 174 - 168)
        self.assertIn(13 * 2200, result.status['LATE'])
        self.assertEqual(result.statistics()[0]['released'], 1)

    def test_frame_without_its_header_out_sends_nothing(self):
        stream = prologue()
        stream.put([t2mi.baseband_packet(0, 64, 0, 0, 1)])
        result = parsed(stream)
        frame = result.frames[0]
        boundary = 13 * 2000
        self.assertEqual(result.cut_outcome(frame, model.GOOD, frame.end, boundary + model.MARGIN,
                                            boundary + 2 * model.MARGIN, boundary), ('unsent',))
        self.assertIsNone(result.cut_outcome(frame, model.GOOD, frame.end, boundary - 10, boundary + 100, boundary))

    # Release walk classes

    def test_frame_relation_is_bounded_to_the_next_superframe(self):
        relation = model.frame_relation
        self.assertEqual(relation(0x300, 0x300, 2), 'equal')
        for entry in (0x301, 0x400, 0x4FF):
            self.assertEqual(relation(0x300, entry, 2), 'after')
        for entry in (0x2FF, 0x200, 0x500, 0xB00, 0x000):
            self.assertEqual(relation(0x300, entry, 2), 'before')
        self.assertEqual(relation(0xF05, 0x003, 8), 'after')
        self.assertEqual(relation(0xF05, 0xF04, 8), 'before')
        self.assertEqual(relation(0x0FF, 0xFFF, 255), 'before')

    def test_frame_relation_is_bounded_to_frames_per_sf(self):
        relation = model.frame_relation
        self.assertEqual(relation(0x300, 0x301, 2), 'after')
        for entry in (0x302, 0x315, 0x3FF):
            self.assertEqual(relation(0x300, entry, 2), 'before')
        self.assertEqual(relation(0x300, 0x301, 1), 'before')
        self.assertEqual(relation(0x3FD, 0x3FE, 255), 'after')
        self.assertEqual(relation(0x3FD, 0x3FF, 255), 'before')
        self.assertEqual(relation(0x300, 0x425, 2), 'after')

    def test_stray_entry_does_not_hold_the_walk(self):
        stream = prologue([(model.FRAME_LEN, 60), (model.FRAMES_PER_SF, 2)])
        stream.put([t2mi.baseband_packet(0, 16, 0, 0, 11)])
        serial = 1
        periods = [2000, 2200, 2400]
        for superframe, period in zip((3, 4, 5), periods):
            stream.idle_until(13 * (period - 200) + 400)
            packets = [stamp(superframe, period)]
            for frame_idx in (0, 0, 1, 1):
                packets.append(t2mi.baseband_packet(serial, 16, frame_idx, serial % 4, superframe))
                serial += 1
            stream.put(packets)
        result = model.run(stream.playout.lines, TS_START, [], 13 * 2600)
        self.assertEqual(result.p1, [2000, 2060, 2200, 2260, 2400, 2460])
        self.assertEqual(result.frames[0].fate, ('discarded', 'late'))
        for frame in result.frames[1:]:
            start = periods[(frame.number >> 8) - 3] + 60 * (frame.number & 0xFF)
            self.assertEqual(frame.fate, ('released', frame.number, start))
        self.assertEqual([status for _, _, status in frames_out(result.exp)], [model.GOOD] * 12)

    def test_frame_idx_beyond_frames_per_sf_does_not_hold_the_walk(self):
        stream = prologue([(model.FRAME_LEN, 60), (model.FRAMES_PER_SF, 2)])
        periods = [2000, 2200, 2400]
        frames = [(0, 1, 14), (0, 2, 53), (1, 1, 31), (1, 2, 63)]
        plan = {3: frames[:2] + [(21, 0, 20)] + frames[2:], 4: frames + [(37, 0, 20)], 5: frames}
        serial = 0
        for superframe, period in zip((3, 4, 5), periods):
            stream.idle_until(13 * (period - 200) + 400)
            packets = [stamp(superframe, period)]
            for frame_idx, plp_id, length in plan[superframe]:
                number = superframe + (frame_idx == 37)
                packets.append(t2mi.baseband_packet(serial, length, frame_idx, plp_id, number))
                serial += 1
            stream.put(packets)
        result = model.run(stream.playout.lines, TS_START, [], 13 * 2600)
        self.assertEqual(result.p1, [2000, 2060, 2200, 2260, 2400, 2460])
        strays = [frame for frame in result.frames if frame.number & 0xFF >= 2]
        self.assertEqual(sorted(frame.number for frame in strays), [0x315, 0x525])
        for frame in strays:
            self.assertEqual(frame.fate, ('discarded', 'late'))
        released = [frame for frame in result.frames if frame.number & 0xFF < 2]
        self.assertEqual(len(released), 12)
        for frame in released:
            start = periods[(frame.number >> 8) - 3] + 60 * (frame.number & 0xFF)
            self.assertEqual(frame.fate, ('released', frame.number, start))
        self.assertEqual([status for _, _, status in frames_out(result.exp)], [model.GOOD] * 12)

    # Admission and room in the frame buffer

    def test_five_long_frames_with_6_ms_stored(self):
        def build(period):
            stream = prologue([(model.FRAME_LEN, 8000), (model.FRAMES_PER_SF, 1)])
            stream.put([stamp(1, period)])
            stream.set_duty(40, 216)
            stream.put([t2mi.baseband_packet(serial, 6730, 0, serial, 1) for serial in range(5)])
            return stream

        indices = parsed(build(0)).frames[4].indices
        period = int(model.FrontEnd.window(parsed(build(0)).frontend, indices[3080])[0]) // 13
        stream = build(period)
        result = model.run(stream.playout.lines, TS_START, [], 13 * period + 100000)
        before = sum(1 for frame in result.frames for index in frame.indices[:frame.length]
                     if result.frontend.window(index)[0] < 13 * period)
        self.assertEqual(before, 30000)
        self.assertEqual(result.p1, [period])
        self.assertEqual([frame.fate[0] for frame in result.frames], ['released'] * 5)
        self.assertEqual([status for _, _, status in frames_out(result.exp)], [model.GOOD] * 5)
        self.assertEqual(result.status['OVERFLOW'], [])

    def test_overrun_frame_ends_aborted_and_holds_admission(self):
        stream = prologue([(model.FRAME_LEN, 8000), (model.FRAMES_PER_SF, 1)])
        packets = [t2mi.baseband_packet(serial, 6730, 0, serial, 2) for serial in range(4)]
        packets.append(t2mi.baseband_packet(4, 6730, 0, 4, 1))
        packets.append(t2mi.baseband_packet(5, 384, 0, 5, 2))
        stream.put(packets)
        period = int(stream.now()) // 13 + 300
        stream.put([stamp(2, period)])
        stream.idle_until(13 * period + 25000)
        stream.put([t2mi.baseband_packet(6, 384, 0, 6, 2)])
        result = model.run(stream.playout.lines, TS_START, [], 13 * period + 80000)
        self.assertEqual([data[:4] for _, data, _ in frames_out(result.exp)],
                         [serial.to_bytes(4, 'big') for serial in (0, 1, 2, 3, 6)])
        self.assertEqual([frame.fate[0] for frame in result.frames[:4] + result.frames[6:]], ['released'] * 5)
        self.assertEqual(result.frames[5].fate, ('dropped', 'overflow'))
        self.assertEqual(len(result.status['OVERFLOW']), 2)
        overrun = result.frames[4]
        self.assertEqual(overrun.status, model.GOOD)
        self.assertEqual(overrun.stored_status, model.ABORTED)
        self.assertEqual(overrun.fate, ('discarded', 'late'))
        self.assertEqual(result.statistics()[4], {'stored': 1, 'released': 0, 'discarded': 1, 'bad': 1})
        self.assertEqual(result.statistics()[5], {'stored': 0, 'released': 0, 'discarded': 0, 'bad': 0})

    # Packets aborted in their header

    def aborted_in_header(self, packet, received, l1=None):
        stream = prologue([(model.FRAME_LEN, 100), (model.FRAMES_PER_SF, 1)], l1)
        stream.put([t2mi.auxiliary_packet(183 - received), packet], drop=(1,))
        stream.put([stamp(1, 2000)])
        return model.run(stream.playout.lines, TS_START, [], 13 * 2100 + 2000)

    def test_baseband_packet_aborted_in_its_header_is_dropped(self):
        for received in range(1, 9):
            with self.subTest(received=received):
                result = self.aborted_in_header(t2mi.baseband_packet(0, 400, 0, 2, 1), received)
                self.assertEqual(result.frames, [])
                self.assertEqual(len(result.status['CRC_ERR']), 1)
                self.assertEqual(result.p1, [2000])
                self.assertNotIn(model.TAG_BBHDR, tags(result.exp))

    def test_l1_packet_aborted_in_its_header_leaves_the_next_copy(self):
        # The update is long enough to continue past the lost TS packet into one without a pointer field
        pre, conf, dynamic = short_l1()
        update = t2mi.l1_current_packet(bytes(21), bytes(400), dynamic)
        result = self.aborted_in_header(update, 7, (pre, conf, dynamic))
        self.assertEqual(len(result.status['CRC_ERR']), 1)
        sent = bytes(value & 0xFF for value in result.exp if value >> 8 & 7 == model.TAG_L1PRE)
        self.assertEqual(sent, pre)

    # BBHDR plp_id

    def test_bbhdr_plp_id_is_read_when_the_header_goes_out(self):
        l1 = (bytes(range(21)), bytes(600), bytes(range(71)))
        stream = prologue([(model.FRAME_LEN, 400), (model.FRAMES_PER_SF, 1)], l1)
        stream.put([t2mi.baseband_packet(0, 40, 0, 0, 1), stamp(1, 2000)])
        stream.idle_until(13 * 2000 + 400)
        stream.put([t2mi.register_packet([(model.PLP_MAP, 0x132)])])
        result = model.run(stream.playout.lines, TS_START, [], 13 * 2400 + 2000)
        self.assertEqual(len(result.exp), 50 + 696 + 45)
        start = tags(result.exp).index(model.TAG_BBHDR)
        self.assertEqual(start, 50 + 696)
        self.assertEqual([value & 0xFF for value in result.exp[start:start + 4]], [0x32, 0x00, 0x00, 0x28])

    # Individual addressing

    def addressing(self, body):
        stream = prologue([(model.FRAME_LEN, 100), (model.FRAMES_PER_SF, 1)])
        stream.put([t2mi.t2mi_packet(model.TYPE_ADDRESSING, bytes.fromhex(body))])
        stream.put([stamp(1, 2000)])
        return model.run(stream.playout.lines, TS_START, [], 13 * 2300)

    def test_addressing_overruns_drop_the_packet(self):
        bodies = {
            'loop past ia_length': '07 0000 05 0002 02BC',
            'ia_length past the payload': '09 0000 04 0002 02BC',
            'function of another transmitter': '0E 0DEF 04 050A AABB 0000 04 0002 02BC',
            'unhandled function of this one': '0E 0000 04 050A AABB 0000 04 0002 02BC',
        }
        for name, body in bodies.items():
            with self.subTest(name):
                result = self.addressing(body)
                self.assertEqual(result.p1, [2000])
                self.assertEqual(len(result.status['CRC_ERR']), 1)
                self.assertNotIn(model.TX_OFFSET, [event[2] for event in result.events if event[0] == 'register'])

    def test_function_past_its_loop_ends_the_entry(self):
        result = self.addressing('0D 0DEF 03 0504 EE 0000 04 0002 02BC')
        self.assertEqual(result.p1, [2100])
        self.assertEqual(result.status['CRC_ERR'], [])

    def test_timestamp_at_its_emission_is_refused(self):
        lines = short_stream()
        with self.assertRaises(model.Ambiguous):
            model.run(lines, TS_START + 9300, [], 45000)


if __name__ == '__main__':
    unittest.main()

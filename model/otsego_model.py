# ---------------------------------------------------------------
# otsego_model.py   reference model of the T2-MI input and scheduler
# ---------------------------------------------------------------

import bisect
import math

# ---------------------------------------------------------------
# Chip constants
# ---------------------------------------------------------------

CORE_PERIOD_NS = 8.413
TS_PERIOD_NS   = 37.037
TS_RATIO       = TS_PERIOD_NS / CORE_PERIOD_NS
PERIOD_CYCLES  = 13

NUM_PLP        = 16
FB_WORDS       = 4096
INDEX_ENTRIES  = 256
TS_PID_RESET   = 0x1000
MAX_BBFRAME    = 6730

# Timing bounds in core cycles (TS_PIPELINE in ts_clk cycles)
TS_PIPELINE      = 12
FRONT_LATENCY    = 40
MARGIN           = 200
FE_HANDSHAKE     = 100
STAMP_SUM        = 16
BYTE_CYCLES      = 2
BYTE_CYCLES_SLOW = 2.5
OUTPUT_OVERHEAD  = 64
DISCARD_CYCLES   = 16
SPACE_GUARD      = 4

# TS_PIPELINE covers the input registers and the byte backlog that an abort leaves in ts_rx.
# The late output bound runs 25% slower than one byte per tx_clk, with OUTPUT_OVERHEAD for
# every descriptor and L1 read, so that a design with a few idle bytes still meets it.
# SPACE_GUARD keeps every admission a few words away from the full mark, because designs can
# differ by one word in how a circular pointer pair tells full from empty.

# Register map
CONTROL         = 0x00
STATUS          = 0x01
TS_PID          = 0x02
TX_ID           = 0x03
NETWORK_DELAY   = 0x04
TX_OFFSET       = 0x05
SECONDS_LOAD_HI = 0x06
SECONDS_LOAD_LO = 0x07
SUBSEC_WRAP     = 0x08
SUBSEC_STEP     = 0x09
LOCK_WINDOW     = 0x0A
FRAME_LEN       = 0x0B
FRAMES_PER_SF   = 0x0C
FEF_LEN         = 0x0D
FEF_INTERVAL    = 0x0E
P1_FIELDS       = 0x0F
PLP_MAP         = 0x10

# Packet types
TYPE_BBFRAME    = 0x00
TYPE_L1_CURRENT = 0x10
TYPE_L1_FUTURE  = 0x11
TYPE_TIMESTAMP  = 0x20
TYPE_ADDRESSING = 0x21
TYPE_REGISTERS  = 0x80

# Output tags
TAG_IDLE   = 0
TAG_P1     = 1
TAG_L1PRE  = 2
TAG_L1POST = 3
TAG_BBHDR  = 4
TAG_BBDATA = 5
TAG_FEF    = 6
TAG_END    = 7

# Frame status
GOOD     = 0
CRC_FAIL = 1
ABORTED  = 2
CUT      = 3

# An expected BBDATA byte with this bit may be replaced by the END of its cut frame
CUT_WINDOW = 1 << 12


class Ambiguous(Exception):
    """A decision too close to its boundary, or on a point the specification leaves open."""


def register_reset_values(num_plp=NUM_PLP):
    values = {
        CONTROL:         0,
        STATUS:          0,
        TS_PID:          TS_PID_RESET,
        TX_ID:           0,
        NETWORK_DELAY:   0,
        TX_OFFSET:       0,
        SECONDS_LOAD_HI: 0,
        SECONDS_LOAD_LO: 0,
        SUBSEC_WRAP:     64000000,
        SUBSEC_STEP:     7,
        LOCK_WINDOW:     70,
        FRAME_LEN:       1828571,
        FRAMES_PER_SF:   2,
        FEF_LEN:         0,
        FEF_INTERVAL:    1,
        P1_FIELDS:       0,
    }
    for context in range(num_plp):
        values[PLP_MAP + context] = 0x100 | context
    return values


# ---------------------------------------------------------------
# CRC-32 and P1 sequence
# ---------------------------------------------------------------

def _crc_table():
    table = []
    for index in range(256):
        crc = index << 24
        for _ in range(8):
            crc = (crc << 1) ^ 0x04C11DB7 if crc & 0x80000000 else crc << 1
        table.append(crc & 0xFFFFFFFF)
    return table


CRC_TABLE = _crc_table()


def crc32_mpeg2(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC_TABLE[(crc >> 24) ^ byte]
    return crc


def p1_sequence():
    register = [1, 0, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0]
    sequence = bytearray()
    value = 0
    for bit_number in range(384):
        bit = register[13] ^ register[14]
        register = [bit] + register[:14]
        value = (value << 1) | bit
        if bit_number % 8 == 7:
            sequence.append(value)
            value = 0
    return bytes(sequence)


P1_SEQUENCE = p1_sequence()


# ---------------------------------------------------------------
# Time arithmetic
# ---------------------------------------------------------------

SECONDS_MASK = (1 << 40) - 1


def normalize(seconds, subsec, wrap):
    if subsec >= wrap:
        subsec -= wrap
        seconds += 1
    elif subsec < 0:
        subsec += wrap
        seconds -= 1
    if not 0 <= subsec < wrap:
        raise Ambiguous('emission needs more than one wrap correction')
    return seconds & SECONDS_MASK, subsec


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def frame_relation(current, entry, count):
    if entry == current:
        return 'equal'
    superframe = current >> 8
    if entry >> 8 == superframe and current & 0xFF < entry & 0xFF < count:
        return 'after'
    if entry >> 8 == (superframe + 1) & 0xF:
        return 'after'
    return 'before'


# ---------------------------------------------------------------
# Register history
# ---------------------------------------------------------------

class RegisterFile:
    """Register values over time, each write known only within a window."""

    def __init__(self, num_plp=NUM_PLP):
        self.history = {}
        self.lates = {}
        for address, value in register_reset_values(num_plp).items():
            self.history[address] = [(-math.inf, -math.inf, value)]
            self.lates[address] = [-math.inf]

    def write(self, address, data, early, late):
        if address not in self.history:
            return False
        self.history[address].append((early, late, data & 0xFFFFFFFF))
        self.lates[address].append(late)
        return True

    def candidates(self, address, early, late, mask=0xFFFFFFFF):
        history = self.history[address]
        first = bisect.bisect_left(self.lates[address], early - MARGIN)
        values = {history[first - 1][2] & mask}
        for index in range(first, len(history)):
            if history[index][0] - MARGIN > late:
                break
            values.add(history[index][2] & mask)
        return values

    def read(self, address, early, late=None, mask=0xFFFFFFFF):
        if late is None:
            late = early
        values = self.candidates(address, early, late, mask)
        if len(values) > 1:
            raise Ambiguous('register 0x%02X changes within %d cycles of its use at %d..%d'
                            % (address, MARGIN, early, late))
        return values.pop()


# ---------------------------------------------------------------
# Records
# ---------------------------------------------------------------

class T2miPacket:
    __slots__ = ('data', 'indices', 'status', 'end_index')

    def __init__(self):
        self.data = bytearray()
        self.indices = []
        self.status = None
        self.end_index = None


class Frame:
    def __init__(self, number, plp_id, intl, length, data, status, start, end, indices=()):
        self.number = number
        self.plp_id = plp_id
        self.intl = intl
        self.length = length
        self.data = data
        self.status = status
        self.start = start
        self.end = end
        self.indices = indices
        self.context = None
        self.disabled_context = None
        self.decision = None
        self.stored_status = None
        self.overrun = None
        self.fate = None


class Stamp:
    def __init__(self, superframe, seconds, subsec, window):
        self.superframe = superframe
        self.seconds = seconds
        self.subsec = subsec
        self.window = window
        self.emission = None
        self.fate = None


class L1Commit:
    def __init__(self, kind, good, payload, window):
        self.kind = kind
        self.good = good
        self.payload = payload
        self.window = window


# ---------------------------------------------------------------
# TS receiver and T2-MI parser
# ---------------------------------------------------------------

class FrontEnd:
    def __init__(self, model):
        self.model = model
        self.registers = model.registers
        self.ts_start = model.ts_start
        self.pid = TS_PID_RESET
        self.fe_deadline = None
        self.reset_ts()

    def reset_ts(self):
        self.position = None
        self.good_run = 0
        self.pid_packets = 0
        self.cc_previous = None
        self.duplicate_seen = False
        self.state = 'HUNT'
        self.packet = None
        self.header = []
        self.use = False

    def window(self, index):
        return (self.ts_start + index * TS_RATIO,
                self.ts_start + (index + 1 + TS_PIPELINE) * TS_RATIO + FRONT_LATENCY)

    def run(self, lines):
        for index, line in enumerate(lines):
            if not line & 0x200:
                continue
            if self.fe_deadline is not None:
                if self.window(index)[0] > self.fe_deadline:
                    self.front_end_reset()
                elif line & 0x100 or self.state == 'PACKET' or \
                        (self.state == 'BETWEEN' and line & 0xFF != 0xFF):
                    raise Ambiguous('TS data at ts cycle %d during a front-end reset' % index)
            self.byte(line & 0xFF, bool(line & 0x100), index)
        if self.fe_deadline is not None:
            self.front_end_reset()
        if self.state == 'PACKET' and len(self.packet.data) >= 6:
            raise Ambiguous('stream ends inside a T2-MI packet')

    def front_end_reset(self):
        if self.state == 'PACKET':
            raise Ambiguous('front-end reset with an open packet')
        self.pid = self.registers.read(TS_PID, self.fe_deadline, mask=0x1FFF)
        self.model.events.append(('fe_reset', self.fe_deadline, self.pid))
        self.fe_deadline = None
        self.reset_ts()

    # TS packet framing

    def byte(self, value, sync, index):
        if sync:
            if self.position is not None:
                self.end_ts_packet(self.position == 188, index)
            self.position = 0
        elif self.position is None:
            return
        elif self.position == 188:
            self.end_ts_packet(False, index)
            self.position = None
            return
        self.ts_byte(value, index)
        self.position += 1

    def end_ts_packet(self, length_ok, index):
        if self.bad_sync:
            return
        if length_ok:
            self.good_run += 1
            return
        if self.is_pid:
            raise Ambiguous('T2-MI PID packet of wrong length at ts cycle %d' % index)
        self.sync_failure(index)

    def sync_failure(self, index):
        self.lost(index)
        self.good_run = 0
        self.pid_packets = 0
        self.model.events.append(('sync_loss', self.window(index)[0]))

    def lost(self, index):
        if self.state == 'PACKET':
            self.abort(index)
        self.state = 'HUNT'

    def ts_byte(self, value, index):
        position = self.position
        if position == 0:
            self.header = [value]
            self.bad_sync = value != 0x47
            self.is_pid = False
            self.use = False
            if self.bad_sync:
                self.sync_failure(index)
            return
        if position < 3:
            self.header.append(value)
            return
        if position == 3:
            self.header.append(value)
            self.classify(index)
            return
        if not self.use:
            return
        if self.payload_start is None:
            self.payload_start = 5 + value
            if self.payload_start > 188 or (self.pusi and self.payload_start >= 188):
                raise Ambiguous('adaptation field leaves no room for the payload')
            return
        if position < self.payload_start:
            return
        if self.pusi and position == self.payload_start:
            self.target = position + 1 + value
            if self.target >= 188:
                raise Ambiguous('pointer field points past the TS packet')
            return
        self.t2mi_byte(value, index, self.pusi and position == self.target)

    def classify(self, index):
        flags, pid_low, control = self.header[1:4]
        tei = flags >> 7
        pusi = (flags >> 6) & 1
        pid = ((flags & 0x1F) << 8) | pid_low
        afc = (control >> 4) & 3
        cc = control & 15
        if self.bad_sync:
            if pid == self.pid:
                raise Ambiguous('sync failure on a T2-MI PID packet')
            return
        if pid != self.pid:
            return
        self.is_pid = True
        if tei:
            self.lost(index)
            return
        if afc in (0, 2):
            return
        # Data that matters must follow three good packets and one earlier PID packet, so that
        # designs that wait for ts_lock or ignore the first continuity counter agree.
        relevant = pusi or self.state != 'HUNT'
        if relevant and (self.good_run < 3 or self.pid_packets == 0):
            raise Ambiguous('T2-MI data at ts cycle %d before the TS lock is certain' % index)
        self.pid_packets += 1
        if self.cc_previous is None or cc == (self.cc_previous + 1) & 15:
            pass
        elif cc == self.cc_previous and not self.duplicate_seen:
            self.duplicate_seen = True
            self.model.events.append(('duplicate', self.window(index)[0]))
            return
        else:
            # A lost packet is dropped whole and the counter resynchronizes to it.
            if pusi:
                raise Ambiguous('continuity error on a packet with a pointer field')
            self.cc_previous = cc
            self.model.events.append(('continuity', self.window(index)[0]))
            self.lost(index)
            return
        self.cc_previous = cc
        self.duplicate_seen = False
        self.use = True
        self.pusi = pusi
        self.target = None
        self.payload_start = 4 if afc == 1 else None

    # T2-MI reassembly

    def t2mi_byte(self, value, index, start):
        if start:
            if self.state == 'PACKET':
                self.abort(index)
            self.begin(value, index)
        elif self.state == 'HUNT':
            return
        elif self.state == 'BETWEEN':
            if value == 0xFF:
                self.state = 'HUNT'
            else:
                self.begin(value, index)
        else:
            self.append(value, index)

    def begin(self, value, index):
        self.packet = T2miPacket()
        self.state = 'PACKET'
        self.total = None
        self.append(value, index)

    def append(self, value, index):
        packet = self.packet
        packet.data.append(value)
        packet.indices.append(index)
        count = len(packet.data)
        if count == 6:
            bits = (packet.data[4] << 8) | packet.data[5]
            self.total = 6 + (bits + 7) // 8 + 4
        if self.total is not None and count == self.total:
            received = int.from_bytes(packet.data[-4:], 'big')
            packet.status = GOOD if crc32_mpeg2(packet.data[:-4]) == received else CRC_FAIL
            packet.end_index = index
            self.state = 'BETWEEN'
            self.packet = None
            self.dispatch(packet)

    def abort(self, index):
        packet = self.packet
        packet.status = ABORTED
        packet.end_index = index
        self.packet = None
        self.state = 'HUNT'
        self.dispatch(packet)

    # Parser dispatch

    def dispatch(self, packet):
        model = self.model
        data = packet.data
        received = len(data)
        window = self.window(packet.end_index)
        kind = data[0]

        # Aborted before frame_idx, plp_id and intl_frame_start: dropped whole
        if packet.status == ABORTED and received < 9:
            model.packets.append((kind, packet.status, window[0]))
            model.status_set('CRC_ERR', window)
            return

        good = packet.status == GOOD
        superframe = data[2] >> 4
        bits = (data[4] << 8) | data[5]
        length = (bits + 7) // 8
        payload = bytes(data[6:6 + length])
        model.packets.append((kind, packet.status, window[0]))
        if not good:
            model.status_set('CRC_ERR', window)

        if kind == TYPE_BBFRAME:
            if bits % 8 or length - 3 < 1 or length - 3 > MAX_BBFRAME:
                model.status_set('CRC_ERR', window)
                return
            if packet.status == ABORTED and received < 40:
                raise Ambiguous('baseband frame aborted before its first group')
            total_data = 6 + length
            start_early = self.window(packet.indices[8])[0]
            late_index = packet.indices[31] if total_data > 32 else packet.end_index
            start = (start_early, self.window(late_index)[1])
            number = (superframe << 8) | payload[0]
            model.frames.append(Frame(number, payload[1], payload[2] >> 7, length - 3,
                                      payload[3:], packet.status, start, window, packet.indices[9:]))
            return

        if kind in (TYPE_L1_CURRENT, TYPE_L1_FUTURE):
            limit = 768 if kind == TYPE_L1_CURRENT else 256
            if length > limit or bits % 8:
                raise Ambiguous('oversize or odd-length L1 packet')
            model.l1_commits.append(L1Commit(kind, good, payload, window))
            return

        if kind == TYPE_TIMESTAMP:
            if bits != 88:
                model.status_set('CRC_ERR', window)
                return
            if good:
                seconds = int.from_bytes(payload[1:6], 'big')
                subsec = int.from_bytes(payload[6:11], 'big') >> 13
                model.stamps.append(Stamp(superframe, seconds, subsec, window))
            return

        if kind == TYPE_ADDRESSING:
            if length > 64 or bits % 8:
                model.status_set('CRC_ERR', window)
                return
            if good:
                self.addressing(payload, window)
            return

        if kind == TYPE_REGISTERS:
            if bits % 40 or not 1 <= bits // 40 <= 12:
                model.status_set('CRC_ERR', window)
                return
            if good:
                for offset in range(0, length, 5):
                    model.register_write(payload[offset],
                                         int.from_bytes(payload[offset + 1:offset + 5], 'big'),
                                         window)
            return

    def addressing(self, payload, window):
        tx_id = self.registers.read(TX_ID, window[0], window[1], 0xFFFF)
        end = 1 + payload[0]
        if end > len(payload):
            self.model.status_set('CRC_ERR', window)
            return
        if end < len(payload):
            raise Ambiguous('individual addressing payload longer than ia_length')

        # Any loop or function length past ia_length drops the packet, so writes wait for the end
        writes = []
        position = 1
        while position < end:
            if end - position < 3:
                raise Ambiguous('transmitter entry cut by ia_length')
            identifier = int.from_bytes(payload[position:position + 2], 'big')
            loop_length = payload[position + 2]
            position += 3
            if loop_length > end - position:
                self.model.status_set('CRC_ERR', window)
                return
            loop_end = position + loop_length
            while position < loop_end:
                if loop_end - position < 2:
                    position = loop_end
                    break
                tag = payload[position]
                size = payload[position + 1]
                if size > end - position - 2:
                    self.model.status_set('CRC_ERR', window)
                    return

                # A function past its loop ends the entry there, unapplied
                if position + 2 + size > loop_end:
                    position = loop_end
                    break
                body = payload[position + 2:position + 2 + size]
                position += 2 + size
                if identifier != tx_id:
                    continue
                if tag == 0x00:
                    if size != 2:
                        raise Ambiguous('time offset function of odd length')
                    offset = signed(int.from_bytes(body, 'big'), 16)
                    writes.append((TX_OFFSET, offset & 0xFFFFFF))
                elif tag == 0x80:
                    if size != 5:
                        raise Ambiguous('register function of odd length')
                    writes.append((body[0], int.from_bytes(body[1:5], 'big')))
        for address, data in writes:
            self.model.register_write(address, data, window)


# ---------------------------------------------------------------
# Timebase
# ---------------------------------------------------------------

class Timebase:
    def __init__(self, registers, pps, arms, periods):
        self.registers = registers
        self.periods = periods
        self.seconds = [0] * periods
        self.subsec = [0] * periods
        self.events = []
        self.run(pps, arms)

    @staticmethod
    def pps_period(cycle):
        return max(0, -(-(cycle - 9) // PERIOD_CYCLES))

    def unique(self, address, cycle, mask):
        return self.registers.read(address, cycle, cycle, mask)

    def run(self, pps, arms):
        registers = self.registers
        ticks = {}
        for cycle in pps:
            period = self.pps_period(cycle)
            if period in ticks:
                raise Ambiguous('two PPS edges in one elementary period')
            ticks[period] = cycle
        seconds = 0
        subsec = 0
        locked = False
        good_count = 0
        armed = False
        arm_index = 0
        for period in range(self.periods):
            self.seconds[period] = seconds
            self.subsec[period] = subsec
            tick = PERIOD_CYCLES * period + 12
            wraps = registers.candidates(SUBSEC_WRAP, tick, tick, 0x7FFFFFF)
            steps = registers.candidates(SUBSEC_STEP, tick, tick, 0xF)
            if period not in ticks:
                results = set()
                for wrap in wraps:
                    for step in steps:
                        results.add(self.increment(seconds, subsec, step, wrap))
                if len(results) > 1:
                    raise Ambiguous('timebase register change at tick %d' % tick)
                seconds, subsec = results.pop()
                continue

            # PPS edge applied at this tick
            if len(wraps) > 1 or len(steps) > 1:
                raise Ambiguous('timebase register change at a PPS tick')
            wrap = wraps.pop()
            step = steps.pop()
            window = self.unique(LOCK_WINDOW, tick, 0xFFFF)
            while arm_index < len(arms) and arms[arm_index][1] + MARGIN < tick:
                armed = True
                arm_index += 1
            if arm_index < len(arms) and arms[arm_index][0] - MARGIN <= tick:
                raise Ambiguous('seconds load armed close to a PPS tick')
            load = (self.unique(SECONDS_LOAD_HI, tick, 0xFF) << 32) | self.unique(SECONDS_LOAD_LO, tick, 0xFFFFFFFF)
            error = subsec if 2 * subsec < wrap else subsec - wrap
            good = abs(error) <= window
            if locked and good:
                seconds, subsec = self.increment(seconds, subsec, step, wrap)
                if armed:
                    # The loaded second starts at the boundary, which may still be ahead
                    seconds = (load - 1) & SECONDS_MASK if 2 * subsec >= wrap else load
                    armed = False
                self.events.append(('pps_good', period, error))
                continue
            if locked:
                locked = False
                good_count = 0
                self.events.append(('unlock', period, error))
            elif good:
                good_count += 1
            else:
                good_count = 0
            if armed:
                seconds = load
            elif 2 * subsec >= wrap:
                seconds = (seconds + 1) & SECONDS_MASK
            subsec = 0
            armed = False
            self.events.append(('realign', period, error))
            if good_count >= 3:
                locked = True
                self.events.append(('lock', period, error))

    @staticmethod
    def increment(seconds, subsec, step, wrap):
        subsec += step
        if subsec >= wrap:
            subsec -= wrap
            seconds = (seconds + 1) & SECONDS_MASK
        return seconds, subsec

    def time(self, period):
        if period < 0:
            return (0, 0)
        if period >= self.periods:
            raise Ambiguous('time asked past the end of the run')
        return (self.seconds[period], self.subsec[period])

    def first_reaching(self, start, emission):
        for period in range(max(start, 0), self.periods):
            if (self.seconds[period], self.subsec[period]) >= emission:
                return period
        return None


# ---------------------------------------------------------------
# Model
# ---------------------------------------------------------------

class Model:
    def __init__(self, lines, ts_start, pps, end_cycle, num_plp=NUM_PLP):
        self.lines = lines
        self.ts_start = ts_start
        self.pps = list(pps)
        self.end_cycle = end_cycle
        self.num_plp = num_plp
        self.registers = RegisterFile(num_plp)
        self.frames = []
        self.stamps = []
        self.l1_commits = []
        self.arms = []
        self.packets = []
        self.events = []
        self.status = {'CRC_ERR': [], 'OVERFLOW': [], 'LATE': []}
        self.frontend = FrontEnd(self)

    # Parser side effects

    def status_set(self, name, window):
        self.status[name].append(window[0])

    def register_write(self, address, data, window):
        early, late = window
        if not self.registers.write(address, data, early, late):
            return
        self.events.append(('register', early, address, data))
        if address == CONTROL and data & 1:
            if self.frontend.fe_deadline is not None:
                raise Ambiguous('front-end reset written twice')
            self.frontend.fe_deadline = late + FE_HANDSHAKE + MARGIN
        if address == SECONDS_LOAD_LO:
            self.arms.append((early, late))

    # Whole run

    def run(self):
        self.frontend.run(self.lines)
        periods = self.end_cycle // PERIOD_CYCLES + 2
        self.timebase = Timebase(self.registers, self.pps, self.arms, periods)
        self.plan()
        self.admit_and_release()
        return self

    # Scheduler timeline

    def plan(self):
        registers = self.registers
        timebase = self.timebase
        superframes = []
        resolved = -math.inf
        for stamp in self.stamps:
            early = stamp.window[0]
            late = stamp.window[1] + STAMP_SUM
            if early - MARGIN <= resolved:
                raise Ambiguous('timestamp arrives while another is pending')
            wrap = registers.read(SUBSEC_WRAP, early, late, 0x7FFFFFF)
            step = registers.read(SUBSEC_STEP, early, late, 0xF)
            delay = registers.read(NETWORK_DELAY, early, late, 0x7FFFFFF)
            offset = signed(registers.read(TX_OFFSET, early, late, 0xFFFFFF), 24)
            if stamp.subsec >= wrap:
                raise Ambiguous('timestamp subseconds beyond the wrap')
            emission = normalize(stamp.seconds, stamp.subsec + delay + offset, wrap)
            emission_late = normalize(emission[0], emission[1] + step, wrap)
            stamp.emission = emission
            first = math.floor((early - MARGIN) / PERIOD_CYCLES)
            last = math.floor((late + MARGIN) / PERIOD_CYCLES)
            states = set()
            for period in range(first, last + 1):
                now = timebase.time(period)
                states.add(2 if now >= emission_late else 1 if now >= emission else 0)
            if states == {2}:
                stamp.fate = ('late', early)
                self.status['LATE'].append(early)
                resolved = late
                continue
            if states != {0}:
                raise Ambiguous('timestamp arrives within %d cycles of its emission' % MARGIN)
            fire = timebase.first_reaching(last + 1, emission)
            if fire is None:
                stamp.fate = ('pending',)
                resolved = math.inf
                continue
            resolved = PERIOD_CYCLES * fire
            if timebase.time(fire) >= emission_late:
                stamp.fate = ('late', resolved)
                self.status['LATE'].append(resolved)
                continue
            stamp.fate = ('fired', fire)
            superframes.append((fire, stamp.superframe))

        items = []
        for number, (start, superframe) in enumerate(superframes):
            cycle = PERIOD_CYCLES * start
            frame_len = registers.read(FRAME_LEN, cycle, cycle, 0xFFFFFF)
            count = registers.read(FRAMES_PER_SF, cycle, cycle, 0xFF) or 1
            fef = registers.read(CONTROL, cycle, cycle, 0x2) >> 1
            fef_len = registers.read(FEF_LEN, cycle, cycle, 0xFFFFFF)
            interval = registers.read(FEF_INTERVAL, cycle, cycle, 0xFF) or 1
            if frame_len == 0 or (fef and (fef_len == 0 or count % interval)):
                raise Ambiguous('frame structure outside the modelled range')
            planned = []
            period = start
            for index in range(count):
                planned.append({'kind': 'T2', 'start': period, 'end': period + frame_len,
                                'number': ((superframe << 8) | index) & 0xFFF,
                                'index': index, 'count': count, 'first': index == 0})
                period += frame_len
                if fef and (index + 1) % interval == 0:
                    planned.append({'kind': 'FEF', 'start': period, 'end': period + fef_len})
                    period += fef_len
            end = period
            if number + 1 < len(superframes):
                following = superframes[number + 1][0]
                if following < end:
                    if any(item['start'] == following for item in planned):
                        raise Ambiguous('superframe cut at a frame boundary')
                    planned = [item for item in planned if item['start'] < following]
                    planned[-1]['end'] = min(planned[-1]['end'], following)
                    end = following
            for address, mask in ((FRAME_LEN, 0xFFFFFF), (FRAMES_PER_SF, 0xFF), (CONTROL, 0x2),
                                  (FEF_LEN, 0xFFFFFF), (FEF_INTERVAL, 0xFF)):
                registers.read(address, cycle, PERIOD_CYCLES * end, mask)
            items.extend(planned)
        self.superframes = superframes
        self.items = [item for item in items if PERIOD_CYCLES * item['start'] < self.end_cycle + MARGIN]
        for item in self.items:
            if PERIOD_CYCLES * item['start'] >= self.end_cycle - MARGIN:
                raise Ambiguous('schedule item at the end of the run')

    # Frame buffer admission

    def context_of(self, frame):
        early, late = frame.start
        frame.disabled_context = None
        for context in range(self.num_plp):
            value = self.registers.read(PLP_MAP + context, early, late, 0x1FF)
            if value & 0xFF != frame.plp_id:
                continue
            if value & 0x100:
                return context
            if frame.disabled_context is None:
                frame.disabled_context = context
        return None

    def word_arrivals(self, frame):
        """Each data word that may be written: (early, late, certain)."""
        window = self.frontend.window
        indices = frame.indices
        length = frame.length
        received = len(indices)
        if frame.status == ABORTED:
            # ts_rx pads the open group of eight parser words, so fb_ctrl may get zero words after the abort
            padded = min(32 * -(-(received + 9) // 32) - 9, length)
        else:
            received = length + 4
            padded = length
        arrivals = []
        for word in range(-(-length // 8)):
            first = 8 * word
            last = min(first + 7, length - 1)
            complete = min(first + 11, length + 3)
            if complete < received:
                arrivals.append((window(indices[last])[0], window(indices[complete])[1], True))
            elif first < padded:
                early = window(indices[first])[0] if first < received else frame.end[0]
                arrivals.append((early, frame.end[1], False))
        return arrivals

    @staticmethod
    def room(position, firsts, numbers, frees):
        """Window in which the word at a position stops being in use by an older frame."""
        target = position - (FB_WORDS - 1)
        if target + SPACE_GUARD < 0:
            return -math.inf, -math.inf
        early, late = math.inf, -math.inf
        if target - SPACE_GUARD < 0:
            early = -math.inf
        owners = range(bisect.bisect_right(firsts, max(target - SPACE_GUARD, 0)) - 1,
                       bisect.bisect_right(firsts, target + SPACE_GUARD))
        for owner in owners:
            free_early, free_late = frees.get(numbers[owner], (math.inf, math.inf))
            early = min(early, free_early)
            late = max(late, free_late)
        return early, late

    def store(self, number, frame, first, firsts, numbers, frees, strict):
        """Overrun and status word of an admitted frame, from the frees of older frames."""
        overrun = None
        certain = False
        for word, (early, late, sure) in enumerate(self.word_arrivals(frame)):
            room_early, room_late = self.room(first + word, firsts, numbers, frees)
            if room_late + MARGIN <= early:
                continue
            if overrun is None:
                overrun = early
            if sure and (late + MARGIN < room_early or not strict and late < room_late):
                certain = True
                break
        if overrun is not None and not certain:
            if strict:
                raise Ambiguous('frame %d data may arrive before its words are freed' % number)
            overrun = None
        status = ABORTED if certain else frame.status
        need = -(-frame.length // 8) + 1
        room_early, room_late = self.room(first + need - 1, firsts, numbers, frees)
        written = (max(frame.end[0], room_early), max(frame.end[1], room_late))
        return {'status': status, 'end': written, 'room': (room_early, room_late), 'overrun': overrun}

    def admit(self, frees, strict):
        decisions = []
        storage = {}
        firsts = []
        numbers = []
        position = 0
        previous = None
        for number, frame in enumerate(self.frames):
            context = self.context_of(frame)
            if context is None:
                decisions.append('no_context')
                continue
            early = frame.start[0] - MARGIN
            late = frame.start[1] + MARGIN

            # Index entries in use
            count_most = count_least = 0
            for other in numbers:
                free_early, free_late = frees.get(other, (math.inf, math.inf))
                if not free_late < early:
                    count_most += 1
                if not free_early <= late:
                    count_least += 1

            # Status word of the previous frame still waiting for room
            waiting_most = waiting_least = False
            if previous is not None:
                room_early, room_late = storage[previous]['room']
                waiting_most = not room_late < early
                waiting_least = not room_early <= late
            surely = count_most < INDEX_ENTRIES and not waiting_most
            possibly = count_least < INDEX_ENTRIES and not waiting_least
            if strict and surely != possibly:
                raise Ambiguous('frame %d admission depends on release timing' % number)
            if not surely:
                decisions.append('overflow')
                continue
            storage[number] = self.store(number, frame, position, firsts, numbers, frees, strict)
            firsts.append(position)
            numbers.append(number)
            position += -(-frame.length // 8) + 1
            previous = number
            decisions.append(context)
        return decisions, storage

    def admit_and_release(self):
        decisions = [self.context_of(frame) for frame in self.frames]
        decisions = ['no_context' if decision is None else decision for decision in decisions]
        storage = {number: {'status': frame.status, 'end': frame.end, 'room': (-math.inf, -math.inf),
                            'overrun': None}
                   for number, frame in enumerate(self.frames)}
        for _ in range(50):
            outcome = self.release(decisions, storage, strict=False)
            updated = self.admit(outcome['frees'], strict=False)
            if updated == (decisions, storage):
                break
            decisions, storage = updated
        else:
            raise Ambiguous('frame admission does not settle')
        decisions, storage = self.admit(outcome['frees'], strict=True)
        outcome = self.release(decisions, storage, strict=True)
        for number, (frame, decision) in enumerate(zip(self.frames, decisions)):
            frame.decision = decision
            if decision == 'overflow':
                self.status['OVERFLOW'].append(frame.start[0])
            if isinstance(decision, int):
                frame.context = decision
                frame.stored_status = storage[number]['status']
                frame.overrun = storage[number]['overrun']
                if frame.overrun is not None:
                    self.status['OVERFLOW'].append(frame.overrun)
            else:
                frame.fate = ('dropped', decision)
        self.status['LATE'].extend(outcome['late'])
        self.exp = outcome['exp']
        self.p1 = outcome['p1']
        self.output_end = outcome['end']

    def statistics(self):
        """STATS counters of each context at the end of the run."""
        counts = [{'stored': 0, 'released': 0, 'discarded': 0, 'bad': 0} for _ in range(self.num_plp)]
        for frame in self.frames:
            if frame.context is None:
                if frame.decision == 'no_context' and frame.disabled_context is not None:
                    counts[frame.disabled_context]['discarded'] += 1
                continue
            count = counts[frame.context]
            count['stored'] += 1
            if frame.stored_status != GOOD:
                count['bad'] += 1
            if frame.fate[0] in ('released', 'cut'):
                count['released'] += 1
            elif frame.fate[0] == 'discarded':
                count['discarded'] += 1
        return counts

    # L1 copies

    @staticmethod
    def empty_copy():
        return {'current': None, 'current_seq': -1, 'future': None, 'future_seq': -1}

    def l1_bytes(self, copy, frame_index):
        payload = copy['current']
        if payload is None:
            return None
        fields = []
        position = 2
        pre = payload[position:position + 21]
        position += 21
        for _ in range(3):
            if position + 2 > len(payload):
                raise Ambiguous('L1-current payload too short')
            bits = int.from_bytes(payload[position:position + 2], 'big')
            if bits % 8:
                raise Ambiguous('L1 field length not in whole bytes')
            position += 2
            fields.append(payload[position:position + bits // 8])
            position += bits // 8
        if position != len(payload) or len(pre) != 21 or not fields[1]:
            raise Ambiguous('L1-current payload layout outside the modelled range')
        conf, dynamic, extension = fields
        dynamic = bytes([frame_index]) + dynamic[1:]
        future = b''
        if copy['future'] is not None and copy['future_seq'] > copy['current_seq']:
            next_payload = copy['future']
            bits = int.from_bytes(next_payload[2:4], 'big')
            if bits % 8 or 4 + bits // 8 != len(next_payload):
                raise Ambiguous('L1-future payload layout outside the modelled range')
            future = next_payload[4:]
        post = conf + dynamic + future + extension
        post += crc32_mpeg2(post).to_bytes(4, 'big')
        return pre, post

    # Release walk and output

    def release(self, decisions, storage, strict):
        registers = self.registers
        exp = []
        p1 = []
        frees = {}
        late = []
        entries = [number for number, decision in enumerate(decisions) if isinstance(decision, int)]
        for number in entries:
            self.frames[number].fate = ('waiting',)
        tail = 0
        commits = self.l1_commits
        commit_index = 0
        sequence = 0
        current = self.empty_copy()
        following = self.empty_copy()
        output_end = 0.0

        def ambiguous(message):
            if strict:
                raise Ambiguous(message)

        for item in self.items:
            start = PERIOD_CYCLES * item['start']
            boundary = PERIOD_CYCLES * item['end']
            if item['kind'] == 'FEF':
                exp.append((TAG_FEF << 8) | 0x00)
                output_end = max(output_end, start + 16)
                continue

            # L1 swap at a superframe start
            if item['first']:
                while commit_index < len(commits) and commits[commit_index].window[1] + MARGIN < start:
                    commit = commits[commit_index]
                    commit_index += 1
                    sequence += 1
                    if commit.kind == TYPE_L1_CURRENT:
                        following['current'] = commit.payload if commit.good else None
                        following['current_seq'] = sequence
                    else:
                        following['future'] = commit.payload if commit.good else None
                        following['future_seq'] = sequence
                if commit_index < len(commits) and commits[commit_index].window[0] - MARGIN <= start:
                    raise Ambiguous('L1 packet committed at a superframe start')
                if following['current'] is not None:
                    current = following
                    following = self.empty_copy()

            # P1 block
            fields = registers.read(P1_FIELDS, start, start + 8, 0xF7)
            p1.append(item['start'])
            exp.append((1 << 11) | (TAG_P1 << 8) | (fields & 0x7))
            exp.append((TAG_P1 << 8) | (fields >> 4))
            exp.extend((TAG_P1 << 8) | value for value in P1_SEQUENCE)
            time_early = start + 2 + 50 * BYTE_CYCLES
            time_late = start + 8 + 50 * BYTE_CYCLES_SLOW + 16

            # L1 signalling
            signalling = self.l1_bytes(current, item['number'] & 0xFF)
            if signalling is not None:
                pre, post = signalling
                exp.extend((TAG_L1PRE << 8) | value for value in pre)
                exp.extend((TAG_L1POST << 8) | value for value in post)
                count = len(pre) + len(post)
                time_early += count * BYTE_CYCLES
                time_late += count * BYTE_CYCLES_SLOW + OUTPUT_OVERHEAD

            # Walk from the index tail
            # The walk takes an entry only once the frame before it has sent its END.
            walk_early = start
            while tail < len(entries):
                number = entries[tail]
                frame = self.frames[number]
                status = storage[number]['status']
                written = storage[number]['end']
                arrive_early, arrive_late = frame.start
                if arrive_early - MARGIN > boundary:
                    break
                relation = frame_relation(item['number'], frame.number, item['count'])
                if relation == 'after':
                    break
                free_start = max(walk_early, arrive_early)
                if relation != 'equal' and written[1] + MARGIN >= free_start:
                    ambiguous('frame %03X discarded while its data is still arriving' % frame.number)
                if arrive_late + MARGIN >= boundary:
                    if relation == 'equal':
                        ambiguous('frame %03X arrives at the end of its T2 frame' % frame.number)
                    frees[number] = (free_start, math.inf)
                    frame.fate = ('discarded', 'late')
                    late.append(free_start)
                    tail += 1
                    continue
                decide_late = max(time_late, arrive_late) + OUTPUT_OVERHEAD
                if relation == 'before':
                    time_late += DISCARD_CYCLES
                    frees[number] = (free_start, decide_late + DISCARD_CYCLES)
                    frame.fate = ('discarded', 'late')
                    late.append(free_start)
                    tail += 1
                    continue
                context = decisions[number]
                enable = registers.read(PLP_MAP + context, free_start, decide_late, 0x100)
                if not enable:
                    if written[1] + MARGIN >= free_start:
                        ambiguous('frame %03X discarded while its data is still arriving' % frame.number)
                    time_late += DISCARD_CYCLES
                    frees[number] = (free_start, decide_late + DISCARD_CYCLES)
                    frame.fate = ('discarded', 'disabled')
                    tail += 1
                    continue
                if status == ABORTED:
                    ambiguous('aborted frame %03X would be released' % frame.number)
                start_early = max(time_early, arrive_early)
                start_late = max(time_late, arrive_late) + OUTPUT_OVERHEAD
                count = frame.length + 5
                end_early = max(start_early + count * BYTE_CYCLES, written[0])
                end_late = max(start_late + count * BYTE_CYCLES_SLOW, written[1] + OUTPUT_OVERHEAD)
                length = frame.length

                # Cut at the next T2 frame or FEF start
                if end_late + MARGIN > boundary:
                    outcome = self.cut_outcome(frame, status, written, start_early, start_late, boundary)
                    if outcome is None:
                        ambiguous('frame %03X may or may not be cut at cycle %d' % (frame.number, boundary))
                        outcome = ('cut', 0, length)
                    late.append(boundary)
                    time_late = boundary - MARGIN
                    tail += 1
                    if outcome[0] == 'unsent':
                        frees[number] = (free_start, boundary + DISCARD_CYCLES)
                        frame.fate = ('discarded', 'late')
                        break
                    surely, possibly = outcome[1:]
                    exp.extend(self.header(frame, registers.read(PLP_MAP + context, start_early, start_late, 0xFF)))
                    exp.extend((TAG_BBDATA << 8) | value for value in frame.data[:surely])
                    exp.extend(CUT_WINDOW | (TAG_BBDATA << 8) | value for value in frame.data[surely:possibly])
                    exp.append((TAG_END << 8) | CUT)
                    frees[number] = (start_early, boundary + DISCARD_CYCLES)
                    frame.fate = ('cut', item['number'], item['start'])
                    break

                exp.extend(self.header(frame, registers.read(PLP_MAP + context, start_early, start_late, 0xFF)))
                exp.extend((TAG_BBDATA << 8) | value for value in frame.data[:length])
                if len(frame.data) < length:
                    exp.extend((TAG_BBDATA << 8) for _ in range(length - len(frame.data)))
                exp.append((TAG_END << 8) | status)
                frees[number] = (start_early, end_late + DISCARD_CYCLES)
                frame.fate = ('released', item['number'], item['start'])
                time_early = end_early
                time_late = end_late
                walk_early = end_early
                tail += 1

            if time_late + MARGIN > boundary:
                ambiguous('T2 frame output runs into cycle %d' % boundary)
            output_end = max(output_end, time_late)

        if output_end + MARGIN > self.end_cycle:
            ambiguous('output still running at the end of the run')
        return {'exp': exp, 'p1': p1, 'frees': frees, 'late': late, 'end': output_end}

    @staticmethod
    def header(frame, plp_id):
        length = frame.length
        return [(TAG_BBHDR << 8) | plp_id,
                (TAG_BBHDR << 8) | (frame.number & 0xFF),
                (TAG_BBHDR << 8) | (frame.intl << 7) | (length >> 8),
                (TAG_BBHDR << 8) | (length & 0xFF)]

    def cut_outcome(self, frame, status, written, start_early, start_late, boundary):
        """What a frame taken before a cut sends: ('unsent',), ('cut', surely, possibly) data bytes, or
        None if that is not certain."""
        window = self.frontend.window
        indices = frame.indices
        length = frame.length

        # No byte at all unless the first BBHDR byte goes out before the cut
        if start_early >= boundary + MARGIN:
            return ('unsent',)
        if status == ABORTED or len(indices) < length + 4:
            return None

        # Whole header out before the cut
        time_early = start_early + 4 * BYTE_CYCLES
        time_late = start_late + 4 * BYTE_CYCLES_SLOW
        if time_late + MARGIN > boundary:
            return None

        # Each byte waits for its own arrival, and late for the parser word that completes its word
        surely = possibly = 0
        for byte in range(length):
            arrive_early = window(indices[byte])[0]
            arrive_late = window(indices[min((byte | 7) + 4, length + 3)])[1] + OUTPUT_OVERHEAD
            time_early = max(time_early + BYTE_CYCLES, arrive_early)
            time_late = max(time_late + BYTE_CYCLES_SLOW, arrive_late)
            if time_late + MARGIN <= boundary:
                surely = byte + 1
            if time_early < boundary + MARGIN:
                possibly = byte + 1

        # An END still owed at the cut reads CUT, even with every data byte out
        end_early = max(time_early + BYTE_CYCLES, written[0])
        if end_early < boundary + MARGIN:
            return None
        return ('cut', surely, possibly)


def run(lines, ts_start, pps, end_cycle, num_plp=NUM_PLP):
    return Model(lines, ts_start, pps, end_cycle, num_plp).run()


# ---------------------------------------------------------------
# Check of a case's files
# ---------------------------------------------------------------

def read_hex(path):
    with open(path) as handle:
        return [int(line.split('//')[0], 16) for line in handle if line.split('//')[0].strip()]


def check_case(directory, name):
    def load(suffix):
        return read_hex('%s/%s.%s.hex' % (directory, name, suffix))

    meta = load('meta')
    result = run(load('ts'), meta[0], load('pps'), meta[6])
    return result.exp == load('exp') and result.p1 == load('p1')


if __name__ == '__main__':
    import sys
    failed = 0
    for name in sys.argv[2:]:
        same = check_case(sys.argv[1], name)
        print('%-11s %s' % (name, 'same' if same else 'DIFFERENT'))
        failed += not same
    sys.exit(1 if failed else 0)

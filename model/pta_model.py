"""pta_slice reference model"""

import copy
import zlib

FLOWS = 256
SLOTS = 8
SLOT_BYTES = 2048
HOLD_ENTRIES = 2
HOLD_ARRIVALS = 8
HOLD_MIN_FREE = 3
HOLD_TIMEOUT = 1 << 16
LINES_LIMIT = 127
EVENT_MIN_FREE = 3
EVENT_DEPTH = 8
RESTART_DISTANCE = 1024
SECOND_NS = 10**9
WRAP_NS = 256 * SECOND_NS
AHEAD_LIMIT_NS = 255 * SECOND_NS

ID_VALUE = 0x5054_4101

# event types
RESTART = 0
SEQUENCE_LOSS = 1
SEQUENCE_LATE = 2
SSRC_MISMATCH = 3
VRX_VIOLATION = 4
CMAX_VIOLATION = 5
COUNTER = 6
HOLD_LOSS = 7
RANGE_FAULT = 8
BLACK_FRAME = 9
FREEZE_FRAME = 10
FRAME_SUMMARY = 11
PAYLOAD_DISCARDED = 12
EVENTS_DROPPED = 15

# event sources
SOURCE_MODEL = 0
SOURCE_REORDER = 1
SOURCE_PICTURE = 2
SOURCE_QUEUE = 3

EVENT_SOURCE = {
    RESTART: SOURCE_MODEL, SEQUENCE_LOSS: SOURCE_MODEL, SEQUENCE_LATE: SOURCE_MODEL,
    SSRC_MISMATCH: SOURCE_MODEL, VRX_VIOLATION: SOURCE_MODEL, CMAX_VIOLATION: SOURCE_MODEL,
    COUNTER: SOURCE_MODEL, HOLD_LOSS: SOURCE_REORDER, PAYLOAD_DISCARDED: SOURCE_REORDER,
    RANGE_FAULT: SOURCE_PICTURE, BLACK_FRAME: SOURCE_PICTURE, FREEZE_FRAME: SOURCE_PICTURE,
    FRAME_SUMMARY: SOURCE_PICTURE, EVENTS_DROPPED: SOURCE_QUEUE,
}

# discard reasons
DISCARD_NO_SLOT = 0
DISCARD_OVERSIZE = 1
DISCARD_MALFORMED = 2
DISCARD_MAC_ERROR = 3

# sequence classes
CLASS_NEXT = "next"
CLASS_AHEAD = "ahead"
CLASS_LATE = "late"
CLASS_RESTART = "restart"

# global register addresses
REG_ID = 0x000
REG_PARAMETERS = 0x001
REG_FLOW_WRITE_MASK = 0x002
REG_BLACK_LEVEL = 0x003
REG_RANGE_LIMITS = 0x004
REG_ALARM_CLASS_LOW = 0x005
REG_ALARM_CLASS_HIGH = 0x006
REG_ALARM_ENABLE = 0x007

COUNTER_NAMES = [
    "PACKETS", "RUNTS", "MAC_ERRORS", "NOT_RTP", "UNKNOWN_FLOW", "MALFORMED",
    "OVERSIZE", "NO_SLOT", "LATE_DISCARDED", "HOLD_LOST", "EVENTS_DROPPED",
    "DESCRIPTORS", "PACKETS_UNPACKED", "LINES_CHECKED", "FRAMES_CHECKED",
]
COUNTER_ADDRESS = {name: 0x010 + index for index, name in enumerate(COUNTER_NAMES)}

CONFIG_RESET = {
    REG_FLOW_WRITE_MASK: 0x0000_00FF,
    REG_BLACK_LEVEL: 0x0000_0110,
    REG_RANGE_LIMITS: 0x0FEF_0010,
    REG_ALARM_CLASS_LOW: 0x7654_3210,
    REG_ALARM_CLASS_HIGH: 0xFEDC_BA98,
    REG_ALARM_ENABLE: 0x0000_FFFF,
}
CONFIG_WIDTH = {
    REG_FLOW_WRITE_MASK: 0xFF,
    REG_BLACK_LEVEL: 0xFFF,
    REG_RANGE_LIMITS: 0x0FFF_0FFF,
    REG_ALARM_CLASS_LOW: 0xFFFF_FFFF,
    REG_ALARM_CLASS_HIGH: 0xFFFF_FFFF,
    REG_ALARM_ENABLE: 0xFFFF,
}

# memory regions of the register port
REGION_FLOW_TABLE = "flow_table"
REGION_TIMING = "timing"
REGION_SEQUENCE = "sequence"
REGION_PICTURE_A = "picture_a"
REGION_PICTURE_B = "picture_b"


def mask(width):
    return (1 << width) - 1


def field(word, low, width):
    return (word >> low) & mask(width)


def place(word, low, width, value):
    return (word & ~(mask(width) << low)) | ((value & mask(width)) << low)


class Layout:
    """Named fields of one memory word, with their field groups."""

    def __init__(self, fields):
        self.fields = fields

    def unpack(self, word):
        return {name: field(word, low, width) for name, (low, width, _) in self.fields.items()}

    def pack(self, values, word=0):
        for name, value in values.items():
            low, width, _ = self.fields[name]
            word = place(word, low, width, value)
        return word

    def group_bits(self, groups):
        bits = 0
        for low, width, group in self.fields.values():
            if group is not None and (groups >> group) & 1:
                bits |= mask(width) << low
        return bits

    def bits(self, names):
        bits = 0
        for name in names:
            low, width, _ = self.fields[name]
            bits |= mask(width) << low
        return bits


FLOW_ENTRY = Layout({
    "dst_ip": (0, 32, None),
    "dst_port": (32, 16, None),
    "flow": (48, 8, None),
    "format": (56, 3, None),
    "sender_wide": (59, 1, None),
    "check_enable": (60, 1, None),
    "reserved": (61, 2, None),
    "valid": (63, 1, None),
})

TIMING = Layout({
    "trs_recip": (0, 22, 0),
    "drain_ref": (22, 38, 1),
    "vrx_fill": (60, 16, 2),
    "vrx_peak": (76, 12, 3),
    "vrx_limit": (88, 12, 0),
    "cmax_fill": (100, 12, 2),
    "cmax_peak": (112, 8, 3),
    "cmax_limit": (120, 8, 0),
})

SEQUENCE = Layout({
    "ssrc": (0, 32, 4),
    "highest": (32, 32, 4),
    "rtp_time": (64, 16, 4),
    "lost": (80, 16, 5),
    "late": (96, 8, 5),
    "ssrc_mismatch": (104, 4, 5),
    "vrx_violations": (108, 6, 5),
    "cmax_violations": (114, 6, 5),
    "seen": (120, 1, 4),
    "reported": (121, 5, 6),
    "reserved": (126, 2, 7),
})

PICTURE_A = Layout({
    "line": (0, 15, None),
    "field": (15, 1, None),
    "line_open": (16, 1, None),
    "frame_black": (17, 1, None),
    "range_reported": (18, 1, None),
    "frame_open": (19, 1, None),
    "crc": (20, 32, None),
    "min0": (52, 12, None),
    "max0": (64, 12, None),
    "min1": (76, 12, None),
    "max1": (88, 12, None),
    "min2": (100, 12, None),
    "max2": (112, 12, None),
    "lines_low": (124, 4, None),
})

PICTURE_B = Layout({
    "sum0": (0, 20, None),
    "sum1": (20, 20, None),
    "sum2": (40, 20, None),
    "signature": (60, 32, None),
    "previous": (92, 32, None),
    "previous_valid": (124, 1, None),
    "lines_high": (125, 3, None),
})

# bits that read back as written; reserved bits are not defined on a read
FLOW_ENTRY_DEFINED = mask(64) & ~FLOW_ENTRY.bits(["reserved"])
TIMING_DEFINED = mask(128)
SEQUENCE_DEFINED = mask(128) & ~SEQUENCE.bits(["reserved"])
PICTURE_A_DEFINED = mask(128)
PICTURE_B_DEFINED = mask(128)
PICTURE_A_CLOSED_LINE = PICTURE_A.bits(["line", "field", "crc", "min0", "max0", "min1", "max1", "min2", "max2"])
PICTURE_B_CLOSED_LINE = PICTURE_B.bits(["sum0", "sum1", "sum2"])

# sequence counters in COUNTER event order: name, flush threshold
SEQUENCE_COUNTERS = [
    ("lost", 0x8000),
    ("late", 0x80),
    ("ssrc_mismatch", 0x8),
    ("vrx_violations", 0x20),
    ("cmax_violations", 0x20),
]

# reported bits
REPORTED_LOSS = 0
REPORTED_LATE = 1
REPORTED_SSRC = 2
REPORTED_VRX = 3
REPORTED_CMAX = 4

NARROW_FLOOR = (8, 4)
WIDE_FLOOR = (720, 16)

# pixel formats: group bytes, sample bits, samples per group, 4:2:2
FORMATS = {
    0: (4, 8, 4, True),
    1: (5, 10, 4, True),
    2: (6, 12, 4, True),
    3: (3, 8, 3, False),
    4: (15, 10, 12, False),
    5: (9, 12, 6, False),
}


# flow table hashes

def key_bytes(dst_ip, dst_port):
    return [(dst_ip >> 24) & 0xFF, (dst_ip >> 16) & 0xFF, (dst_ip >> 8) & 0xFF, dst_ip & 0xFF,
            (dst_port >> 8) & 0xFF, dst_port & 0xFF]


def hash0(dst_ip, dst_port):
    result = 0
    for byte in key_bytes(dst_ip, dst_port):
        result ^= byte
    return result


def crc8(data, polynomial=0x07):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ polynomial) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def hash1(dst_ip, dst_port):
    return crc8(key_bytes(dst_ip, dst_port))


# time

def ptp_value(seconds, nanoseconds):
    return (seconds << 32) | nanoseconds


def linear_time(ptp):
    seconds = (ptp >> 32) & mask(48)
    nanoseconds = ptp & mask(32)
    return (seconds & 0xFF) * SECOND_NS + nanoseconds


def trs_reciprocal(trs_ns):
    return min(int(2**28 / trs_ns + 0.5), mask(22))


# ST 2110-21 arithmetic of one descriptor

def drain_packets(arrival, drain_ref, trs_recip):
    difference = arrival - drain_ref
    if difference < 0:
        difference += WRAP_NS
    if difference >= AHEAD_LIMIT_NS:
        return 0
    elapsed = min(difference, mask(26))
    return min((elapsed * trs_recip) >> 24, 0xFFFF)


def buffer_update(timing, arrival, sender_wide):
    """Return the new timing fields and the VRX and CMax violations with their figures."""
    state = dict(timing)
    drain = drain_packets(arrival, state["drain_ref"], state["trs_recip"])
    cmax_drain = min((drain * 141) >> 7, 0xFFF)
    state["vrx_fill"] = min(max(state["vrx_fill"] - drain, 0) + 0x10, 0xFFFF)
    state["cmax_fill"] = min(max(state["cmax_fill"] - cmax_drain, 0) + 0x10, 0xFFF)
    vrx_integer = state["vrx_fill"] >> 4
    cmax_integer = state["cmax_fill"] >> 4
    state["vrx_peak"] = max(state["vrx_peak"], vrx_integer)
    state["cmax_peak"] = max(state["cmax_peak"], cmax_integer)
    vrx_floor, cmax_floor = WIDE_FLOOR if sender_wide else NARROW_FLOOR
    vrx_limit = max(state["vrx_limit"], vrx_floor)
    cmax_limit = max(state["cmax_limit"], cmax_floor)
    state["drain_ref"] = arrival
    vrx = (vrx_integer, vrx_limit) if vrx_integer > vrx_limit else None
    cmax = (cmax_integer, cmax_limit) if cmax_integer > cmax_limit else None
    return state, vrx, cmax


def sequence_distance(number, highest):
    distance = (number - highest) & mask(32)
    return distance - (1 << 32) if distance & (1 << 31) else distance


def event_word(kind, flow, detail, value):
    return (kind << 60) | ((flow & 0xFF) << 52) | ((detail & 0xF) << 48) | (value & mask(48))


def event_type(word):
    return (word >> 60) & 0xF


# packets

class Packet:
    """One packet as the MAC delivers it: its bytes, the MAC error flag and the PTP time at its first beat."""

    def __init__(self, data, ptp=0, error=False):
        self.data = bytes(data)
        self.ptp = ptp
        self.error = error

    @property
    def beats(self):
        return max(1, (len(self.data) + 31) // 32)


class Parsed:
    def __init__(self):
        self.kind = None
        self.dst_ip = 0
        self.dst_port = 0
        self.ssrc = 0
        self.sequence = 0
        self.timestamp = 0
        self.marker = 0
        self.header_length = None
        self.segments = []
        self.status = None


def parse(packet):
    data = packet.data
    length = len(data)
    result = Parsed()

    # runts
    if packet.beats <= 2:
        result.kind = "runt"
        return result

    # Ethernet, IPv4, UDP and RTP version
    ethertype = (data[12] << 8) | data[13]
    if ethertype == 0x0800:
        ip = 14
    elif ethertype == 0x8100 and ((data[16] << 8) | data[17]) == 0x0800:
        ip = 18
    else:
        result.kind = "not_rtp"
        return result
    if data[ip] != 0x45 or data[ip + 9] != 17:
        result.kind = "not_rtp"
        return result
    udp = ip + 20
    rtp = udp + 8
    if data[rtp] >> 6 != 2:
        result.kind = "not_rtp"
        return result

    # descriptor fields, all inside the first 60 bytes
    result.kind = "descriptor"
    result.dst_ip = int.from_bytes(data[ip + 16:ip + 20], "big")
    result.dst_port = int.from_bytes(data[udp + 2:udp + 4], "big")
    result.marker = data[rtp + 1] >> 7
    sequence_low = int.from_bytes(data[rtp + 2:rtp + 4], "big")
    result.timestamp = int.from_bytes(data[rtp + 4:rtp + 8], "big")
    result.ssrc = int.from_bytes(data[rtp + 8:rtp + 12], "big")
    extended = int.from_bytes(data[rtp + 12:rtp + 14], "big")
    result.sequence = (extended << 16) | sequence_low

    # SRD headers
    position = rtp + 14
    malformed = False
    for index in range(3):
        if position + 6 > length:
            malformed = True
            break
        segment_length = int.from_bytes(data[position:position + 2], "big")
        line_word = int.from_bytes(data[position + 2:position + 4], "big")
        offset_word = int.from_bytes(data[position + 4:position + 6], "big")
        result.segments.append((segment_length, line_word >> 15, line_word & 0x7FFF))
        position += 6
        if not offset_word >> 15:
            break
        if index == 2:
            malformed = True
    result.header_length = position

    # packet status
    payload = length - position
    if malformed or payload < 0 or sum(segment[0] for segment in result.segments) > payload:
        result.status = "malformed"
    elif payload > SLOT_BYTES:
        result.status = "oversize"
    elif packet.error:
        result.status = "mac_error"
    else:
        result.status = "good"
    return result


# pixels

def group_samples(format_code, group):
    group_bytes, bits, count, _ = FORMATS[format_code]
    value = int.from_bytes(group, "big")
    total = group_bytes * 8
    samples = []
    for index in range(count):
        sample = (value >> (total - bits * (index + 1))) & mask(bits)
        samples.append(sample << (12 - bits))
    return samples


def segment_components(format_code, payload):
    """Yield (component, value) for every sample of the whole pixel groups of one segment."""
    group_bytes, _, _, subsampled = FORMATS[format_code]
    for start in range(0, len(payload) - group_bytes + 1, group_bytes):
        samples = group_samples(format_code, payload[start:start + group_bytes])
        if subsampled:
            # Cb, Y0, Cr, Y1
            yield 1, samples[0]
            yield 0, samples[1]
            yield 2, samples[2]
            yield 0, samples[3]
        else:
            for index, sample in enumerate(samples):
                yield index % 3, sample


def rotate_left(value):
    return ((value << 1) | (value >> 31)) & mask(32)


# the slice

class FlowTable:
    def __init__(self):
        self.ways = [[0] * FLOWS, [0] * FLOWS]

    def lookup(self, dst_ip, dst_port):
        rows = (hash0(dst_ip, dst_port), hash1(dst_ip, dst_port))
        for way in (0, 1):
            entry = FLOW_ENTRY.unpack(self.ways[way][rows[way]])
            if entry["valid"] and entry["dst_ip"] == dst_ip and entry["dst_port"] == dst_port:
                return entry
        return None


class Hold:
    def __init__(self, flow, expected, timer):
        self.flow = flow
        self.expected = expected
        self.arrivals = 0
        self.waiting = {}
        self.timer = timer


class TimingError(Exception):
    """The outcome depends on timing that the model does not follow."""


class Slice:
    """Packet-level model of the slice.

    Packets are taken one at a time, each with every earlier packet already
    through the slice, except where the caller says a packet finds no free
    reorder slot. The caller moves the core clock on, so that holds can time
    out.
    """

    def __init__(self, pixel_lanes=12):
        self.pixel_lanes = pixel_lanes
        self.flow_table = FlowTable()
        self.timing = [0] * FLOWS
        self.sequence = [0] * FLOWS
        self.picture_a = [0] * FLOWS
        self.picture_b = [0] * FLOWS
        self.events = []
        self.event_group = {}
        self.optional_events = set()
        self.group = 0
        self.groups = 0
        self.unpacked = []
        self.epoch = 0
        self.queue_blocked = False
        self.blocked_events = []
        self.snapshot = 0
        self.staging = [0, 0, 0, 0]
        self.clock = 0
        self.spread = 0
        self.clear_core()

    # resets

    def clear_core(self):
        self.config = dict(CONFIG_RESET)
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.holds = []
        self.discarding = True

    def core_reset(self):
        """A core reset: SRAM contents, the snapshot and the staging register stay."""
        self.clear_core()
        self.epoch += 1

    # events

    def emit(self, kind, flow=0, detail=0, value=0):
        word = event_word(kind, flow, detail, value)
        if self.queue_blocked:
            self.blocked_events.append(word)
        else:
            if self.group:
                self.event_group[len(self.events)] = self.group
            self.events.append((self.epoch, word))
        return True

    def block_queue(self):
        self.queue_blocked = True
        self.blocked_events = []

    def release_queue(self):
        """Drain a queue that was blocked while every event of the block was raised.

        The events came one at a time, so the queue took them while three of its
        words were free and dropped the rest. The drop report follows the
        events kept.
        """
        self.queue_blocked = False
        room = EVENT_DEPTH - EVENT_MIN_FREE + 1
        kept = self.blocked_events[:room]
        dropped = len(self.blocked_events) - len(kept)
        for word in kept:
            self.events.append((self.epoch, word))
        if dropped:
            self.counters["EVENTS_DROPPED"] = (self.counters["EVENTS_DROPPED"] + dropped) & mask(32)
            self.events.append((self.epoch, event_word(EVENTS_DROPPED, 0, 0, dropped)))
        self.blocked_events = []
        return len(kept), dropped

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & mask(32)

    # core clock and hold time-outs

    def advance(self, cycles, spread=0, observed=False, check=True):
        """Move the core clock on by cycles, and by up to spread more that the caller cannot count.

        observed marks time in which registers were read, so no hold may time
        out in it. check is false while a packet's beats pass, whose own
        classification checks the holds.
        """
        self.clock += cycles
        self.spread += spread
        if check:
            self.expire_holds(observed=observed)

    def expire_holds(self, early=0, observed=False):
        """End the holds whose time-out has passed; early is how long before now the check applies.

        A hold's timer starts when its descriptor is classified, up to the
        guard after the packet's end, and the hold ends within the guard after
        it runs out. Where the time-out may fall either side of the check, the
        outcome depends on timing and the case is refused.
        """
        guard = 32
        expired = []
        for hold in self.holds:
            counted = self.clock - hold.timer[0]
            shortest = counted - early - guard
            longest = counted + (self.spread - hold.timer[1]) + hold.timer[2]
            if longest < HOLD_TIMEOUT - guard:
                continue
            if shortest >= HOLD_TIMEOUT + guard and not observed:
                expired.append(hold)
                continue
            raise TimingError("the hold of flow %d times out within %d cycles of a check" % (hold.flow, guard))
        self.end_holds(expired)

    def stamp(self, beats):
        """Start of a hold timer: the clock, the time not counted, and the packet's beats."""
        return (self.clock, self.spread, beats)

    # packet path

    def receive(self, packet, no_slot=False, descriptor_only=False):
        """Take one packet. descriptor_only stands for a packet that a core reset cuts after its descriptor."""
        if self.discarding:
            self.discarding = False
            return "discarded"
        self.count("PACKETS")
        parsed = parse(packet)
        if parsed.kind == "runt":
            self.count("RUNTS")
            return "runt"
        if parsed.kind == "not_rtp":
            self.count("NOT_RTP")
            return "not_rtp"

        # slot taken at E
        self.expire_holds(early=packet.beats)
        if not no_slot:
            self.take_slot()

        # each packet counted once
        if no_slot:
            self.count("NO_SLOT")
        elif not descriptor_only:
            counter = {"malformed": "MALFORMED", "oversize": "OVERSIZE", "mac_error": "MAC_ERRORS"}.get(parsed.status)
            if counter:
                self.count(counter)

        entry = self.flow_table.lookup(parsed.dst_ip, parsed.dst_port)
        if entry is None:
            self.count("UNKNOWN_FLOW")
            self.count_arrival(list(self.holds))
            return "unknown"
        flow = entry["flow"]
        checked = entry["check_enable"] and entry["format"] in FORMATS
        if no_slot and checked:
            self.emit(PAYLOAD_DISCARDED, flow, DISCARD_NO_SLOT, parsed.sequence)
        classification = self.descriptor(entry, parsed, linear_time(packet.ptp))
        if descriptor_only:
            return classification[0]
        self.reorder(entry, parsed, packet, classification, no_slot)
        return "no_slot" if no_slot else classification[0]

    # buffer model

    def descriptor(self, entry, parsed, arrival):
        """Judge one descriptor."""
        flow = entry["flow"]
        timing = TIMING.unpack(self.timing[flow])
        sequence = SEQUENCE.unpack(self.sequence[flow])

        # new frame
        frame = parsed.timestamp & 0xFFFF
        if frame != sequence["rtp_time"]:
            sequence["reported"] = 0

        # sequence check
        number = parsed.sequence
        distance = sequence_distance(number, sequence["highest"])
        first_missing = (sequence["highest"] + 1) & mask(32)
        candidates = []
        if not sequence["seen"]:
            sequence_class = CLASS_RESTART
            candidates.append((RESTART, 0, number | (1 << 32), None))
            sequence["ssrc"] = parsed.ssrc
            sequence["highest"] = number
        elif parsed.ssrc != sequence["ssrc"]:
            sequence_class = CLASS_RESTART
            sequence["ssrc"] = parsed.ssrc
            sequence["highest"] = number
            sequence["ssrc_mismatch"] = min(sequence["ssrc_mismatch"] + 1, 0xF)
            candidates.append((SSRC_MISMATCH, 0, parsed.ssrc, REPORTED_SSRC))
        elif distance == 1:
            sequence_class = CLASS_NEXT
            sequence["highest"] = number
        elif 2 <= distance <= RESTART_DISTANCE:
            sequence_class = CLASS_AHEAD
            missing = distance - 1
            sequence["lost"] = min(sequence["lost"] + missing, 0xFFFF)
            candidates.append((SEQUENCE_LOSS, 0, first_missing | (missing << 32), REPORTED_LOSS))
            sequence["highest"] = number
        elif -(RESTART_DISTANCE - 1) <= distance <= 0:
            sequence_class = CLASS_LATE
            sequence["late"] = min(sequence["late"] + 1, 0xFF)
            candidates.append((SEQUENCE_LATE, 0, number, REPORTED_LATE))
        else:
            sequence_class = CLASS_RESTART
            candidates.append((RESTART, 0, number, None))
            sequence["highest"] = number
        sequence["seen"] = 1
        sequence["rtp_time"] = frame

        # ST 2110-21 model
        timing, vrx, cmax = buffer_update(timing, arrival, entry["sender_wide"])
        if cmax:
            sequence["cmax_violations"] = min(sequence["cmax_violations"] + 1, 0x3F)
            candidates.append((CMAX_VIOLATION, 0, cmax[0] | (cmax[1] << 16), REPORTED_CMAX))
        if vrx:
            sequence["vrx_violations"] = min(sequence["vrx_violations"] + 1, 0x3F)
            candidates.append((VRX_VIOLATION, 0, vrx[0] | (vrx[1] << 16), REPORTED_VRX))

        # order of candidates: RESTART, SSRC, loss, late, CMax, VRX, counter
        order = {RESTART: 0, SSRC_MISMATCH: 1, SEQUENCE_LOSS: 2, SEQUENCE_LATE: 3,
                 CMAX_VIOLATION: 4, VRX_VIOLATION: 5}
        candidates.sort(key=lambda candidate: order[candidate[0]])
        chosen = None
        for kind, detail, value, reported in candidates:
            if reported is not None and (sequence["reported"] >> reported) & 1:
                continue
            chosen = (kind, detail, value, reported)
            break
        if chosen is None:
            for number_of_counter, (name, threshold) in enumerate(SEQUENCE_COUNTERS):
                if sequence[name] >= threshold:
                    chosen = (COUNTER, number_of_counter, sequence[name], ("counter", name))
                    break
        if chosen is not None:
            kind, detail, value, reported = chosen
            queued = self.emit(kind, flow, detail, value)
            if queued:
                if isinstance(reported, tuple):
                    sequence[reported[1]] = 0
                elif reported is not None:
                    sequence["reported"] |= 1 << reported

        self.timing[flow] = TIMING.pack(timing)
        self.sequence[flow] = SEQUENCE.pack(sequence, self.sequence[flow])
        self.count("DESCRIPTORS")
        return (sequence_class, first_missing)

    # reorder buffer

    def free_slots(self, arriving):
        waiting = sum(len(hold.waiting) for hold in self.holds)
        return SLOTS - waiting - arriving

    def take_slot(self):
        """A take that leaves only three slots free ends every hold."""
        if self.holds and self.free_slots(arriving=1) <= HOLD_MIN_FREE:
            self.end_holds(list(self.holds))

    def reorder(self, entry, parsed, packet, classification, dropped=False):
        """Classify a descriptor's payload. dropped marks a payload that found no slot."""
        sequence_class, first_missing = classification
        flow = entry["flow"]
        number = parsed.sequence
        item = (entry, parsed, packet, dropped)
        checked = entry["check_enable"] and entry["format"] in FORMATS
        earlier = list(self.holds)
        progress = None
        hold = next((hold for hold in self.holds if hold.flow == flow), None)

        # only flows whose pictures are checked take part
        if not checked:
            pass

        # held flow, rows in order
        elif hold is not None:
            offset = sequence_distance(number, hold.expected)
            if offset == 0:
                self.release(item)
                hold.expected = (hold.expected + 1) & mask(32)
                while hold.expected in hold.waiting:
                    self.release(hold.waiting.pop(hold.expected))
                    hold.expected = (hold.expected + 1) & mask(32)
                if hold.waiting:
                    hold.arrivals = 0
                    hold.timer = self.stamp(packet.beats)
                    progress = hold
                else:
                    self.holds.remove(hold)
            elif number in hold.waiting:
                self.discard_late(item)
            elif sequence_class == CLASS_RESTART or offset >= RESTART_DISTANCE:
                self.end_holds([hold])
                self.release(item)
            elif offset > 0:
                if not dropped:
                    hold.waiting[number] = item
            else:
                self.discard_late(item)

        # flow not held
        elif sequence_class == CLASS_LATE:
            self.discard_late(item)
        elif (sequence_class == CLASS_AHEAD and not dropped and len(self.holds) < HOLD_ENTRIES
              and self.free_slots(arriving=1) > HOLD_MIN_FREE):
            new_hold = Hold(flow, first_missing, self.stamp(packet.beats))
            new_hold.waiting[number] = item
            self.holds.append(new_hold)
        else:
            self.release(item)

        # arrivals counted against the other holds
        self.count_arrival([hold for hold in earlier if hold in self.holds and hold is not progress])

    def count_arrival(self, holds):
        """One arrival for each of the holds; every descriptor counts, one that hits no flow included."""
        ended = []
        for hold in holds:
            hold.arrivals += 1
            if hold.arrivals >= HOLD_ARRIVALS:
                ended.append(hold)
        self.end_holds(ended)

    def end_holds(self, holds):
        """Holds that end together release in any order between flows, so their events form a group."""
        if len(holds) > 1:
            self.groups += 1
            self.group = self.groups
        for hold in holds:
            self.end_hold(hold)
        self.group = 0

    def end_hold(self, hold):
        numbers = sorted(hold.waiting, key=lambda number: sequence_distance(number, hold.expected))
        last = numbers[-1] if numbers else hold.expected
        skipped = sequence_distance(last, hold.expected) + 1 - len(numbers)
        for number in numbers:
            self.release(hold.waiting[number])
        if skipped > 0:
            self.count("HOLD_LOST", skipped)
            self.emit(HOLD_LOSS, hold.flow, 0, hold.expected | (min(skipped, 0xFFFF) << 32))
        self.holds.remove(hold)

    def discard_late(self, item):
        """Free a late packet at classification; a bad or dropped one is already counted."""
        entry, parsed, _, dropped = item
        if dropped:
            return
        if parsed.status == "good":
            self.count("LATE_DISCARDED")

    def discard_bad(self, item, optional=False):
        entry, parsed, _, _ = item
        reason = {"oversize": DISCARD_OVERSIZE, "malformed": DISCARD_MALFORMED,
                  "mac_error": DISCARD_MAC_ERROR}[parsed.status]
        if optional:
            self.optional_events.add(len(self.events))
        self.emit(PAYLOAD_DISCARDED, entry["flow"], reason, parsed.sequence)

    def release(self, item):
        """Hand a packet on; a bad one is freed without unpacking at the head of the release queue."""
        entry, parsed, packet, dropped = item
        if dropped:
            return
        if parsed.status != "good":
            self.discard_bad(item)
        else:
            self.unpack(entry, parsed, packet)

    # unpacker and picture checks

    def unpack(self, entry, parsed, packet):
        flow = entry["flow"]
        format_code = entry["format"]
        self.count("PACKETS_UNPACKED")
        self.unpacked.append((flow, parsed.sequence))
        word_a = PICTURE_A.unpack(self.picture_a[flow])
        word_b = PICTURE_B.unpack(self.picture_b[flow])
        state = dict(word_a)
        state.update(word_b)
        state["lines"] = (state["lines_high"] << 4) | state["lines_low"]

        payload = packet.data[parsed.header_length:]
        offset = 0
        for index, (length, field_bit, line) in enumerate(parsed.segments):
            segment = payload[offset:offset + length]
            offset += length
            if state["line_open"] and (state["line"] != line or state["field"] != field_bit):
                self.close_line(flow, format_code, state)
            if not state["line_open"]:
                state.update(line=line, field=field_bit, line_open=1, crc=0xFFFF_FFFF,
                             min0=0xFFF, max0=0, min1=0xFFF, max1=0, min2=0xFFF, max2=0,
                             sum0=0, sum1=0, sum2=0)
            state["crc"] = zlib.crc32(segment, state["crc"] ^ 0xFFFF_FFFF) ^ 0xFFFF_FFFF
            for component, value in segment_components(format_code, segment):
                name = str(component)
                state["sum" + name] = (state["sum" + name] + value) & mask(20)
                state["min" + name] = min(state["min" + name], value)
                state["max" + name] = max(state["max" + name], value)
            if index + 1 < len(parsed.segments):
                self.close_line(flow, format_code, state)

        if parsed.marker:
            if state["line_open"]:
                self.close_line(flow, format_code, state)
            self.close_frame(flow, state)

        state["lines_low"] = state["lines"] & 0xF
        state["lines_high"] = state["lines"] >> 4

        self.picture_a[flow] = PICTURE_A.pack({name: state[name] for name in PICTURE_A.fields if name != "reserved"},
                                              self.picture_a[flow])
        self.picture_b[flow] = PICTURE_B.pack({name: state[name] for name in PICTURE_B.fields if name != "reserved"},
                                              self.picture_b[flow])

    def close_line(self, flow, format_code, state):
        low = self.config[REG_RANGE_LIMITS] & 0xFFF
        high = (self.config[REG_RANGE_LIMITS] >> 16) & 0xFFF
        black_level = self.config[REG_BLACK_LEVEL] & 0xFFF
        crc = state["crc"] ^ 0xFFFF_FFFF

        below = sum(1 << component for component in range(3) if state["min%d" % component] < low)
        above = sum(1 << component for component in range(3) if state["max%d" % component] > high)
        if (below or above) and not state["range_reported"]:
            self.emit(RANGE_FAULT, flow, 0, state["line"] | (state["field"] << 15) | (below << 16) | (above << 19))
            state["range_reported"] = 1

        if FORMATS[format_code][3]:
            black = state["max0"] <= black_level
        else:
            black = all(state["max%d" % component] <= black_level for component in range(3))
        state["frame_black"] &= int(black)

        fold = (state["sum0"] ^ (state["sum1"] << 6) ^ (state["sum2"] << 12)) & mask(32)
        state["signature"] = rotate_left(state["signature"]) ^ crc ^ fold
        state["frame_open"] = 1
        state["line_open"] = 0
        state["lines"] = min(state["lines"] + 1, LINES_LIMIT)
        self.count("LINES_CHECKED")

    def close_frame(self, flow, state):
        signature = state["signature"]
        self.emit(FRAME_SUMMARY, flow, 0, signature | (state["lines"] << 32))
        if state["frame_black"] and state["frame_open"]:
            self.emit(BLACK_FRAME, flow, 0, signature)
        if state["previous_valid"] and state["previous"] == signature:
            self.emit(FREEZE_FRAME, flow, 0, signature)
        state.update(previous=signature, previous_valid=1, signature=0, frame_black=1,
                     range_reported=0, frame_open=0, lines=0)
        self.count("FRAMES_CHECKED")

    # register port

    @staticmethod
    def region(address):
        if address < 0x400:
            return None
        if address < 0x800:
            return REGION_FLOW_TABLE
        return {2: REGION_TIMING, 3: REGION_SEQUENCE, 4: REGION_PICTURE_A,
                5: REGION_PICTURE_B}.get(address >> 10, "reserved")

    def memory_word(self, region, address):
        if region == REGION_FLOW_TABLE:
            return self.flow_table.ways[(address >> 9) & 1][(address >> 1) & 0xFF]
        row = (address >> 2) & 0xFF
        return {REGION_TIMING: self.timing, REGION_SEQUENCE: self.sequence,
                REGION_PICTURE_A: self.picture_a, REGION_PICTURE_B: self.picture_b}[region][row]

    def read(self, address):
        address &= mask(14)
        region = self.region(address)
        if region is None:
            if address == REG_ID:
                return ID_VALUE
            if address == REG_PARAMETERS:
                return (EVENT_DEPTH << 16) | (SLOTS << 8) | self.pixel_lanes
            if address in self.config:
                return self.config[address]
            for name, counter_address in COUNTER_ADDRESS.items():
                if address == counter_address:
                    return self.counters[name]
            return 0
        if region == "reserved":
            return 0
        word = address & (1 if region == REGION_FLOW_TABLE else 3)
        if word == 0:
            self.snapshot = self.memory_word(region, address)
        return field(self.snapshot, 32 * word, 32)

    def write(self, address, data):
        address &= mask(14)
        data &= mask(32)
        region = self.region(address)
        if region is None:
            if address in self.config:
                self.config[address] = data & CONFIG_WIDTH[address]
            return
        if region == "reserved":
            return
        last = 1 if region == REGION_FLOW_TABLE else 3
        word = address & last
        self.staging[word] = data
        if word != last:
            return
        value = sum(self.staging[index] << (32 * index) for index in range(last + 1))
        self.commit(region, address, value)

    def commit(self, region, address, value):
        if region == REGION_FLOW_TABLE:
            self.flow_table.ways[(address >> 9) & 1][(address >> 1) & 0xFF] = value
            return
        row = (address >> 2) & 0xFF
        if region == REGION_TIMING:
            selected = TIMING.group_bits(self.config[REG_FLOW_WRITE_MASK])
            self.timing[row] = (self.timing[row] & ~selected) | (value & selected)
        elif region == REGION_SEQUENCE:
            selected = SEQUENCE.group_bits(self.config[REG_FLOW_WRITE_MASK])
            self.sequence[row] = (self.sequence[row] & ~selected) | (value & selected)
        elif region == REGION_PICTURE_A:
            self.picture_a[row] = value
        elif region == REGION_PICTURE_B:
            self.picture_b[row] = value

    def copy(self):
        return copy.deepcopy(self)


# register addresses of memory words

def flow_table_address(way, row, word=0):
    return 0x400 | (way << 9) | (row << 1) | word


def state_address(region, row, word=0):
    base = {REGION_TIMING: 0x800, REGION_SEQUENCE: 0xC00, REGION_PICTURE_A: 0x1000,
            REGION_PICTURE_B: 0x1400}[region]
    return base | (row << 2) | word

"""Stimulus and expected results of the pta_slice testbench"""

import argparse
import os
import random
import sys

import pta_model as model
from pta_model import Packet

GENERATOR = "model/make_cases.py"
CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")

ALL_ONES = (1 << 32) - 1
CORE_PERIOD_NS = 0.941

# event check modes of the bench
MODE_EXACT = 0
MODE_ORDERED = 1
MODE_DROPPED = 2
MODE_ANY = 3


def ip_address(first, second, third, fourth):
    return (first << 24) | (second << 16) | (third << 8) | fourth


# packets

class PacketBuilder:
    """Builds ST 2110-20 packets and their near misses, byte for byte."""

    def video(self, dst_ip, dst_port, sequence, timestamp, ssrc, segments, payload, marker=0,
              tagged=False, ethertype=0x0800, inner_ethertype=0x0800, ip_first=0x45, protocol=17,
              version=2, continue_last=False):
        header = bytearray()

        # Ethernet, with the multicast MAC of the destination
        header += bytes([0x01, 0x00, 0x5E, (dst_ip >> 16) & 0x7F, (dst_ip >> 8) & 0xFF, dst_ip & 0xFF])
        header += bytes([0x02, 0x50, 0x54, 0x41, 0x00, 0x01])
        if tagged:
            header += bytes([0x81, 0x00, 0x00, 0x64])
            header += inner_ethertype.to_bytes(2, "big")
        else:
            header += ethertype.to_bytes(2, "big")

        # IPv4
        srd_bytes = 6 * len(segments)
        udp_length = 8 + 12 + 2 + srd_bytes + len(payload)
        header += bytes([ip_first, 0x00]) + (20 + udp_length).to_bytes(2, "big")
        header += bytes([0x00, 0x00, 0x40, 0x00, 0x40, protocol, 0x00, 0x00])
        header += ip_address(10, 0, 0, 1).to_bytes(4, "big") + dst_ip.to_bytes(4, "big")

        # UDP
        header += (5004).to_bytes(2, "big") + dst_port.to_bytes(2, "big")
        header += udp_length.to_bytes(2, "big") + bytes(2)

        # RTP
        header += bytes([version << 6, (marker << 7) | 96])
        header += (sequence & 0xFFFF).to_bytes(2, "big")
        header += (timestamp & 0xFFFF_FFFF).to_bytes(4, "big")
        header += (ssrc & 0xFFFF_FFFF).to_bytes(4, "big")

        # RFC 4175 payload header
        header += ((sequence >> 16) & 0xFFFF).to_bytes(2, "big")
        offset = 0
        for index, (length, field_bit, line) in enumerate(segments):
            last = index == len(segments) - 1
            continuation = 1 if (not last or continue_last) else 0
            header += length.to_bytes(2, "big")
            header += ((field_bit << 15) | line).to_bytes(2, "big")
            header += ((continuation << 15) | (offset & 0x7FFF)).to_bytes(2, "big")
            offset += length
        return bytes(header) + bytes(payload)


def header_length(segments, tagged=False):
    return 56 + 6 * segments + (4 if tagged else 0)


GROUP_BYTES = {code: values[0] for code, values in model.FORMATS.items()}
SAMPLE_BITS = {code: values[1] for code, values in model.FORMATS.items()}
GROUP_SAMPLES = {code: values[2] for code, values in model.FORMATS.items()}


def pack_groups(format_code, samples):
    """Pack raw samples of the format's depth, MSB first, into whole groups."""
    bits = SAMPLE_BITS[format_code]
    per_group = GROUP_SAMPLES[format_code]
    data = bytearray()
    for start in range(0, len(samples), per_group):
        value = 0
        for sample in samples[start:start + per_group]:
            value = (value << bits) | (sample & ((1 << bits) - 1))
        data += value.to_bytes(GROUP_BYTES[format_code], "big")
    return bytes(data)


def legal_samples(rng, format_code, groups, low=None, high=None):
    """Samples of whole groups that stay inside the default range limits."""
    bits = SAMPLE_BITS[format_code]
    shift = 12 - bits
    low = low if low is not None else (0x10 + (1 << shift) - 1) >> shift
    high = high if high is not None else 0xFEF >> shift
    return [rng.randint(low, high) for _ in range(groups * GROUP_SAMPLES[format_code])]


# flows

class Flow:
    def __init__(self, index, dst_ip, dst_port, format_code=0, wide=0, check=1, ssrc=None,
                 trs_ns=100, vrx_limit=0xFFF, cmax_limit=0xFF, way=None):
        self.index = index
        self.dst_ip = dst_ip
        self.dst_port = dst_port
        self.format = format_code
        self.wide = wide
        self.check = check
        self.ssrc = ssrc if ssrc is not None else 0x5000_0000 | (index << 8) | 0x11
        self.trs_ns = trs_ns
        self.vrx_limit = vrx_limit
        self.cmax_limit = cmax_limit
        self.way = way
        self.row = None
        self.sequence = 0x0000_1000 + index * 0x100
        self.timestamp = 0x10_0000 + index * 0x1000
        self.line = 0

    def entry(self):
        return model.FLOW_ENTRY.pack({
            "dst_ip": self.dst_ip, "dst_port": self.dst_port, "flow": self.index,
            "format": self.format, "sender_wide": self.wide, "check_enable": self.check, "valid": 1})

    def timing_word(self, drain_ref=0):
        return model.TIMING.pack({
            "trs_recip": model.trs_reciprocal(self.trs_ns), "drain_ref": drain_ref,
            "vrx_limit": self.vrx_limit, "cmax_limit": self.cmax_limit})

    def sequence_word(self):
        return model.SEQUENCE.pack({"ssrc": self.ssrc})

    @staticmethod
    def picture_a_word():
        return model.PICTURE_A.pack({"frame_black": 1})


def place_flows(flows, rng=None):
    """Give every flow a free row in its way, trying way 0 first unless a way is asked for."""
    taken = set()
    for flow in flows:
        rows = (model.hash0(flow.dst_ip, flow.dst_port), model.hash1(flow.dst_ip, flow.dst_port))
        ways = (flow.way,) if flow.way is not None else (0, 1)
        for way in ways:
            if (way, rows[way]) not in taken:
                flow.way = way
                flow.row = rows[way]
                taken.add((way, rows[way]))
                break
        else:
            raise ValueError("no free row for flow %d" % flow.index)
    return taken


def make_flows(rng, count, first_index=0, **options):
    """Flows with distinct keys that all find a row."""
    flows = []
    taken = set()
    index = first_index
    while len(flows) < count:
        dst_ip = ip_address(239, rng.randint(0, 255), rng.randint(0, 255), rng.randint(1, 254))
        dst_port = rng.randrange(5000, 60000, 2)
        rows = (model.hash0(dst_ip, dst_port), model.hash1(dst_ip, dst_port))
        preferred = (len(flows) % 2, 1 - len(flows) % 2)
        for way in preferred:
            if (way, rows[way]) not in taken:
                taken.add((way, rows[way]))
                flow = Flow(index, dst_ip, dst_port, way=way, **options)
                flow.row = rows[way]
                flows.append(flow)
                index += 1
                break
    return flows


def distinct_flow(seed, index, flows, **options):
    """One more flow whose row no flow of the list takes."""
    rng = random.Random(seed)
    rows = {(flow.way, flow.row) for flow in flows}
    while True:
        flow = make_flows(rng, 1, first_index=index, **options)[0]
        if (flow.way, flow.row) not in rows:
            return flow


# scenario

class Scenario:
    """Two command tracks for the bench, core and register, kept in step with the model.

    Operations run in program order: the tracks hand over to each other
    through flags, and the core track drains the slice before the register
    track reads anything, unless a race asks for both at once.
    """

    def __init__(self, name, seed=1, pixel_lanes=12):
        self.name = name
        self.rng = random.Random(seed)
        self.model = model.Slice(pixel_lanes)
        self.builder = PacketBuilder()
        self.core = ["Z 0"]
        self.reg = []
        self.modes = []
        self.positions = []
        self.flag = 0
        self.side = "reg"
        self.now_ns = 1_000_000_000
        self.last_beats = 3
        self.flows = {}
        self.packets_sent = 0
        self.optional = set()
        self.window = None
        self.reg_mark = 0

    # hand-over between the tracks

    def new_flag(self):
        self.flag += 1
        return self.flag

    def to_core(self):
        if self.side == "reg":
            flag = self.new_flag()
            self.reg.append("S %d" % flag)
            self.core.append("W %d" % flag)
            self.side = "core"
            self.now_ns += 1_000
            self.model.advance(0, spread=self.register_cycles(self.reg[self.reg_mark:]), observed=True)

    @staticmethod
    def register_cycles(lines):
        """Core cycles that register commands can take at most, at 500 ns an access."""
        words = {"q": 4, "h": 2}
        nanoseconds = 0
        for line in lines:
            kind = line.split()
            if kind[0] in "wrcjpvknzab" or kind[0] in words:
                nanoseconds += 500 * words.get(kind[0], 1)
            elif kind[0] == "d":
                nanoseconds += int(kind[1])
            elif kind[0] in "RX":
                nanoseconds += (int(kind[1]) + int(kind[2])) // 1000
            elif kind[0] == "x":
                nanoseconds += int(int(kind[1]) * CORE_PERIOD_NS) + int(kind[2]) // 1000
            elif kind[0] == "l":
                nanoseconds += 1000 + (int(kind[4]) + int(kind[5])) // 1000
            elif kind[0] == "y":
                nanoseconds += 1000 + WINDOW_RESET_PS // 1000
            elif kind[0] == "i":
                nanoseconds += 1000 + int(kind[5]) // 1000
        return int(nanoseconds / CORE_PERIOD_NS) + 1

    def drain_cycles(self):
        return 120 + 2 * self.last_beats

    def to_reg(self):
        if self.side == "core":
            self.idle(self.drain_cycles())
            flag = self.new_flag()
            self.core.append("S %d" % flag)
            self.reg.append("W %d" % flag)
            self.side = "reg"
            self.reg_mark = len(self.reg)

    def label(self, text):
        self.core.append("L " + text) if self.side == "core" else self.reg.append("L " + text)

    # core track

    def idle(self, cycles):
        if cycles > 0:
            self.core.append("G %d" % cycles)
            self.now_ns += 10 * cycles
            self.model.advance(cycles)

    def beats_of(self, packet):
        data = packet.data
        beats = []
        count = packet.beats
        for index in range(count):
            chunk = bytearray(data[32 * index:32 * index + 32])
            last = index == count - 1
            used = len(chunk)
            chunk += bytes(self.rng.getrandbits(8) for _ in range(32 - used))
            if last:
                keep = (1 << used) - 1
                user = 1 if packet.error else 0
            else:
                keep = self.rng.getrandbits(32)
                user = self.rng.getrandbits(1)
            flags = (1 if last else 0) | (user << 1) | ((1 if index == 0 else 0) << 2)
            beats.append("B %x %08x %064x" % (flags, keep, int.from_bytes(chunk, "little")))
        return beats

    def stamp(self, packet):
        if packet.ptp is None:
            seconds, nanoseconds = divmod(self.now_ns, model.SECOND_NS)
            packet.ptp = model.ptp_value(seconds, nanoseconds)
        return packet.ptp

    def emit_packet(self, packet, pauses=None, mark=None, reset=None, commands=None):
        """Write one packet's beats. pauses maps a beat index to idle cycles before it,
        mark sets a flag before a beat, reset asserts a core reset before a beat, and
        commands adds any other core command before a beat."""
        self.core.append("P %020x" % self.stamp(packet))
        for index, beat in enumerate(self.beats_of(packet)):
            if pauses and index in pauses:
                self.idle(pauses[index])
            if mark and index in mark:
                self.core.append("S %d" % mark[index])
            if reset and index in reset:
                self.core.append("X %d %d" % reset[index])
            if commands and index in commands:
                self.core.append(commands[index])
            self.core.append(beat)
            self.now_ns += 10
        self.model.advance(packet.beats, check=False)
        self.last_beats = packet.beats
        self.packets_sent += 1

    def send(self, packet, pauses=None, no_slot=False, mark=None):
        self.to_core()
        self.emit_packet(packet, pauses, mark)
        return self.model.receive(packet, no_slot=no_slot)

    def video(self, flow, payload=None, segments=None, sequence=None, timestamp=None, marker=0,
              ssrc=None, tagged=False, ptp=None, error=False, **options):
        if payload is None:
            code = flow.format if flow.format in model.FORMATS else 0
            payload = pack_groups(code, legal_samples(self.rng, code, 4))
        if segments is None:
            segments = [(len(payload), 0, flow.line)]
        if sequence is None:
            sequence = flow.sequence
            flow.sequence = (flow.sequence + 1) & ALL_ONES
        if timestamp is None:
            timestamp = flow.timestamp
        data = self.builder.video(flow.dst_ip, flow.dst_port, sequence, timestamp,
                                  flow.ssrc if ssrc is None else ssrc, segments, payload, marker=marker,
                                  tagged=tagged, **options)
        return Packet(data, ptp=ptp, error=error)

    def flush_discard(self):
        """A one-beat packet, which the slice discards after every core reset."""
        self.to_core()
        packet = Packet(bytes(self.rng.getrandbits(8) for _ in range(20)))
        self.emit_packet(packet)
        assert self.model.receive(packet) == "discarded"

    def event_ready(self, mode, percent=50):
        self.to_core()
        self.core.append("T %d %d" % (mode, percent))

    def alarm_check(self):
        self.to_core()
        self.idle(self.drain_cycles())
        self.core.append("A")

    def core_reset(self, delay_ps=300, length_ps=20_000):
        self.to_core()
        self.core.append("X %d %d" % (delay_ps, length_ps))
        self.model.core_reset()

    # register track

    def write(self, address, data):
        self.to_reg()
        self.reg.append("w %04x %08x" % (address, data & ALL_ONES))
        self.model.write(address, data)

    def read(self, address, check_mask=ALL_ONES):
        self.to_reg()
        value = self.model.read(address)
        self.reg.append("r %04x %08x %08x" % (address, value & check_mask, check_mask))
        return value

    def read_parameters(self):
        self.to_reg()
        self.model.read(model.REG_PARAMETERS)
        self.reg.append("p %04x" % model.REG_PARAMETERS)

    def write_word(self, region, row, value, last_only=False):
        words = 2 if region == model.REGION_FLOW_TABLE else 4
        for word in range(words):
            if last_only and word != words - 1:
                continue
            if region == model.REGION_FLOW_TABLE:
                address = model.flow_table_address(row[0], row[1], word)
            else:
                address = model.state_address(region, row, word)
            self.write(address, (value >> (32 * word)) & ALL_ONES)

    def read_word_candidates(self, region, row, candidates, check_mask):
        """Read a whole memory word and accept any of the candidates under the mask."""
        self.to_reg()
        candidates = list(dict.fromkeys(value & check_mask for value in candidates))
        if region == model.REGION_FLOW_TABLE:
            address = model.flow_table_address(row[0], row[1])
            self.reg.append("h %04x %d %016x %s" % (address, len(candidates), check_mask,
                                                   " ".join("%016x" % value for value in candidates)))
        else:
            address = model.state_address(region, row)
            self.reg.append("q %04x %d %032x %s" % (address, len(candidates), check_mask,
                                                   " ".join("%032x" % value for value in candidates)))
        self.model.read(address)

    def check_word(self, region, row, models=None):
        models = models or [self.model]
        values = [state_word(instance, region, row) for instance in models]
        self.read_word_candidates(region, row, values, check_mask_of(region, models, row))

    def check_flow_state(self, flow_index, models=None, regions=None):
        for region in regions or (model.REGION_TIMING, model.REGION_SEQUENCE,
                                  model.REGION_PICTURE_A, model.REGION_PICTURE_B):
            self.check_word(region, flow_index, models)

    def check_counters(self, names=None, skip=()):
        for name in names or model.COUNTER_NAMES:
            if name not in skip:
                self.read(model.COUNTER_ADDRESS[name])

    # setup

    def setup(self, flows, pictures=True, label=True):
        """Write every flow table row and the state words of the flows."""
        if label:
            self.label("writing the flow table and %d flows" % len(flows))
        rows = {(flow.way, flow.row): flow for flow in flows}
        for flow in flows:
            self.flows[flow.index] = flow
        for way in (0, 1):
            for row in range(model.FLOWS):
                flow = rows.get((way, row))
                if flow is None:
                    self.write(model.flow_table_address(way, row, 1), 0)
                else:
                    self.write_word(model.REGION_FLOW_TABLE, (way, row), flow.entry())
        for flow in flows:
            self.init_flow(flow, pictures)

    def init_flow(self, flow, pictures=True, drain_ref=None):
        if drain_ref is None:
            drain_ref = model.linear_time(model.ptp_value(*divmod(self.now_ns, model.SECOND_NS)))
        self.write_word(model.REGION_TIMING, flow.index, flow.timing_word(drain_ref))
        self.write_word(model.REGION_SEQUENCE, flow.index, flow.sequence_word())
        if pictures:
            self.write_word(model.REGION_PICTURE_A, flow.index, flow.picture_a_word())
            self.write_word(model.REGION_PICTURE_B, flow.index, 0)

    def set_entry(self, flow, **changes):
        for name, value in changes.items():
            setattr(flow, name, value)
        self.write_word(model.REGION_FLOW_TABLE, (flow.way, flow.row), flow.entry())

    # payload drops at the full descriptor rate

    def open_drop_window(self):
        """From here the slice may drop payloads for want of a slot.

        Picture events of the window's packets become optional, a no-slot
        discard is accepted and counted, and the picture words of each flow
        may hold the result of any of its packets.
        """
        self.to_core()
        self.core.append("N 1")
        self.window = {"events": len(self.model.events), "pictures": {}}

    def note_picture(self, flow_index):
        pictures = self.window["pictures"].setdefault(flow_index, [])
        if not pictures:
            pictures.append((self.window_start_picture(flow_index)))
        pictures.append((self.model.picture_a[flow_index], self.model.picture_b[flow_index]))

    def window_start_picture(self, flow_index):
        return self.window["before"][flow_index]

    def send_in_window(self, packet):
        parsed = model.parse(packet)
        entry = self.model.flow_table.lookup(parsed.dst_ip, parsed.dst_port) if parsed.kind == "descriptor" else None
        if entry is not None:
            self.window.setdefault("before", {}).setdefault(
                entry["flow"], (self.model.picture_a[entry["flow"]], self.model.picture_b[entry["flow"]]))
        self.emit_packet(packet)
        self.model.receive(packet)
        if entry is not None:
            self.note_picture(entry["flow"])

    def close_drop_window(self):
        self.to_core()
        self.idle(self.drain_cycles())
        self.core.append("N 0")
        for index in range(self.window["events"], len(self.model.events)):
            if model.EVENT_SOURCE[model.event_type(self.model.events[index][1])] == model.SOURCE_PICTURE:
                self.optional.add(index)
        pictures = self.window["pictures"]
        self.window = None
        return pictures

    def check_window_counters(self, dropped_each=("PACKETS_UNPACKED",), unknown=()):
        """Counters after a drop window: some fall by one for each payload dropped, some are not known."""
        for name in model.COUNTER_NAMES:
            address = model.COUNTER_ADDRESS[name]
            if name == "NO_SLOT":
                self.to_reg()
                counted = self.model.read(address)
                if counted:
                    self.reg.append("o %04x %08x" % (address, counted))
                else:
                    self.reg.append("n %04x" % address)
            elif name in dropped_each:
                self.to_reg()
                self.reg.append("k %04x %08x" % (address, self.model.read(address)))
            elif name in unknown:
                self.read(address, 0)
            else:
                self.read(address)

    def check_picture_candidates(self, flow_index, states):
        for region, position, defined, closed in (
                (model.REGION_PICTURE_A, 0, model.PICTURE_A_DEFINED, model.PICTURE_A_CLOSED_LINE),
                (model.REGION_PICTURE_B, 1, model.PICTURE_B_DEFINED, model.PICTURE_B_CLOSED_LINE)):
            line_closed = any(not model.PICTURE_A.unpack(state[0])["line_open"] for state in states)
            check = defined & ~(closed if line_closed else 0)
            self.read_word_candidates(region, flow_index, [state[position] for state in states], check)

    # events

    def mode(self, epoch, source, mode):
        self.modes.append("m %d %d %d" % (epoch, source, mode))

    def position(self, index, word):
        self.positions.append("g %d %d %016x" % (self.model.epoch, index, word))

    # output

    def finish(self):
        self.to_reg()
        self.reg.append("E")
        self.core.append("E")

        # A register access takes about 40 ns, so four times the run's expected length bounds a hang.
        cycles = sum(1 if line[0] == "B" else int(line.split()[1]) if line[0] == "G" else 0 for line in self.core)
        accesses = sum(1 for line in self.reg if line[0] in "wrcjpvknozabi") + 4 * sum(
            1 for line in self.reg if line[0] == "q") + 2 * sum(1 for line in self.reg if line[0] in "hy")
        self.core[0] = "Z %d" % (100 + 4 * (cycles * CORE_PERIOD_NS + 40 * accesses) // 1000)
        heading = "// generated by %s: run %s" % (GENERATOR, self.name)
        os.makedirs(CASES, exist_ok=True)
        with open(os.path.join(CASES, self.name + ".core"), "w") as handle:
            handle.write(heading + "\n" + "\n".join(self.core) + "\n")
        with open(os.path.join(CASES, self.name + ".reg"), "w") as handle:
            handle.write(heading + "\n" + "\n".join(self.reg) + "\n")
        with open(os.path.join(CASES, self.name + ".events"), "w") as handle:
            handle.write(heading + "\n")
            for line in self.modes:
                handle.write(line + "\n")
            for line in self.positions:
                handle.write(line + "\n")
            optional = self.optional | self.model.optional_events
            inexact = {tuple(map(int, line.split()[1:3])) for line in self.modes
                       if int(line.split()[3]) != MODE_EXACT}
            for index, (epoch, word) in enumerate(self.model.events):
                group = self.model.event_group.get(index)
                if group:
                    assert index not in optional, "an optional event in a group"
                    source = model.EVENT_SOURCE[model.event_type(word)]
                    assert (epoch, source) not in inexact, "a group in an epoch that is not compared exactly"
                    handle.write("u %d %d %016x\n" % (group, epoch, word))
                else:
                    handle.write("%s %d %016x\n" % ("o" if index in optional else "e", epoch, word))
        beats = sum(1 for line in self.core if line.startswith("B "))
        print("%-14s %5d packets %6d beats %5d register accesses %5d events" % (
            self.name, self.packets_sent, beats, sum(1 for line in self.reg if line[0] in "wrcqhjpvablyi"),
            len(self.model.events)))


def state_word(instance, region, row):
    if region == model.REGION_FLOW_TABLE:
        return instance.flow_table.ways[row[0]][row[1]]
    return {model.REGION_TIMING: instance.timing, model.REGION_SEQUENCE: instance.sequence,
            model.REGION_PICTURE_A: instance.picture_a, model.REGION_PICTURE_B: instance.picture_b}[region][row]


def check_mask_of(region, models, row):
    """Bits of a word that have a defined value on a read."""
    if region == model.REGION_FLOW_TABLE:
        return model.FLOW_ENTRY_DEFINED
    if region == model.REGION_TIMING:
        return model.TIMING_DEFINED
    if region == model.REGION_SEQUENCE:
        return model.SEQUENCE_DEFINED
    line_closed = any(not model.PICTURE_A.unpack(instance.picture_a[row])["line_open"] for instance in models)
    if region == model.REGION_PICTURE_A:
        return model.PICTURE_A_DEFINED & ~(model.PICTURE_A_CLOSED_LINE if line_closed else 0)
    return model.PICTURE_B_DEFINED & ~(model.PICTURE_B_CLOSED_LINE if line_closed else 0)


# common steps of the runs

def spaced(scenario, packet, gap=40, **options):
    scenario.to_core()
    scenario.idle(gap)
    return scenario.send(packet, **options)


def one_line_payload(scenario, flow, groups=8):
    code = flow.format if flow.format in model.FORMATS else 0
    return pack_groups(code, legal_samples(scenario.rng, code, groups))


def begin(scenario, flows, pictures=True):
    scenario.flush_discard()
    scenario.setup(flows, pictures)


def end(scenario, flows=(), skip=()):
    scenario.label("checking counters and flow state")
    scenario.check_counters(skip=skip)
    for flow in flows:
        scenario.check_flow_state(flow.index)
    scenario.alarm_check()


# power virus

VIRUS_PAYLOAD_BYTES = 3 * 32 - header_length(1)


def run_power_virus(scenario, packets=2400):
    rng = scenario.rng
    flows = make_flows(rng, 256, check=1, vrx_limit=0, cmax_limit=0)
    for flow in flows:
        flow.format = flow.index % len(model.FORMATS)
        flow.wide = flow.index % 2
        flow.trs_ns = 12_000 if flow.index % 8 == 3 else rng.randint(650, 900)
    begin(scenario, flows)

    scenario.to_reg()
    scenario.reg.append("v %04x 0" % model.COUNTER_ADDRESS["DESCRIPTORS"])
    scenario.model.read(model.COUNTER_ADDRESS["DESCRIPTORS"])

    # Every flow in turn, in a new order each round, one descriptor every three cycles. Each packet is a
    # frame of one line, so a payload dropped for want of a slot changes no other packet's results.
    # The 34-byte payload fills the third beat behind a 62-byte header, so that a packet that gets a slot
    # writes and reads a word in each reorder bank. Its segment ends in a part group, which enters the CRC only.
    scenario.open_drop_window()
    scenario.label("power virus: %d packets of 256 flows, back to back" % packets)
    scenario.core.append("M 1")
    start_ns = scenario.now_ns
    sent = 0
    order = []
    while sent < packets:
        order = list(flows)
        rng.shuffle(order)
        for flow in order:
            if sent == packets:
                break
            payload = bytes(rng.getrandbits(8) for _ in range(VIRUS_PAYLOAD_BYTES))
            ptp_ns = start_ns + int(sent * 3 * CORE_PERIOD_NS)
            packet = scenario.video(flow, payload=payload, segments=[(VIRUS_PAYLOAD_BYTES, 0, flow.line)], marker=1,
                                    ptp=model.ptp_value(*divmod(ptp_ns, model.SECOND_NS)))
            flow.line = (flow.line + 1) & 0x7FFF
            if flow.sequence & 3 == 0:
                flow.timestamp += 3003
            scenario.send_in_window(packet)
            sent += 1
    scenario.core.append("M 0")
    pictures = scenario.close_drop_window()

    scenario.to_reg()
    scenario.reg.append("v %04x 1" % model.COUNTER_ADDRESS["DESCRIPTORS"])
    scenario.model.read(model.COUNTER_ADDRESS["DESCRIPTORS"])
    scenario.reg.append("F")
    scenario.label("checking counters and flow state")
    scenario.check_window_counters(("PACKETS_UNPACKED", "LINES_CHECKED", "FRAMES_CHECKED"))
    for flow in flows[::16]:
        scenario.check_flow_state(flow.index, regions=(model.REGION_TIMING, model.REGION_SEQUENCE))
        scenario.check_picture_candidates(flow.index, pictures[flow.index])
    scenario.alarm_check()


# global registers, memory words and the flow table

def run_registers(scenario):
    rng = scenario.rng
    scenario.flush_discard()

    scenario.label("reset values of the global registers")
    scenario.read(model.REG_ID)
    scenario.read_parameters()
    for address in sorted(model.CONFIG_RESET):
        scenario.read(address)
    scenario.check_counters()
    for address in (0x008, 0x00F, 0x01F, 0x020, 0x100, 0x3FF):
        scenario.read(address)

    scenario.label("reserved and read-only addresses")
    for address in (0x1800, 0x2ABC, 0x3FFF):
        scenario.write(address, 0xDEAD_BEEF)
        scenario.read(address)
    scenario.write(model.REG_ID, 0x1234_5678)
    scenario.write(model.REG_PARAMETERS, 0)
    scenario.write(model.COUNTER_ADDRESS["PACKETS"], 5)
    scenario.write(0x009, 0xFFFF_FFFF)
    scenario.read(model.REG_ID)
    scenario.read_parameters()
    scenario.read(model.COUNTER_ADDRESS["PACKETS"])
    scenario.read(0x009)

    scenario.label("read and write registers")
    for address, value in ((model.REG_BLACK_LEVEL, 0x0000_0ABC), (model.REG_RANGE_LIMITS, 0x0ACE_0123),
                           (model.REG_ALARM_CLASS_LOW, 0x0123_4567), (model.REG_ALARM_CLASS_HIGH, 0x89AB_CDEF),
                           (model.REG_ALARM_ENABLE, 0x0000_A5A5), (model.REG_FLOW_WRITE_MASK, 0x0000_005A)):
        scenario.write(address, value)
        scenario.read(address)
    for address, value in model.CONFIG_RESET.items():
        scenario.write(address, value)
        scenario.read(address)

    # flows of the lookup checks, placed by hand
    key = (ip_address(239, 10, 0, 1), 20_000)
    primary = Flow(20, *key, check=0, way=0)
    both_way0 = Flow(22, ip_address(239, 10, 0, 2), 20_002, check=0, way=0)
    both_way1 = Flow(23, ip_address(239, 10, 0, 2), 20_002, check=0, way=1)
    shared_a = Flow(24, ip_address(239, 10, 0, 3), 20_004, check=0, way=1)
    shared_b = Flow(24, ip_address(239, 10, 0, 4), 20_006, check=0, way=0)
    pictured = Flow(30, ip_address(239, 10, 0, 5), 20_008, format_code=1, check=0)
    lookup_flows = [primary, both_way0, both_way1, shared_a, shared_b, pictured]
    place_flows(lookup_flows)
    assert (0, 200) not in {(flow.way, flow.row) for flow in lookup_flows}
    scenario.setup(lookup_flows)
    redirected = Flow(21, *key, check=0)
    scenario.init_flow(redirected)

    scenario.label("memory words of every region")
    for flow in lookup_flows:
        scenario.check_word(model.REGION_FLOW_TABLE, (flow.way, flow.row))
    for way, row in ((0, 0), (1, 255), (0, 77)):
        if (way, row) not in {(flow.way, flow.row) for flow in lookup_flows}:
            scenario.read_word_candidates(model.REGION_FLOW_TABLE, (way, row), [0], 1 << 63)
    patterns = {}
    for region, row in ((model.REGION_TIMING, 100), (model.REGION_SEQUENCE, 101),
                        (model.REGION_PICTURE_A, 102), (model.REGION_PICTURE_B, 103),
                        (model.REGION_TIMING, 255), (model.REGION_SEQUENCE, 0)):
        value = rng.getrandbits(126)
        patterns[(region, row)] = value
        scenario.write_word(region, row, value)
    for (region, row) in patterns:
        scenario.check_word(region, row)

    # rows that later checks write only in part start from a known word
    for region, row in ((model.REGION_TIMING, 5), (model.REGION_SEQUENCE, 6), (model.REGION_TIMING, 10),
                        (model.REGION_SEQUENCE, 11), (model.REGION_PICTURE_A, 12)):
        scenario.write_word(region, row, 0)

    scenario.label("snapshot and staging shared by every region")
    scenario.read(model.state_address(model.REGION_TIMING, 100, 0))
    for word in (1, 2, 3):
        scenario.read(model.state_address(model.REGION_TIMING, 7, word))
    scenario.read(model.state_address(model.REGION_PICTURE_A, 102, 0))
    scenario.read(model.state_address(model.REGION_SEQUENCE, 9, 2))
    scenario.read(model.flow_table_address(1, 3, 1))
    scenario.read(model.state_address(model.REGION_PICTURE_B, 50, 3))
    for word in range(3):
        scenario.write(model.state_address(model.REGION_TIMING, 5, word), rng.getrandbits(32))
    scenario.write(model.state_address(model.REGION_SEQUENCE, 6, 3), rng.getrandbits(30))
    scenario.write(model.state_address(model.REGION_PICTURE_B, 104, 0), rng.getrandbits(32))
    scenario.write(model.flow_table_address(0, 200, 1), rng.getrandbits(31))
    for region, row in ((model.REGION_SEQUENCE, 6), (model.REGION_TIMING, 5)):
        scenario.check_word(region, row)
    scenario.read_word_candidates(model.REGION_FLOW_TABLE, (0, 200),
                                  [state_word(scenario.model, model.REGION_FLOW_TABLE, (0, 200))], model.mask(63))
    scenario.write(model.flow_table_address(0, 200, 1), 0)

    scenario.label("FLOW_WRITE_MASK groups")
    for group in list(range(8)) + [0]:
        groups = (1 << group) if group < 8 else 0
        scenario.write(model.REG_FLOW_WRITE_MASK, groups)
        for region, row in ((model.REGION_TIMING, 10), (model.REGION_SEQUENCE, 11), (model.REGION_PICTURE_A, 12)):
            scenario.write_word(region, row, rng.getrandbits(126))
            scenario.check_word(region, row)
    scenario.write(model.REG_FLOW_WRITE_MASK, 0)
    for region, row in ((model.REGION_TIMING, 10), (model.REGION_SEQUENCE, 11)):
        scenario.write_word(region, row, rng.getrandbits(126))
        scenario.check_word(region, row)
    scenario.write(model.REG_FLOW_WRITE_MASK, 0x0000_00FF)

    scenario.label("flow table commits and lookups")
    for _ in range(2):
        spaced(scenario, scenario.video(primary))
    scenario.set_entry(primary, index=21)
    for _ in range(2):
        spaced(scenario, scenario.video(primary))
    scenario.write(model.flow_table_address(primary.way, primary.row, 1), 0)
    spaced(scenario, scenario.video(primary))
    for _ in range(2):
        spaced(scenario, scenario.video(both_way0))
    scenario.write(model.flow_table_address(both_way0.way, both_way0.row, 1), 0)
    for _ in range(2):
        spaced(scenario, scenario.video(both_way1))
    for index in range(6):
        flow = (shared_a, shared_b)[index % 2]
        packet = scenario.builder.video(flow.dst_ip, flow.dst_port, 0x7000 + index, 5, flow.ssrc,
                                        [(16, 0, 0)], pack_groups(0, legal_samples(rng, 0, 4)))
        spaced(scenario, Packet(packet, ptp=None))
    for flow_index in (20, 21, 22, 23, 24):
        scenario.check_flow_state(flow_index, regions=(model.REGION_TIMING, model.REGION_SEQUENCE))

    scenario.label("picture state written by the host, then checked")
    state_a = model.PICTURE_A.pack({"line": 7, "field": 1, "line_open": 1, "frame_black": 1, "frame_open": 1,
                                    "crc": 0x1234_5678, "min0": 0x100, "max0": 0x900, "min1": 0x200,
                                    "max1": 0xA00, "min2": 0x300, "max2": 0xB00})
    state_b = model.PICTURE_B.pack({"sum0": 0x12345, "sum1": 0x23456, "sum2": 0x34567, "signature": 0xCAFE_F00D,
                                    "previous": 0x0BAD_CAFE, "previous_valid": 1})
    scenario.write(model.REG_FLOW_WRITE_MASK, 0x01)
    scenario.write_word(model.REGION_PICTURE_A, pictured.index, state_a)
    scenario.write_word(model.REGION_PICTURE_B, pictured.index, state_b)
    scenario.write(model.REG_FLOW_WRITE_MASK, 0xFF)
    scenario.check_flow_state(pictured.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))
    scenario.set_entry(pictured, check=1)
    payload = one_line_payload(scenario, pictured, 6)
    spaced(scenario, scenario.video(pictured, payload=payload, segments=[(len(payload), 1, 7)], marker=1))

    chained = Flow(31, ip_address(239, 10, 0, 6), 20_010, format_code=0, check=1)
    place_flows(lookup_flows + [chained])
    assert (chained.way, chained.row) != (0, 200)
    scenario.set_entry(chained)
    scenario.init_flow(chained)
    picture_write_between_packets(scenario, chained)
    end(scenario, [pictured, chained])


def picture_write_between_packets(scenario, flow):
    """Picture state written by the host between two packets of one flow, with no other flow's packet between.

    The earlier packet's result was written back long before, so the next
    packet must start from the written word and not chain to it.
    """
    def packet(line, marker=0):
        payload = pack_groups(0, legal_samples(scenario.rng, 0, 2))
        flow.timestamp += marker
        return scenario.video(flow, payload=payload, segments=[(len(payload), 0, line)], marker=marker)

    def write_pictures(word_a, word_b):
        scenario.set_entry(flow, check=0)
        scenario.to_core()
        scenario.idle(1000)
        scenario.write_word(model.REGION_PICTURE_A, flow.index, word_a)
        scenario.write_word(model.REGION_PICTURE_B, flow.index, word_b)
        scenario.check_flow_state(flow.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))
        scenario.set_entry(flow, check=1)
        scenario.to_core()
        scenario.idle(1000)

    scenario.label("picture state written between two packets of one flow: 100 lines closed, no line open")
    spaced(scenario, packet(1))
    scenario.idle(20)
    scenario.send(packet(2))
    write_pictures(model.PICTURE_A.pack({"lines_low": 4}),
                   model.PICTURE_B.pack({"signature": 0x1234_5678, "lines_high": 6}))
    scenario.send(packet(3, marker=1))

    scenario.label("picture state written between two packets of one flow: an open line continued")
    spaced(scenario, packet(4, marker=1))
    write_pictures(model.PICTURE_A.pack({"line": 9, "line_open": 1, "frame_open": 1, "crc": 0x89AB_CDEF,
                                         "min0": 0x120, "max0": 0x340, "min1": 0x150, "max1": 0x360,
                                         "min2": 0x180, "max2": 0x390, "lines_low": 2}),
                   model.PICTURE_B.pack({"sum0": 0x1_2345, "sum1": 0x2_3456, "sum2": 0x3_4567,
                                         "signature": 0x0BAD_F00D, "previous": 0x7777_0000, "previous_valid": 1}))
    scenario.send(packet(9, marker=1))
    scenario.check_flow_state(flow.index)



# sequence check, counters and their flushes

def run_sequence(scenario):
    rng = scenario.rng
    flows = make_flows(rng, 7, format_code=0, check=1, trs_ns=100)
    first, second, third, fourth, fifth, sixth, filler = flows
    restarted = distinct_flow(88, 88, flows, format_code=0, check=1, trs_ns=100)
    begin(scenario, flows + [restarted])

    def packet(flow, number=None, timestamp=None, ssrc=None):
        payload = one_line_payload(scenario, flow, 4)
        if number is not None:
            flow.sequence = number
        spaced(scenario, scenario.video(flow, payload=payload, segments=[(len(payload), 0, 1)],
                                        timestamp=timestamp, ssrc=ssrc))

    # Every hold here ends after eight arrivals, long before the pool runs short.
    def fill(count=8):
        for _ in range(count):
            packet(filler)

    def preload(flow, **fields):
        words = model.SEQUENCE.unpack(scenario.model.sequence[flow.index])
        words.update(fields)
        scenario.write_word(model.REGION_SEQUENCE, flow.index, model.SEQUENCE.pack(words))

    scenario.label("first packet, next, loss and the hold it starts")
    packet(filler)
    for _ in range(4):
        packet(first)
    packet(first, first.sequence + 1)
    fill(7)
    packet(first)
    packet(first)
    scenario.check_flow_state(first.index)

    scenario.label("late and duplicate packets, once per frame")
    base = first.sequence
    packet(first, base - 1)
    packet(first, base - 6)
    packet(first, base)
    first.timestamp += 1
    packet(first, base - 3)
    packet(first, base)

    scenario.label("restart distance")
    packet(first, base + 1023)
    packet(first, base + 1023 + 1025)
    highest = base + 1023 + 1025
    packet(first, highest - 1023)
    packet(first, highest - 1024)
    highest = highest - 1024
    packet(first, highest + (1 << 31))
    packet(first)
    packet(first)
    packet(first, first.sequence + (1 << 30))
    packet(first)
    packet(first, (first.sequence - (1 << 30) - 5) & ALL_ONES)
    packet(first)
    packet(first, 0xFFFF_FFFF)
    packet(first)
    packet(first)
    scenario.check_flow_state(first.index)

    scenario.label("SSRC changes and the SSRC counter flush")
    packet(second)
    for index in range(9):
        packet(second, ssrc=second.ssrc ^ (index + 1))
    second.timestamp += 1
    packet(second, ssrc=second.ssrc ^ 0x55)
    packet(second, ssrc=second.ssrc ^ 0x55)
    fill()
    scenario.check_flow_state(second.index, regions=(model.REGION_SEQUENCE,))

    # Every SSRC change takes the packet's number as highest, so the number after it is next, also where the new
    # number lies in the late window.
    scenario.label("an SSRC change takes the number of its packet, far above, just below and far from highest")
    second.ssrc ^= 0x0F00
    packet(second, second.sequence + 5_000)
    packet(second)
    scenario.check_flow_state(second.index, regions=(model.REGION_SEQUENCE,))
    second.ssrc ^= 0x00F0
    packet(second, second.sequence - 40)
    packet(second)
    second.ssrc ^= 0x000F
    packet(second, second.sequence + (1 << 31))
    packet(second)
    fill()
    scenario.check_flow_state(second.index, regions=(model.REGION_SEQUENCE,))

    # The crossing packet opens a frame, so its loss report wins and the counter waits for the next.
    scenario.label("lost counter: flush, retry and saturation")
    packet(third)
    preload(third, lost=0x7C01)
    for new_frame in (True, False, False):
        if new_frame:
            third.timestamp += 1
        packet(third, third.sequence + 1023)
        fill()
    preload(third, lost=0xF000)
    for new_frame in (True, True, True, True, True, True, False, False):
        if new_frame:
            third.timestamp += 1
        packet(third, third.sequence + 1023)
        fill()
    scenario.check_flow_state(third.index, regions=(model.REGION_SEQUENCE,))

    scenario.label("late counter flush and two counters due at once")
    packet(fourth)
    preload(fourth, late=0x7E)
    for _ in range(3):
        packet(fourth, fourth.sequence - 1)
    packet(fifth)
    preload(fifth, lost=0x8000, late=0x80, ssrc_mismatch=0x8, vrx_violations=0x20, cmax_violations=0x20)
    for _ in range(6):
        packet(fifth)

    # The stored SSRC differs from the sender's, and the first packet replaces it without a mismatch.
    scenario.label("a new flow restarts with its first packet")
    preload(sixth, ssrc=sixth.ssrc ^ 0x00FF_0000, highest=0x1234_5678)
    packet(sixth, 0x8000_0000)
    scenario.check_flow_state(sixth.index, regions=(model.REGION_SEQUENCE,))
    packet(sixth)
    packet(sixth, 0x8000_0005)
    fill()
    source_restarts(scenario, restarted)
    end(scenario, flows + [restarted])


def source_restarts(scenario, flow):
    """A sender that restarts with a new SSRC at a number below highest.

    Ten marked one-line packets 150 cycles apart, then a new source that
    starts 6 below highest and later one that starts 1,000 below it. Each
    restart raises SSRC_MISMATCH, every packet of the new source is next and
    unpacked, and none is late.
    """
    def send(number, ssrc):
        payload = one_line_payload(scenario, flow, 4)
        packet = scenario.video(flow, payload=payload, segments=[(len(payload), 0, 1)], sequence=number,
                                ssrc=ssrc, marker=1)
        flow.timestamp += 1
        spaced(scenario, packet, gap=150)

    start = flow.sequence
    for step, (first, ssrc) in enumerate(((start + 3, flow.ssrc ^ 0x0B00_0000),
                                          (start + 12 - 1_000, flow.ssrc ^ 0x0C00_0000))):
        scenario.label("a new SSRC %s below highest restarts the sequence, and its next packets are unpacked"
                       % ("6" if step == 0 else "1,000"))
        if step == 0:
            for number in range(start, start + 10):
                send(number, flow.ssrc)
        late = scenario.model.counters["LATE_DISCARDED"]
        unpacked = scenario.model.counters["PACKETS_UNPACKED"]
        mismatches = sum(1 for _, word in scenario.model.events if model.event_type(word) == model.SSRC_MISMATCH)
        flow.ssrc = ssrc
        for number in range(first, first + 10):
            send(number, flow.ssrc)

        # stop unless the model gives the restart
        sequence = model.SEQUENCE.unpack(scenario.model.sequence[flow.index])
        assert sequence["highest"] == first + 9 and sequence["ssrc"] == ssrc and sequence["late"] == 0
        assert scenario.model.counters["LATE_DISCARDED"] == late
        assert scenario.model.counters["PACKETS_UNPACKED"] == unpacked + 10
        assert sum(1 for _, word in scenario.model.events
                   if model.event_type(word) == model.SSRC_MISMATCH) == mismatches + 1
        for name in ("LATE_DISCARDED", "PACKETS_UNPACKED", "FRAMES_CHECKED"):
            scenario.read(model.COUNTER_ADDRESS[name])
        scenario.check_flow_state(flow.index, regions=(model.REGION_SEQUENCE,))


# ST 2110-21 arithmetic

def run_timing_model(scenario):
    rng = scenario.rng
    narrow = Flow(40, ip_address(239, 20, 0, 1), 30_000, check=0, trs_ns=10_000, vrx_limit=0, cmax_limit=0)
    wide = Flow(41, ip_address(239, 20, 0, 2), 30_002, check=0, wide=1, trs_ns=2_000, vrx_limit=0, cmax_limit=0)
    limited = Flow(42, ip_address(239, 20, 0, 3), 30_004, check=0, trs_ns=10_000, vrx_limit=10, cmax_limit=6)
    clock = Flow(43, ip_address(239, 20, 0, 4), 30_006, check=0, trs_ns=1_000, vrx_limit=0, cmax_limit=0)
    saturating = Flow(44, ip_address(239, 20, 0, 5), 30_008, check=0, trs_ns=4_000_000, vrx_limit=0, cmax_limit=0)
    carry = Flow(45, ip_address(239, 20, 0, 6), 30_010, check=0, trs_ns=1_000)
    flows = [narrow, wide, limited, clock, saturating, carry]
    place_flows(flows)
    begin(scenario, flows)

    def packet(flow, seconds, nanoseconds):
        spaced(scenario, scenario.video(flow, ptp=model.ptp_value(seconds, nanoseconds)), gap=30)

    def set_reference(flow, reference):
        scenario.write(model.REG_FLOW_WRITE_MASK, 0x02)
        word = model.TIMING.pack({"drain_ref": reference})
        scenario.write_word(model.REGION_TIMING, flow.index, word)
        scenario.write(model.REG_FLOW_WRITE_MASK, 0xFF)

    scenario.label("narrow sender filling past both floors")
    set_reference(narrow, model.linear_time(model.ptp_value(100, 0)))
    for index in range(14):
        packet(narrow, 100, 1_000 * (index + 1) + rng.randint(0, 7))
        if index in (5, 13):
            scenario.check_flow_state(narrow.index, regions=(model.REGION_TIMING, model.REGION_SEQUENCE))
    narrow.timestamp += 1
    for index in range(4):
        packet(narrow, 100, 20_000 + 1_000 * index)
    packet(narrow, 101, 0)
    scenario.check_flow_state(narrow.index, regions=(model.REGION_TIMING,))

    scenario.label("wide sender burst and stored limits above the floors")
    set_reference(wide, model.linear_time(model.ptp_value(100, 0)))
    for index in range(24):
        packet(wide, 100, 50_000 + 90 * index)
    scenario.check_flow_state(wide.index, regions=(model.REGION_TIMING,))
    set_reference(limited, model.linear_time(model.ptp_value(100, 0)))
    for index in range(14):
        packet(limited, 100, 60_000 + 500 * index)
    scenario.check_flow_state(limited.index, regions=(model.REGION_TIMING, model.REGION_SEQUENCE))

    scenario.label("nanosecond rollover and the 256 s wrap")
    set_reference(clock, model.linear_time(model.ptp_value(5, 999_999_000)))
    packet(clock, 5, 999_999_600)
    packet(clock, 6, 400)
    packet(clock, 6, 1_700)
    scenario.check_flow_state(clock.index, regions=(model.REGION_TIMING,))
    packet(clock, 255, 999_998_000)
    packet(clock, 255, 999_999_500)
    packet(clock, 256, 1_500)
    packet(clock, 256, 2_600)
    scenario.check_flow_state(clock.index, regions=(model.REGION_TIMING,))
    packet(clock, 0x1_0000_00FF, 999_999_900)
    packet(clock, 0x1_0000_0100, 600)
    packet(clock, 0x1_0000_0100, 1_900)
    scenario.check_flow_state(clock.index, regions=(model.REGION_TIMING,))

    scenario.label("packet before its drain reference and PTP time stepped back")
    set_reference(clock, model.linear_time(model.ptp_value(0x1_0000_0100, 50_000)))
    packet(clock, 0x1_0000_0100, 40_000)
    scenario.check_flow_state(clock.index, regions=(model.REGION_TIMING,))
    packet(clock, 0x1_0000_0100, 60_000)
    packet(clock, 0x1_0000_0100, 59_900)
    packet(clock, 0x1_0000_0100, 59_950)
    scenario.check_flow_state(clock.index, regions=(model.REGION_TIMING,))
    set_reference(clock, model.linear_time(model.ptp_value(0x1_0000_0101, 10)))
    packet(clock, 0x1_0000_0101, 0)
    scenario.check_flow_state(clock.index, regions=(model.REGION_TIMING,))

    scenario.label("long gaps saturate the drain")
    packet(clock, 0x1_0000_0103, 0)
    packet(clock, 0x1_0000_0103, 67_108_900)
    scenario.check_flow_state(clock.index, regions=(model.REGION_TIMING,))

    scenario.label("violation counters flushed")
    set_reference(saturating, model.linear_time(model.ptp_value(300, 0)))
    for index in range(44):
        packet(saturating, 300, 100 * (index + 1))
    scenario.check_flow_state(saturating.index, regions=(model.REGION_TIMING, model.REGION_SEQUENCE))

    scenario.label("violation counters held at their limit")
    saturating.timestamp += 1
    word = model.SEQUENCE.pack({"vrx_violations": 0x3F, "cmax_violations": 0x3F, "reported": 0},
                               scenario.model.sequence[saturating.index])
    scenario.write_word(model.REGION_SEQUENCE, saturating.index, word)
    for index in range(4):
        packet(saturating, 300, 10_000 + 100 * index)
        if index < 2:
            scenario.check_flow_state(saturating.index, regions=(model.REGION_SEQUENCE,))
    scenario.check_flow_state(saturating.index, regions=(model.REGION_TIMING, model.REGION_SEQUENCE))

    # Each run loads a reference, full fills and a reciprocal that keeps the drains inside both fills, so a
    # wrong bit of a time difference that reaches a drain shows in the fills read back.
    scenario.label("time differences across every carry of the subtraction")
    for reference, differences, recip, fills in time_difference_runs(rng):
        word = model.TIMING.pack({"trs_recip": recip, "drain_ref": reference, "vrx_fill": fills[0],
                                  "cmax_fill": fills[1], "vrx_limit": 0xFFF, "cmax_limit": 0xFF})
        scenario.write_word(model.REGION_TIMING, carry.index, word)
        arrival = reference
        for difference in differences:
            arrival = (arrival + difference) % model.WRAP_NS
            packet(carry, *divmod(arrival, model.SECOND_NS))
        scenario.check_flow_state(carry.index, regions=(model.REGION_TIMING,))
    end(scenario)


def time_difference_runs(rng):
    """Runs of packets after a loaded drain reference: the reference, the time differences, the reciprocal and
    the fills."""
    limit = 1 << 26
    largest = model.mask(22)
    full = (0xFFFF, 0xFFF)

    def single(reference, difference):
        if difference >= model.AHEAD_LIMIT_NS:
            recip = largest
        elif difference >= limit:
            recip = rng.randint(0x100, 0x3F00)
        else:
            recip = min(max((rng.randint(0x1000, 0xF000) << 24) // difference, 1), largest)
        return (reference, [difference], recip, full)

    # Borrows that stop at the block edges of the subtraction, and one that runs through bits 19 to 22
    pairs = [(0x080000, 0x380000), (0x1_2308_0000, 0x380000)]
    for edge in (8, 16, 26, 32):
        below = (1 << edge) - 1
        pairs += [(below, 1), ((1 << edge) + 5, below), ((7 << edge) | below, (1 << edge) + 1)]

    # The saturation and the reference-ahead limits, and both sides of the 256 s wrap
    for difference in (limit - 1, limit, limit + 1):
        pairs += [(12_345, difference), (model.WRAP_NS - 10, difference)]
    for early in (1, 999_999_999, 1_000_000_000, 1_000_000_001):
        pairs.append((5_000_000_000, model.WRAP_NS - early))
    pairs += [(model.WRAP_NS - 100, 300), (model.WRAP_NS - 1_000_000, 9_000_000)]

    # Pairs across the wrap, half of them with long carries through bits 16 to 25
    for index in range(64):
        difference = rng.randrange(1 << 10, limit)
        if index % 2:
            middle = 0
            for bit in range(10):
                middle |= (rng.random() < (0.125 if index % 4 == 1 else 0.875)) << bit
            difference = (middle << 16) | (difference & 0xFFFF) or 1 << 10
        pairs.append((model.WRAP_NS - rng.randint(1, difference), difference))
    runs = [single(reference, difference) for reference, difference in pairs]

    # Runs of short differences at the largest reciprocal, and of long ones that often carry into bit 26
    for _ in range(8):
        runs.append((rng.randrange(model.WRAP_NS), [rng.randrange(64, 1 << 14) for _ in range(8)], largest, full))
    for _ in range(16):
        bits = rng.randint(14, 25)
        recip = (0x1400 << 24) >> (bits + 1)
        runs.append((rng.randrange(model.WRAP_NS), [rng.randrange(1 << bits, 2 << bits) for _ in range(6)], recip,
                     full))

    # Runs between any two times, which drain fully or not at all, and runs of packets that come before
    # their references, mostly by less than the 1 s that drains nothing. Both start from half-full fills.
    for _ in range(16):
        differences = [rng.randrange(1, model.WRAP_NS) for _ in range(16)]
        runs.append((rng.randrange(model.WRAP_NS), differences, 0x10, (0x8000, 0x800)))
    for _ in range(8):
        differences = [model.WRAP_NS - rng.randint(1, 1_250_000_000) for _ in range(12)]
        runs.append((rng.randrange(model.WRAP_NS), differences, 0x400, (0x8000, 0x800)))
    return runs


# pixel formats and picture checks

def frame_packets(scenario, flow, lines, groups, samples_of, marker_last=True):
    """Packets of one frame: line 0 alone, line 1 across two packets, lines 2 and 3 in one packet."""
    code = flow.format if flow.format in model.FORMATS else 0
    group_bytes = GROUP_BYTES[code]

    def segment(line, part_groups, field_bit=0, partial=0):
        filler = random.Random(line * 7 + 1)
        data = pack_groups(code, samples_of(line, part_groups)) + bytes(
            filler.getrandbits(8) for _ in range(partial))
        return data, (len(data), field_bit, line)

    packets = []
    first, first_header = segment(lines[0], groups, partial=group_bytes - 1 if group_bytes > 1 else 0)
    packets.append(([first_header], first, 0))
    second, second_header = segment(lines[1], groups)
    packets.append(([second_header], second, 0))
    third, third_header = segment(lines[1], groups // 2)
    fourth, fourth_header = segment(lines[2], groups, field_bit=1)
    fifth, fifth_header = segment(lines[3], groups, field_bit=1)
    packets.append(([third_header, fourth_header, fifth_header], third + fourth + fifth, 1 if marker_last else 0))
    return packets


def send_frame(scenario, flow, lines, groups, samples_of, gap=40, marker_last=True):
    for headers, payload, marker in frame_packets(scenario, flow, lines, groups, samples_of, marker_last):
        spaced(scenario, scenario.video(flow, payload=payload, segments=headers, marker=marker), gap=gap)
    flow.timestamp += 1


def run_formats(scenario):
    rng = scenario.rng
    flows = [Flow(50 + code, ip_address(239, 30, 0, code + 1), 31_000 + 2 * code, format_code=code, check=1,
                  trs_ns=1_000) for code in range(7)]
    place_flows(flows)
    begin(scenario, flows)
    scenario.read_parameters()

    def code_of(flow):
        return flow.format if flow.format in model.FORMATS else 0

    def legal(flow):
        return lambda line, groups: legal_samples(rng, code_of(flow), groups)

    def fixed(flow, seed):
        return lambda line, groups: legal_samples(random.Random(seed * 1000 + line), code_of(flow), groups)

    def dark(flow):
        bits = SAMPLE_BITS[code_of(flow)]

        def samples(line, groups):
            return legal_samples(rng, code_of(flow), groups, low=(0x10 >> (12 - bits)) + 1,
                                 high=0x100 >> (12 - bits))
        return samples

    def faulty(flow):
        bits = SAMPLE_BITS[code_of(flow)]

        def samples(line, groups):
            values = legal_samples(rng, code_of(flow), groups)
            if line % 2:
                values[1] = (1 << bits) - 1
            else:
                values[0] = 0
            return values
        return samples

    for flow in flows:
        code = flow.format
        groups = {0: 8, 1: 6, 2: 5, 3: 10, 4: 2, 5: 3, 6: 4}[code]
        scenario.label("format %d: lines, fields, freeze, black and range" % code)
        send_frame(scenario, flow, [0, 1, 2, 3], groups, legal(flow))
        send_frame(scenario, flow, [4, 5, 6, 7], groups, fixed(flow, 1))
        send_frame(scenario, flow, [4, 5, 6, 7], groups, fixed(flow, 1))
        send_frame(scenario, flow, [8, 9, 10, 11], groups, dark(flow))
        send_frame(scenario, flow, [12, 13, 14, 15], groups, faulty(flow))
        send_frame(scenario, flow, [16, 17, 18, 19], groups, legal(flow), marker_last=False)
        scenario.check_flow_state(flow.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))
        payload = pack_groups(code_of(flow), legal_samples(rng, code_of(flow), groups))
        spaced(scenario, scenario.video(flow, payload=payload, segments=[(len(payload), 0, 19)], marker=1))

    scenario.label("black level and range limits changed")
    scenario.write(model.REG_BLACK_LEVEL, 0x0000_0F00)
    scenario.write(model.REG_RANGE_LIMITS, 0x0800_0400)
    for flow in flows[:6]:
        send_frame(scenario, flow, [20, 21, 22, 23], 4, legal(flow))
    scenario.write(model.REG_BLACK_LEVEL, 0x0000_0110)
    scenario.write(model.REG_RANGE_LIMITS, 0x0FEF_0010)

    # A, B, A and A, A at one descriptor every three cycles, with one-word and long packets, starting in each
    # cycle of the slot frame so that the write-back queue is met at every depth.
    scenario.label("picture state chaining between packets of one flow")
    first, second, third = flows[1], flows[0], flows[2]
    for groups in (6, 120):
        for phase in range(3):
            for sequence in ((first, second, first), (first, first), (first, second, first, first),
                             (second, first, third, first)):
                scenario.to_core()
                scenario.idle(200 + phase)
                for index, flow in enumerate(sequence):
                    last = index == len(sequence) - 1 or all(other is not flow for other in sequence[index + 1:])
                    payload = pack_groups(flow.format, legal_samples(rng, flow.format,
                                                                      groups if flow is first else 8))
                    packet = scenario.video(flow, payload=payload, segments=[(len(payload), 0, 30)],
                                            marker=1 if last else 0)
                    scenario.send(packet)
                for flow in set(sequence):
                    flow.timestamp += 1
        scenario.check_flow_state(first.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))
        scenario.check_flow_state(second.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))

    # A 45-beat packet of three segments and a marker, with a MAC error on its last beat.
    scenario.label("MAC error on a long multi-segment packet")
    flow = flows[2]
    spaced(scenario, scenario.video(flow, payload=pack_groups(2, legal_samples(rng, 2, 10)),
                                    segments=[(60, 0, 40)]))
    segments = [(450, 0, 40), (450, 0, 41), (450, 1, 42)]
    payload = pack_groups(2, legal_samples(rng, 2, 225))
    packet = scenario.video(flow, payload=payload, segments=segments, marker=1, error=True)
    assert packet.beats == 45
    spaced(scenario, packet)
    scenario.check_flow_state(flow.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))
    spaced(scenario, scenario.video(flow, payload=pack_groups(2, legal_samples(rng, 2, 10)),
                                    segments=[(60, 0, 40)], marker=1))

    # Each line is one step of the lanes and a frame of its own, so that every line reports its range.
    scenario.label("smallest and largest values at every pair of lanes in a group of four")
    for flow in (flows[0], flows[3], flows[4]):
        for index, samples in enumerate(extreme_lines(flow.format)):
            payload = pack_groups(flow.format, samples)
            spaced(scenario, scenario.video(flow, payload=payload, segments=[(len(payload), 0, 200 + index)],
                                            marker=1))
            flow.timestamp += 1

    # A packet that continues its flow's line starts inside the line's last CRC block. A piece that fits the
    # block's padding takes the running register back by the padding, and a longer one forward.
    scenario.label("lines continued by pieces shorter and longer than the padding of their CRC block")
    for flow in (flows[0], flows[3]):
        group_bytes = GROUP_BYTES[flow.format]
        for line in range(300, 308):
            padding = 0
            for piece in range(9):
                if padding >= group_bytes and rng.random() < 0.6:
                    groups = rng.randint(1, padding // group_bytes)
                else:
                    groups = padding // group_bytes + rng.randint(1, 4)
                padding = (padding - groups * group_bytes) % 32
                payload = pack_groups(flow.format, legal_samples(rng, flow.format, groups))
                spaced(scenario, scenario.video(flow, payload=payload, segments=[(len(payload), 0, line)],
                                                marker=1 if piece == 8 else 0))
            flow.timestamp += 1

    # Pieces sent back to back chain, so the next piece meets a running register that still holds the padding.
    # Two longer pieces in a row leave a padding of 17 bytes or more for the second, and two that fit follow,
    # so that paddings above and below 16 bytes are met in both directions.
    scenario.label("lines continued by chained pieces, two longer than the padding and two that fit")
    for flow in (flows[1], flows[3]):
        group_bytes = GROUP_BYTES[flow.format]
        for line in range(320, 323):
            padding = 0
            for piece in range(10):
                if padding >= group_bytes and piece % 4 >= 2:
                    groups = rng.randint(1, padding // group_bytes)
                else:
                    groups = padding // group_bytes + rng.randint(1, 3)
                padding = (padding - groups * group_bytes) % 32
                payload = pack_groups(flow.format, legal_samples(rng, flow.format, groups))
                scenario.send(scenario.video(flow, payload=payload, segments=[(len(payload), 0, line)],
                                             marker=1 if piece == 9 else 0))
            flow.timestamp += 1

    scenario.label("empty segments that open a line")
    flow = flows[0]
    data = pack_groups(0, legal_samples(rng, 0, 4))
    for segments in ([(0, 0, 500), (len(data), 0, 501)], [(len(data), 0, 502), (0, 0, 503), (len(data), 0, 504)],
                     [(len(data), 0, 505), (0, 0, 506)]):
        payload = data * sum(1 for segment in segments if segment[0])
        spaced(scenario, scenario.video(flow, payload=payload, segments=segments, marker=1))
        flow.timestamp += 1

    # FRAME_SUMMARY holds at most 127 lines, so a longer frame reports the limit.
    scenario.label("a frame of 132 lines, three to a packet")
    flow = flows[1]
    for index in range(44):
        segments = []
        payload = b""
        for part in range(3):
            data = pack_groups(flow.format, legal_samples(rng, flow.format, 2))
            segments.append((len(data), 0, 400 + 3 * index + part))
            payload += data
        spaced(scenario, scenario.video(flow, payload=payload, segments=segments, marker=1 if index == 43 else 0))
    flow.timestamp += 1
    for flow in flows[:2]:
        packet_cost(scenario, flow)
    end(scenario, flows)


def extreme_lines(format_code):
    """Raw samples of lines, in format 0, 3 or 4, whose last lane step exposes a wrong pick among four lanes.

    In every line and component one group of lanes holds a value below the range limit and the next smallest
    value, and the other groups hold their largest value and a next largest one whose bits fill the gaps of
    the largest. A pick of two lanes then hides the range fault or raises a false one. In format 3 the step
    follows ten pixels and holds eleven, and in format 4 it follows 56 pixels and holds twelve, because only
    a part group carried from the word before fills the highest lanes.
    """
    lead, pixels = {0: (0, 12), 3: (10, 11), 4: (56, 12)}[format_code]
    shift = 12 - SAMPLE_BITS[format_code]
    lanes = {}
    for component in range(3):
        if format_code == 0 and component:
            lanes[component] = [lane for lane in range(pixels) if lane % 2 == component - 1]
        else:
            lanes[component] = list(range(pixels))
    groups = range(0, pixels, 4)
    pairs = {component: {group: [(first, second) for first in lanes[component] for second in lanes[component]
                                 if first != second and first // 4 == second // 4 == group // 4]
                         for group in groups}
             for component in range(3)}
    lows = {component: [(group, pair) for group in groups for pair in pairs[component][group]]
            for component in range(3)}
    highs = {component: {group: 0 for group in groups} for component in range(3)}

    lines = []
    for index in range(max(len(jobs) for jobs in lows.values())):
        values = [[0x800] * pixels for _ in range(3)]
        for component in range(3):
            low_group = None
            if index < len(lows[component]):
                low_group, (outlier, second) = lows[component][index]
                values[component][outlier] = 0x000
                values[component][second] = 0x100
            for group in groups:
                choices = pairs[component][group]
                if group == low_group or not choices:
                    continue
                largest, next_largest = choices[highs[component][group] % len(choices)]
                highs[component][group] += 1
                for lane in lanes[component]:
                    if lane // 4 == group // 4:
                        values[component][lane] = 0x200
                values[component][largest] = 0x800
                values[component][next_largest] = 0x7F0

        step = []
        if format_code == 0:
            for pixel in range(0, pixels, 2):
                step += [values[1][pixel], values[0][pixel], values[2][pixel + 1], values[0][pixel + 1]]
        else:
            for pixel in range(pixels):
                step += [values[0][pixel], values[1][pixel], values[2][pixel]]
        lines.append([sample >> shift for sample in [0x200] * (3 * lead) + step])
    return lines


# parser, packet status and descriptor spacing

def run_parser(scenario):
    rng = scenario.rng
    flows = make_flows(rng, 6, format_code=0, check=1, trs_ns=2_000)
    plain = distinct_flow(61, 60, flows, format_code=0, check=0, trs_ns=2_000)
    begin(scenario, flows + [plain])
    flow = flows[0]

    scenario.label("headers cut at every byte of the SRD headers")
    for tagged in (False, True):
        for count in (1, 2, 3):
            length = header_length(count, tagged)
            for cut in range(57, length):
                segments = [(8, 0, 2)] * count
                data = scenario.builder.video(flow.dst_ip, flow.dst_port, flow.sequence, flow.timestamp,
                                              flow.ssrc, segments, bytes(24), tagged=tagged)
                if cut > 64:
                    flow.sequence += 1
                spaced(scenario, Packet(data[:cut], ptp=None), gap=30)

    scenario.label("runts, not RTP, malformed segments and MAC errors")
    for length in (1, 31, 32, 33, 63, 64):
        spaced(scenario, Packet(bytes(rng.getrandbits(8) for _ in range(length)), ptp=None, error=length == 33))
    for options in ({"ethertype": 0x86DD}, {"tagged": True, "inner_ethertype": 0x86DD}, {"ip_first": 0x46},
                    {"protocol": 6}, {"version": 1}, {"version": 3}):
        spaced(scenario, scenario.video(flow, sequence=flow.sequence, **options), gap=30)
    payload = one_line_payload(scenario, flow, 6)
    spaced(scenario, scenario.video(flow, payload=payload, segments=[(8, 0, 3), (8, 0, 4), (8, 0, 5)],
                                    continue_last=True))
    spaced(scenario, scenario.video(flow, payload=payload, segments=[(len(payload) + 1, 0, 3)]))
    spaced(scenario, scenario.video(flow, payload=payload, segments=[(20, 0, 3), (len(payload) - 19, 0, 4)]))
    spaced(scenario, scenario.video(flow, payload=payload, segments=[(len(payload), 0, 3)], error=True))
    spaced(scenario, scenario.video(flow, payload=payload, segments=[(len(payload) + 4, 0, 3)], error=True))
    spaced(scenario, scenario.video(flow, payload=payload, segments=[(len(payload), 0, 3)], marker=1))
    unknown = Flow(99, ip_address(239, 99, 0, 1), 40_000)
    for _ in range(2):
        spaced(scenario, scenario.video(unknown), gap=30)

    # A late packet is counted once: as bad if it turns out bad, otherwise as late.
    scenario.label("late packets that are also malformed, oversize or have a MAC error")
    late_flow = flows[1]
    number = late_flow.sequence
    spaced(scenario, scenario.video(late_flow, payload=payload, segments=[(len(payload), 0, 3)], marker=1))
    big = pack_groups(0, legal_samples(rng, 0, 65 * 8))
    for options in ({"segments": [(len(payload) + 1, 0, 3)]}, {"error": True},
                    {"payload": big, "segments": [(len(big), 0, 3)]}, {}):
        options.setdefault("payload", payload)
        options.setdefault("segments", [(len(payload), 0, 3)])
        spaced(scenario, scenario.video(late_flow, sequence=number, marker=1, **options), gap=100)

    # Flows whose pictures are not checked, and unknown flows, are never counted late and never reported.
    for _ in range(2):
        spaced(scenario, scenario.video(plain, payload=payload, segments=[(len(payload), 0, 3)]), gap=30)
    for other in (plain, unknown):
        for options in ({}, {"segments": [(len(payload) + 1, 0, 3)]}, {"error": True}):
            options.setdefault("segments", [(len(payload), 0, 3)])
            spaced(scenario, scenario.video(other, payload=payload, sequence=other.sequence - 2, **options), gap=30)
    scenario.check_counters()

    # A four-beat packet is judged from its header and its last beat alone, before a payload count exists.
    scenario.label("four-beat packets whose segments end at the payload's end or one byte past it")
    for tagged in (False, True):
        for count in (1, 2, 3):
            length = header_length(count, tagged)
            for payload_bytes in (97 - length, 112 - length, 128 - length):
                for extra in (0, 1):
                    total = payload_bytes + extra
                    segments = [(total // count + (1 if part < total % count else 0), 0, 8 + part)
                                for part in range(count)]
                    payload = bytes(rng.getrandbits(8) for _ in range(payload_bytes))
                    packet = scenario.video(flow, payload=payload, segments=segments, tagged=tagged, marker=1)
                    assert packet.beats == 4
                    spaced(scenario, packet, gap=30)
                    flow.timestamp += 1
    scenario.check_counters(["MALFORMED", "PACKETS_UNPACKED"])

    scenario.label("payloads of 64, 65 and 280 words")
    second = flows[1]
    for words, error in ((64, False), (65, False), (280, False), (64, True), (65, True), (64, False)):
        size = 32 * words
        payload = pack_groups(0, legal_samples(rng, 0, size // 4))
        segments = [(size // 2, 0, 5), (size - size // 2, 0, 6)]
        spaced(scenario, scenario.video(second, payload=payload, segments=segments, marker=1, error=error),
               gap=150)
        second.timestamp += 1

    # The payload count stops at 16,383 bytes, which only an oversize packet passes.
    scenario.label("packets of 530 beats, one of them malformed")
    for extra in (0, 1):
        size = 16_800
        payload = pack_groups(0, legal_samples(rng, 0, size // 4))
        segments = [(size // 2, 0, 7), (size // 2 + extra, 0, 8)]
        packet = scenario.video(second, payload=payload, segments=segments, marker=1)
        assert packet.beats > 512
        spaced(scenario, packet, gap=150)
        second.timestamp += 1
    scenario.check_counters(["MALFORMED", "OVERSIZE", "PACKETS_UNPACKED"])

    # One idle cycle between packets puts a descriptor in the cycle of the previous packet's end.
    scenario.label("packets one and two idle cycles apart")
    for round_index in range(8):
        scenario.to_core()
        scenario.idle(150)
        for index in range(3):
            flow = flows[2 + (round_index + index) % 4]
            count, tagged = (1, False) if index == 0 else (2, round_index % 2 == 1)
            groups = 16 + 8 * ((round_index + index) % 3)
            segments = [(4 * groups, 0, (flow.line + part) & 0x7FFF) for part in range(count)]
            flow.line = (flow.line + count) & 0x7FFF
            payload = pack_groups(0, legal_samples(rng, 0, groups * count))
            packet = scenario.video(flow, payload=payload, segments=segments, tagged=tagged, marker=1)
            flow.timestamp += 1
            if index > 0:
                scenario.idle(1 + round_index // 4)
            scenario.send(packet)
    for flow in flows[2:6]:
        scenario.check_flow_state(flow.index)

    # One, two and three SRD headers, with and without a tag, in three-beat packets back to back.
    scenario.label("descriptors every three cycles with headers ending in beat 1 and beat 2")
    scenario.to_core()
    scenario.idle(100)
    scenario.open_drop_window()
    shapes = [(1, False), (2, False), (1, True), (3, False), (2, True), (3, True)]
    for index in range(72):
        flow = flows[2 + index % 4]
        count, tagged = shapes[index % len(shapes)]
        room = 96 - header_length(count, tagged)
        groups = room // 4 // count
        segments = [(4 * groups, 0, (flow.line + part) & 0x7FFF) for part in range(count)]
        flow.line = (flow.line + count) & 0x7FFF
        payload = pack_groups(0, legal_samples(rng, 0, groups * count))
        packet = scenario.video(flow, payload=payload, segments=segments, tagged=tagged, marker=1)
        if index % 8 == 7:
            flow.timestamp += 1
        assert packet.beats == 3
        scenario.send_in_window(packet)
    pictures = scenario.close_drop_window()
    scenario.label("checking counters and flow state")
    scenario.check_window_counters(("PACKETS_UNPACKED", "FRAMES_CHECKED"), unknown=("LINES_CHECKED",))
    for flow in flows:
        scenario.check_flow_state(flow.index, regions=(model.REGION_TIMING, model.REGION_SEQUENCE))
        if flow.index in pictures:
            scenario.check_picture_candidates(flow.index, pictures[flow.index])
        else:
            scenario.check_flow_state(flow.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))
    scenario.alarm_check()


# reorder holds

def single_frame(scenario, flow, number, **options):
    """A packet that is a whole frame of one line, so its FRAME_SUMMARY names it."""
    payload = one_line_payload(scenario, flow, 8)
    packet = scenario.video(flow, payload=payload, segments=[(len(payload), 0, number & 0x7FFF)],
                            sequence=number, timestamp=number, marker=1, **options)
    return packet


def run_reorder(scenario):
    rng = scenario.rng
    held = make_flows(rng, 3, format_code=0, check=1, trs_ns=1_000)
    fillers = make_flows(rng, 2, first_index=10, format_code=0, check=0, trs_ns=1_000)
    flows = held + fillers
    taken = {(flow.way, flow.row) for flow in flows}
    assert len(taken) == len(flows)
    unformatted = distinct_flow(13, 12, flows, format_code=6, check=1, trs_ns=1_000)
    flows.append(unformatted)
    begin(scenario, flows)
    main, other, third = held
    filler = fillers[0]

    def send(flow, number, **options):
        spaced(scenario, single_frame(scenario, flow, number, **options), gap=60)

    def fill(count):
        for _ in range(count):
            spaced(scenario, scenario.video(filler), gap=60)

    scenario.label("loss: the hold ends after eight further arrivals")
    base = 100
    send(main, base)
    send(main, base + 2)
    fill(7)
    send(main, base + 3)
    send(main, base + 4)
    send(main, base + 1)

    # Blocks start 3,000 numbers apart, so each opens with a restart and no hold.
    scenario.label("delay by one and by several positions")
    base = 3_000
    send(main, base)
    send(main, base + 2)
    send(main, base + 1)
    send(main, base + 3)
    send(main, base + 5)
    send(main, base + 6)
    send(main, base + 7)
    send(main, base + 4)
    send(main, base + 8)

    scenario.label("duplicates")
    send(main, base + 8)
    send(main, base + 7)
    send(main, base + 9)

    scenario.label("the pool near full ends a hold")
    base = 6_000
    send(main, base)
    for number in range(base + 2, base + 8):
        send(main, number)
    send(main, base + 1)
    send(main, base + 8)

    scenario.label("a second gap behind the first")
    base = 9_000
    send(main, base)
    send(main, base + 2)
    send(main, base + 4)
    send(main, base + 1)
    fill(2)
    send(main, base + 3)
    send(main, base + 5)

    scenario.label("two flows held, a third released at once")
    send(other, 500)
    send(third, 600)
    send(main, 12_000)
    send(other, 502)
    send(third, 602)
    send(main, 12_002)
    send(main, 12_001)
    send(other, 501)
    send(third, 601)
    send(main, 12_003)

    scenario.label("a restart ends a hold")
    send(main, 15_000)
    send(main, 15_002)
    send(main, 15_003)
    send(main, 18_000)
    send(main, 18_001)

    scenario.label("a malformed packet fills the gap")
    send(main, 21_000)
    send(main, 21_002)
    payload = one_line_payload(scenario, main, 8)
    spaced(scenario, scenario.video(main, payload=payload, segments=[(len(payload) + 8, 0, 1)], sequence=21_001,
                                    marker=1), gap=60)
    send(main, 21_003)

    scenario.label("a duplicate of a waiting packet is late")
    base = 40_000
    send(main, base)
    send(main, base + 2)
    send(main, base + 2)
    send(main, base + 1)
    send(main, base + 3)

    # Without the clear, the eighth arrival after the start would end the hold before the second fill.
    scenario.label("a fill that leaves packets waiting clears the arrival count")
    base = 43_000
    send(main, base)
    send(main, base + 2)
    send(main, base + 4)
    fill(5)
    send(main, base + 1)
    fill(7)
    send(main, base + 3)
    send(main, base + 5)

    # HOLD_LOST is read after each of the far packets, because a later restart would end the hold alike.
    scenario.label("a packet D or more above the gap ends the hold")
    base = 46_000
    send(main, base)
    send(main, base + 2)
    send(main, base + 1 + 1_023)
    scenario.read(model.COUNTER_ADDRESS["HOLD_LOST"])
    send(main, base + 1 + 1_024)
    scenario.read(model.COUNTER_ADDRESS["HOLD_LOST"])
    send(main, base + 1 + 1_025)

    scenario.label("bad packets start a hold and wait in it")
    base = 49_000
    send(main, base)
    send(main, base + 2, error=True)
    send(main, base + 3)
    send(main, base + 1)
    send(main, base + 4)
    base = 52_000
    send(main, base)
    payload = one_line_payload(scenario, main, 8)
    spaced(scenario, scenario.video(main, payload=payload, segments=[(len(payload) + 8, 0, 1)], sequence=base + 2,
                                    timestamp=base + 2, marker=1), gap=60)
    send(main, base + 1)
    send(main, base + 3)

    # The fill restarts the sequence at its number, so the next packet starts a hold for the two numbers that the
    # new source skipped, which ends with HOLD_LOSS, first number base + 2, count 2. PACKETS_UNPACKED is read
    # while that hold waits.
    scenario.label("a new SSRC on the expected number fills the gap and restarts the sequence at its number")
    base = 53_500
    send(main, base)
    send(main, base + 2)
    send(main, base + 3)
    main.ssrc ^= 0x0404
    send(main, base + 1)
    lost = scenario.model.counters["HOLD_LOST"]
    send(main, base + 4)
    scenario.read(model.COUNTER_ADDRESS["PACKETS_UNPACKED"])
    fill(8)
    scenario.read(model.COUNTER_ADDRESS["HOLD_LOST"])
    assert scenario.model.counters["HOLD_LOST"] == lost + 2
    assert (scenario.model.epoch, model.event_word(model.HOLD_LOSS, main.index, 0, (base + 2) | (2 << 32))) \
        in scenario.model.events
    scenario.check_flow_state(main.index, regions=(model.REGION_SEQUENCE,))

    # The expected number fills the gap even with a new SSRC; a new SSRC above the gap ends the hold.
    scenario.label("SSRC changes on a held flow")
    base = 55_000
    send(main, base)
    send(main, base + 2)
    main.ssrc ^= 0x0101
    send(main, base + 1)
    send(main, base + 3)
    base = 58_000
    send(main, base)
    send(main, base + 2)
    main.ssrc ^= 0x0202
    send(main, base + 3)
    send(main, base + 4)

    scenario.label("flows whose pictures are not checked are never held")
    for flow in (filler, unformatted):
        number = flow.sequence
        for offset in (0, 2, 1, 3, 3, 0):
            spaced(scenario, scenario.video(flow, sequence=number + offset), gap=60)
        payload = one_line_payload(scenario, flow, 8)
        spaced(scenario, scenario.video(flow, payload=payload, segments=[(len(payload) + 8, 0, 1)],
                                        sequence=number + 1), gap=60)
        flow.sequence = number + 4

    # The fill releases the waiting packets one step at a time, and the packet right behind it is judged
    # against the gap that those steps leave.
    scenario.label("a packet right behind a fill meets the gap that the fill moved")
    for base, waiting, behind in ((61_000, (2, 4), 3), (64_000, (2, 5), 3), (67_000, (2, 4), 1_026)):
        send(main, base)
        for offset in waiting:
            send(main, base + offset)
        scenario.to_core()
        scenario.idle(60)
        scenario.send(single_frame(scenario, main, base + 1))
        scenario.send(single_frame(scenario, main, base + behind))
        for offset in range(2, max(waiting) + 2):
            if offset not in waiting and offset != behind:
                send(main, base + offset)
    fill(8)

    # A descriptor that hits no flow is an arrival, so five of them and three filler packets end the hold.
    scenario.label("descriptors that hit no flow count as arrivals for a hold")
    base = 73_000
    send(main, base)
    send(main, base + 2)
    for index in range(7):
        if index % 2:
            fill(1)
        else:
            stranger = scenario.builder.video(ip_address(239, 99, 0, 1), 30_000, 500 + index, 7, 0x1234,
                                              [(16, 0, 0)], pack_groups(0, legal_samples(rng, 0, 4)))
            spaced(scenario, Packet(stranger, ptp=None), gap=60)
    scenario.read(model.COUNTER_ADDRESS["HOLD_LOST"])
    stranger = scenario.builder.video(ip_address(239, 99, 0, 1), 30_000, 510, 7, 0x1234,
                                      [(16, 0, 0)], pack_groups(0, legal_samples(rng, 0, 4)))
    spaced(scenario, Packet(stranger, ptp=None), gap=60)
    scenario.read(model.COUNTER_ADDRESS["HOLD_LOST"])
    send(main, base + 3)

    # The last take leaves three slots free and ends both holds, whose events may interleave.
    scenario.label("the pool near full ends every hold")
    send(other, 5_000)
    send(other, 5_002)
    send(other, 5_003)
    send(third, 6_000)
    send(third, 6_002)
    send(other, 5_004)
    fill(1)
    send(other, 5_001)
    send(other, 5_005)
    send(third, 6_003)
    end(scenario, flows)

    # Holds at one descriptor every three cycles: slots freed in flight make the outcome depend on timing.
    scenario.core_reset()
    scenario.flush_discard()
    epoch = scenario.model.epoch
    scenario.mode(epoch, model.SOURCE_PICTURE, MODE_ORDERED)
    scenario.mode(epoch, model.SOURCE_REORDER, MODE_ANY)
    scenario.label("holds at the highest descriptor rate with the pool near full")
    scenario.to_core()
    scenario.idle(50)
    base = 30_000
    order = []
    for block in range(6):
        numbers = [base + 1, base + 3, base + 4, base + 2, base + 6, base + 5, base + 7, base + 8]
        if block % 2:
            numbers = [base + 2, base + 3, base + 4, base + 5, base + 6, base + 1, base + 7, base + 8]
        order += numbers
        base += 8
    for index, number in enumerate(order):
        scenario.send(single_frame(scenario, main, number))
        if index % 4 == 3:
            scenario.send(scenario.video(filler))
    scenario.to_reg()
    for name in ("PACKETS", "RUNTS", "NOT_RTP", "UNKNOWN_FLOW", "MALFORMED", "OVERSIZE", "DESCRIPTORS"):
        scenario.read(model.COUNTER_ADDRESS[name])
    scenario.check_flow_state(main.index, regions=(model.REGION_TIMING, model.REGION_SEQUENCE))
    scenario.alarm_check()


# stream pauses, bank conflicts and a full pool

def run_stream(scenario):
    rng = scenario.rng
    flows = make_flows(rng, 3, format_code=1, check=1, trs_ns=20_000)
    plain = distinct_flow(71, 70, flows, format_code=1, check=0, trs_ns=20_000)
    steady = distinct_flow(72, 72, flows + [plain], format_code=3, check=1, trs_ns=20_000)
    rated = []
    for code in (0, 1):
        rated.append(distinct_flow(73 + code, 73 + code, flows + [plain, steady] + rated, format_code=code, check=1,
                                   trs_ns=20_000))
    begin(scenario, flows + [plain, steady] + rated)
    first, second, short = flows

    def long_packet(flow, words=46, marker=0, line_step=1):
        size = 32 * words
        groups = size // 5
        payload = pack_groups(1, legal_samples(rng, 1, groups))
        payload += bytes(rng.getrandbits(8) for _ in range(size - len(payload)))
        segments = [(len(payload), 0, flow.line)]
        flow.line = (flow.line + line_step) & 0x7FFF
        packet = scenario.video(flow, payload=payload, segments=segments, marker=marker)
        if marker:
            flow.timestamp += 1
        return packet

    scenario.label("rx_tvalid pauses of 1 to 20 cycles inside long packets")
    for index in range(20):
        flow = (first, second)[index % 2]
        packet = long_packet(flow, words=46, marker=1 if index % 5 == 4 else 0, line_step=index % 2)
        beats = packet.beats
        pauses = {}
        for _ in range(4):
            pauses[rng.randint(1, beats - 1)] = rng.randint(1, 20)
        pauses[beats - 1] = 1 + index
        spaced(scenario, packet, gap=80, pauses=pauses)

    scenario.label("sustained full beats, bank reads meeting writes")
    scenario.to_core()
    scenario.idle(300)
    for index in range(6):
        flow = (first, second)[index % 2]
        scenario.send(long_packet(flow, words=46, marker=1 if index >= 4 else 0))
    scenario.to_core()
    scenario.idle(300)
    for index in range(6):
        scenario.send(long_packet(first, words=46, marker=1 if index == 5 else 0, line_step=0))
    scenario.check_flow_state(first.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))
    scenario.check_flow_state(second.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))

    # A word of 8-bit 4:4:4 holds fewer pixels than there are lanes, so the checks take full-size packets
    # as fast as they arrive, and no payload may be dropped.
    scenario.label("400 full-size packets back to back, two to a frame")
    scenario.to_core()
    scenario.idle(300)
    for index in range(400):
        payload = pack_groups(3, legal_samples(rng, 3, 490)) + bytes(2)
        marker = index % 2
        scenario.send(scenario.video(steady, payload=payload, segments=[(len(payload), 0, index)], marker=marker))
        steady.timestamp += marker
    scenario.check_flow_state(steady.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))

    # The first packet of each pair is freed when it is classified, long before its last beat, and the packet
    # right behind it can take the same slot while the first one's last words are still on their way.
    scenario.label("a long packet freed before its end, and a long packet right behind it")
    for index in range(4):
        scenario.to_core()
        scenario.idle(300)
        if index % 2:
            freed = long_packet(plain, words=40)
        else:
            payload = pack_groups(1, legal_samples(rng, 1, 200))
            freed = scenario.video(first, payload=payload, segments=[(len(payload), 0, 7)],
                                   sequence=first.sequence - 3 - index)
        size = 32 * (44 - index)
        payload = pack_groups(1, legal_samples(rng, 1, size // 5))
        segments = [(len(payload) // 2, 0, second.line), (len(payload) - len(payload) // 2, 0, second.line + 1)]
        second.line += 2
        scenario.send(freed)
        scenario.send(scenario.video(second, payload=payload, segments=segments, marker=1))
        second.timestamp += 1

    # The 64-word packet takes at least 64 cycles to unpack, and the packets behind it wait in their slots.
    # Dropped payloads are counted once, in NO_SLOT, whether late, malformed or ahead; an ahead one starts
    # no hold, and one of a flow whose pictures are not checked is not reported.
    scenario.label("no reorder slot free")
    scenario.to_core()
    scenario.idle(300)
    scenario.send(long_packet(first, words=64, marker=1))
    for index in range(16):
        payload = pack_groups(1, legal_samples(rng, 1, 6))
        segments = [(len(payload), 0, index)]
        options = {}
        if index == 9:
            options["sequence"] = short.sequence - 6
        elif index == 11:
            segments = [(len(payload) + 2, 0, index)]
        elif index == 13:
            short.sequence += 4
        flow = plain if index == 15 else short
        packet = scenario.video(flow, payload=payload, segments=segments, marker=1, **options)
        scenario.send(packet, no_slot=index >= 7)
    spaced(scenario, scenario.video(short, payload=pack_groups(1, legal_samples(rng, 1, 6)),
                                    segments=[(30, 0, 40)], marker=1), gap=300)
    for flow in rated:
        unpacker_rate(scenario, flow)
    frame_end_phases(scenario, steady, 400)

    # A payload dropped inside a frame of two packets changes the frame's picture events, so the load has an
    # epoch of its own in which those events are only kept in order, and the drops are counted.
    scenario.core_reset()
    scenario.flush_discard()
    scenario.mode(scenario.model.epoch, model.SOURCE_PICTURE, MODE_ORDERED)
    port_load(scenario, rated[0])
    end(scenario, flows, skip=model.COUNTER_NAMES)


# frame ends at and above the rate that the unpacker sustains

FULL_SIZE_WORDS = 46


def full_size_payload(rng):
    """46 words of 8-bit 4:4:4, whose words each fit the lanes, ending in a part group."""
    payload = pack_groups(3, legal_samples(rng, 3, (32 * FULL_SIZE_WORDS) // 3))
    return payload + bytes(32 * FULL_SIZE_WORDS - len(payload))


def frame_end_phases(scenario, flow, first_line):
    """Full-size packets of one flow back to back, with frame ends at the rate and above it.

    Ends with the counters read as after a drop window, so the run must not read them again.
    """
    rng = scenario.rng

    def full_size(line, marker):
        payload = full_size_payload(rng)
        packet = scenario.video(flow, payload=payload, segments=[(len(payload), 0, line & 0x7FFF)], marker=marker)
        flow.timestamp += marker
        assert packet.beats == FULL_SIZE_WORDS + 2
        return packet

    # At the rate in bursts: four frame ends, then four packets inside a frame, and no payload dropped
    scenario.to_core()
    scenario.label("frame ends: 200 full-size packets back to back, four frame ends and four packets inside a frame in turn")
    scenario.idle(300)
    for index in range(200):
        scenario.send(full_size(first_line + index, 1 if index % 8 < 4 else 0))
    scenario.to_core()
    scenario.idle(1000)
    scenario.check_flow_state(flow.index, regions=(model.REGION_PICTURE_A, model.REGION_PICTURE_B))

    # Above the rate every packet ends a frame. Each is a frame of one line, so a payload dropped for want of a
    # slot changes no other packet's results.
    scenario.to_core()
    scenario.label("frame ends: 250 full-size packets back to back, each a frame of its own")
    scenario.idle(300)
    scenario.open_drop_window()
    for index in range(250):
        scenario.send_in_window(full_size(first_line + 200 + index, 1))
    scenario.idle(1000)
    pictures = scenario.close_drop_window()
    scenario.core.append("D 1")
    scenario.check_window_counters(("PACKETS_UNPACKED", "LINES_CHECKED", "FRAMES_CHECKED"))
    scenario.check_flow_state(flow.index, regions=(model.REGION_TIMING, model.REGION_SEQUENCE))
    scenario.check_picture_candidates(flow.index, pictures[flow.index])


# rate of the checks at the delivered lanes

# The checks take one pixel a cycle in each lane wherever a word holds at least as many pixels as there are lanes,
# which 8-bit and 10-bit 4:2:2 do at 12 lanes. Seven full-size packets of one line back to back are measured from
# the first packet's last beat, the earliest that its words can be unpacked, to the FRAME_SUMMARY that the last one
# closes. The testbench allows the pixels over the lanes, or the arrival of the last packet and its words where
# that is longer, and this allowance on top. The pipeline from a packet's last beat to its first pixel and from the
# last pixel to FRAME_SUMMARY, with the frame end's own cycles, takes 24 cycles in the 16-lane build, where the
# arrival sets the pace. Two cycles a packet are added for its start on the slot grid and for a read that meets a
# write on its bank.
RATE_PACKETS = 7
RATE_ALLOWANCE_CYCLES = 24 + 2 * RATE_PACKETS


def unpacker_rate(scenario, flow):
    rng = scenario.rng
    code = flow.format
    groups = (32 * FULL_SIZE_WORDS) // GROUP_BYTES[code]
    pixels = RATE_PACKETS * groups * GROUP_SAMPLES[code] // (2 if model.FORMATS[code][3] else 3)
    scenario.to_core()
    scenario.label("unpacker rate: %d packets of format %d back to back, %d pixels of one line"
                   % (RATE_PACKETS, code, pixels))
    scenario.idle(300)
    arrival = (RATE_PACKETS - 1) * (FULL_SIZE_WORDS + 2) + FULL_SIZE_WORDS
    scenario.core.append("U %d %d %d" % (pixels, arrival, RATE_ALLOWANCE_CYCLES))
    for index in range(RATE_PACKETS):
        payload = pack_groups(code, legal_samples(rng, code, groups))
        payload += bytes(32 * FULL_SIZE_WORDS - len(payload))
        marker = 1 if index == RATE_PACKETS - 1 else 0
        packet = scenario.video(flow, payload=payload, segments=[(len(payload), 0, flow.line)], marker=marker)
        assert packet.beats == FULL_SIZE_WORDS + 2
        scenario.send(packet)
    flow.line += 1
    flow.timestamp += 1
    scenario.idle(1000)
    scenario.core.append("V")


# cost of a full-size packet in steady state

# Two frames of one flow, of 4 and then of 12 full-size packets back to back, each packet one segment of its own
# line. Each frame is timed from its first packet's last beat to its FRAME_SUMMARY, so the difference holds eight
# packets and neither the pipeline nor the frame end. The testbench takes the limit a packet from its lanes and
# the format, and allows four cycles on the eight for the phase of the slot grid and of the bank reads.
COST_FRAMES = (4, 12)
COST_ALLOWANCE_CYCLES = 4


def packet_cost(scenario, flow):
    rng = scenario.rng
    code = flow.format
    groups = (32 * FULL_SIZE_WORDS) // GROUP_BYTES[code]
    group_pixels = GROUP_SAMPLES[code] // (2 if model.FORMATS[code][3] else 3)
    scenario.to_core()
    scenario.label("packet cost: frames of %d and %d full-size packets of format %d back to back"
                   % (COST_FRAMES + (code,)))
    for frame, count in enumerate(COST_FRAMES):
        scenario.idle(300)
        scenario.core.append("K %d" % frame)
        for index in range(count):
            payload = pack_groups(code, legal_samples(rng, code, groups))
            payload += bytes(32 * FULL_SIZE_WORDS - len(payload))
            marker = 1 if index == count - 1 else 0
            packet = scenario.video(flow, payload=payload, segments=[(len(payload), 0, flow.line)], marker=marker)
            assert packet.beats == FULL_SIZE_WORDS + 2
            flow.line += 1
            scenario.send(packet)
        flow.timestamp += 1
        scenario.idle(1000)
    scenario.core.append("J %d %d %d %d %d %d %d" % (
        code, groups * group_pixels, FULL_SIZE_WORDS, FULL_SIZE_WORDS + 2, group_pixels,
        COST_FRAMES[1] - COST_FRAMES[0], COST_ALLOWANCE_CYCLES))


# A full-size packet of 1,534 bytes takes 1,558 bytes of line time with its FCS, preamble and gap, 62.3 ns at
# 200 Gb/s, so a full port delivers one every 67 core cycles: 48 beats and 19 idle.
PORT_PACKETS = 200
PORT_PACKET_CYCLES = 67


def port_load(scenario, flow):
    """Full-size packets of 8-bit 4:2:2 at the rate of a full 200GbE port, every second ending a frame."""
    rng = scenario.rng
    code = flow.format
    groups = (32 * FULL_SIZE_WORDS) // GROUP_BYTES[code]
    scenario.to_core()
    scenario.label("%d full-size packets of format %d at the rate of a full 200GbE port, every second ending a frame"
                   % (PORT_PACKETS, code))
    scenario.idle(300)
    scenario.open_drop_window()
    for index in range(PORT_PACKETS):
        payload = pack_groups(code, legal_samples(rng, code, groups))
        marker = index % 2
        packet = scenario.video(flow, payload=payload, segments=[(len(payload), 0, flow.line)], marker=marker)
        assert packet.beats == FULL_SIZE_WORDS + 2
        scenario.send_in_window(packet)
        scenario.idle(PORT_PACKET_CYCLES - packet.beats)
        flow.timestamp += marker
        flow.line += 1
    pictures = scenario.close_drop_window()
    scenario.core.append("H 0")
    scenario.check_picture_candidates(flow.index, pictures[flow.index])


# register commits racing descriptors

def race(scenario, flow, packets, offset, commit_words, commit_region, groups, read_first=False):
    """Commit a state word while back-to-back descriptors of its flow pass.

    offset counts core cycles from the first beat of the burst to the flag
    that starts the commit's last word on the register port. Every place of
    the commit among the descriptors is a candidate result.
    """
    rows = flow.index
    scenario.write(model.REG_FLOW_WRITE_MASK, groups)
    for word in range(3):
        scenario.write(model.state_address(commit_region, rows, word), (commit_words >> (32 * word)) & ALL_ONES)

    # both tracks at once from here
    start = scenario.new_flag()
    go = scenario.new_flag()
    done = scenario.new_flag()
    scenario.reg.append("S %d" % start)
    scenario.core.append("W %d" % start)
    scenario.core.append("G 20")
    if offset < 0:
        scenario.core.append("S %d" % go)
        scenario.core.append("G %d" % -offset)
    base = scenario.model.copy()
    beat = 0
    for packet in packets:
        marks = {}
        if 0 <= offset - beat < packet.beats:
            marks[offset - beat] = go
        scenario.emit_packet(packet, mark=marks)
        beat += packet.beats
    if offset >= beat:
        scenario.core.append("S %d" % go)

    if read_first:
        scenario.reg.append("W %d" % go)
        prefixes = []
        state = base.copy()
        prefixes.append(state.copy())
        for packet in packets:
            state.receive(packet)
            prefixes.append(state.copy())
        values = [state_word(instance, commit_region, rows) for instance in prefixes]
        mask = check_mask_of(commit_region, prefixes, rows)
        candidates = list(dict.fromkeys(value & mask for value in values))
        scenario.reg.append("q %04x %d %032x %s" % (model.state_address(commit_region, rows), len(candidates), mask,
                                                   " ".join("%032x" % value for value in candidates)))
        for word in range(3):
            scenario.reg.append("w %04x %08x" % (model.state_address(commit_region, rows, word),
                                                 (commit_words >> (32 * word)) & ALL_ONES))
    else:
        scenario.reg.append("W %d" % go)
    last_word = (commit_words >> 96) & ALL_ONES
    last_address = model.state_address(commit_region, rows, 3)
    scenario.reg.append("w %04x %08x" % (last_address, last_word))
    scenario.reg.append("S %d" % done)
    scenario.core.append("W %d" % done)
    scenario.side = "core"
    scenario.last_beats = packets[-1].beats

    outcomes = []
    for position in range(len(packets) + 1):
        state = base.copy()
        for packet in packets[:position]:
            state.receive(packet)
        state.write(last_address, last_word)
        for packet in packets[position:]:
            state.receive(packet)
        outcomes.append(state)
    for state in outcomes[1:]:
        assert state.events == outcomes[0].events, "a race whose events depend on the commit's place"
    outcomes[0].clock, outcomes[0].spread = scenario.model.clock, scenario.model.spread
    scenario.model = outcomes[0]
    for region in (model.REGION_TIMING, model.REGION_SEQUENCE):
        scenario.check_word(region, rows, outcomes)
    scenario.write(model.REG_FLOW_WRITE_MASK, 0xFF)
    scenario.init_flow(flow, pictures=False)


def run_commit_race(scenario):
    rng = scenario.rng
    flows = make_flows(rng, 2, format_code=0, check=0, trs_ns=3_000, vrx_limit=0xFFF, cmax_limit=0xFF)
    begin(scenario, flows)
    flow = flows[0]

    def burst(count=8):
        return [scenario.video(flow, ptp=None) for _ in range(count)]

    def timed(packets):
        for index, packet in enumerate(packets):
            packet.ptp = model.ptp_value(*divmod(scenario.now_ns + 150 * index, model.SECOND_NS))
        scenario.now_ns += 200 * len(packets)
        return packets

    scenario.label("thresholds and reciprocal committed at every place among the descriptors")
    for offset in range(-24, 30):
        commit = model.TIMING.pack({"trs_recip": model.trs_reciprocal(rng.choice((250, 400, 90_000))),
                                    "vrx_limit": 0xFF0 + (offset & 7), "cmax_limit": 0xF0 + (offset & 7),
                                    "drain_ref": rng.getrandbits(37), "vrx_fill": rng.getrandbits(16)})
        race(scenario, flow, timed(burst()), offset, commit, model.REGION_TIMING, 0x01)

    scenario.label("host read-modify-write of counters and of limits on a live flow")
    for offset in range(-12, 24, 3):
        stale = model.SEQUENCE.pack({"ssrc": flow.ssrc, "highest": rng.getrandbits(32), "seen": 1,
                                     "lost": rng.getrandbits(16) & 0x7FFF, "late": rng.getrandbits(7),
                                     "vrx_violations": 3, "cmax_violations": 4, "rtp_time": 7})
        race(scenario, flow, timed(burst()), offset, stale, model.REGION_SEQUENCE, 0x20, read_first=True)
        stale = model.TIMING.pack({"trs_recip": model.trs_reciprocal(flow.trs_ns), "vrx_limit": 0xFFE,
                                   "cmax_limit": 0xFE, "drain_ref": rng.getrandbits(37),
                                   "vrx_fill": rng.getrandbits(16), "vrx_peak": 0xFFF})
        race(scenario, flow, timed(burst()), offset, stale, model.REGION_TIMING, 0x01, read_first=True)

    # Each field group of a forwarded word takes the committed value in its own select.
    scenario.label("drain reference, fills, peaks and reserved bits committed among the descriptors")
    for offset in range(-9, 21, 3):
        commit = model.TIMING.pack({"trs_recip": model.trs_reciprocal(flow.trs_ns), "vrx_limit": 0xFFF,
                                    "cmax_limit": 0xFF, "drain_ref": rng.getrandbits(37),
                                    "vrx_fill": rng.getrandbits(10), "cmax_fill": rng.getrandbits(6),
                                    "vrx_peak": rng.getrandbits(11), "cmax_peak": rng.getrandbits(7)})
        for groups in (0x02, 0x04, 0x08):
            race(scenario, flow, timed(burst()), offset, commit, model.REGION_TIMING, groups)
        reserved = model.SEQUENCE.pack({"reserved": rng.getrandbits(2)}, scenario.model.sequence[flow.index])
        race(scenario, flow, timed(burst()), offset, reserved, model.REGION_SEQUENCE, 0x80)

    # Duplicates stay late whether highest is their number or five above it, so the events do not depend on
    # the commit's place, and a descriptor that writes back the old highest shows in the word read back.
    scenario.label("sequence group committed among duplicates")
    for offset in range(-9, 21, 3):
        number = flow.sequence
        spaced(scenario, scenario.video(flow, sequence=number))
        packets = timed([scenario.video(flow, sequence=number) for _ in range(8)])
        commit = model.SEQUENCE.pack({"ssrc": flow.ssrc, "highest": number + 5, "seen": 1,
                                      "rtp_time": flow.timestamp & 0xFFFF})
        race(scenario, flow, packets, offset, commit, model.REGION_SEQUENCE, 0x10)
        flow.sequence += 16
    end(scenario, flows)


# event queue, drops and alarms

def run_events(scenario):
    rng = scenario.rng
    flows = make_flows(rng, 24, format_code=0, check=0, trs_ns=1_000)
    pictured = make_flows(random.Random(7), 1, first_index=100, format_code=0, check=1, trs_ns=1_000)[0]
    rows = {(flow.way, flow.row) for flow in flows}
    while (pictured.way, pictured.row) in rows:
        pictured = make_flows(random.Random(rng.getrandbits(16)), 1, first_index=100, format_code=0,
                              check=1, trs_ns=1_000)[0]
    begin(scenario, flows + [pictured])

    scenario.label("alarm classes and enables")
    scenario.write(model.REG_ALARM_CLASS_LOW, 0x7654_3219)
    scenario.write(model.REG_ALARM_CLASS_HIGH, 0xFED0_BA98)
    scenario.write(model.REG_ALARM_ENABLE, 0x0000_FDF7)
    for flow in flows[:4]:
        spaced(scenario, scenario.video(flow), gap=30)
        spaced(scenario, scenario.video(flow), gap=30)
        spaced(scenario, scenario.video(flow, ssrc=flow.ssrc + 1), gap=30)
    for number in (10, 11, 13, 12, 12):
        spaced(scenario, single_frame(scenario, pictured, number), gap=30)
    scenario.alarm_check()
    for address, value in model.CONFIG_RESET.items():
        scenario.write(address, value)

    # Fresh flows each raise one RESTART while the host holds evt_tready low.
    scenario.label("event queue full")
    scenario.event_ready(0)
    scenario.model.block_queue()
    for flow in flows[4:22]:
        spaced(scenario, scenario.video(flow), gap=30)
    scenario.idle(100)
    scenario.event_ready(1)
    before = sum(1 for epoch, _ in scenario.model.events if epoch == scenario.model.epoch)
    kept, dropped = scenario.model.release_queue()
    scenario.position(before + kept, model.event_word(model.EVENTS_DROPPED, 0, 0, dropped))
    scenario.alarm_check()
    scenario.read(model.COUNTER_ADDRESS["EVENTS_DROPPED"])
    scenario.reg.append("z %04x" % model.COUNTER_ADDRESS["EVENTS_DROPPED"])
    end(scenario, [])

    event_overload(scenario, flows[23])

    # Random back-pressure makes the drops depend on timing, so this part closes the run.
    scenario.core_reset()
    scenario.flush_discard()
    epoch = scenario.model.epoch
    for source in (model.SOURCE_MODEL, model.SOURCE_REORDER, model.SOURCE_PICTURE):
        scenario.mode(epoch, source, MODE_DROPPED)
    scenario.mode(epoch, model.SOURCE_QUEUE, MODE_ANY)
    scenario.label("random back-pressure on the event stream")
    scenario.event_ready(2, 25)
    scenario.write(model.REG_RANGE_LIMITS, 0x0FFF_0000)
    number = 14
    for repeat in range(40):
        flow = flows[repeat % 24]
        flow.sequence = (flow.sequence + (1 << 20)) & ALL_ONES
        scenario.send(scenario.video(flow, sequence=flow.sequence))
        scenario.send(single_frame(scenario, pictured, number))
        number += 1
        if repeat % 3 == 0:
            scenario.send(single_frame(scenario, pictured, number, error=True))
            number += 1
    scenario.idle(400)
    scenario.event_ready(1)
    scenario.alarm_check()
    scenario.to_reg()
    scenario.reg.append("z %04x" % model.COUNTER_ADDRESS["EVENTS_DROPPED"])


# Under a sustained overload only the excess over what the host takes may be dropped. The host takes one word in
# OVERLOAD_READY_CYCLES while the descriptors raise one event every three cycles, so the excess is the events raised
# less the words taken while they are raised. On top of it the queue may lose its depth (the words that it holds
# when the overload starts to drop), and the testbench adds one event for each EVENTS_DROPPED report, whose word the
# host takes in place of an event.
OVERLOAD_PACKETS = 300
OVERLOAD_READY_CYCLES = 4
OVERLOAD_DROP_ALLOWANCE = model.EVENT_DEPTH


def event_overload(scenario, flow):
    """Three-beat packets back to back, each with a new SSRC and a new frame, so each raises SSRC_MISMATCH."""
    scenario.core_reset()
    scenario.flush_discard()
    epoch = scenario.model.epoch
    scenario.mode(epoch, model.SOURCE_MODEL, MODE_DROPPED)
    scenario.mode(epoch, model.SOURCE_QUEUE, MODE_ANY)
    scenario.label("event queue under overload: %d SSRC changes back to back, evt_tready high one cycle in %d"
                   % (OVERLOAD_PACKETS, OVERLOAD_READY_CYCLES))
    scenario.event_ready(3, OVERLOAD_READY_CYCLES)
    scenario.core.append("Q 1")
    before = len(scenario.model.events)
    for index in range(OVERLOAD_PACKETS):
        flow.ssrc = 0x6000_0000 + index
        flow.timestamp += 1
        packet = scenario.video(flow)
        assert packet.beats == 3
        scenario.send(packet)
    raised = len(scenario.model.events) - before
    assert raised == OVERLOAD_PACKETS
    excess = raised - OVERLOAD_PACKETS * 3 // OVERLOAD_READY_CYCLES
    scenario.idle(400)
    scenario.core.append("Q 0 %d %d" % (raised, excess + OVERLOAD_DROP_ALLOWANCE))
    scenario.event_ready(1)
    scenario.alarm_check()
    scenario.to_reg()
    scenario.reg.append("z %04x" % model.COUNTER_ADDRESS["EVENTS_DROPPED"])


# resets

def run_resets(scenario):
    rng = scenario.rng
    flows = make_flows(rng, 5, format_code=0, check=1, trs_ns=2_000)
    quiet = make_flows(random.Random(99), 1, first_index=50, format_code=0, check=0, trs_ns=2_000)[0]
    while (quiet.way, quiet.row) in {(flow.way, flow.row) for flow in flows}:
        quiet = make_flows(random.Random(rng.getrandbits(16)), 1, first_index=50, format_code=0, check=0)[0]
    begin(scenario, flows + [quiet])
    first, second, third, after, spare = flows

    def packet_of(flow, marker=0):
        payload = one_line_payload(scenario, flow, 8)
        packet = scenario.video(flow, payload=payload, segments=[(len(payload), 0, flow.line)], marker=marker)
        if marker:
            flow.line += 1
            flow.timestamp += 1
        return packet

    def flow_of(packet):
        parsed = model.parse(packet)
        entry = scenario.model.flow_table.lookup(parsed.dst_ip, parsed.dst_port)
        return entry["flow"]

    # A core reset drops the descriptors still in the pipeline, up to ten cycles of them, so only flows
    # that sent nothing before the reset may send after it.
    def cut_burst(before, reset_beat, delay_ps, also=None, later=()):
        """Send packets back to back with a core reset before one beat, then the later packets.

        The state words of the flows before the reset may hold any prefix of
        their updates, so each prefix is a candidate. The rest of the cut
        packet is discarded after the reset.
        """
        assert not {flow_of(packet) for packet in before} & {flow_of(packet) for packet in later}
        scenario.to_core()
        scenario.idle(40)
        base = scenario.model.copy()
        beat = 0
        cut = None
        for index, packet in enumerate(before):
            if beat <= reset_beat < beat + packet.beats:
                cut = index
            beat += packet.beats
        assert cut is not None
        before = before[:cut + 1]
        beat = 0
        for packet in list(before) + list(later):
            resets = {}
            if 0 <= reset_beat - beat < packet.beats:
                resets[reset_beat - beat] = (delay_ps, 20_000)
            extra = {}
            for extra_beat, command in (also or {}).items():
                if 0 <= extra_beat - beat < packet.beats:
                    extra[extra_beat - beat] = command
            scenario.emit_packet(packet, reset=resets, commands=extra)
            beat += packet.beats
        outcomes = [base.copy()]
        state = base.copy()
        for index, packet in enumerate(before[:cut + 1]):
            state.receive(packet, descriptor_only=index == cut)
            outcomes.append(state.copy())
        state.clock, state.spread = scenario.model.clock, scenario.model.spread
        scenario.model = state
        scenario.model.core_reset()
        scenario.model.discarding = False
        for packet in later:
            scenario.model.receive(packet)
        return outcomes, sorted({flow_of(packet) for packet in before[:cut + 1]})

    def check_and_restore(outcomes, touched):
        for flow_index in touched:
            for region in (model.REGION_TIMING, model.REGION_SEQUENCE, model.REGION_PICTURE_A,
                           model.REGION_PICTURE_B):
                scenario.check_word(region, flow_index, outcomes)
        for flow_index in touched:
            scenario.init_flow(scenario.flows[flow_index])

    scenario.label("core reset alone in mid-packet, traffic before and after")
    for flow in flows:
        spaced(scenario, packet_of(flow))
    before = [packet_of(flows[index % 3], marker=index % 4 == 3) for index in range(6)]
    later = [packet_of(after, marker=index == 3) for index in range(4)]
    outcomes, touched = cut_burst(before, reset_beat=16, delay_ps=300, later=later)
    scenario.read(model.REG_FLOW_WRITE_MASK)
    check_and_restore(outcomes, touched)
    scenario.check_counters()
    scenario.check_flow_state(after.index)
    for flow in flows[:3]:
        for _ in range(2):
            spaced(scenario, packet_of(flow, marker=1))
    scenario.check_counters()

    scenario.label("core reset between packets, the next beat in its first cycle")
    before = [packet_of(first) for _ in range(3)]
    outcomes, touched = cut_burst(before, reset_beat=6, delay_ps=500, later=[packet_of(after, marker=1)])
    check_and_restore(outcomes, touched)
    spaced(scenario, packet_of(first, marker=1))
    scenario.check_counters()
    scenario.check_flow_state(after.index)

    scenario.label("register port reset alone with traffic running")
    scenario.write(model.REG_BLACK_LEVEL, 0x0000_0222)
    flag = scenario.new_flag()
    scenario.to_core()
    scenario.core.append("S %d" % flag)
    for index in range(6):
        scenario.send(packet_of(second, marker=index == 5))
    scenario.reg.append("W %d" % flag)
    scenario.reg.append("R 700 20000")
    scenario.reg.append("w %04x %08x" % (model.REG_BLACK_LEVEL, 0x333))
    scenario.reg.append("c %04x 2 %08x %08x %08x" % (model.REG_BLACK_LEVEL, 0xFFFF_FFFF, 0x222, 0x333))
    scenario.write(model.REG_BLACK_LEVEL, 0x0000_0110)
    scenario.read(model.REG_BLACK_LEVEL)
    scenario.check_counters()
    scenario.check_flow_state(second.index)

    scenario.label("both resets at their minimum length, together and overlapping, in random traffic")
    for delay_ps, reg_offset, reg_delay_ps in ((200, 0, 200), (450, 0, 7_000), (100, -6, 300), (300, 9, 100)):
        before = [packet_of(flows[rng.randrange(3)]) for _ in range(8)]
        later = [packet_of(after) for _ in range(2)]
        reset_beat = rng.randint(8, 20)
        outcomes, touched = cut_burst(before, reset_beat=reset_beat, delay_ps=delay_ps, later=later,
                                      also={reset_beat + reg_offset: "Y %d 20000" % reg_delay_ps})
        scenario.read(model.REG_ID)
        check_and_restore(outcomes, touched)
        scenario.check_flow_state(after.index)
    for flow in flows[:3]:
        spaced(scenario, packet_of(flow, marker=1))
    scenario.check_counters()

    # A reset at every point of one register access, so that it meets the request and the acknowledge
    # in each of their clock domains.
    scenario.label("a reset in each cycle of a register transfer")
    for step in range(0, 64):
        delay_ps = 1_000 + 941 * step
        which = "X" if step % 2 == 0 else "R"
        new = 0x0100 + step
        scenario.to_reg()
        scenario.reg.append("%s %d 20000" % (which, delay_ps))
        if which == "X":
            scenario.reg.append("w %04x %08x" % (model.REG_BLACK_LEVEL, new))
            scenario.reg.append("d 100")
            scenario.reg.append("j %04x %08x %08x %08x" % (model.REG_BLACK_LEVEL, new, 0x110, 0xFFFF_FFFF))
            scenario.model.core_reset()
            scenario.write(model.REG_BLACK_LEVEL, 0x0000_0110)
            scenario.flush_discard()
        else:
            old = scenario.model.read(model.REG_RANGE_LIMITS)
            scenario.reg.append("w %04x %08x" % (model.REG_RANGE_LIMITS, 0x0FEF_0010 + step))
            scenario.reg.append("d 100")
            scenario.reg.append("c %04x 2 %08x %08x %08x" % (model.REG_RANGE_LIMITS, 0xFFFF_FFFF, old,
                                                             0x0FEF_0010 + step))
            scenario.write(model.REG_RANGE_LIMITS, old)
    for step in range(0, 24):
        delay_ps = 1_000 + 1_733 * step
        which = "X" if step % 2 == 0 else "R"
        scenario.to_reg()
        scenario.reg.append("%s %d 20000" % (which, delay_ps))
        check = ALL_ONES if which == "X" else 0
        scenario.reg.append("r %04x %08x %08x" % (model.REG_ID, model.ID_VALUE & check, check))
        scenario.reg.append("d 100")
        if which == "X":
            scenario.model.core_reset()
            scenario.flush_discard()
    for step in range(0, 12):
        row = 200 + step
        old = rng.getrandbits(126)
        new = rng.getrandbits(126)
        scenario.write_word(model.REGION_TIMING, row, old)
        for word in range(3):
            scenario.write(model.state_address(model.REGION_TIMING, row, word), (new >> (32 * word)) & ALL_ONES)
        scenario.reg.append("R %d 20000" % (1_000 + 3_300 * step))
        scenario.reg.append("w %04x %08x" % (model.state_address(model.REGION_TIMING, row, 3), new >> 96))
        scenario.reg.append("d 100")
        alternatives = [scenario.model.copy(), scenario.model.copy()]
        alternatives[1].timing[row] = new
        scenario.check_word(model.REGION_TIMING, row, alternatives)
        scenario.write_word(model.REGION_TIMING, row, old)

    masked_commit_resets(scenario)
    register_access_resets(scenario)
    held_read_resets(scenario)
    capture_window_resets(scenario)

    scenario.label("snapshot and staging register kept through a core reset")
    row = 230
    scenario.write_word(model.REGION_TIMING, row, rng.getrandbits(126))
    staged = rng.getrandbits(126)
    for word in range(3):
        scenario.write(model.state_address(model.REGION_TIMING, row, word), (staged >> (32 * word)) & ALL_ONES)
    scenario.core_reset()
    scenario.flush_discard()
    scenario.write(model.state_address(model.REGION_TIMING, row, 3), staged >> 96)
    scenario.check_word(model.REGION_TIMING, row)
    scenario.write_word(model.REGION_SEQUENCE, row + 1, rng.getrandbits(126))
    scenario.read(model.state_address(model.REGION_SEQUENCE, row + 1, 0))
    scenario.write_word(model.REGION_SEQUENCE, row + 1, rng.getrandbits(126), last_only=True)
    scenario.core_reset()
    scenario.flush_discard()
    for word in (1, 2, 3):
        scenario.read(model.state_address(model.REGION_SEQUENCE, row + 1, word),
                      (model.SEQUENCE_DEFINED >> (32 * word)) & ALL_ONES)

    scenario.label("reset asserted with a transfer on each port in the same cycle")
    scenario.event_ready(0)
    spaced(scenario, scenario.video(quiet, sequence=quiet.sequence + 5000))
    scenario.idle(60)
    scenario.event_ready(1)
    scenario.core.append("X 300 20000")
    scenario.model.core_reset()
    scenario.flush_discard()
    scenario.check_flow_state(quiet.index, regions=(model.REGION_SEQUENCE,))

    scenario.label("core reset at every cycle of descriptor write-backs")
    for reset_beat in range(2, 26):
        before = [packet_of((first, second)[index % 2], marker=index % 3 == 2) for index in range(9)]
        later = [packet_of(spare, marker=1)]
        outcomes, touched = cut_burst(before, reset_beat=reset_beat, delay_ps=150 + (37 * reset_beat) % 600,
                                      later=later)
        check_and_restore(outcomes, touched)
        scenario.check_flow_state(spare.index)
    for flow in flows:
        spaced(scenario, packet_of(flow, marker=1))
    end(scenario, flows)


def register_access_resets(scenario):
    """A core reset 1 to 70 core cycles after csr_req rises, in writes and reads.

    The request waits through the reset and is performed after it, so
    csr_ack never rises during the reset. A write acknowledged after the
    reset began holds its value, and one acknowledged before it is undone by
    the reset where the register has a reset value.
    """
    rng = scenario.rng
    row = 245
    scenario.label("a core reset 1 to 70 core cycles after csr_req rises, in writes and reads")
    for offset in range(1, 71):
        length_ps = 20_000 + (offset * 1_433) % 10_001

        # a write of BLACK_LEVEL, or the four words of a picture state word with the reset in one of them
        if offset % 2:
            value = 0x0F00 | offset
            scenario.to_reg()
            scenario.reg.append("x %d %d" % (offset, length_ps))
            scenario.reg.append("w %04x %08x" % (model.REG_BLACK_LEVEL, value))
            scenario.reg.append("a %04x %08x %08x %08x" % (model.REG_BLACK_LEVEL, value,
                                                          model.CONFIG_RESET[model.REG_BLACK_LEVEL], ALL_ONES))
            scenario.model.core_reset()
        else:
            region = model.REGION_PICTURE_A if offset % 4 else model.REGION_PICTURE_B
            value = rng.getrandbits(128)
            for word in range(4):
                if word == (offset // 2) % 4:
                    scenario.to_reg()
                    scenario.reg.append("x %d %d" % (offset, length_ps))
                scenario.write(model.state_address(region, row, word), (value >> (32 * word)) & ALL_ONES)
            scenario.model.core_reset()
            scenario.check_word(region, row)

        # a read of ID, or of PACKETS after two runts, which the reset clears
        length_ps = 20_000 + (offset * 2_711) % 10_001
        if offset % 2:
            scenario.to_reg()
            scenario.reg.append("x %d %d" % (offset, length_ps))
            scenario.reg.append("r %04x %08x %08x" % (model.REG_ID, model.ID_VALUE, ALL_ONES))
            scenario.model.core_reset()
        else:
            scenario.flush_discard()
            for _ in range(2):
                spaced(scenario, Packet(bytes(scenario.rng.getrandbits(8) for _ in range(40))), gap=10)
            scenario.to_reg()
            packets = scenario.model.read(model.COUNTER_ADDRESS["PACKETS"])
            scenario.reg.append("x %d %d" % (offset, length_ps))
            scenario.reg.append("b %04x %08x %08x %08x" % (model.COUNTER_ADDRESS["PACKETS"], packets, 0, ALL_ONES))
            scenario.model.core_reset()
    scenario.write(model.REG_BLACK_LEVEL, model.CONFIG_RESET[model.REG_BLACK_LEVEL])
    scenario.flush_discard()


def held_read_resets(scenario):
    """Reads of BLACK_LEVEL whose request the host holds after csr_ack, through a core reset.

    The reset starts 0.6 to 9.1 ns after the host has seen the acknowledge,
    so it does not meet the access. csr_ack comes back after the reset with
    the value read before it, and a new read then finds the reset value.
    """
    scenario.label("a core reset after the acknowledge of a read whose request stays raised")
    for step, delay_ps in enumerate((600, 2_300, 3_900, 9_100)):
        value = 0x0A00 | step
        scenario.write(model.REG_BLACK_LEVEL, value)
        scenario.to_reg()
        scenario.reg.append("l %04x %08x %08x %d 20000" % (model.REG_BLACK_LEVEL, value, ALL_ONES, delay_ps))
        scenario.model.core_reset()
        scenario.read(model.REG_BLACK_LEVEL)
        scenario.flush_discard()


# A host that takes csr_ack 2.0 ns before each rising edge of reg_clk has the acknowledge at that edge even when
# a core reset falls between its capture and the edge. These resets fall 0.2 to 1.6 ns before that edge.
WINDOW_OFFSETS_PS = tuple(range(200, 1_601, 200))
WINDOW_HOLDS = (1, 2, 3)
WINDOW_RESET_PS = 20_000
WINDOW_BLACK_LEVEL = 0x0000_0201


def capture_window_resets(scenario):
    """Core resets inside the host's capture window of csr_ack.

    The host has the acknowledge of a read of ID, keeps csr_req high one to
    three more cycles and then raises a read of PARAMETERS or a write of
    BLACK_LEVEL, which must be performed with its own result. A read of
    PACKETS held through such a reset keeps its data.
    """
    scenario.label("a core reset in the host's capture window of csr_ack, then the next access")
    black_level = model.CONFIG_RESET[model.REG_BLACK_LEVEL]
    for offset_ps in WINDOW_OFFSETS_PS:
        for hold in WINDOW_HOLDS:
            for write in (0, 1):
                scenario.to_reg()
                if write:
                    scenario.reg.append("y %d %d 1 %04x %08x %08x %08x" % (
                        offset_ps, hold, model.REG_BLACK_LEVEL, WINDOW_BLACK_LEVEL, 0, 0))
                    scenario.model.core_reset()
                    scenario.model.write(model.REG_BLACK_LEVEL, WINDOW_BLACK_LEVEL)
                    scenario.read(model.REG_BLACK_LEVEL)
                else:
                    # The testbench puts its own build's PARAMETERS in place of the model's.
                    scenario.reg.append("y %d %d 0 %04x %08x %08x %08x" % (
                        offset_ps, hold, model.REG_PARAMETERS, 0, scenario.model.read(model.REG_PARAMETERS),
                        ALL_ONES))
                    scenario.model.core_reset()
                    scenario.read(model.REG_BLACK_LEVEL)
                scenario.flush_discard()

    scenario.label("a read of PACKETS held through a core reset in the host's capture window")
    for offset_ps in WINDOW_OFFSETS_PS:
        for _ in range(3):
            spaced(scenario, Packet(bytes(scenario.rng.getrandbits(8) for _ in range(40))), gap=10)
        scenario.to_reg()
        packets = scenario.model.read(model.COUNTER_ADDRESS["PACKETS"])
        scenario.reg.append("i %04x %08x %08x %d %d" % (model.COUNTER_ADDRESS["PACKETS"], packets, ALL_ONES,
                                                        offset_ps, WINDOW_RESET_PS))
        scenario.model.core_reset()
        scenario.flush_discard()
    scenario.write(model.REG_BLACK_LEVEL, black_level)


def masked_commit_resets(scenario):
    """A commit under FLOW_WRITE_MASK 0x04 that a core reset meets.

    The reset returns the mask to 0xFF, but the commit keeps the mask that
    was in force when the host made it, so only the fills are written.
    """
    rng = scenario.rng
    row = 240
    scenario.label("a masked commit met by a core reset writes only the fills")
    for offset in (28,) + tuple(range(2, 45, 3)):
        scenario.write_word(model.REGION_TIMING, row, rng.getrandbits(128))
        scenario.write(model.REG_FLOW_WRITE_MASK, 0x04)
        value = rng.getrandbits(128)
        for word in range(3):
            scenario.write(model.state_address(model.REGION_TIMING, row, word), (value >> (32 * word)) & ALL_ONES)
        scenario.to_reg()
        scenario.reg.append("x %d 20000" % offset)
        scenario.write(model.state_address(model.REGION_TIMING, row, 3), value >> 96)
        scenario.model.core_reset()
        scenario.read(model.REG_FLOW_WRITE_MASK)
        scenario.check_word(model.REGION_TIMING, row)
    scenario.flush_discard()


# cases found by the protocol models

COUNTEREXAMPLES = os.path.join(CASES, "model_counterexamples.txt")


def read_counterexamples(path):
    cases = []
    case = None
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "case":
            case = {"name": words[1], "model": None, "steps": [], "expect": []}
        elif words[0] == "model":
            case["model"] = words[1]
        elif words[0] == "end":
            cases.append(case)
            case = None
        elif words[0] == "expect":
            case["expect"].append(words[1:])
        else:
            case["steps"].append(words)
    return cases


def run_counterexamples(scenario):
    rng = scenario.rng
    cases = read_counterexamples(COUNTEREXAMPLES)
    letters = sorted({step[1] for case in cases if case["model"] == "reorder_pool"
                      for step in case["steps"] if step[0] == "packet"})
    flows = {}
    all_flows = make_flows(rng, len(cases) * len(letters) + 2, format_code=0, check=1)
    filler, racer = all_flows[-2:]
    racer.check = 0
    racer.vrx_limit, racer.cmax_limit = 0xFFF, 0xFF
    for index, case in enumerate(cases):
        for position, letter in enumerate(letters):
            flows[(case["name"], letter)] = all_flows[index * len(letters) + position]
    begin(scenario, all_flows)

    for case in cases:
        scenario.label("model case %s" % case["name"])
        if case["model"] == "flow_state_pipeline":
            # Three descriptors of one flow three cycles apart and a limits commit between them: every
            # placement of the commit is a candidate, the one that the case names among them.
            for offset in range(-6, 12, 2):
                packets = [scenario.video(racer) for _ in range(3)]
                commit = model.TIMING.pack({"trs_recip": model.trs_reciprocal(rng.choice((300, 80_000))),
                                            "vrx_limit": 0xFF0 + offset % 8, "cmax_limit": 0xF0 + offset % 8})
                race(scenario, racer, packets, offset, commit, model.REGION_TIMING, 0x01)
            continue

        before = dict(scenario.model.counters)
        scenario.model.unpacked = []
        for step in case["steps"]:
            if step[0] == "packet":
                flow = flows[(case["name"], step[1])]
                number = int(step[2])
                if len(step) > 3 and step[3] == "malformed":
                    payload = one_line_payload(scenario, flow, 8)
                    packet = scenario.video(flow, payload=payload, segments=[(len(payload) + 8, 0, 1)],
                                            sequence=number, timestamp=number, marker=1)
                else:
                    packet = single_frame(scenario, flow, number)
                spaced(scenario, packet, gap=60)
            elif step[0] == "idle":
                cycles = int(step[1])
                scenario.to_core()
                if cycles > model.HOLD_TIMEOUT and scenario.model.holds:
                    # Look once well before the time-out, so that a hold that ends early shows.
                    early = model.HOLD_TIMEOUT - 20_000
                    scenario.idle(early)
                    scenario.read(model.COUNTER_ADDRESS["HOLD_LOST"])
                    scenario.to_core()
                    cycles -= early
                scenario.idle(cycles)
        scenario.check_counters()

        # compare the case's own expectations with the model
        names = {"late": "LATE_DISCARDED", "lost": "HOLD_LOST", "malformed": "MALFORMED"}
        for expect in case["expect"]:
            if expect[0] == "unpacked":
                flow = flows[(case["name"], expect[1])]
                got = [number for index, number in scenario.model.unpacked if index == flow.index]
                wanted = [int(number) for number in expect[2:]]
            else:
                name = names.get(expect[1], expect[1])
                got = scenario.model.counters[name] - before[name]
                wanted = int(expect[2])
            if got != wanted:
                sys.exit("case %s expects %s %s, the model gives %s" % (
                    case["name"], " ".join(expect[:2]), wanted, got))

        # end any hold left open
        for _ in range(8):
            spaced(scenario, scenario.video(filler))
        scenario.check_counters()
    end(scenario, list(all_flows))


def register_runs():
    return {
        "power_virus": run_power_virus,
        "registers": run_registers,
        "sequence": run_sequence,
        "timing_model": run_timing_model,
        "formats": run_formats,
        "parser": run_parser,
        "reorder": run_reorder,
        "stream": run_stream,
        "commit_race": run_commit_race,
        "events": run_events,
        "resets": run_resets,
        "counterexamples": run_counterexamples,
    }


def main():
    parser = argparse.ArgumentParser(description="Write the testbench runs into tests/cases.")
    parser.add_argument("runs", nargs="*", help="runs to write, all when none is named")
    parser.add_argument("--lanes", type=int, default=12)
    arguments = parser.parse_args()
    runs = register_runs()
    if not os.path.exists(COUNTEREXAMPLES):
        print("no %s, so no counterexamples run" % os.path.relpath(COUNTEREXAMPLES))
        runs.pop("counterexamples")
    names = arguments.runs or list(runs)
    for name in names:
        if name not in runs:
            sys.exit("unknown run %s" % name)
        scenario = Scenario(name, seed=sum(map(ord, name)), pixel_lanes=arguments.lanes)
        runs[name](scenario)
        scenario.finish()


if __name__ == "__main__":
    main()

"""Checks of the reference model"""

import zlib

import pta_model as model
from make_cases import Flow, PacketBuilder, ip_address, place_flows


def test_hash0_is_the_xor_of_the_key_bytes():
    # 239.1.2.3 port 5004: EF ^ 01 ^ 02 ^ 03 ^ 13 ^ 8C
    assert model.hash0(ip_address(239, 1, 2, 3), 5004) == 0x70


def test_hash1_is_crc8_with_polynomial_07():
    # CRC-8 (0x07, initial 0, no reflection) of the ASCII digits 1 to 9 is 0xF4
    assert model.crc8(b"123456789") == 0xF4
    assert model.hash1(0x00000000, 0x0001) == model.crc8(bytes([0, 0, 0, 0, 0, 1]))
    assert model.crc8(bytes([0, 0, 0, 0, 0, 1])) == 0x07


def test_line_crc_is_ieee_802_3():
    assert zlib.crc32(b"123456789") == 0xCBF43926


def test_linear_time_uses_the_low_seconds_byte():
    ptp = model.ptp_value(0x1_0000_0102, 5)
    assert model.linear_time(ptp) == 2 * 10**9 + 5


def test_drain_of_five_packets():
    # TRS 20 us, 100 us elapsed: 5 packets, 0x50 in 12.4
    recip = model.trs_reciprocal(20_000)
    assert recip == 13_422
    assert model.drain_packets(100_000, 0, recip) == 0x50
    # CMax drains 1.1 times as fast: 80 * 141 >> 7 = 88
    timing = model.TIMING.unpack(model.TIMING.pack({"trs_recip": recip, "vrx_fill": 0x100, "cmax_fill": 0x100}))
    state, vrx, cmax = model.buffer_update(timing, 100_000, 0)
    assert state["vrx_fill"] == 0x100 - 0x50 + 0x10
    assert state["cmax_fill"] == 0x100 - 88 + 0x10
    # 0xC0 >> 4 = 12 packets against the narrow floor of 8, 0xB8 >> 4 = 11 against 4
    assert state["vrx_peak"] == 12 and state["cmax_peak"] == 11
    assert vrx == (12, 8) and cmax == (11, 4)
    assert state["drain_ref"] == 100_000


def test_drain_across_the_256_second_wrap():
    # reference 1 us before the wrap, packet 2 us after it: 3 us elapsed, and the rounded
    # reciprocal 268,435 gives 3000 * 268435 >> 24 = 47, just under three packets
    reference = 256 * 10**9 - 1_000
    arrival = model.linear_time(model.ptp_value(256, 2_000))
    assert arrival == 2_000
    recip = model.trs_reciprocal(1_000)
    assert model.drain_packets(arrival, reference, recip) == 47


def test_packet_ahead_of_its_reference_drains_nothing():
    recip = model.trs_reciprocal(1_000)
    assert model.drain_packets(500_000 - 10_000, 500_000, recip) == 0
    assert model.drain_packets(500_000 - 100, 500_000, recip) == 0


def test_borrow_through_bits_19_to_22():
    # 0x400000 - 0x080000 = 0x380000 ns, and 0x380000 * 0x1000 >> 24 = 0x380
    assert model.drain_packets(0x40_0000, 0x08_0000, 0x1000) == 0x380


def test_long_gap_saturates_the_drain():
    recip = model.trs_reciprocal(100)
    assert model.drain_packets(10 * 10**9, 0, recip) == 0xFFFF


def test_sequence_distance_is_signed():
    assert model.sequence_distance(5, 0xFFFF_FFFE) == 7
    assert model.sequence_distance(0, 0x8000_0000) == -(1 << 31)


def test_ten_bit_pixel_group():
    # Cb 0x3FF, Y0 0x001, Cr 0x200, Y1 0x155 packed MSB first in five bytes
    value = (0x3FF << 30) | (0x001 << 20) | (0x200 << 10) | 0x155
    group = value.to_bytes(5, "big")
    assert list(model.segment_components(1, group)) == [(1, 0xFFC), (0, 0x004), (2, 0x800), (0, 0x554)]


def test_parser_reads_the_srd_headers():
    builder = PacketBuilder()
    data = builder.video(ip_address(239, 1, 2, 3), 5004, sequence=0x0001_0002, timestamp=77,
                           ssrc=0x1234, segments=[(4, 0, 7), (8, 1, 8)], payload=bytes(12), tagged=True)
    parsed = model.parse(model.Packet(data))
    assert parsed.kind == "descriptor" and parsed.status == "good"
    assert parsed.header_length == 72
    assert parsed.sequence == 0x0001_0002 and parsed.ssrc == 0x1234
    assert parsed.segments == [(4, 0, 7), (8, 1, 8)]


def test_four_beat_packet_with_a_segment_past_its_payload_is_malformed():
    # 62 header bytes and 40 payload bytes make 102 bytes, four beats
    builder = PacketBuilder()
    for length, status in ((40, "good"), (41, "malformed")):
        data = builder.video(ip_address(239, 1, 2, 3), 5004, sequence=1, timestamp=1, ssrc=1,
                             segments=[(length, 0, 7)], payload=bytes(40))
        packet = model.Packet(data)
        assert packet.beats == 4 and model.parse(packet).status == status


def test_commit_respects_the_write_mask():
    chip = model.Slice()
    chip.write(model.REG_FLOW_WRITE_MASK, 0x01)
    chip.timing[3] = model.TIMING.pack({"drain_ref": 1234, "vrx_fill": 0x55})
    address = model.state_address(model.REGION_TIMING, 3)
    for word in range(4):
        chip.write(address + word, 0xFFFF_FFFF)
    fields = model.TIMING.unpack(chip.timing[3])
    assert fields["trs_recip"] == 0x3F_FFFF and fields["vrx_limit"] == 0xFFF and fields["cmax_limit"] == 0xFF
    assert fields["drain_ref"] == 1234 and fields["vrx_fill"] == 0x55


# packet path under the adopted rules

def chip_with(*flows):
    chip = model.Slice()
    chip.discarding = False
    place_flows(list(flows))
    for flow in flows:
        chip.flow_table.ways[flow.way][flow.row] = flow.entry()
        chip.timing[flow.index] = flow.timing_word()
        chip.sequence[flow.index] = flow.sequence_word()
        chip.picture_a[flow.index] = flow.picture_a_word()
    return chip


def packet_of(flow, number, status="good", ssrc=None):
    payload = bytes(range(32))
    extra = 8 if status == "malformed" else 0
    data = PacketBuilder().video(flow.dst_ip, flow.dst_port, number, number, flow.ssrc if ssrc is None else ssrc,
                                 [(len(payload) + extra, 0, number & 0x7FFF)], payload, marker=1)
    return model.Packet(data, ptp=0, error=status == "mac_error")


def send(chip, flow, number, status="good", ssrc=None, no_slot=False):
    return chip.receive(packet_of(flow, number, status, ssrc), no_slot=no_slot)


def unpacked(chip, flow):
    return [number for index, number in chip.unpacked if index == flow.index]


def kinds(chip, kind):
    return [word & model.mask(48) for _, word in chip.events if model.event_type(word) == kind]


def checked_flow(index=1, **options):
    options.setdefault("check", 1)
    return Flow(index, ip_address(239, 40, 0, index), 40_000 + 2 * index, **options)


def test_first_packet_takes_ssrc_and_number():
    flow = checked_flow()
    chip = chip_with(flow)
    assert send(chip, flow, 500, ssrc=0xABCD) == model.CLASS_RESTART
    sequence = model.SEQUENCE.unpack(chip.sequence[flow.index])
    assert sequence["ssrc"] == 0xABCD and sequence["highest"] == 500 and sequence["ssrc_mismatch"] == 0
    assert kinds(chip, model.SSRC_MISMATCH) == []


def test_ssrc_change_takes_the_number():
    flow = checked_flow()
    chip = chip_with(flow)
    send(chip, flow, 500)
    assert send(chip, flow, 9_000, ssrc=flow.ssrc + 1) == model.CLASS_RESTART
    assert send(chip, flow, 9_001, ssrc=flow.ssrc + 1) == model.CLASS_NEXT
    sequence = model.SEQUENCE.unpack(chip.sequence[flow.index])
    assert sequence["highest"] == 9_001 and sequence["ssrc_mismatch"] == 1


def test_dropped_payload_is_counted_once():
    flow = checked_flow()
    chip = chip_with(flow)
    send(chip, flow, 500)
    send(chip, flow, 501, status="malformed", no_slot=True)
    send(chip, flow, 500, no_slot=True)
    counters = chip.counters
    assert counters["NO_SLOT"] == 2 and counters["MALFORMED"] == 0 and counters["LATE_DISCARDED"] == 0
    assert [value & model.mask(32) for value in kinds(chip, model.PAYLOAD_DISCARDED)] == [501, 500]


def test_late_bad_packet_is_counted_as_bad_and_not_reported():
    flow = checked_flow()
    chip = chip_with(flow)
    send(chip, flow, 500)
    send(chip, flow, 500, status="malformed")
    send(chip, flow, 500, status="mac_error")
    send(chip, flow, 500)
    counters = chip.counters
    assert counters["MALFORMED"] == 1 and counters["MAC_ERRORS"] == 1 and counters["LATE_DISCARDED"] == 1
    assert kinds(chip, model.PAYLOAD_DISCARDED) == []


def test_unchecked_flows_are_never_held_counted_late_or_reported():
    for options in ({"check": 0}, {"format_code": 6}):
        flow = checked_flow(**options)
        chip = chip_with(flow)
        for number in (500, 502, 501, 501):
            send(chip, flow, number)
        send(chip, flow, 503, status="malformed")
        send(chip, flow, 504, no_slot=True)
        assert chip.holds == [] and unpacked(chip, flow) == []
        assert chip.counters["LATE_DISCARDED"] == 0 and chip.counters["MALFORMED"] == 1
        assert chip.counters["NO_SLOT"] == 1 and kinds(chip, model.PAYLOAD_DISCARDED) == []


def test_duplicate_of_a_waiting_packet_is_late():
    flow = checked_flow()
    chip = chip_with(flow)
    for number in (100, 102, 102, 101, 103):
        send(chip, flow, number)
    assert unpacked(chip, flow) == [100, 101, 102, 103]
    assert chip.counters["LATE_DISCARDED"] == 1 and chip.counters["HOLD_LOST"] == 0


def test_packet_far_above_the_gap_ends_the_hold():
    flow = checked_flow()
    chip = chip_with(flow)
    for number in (100, 102, 101 + 1_023):
        send(chip, flow, number)
    assert chip.holds[0].waiting.keys() == {102, 1_124}
    send(chip, flow, 101 + 1_024)
    assert chip.holds == [] and unpacked(chip, flow) == [100, 102, 1_124, 1_125]
    assert chip.counters["HOLD_LOST"] == 1_022
    assert kinds(chip, model.HOLD_LOSS) == [101 | (1_022 << 32)]


def test_restart_ends_the_hold_but_the_expected_number_fills_it():
    flow = checked_flow()
    chip = chip_with(flow)
    for number in (100, 102):
        send(chip, flow, number)
    send(chip, flow, 101, ssrc=flow.ssrc + 1)
    assert chip.holds == [] and unpacked(chip, flow) == [100, 101, 102]
    assert model.SEQUENCE.unpack(chip.sequence[flow.index])["highest"] == 101
    for number in (5_000, 5_002):
        send(chip, flow, number, ssrc=flow.ssrc + 1)
    send(chip, flow, 5_003, ssrc=flow.ssrc + 2)
    assert chip.holds == [] and unpacked(chip, flow)[-2:] == [5_002, 5_003]
    assert chip.counters["HOLD_LOST"] == 1


def test_fill_with_a_new_ssrc_restarts_at_its_number():
    flow = checked_flow()
    filler = checked_flow(2, check=0)
    chip = chip_with(flow, filler)
    for number in (100, 102, 103):
        send(chip, flow, number)
    assert send(chip, flow, 101, ssrc=flow.ssrc + 1) == model.CLASS_RESTART
    sequence = model.SEQUENCE.unpack(chip.sequence[flow.index])
    assert sequence["highest"] == 101 and sequence["ssrc"] == flow.ssrc + 1 and sequence["ssrc_mismatch"] == 1
    assert unpacked(chip, flow) == [100, 101, 102, 103]
    assert send(chip, flow, 104, ssrc=flow.ssrc + 1) == model.CLASS_AHEAD
    assert len(chip.holds) == 1
    for number in range(8):
        send(chip, filler, 1_000 + number)
    assert chip.holds == [] and unpacked(chip, flow) == [100, 101, 102, 103, 104]
    assert chip.counters["HOLD_LOST"] == 2 and kinds(chip, model.HOLD_LOSS) == [102 | (2 << 32)]
    assert kinds(chip, model.SSRC_MISMATCH) == [flow.ssrc + 1]


def test_new_ssrc_below_highest_restarts():
    flow = checked_flow()
    chip = chip_with(flow)
    for number in range(500, 510):
        send(chip, flow, number)
    assert send(chip, flow, 503, ssrc=flow.ssrc + 1) == model.CLASS_RESTART
    for number in range(504, 513):
        assert send(chip, flow, number, ssrc=flow.ssrc + 1) == model.CLASS_NEXT
    sequence = model.SEQUENCE.unpack(chip.sequence[flow.index])
    assert sequence["highest"] == 512 and sequence["late"] == 0 and chip.counters["LATE_DISCARDED"] == 0
    assert unpacked(chip, flow) == list(range(500, 510)) + list(range(503, 513))


def test_descriptor_of_no_flow_is_an_arrival():
    flow = checked_flow()
    stranger = checked_flow(3)
    chip = chip_with(flow)
    for number in (100, 102):
        send(chip, flow, number)
    for number in range(7):
        assert send(chip, stranger, 2_000 + number) == "unknown"
    assert chip.holds and chip.holds[0].arrivals == 7
    send(chip, stranger, 2_007)
    assert chip.holds == [] and unpacked(chip, flow) == [100, 102]
    assert chip.counters["HOLD_LOST"] == 1 and chip.counters["UNKNOWN_FLOW"] == 8


def test_fill_that_leaves_packets_waiting_clears_the_count():
    flow = checked_flow()
    filler = checked_flow(2, check=0)
    chip = chip_with(flow, filler)
    for number in (100, 102, 104):
        send(chip, flow, number)
    for number in range(5):
        send(chip, filler, 1_000 + number)
    send(chip, flow, 101)
    for number in range(5, 12):
        send(chip, filler, 1_000 + number)
    assert chip.holds and chip.holds[0].expected == 103 and chip.holds[0].arrivals == 7
    send(chip, filler, 1_012)
    assert chip.holds == [] and chip.counters["HOLD_LOST"] == 1


def test_dropped_payload_fills_or_ends_a_hold_but_never_waits_or_starts_one():
    flow = checked_flow()
    chip = chip_with(flow)
    for number in (100, 102):
        send(chip, flow, number)
    send(chip, flow, 104, no_slot=True)
    assert chip.holds[0].waiting.keys() == {102}
    send(chip, flow, 101, no_slot=True)
    assert chip.holds == [] and unpacked(chip, flow) == [100, 102]
    send(chip, flow, 110, no_slot=True)
    assert chip.holds == []


def test_bad_packet_waits_in_the_hold():
    flow = checked_flow()
    chip = chip_with(flow)
    for number, status in ((100, "good"), (102, "mac_error"), (103, "good")):
        send(chip, flow, number, status)
    assert chip.holds[0].waiting.keys() == {102, 103}
    send(chip, flow, 101)
    assert unpacked(chip, flow) == [100, 101, 103]
    assert kinds(chip, model.PAYLOAD_DISCARDED) == [102]


def test_hold_times_out():
    flow = checked_flow()
    chip = chip_with(flow)
    for number in (100, 102):
        send(chip, flow, number)
    chip.advance(model.HOLD_TIMEOUT - 1_000)
    assert chip.holds
    try:
        chip.advance(1_000)
    except model.TimingError:
        pass
    else:
        raise AssertionError("a time-out at the check must be refused")
    chip.holds[0].timer = chip.stamp(3)
    chip.advance(model.HOLD_TIMEOUT + 64)
    assert chip.holds == [] and unpacked(chip, flow) == [100, 102] and chip.counters["HOLD_LOST"] == 1


def test_take_that_leaves_three_slots_free_ends_every_hold():
    first, second, filler = checked_flow(1), checked_flow(2), checked_flow(3, check=0)
    chip = chip_with(first, second, filler)
    for flow, number in ((first, 100), (first, 102), (first, 103), (second, 200), (second, 202), (first, 104)):
        send(chip, flow, number)
    assert len(chip.holds) == 2
    before = len(chip.events)
    send(chip, filler, 1)
    assert chip.holds == [] and chip.counters["HOLD_LOST"] == 2
    sources = (model.SOURCE_REORDER, model.SOURCE_PICTURE)
    grouped = [index for index in range(before, len(chip.events))
               if model.EVENT_SOURCE[model.event_type(chip.events[index][1])] in sources]
    losses = [index for index in grouped if model.event_type(chip.events[index][1]) == model.HOLD_LOSS]
    assert len(losses) == 2 and {chip.event_group.get(index) for index in grouped} == {1}


def test_blocked_event_queue_keeps_six_events():
    chip = model.Slice()
    chip.block_queue()
    for number in range(10):
        chip.emit(model.RESTART, number, 0, number)
    assert chip.release_queue() == (6, 4)
    assert model.event_type(chip.events[-1][1]) == model.EVENTS_DROPPED and chip.events[-1][1] & 0xFF == 4


def test_snapshot_and_staging_survive_a_core_reset():
    chip = model.Slice()
    chip.sequence[5] = model.SEQUENCE.pack({"ssrc": 0x1111, "highest": 0x2222})
    address = model.state_address(model.REGION_SEQUENCE, 5)
    chip.read(address)
    for word in range(3):
        chip.write(model.state_address(model.REGION_TIMING, 6, word), 0x100 + word)
    chip.core_reset()
    assert chip.read(address + 1) == 0x2222
    chip.write(model.state_address(model.REGION_TIMING, 6, 3), 0x103)
    assert chip.timing[6] == sum((0x100 + word) << (32 * word) for word in range(4))


def test_frame_starts_black_and_open_flags_clear():
    flow = checked_flow()
    chip = chip_with(flow)
    send(chip, flow, 100)
    word = model.PICTURE_A.unpack(chip.picture_a[flow.index])
    assert word["frame_black"] == 1 and word["frame_open"] == 0 and word["range_reported"] == 0


def test_fill_that_leaves_packets_waiting_restarts_the_time_out():
    flow = checked_flow()
    chip = chip_with(flow)
    for number in (100, 102, 104):
        send(chip, flow, number)
    chip.advance(model.HOLD_TIMEOUT - 10_000)
    send(chip, flow, 101)
    chip.advance(20_000)
    assert chip.holds and chip.holds[0].expected == 103
    chip.advance(model.HOLD_TIMEOUT)
    assert chip.holds == [] and unpacked(chip, flow) == [100, 101, 102, 104]


def test_line_continued_by_short_pieces_keeps_one_crc():
    flow = checked_flow(format_code=0)
    chip = chip_with(flow)
    pieces = [bytes(range(1, 5)), bytes(range(10, 18)), bytes(range(30, 34))]
    for number, piece in enumerate(pieces):
        data = PacketBuilder().video(flow.dst_ip, flow.dst_port, 500 + number, 9, flow.ssrc, [(len(piece), 0, 5)],
                                     piece)
        chip.receive(model.Packet(data))
    word = model.PICTURE_A.unpack(chip.picture_a[flow.index])
    assert word["line_open"] == 1 and word["crc"] ^ 0xFFFF_FFFF == zlib.crc32(b"".join(pieces))

import binascii
import random

import pytest

import link_model as lm


def reverse_bits(value, width):
    result = 0
    for _ in range(width):
        result = (result << 1) | (value & 1)
        value >>= 1
    return result


def crc_table():
    table = []
    for index in range(256):
        crc = index << 24
        for _ in range(8):
            crc = ((crc << 1) ^ lm.CRC_POLY) if crc & 0x80000000 else crc << 1
            crc &= lm.MASK32
        table.append(crc)
    return table


def crc_by_table(dwords):
    table = crc_table()
    crc = lm.MASK32
    for dword in dwords:
        for shift in (24, 16, 8, 0):
            byte = (dword >> shift) & 0xFF
            crc = ((crc << 8) & lm.MASK32) ^ table[((crc >> 24) ^ byte) & 0xFF]
    return crc


# CRC

def test_crc_check_value():
    # Non-reflected CRC-32 with complemented output has check value 0xFC891918.
    assert lm.crc_of_bytes(b"123456789") == 0xFC891918


def test_crc_against_reflected_zlib():
    generator = random.Random(7)
    for _ in range(20):
        data = bytes(generator.randrange(256) for _ in range(generator.randrange(1, 64)))
        mirrored = bytes(reverse_bits(byte, 8) for byte in data)
        expected = reverse_bits(binascii.crc32(mirrored), 32)
        assert lm.crc_of_bytes(data) == expected


def test_crc_serial_against_table():
    generator = random.Random(11)
    for length in (1, 2, 3, 4, 5, 17, 262):
        dwords = [generator.getrandbits(32) for _ in range(length + 1)]
        assert lm.crc_register(dwords) == crc_by_table(dwords)


def test_crc_of_good_frame_is_accepted():
    payload = list(range(1, 11))
    dwords = [lm.start_dword(lm.KIND_DATA, 10)] + payload
    assert lm.crc_dword(dwords) == ~crc_by_table(dwords) & lm.MASK32


# SCRAMBLER

def test_keystream_recurrence():
    # Output bit n+16 = n ^ n+1 ^ n+3 ^ n+12, from the taps 15, 14, 12 and 3.
    bits = lm.keystream_bits(4096)
    assert bits[:16] == [1] * 16
    for index in range(len(bits) - 16):
        assert bits[index + 16] == bits[index] ^ bits[index + 1] ^ bits[index + 3] ^ bits[index + 12]


def test_keystream_known_words():
    words = lm.keystream_words(3)
    assert words[0] & 0xFFFF == 0xFFFF
    bits = lm.keystream_bits(96)
    for position in range(3):
        for j in range(32):
            assert (words[position] >> j) & 1 == bits[32 * position + j]


def test_keystream_period_is_maximal():
    bits = lm.keystream_bits(2 * 65535 + 16)
    assert bits[65535:65535 + 64] == bits[:64]
    assert bits[:64] != bits[1:65]


def test_start_dword_sent_plain_and_pad_zero():
    payload = [0x11111111]
    packets = lm.phy_frame_packets(lm.KIND_DATA, payload)
    lanes = lm.int_to_lanes(packets[0][1])
    assert lanes[0] == lm.start_dword(lm.KIND_DATA, 1)
    keys = lm.keystream_words(3)
    assert lanes[1] == payload[0] ^ keys[1]
    assert lanes[2] == lm.crc_dword(lanes[:1] + payload) ^ keys[2]
    assert lanes[3] == 0


# FRAME SIZES

def test_max_frame_packets_and_beats():
    payload = list(range(262))
    packets = lm.phy_frame_packets(lm.KIND_DATA, payload)
    beats = lm.xb_frame_beats(lm.KIND_DATA, payload)
    assert len(packets) == 66
    assert len(beats) == 66
    assert beats[-1].dwords == 3
    assert packets[0][0] == lm.TYPE_FIRST
    assert all(packet_type == lm.TYPE_FRAME for packet_type, _ in packets[1:])
    assert lm.rows(262) == 66
    assert 3 * lm.rows(262) == 198


@pytest.mark.parametrize("length", range(1, 20))
def test_frame_round_trip(length):
    generator = random.Random(length)
    payload = [generator.getrandbits(32) for _ in range(length)]
    packets = lm.phy_frame_packets(lm.KIND_DATA, payload)
    assert len(packets) == lm.phy_packet_count(length)
    beats, good = lm.receive_phy_frame(packets)
    assert good
    assert beats == lm.xb_frame_beats(lm.KIND_DATA, payload)
    assert len(beats) == lm.rows(length)


def test_damaged_frame_fails_crc():
    payload = [5] * 9
    packets = lm.phy_frame_packets(lm.KIND_DATA, payload, flip=(3, 17))
    beats, good = lm.receive_phy_frame(packets)
    assert not good
    assert beats[-1].err
    assert lm.int_to_lanes(beats[0].data)[3] == 5 ^ (1 << 17)


def test_transmit_error_sends_register():
    payload = [9] * 6
    good = lm.phy_frame_packets(lm.KIND_DATA, payload)
    bad = lm.phy_frame_packets(lm.KIND_DATA, payload, tx_err=True)
    assert lm.int_to_lanes(good[1][1])[3] ^ lm.int_to_lanes(bad[1][1])[3] == lm.MASK32
    assert not lm.receive_phy_frame(bad)[1]


# PRIMITIVES AND CONFIGURATION

def test_credit_packet_fields():
    packet_type, data = lm.credit_packet(8, 256)
    assert packet_type == lm.TYPE_XPRIM
    assert data == (0x80 << 120) | (0x100 << 16) | 8
    assert lm.decode_credit_packet(data) == (8, 256)
    assert lm.decode_credit_packet(data | (1 << 40)) is None


def test_prim_decode_first_lane_wins():
    data = lm.lanes_to_int([0, lm.PRIM_CLOSE << 24, lm.PRIM_OPEN_ACCEPT << 24, 0])
    assert lm.decode_prim_packet(data) == ((lm.PRIM_CLOSE, 0), 1)


def test_config_packet_crc():
    beat = lm.config_packet(1, 0x08, 0x1234, tile=5)
    lanes = lm.int_to_lanes(beat.data)
    assert lm.split_start(lanes[0]) == (lm.KIND_CONFIG, 2)
    assert lanes[1] == (1 << 31) | (5 << 24) | 0x08
    assert lanes[3] == lm.crc_dword(lanes[:3])
    response = lm.int_to_lanes(lm.config_response(lanes[1], error=True).data)
    assert response[1] >> 30 & 1 == 1 and response[2] == 0


# TILE BEHAVIOUR

def open_tile(model, rate=0, persist=0):
    model.phy_address_frame(lm.address_payload(0x5000_0000_0000_0001, rate, persist, 7))
    model.xb_rx_frame_done()
    model.response(lm.RSP_ACCEPT, rate)


def open_inbound(model, rate=0, persist=0):
    model.response(lm.RSP_INBOUND, rate)
    model.xb_address_frame(lm.address_payload(0x5000_0000_0000_0002, rate, persist, 0))
    model.transmit()
    model.phy_primitive(lm.PRIM_OPEN_ACCEPT)


def request_kinds(model):
    return [request[0] for request in model.requests]


def test_open_grants_all_room():
    model = lm.TileModel(desc_depth=8)
    open_tile(model)
    assert model.requests[0][0] == lm.REQ_OPEN
    assert model.to_phy == [("prim", lm.PRIM_OPEN_ACCEPT, 0), ("credit", 8, 256)]


def test_close_voids_room_across_connections():
    model = lm.TileModel(desc_depth=8)
    for _ in range(5):
        open_tile(model)
        assert model.to_phy[-1] == ("credit", 8, 256)
        assert model.phy_data_frame(6)
        model.phy_primitive(lm.PRIM_CLOSE)
        model.xb_rx_frame_done()
        model.to_phy.clear()
    open_tile(model)
    assert model.to_phy[-1] == ("credit", 8, 256)


def test_three_full_frames_then_no_room():
    model = lm.TileModel(desc_depth=8)
    open_tile(model, rate=2)
    for _ in range(3):
        assert model.phy_data_frame(262)
    assert not model.phy_data_frame(262)
    assert model.status & lm.STATUS_OVERRUN


def test_cut_frame_is_no_crc_error():
    model = lm.TileModel(desc_depth=8)
    open_tile(model)
    assert model.phy_frame_cut(10)
    assert model.status == lm.STATUS_MALFORMED and model.crc_errors == 0
    model.xb_rx_frame_done()
    model.to_phy.clear()
    assert model.send_grant() == (1, 3)
    model.status = 0
    assert model.phy_frame_cut(262, by_first=False)
    assert model.status == 0 and model.crc_errors == 0


def test_reject_and_collision():
    model = lm.TileModel()
    model.phy_address_frame(lm.address_payload(1, 0, 0, 0))
    model.response(lm.RSP_REJECT)
    assert model.state == lm.CLOSED and model.status & lm.STATUS_OPEN_REJECTED
    model.phy_address_frame(lm.address_payload(1, 0, 0, 0))
    model.response(lm.RSP_INBOUND, 1)
    assert model.state == lm.IN_PENDING
    assert model.to_phy[-1] == ("prim", lm.PRIM_OPEN_REJECT, 1)
    model.phy_primitive(lm.PRIM_OPEN_ACCEPT)
    assert model.state == lm.OPEN and model.rate == 1


def test_idle_close_and_crossing_close():
    model = lm.TileModel()
    open_tile(model, persist=1)
    model.write(lm.REG_IDLE_LIMIT, 3)
    assert not model.tick() and not model.tick()
    assert model.tick()
    assert model.requests[-1][0] == lm.REQ_CLOSE
    model.response(lm.RSP_CLOSE)
    model.phy_primitive(lm.PRIM_CLOSE)
    assert model.status & lm.STATUS_UNEXPECTED == 0
    model.response(7)
    assert model.status & lm.STATUS_UNEXPECTED


def test_link_down_while_open_pending():
    model = lm.TileModel()
    model.phy_address_frame(lm.address_payload(1, 0, 0, 0))
    model.xb_rx_frame_done()
    model.link_down()
    assert model.read(lm.REG_CONN_STATE) & 3 == lm.OUT_PENDING
    assert not model.phy_address_frame(lm.address_payload(2, 0, 0, 0))
    assert model.to_phy[-1] == ("prim", lm.PRIM_OPEN_REJECT, 0)
    model.response(lm.RSP_ACCEPT)
    assert model.requests[-1][0] == lm.REQ_CLOSE and model.state == lm.CLOSED
    model.response(lm.RSP_INBOUND)
    model.link_down()
    assert model.requests[-1][0] == lm.REQ_REJECT and model.state == lm.CLOSED


def test_frames_outside_open_are_dropped_silently():
    model = lm.TileModel()
    assert not model.phy_data_frame(6)
    model.phy_credit(4, 100)
    assert model.status == 0 and model.tx_frame_credits == 0


def test_status_event_beats_clear():
    model = lm.TileModel()
    model.status = lm.STATUS_CRC_ERROR | lm.STATUS_MALFORMED
    model.write(lm.REG_STATUS, 0xFFFFFFFF, events=lm.STATUS_CRC_ERROR)
    assert model.read(lm.REG_STATUS) == lm.STATUS_CRC_ERROR
    model.write(lm.REG_STATUS, 0xFFFFFFFF, events=1 << 6)
    assert model.read(lm.REG_STATUS) == 0


def test_chain_hop_and_registers():
    model = lm.TileModel(desc_depth=8)
    assert model.chain(lm.chain_request(2, 0, 0x04)) == ("forward", lm.chain_request(1, 0, 0x04))
    assert model.chain(lm.chain_request(0, 0, 0x04)) == ("respond", lm.chain_response(0x10008))
    model.chain(lm.chain_request(0, 1, 0x08, 0xABCD1234))
    assert model.read(lm.REG_IDLE_LIMIT) == 0x1234
    assert model.chain(lm.chain_request(0, 0, 0x40))[1] == lm.chain_response(0)


# CONNECTION BOUNDARIES

def test_close_request_follows_the_last_received_frame():
    model = lm.TileModel(desc_depth=8)
    open_tile(model, rate=2)
    for _ in range(3):
        assert model.phy_data_frame(262)
    model.phy_primitive(lm.PRIM_CLOSE)
    assert model.read(lm.REG_CONN_STATE) & 3 == lm.CLOSED
    assert request_kinds(model) == [lm.REQ_OPEN]
    model.xb_rx_frame_done()
    model.xb_rx_frame_done()
    assert request_kinds(model) == [lm.REQ_OPEN]
    model.xb_rx_frame_done()
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE]
    assert model.read(lm.REG_RX_FRAMES) == 4


def test_new_open_waits_behind_the_close_but_not_for_its_own_address_frame():
    model = lm.TileModel()
    open_tile(model)
    assert model.phy_data_frame(10)
    model.phy_primitive(lm.PRIM_BREAK)
    assert model.phy_address_frame(lm.address_payload(0x77, 0, 0, 3))
    assert model.state == lm.OUT_PENDING
    assert request_kinds(model) == [lm.REQ_OPEN]
    model.xb_rx_frame_done()
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE, lm.REQ_OPEN]
    assert model.requests[-1][1] == 0x77
    assert len(model.rx_path) == 1


@pytest.mark.parametrize("event", ["link_down", "idle_timer", "answer"])
def test_requests_of_other_events_wait_for_the_receive_path(event):
    model = lm.TileModel()
    if event == "answer":
        model.phy_address_frame(lm.address_payload(0x10, 0, 0, 0))
        model.response(lm.RSP_INBOUND)
        model.phy_primitive(lm.PRIM_OPEN_REJECT)
        expected = [lm.REQ_OPEN, lm.REQ_REJECT]
    else:
        open_tile(model, persist=1)
        assert model.phy_data_frame(20)
        expected = [lm.REQ_OPEN, lm.REQ_CLOSE]
        if event == "link_down":
            model.link_down()
        else:
            model.write(lm.REG_IDLE_LIMIT, 1)
            assert model.tick()
            assert model.to_phy[-1] == ("prim", lm.PRIM_CLOSE, 0)
    assert model.state == lm.CLOSED
    assert request_kinds(model) == expected[:1]
    model.xb_rx_frame_done()
    assert request_kinds(model) == expected


def test_close_response_waits_for_the_transmit_path():
    model = lm.TileModel()
    open_tile(model)
    model.xb_tx_frame(6)
    model.xb_tx_frame(262)
    assert model.transmit() == 0
    model.response(lm.RSP_CLOSE)
    assert model.read(lm.REG_CONN_STATE) & 3 == lm.OPEN
    assert ("prim", lm.PRIM_CLOSE, 0) not in model.to_phy
    model.phy_credit(1, 2)
    assert model.transmit() == 1
    assert model.state == lm.OPEN
    model.phy_credit(1, 66)
    assert model.transmit() == 1
    assert model.to_phy[-3:] == [("frame", lm.KIND_DATA, 6), ("frame", lm.KIND_DATA, 262),
                                 ("prim", lm.PRIM_CLOSE, 0)]
    assert model.read(lm.REG_CONN_STATE) == lm.CLOSED
    assert model.status == 0
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE]


def test_close_response_with_an_empty_transmit_path_closes_at_once():
    model = lm.TileModel()
    open_tile(model)
    model.response(lm.RSP_CLOSE)
    assert model.state == lm.CLOSED
    assert model.to_phy[-1] == ("prim", lm.PRIM_CLOSE, 0)
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE]


def test_events_while_the_close_response_waits():
    model = lm.TileModel()
    open_tile(model)
    model.xb_tx_frame(6)
    model.response(lm.RSP_CLOSE)
    model.response(lm.RSP_CLOSE)
    assert model.status == 0
    model.response(lm.RSP_INBOUND, 1)
    model.xb_address_frame(lm.address_payload(0x99, 1, 0, 0))
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_REJECT]
    assert model.state == lm.OPEN and model.status == 0
    model.phy_credit(1, 2)
    model.transmit()
    assert model.to_phy[-2:] == [("frame", lm.KIND_DATA, 6), ("prim", lm.PRIM_CLOSE, 0)]
    assert model.state == lm.CLOSED and not model.tx_path
    assert model.status == lm.STATUS_UNEXPECTED
    assert model.to_phy.count(("prim", lm.PRIM_CLOSE, 0)) == 1
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_REJECT, lm.REQ_CLOSE]


@pytest.mark.parametrize("event", ["phy_close", "link_down", "idle_timer", "accept"])
def test_close_wait_ends_as_in_open(event):
    model = lm.TileModel()
    open_tile(model, persist=1)
    model.xb_tx_frame(6)
    model.response(lm.RSP_CLOSE)
    closes_before = model.to_phy.count(("prim", lm.PRIM_CLOSE, 0))
    if event == "accept":
        model.response(lm.RSP_ACCEPT)
        assert model.state == lm.OPEN and model.status == lm.STATUS_UNEXPECTED
        return
    if event == "phy_close":
        model.phy_primitive(lm.PRIM_CLOSE)
    elif event == "link_down":
        model.link_down()
    else:
        model.write(lm.REG_IDLE_LIMIT, 1)
        assert model.tick()
    assert model.state == lm.CLOSED
    assert request_kinds(model)[-1] == lm.REQ_CLOSE
    closes = model.to_phy.count(("prim", lm.PRIM_CLOSE, 0)) - closes_before
    assert closes == (1 if event == "idle_timer" else 0)
    model.phy_credit(1, 2)
    model.transmit()
    assert ("frame", lm.KIND_DATA, 6) not in model.to_phy
    assert model.status == lm.STATUS_UNEXPECTED
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE]


def test_stale_frames_do_not_block_the_inbound_address_frame():
    model = lm.TileModel()
    open_tile(model)
    model.xb_tx_frame(6)
    model.xb_tx_frame(10)
    model.phy_primitive(lm.PRIM_CLOSE)
    model.response(lm.RSP_INBOUND)
    model.xb_address_frame(lm.address_payload(0x42, 0, 1, 0))
    assert model.transmit() == 3
    assert model.to_phy[-1] == ("frame", lm.KIND_ADDRESS, 6)
    assert model.status == lm.STATUS_UNEXPECTED
    model.phy_primitive(lm.PRIM_OPEN_ACCEPT)
    assert model.state == lm.OPEN and model.persist == 1
    model.phy_credit(4, 16)
    model.xb_tx_frame(3)
    model.transmit()
    frames = [entry for entry in model.to_phy if entry[0] == "frame"]
    assert frames == [("frame", lm.KIND_ADDRESS, 6), ("frame", lm.KIND_DATA, 3)]


def test_stale_frames_never_reach_the_next_connection():
    model = lm.TileModel()
    open_tile(model)
    model.xb_tx_frame(6)
    model.phy_primitive(lm.PRIM_CLOSE)
    model.phy_address_frame(lm.address_payload(0x43, 0, 0, 0))
    model.xb_rx_frame_done()
    model.response(lm.RSP_ACCEPT)
    model.xb_tx_frame(7)
    model.phy_credit(4, 16)
    assert model.transmit() == 2
    frames = [entry for entry in model.to_phy if entry[0] == "frame"]
    assert frames == [("frame", lm.KIND_DATA, 7)]
    assert model.status == lm.STATUS_UNEXPECTED
    assert model.read(lm.REG_CONN_STATE) >> 8 & 0x3F == 3


def test_frames_taken_after_the_response_are_not_stale():
    model = lm.TileModel()
    open_inbound(model)
    model.xb_tx_frame(6)
    model.phy_credit(1, 2)
    assert model.transmit() == 1
    assert model.to_phy[-1] == ("frame", lm.KIND_DATA, 6)
    assert model.status == 0


# CLOSE REQUEST AFTER A CLOSE RESPONSE

def test_close_response_gives_a_close_request_behind_the_received_frames():
    model = lm.TileModel(desc_depth=8)
    open_tile(model)
    assert model.phy_data_frame(262)
    assert model.phy_data_frame(6)
    model.response(lm.RSP_CLOSE)
    assert model.state == lm.CLOSED
    assert model.to_phy[-1] == ("prim", lm.PRIM_CLOSE, 0)
    assert request_kinds(model) == [lm.REQ_OPEN]
    model.xb_rx_frame_done()
    assert request_kinds(model) == [lm.REQ_OPEN]
    model.xb_rx_frame_done()
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE]


def test_close_request_of_a_drained_close_also_waits_for_the_receive_path():
    model = lm.TileModel()
    open_tile(model)
    model.xb_tx_frame(10)
    assert model.phy_data_frame(20)
    model.response(lm.RSP_CLOSE)
    model.phy_credit(1, 3)
    assert model.transmit() == 1
    assert model.to_phy[-2:] == [("frame", lm.KIND_DATA, 10), ("prim", lm.PRIM_CLOSE, 0)]
    assert model.state == lm.CLOSED
    assert request_kinds(model) == [lm.REQ_OPEN]
    model.xb_rx_frame_done()
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE]


def test_next_open_queues_behind_the_answering_close_request():
    model = lm.TileModel()
    open_tile(model)
    assert model.phy_data_frame(8)
    model.response(lm.RSP_CLOSE)
    assert model.phy_address_frame(lm.address_payload(0x55, 0, 0, 1))
    assert request_kinds(model) == [lm.REQ_OPEN]
    model.xb_rx_frame_done()
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE, lm.REQ_OPEN]


@pytest.mark.parametrize("first", ["phy_close", "response"])
def test_close_response_and_phy_close_give_one_close_request(first):
    model = lm.TileModel()
    open_tile(model)
    if first == "phy_close":
        model.phy_primitive(lm.PRIM_CLOSE)
        model.response(lm.RSP_CLOSE)
    else:
        model.response(lm.RSP_CLOSE)
        model.phy_primitive(lm.PRIM_CLOSE)
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_CLOSE]
    primitives = model.to_phy.count(("prim", lm.PRIM_CLOSE, 0))
    assert primitives == (0 if first == "phy_close" else 1)
    assert model.status == 0


# NO GRANT WHILE A REQUEST WAITS

def test_first_grant_of_an_inbound_connection_follows_the_accept_request():
    model = lm.TileModel(desc_depth=8)
    model.arbiter_ready = False
    open_inbound(model)
    assert model.state == lm.OPEN
    assert request_kinds(model) == [lm.REQ_ACCEPT]
    assert not [entry for entry in model.to_phy if entry[0] == "credit"]
    model.take_requests()
    assert model.to_phy[-1] == ("credit", 8, 256)


def test_grant_waits_for_every_held_request():
    model = lm.TileModel(desc_depth=8)
    open_tile(model, persist=1)
    model.arbiter_ready = False
    assert model.phy_data_frame(6)
    model.xb_rx_frame_done()
    model.xb_tx_frame(6)
    model.response(lm.RSP_CLOSE)
    model.response(lm.RSP_INBOUND)
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_REJECT]
    assert model.send_grant() is None
    model.take_requests()
    assert model.to_phy[-1] == ("credit", 1, 2)
    assert model.send_grant() is None


def test_grant_waits_for_a_request_behind_the_receive_path():
    model = lm.TileModel(desc_depth=8)
    open_tile(model)
    model.xb_tx_frame(6)
    model.response(lm.RSP_CLOSE)
    assert model.phy_data_frame(30)
    model.response(lm.RSP_INBOUND)
    assert model.waiting_requests
    assert model.send_grant() is None
    model.xb_rx_frame_done()
    assert request_kinds(model) == [lm.REQ_OPEN, lm.REQ_REJECT]
    assert model.to_phy[-1] == ("credit", 1, 8)


# GENERATED CASES

def test_committed_cases_are_current(tmp_path):
    import pathlib
    import subprocess
    import sys
    here = pathlib.Path(__file__).resolve().parent
    committed = here.parent / "tests" / "cases" / "tile"
    subprocess.run([sys.executable, str(here / "gen_cases.py"), "--out", str(tmp_path)], check=True)
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == sorted(path.name for path in committed.iterdir())
    for name in names:
        assert (tmp_path / name).read_text() == (committed / name).read_text(), name

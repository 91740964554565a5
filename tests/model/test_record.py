# Record format tests

import random
import zlib

import pytest

from model import record

CHECK_STRING = b"123456789"


def make_fragment(stream, seq, payload, length=None):
    """Build a fragment by hand from the specification's byte table."""
    if length is None:
        length = len(payload)
    head = bytes([stream, seq, length >> 8, length & 0xFF])
    crc = zlib.crc32(head + payload)
    return head + payload + crc.to_bytes(4, "little")


def payload_of(length, seed=1):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(length))


# CRC-32 known values

def test_crc32_check_value():
    assert record.crc32(CHECK_STRING) == 0xCBF43926


def test_crc32_empty():
    assert record.crc32(b"") == 0


def test_crc32_against_zlib():
    generator = random.Random(7)
    for length in (1, 4, 63, 64, 1031, 1032):
        data = bytes(generator.randrange(256) for _ in range(length))
        assert record.crc32(data) == zlib.crc32(data)


def test_crc32_residue_of_intact_fragment():
    fragment = make_fragment(3, 9, payload_of(100))
    # Residue 0xDEBB20E3 before the final XOR is 0x2144DF1C after it
    assert record.crc32(fragment) == 0x2144DF1C


# Fragment build

@pytest.mark.parametrize("length", [56, 57, 64, 1000, 1024])
def test_build_fragment_layout(length):
    payload = payload_of(length, seed=length)
    built = record.build_fragment(17, 200, payload)
    assert built == make_fragment(17, 200, payload)
    assert len(built) == length + 8
    assert built[0] == 17 and built[1] == 200
    assert int.from_bytes(built[2:4], "big") == length
    assert built[4:4 + length] == payload
    assert int.from_bytes(built[-4:], "little") == zlib.crc32(built[:-4])


def test_build_fragment_sequence_byte():
    built = record.build_fragment(255, 255, payload_of(56))
    assert built[0] == 255 and built[1] == 255


# Fragment check

@pytest.mark.parametrize("length", [56, 1024])
def test_fragment_ok_accepts_limits(length):
    assert record.fragment_ok(make_fragment(1, 2, payload_of(length)))


@pytest.mark.parametrize("length", [0, 1, 55, 1025, 1500])
def test_fragment_ok_rejects_bad_length(length):
    assert not record.fragment_ok(make_fragment(1, 2, payload_of(length)))


def test_fragment_ok_rejects_length_field_mismatch():
    payload = payload_of(100)
    assert not record.fragment_ok(make_fragment(1, 2, payload, length=99))
    assert not record.fragment_ok(make_fragment(1, 2, payload, length=101))


def test_fragment_ok_rejects_truncated_and_padded():
    fragment = make_fragment(1, 2, payload_of(100))
    assert not record.fragment_ok(fragment[:-1])
    assert not record.fragment_ok(fragment + b"\x00")


def test_fragment_ok_rejects_every_single_bit_flip():
    fragment = make_fragment(5, 6, payload_of(56, seed=3))
    assert record.fragment_ok(fragment)
    for bit in range(len(fragment) * 8):
        damaged = bytearray(fragment)
        damaged[bit // 8] ^= 1 << (bit % 8)
        assert not record.fragment_ok(bytes(damaged)), f"bit {bit} accepted"


def test_fragment_ok_rejects_big_endian_crc():
    good = make_fragment(1, 2, payload_of(64))
    crc = int.from_bytes(good[-4:], "little")
    swapped = good[:-4] + crc.to_bytes(4, "big")
    assert crc.to_bytes(4, "big") != crc.to_bytes(4, "little")
    assert not record.fragment_ok(swapped)


# Resume header

def test_resume_header_layout():
    header = record.resume_header(0x0102030405060708, 0x1112131415161718)
    assert header == bytes(range(1, 9)) + bytes(range(0x11, 0x19))


def test_resume_header_values():
    assert record.resume_header(0, 0) == bytes(16)
    header = record.resume_header(8100, 9000)
    assert len(header) == 16
    assert int.from_bytes(header[:8], "big") == 8100
    assert int.from_bytes(header[8:], "big") == 9000
    big = (1 << 40) + 3
    header = record.resume_header(big, big + 64)
    assert int.from_bytes(header[:8], "big") == big
    assert int.from_bytes(header[8:], "big") == big + 64


# Record parsing

def test_parse_records_round_trip():
    generator = random.Random(11)
    expected = []
    stream_bytes = b""
    for index in range(40):
        stream = generator.randrange(256)
        seq = index % 256
        payload = payload_of(generator.randrange(56, 1025), seed=index)
        expected.append((stream, seq, payload))
        stream_bytes += make_fragment(stream, seq, payload)
    parsed = [(s, q, bytes(p)) for s, q, p in record.parse_records(stream_bytes)]
    assert parsed == expected


def test_parse_records_limits_and_empty():
    assert list(record.parse_records(b"")) == []
    data = make_fragment(0, 0, payload_of(56)) + make_fragment(31, 255, payload_of(1024))
    parsed = [(s, q, bytes(p)) for s, q, p in record.parse_records(data)]
    assert parsed == [(0, 0, payload_of(56)), (31, 255, payload_of(1024))]

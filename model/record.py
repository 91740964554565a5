# Fragment records and resume header

import zlib

MIN_PAYLOAD = 56
MAX_PAYLOAD = 1024
HEADER_BYTES = 4
CRC_BYTES = 4
RECORD_OVERHEAD = HEADER_BYTES + CRC_BYTES
RESUME_HEADER_BYTES = 16
CRC_RESIDUE = 0xDEBB20E3


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


def build_fragment(stream, seq, payload):
    if not 0 <= stream <= 255 or not 0 <= seq <= 255:
        raise ValueError("stream and sequence number are bytes")
    header = bytes((stream, seq, len(payload) >> 8, len(payload) & 0xFF))
    body = header + bytes(payload)
    return body + crc32(body).to_bytes(4, "little")


def record_length(data, offset=0):
    return RECORD_OVERHEAD + ((data[offset + 2] << 8) | data[offset + 3])


def fragment_ok(data):
    if len(data) < RECORD_OVERHEAD + MIN_PAYLOAD:
        return False
    length = (data[2] << 8) | data[3]
    if not MIN_PAYLOAD <= length <= MAX_PAYLOAD:
        return False
    if len(data) != RECORD_OVERHEAD + length:
        return False
    return crc32(bytes(data[:-CRC_BYTES])) == int.from_bytes(data[-CRC_BYTES:], "little")


def resume_header(r, f):
    return r.to_bytes(8, "big") + f.to_bytes(8, "big")


def parse_resume_header(data):
    if len(data) < RESUME_HEADER_BYTES:
        raise ValueError("resume header is 16 bytes")
    return int.from_bytes(data[0:8], "big"), int.from_bytes(data[8:16], "big")


def record_starts(data):
    starts = []
    offset = 0
    while offset + HEADER_BYTES <= len(data):
        starts.append(offset)
        offset += record_length(data, offset)
    if offset != len(data):
        raise ValueError("stream does not end on a record boundary")
    return starts


def parse_records(data, check_crc=True):
    records = []
    offset = 0
    while offset < len(data):
        if offset + HEADER_BYTES > len(data):
            raise ValueError("truncated record header at offset %d" % offset)
        end = offset + record_length(data, offset)
        if end > len(data):
            raise ValueError("truncated record at offset %d" % offset)
        record = bytes(data[offset:end])
        if check_crc and not fragment_ok(record):
            raise ValueError("bad record at offset %d" % offset)
        records.append((record[0], record[1], record[HEADER_BYTES:-CRC_BYTES]))
        offset = end
    return records

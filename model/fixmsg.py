# ---------------------------------------------------------------------------
# fixmsg.py  Tag-value message fields, CheckSum and BCD functions
# ---------------------------------------------------------------------------

SOH = 0x01

HEADER_BYTES = 17
TRAILER_BYTES = 7
BODY_LENGTH_OFFSET = 12
SEQ_DIGITS = 9
TIME_CHARS = 24
SEARCH_BYTES = 128
CHECKSUM_MIN_LENGTH = 68
SEQ_MODULUS = 10 ** SEQ_DIGITS


# BCD
def to_bcd(value, digits=SEQ_DIGITS):
    result = 0
    for position in range(digits):
        result |= (value % 10) << (4 * position)
        value //= 10
    return result


def from_bcd(bcd, digits=SEQ_DIGITS):
    value = 0
    for position in reversed(range(digits)):
        value = value * 10 + ((bcd >> (4 * position)) & 0xF)
    return value


def seq_digits(value):
    return b"%09d" % (value % SEQ_MODULUS)


# Nibble-wise decimal read: a malformed byte contributes its low four bits
def read_decimal(data, offset, digits):
    value = 0
    for index in range(digits):
        value = value * 10 + (data[offset + index] & 0x0F)
    return value


# CheckSum
def checksum_value(data):
    return sum(data[:len(data) - TRAILER_BYTES]) % 256


def checksum_field_offset(length):
    return length - 4


def write_checksum(data, value):
    offset = checksum_field_offset(len(data))
    data[offset:offset + 3] = b"%03d" % (value % 256)


def body_length(length):
    return length - HEADER_BYTES - TRAILER_BYTES


def checksum_ok(data):
    offset = checksum_field_offset(len(data))
    return bytes(data[offset - 3:offset]) == b"10=" and read_decimal(data, offset, 3) == checksum_value(data)


# Field search
def find_tag(data, tag, limit=None):
    """Offset of the first SOH<tag>= lying wholly within the first limit bytes, or None."""
    pattern = bytes([SOH]) + tag + b"="
    end = len(data) if limit is None else min(len(data), limit)
    position = bytes(data[:end]).find(pattern)
    if position < 0:
        return None
    return position


def read_field_digits(data, tag, limit=None):
    """Digits of the first well-formed field (SOH, tag, =, 1 to 9 digits, SOH) within limit bytes; else None."""
    window = bytes(data if limit is None else data[:limit])
    pattern = bytes([SOH]) + tag + b"="
    position = window.find(pattern)
    while position >= 0:
        start = position + len(pattern)
        end = window.find(bytes([SOH]), start)
        if end < 0:
            return None
        digits = window[start:end]
        if 1 <= len(digits) <= SEQ_DIGITS and all(0x30 <= byte <= 0x39 for byte in digits):
            return digits
        position = window.find(pattern, position + 1)
    return None


def read_number_field(data, tag, limit=None):
    """Value of the first well-formed field within limit bytes; else None."""
    digits = read_field_digits(data, tag, limit)
    return None if digits is None else int(digits)


# Sending order across the MsgSeqNum wrap
def seq_below(value, other):
    """True when value precedes other by less than half the modulus."""
    return 0 < (other - value) % SEQ_MODULUS < SEQ_MODULUS // 2


# Message building
def build_message(fields, begin=b"FIX.4.4"):
    """A whole message from (tag, value) pairs, with padded BodyLength and CheckSum."""
    body = b"".join(b"%s=%s\x01" % (tag, value) for tag, value in fields)
    data = bytearray(b"8=" + begin + b"\x01" + b"9=%04d\x01" % len(body) + body + b"10=000\x01")
    write_checksum(data, checksum_value(data))
    return data


def slot_offsets(data):
    """MsgSeqNum and SendingTime slot offsets (first digit and first character)."""
    seq = find_tag(data, b"34")
    time = find_tag(data, b"52")
    return seq + 4, time + 4

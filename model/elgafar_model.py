#!/usr/bin/env python3
# Elgafar-CRE reference model

import zlib

# GF(2^7) tables
FIELD_POLY = 0x89
FIELD_ORDER = 127
BCH_GENERATOR = 0x4377
BCH_LENGTH = 78

EXP = [0] * (2 * FIELD_ORDER)
LOG = [0] * 128
value = 1
for power in range(FIELD_ORDER):
    EXP[power] = value
    EXP[power + FIELD_ORDER] = value
    LOG[value] = power
    value <<= 1
    if value & 0x80:
        value ^= FIELD_POLY


def gf_mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_pow(a, n):
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % FIELD_ORDER]


def gf_div(a, b):
    if a == 0:
        return 0
    return EXP[(LOG[a] - LOG[b]) % FIELD_ORDER]


def parity(word):
    return bin(word).count("1") & 1


# BCH store code
NO_ERROR = "none"
CORRECTED_ONE = "corrected-one"
CORRECTED_TWO = "corrected-two"
UNCORRECTABLE = "uncorrectable"


def bch_encode(data):
    remainder = data << 14
    for bit in range(77, 13, -1):
        if remainder >> bit & 1:
            remainder ^= BCH_GENERATOR << (bit - 14)
    overall = parity(data) ^ parity(remainder)
    return remainder | overall << 14


def bch_decode(data, check):
    """Return (result, corrected data, corrected check)."""
    codeword = (data << 14) | (check & 0x3FFF)
    s1 = 0
    s3 = 0
    for position in range(BCH_LENGTH):
        if codeword >> position & 1:
            s1 ^= EXP[position]
            s3 ^= EXP[(3 * position) % FIELD_ORDER]
    overall = parity(data) ^ parity(check & 0x7FFF)
    t = s3 ^ gf_pow(s1, 3)

    # select a row of the result table
    flips = []
    flip_parity = False
    if s1 == 0 and s3 == 0:
        if overall == 0:
            return NO_ERROR, data, check
        flip_parity = True
        result = CORRECTED_ONE
    elif s1 != 0 and t == 0:
        flips = [LOG[s1]]
        if overall == 1:
            result = CORRECTED_ONE
        else:
            flip_parity = True
            result = CORRECTED_TWO
    elif s1 != 0 and overall == 0:
        flips = [position for position in range(BCH_LENGTH)
                 if gf_mul(gf_pow(s1, 2), EXP[-position % FIELD_ORDER])
                 ^ gf_mul(t, EXP[(-2 * position) % FIELD_ORDER]) == s1]
        if len(flips) != 2:
            return UNCORRECTABLE, data, check
        result = CORRECTED_TWO
    else:
        return UNCORRECTABLE, data, check
    if any(position >= BCH_LENGTH for position in flips):
        return UNCORRECTABLE, data, check

    # apply the flips
    for position in flips:
        codeword ^= 1 << position
    corrected_check = (codeword & 0x3FFF) | ((check & 0x4000) ^ (flip_parity << 14))
    return result, codeword >> 14, corrected_check


# Hsiao SEC-DED
def hsiao_columns(data_width, check_width):
    vectors = [vector for vector in range(1 << check_width)
               if bin(vector).count("1") >= 3 and bin(vector).count("1") & 1]
    vectors.sort(key=lambda vector: (bin(vector).count("1"), vector))
    return vectors[:data_width]


COLUMNS = {(56, 8): hsiao_columns(56, 8), (41, 7): hsiao_columns(41, 7)}


def secded_encode(data, data_width=56, check_width=8):
    check = 0
    for bit, column in enumerate(COLUMNS[(data_width, check_width)]):
        if data >> bit & 1:
            check ^= column
    return check


def secded_decode(data, check, data_width=56, check_width=8):
    """Return (corrected data, corrected, uncorrectable)."""
    columns = COLUMNS[(data_width, check_width)]
    syndrome = secded_encode(data, data_width, check_width) ^ check
    if syndrome == 0:
        return data, False, False
    if syndrome in columns:
        return data ^ 1 << columns.index(syndrome), True, False
    if bin(syndrome).count("1") == 1:
        return data, True, False
    return data, False, True


# CRC-32 over store words
CRC_REFLECTED = 0xEDB88320
CRC_INIT = 0xFFFFFFFF


def crc32_word(crc, data):
    for byte_index in range(8):
        crc ^= data >> (8 * byte_index) & 0xFF
        for _ in range(8):
            crc = (crc >> 1) ^ (CRC_REFLECTED if crc & 1 else 0)
    return crc


def segment_crc(words):
    crc = CRC_INIT
    for word in words:
        crc = crc32_word(crc, word)
    return crc ^ 0xFFFFFFFF


def zlib_segment_crc(words):
    return zlib.crc32(b"".join(word.to_bytes(8, "little") for word in words))


# Index records
def pack_header(log_start, sequence, not_replayable):
    return (log_start & 0x1FF) | (sequence & 0xFFFF) << 9 | int(not_replayable) << 25


def unpack_header(record):
    return record & 0x1FF, record >> 9 & 0xFFFF, bool(record >> 25 & 1)


def pack_segment_record(crc, segment, lane, sequence):
    return crc & 0xFFFFFFFF | (segment & 7) << 32 | (lane & 1) << 35 | (sequence & 0xFFFF) << 36


def unpack_segment_record(record):
    return record & 0xFFFFFFFF, record >> 32 & 7, record >> 35 & 1, record >> 36 & 0xFFFF


def index_address(lane, segment):
    return 1 + 8 * lane + segment


def index_macro_word(record):
    return secded_encode(record, 56, 8) << 56 | record


def log_entry(sample, tag):
    data = (tag & 0x1FF) << 32 | sample & 0xFFFFFFFF
    return secded_encode(data, 41, 7) << 41 | data

"""DPCCH chips of one user, from the long code, the pilot table and the decided bits."""

import numpy as np

from . import longcode

SLOT_CHIPS = 2560
SYMBOL_CHIPS = 256
FRAME_CHIPS = longcode.FRAME_CHIPS

# Symbol fields per slot format: (pilot, tfci, fbi, tpc) symbol counts
SLOT_FORMATS = {
    0: (6, 2, 0, 2),
    1: (8, 0, 0, 2),
    2: (5, 2, 1, 2),
    3: (7, 0, 1, 2),
}

_sequence_cache = {}


def _sequence(initial, taps, length):
    """LFSR sequence whose element i+25 is the XOR of elements i+t over taps."""
    values = bytearray(length)
    for bit in range(25):
        values[bit] = (initial >> bit) & 1
    for index in range(length - 25):
        total = 0
        for tap in taps:
            total ^= values[index + tap]
        values[index + 25] = total
    return np.frombuffer(bytes(values), dtype=np.uint8)


def _masked_parity(sequence, mask, count):
    result = np.zeros(count, dtype=np.uint8)
    for bit in range(25):
        if (mask >> bit) & 1:
            result ^= sequence[bit:bit + count]
    return result


def _y_codes():
    if "y" not in _sequence_cache:
        y_values = _sequence(longcode.Y_INITIAL, (0, 1, 2, 3), FRAME_CHIPS + 25)
        even = _masked_parity(y_values, longcode.C2_MASK_Y_EVEN, FRAME_CHIPS)
        odd = _masked_parity(y_values, longcode.C2_MASK_Y_ODD, FRAME_CHIPS)
        _sequence_cache["y"] = (y_values[:FRAME_CHIPS].copy(), even, odd)
    return _sequence_cache["y"]


def frame_code(code_number):
    """c1 and c2' sign bits (1 for -1) for chips 0..38,399; c2' is c2 at the even chip."""
    key = ("x", code_number & 0xFFFFFF)
    if key not in _sequence_cache:
        x_values = _sequence(longcode.x_initial(code_number), (0, 3), FRAME_CHIPS + 25)
        x_even = _masked_parity(x_values, longcode.C2_MASK_X_EVEN, FRAME_CHIPS)
        x_odd = _masked_parity(x_values, longcode.C2_MASK_X_ODD, FRAME_CHIPS)
        y_first, y_even, y_odd = _y_codes()
        c1 = x_values[:FRAME_CHIPS] ^ y_first
        odd_chip = (np.arange(FRAME_CHIPS) & 1).astype(bool)
        c2 = np.where(odd_chip, x_odd ^ y_odd, x_even ^ y_even).astype(np.uint8)
        _sequence_cache[key] = (c1, c2)
    return _sequence_cache[key]


def slot_bits(slot_format, pilot_byte, record):
    """The ten DPCCH bits of a slot in symbol order. record holds tfci, fbi and tpc."""
    pilot_count, tfci_count, fbi_count, tpc_count = SLOT_FORMATS[slot_format]
    bits = [(pilot_byte >> index) & 1 for index in range(pilot_count)]
    bits += [(record.get("tfci", 0) >> index) & 1 for index in range(tfci_count)]
    bits += [(record.get("fbi", 0) >> index) & 1 for index in range(fbi_count)]
    bits += [(record.get("tpc", 0) >> index) & 1 for index in range(tpc_count)]
    assert len(bits) == 10
    return bits


def chip_signs(code_number, chip_numbers, data_bits):
    """I and Q sign bits for unwrapped chip numbers, given the DPCCH bit of each chip."""
    c1, c2 = frame_code(code_number)
    index = np.mod(chip_numbers, FRAME_CHIPS)
    c1_bits = c1[index]
    q_sign = data_bits ^ c1_bits
    i_sign = 1 ^ data_bits ^ c1_bits ^ (index & 1).astype(np.uint8) ^ c2[index]
    return i_sign.astype(np.int64), q_sign.astype(np.int64)

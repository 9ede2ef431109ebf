"""Uplink long scrambling code of 3GPP TS 25.213, section 4.3.2.2."""

DEGREE = 25
PERIOD = (1 << DEGREE) - 1
FRAME_CHIPS = 38400
C2_SHIFT = 16777232
STATE_MASK = (1 << DEGREE) - 1

# Feedback taps as polynomials over GF(2): x^25 + x^3 + 1 and x^25 + x^3 + x^2 + x + 1
X_POLY = (1 << 25) | (1 << 3) | 1
Y_POLY = (1 << 25) | (1 << 3) | (1 << 2) | (1 << 1) | 1
Y_INITIAL = STATE_MASK


def x_initial(code_number):
    return (code_number & 0xFFFFFF) | (1 << 24)


def step_x(state):
    feedback = (state ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 24)


def step_y(state):
    feedback = (state ^ (state >> 1) ^ (state >> 2) ^ (state >> 3)) & 1
    return (state >> 1) | (feedback << 24)


def unstep_x(state):
    # x(i) = x(i+25) + x(i+3); bit 24 holds x(i+24), so x(i+25) is the bit shifted out
    top = (state >> 24) & 1
    return ((state << 1) & STATE_MASK) | (top ^ ((state >> 2) & 1))


def unstep_y(state):
    top = (state >> 24) & 1
    shifted = (state << 1) & STATE_MASK
    return shifted | (top ^ ((state >> 0) & 1) ^ ((state >> 1) & 1) ^ ((state >> 2) & 1))


def parity(value):
    return bin(value).count("1") & 1


def poly_mulmod(a, b, modulus):
    result = 0
    degree = modulus.bit_length() - 1
    while b:
        if b & 1:
            result ^= a
        b >>= 1
        a <<= 1
        if (a >> degree) & 1:
            a ^= modulus
    return result


def poly_powmod(exponent, modulus):
    """x^exponent mod modulus. Bit j of the result is the weight of sequence
    element i+j in element i+exponent, so it is the XOR mask over the state."""
    result = 1
    base = 2
    while exponent:
        if exponent & 1:
            result = poly_mulmod(result, base, modulus)
        base = poly_mulmod(base, base, modulus)
        exponent >>= 1
    return result


def shift_mask_x(shift):
    return poly_powmod(shift, X_POLY)


def shift_mask_y(shift):
    return poly_powmod(shift, Y_POLY)


# c2 is read at chip 2*floor(i/2), so odd chips use the masks one shift shorter
C2_MASK_X_EVEN = shift_mask_x(C2_SHIFT)
C2_MASK_Y_EVEN = shift_mask_y(C2_SHIFT)
C2_MASK_X_ODD = shift_mask_x(C2_SHIFT - 1)
C2_MASK_Y_ODD = shift_mask_y(C2_SHIFT - 1)

# State at chip 38,400 of a frame: x is a fixed linear map of the loaded state, y a constant
FRAME_END_X_ROWS = [shift_mask_x(FRAME_CHIPS + bit) for bit in range(DEGREE)]


def apply_rows(rows, state):
    value = 0
    for bit, row in enumerate(rows):
        value |= parity(row & state) << bit
    return value


def frame_end_x(code_number):
    return apply_rows(FRAME_END_X_ROWS, x_initial(code_number))


def jump_y(state, chips):
    rows = [shift_mask_y(chips + bit) for bit in range(DEGREE)]
    return apply_rows(rows, state)


def jump_x(state, chips):
    rows = [shift_mask_x(chips + bit) for bit in range(DEGREE)]
    return apply_rows(rows, state)


FRAME_END_Y = jump_y(Y_INITIAL, FRAME_CHIPS)


def state_at(code_number, chip):
    """Generator state (x, y) at chip index 0..38,400 of a frame."""
    return jump_x(x_initial(code_number), chip), jump_y(Y_INITIAL, chip)


def chip_bits(x_state, y_state, chip):
    """c1 and c2 bits (0 for +1, 1 for -1) at chip index `chip` from that chip's state."""
    c1 = (x_state ^ y_state) & 1
    if chip & 1:
        c2 = parity(x_state & C2_MASK_X_ODD) ^ parity(y_state & C2_MASK_Y_ODD)
    else:
        c2 = parity(x_state & C2_MASK_X_EVEN) ^ parity(y_state & C2_MASK_Y_EVEN)
    return c1, c2


def frame_code(code_number):
    """c1 and c2 bit lists for chips 0..38,399, stepping the generators chip by chip."""
    x_state = x_initial(code_number)
    y_state = Y_INITIAL
    c1_list = []
    c2_list = []
    for chip in range(FRAME_CHIPS):
        c1, c2 = chip_bits(x_state, y_state, chip)
        c1_list.append(c1)
        c2_list.append(c2)
        x_state = step_x(x_state)
        y_state = step_y(y_state)
    return c1_list, c2_list

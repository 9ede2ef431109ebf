"""Checks of the model against independent references."""

import math

import numpy as np

from . import block
from . import chips
from . import pulse

TAIL_CHIPS = 64


def _single_user_scenario(seed):
    rng = np.random.default_rng(seed)
    model = block.Block(lanes=4)
    for slot_number in range(15):
        for slot_format in range(4):
            model.set_pilot(slot_number, slot_format, int(rng.integers(0, 256)))
    # A small offset puts the user's frame start in the first slot, so the state is valid early
    user = block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=int(rng.integers(0, 5)),
                      slot_format=int(rng.integers(0, 4)), beta_c=int(rng.integers(64, 200)))
    model.set_user(0, user)
    base = int(rng.integers(0, 1000))
    delays = [base + int(value) for value in rng.integers(0, 505, size=4)]
    fingers = [(int(rng.integers(-200, 200)), int(rng.integers(-200, 200)), delay) for delay in delays]
    decided = {(0, user_slot): {"tfci": int(rng.integers(0, 4)), "fbi": int(rng.integers(0, 2)),
                                "tpc": int(rng.integers(0, 4))}
               for user_slot in range(-40, 40)}
    return model, user, fingers, decided


def raised_cosine_array(times):
    """Raised cosine for an array of times in chips, written out afresh for the check."""
    times = np.asarray(times, dtype=float)
    edge = 2.0 * pulse.ROLL_OFF * times
    sinc = np.sinc(times)
    denominator = 1.0 - edge * edge
    singular = np.abs(denominator) < 1e-9
    safe = np.where(singular, 1.0, denominator)
    value = sinc * np.cos(np.pi * pulse.ROLL_OFF * times) / safe
    return np.where(singular, (np.pi / 4.0) * sinc, value)


def reference_waveform(user, fingers, decided, pilot, positions, held_chips=False):
    """DPCCH of one user as received, from the raised cosine itself, at frame positions.

    Chip n of finger f is a pulse centred at time 256 o + n + d / 2 chips. With held_chips the
    chip is taken as lasting both samples of its pair, the mapping that the filter must not see.
    """
    times = positions / 2.0
    wave_i = np.zeros(len(positions))
    wave_q = np.zeros(len(positions))
    span = np.arange(-TAIL_CHIPS, TAIL_CHIPS + 1)
    for tap_i, tap_q, delay in fingers:
        gain_i = tap_i * user.beta_c / (64.0 * 128.0)
        gain_q = tap_q * user.beta_c / (64.0 * 128.0)
        centre = times - 256 * user.frame_offset - delay / 2.0
        numbers = np.floor(centre).astype(np.int64)[:, None] + span[None, :]
        offsets = centre[:, None] - numbers
        if held_chips:
            offsets = np.floor(centre)[:, None] - numbers
        flat = numbers.ravel()
        data = _data_bits(user, flat, decided, pilot)
        i_sign, q_sign = chips.chip_signs(user.code_number, flat, data)
        chip_i = (1.0 - 2.0 * i_sign).reshape(numbers.shape)
        chip_q = (1.0 - 2.0 * q_sign).reshape(numbers.shape)
        shape = raised_cosine_array(offsets)
        wave_i += (shape * (gain_i * chip_i - gain_q * chip_q)).sum(axis=1)
        wave_q += (shape * (gain_i * chip_q + gain_q * chip_i)).sum(axis=1)
    return wave_i, wave_q


def _data_bits(user, numbers, decided, pilot):
    data = np.zeros(len(numbers), dtype=np.uint8)
    user_slots = numbers // chips.SLOT_CHIPS
    symbols = (numbers % chips.SLOT_CHIPS) // chips.SYMBOL_CHIPS
    for user_slot in np.unique(user_slots):
        record = decided.get((0, int(user_slot)), {})
        bits = chips.slot_bits(user.slot_format, pilot[int(user_slot) % 15][user.slot_format], record)
        here = user_slots == user_slot
        data[here] = np.array(bits, dtype=np.uint8)[symbols[here]]
    return data


def tolerance(user, fingers):
    """Largest allowed difference in sample LSBs between the filter's estimate and the waveform."""
    tail = sum(abs(pulse.raised_cosine(k / 2.0)) for k in range(pulse.HALF_SPAN + 1, 2 * TAIL_CHIPS + 1))
    coefficient_error = sum(abs(tap / 512.0 - pulse.raised_cosine(k / 2.0))
                            for k, tap in zip(range(-pulse.HALF_SPAN, pulse.HALF_SPAN + 1), pulse.FIR_TAPS))
    taps_used = sum(abs(tap) / 512.0 for tap in pulse.FIR_TAPS)
    amplitude = sum((abs(tap_i) + abs(tap_q)) * user.beta_c / (64.0 * 128.0) for tap_i, tap_q, _ in fingers)
    folding = len(fingers) * 2 * (0.5 / 64.0) * taps_used
    return 0.5 + amplitude * (2 * tail + coefficient_error) + folding


def pulse_shape_check(seed=5, slots=3, held_chips=False):
    """Model estimate against the raised-cosine waveform; returns (passed, worst error, tolerance)."""
    model, user, fingers, decided = _single_user_scenario(seed)
    count = block.SLOT_SAMPLES * (slots + 2)
    zeros = np.zeros(count, dtype=np.int64)
    slot_flags = np.arange(count) % block.SLOT_SAMPLES == 0
    frame_flags = np.arange(count) == 0
    taps = {slot: {0: fingers} for slot in range(slots + 2)}
    result = model.run(zeros, zeros, slot_flags, frame_flags, taps, decided=decided, enables={0: {0}})
    first = 0
    last = min(len(result.cleaned_i), (slots + 1) * block.SLOT_SAMPLES)
    positions = np.arange(first, last)
    estimate_i = -result.cleaned_i[first:last]
    estimate_q = -result.cleaned_q[first:last]
    wave_i, wave_q = reference_waveform(user, fingers, decided, model.pilot, positions, held_chips)
    # Chips before the user's first frame start are not regenerated, so compare only valid positions
    start_chip = min(record.live_from for record in result.passes if record.live_from is not None)
    latest = max(delay for _, _, delay in fingers)
    first_valid = 2 * (start_chip + 256 * user.frame_offset) + latest + 2 * pulse.HALF_SPAN
    live = positions >= first_valid
    error = np.maximum(np.abs(estimate_i - wave_i), np.abs(estimate_q - wave_q))[live]
    limit = tolerance(user, fingers)
    worst = float(error.max()) if len(error) else float("inf")
    return worst <= limit and len(error) > 1000, worst, limit

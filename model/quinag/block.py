"""Port-level model of one Quinag-PIC block, slot by slot."""

from dataclasses import dataclass, field

import numpy as np

from . import chips
from . import edch
from . import longcode
from . import pulse
from . import registers

SLOT_SAMPLES = 5120
FRAME_SAMPLES = 76800
HALF_SPAN = pulse.HALF_SPAN
WINDOW_POSITIONS = 2560
WINDOW_SPAN = WINDOW_POSITIONS + 2 * HALF_SPAN
LATENCY_SAMPLES = 10240
LEFT_SAMPLES = 10232
MID_STATE_CHIPS = 1280
NEXT_STATE_CHIPS = 2560
SPREAD_LIMIT = 504
STEP_LIMIT_CHIPS = 252
PASS_SETUP_CYCLES = 16
PASS_SETUP_CYCLES_EDCH = 17
CLEAN_CYCLES = WINDOW_POSITIONS + 120
LATE_BITS_CYCLES = 20000
SLOT_BUDGET_CYCLES = 54000
IMPULSE_MIN = -32768
IMPULSE_MAX = 32767
ESTIMATE_SHIFT = 15

REVISIONS = ("base", "edch")
METAL_REVISIONS = (0, 1)
EVENTS = ("slot_done", "late", "abandoned", "timing", "step", "spread")


@dataclass
class User:
    """Configuration word of a user, plus the delay held in its word 3."""
    code_number: int
    frame_offset: int = 0
    slot_format: int = 0
    beta_c: int = 128
    saved_delay: int = 0
    beta_ec: int = 0
    edch_enable: bool = False


@dataclass
class SlotPlan:
    """What happened to a slot's processing in time.

    commit: a tap commit came for the slot in time.
    cleaned: for each window, whether its cleaning ran (False for a late window).
    abandoned: the slot was abandoned (also implied by a missing commit).
    """
    commit: bool = True
    cleaned: tuple = (True, True)
    abandoned: bool = False


@dataclass
class EdchWrite:
    """A code 3 write of the decoder, placed by the first pass of its user that sees it.

    seen_from: (block slot, window) of the first pass of the user that starts at least three
    cycles after the write. The write lands after every commit and abandon before that pass.
    """
    user: int
    seen_from: tuple
    e_tfci: int
    rsn: int = 0
    happy: int = 0


@dataclass
class Finger:
    tap_i: int
    tap_q: int
    delay: int


@dataclass
class PassRecord:
    """What one user's pass did, for tables and cycle bounds."""
    slot: int
    window: int
    user: int
    chip_start: int
    chip_end: int
    spread: int
    step: int
    valid_at_start: bool
    live_from: object
    save_chip: int
    save_valid: bool
    covers_third_slot: bool = False
    edch: bool = False


@dataclass
class Result:
    cleaned_i: np.ndarray
    cleaned_q: np.ndarray
    cleaned_slot_start: np.ndarray
    events: list = field(default_factory=list)
    passes: list = field(default_factory=list)
    valid_after_slot: dict = field(default_factory=dict)
    states_after_slot: dict = field(default_factory=dict)
    slot_cycle_bounds: dict = field(default_factory=dict)
    banks: dict = field(default_factory=dict)
    frame_known_slot: object = None
    first_position_index: object = None
    edch_after_slot: dict = field(default_factory=dict)
    cancelled_slots: set = field(default_factory=set)


def fold_tap(tap, beta_c):
    return (tap * beta_c + 64) >> 7


def fold_tap_ec(tap, beta_ec):
    return fold_tap(tap, min(beta_ec, edch.BETA_EC_LIMIT))


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(values, low, high):
    return np.clip(values, low, high)


class Block:
    """One block at a given LANES, revision and metal revision. Each run() starts from a core reset.

    The E-DCH records of the user table outlive a run, as the SRAM does, while the valid flags
    start clear in every run. Metal revision 0 is release 1.1, and 1 adds CONTROL with CANCEL_OFF.
    """

    def __init__(self, lanes=4, revision="base", metal_revision=0):
        if lanes not in (3, 4, 5, 6):
            raise ValueError("LANES must be 3 to 6")
        if revision not in REVISIONS:
            raise ValueError("revision must be base or edch")
        if metal_revision not in METAL_REVISIONS:
            raise ValueError("metal revision must be 0 or 1")
        self.lanes = lanes
        self.revision = revision
        self.metal_revision = metal_revision
        self.setup_cycles = PASS_SETUP_CYCLES_EDCH if revision == "edch" else PASS_SETUP_CYCLES
        self.edch_records = {}
        self.user_count = 8 * lanes
        self.users = {}
        self.pilot = [[0] * 4 for _ in range(15)]
        self.fir = np.array(pulse.FIR_TAPS, dtype=np.int64)

    def set_user(self, number, user):
        if not 0 <= number < self.user_count:
            raise ValueError("user number out of range")
        self.users[number] = user

    def set_pilot(self, slot_number, slot_format, value):
        self.pilot[slot_number][slot_format] = value & 0xFF

    # Cycle costs

    def pass_cycles(self, spread):
        return -(-spread // (2 * self.lanes)) + -(-WINDOW_SPAN // self.lanes) + self.setup_cycles

    def step_cycles(self, step):
        return -(-abs(step) // self.lanes)

    # Registers

    def parameters(self):
        return registers.parameters_value(self.lanes, int(self.revision == "edch"), self.metal_revision)

    # Scenario

    def run(self, rx_i, rx_q, rx_slot_start, rx_frame_start, taps, decided=None,
            enables=None, plans=None, commit_delays=None, decided_overrides=None, keep_banks=False,
            edch_writes=None, cancel_off=None):
        """Clean a stream of accepted samples.

        rx_*: one entry per accepted sample, in order.
        taps: {slot: {user: [(tap_i, tap_q, delay)] * 4}}, the taps committed for each block slot.
        decided: {(user, user_slot): {"tfci": t, "fbi": f, "tpc": p}}, user_slot being the unwrapped
            user slot number (chip number div 2560); missing entries read as zero.
        enables: {slot: set of users}, the enable bits sampled at each slot's commit; a missing
            slot takes the previous slot's set (empty at first).
        plans: {slot: SlotPlan}; missing slots are processed in full.
        commit_delays: {slot: cycles from slot end to its commit}, for the cycle bounds only.
        decided_overrides: {(slot, window, user, user_slot): record}, what a pass read instead,
            for decided bits written after their deadline.
        keep_banks: keep each window's bank contents in Result.banks[(slot, window)].
        edch_writes: [EdchWrite], the decoder's code 3 writes; the base revision ignores them.
        cancel_off: {slot: bit}, CANCEL_OFF as each slot's commit samples it; a missing slot takes
            the previous slot's bit (clear at first). Metal revision 1 only.
        """
        self._overrides = decided_overrides or {}
        self._keep_banks = keep_banks
        self._pending = []
        if self.revision == "edch":
            self._pending = sorted(edch_writes or [], key=lambda write: tuple(write.seen_from))
        self._edch_valid = {number: False for number in range(self.user_count)}
        decided = decided or {}
        enables = enables or {}
        plans = plans or {}
        commit_delays = commit_delays or {}
        cancel_off = cancel_off or {}
        if self.metal_revision == 0 and any(cancel_off.values()):
            raise ValueError("release 1.1 has no CANCEL_OFF")

        rx_i = np.asarray(rx_i, dtype=np.int64)
        rx_q = np.asarray(rx_q, dtype=np.int64)
        slot_flags = np.asarray(rx_slot_start, dtype=bool)
        frame_flags = np.asarray(rx_frame_start, dtype=bool)

        events = []
        starts = np.flatnonzero(slot_flags)
        if len(starts) == 0:
            empty = np.zeros(0, dtype=np.int64)
            return Result(empty, empty, empty.astype(bool))
        first = int(starts[0])

        samples_i = rx_i[first:].copy()
        samples_q = rx_q[first:].copy()
        slot_flags = slot_flags[first:]
        frame_flags = frame_flags[first:]
        count = len(samples_i)

        frame_known_slot = self._frame_timing(slot_flags, frame_flags, events)

        ring_i = samples_i.copy()
        ring_q = samples_q.copy()

        valid = {number: False for number in range(self.user_count)}
        saved_delay = {number: user.saved_delay for number, user in self.users.items()}
        result = Result(None, None, None, events=events, frame_known_slot=frame_known_slot,
                        first_position_index=first)

        enabled_now = set()
        cancelled = False
        ended_slots = count // SLOT_SAMPLES
        for slot in range(ended_slots):
            if slot in enables:
                enabled_now = set(enables[slot])
            if slot in cancel_off:
                cancelled = bool(cancel_off[slot])
            enabled = sorted(number for number in enabled_now if number in self.users)
            for number in range(self.user_count):
                if number not in enabled:
                    valid[number] = False
                    self._edch_valid[number] = False
            self._enabled = set(enabled)

            if frame_known_slot is None or slot < frame_known_slot:
                self._take_writes(slot, 1)
                result.edch_after_slot[slot] = dict(self._edch_valid)
                continue
            plan = plans.get(slot, SlotPlan())
            if not plan.commit:
                self._take_writes(slot, 1)
                events.append((slot, "abandoned"))
                for number in valid:
                    valid[number] = False
                    self._edch_valid[number] = False
                result.edch_after_slot[slot] = dict(self._edch_valid)
                continue

            bound = self._process_slot(slot, frame_known_slot, enabled, taps.get(slot, {}), decided,
                                       plan, valid, saved_delay, ring_i, ring_q, events, result,
                                       commit_delays.get(slot, 0), cancelled)
            result.slot_cycle_bounds[slot] = bound
            if cancelled:
                result.cancelled_slots.add(slot)

            self._take_writes(slot, 1)
            if plan.abandoned:
                events.append((slot, "abandoned"))
                for number in valid:
                    valid[number] = False
                    self._edch_valid[number] = False
            else:
                if enabled and not cancelled and not all(plan.cleaned):
                    events.append((slot, "late"))
                events.append((slot, "slot_done"))
            result.valid_after_slot[slot] = dict(valid)
            result.edch_after_slot[slot] = dict(self._edch_valid)

        output_count = max(0, count - LATENCY_SAMPLES)
        result.cleaned_i = ring_i[:output_count]
        result.cleaned_q = ring_q[:output_count]
        result.cleaned_slot_start = (np.arange(output_count) % SLOT_SAMPLES) == 0
        return result

    def _take_writes(self, slot, window, user=None):
        """Apply the code 3 writes that land before the pass at (slot, window), of one user or all."""
        kept = []
        for write in self._pending:
            if tuple(write.seen_from) <= (slot, window) and (user is None or write.user == user):
                self.edch_records[write.user] = edch.decision_word(write.e_tfci, write.rsn, write.happy)
                if write.user in self._enabled:
                    self._edch_valid[write.user] = True
            else:
                kept.append(write)
        self._pending = kept

    def _frame_timing(self, slot_flags, frame_flags, events):
        positions = np.arange(len(slot_flags))
        at_start = positions % SLOT_SAMPLES == 0
        frame_known_slot = None
        for position in np.flatnonzero(slot_flags != at_start):
            events.append((int(position) // SLOT_SAMPLES, "timing"))
        for position in np.flatnonzero(frame_flags):
            position = int(position)
            slot = position // SLOT_SAMPLES
            if frame_known_slot is None:
                if position % SLOT_SAMPLES == 0:
                    frame_known_slot = slot
                else:
                    events.append((slot, "timing"))
            elif position % SLOT_SAMPLES != 0 or (slot - frame_known_slot) % 15 != 0:
                events.append((slot, "timing"))
        return frame_known_slot

    def _process_slot(self, slot, frame_known_slot, enabled, slot_taps, decided, plan, valid,
                      saved_delay, ring_i, ring_q, events, result, commit_delay, cancelled=False):
        cycles = 0
        for window in (0, 1):
            window_start = slot * SLOT_SAMPLES + window * WINDOW_POSITIONS - HALF_SPAN
            bank_i = np.zeros(WINDOW_SPAN, dtype=np.int64)
            bank_q = np.zeros(WINDOW_SPAN, dtype=np.int64)
            for order, number in enumerate(enabled):
                self._take_writes(slot, window, number)
                sum_i, sum_q, record, step = self._user_pass(
                    slot, window, number, window_start, frame_known_slot, slot_taps.get(number),
                    decided, valid, saved_delay, events)
                result.passes.append(record)
                cycles += self.pass_cycles(record.spread) + self.step_cycles(step)
                if order == 0:
                    bank_i = saturate(sum_i, IMPULSE_MIN, IMPULSE_MAX)
                    bank_q = saturate(sum_q, IMPULSE_MIN, IMPULSE_MAX)
                else:
                    bank_i = saturate(bank_i + sum_i, IMPULSE_MIN, IMPULSE_MAX)
                    bank_q = saturate(bank_q + sum_q, IMPULSE_MIN, IMPULSE_MAX)
            if self._keep_banks and enabled:
                result.banks[(slot, window)] = (bank_i.copy(), bank_q.copy())
            # A cancelled slot runs every pass but cleans neither window, so its samples leave as received
            if enabled and plan.cleaned[window] and not cancelled:
                self._clean(window_start + HALF_SPAN, bank_i, bank_q, ring_i, ring_q)
            if not cancelled:
                cycles += CLEAN_CYCLES
            if window == 0:
                cycles = max(cycles, LATE_BITS_CYCLES - commit_delay)
        slot_passes = [record for record in result.passes if record.slot == slot]
        result.states_after_slot[slot] = self._states(slot_passes, valid, saved_delay)
        return cycles

    def _fingers(self, slot_taps):
        if slot_taps is None:
            return [Finger(0, 0, 0)] * 4
        return [Finger(sign_extend(tap_i, 10), sign_extend(tap_q, 10), delay & 0xFFF)
                for tap_i, tap_q, delay in slot_taps]

    def _user_pass(self, slot, window, number, window_start, frame_known_slot, slot_taps,
                   decided, valid, saved_delay, events):
        user = self.users[number]
        fingers = self._fingers(slot_taps)
        active = [finger for finger in fingers if finger.tap_i != 0 or finger.tap_q != 0]
        spread = 0
        if active:
            spread = max(f.delay for f in active) - min(f.delay for f in active)
            if spread > SPREAD_LIMIT:
                events.append((slot, "spread"))
                active = []
                spread = 0
        if active:
            delay_max = max(f.delay for f in active)
            delay_min = min(f.delay for f in active)
        else:
            delay_max = delay_min = saved_delay[number]

        # Window start in unwrapped frame positions
        frame_start = window_start - frame_known_slot * SLOT_SAMPLES
        offset_chips = 256 * user.frame_offset
        chip_start = (frame_start - delay_max) // 2 - offset_chips
        chip_end = (frame_start + WINDOW_SPAN - 1 - delay_min) // 2 - offset_chips

        step = 0
        if window == 0 and valid[number]:
            step = chip_start - ((frame_start - saved_delay[number]) // 2 - offset_chips)
            if abs(step) > STEP_LIMIT_CHIPS:
                events.append((slot, "step"))
                valid[number] = False
                step = 0

        valid_at_start = valid[number]
        if valid_at_start:
            live_from = chip_start
        else:
            frame_chip = -(-chip_start // chips.FRAME_CHIPS) * chips.FRAME_CHIPS
            live_from = frame_chip if frame_chip <= chip_end else None

        covers = edch.covers_third_slot(chip_start, chip_end)
        regenerate = (self.revision == "edch" and self._edch_valid[number] and user.edch_enable and covers)
        if not covers or not user.edch_enable:
            self._edch_valid[number] = False

        save_chip = chip_start + (MID_STATE_CHIPS if window == 0 else NEXT_STATE_CHIPS - MID_STATE_CHIPS)
        save_valid = live_from is not None and live_from <= save_chip
        valid[number] = save_valid
        if window == 1:
            saved_delay[number] = delay_max

        sum_i = np.zeros(WINDOW_SPAN, dtype=np.int64)
        sum_q = np.zeros(WINDOW_SPAN, dtype=np.int64)
        if live_from is not None and active:
            positions = frame_start + np.arange(WINDOW_SPAN)
            for finger in active:
                tap_i = fold_tap(finger.tap_i, user.beta_c)
                tap_q = fold_tap(finger.tap_q, user.beta_c)
                even = (positions - finger.delay) % 2 == 0
                chip_numbers = (positions - finger.delay) // 2 - offset_chips
                use = even & (chip_numbers >= live_from)
                if not use.any():
                    continue
                numbers = chip_numbers[use]
                data = self._data_bits(slot, window, number, user, numbers, decided)
                i_sign, q_sign = chips.chip_signs(user.code_number, numbers, data)
                chip_i = 1 - 2 * i_sign
                chip_q = 1 - 2 * q_sign
                sum_i[use] += tap_i * chip_i - tap_q * chip_q
                sum_q[use] += tap_i * chip_q + tap_q * chip_i
                if regenerate:
                    self._add_edch(sum_i, sum_q, use, numbers, finger, user, number)

        record = PassRecord(slot, window, number, chip_start, chip_end, spread, step,
                            valid_at_start, live_from, save_chip, save_valid, covers, regenerate)
        return sum_i, sum_q, record, step

    def _add_edch(self, sum_i, sum_q, use, chip_numbers, finger, user, number):
        third = edch.is_third_slot(chip_numbers)
        if not third.any():
            return
        positions = np.flatnonzero(use)[third]
        i_sign, q_sign = edch.chip_signs(user.code_number, chip_numbers[third], self.edch_records[number])
        edch_i = 1 - 2 * i_sign
        edch_q = 1 - 2 * q_sign
        ec_i = fold_tap_ec(finger.tap_i, user.beta_ec)
        ec_q = fold_tap_ec(finger.tap_q, user.beta_ec)
        sum_i[positions] += ec_i * edch_i - ec_q * edch_q
        sum_q[positions] += ec_i * edch_q + ec_q * edch_i

    def _data_bits(self, slot, window, number, user, chip_numbers, decided):
        user_slots = chip_numbers // chips.SLOT_CHIPS
        symbols = (chip_numbers % chips.SLOT_CHIPS) // chips.SYMBOL_CHIPS
        data = np.zeros(len(chip_numbers), dtype=np.uint8)
        for user_slot in np.unique(user_slots):
            record = self._overrides.get((slot, window, number, int(user_slot)))
            if record is None:
                record = decided.get((number, int(user_slot)), {})
            pilot_byte = self.pilot[int(user_slot) % 15][user.slot_format]
            bits = np.array(chips.slot_bits(user.slot_format, pilot_byte, record), dtype=np.uint8)
            here = user_slots == user_slot
            data[here] = bits[symbols[here]]
        return data

    def _clean(self, first_position, bank_i, bank_q, ring_i, ring_q):
        estimate_i = np.convolve(bank_i, self.fir, mode="valid")
        estimate_q = np.convolve(bank_q, self.fir, mode="valid")
        rounding = 1 << (ESTIMATE_SHIFT - 1)
        estimate_i = (estimate_i + rounding) >> ESTIMATE_SHIFT
        estimate_q = (estimate_q + rounding) >> ESTIMATE_SHIFT
        span = slice(first_position, first_position + WINDOW_POSITIONS)
        ring_i[span] = saturate(ring_i[span] - estimate_i, -128, 127)
        ring_q[span] = saturate(ring_q[span] - estimate_q, -128, 127)

    def _states(self, slot_passes, valid, saved_delay):
        """Expected word 3 of every user whose state is valid after the slot: (x, y, delay)."""
        states = {}
        for record in slot_passes:
            if record.window != 1 or not valid[record.user]:
                continue
            user = self.users[record.user]
            chip = record.save_chip % chips.FRAME_CHIPS
            x_state, y_state = longcode.state_at(user.code_number, chip)
            states[record.user] = (x_state, y_state, saved_delay[record.user])
        return states


def chip_position(chip, frame_offset, delay):
    """Frame position at which a finger places chip 0..38,399 of its user frame."""
    return (2 * (256 * frame_offset + chip) + delay) % FRAME_SAMPLES


def position_chip(frame_position, frame_offset, delay):
    """Chip that a finger places at a frame position, or None where the finger adds nothing."""
    if (frame_position - delay) % 2:
        return None
    return ((frame_position - delay) // 2 - 256 * frame_offset) % chips.FRAME_CHIPS


def user_slots_read(result, slot):
    """{(user, user_slot)} whose decided bits the passes of a block slot read."""
    needed = set()
    for record in result.passes:
        if record.slot != slot or record.live_from is None:
            continue
        first = max(record.chip_start, record.live_from) // chips.SLOT_CHIPS
        last = record.chip_end // chips.SLOT_CHIPS
        for user_slot in range(first, last + 1):
            needed.add((record.user, user_slot))
    return needed

"""Checks of the reference model against independent derivations."""

import os
import pathlib
import unittest

import numpy as np

from quinag import block
from quinag import checks
from quinag import chips
from quinag import constants
from quinag import longcode
from quinag import pulse
from quinag import registers

ROOT = pathlib.Path(__file__).resolve().parents[2]
PACKAGE = ROOT / "rtl" / "quinag_pkg.sv"


def matrix_power_row(polynomial_taps, shift):
    """Row of the companion matrix power, by repeated squaring of 25 x 25 GF(2) matrices."""
    size = 25

    def multiply(left, right):
        # Rows as integers; result row i is the XOR of right rows picked by left row i
        result = []
        for row in left:
            value = 0
            for column in range(size):
                if (row >> column) & 1:
                    value ^= right[column]
            result.append(value)
        return result

    # State bit j is element i+j; one step maps bit j to bit j+1 and bit 24 to the feedback
    step = [1 << (j + 1) for j in range(size - 1)]
    step.append(sum(1 << tap for tap in polynomial_taps))
    power = [1 << j for j in range(size)]
    base = step
    while shift:
        if shift & 1:
            power = multiply(power, base)
        base = multiply(base, base)
        shift >>= 1
    return power[0]


class LongCode(unittest.TestCase):

    def test_masks_by_matrix_power(self):
        self.assertEqual(matrix_power_row((0, 3), longcode.C2_SHIFT), longcode.C2_MASK_X_EVEN)
        self.assertEqual(matrix_power_row((0, 1, 2, 3), longcode.C2_SHIFT), longcode.C2_MASK_Y_EVEN)
        self.assertEqual(matrix_power_row((0, 3), longcode.C2_SHIFT - 1), longcode.C2_MASK_X_ODD)
        self.assertEqual(matrix_power_row((0, 1, 2, 3), longcode.C2_SHIFT - 1), longcode.C2_MASK_Y_ODD)

    def test_mask_meaning_on_a_short_shift(self):
        state = longcode.x_initial(0xABCDEF)
        sequence = []
        for _ in range(400):
            sequence.append(state & 1)
            state = longcode.step_x(state)
        start = longcode.x_initial(0xABCDEF)
        for shift in (1, 24, 25, 100, 333):
            mask = longcode.shift_mask_x(shift)
            self.assertEqual(longcode.parity(mask & start), sequence[shift])

    def test_frame_end_state_by_stepping(self):
        for code_number in (0, 1, 0x800000, 0x5A5A5A, 0xFFFFFF):
            x_state = longcode.x_initial(code_number)
            y_state = longcode.Y_INITIAL
            for _ in range(longcode.FRAME_CHIPS):
                x_state = longcode.step_x(x_state)
                y_state = longcode.step_y(y_state)
            self.assertEqual(x_state, longcode.frame_end_x(code_number))
            self.assertEqual(y_state, longcode.FRAME_END_Y)

    def test_backward_step(self):
        x_state = longcode.frame_end_x(0x123456)
        y_state = longcode.FRAME_END_Y
        for chip in range(longcode.FRAME_CHIPS - 1, longcode.FRAME_CHIPS - 300, -1):
            x_state = longcode.unstep_x(x_state)
            y_state = longcode.unstep_y(y_state)
        self.assertEqual((x_state, y_state), longcode.state_at(0x123456, longcode.FRAME_CHIPS - 299))

    def test_sequences_against_state_stepping(self):
        c1, c2 = chips.frame_code(0x3C3C3C)
        x_state = longcode.x_initial(0x3C3C3C)
        y_state = longcode.Y_INITIAL
        for chip in range(3000):
            self.assertEqual(longcode.chip_bits(x_state, y_state, chip), (c1[chip], c2[chip]))
            x_state = longcode.step_x(x_state)
            y_state = longcode.step_y(y_state)

    @unittest.skipUnless(os.environ.get("QUINAG_SLOW"), "takes about 30 s; set QUINAG_SLOW=1")
    def test_c2_is_the_shifted_sequence(self):
        # Compare c2 with z at i + 16,777,232 from the definition, by stepping that far
        code_number = 0x0F0F0F
        count = longcode.C2_SHIFT + 64
        x_state = longcode.x_initial(code_number)
        y_state = longcode.Y_INITIAL
        z_values = bytearray(count)
        for index in range(count):
            z_values[index] = (x_state ^ y_state) & 1
            x_state = longcode.step_x(x_state)
            y_state = longcode.step_y(y_state)
        c1, c2 = chips.frame_code(code_number)
        for chip in range(64):
            even = chip - (chip & 1)
            self.assertEqual(c2[chip], z_values[even + longcode.C2_SHIFT])


class Package(unittest.TestCase):

    def generated_block(self, text):
        start = text.index(constants.BEGIN_MARK)
        end = text.index(constants.END_MARK) + len(constants.END_MARK)
        return text[start:end].splitlines()

    def test_package_matches_generator(self):
        text = PACKAGE.read_text()
        self.assertEqual(self.generated_block(text), "\n".join(constants.package_lines()).splitlines())

    def test_package_check_fails_on_an_edited_copy(self):
        text = PACKAGE.read_text().replace("322, 512, 322", "321, 512, 322")
        self.assertNotEqual(self.generated_block(text), "\n".join(constants.package_lines()).splitlines())


class Pulse(unittest.TestCase):

    def test_coefficients(self):
        self.assertEqual(pulse.FIR_TAPS, [0, -25, 0, 49, 0, -98, 0, 322, 512, 322, 0, -98, 0, 49, 0, -25, 0])

    def test_estimate_follows_the_raised_cosine(self):
        for seed in (5, 6):
            passed, worst, limit = checks.pulse_shape_check(seed=seed)
            self.assertTrue(passed, "seed %d: error %.3f over %.3f" % (seed, worst, limit))

    def test_check_fails_for_held_chips(self):
        passed, worst, limit = checks.pulse_shape_check(seed=5, held_chips=True)
        self.assertFalse(passed)


class Mapping(unittest.TestCase):

    def test_worked_example(self):
        self.assertEqual(block.chip_position(0, 9, 101), 4709)
        self.assertEqual(block.chip_position(2559, 9, 101), 9827)
        self.assertEqual(block.chip_position(38399, 9, 101), 4707)
        self.assertIsNone(block.position_chip(4708, 9, 101))
        self.assertEqual(block.position_chip(4709, 9, 101), 0)
        self.assertEqual(block.position_chip(4707, 9, 101), 38399)

    def test_fold(self):
        self.assertEqual(block.fold_tap(-512, 255), -1020)
        self.assertEqual(block.fold_tap(511, 255), 1018)
        self.assertEqual(block.fold_tap(1, 64), 1)
        self.assertEqual(block.fold_tap(-1, 64), 0)


def scenario(seed, users, slots, spread=300, amplitude=200, offsets=None):
    rng = np.random.default_rng(seed)
    model = block.Block(lanes=4)
    for slot_number in range(15):
        for slot_format in range(4):
            model.set_pilot(slot_number, slot_format, int(rng.integers(0, 256)))
    for number in range(users):
        offset = int(rng.integers(0, 150)) if offsets is None else offsets[number]
        model.set_user(number, block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=offset,
                                          slot_format=int(rng.integers(0, 4)),
                                          beta_c=int(rng.integers(1, 256))))
    count = block.SLOT_SAMPLES * slots
    rx_i = rng.integers(-100, 100, count)
    rx_q = rng.integers(-100, 100, count)
    slot_flags = np.arange(count) % block.SLOT_SAMPLES == 0
    frame_flags = np.arange(count) % block.FRAME_SAMPLES == 0
    base = {number: int(rng.integers(0, 3000)) for number in range(users)}
    taps = {}
    for slot in range(slots):
        taps[slot] = {number: [(int(rng.integers(-amplitude, amplitude)), int(rng.integers(-amplitude, amplitude)),
                                base[number] + int(rng.integers(0, spread + 1))) for _ in range(4)]
                      for number in range(users)}
    decided = {(number, user_slot): {"tfci": int(rng.integers(0, 4)), "fbi": int(rng.integers(0, 2)),
                                     "tpc": int(rng.integers(0, 4))}
               for number in range(users) for user_slot in range(-30, 60)}
    return model, (rx_i, rx_q, slot_flags, frame_flags), taps, decided


class Scalar(unittest.TestCase):
    """A few bank positions worked out one chip at a time from the generator states."""

    def test_bank_positions(self):
        model, samples, taps, decided = scenario(3, users=3, slots=4, offsets=[0, 1, 2])
        result = model.run(*samples, taps, decided=decided, enables={0: {0, 1, 2}}, keep_banks=True)
        slot, window = 2, 1
        bank_i, bank_q = result.banks[(slot, window)]
        window_start = slot * block.SLOT_SAMPLES + window * block.WINDOW_POSITIONS - block.HALF_SPAN
        for position in (0, 1, 7, 1000, 1001, 2575):
            total_i = 0
            total_q = 0
            for number in range(3):
                user = model.users[number]
                for tap_i, tap_q, delay in taps[slot][number]:
                    if tap_i == 0 and tap_q == 0:
                        continue
                    chip = block.position_chip((window_start + position) % block.FRAME_SAMPLES,
                                               user.frame_offset, delay)
                    if chip is None:
                        continue
                    x_state, y_state = longcode.state_at(user.code_number, chip)
                    c1, c2 = longcode.chip_bits(x_state, y_state, chip)
                    unwrapped = ((window_start + position - delay) // 2) - 256 * user.frame_offset
                    record = decided.get((number, unwrapped // 2560), {})
                    pilot = model.pilot[(unwrapped // 2560) % 15][user.slot_format]
                    data = chips.slot_bits(user.slot_format, pilot, record)[(chip % 2560) // 256]
                    chip_q = 1 - 2 * (data ^ c1)
                    chip_i = 1 - 2 * (1 ^ data ^ c1 ^ (chip & 1) ^ c2)
                    folded_i = block.fold_tap(tap_i, user.beta_c)
                    folded_q = block.fold_tap(tap_q, user.beta_c)
                    total_i += folded_i * chip_i - folded_q * chip_q
                    total_q += folded_i * chip_q + folded_q * chip_i
            self.assertEqual((bank_i[position], bank_q[position]), (total_i, total_q), position)


class Behaviour(unittest.TestCase):

    def test_latency_and_untouched_without_users(self):
        model, samples, taps, decided = scenario(1, users=2, slots=5)
        result = model.run(*samples, taps)
        self.assertEqual(len(result.cleaned_i), 5 * block.SLOT_SAMPLES - block.LATENCY_SAMPLES)
        np.testing.assert_array_equal(result.cleaned_i, samples[0][:len(result.cleaned_i)])

    def test_saturation(self):
        model, samples, taps, decided = scenario(2, users=32, slots=3, amplitude=512, spread=0,
                                                 offsets=[0] * 32)
        for slot in taps:
            for number in taps[slot]:
                taps[slot][number] = [(-512, -512, 100)] * 4
        for number in range(32):
            model.users[number].beta_c = 255
            model.users[number].code_number = 7
        result = model.run(*samples, taps, decided=decided, enables={0: set(range(32))}, keep_banks=True)
        bank_i, bank_q = result.banks[(1, 0)]
        self.assertEqual(bank_i.max(), block.IMPULSE_MAX)
        self.assertEqual(bank_i.min(), block.IMPULSE_MIN)

    def test_new_user_waits_for_its_frame_start(self):
        model, samples, taps, decided = scenario(4, users=1, slots=18, offsets=[9])
        result = model.run(*samples, taps, decided=decided, enables={2: {0}})
        first = [record for record in result.passes if record.live_from is not None][0]
        self.assertEqual(first.live_from % chips.FRAME_CHIPS, 0)
        self.assertFalse(first.valid_at_start)

    def test_step_beyond_bound_invalidates(self):
        model, samples, taps, decided = scenario(5, users=1, slots=6, offsets=[0])
        for slot in taps:
            delay = 100 if slot < 3 else 100 + 2 * 253
            taps[slot][0] = [(50, 50, delay)] * 4
        result = model.run(*samples, taps, decided=decided, enables={0: {0}})
        self.assertIn((3, "step"), result.events)
        self.assertFalse(result.valid_after_slot[3][0])

    def test_step_at_bound_keeps_state(self):
        model, samples, taps, decided = scenario(5, users=1, slots=6, offsets=[0])
        for slot in taps:
            delay = 100 if slot < 3 else 100 + 2 * 252
            taps[slot][0] = [(50, 50, delay)] * 4
        result = model.run(*samples, taps, decided=decided, enables={0: {0}})
        self.assertNotIn((3, "step"), result.events)
        self.assertTrue(result.valid_after_slot[3][0])

    def test_spread_beyond_bound_in_both_windows(self):
        model, samples, taps, decided = scenario(5, users=1, slots=5, offsets=[0])
        for slot in taps:
            taps[slot][0] = [(50, 50, 100)] * 4
        taps[3][0][3] = (50, 50, 100 + 506)
        result = model.run(*samples, taps, decided=decided, enables={0: {0}}, keep_banks=True)
        self.assertEqual(result.events.count((3, "spread")), 2)
        self.assertNotIn((3, "step"), result.events)
        self.assertTrue(result.valid_after_slot[3][0])
        for window in (0, 1):
            bank_i, bank_q = result.banks[(3, window)]
            self.assertFalse(bank_i.any() or bank_q.any())
        first = [record for record in result.passes if record.slot == 3 and record.window == 0][0]
        self.assertEqual((first.spread, first.step), (0, 0))

    def test_no_step_while_invalid(self):
        model, samples, taps, decided = scenario(4, users=1, slots=6, offsets=[9])
        for slot in taps:
            delay = 100 if slot < 4 else 100 + 2 * 300
            taps[slot][0] = [(50, 50, delay)] * 4
        result = model.run(*samples, taps, decided=decided, enables={2: {0}})
        self.assertFalse(result.valid_after_slot[3][0])
        self.assertNotIn((4, "step"), result.events)

    def test_abandoned_slot_clears_states(self):
        model, samples, taps, decided = scenario(6, users=2, slots=6, offsets=[0, 0])
        plans = {3: block.SlotPlan(commit=False)}
        result = model.run(*samples, taps, decided=decided, enables={0: {0, 1}}, plans=plans)
        self.assertIn((3, "abandoned"), result.events)
        self.assertFalse(result.valid_after_slot[4][0])

    def test_budget_rows(self):
        rows = {3: 53408, 4: 53648, 5: 54040, 6: 54224}
        for lanes, expected in rows.items():
            model = block.Block(lanes)
            users = 8 * lanes
            worst = users * (2 * model.pass_cycles(504) + model.step_cycles(252)) + 2 * block.CLEAN_CYCLES
            self.assertEqual(worst, expected)


class MetalRevision(unittest.TestCase):
    """CONTROL and CANCEL_OFF of metal revision 1."""

    def run_pair(self, cancel_off, plans=None, slots=6, enables=None):
        model, samples, taps, decided = scenario(7, users=3, slots=slots, offsets=[0, 1, 2])
        model.metal_revision = 1
        enables = {0: {0, 1, 2}} if enables is None else enables
        cleaned = model.run(*samples, taps, decided=decided, enables=enables, plans=plans)
        cancelled = model.run(*samples, taps, decided=decided, enables=enables, plans=plans, cancel_off=cancel_off)
        return samples, cleaned, cancelled

    def test_parameters(self):
        self.assertEqual(block.Block(4).parameters(), 0x204)
        self.assertEqual(block.Block(4, metal_revision=1).parameters(), 0x2204)
        self.assertEqual(block.Block(4, revision="edch", metal_revision=1).parameters(), 0x3204)
        with self.assertRaises(ValueError):
            block.Block(4, metal_revision=2)

    def test_control_write(self):
        self.assertEqual(registers.control_write(0, 0xFFFFFFFF), 1)
        self.assertEqual(registers.control_write(1, 0xFFFFFFFE), 0)
        self.assertEqual(registers.control_write(1, 0, strobe=0xE), 1)
        self.assertEqual(registers.control_write(0, 1, strobe=0x1), 1)

    def test_release_has_no_cancel(self):
        model, samples, taps, decided = scenario(7, users=1, slots=4, offsets=[0])
        with self.assertRaises(ValueError):
            model.run(*samples, taps, decided=decided, enables={0: {0}}, cancel_off={1: True})

    def test_cancelled_slot_leaves_as_received(self):
        samples, cleaned, cancelled = self.run_pair({2: True, 3: False})
        span = slice(2 * block.SLOT_SAMPLES, 3 * block.SLOT_SAMPLES)
        np.testing.assert_array_equal(cancelled.cleaned_i[span], samples[0][span])
        np.testing.assert_array_equal(cancelled.cleaned_q[span], samples[1][span])
        self.assertFalse(np.array_equal(cleaned.cleaned_i[span], samples[0][span]))
        self.assertEqual(cancelled.cancelled_slots, {2})

    def test_everything_else_as_cleaned(self):
        samples, cleaned, cancelled = self.run_pair({2: True, 3: False})
        self.assertEqual(cancelled.passes, cleaned.passes)
        self.assertEqual(cancelled.events, cleaned.events)
        self.assertEqual(cancelled.valid_after_slot, cleaned.valid_after_slot)
        self.assertEqual(cancelled.states_after_slot, cleaned.states_after_slot)
        for span in (slice(0, 2 * block.SLOT_SAMPLES), slice(3 * block.SLOT_SAMPLES, None)):
            np.testing.assert_array_equal(cancelled.cleaned_i[span], cleaned.cleaned_i[span])
            np.testing.assert_array_equal(cancelled.cleaned_q[span], cleaned.cleaned_q[span])

    def test_bit_is_held_until_changed(self):
        samples, cleaned, cancelled = self.run_pair({1: True})
        self.assertEqual(cancelled.cancelled_slots, {1, 2, 3, 4, 5})
        span = slice(block.SLOT_SAMPLES, len(cancelled.cleaned_i))
        np.testing.assert_array_equal(cancelled.cleaned_i[span], samples[0][span])

    def test_cancelled_slot_is_never_late(self):
        plans = {2: block.SlotPlan(cleaned=(False, True))}
        samples, cleaned, cancelled = self.run_pair({2: True, 3: False}, plans=plans)
        self.assertIn((2, "late"), cleaned.events)
        self.assertNotIn((2, "late"), cancelled.events)
        self.assertIn((2, "slot_done"), cancelled.events)

    def test_cancelled_slot_bound_has_no_cleaning(self):
        # Window 0's cleaning ends within the wait for the late bits, so only window 1's shows
        samples, cleaned, cancelled = self.run_pair({2: True, 3: False})
        bound = cleaned.slot_cycle_bounds[2] - cancelled.slot_cycle_bounds[2]
        self.assertEqual(bound, block.CLEAN_CYCLES)

    def test_abandoned_cancelled_slot(self):
        plans = {2: block.SlotPlan(cleaned=(True, False), abandoned=True)}
        samples, cleaned, cancelled = self.run_pair({2: True, 3: False}, plans=plans)
        self.assertIn((2, "abandoned"), cancelled.events)
        self.assertFalse(any(cancelled.valid_after_slot[2].values()))
        self.assertEqual(cancelled.events, cleaned.events)

    def test_no_user_no_change(self):
        samples, cleaned, cancelled = self.run_pair({1: True}, enables={})
        np.testing.assert_array_equal(cancelled.cleaned_i, cleaned.cleaned_i)
        self.assertEqual(cancelled.events, cleaned.events)


if __name__ == "__main__":
    unittest.main()

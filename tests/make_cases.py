#!/usr/bin/env python3
"""Writes the testbench's cases into tests/cases/ from the reference model in model/."""

import argparse
import pathlib
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

from quinag import block  # noqa: E402
from quinag import chips  # noqa: E402
from quinag import edch  # noqa: E402
from quinag import longcode  # noqa: E402
from quinag import registers  # noqa: E402
from case_writer import CaseWriter, EV_SAME_CHOICE, OKAY, SLVERR  # noqa: E402
from case_writer import (FLAG_ADDRESS_FIRST, FLAG_ANY_RESPONSE, FLAG_CUT_OK, FLAG_DATA_FIRST,  # noqa: E402
                         FLAG_PROMPT, FLAG_RANGE, FLAG_SLOT_CYCLES, FLAG_SLOW_READY)

GENERATOR = "tests/make_cases.py"
LANES = 4
USERS = 8 * LANES
OUTPUT_CYCLES = 6
NOMINAL_SLOT_CYCLES = 60000
CORE_RESET_CYCLES = 4
AXI_RESET_CYCLES = 4
SYNC_CYCLES = 2
AXI_TRANSFER_CYCLES = 40
CLEAN_CYCLES = 2680
LATE_BITS_CYCLES = 20000
WINDOW1_LAUNCH = LATE_BITS_CYCLES + 2
MARGIN = 200
ALL_EVENTS = 0x3F
EVENT_BITS = registers.EVENT_BITS
WORD_MASK = (1 << 64) - 1
STATE_MASK = (1 << 50) - 1
NEXT_STATE_MASK = (1 << 62) - 1
DECIDED_NAMES = {registers.FIELD_TFCI: "tfci", registers.FIELD_FBI: "fbi", registers.FIELD_TPC: "tpc"}


class Run:
    """One case: its events, and an estimate of when the AXI master is free."""

    def __init__(self, name, description, seed, revision="base", metal=0):
        self.case = CaseWriter(name, description)
        self.rng = np.random.default_rng(seed)
        self.revision = revision
        self.metal = metal
        self.axi_free = 0
        self.last_stamp = 0
        self.end = 0
        self.irq_enable = 0

    def later(self, cycle):
        self.end = max(self.end, cycle)

    # AXI transfers run in order; each returns the latest cycle by which it has ended.

    def _slot(self, cycle):
        assert cycle >= self.last_stamp, f"{self.case.name}: AXI transfer at {cycle} queued after {self.last_stamp}"
        self.last_stamp = cycle
        start = max(cycle, self.axi_free)
        self.axi_free = start + AXI_TRANSFER_CYCLES
        self.later(self.axi_free)
        return self.axi_free

    def write(self, cycle, address, data, **options):
        self.case.axi_write(cycle, address, data, **options)
        return self._slot(cycle)

    def read(self, cycle, address, data, mask=0xFFFFFFFF, **options):
        self.case.axi_read(cycle, address, data, mask, **options)
        return self._slot(cycle)

    def either(self, cycle, address, first, second, **options):
        self.case.axi_either(cycle, address, first, second, **options)
        return self._slot(cycle)

    def write_word(self, cycle, user, word, value, **options):
        low, high = registers.halves(value)
        self.write(cycle, registers.user_table_address(user, word, 0), low, **options)
        return self.write(cycle, registers.user_table_address(user, word, 1), high, **options)

    def read_word(self, cycle, user, word, value, mask=WORD_MASK, **options):
        low, high = registers.halves(value)
        low_mask, high_mask = registers.halves(mask)
        self.read(cycle, registers.user_table_address(user, word, 0), low, low_mask, **options)
        return self.read(cycle, registers.user_table_address(user, word, 1), high, high_mask, **options)

    def either_word(self, cycle, user, word, first, second, **options):
        for half in (0, 1):
            values = [registers.halves(first)[half], registers.halves(second)[half]]
            self.either(cycle, registers.user_table_address(user, word, half), *values, **options)
        return self.axi_free

    # Resets

    def reset(self, cycle, core=True, axi=True, core_cycles=CORE_RESET_CYCLES, axi_cycles=AXI_RESET_CYCLES):
        """Hold the chosen reset pins low from cycle; returns the first cycle with both released inside."""
        if core:
            self.case.reset(cycle, core=0)
            self.case.reset(cycle + core_cycles, core=1)
        if axi:
            assert cycle % 2 == 0 and axi_cycles % 2 == 0, "an AXI reset spans whole axi_clk cycles"
            self.case.reset(cycle, axi=0)
            self.case.reset(cycle + axi_cycles, axi=1)
        release = cycle + max(core_cycles if core else 0, axi_cycles if axi else 0)
        self.axi_free = max(self.axi_free, release + SYNC_CYCLES + 2)
        self.later(release + SYNC_CYCLES)
        return release + SYNC_CYCLES

    def identify(self, cycle, core_in_reset=False):
        self.read(cycle, registers.ID, registers.ID_VALUE)
        self.read(cycle, registers.PARAMETERS, self.parameters())
        return self.read(cycle, registers.STATUS, int(core_in_reset))

    def parameters(self):
        return registers.parameters_value(LANES, int(self.revision == "edch"), self.metal)

    def write_file(self, root):
        return self.case.write(root, self.end + 64, GENERATOR)


def random_user(rng, offsets=range(0, 10), beta=(96, 200)):
    return block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=int(rng.choice(list(offsets))),
                      slot_format=int(rng.integers(0, 4)), beta_c=int(rng.integers(beta[0], beta[1] + 1)))


def random_taps(rng, amplitude):
    tap_i = int(rng.integers(-amplitude, amplitude + 1))
    tap_q = int(rng.integers(-amplitude, amplitude + 1))
    return (tap_i or 1, tap_q)


def random_fingers(rng, base, spread, amplitude):
    base = max(0, base)
    delays = [base] + sorted(base + int(rng.integers(0, spread + 1)) for _ in range(3))
    return [random_taps(rng, amplitude) + (delay,) for delay in delays]


def fingers_at(rng, delays, amplitude):
    """Fingers at given delays; None makes a finger inactive."""
    return [(0, 0, 0) if delay is None else random_taps(rng, amplitude) + (delay,) for delay in delays]


def random_decided(rng, users, first_slot=-40, last_slot=60):
    return {(number, user_slot): {"tfci": int(rng.integers(0, 4)), "fbi": int(rng.integers(0, 2)),
                                  "tpc": int(rng.integers(0, 4))}
            for number in users for user_slot in range(first_slot, last_slot)}


def random_pilot(rng, model):
    for slot_number in range(15):
        for slot_format in range(4):
            model.set_pilot(slot_number, slot_format, int(rng.integers(0, 256)))


def period_for(users, margin=3000):
    """Shortest even slot period in cycles that lets a slot of these users finish before the next commit."""
    cycles = LATE_BITS_CYCLES + users * 760 + CLEAN_CYCLES + margin
    return cycles + cycles % 2


def mask_of(numbers):
    return sum(1 << number for number in numbers)


class Traffic:
    """Samples, taps, decided bits, commits and slot checks between two core resets, run through the model.

    Slot k of the traffic ends with the first sample of slot k + 1, and slots up to slots - 2 are committed.
    tail: samples of slot slots, at least the one that ends the slot before.
    """

    def __init__(self, run, users, slots, period=NOMINAL_SLOT_CYCLES, amplitude=60, pilot=None, tail=1):
        self.run = run
        self.model = block.Block(LANES, metal_revision=run.metal)
        if pilot is None:
            random_pilot(run.rng, self.model)
        else:
            self.model.pilot = pilot
        for number, user in users.items():
            self.model.set_user(number, user)
        self.slots = slots
        self.periods = [period] * (slots + 1) if np.isscalar(period) else list(period)
        count = block.SLOT_SAMPLES * slots + tail
        self.rx_i = run.rng.integers(-amplitude, amplitude + 1, count)
        self.rx_q = run.rng.integers(-amplitude, amplitude + 1, count)
        self.slot_flags = np.arange(count) % block.SLOT_SAMPLES == 0
        self.frame_flags = np.arange(count) % block.FRAME_SAMPLES == 0
        self.taps = {}
        self.enables = {}
        self.decided = {}
        self.commit_delays = {}
        self.plans = {}
        self.late = {}
        self.extra_decided = []
        self.extra_events = []
        self.either_windows = set()
        self.table_checks = {}
        self.figures = False
        self.cut = None
        self.check_status = True
        self.early_taps = False
        self.fast_tails = {}
        self.axi_resets = []
        self.axi_jobs = []
        self.cycles = None
        self.cancel = {}
        self.either_cancel = set()

    # Timing

    def sample_cycles(self, start):
        """Even spacing within each slot's period, except a tail of a slot that comes at one sample a cycle."""
        cycles = []
        slot_start = start
        for slot in range(self.slots + 1):
            period = self.periods[slot]
            tail = self.fast_tails.get(slot, 0)
            spaced = block.SLOT_SAMPLES - tail
            for within in range(spaced):
                cycles.append(slot_start + within * (period - tail) // spaced)
            for within in range(tail):
                cycles.append(slot_start + period - tail + within)
            slot_start += period
        return cycles[:len(self.rx_i)]

    def slot_end(self, slot):
        return self.cycles[(slot + 1) * block.SLOT_SAMPLES]

    def commit_cycle(self, slot):
        return self.slot_end(slot) + self.commit_delays.get(slot, 600)

    def committed_slots(self):
        return [slot for slot in range(self.slots - 1) if self.plans.get(slot, block.SlotPlan()).commit]

    def cancel_bit(self, slot):
        """CANCEL_OFF as the commit of a slot samples it, in the main outcome."""
        bit = False
        for key in sorted(self.cancel):
            if key <= slot:
                bit = bool(self.cancel[key])
        return bit

    def schedule(self, result):
        """Pass, cleaning and end cycles of each processed slot, from the specification's cycle costs."""
        timing = {}
        for slot in self.committed_slots():
            if slot not in result.slot_cycle_bounds:
                continue
            commit = self.commit_cycle(slot)
            records = [record for record in result.passes if record.slot == slot]
            first = [record for record in records if record.window == 0]
            second = [record for record in records if record.window == 1]
            window0 = sum(self.model.pass_cycles(r.spread) + self.model.step_cycles(r.step) for r in first)
            window1 = sum(self.model.pass_cycles(r.spread) for r in second)
            # A cancelled slot has no cleaning, and one that may go either way is bounded by both outcomes
            cancelled = self.cancel_bit(slot) or slot in self.either_cancel
            clean = 0 if cancelled and slot not in self.either_cancel else CLEAN_CYCLES
            window0_end = commit + window0 + 40
            window1_start = max(self.slot_end(slot) + LATE_BITS_CYCLES, window0_end)
            window1_end = max(self.slot_end(slot) + LATE_BITS_CYCLES, window0_end + clean) + window1 + 40
            done = window1_end + clean + 40
            lower = max(0, self.slot_end(slot) + LATE_BITS_CYCLES - commit)
            if second:
                lower += 644 * len(second) + (0 if cancelled else 2560)
            timing[slot] = {"commit": commit, "passes": {0: (commit, window0_end), 1: (window1_start, window1_end)},
                            "done": done, "lower": lower, "upper": done - commit + MARGIN,
                            "abandoned": self.plans.get(slot, block.SlotPlan()).abandoned}
        return timing

    # Decided bits: a pass reads a record as the writes before it left it

    def decided_writes(self, result, timing):
        writes = []
        written = set()
        for slot in sorted(timing):
            needed = sorted(block.user_slots_read(result, slot) - written)
            commit = timing[slot]["commit"]
            cycle = commit - 64 - 6 * len(needed)
            for number, user_slot in needed:
                written.add((number, user_slot))
                when = self.late.get((number, user_slot), cycle)
                if when is None:
                    continue
                record = self.decided.get((number, user_slot), {})
                for code, name in DECIDED_NAMES.items():
                    writes.append([when, number, user_slot % 3, code, record.get(name, 0)])
        writes += [list(entry) for entry in self.extra_decided]
        writes.sort(key=lambda entry: entry[0])
        last = None
        for entry in writes:
            if last is not None and entry[0] < last + 2:
                entry[0] = last + 2
            last = entry[0]
        return writes

    def overrides(self, result, timing, writes):
        """What each pass reads from the records where it differs from the scenario's decided bits."""
        found = {}
        for record in result.passes:
            if record.slot not in timing or record.live_from is None:
                continue
            begin, end = timing[record.slot]["passes"][record.window]
            first = max(record.chip_start, record.live_from) // chips.SLOT_CHIPS
            for user_slot in range(first, record.chip_end // chips.SLOT_CHIPS + 1):
                content = {}
                for cycle, number, dec_slot, code, bits in writes:
                    if number != record.user or dec_slot != user_slot % 3 or code not in DECIDED_NAMES:
                        continue
                    name = DECIDED_NAMES[code]
                    if begin - 4 <= cycle <= end + 4 and content.get(name, 0) != bits:
                        raise ValueError(f"{self.run.case.name}: decided write at {cycle} meets a pass of user "
                                         f"{number} ({begin} to {end})")
                    if cycle < begin:
                        content[name] = bits
                wanted = self.decided.get((record.user, user_slot), {})
                if any(content.get(name, 0) != wanted.get(name, 0) for name in DECIDED_NAMES.values()):
                    found[(record.slot, record.window, record.user, user_slot)] = content
        return found

    def model_run(self, plans=None, overrides=None, cancel=None):
        return self.model.run(self.rx_i, self.rx_q, self.slot_flags, self.frame_flags, self.taps,
                              decided=self.decided, enables=self.enables,
                              plans=self.plans if plans is None else plans,
                              commit_delays=self.commit_delays, decided_overrides=overrides,
                              cancel_off=self.cancel if cancel is None else cancel)

    # Build

    def setup(self, start, tables=True):
        run = self.run
        for slot_number in range(15):
            run.write(start, registers.PILOT + 4 * slot_number, registers.pilot_value(self.model.pilot, slot_number))
        if tables:
            for number, user in sorted(self.model.users.items()):
                run.write_word(start, number, 0, registers.config_word(user))
                run.write_word(start, number, 1, 0)
                run.write_word(start, number, 2, 0)
                run.write_word(start, number, 3, registers.state_word(0, 0, user.saved_delay))
        return run.axi_free

    def build(self, start, setup=True, tables=True, first_sample=None):
        """Emit everything from cycle start: set-up, samples, taps, decided bits, commits, checks, cleaned samples."""
        run = self.run
        case = run.case
        if setup:
            self.setup(start, tables)
        if self.cycles is None:
            self.cycles = self.sample_cycles(start + 64 if first_sample is None else first_sample)

        result = self.model_run()
        timing = self.schedule(result)
        writes = self.decided_writes(result, timing)
        overrides = self.overrides(result, timing, writes)
        if overrides:
            result = self.model_run(overrides=overrides)
        raw = None
        if self.either_windows or self.either_cancel:
            plans = dict(self.plans)
            for slot, window in self.either_windows:
                plan = plans.get(slot, block.SlotPlan())
                cleaned = list(plan.cleaned)
                cleaned[window] = False
                plans[slot] = block.SlotPlan(plan.commit, tuple(cleaned), plan.abandoned)
            cancel = {slot: self.cancel_bit(slot) for slot in range(self.slots + 1)}
            for slot in self.either_cancel:
                cancel[slot] = not cancel[slot]
            raw = self.model_run(plans=plans, overrides=overrides, cancel=cancel)
        self.result = result
        self.timing = timing

        cut = self.cut if self.cut is not None else 1 << 31
        for index, cycle in enumerate(self.cycles):
            if cycle >= cut:
                break
            case.sample(cycle, int(self.rx_i[index]), int(self.rx_q[index]), bool(self.slot_flags[index]),
                        bool(self.frame_flags[index]))
        for cycle, number, dec_slot, code, bits in writes:
            if cycle < cut:
                case.decided(cycle, number, dec_slot, code, bits)

        jobs = list(self.axi_jobs)
        enabled = set()
        previous_commit = start
        for slot in range(self.slots - 1):
            plan = self.plans.get(slot, block.SlotPlan())
            commit = self.commit_cycle(slot)
            if slot in self.enables and set(self.enables[slot]) != enabled:
                enabled = set(self.enables[slot])
                cycle = max(previous_commit + 64, commit - 3000)
                jobs.append((cycle, self.enable_job(cycle, mask_of(enabled), commit - 64)))
            slot_taps = self.taps.get(slot, {})
            entries = [(number, finger, values) for number in sorted(slot_taps)
                       for finger, values in enumerate(slot_taps[number])]
            first = commit - 32 - len(entries)
            if slot == 0 and self.early_taps:
                first = self.cycles[0]
            assert first > previous_commit + 8 or slot == 0, f"{case.name}: taps of slot {slot} too early"
            for offset, (number, finger, (tap_i, tap_q, delay)) in enumerate(entries):
                if first + offset < cut:
                    case.tap(first + offset, number, finger, tap_i, tap_q, delay)
            if plan.commit and commit < cut:
                case.commit(commit)
                previous_commit = commit
        self.expect(result, raw, cut)
        jobs += self.checks(result, timing, cut)
        for _, job in sorted(jobs, key=lambda entry: entry[0]):
            job()
        run.later(min(self.cycles[-1], cut))
        return result

    def enable_job(self, cycle, mask, deadline):
        def job():
            ended = self.run.write(cycle, registers.USER_ENABLE0, mask)
            assert ended < deadline, f"{self.run.case.name}: enable write at {cycle} ends at {ended}"
        return job

    def expect(self, result, raw, cut):
        first = result.first_position_index or 0
        for index in range(len(result.cleaned_i)):
            cycle = self.cycles[first + index + block.LATENCY_SAMPLES] + OUTPUT_CYCLES
            if cycle > cut + 1:
                break
            other = None
            if raw is not None and (raw.cleaned_i[index], raw.cleaned_q[index]) != (result.cleaned_i[index],
                                                                                    result.cleaned_q[index]):
                other = (int(raw.cleaned_i[index]), int(raw.cleaned_q[index]))
            self.run.case.expect(cycle, int(result.cleaned_i[index]), int(result.cleaned_q[index]),
                                 bool(result.cleaned_slot_start[index]), other)

    def event_times(self, result, timing):
        """(first, last, bit) of every IRQ_STATUS event of the traffic."""
        times = []
        for slot, name in result.events:
            if slot >= self.slots - 1:
                continue
            bit = 1 << EVENT_BITS[name]
            if name == "timing":
                when = (self.cycles[slot * block.SLOT_SAMPLES], self.slot_end(slot))
            elif name == "abandoned" and not self.plans.get(slot, block.SlotPlan()).commit:
                when = (self.slot_end(slot + 1), self.slot_end(slot + 1) + 8)
            elif name == "abandoned":
                when = (self.commit_cycle(slot + 1), self.commit_cycle(slot + 1) + 8)
            elif slot in timing:
                when = (timing[slot]["commit"], timing[slot]["done"])
            else:
                when = (self.slot_end(slot), self.slot_end(slot + 1) + 8)
            times.append((when[0], when[1], bit))
        for first, last, name in self.extra_events:
            times.append((first, last, 1 << EVENT_BITS[name]))
        return times

    def checks(self, result, timing, cut):
        """After each slot: IRQ_STATUS and irq, SLOT_CYCLES, the counters, USER_VALID0 and chosen users' states."""
        times = self.event_times(result, timing)
        jobs = []
        state = {"cleared_from": -1, "cleared_at": -1}
        for slot in sorted(timing):
            done = timing[slot]["done"]
            following = [timing[later]["commit"] for later in timing if later > slot]
            deadline = min(following) if following else min(cut, self.cycles[-1])
            cycle = done + MARGIN
            if cycle > min(cut, self.cycles[-1]) - 2000 or not self.check_status or timing[slot]["abandoned"]:
                continue
            jobs.append((cycle, self.slot_job(result, timing, times, state, slot, cycle, deadline)))
        return jobs

    def slot_job(self, result, timing, times, state, slot, cycle, deadline):
        def job():
            run = self.run
            for reset in self.axi_resets:
                if state["cleared_at"] < reset < cycle:
                    state["cleared_from"] = reset - 8
                    state["cleared_at"] = reset + AXI_RESET_CYCLES + 8
            status = 0
            maybe = 0
            for first, last, bit in times:
                if last < state["cleared_from"]:
                    continue
                if first > state["cleared_at"] and last + 8 < cycle:
                    status |= bit
                elif first <= cycle + 4 * AXI_TRANSFER_CYCLES:
                    maybe |= bit
            late_either = any(s <= slot for s, window in self.either_windows)
            if late_either:
                maybe |= 1 << EVENT_BITS["late"]
            run.read(cycle, registers.IRQ_STATUS, status, ALL_EVENTS & ~maybe)
            if run.irq_enable and not maybe & run.irq_enable:
                run.case.irq(cycle + 2, bool(status & run.irq_enable))
            state["cleared_from"] = max(cycle, run.axi_free - AXI_TRANSFER_CYCLES)
            state["cleared_at"] = run.write(cycle, registers.IRQ_STATUS, ALL_EVENTS)
            if self.figures:
                run.read(cycle, registers.SLOT_CYCLES, 0, 0, flags=FLAG_SLOT_CYCLES)
            elif not timing[slot]["abandoned"]:
                run.either(cycle, registers.SLOT_CYCLES, timing[slot]["lower"], timing[slot]["upper"],
                           flags=FLAG_RANGE)
            finished = [timing[s] for s in timing if s <= slot and not timing[s]["abandoned"]]
            if finished:
                run.either(cycle, registers.SLOT_CYCLES_MAX, max(t["lower"] for t in finished),
                           max(t["upper"] for t in finished), flags=FLAG_RANGE)
            late = sum(1 for s, name in result.events if name == "late" and s <= slot)
            abandoned = sum(1 for s, name in result.events if name == "abandoned" and s <= slot)
            if late_either:
                run.either(cycle, registers.LATE_COUNT, late, late + 1)
            else:
                run.read(cycle, registers.LATE_COUNT, late)
            run.read(cycle, registers.ABANDON_COUNT, abandoned)
            if slot in result.valid_after_slot:
                valid = result.valid_after_slot[slot]
                run.read(cycle, registers.USER_VALID0, mask_of(n for n, flag in valid.items() if flag))
            for number in self.table_checks.get(slot, ()):
                self.check_states(result, slot, number, cycle)
            assert run.axi_free < deadline, f"{run.case.name}: slot {slot} checks end at {run.axi_free}"
        return job

    def states(self, result, slot, number):
        """Words 2 and 3 of a user after a slot, with the bits that the model knows."""
        user = self.model.users[number]
        records = {r.window: r for r in result.passes if r.slot == slot and r.user == number}
        word2 = (0, 0)
        if 0 in records and records[0].save_valid:
            x_state, y_state = longcode.state_at(user.code_number, records[0].save_chip % chips.FRAME_CHIPS)
            word2 = (registers.state_word(x_state, y_state), STATE_MASK)
        word3 = (0, 0)
        states = result.states_after_slot.get(slot, {})
        if number in states:
            x_state, y_state, delay = states[number]
            word3 = (registers.state_word(x_state, y_state, delay), NEXT_STATE_MASK)
        elif 1 in records and self.delay_after(slot, number) is not None:
            word3 = (registers.state_word(0, 0, self.delay_after(slot, number)), 0xFFF << 50)
        return word2, word3

    def check_states(self, result, slot, number, cycle):
        word2, word3 = self.states(result, slot, number)
        if word2[1]:
            self.run.read_word(cycle, number, 2, *word2)
        if word3[1]:
            self.run.read_word(cycle, number, 3, *word3)
        return self.run.axi_free

    def delay_after(self, slot, number):
        fingers = self.model._fingers(self.taps.get(slot, {}).get(number))
        active = [f for f in fingers if f.tap_i or f.tap_q]
        if active and max(f.delay for f in active) - min(f.delay for f in active) <= block.SPREAD_LIMIT:
            return max(f.delay for f in active)
        return None


def with_signal(traffic, noise=12):
    """Make the samples the users' own regenerated DPCCH plus noise, so that cleaning leaves the noise."""
    probe = block.Block(LANES)
    probe.pilot = traffic.model.pilot
    for number, user in traffic.model.users.items():
        probe.set_user(number, user)
    zeros = np.zeros(len(traffic.rx_i), dtype=np.int64)
    result = probe.run(zeros, zeros, traffic.slot_flags, traffic.frame_flags, traffic.taps,
                       decided=traffic.decided, enables=traffic.enables, plans=traffic.plans)
    count = len(result.cleaned_i)
    rng = traffic.run.rng
    traffic.rx_i = rng.integers(-noise, noise + 1, len(zeros))
    traffic.rx_q = rng.integers(-noise, noise + 1, len(zeros))
    traffic.rx_i[:count] = np.clip(traffic.rx_i[:count] - result.cleaned_i, -128, 127)
    traffic.rx_q[:count] = np.clip(traffic.rx_q[:count] - result.cleaned_q, -128, 127)


def start_run(name, description, seed, irq_enable=ALL_EVENTS, revision="base", metal=0):
    run = Run(name, description, seed, revision, metal)
    run.case.reset(0, core=0, axi=0)
    ready = run.reset(0)
    run.identify(ready)
    if irq_enable:
        run.write(ready, registers.IRQ_ENABLE, irq_enable)
        run.irq_enable = irq_enable
    return run, ready


# Cases

def case_workload():
    """32 users at the nominal sample rate, over six slots of samples."""
    run, ready = start_run("workload", "Sustained run of 32 users at the nominal sample rate.", 11)
    rng = run.rng
    users = {number: random_user(rng) for number in range(USERS)}
    traffic = Traffic(run, users, slots=6)
    bases = {number: int(rng.integers(0, 1500)) for number in users}
    for slot in range(traffic.slots):
        traffic.taps[slot] = {number: random_fingers(rng, bases[number] + int(rng.integers(-40, 41)), 120, 150)
                              for number in users}
    traffic.enables[0] = set(users)
    traffic.decided = random_decided(rng, users)
    traffic.figures = True
    traffic.table_checks = {slot: (0, 13, 31) for slot in range(traffic.slots)}
    with_signal(traffic)
    traffic.build(ready)
    run.read(run.axi_free, registers.SLOT_CYCLES_MAX, 0, 0, flags=FLAG_SLOT_CYCLES)
    return run


def case_worst():
    """Every user at the largest spread, stepping by the largest delay change in every slot."""
    run, ready = start_run("worst", "32 users at a 504 half-chip spread with 252-chip steps, nominal rate.", 12)
    rng = run.rng
    users = {number: random_user(rng, offsets=range(0, 4)) for number in range(USERS)}
    traffic = Traffic(run, users, slots=4)
    for slot in range(traffic.slots):
        traffic.taps[slot] = {}
        for number in users:
            top = 1200 + 8 * number + (504 if slot % 2 else 0)
            traffic.taps[slot][number] = fingers_at(rng, [top - 504, top - 300, top - 101, top], 60)
    traffic.enables[0] = set(users)
    traffic.decided = random_decided(rng, users)
    traffic.figures = True
    traffic.table_checks = {slot: (0, 31) for slot in range(traffic.slots)}
    result = traffic.build(ready)
    steps = [record.step for record in result.passes if record.window == 0 and record.slot >= 1]
    assert steps and all(abs(step) == 252 for step in steps), "worst case must step 252 chips for every user"
    run.read(run.axi_free, registers.SLOT_CYCLES_MAX, 0, 0, flags=FLAG_SLOT_CYCLES)
    return run


def case_delays():
    """Delays that stay, grow and shrink; steps at and beyond the bound; lost and regained fingers."""
    run, ready = start_run("delays", "Finger delays across slots, step bound, zero taps, odd positions, "
                           "spread bound, disable and enable.", 13)
    rng = run.rng
    users = {number: random_user(rng, offsets=range(0, 3)) for number in range(9)}
    users[5].saved_delay = 700
    slots = 5
    plan = {
        0: [[300, 310, 320, 330]] * slots,
        1: [[d - 60, d - 40, d - 20, d] for d in (400, 500, 600, 700, 800)],
        2: [[d - 200, d - 100, d - 50, d] for d in (2000, 1700, 1400, 1100, 800)],
        3: [[d - 30, d - 20, d - 10, d] for d in (1000, 1504, 1000, 1504, 1000)],
        4: [[d - 30, d - 20, d - 10, d] for d in (1000, 1506, 1506, 1506, 1506)],
        6: [[200, 220, 400, 600], [200, 220, 400, None], [200, 220, 400, 740], [200, 220, 400, 740],
            [200, 220, 400, 740]],
        7: [[501, 502, 504, 507], [501, 502, 504, 507], [900, 901, 1100, 1303], [100, 101, 300, 606],
            [100, 101, 300, 506]],
        8: [[1500, 1520, 1540, 1560]] * slots,
    }
    traffic = Traffic(run, users, slots=slots, period=period_for(len(users)))
    for slot in range(slots):
        traffic.taps[slot] = {number: fingers_at(rng, plan[number][slot], 200) for number in plan}
        traffic.taps[slot][5] = [(0, 0, 0)] * 4
    everyone = set(users)
    traffic.enables = {0: everyone, 2: everyone - {8}, 3: everyone}
    traffic.decided = random_decided(rng, users)
    traffic.table_checks = {slot: tuple(users) for slot in range(slots)}
    result = traffic.build(ready)
    events = {name for _, name in result.events}
    assert {"step", "spread"} <= events, "delays case must raise STEP and SPREAD"
    return run


def case_saturation():
    """Users with one code and large taps, so that bank sums and cleaned samples saturate."""
    run, ready = start_run("saturation", "Coherent users with full-scale taps: bank and output saturation.", 14)
    rng = run.rng
    code = int(rng.integers(0, 1 << 24))
    users = {number: block.User(code_number=code, frame_offset=0, slot_format=1, beta_c=255) for number in range(6)}
    traffic = Traffic(run, users, slots=4, period=period_for(6), amplitude=127)
    for slot in range(traffic.slots):
        traffic.taps[slot] = {}
        for number in users:
            sign = 1 if number < 5 else -1
            traffic.taps[slot][number] = [(sign * 511, sign * (4 * finger - 500), 300 + 2 * (finger == 3))
                                          for finger in range(4)]
    traffic.enables[0] = set(users)
    shared = random_decided(rng, [0])
    traffic.decided = {(number, user_slot): bits for (_, user_slot), bits in shared.items() for number in users}
    traffic.table_checks = {slot: (0, 5) for slot in range(traffic.slots)}
    result = traffic.build(ready)
    single = traffic.model.run(traffic.rx_i, traffic.rx_q, traffic.slot_flags, traffic.frame_flags, traffic.taps,
                               decided=traffic.decided, enables={0: {0}}, keep_banks=True)
    whole = traffic.model.run(traffic.rx_i, traffic.rx_q, traffic.slot_flags, traffic.frame_flags, traffic.taps,
                              decided=traffic.decided, enables=traffic.enables, keep_banks=True)
    saturated = sum(int(np.sum(whole.banks[key][0] != 4 * single.banks[key][0])) for key in single.banks)
    assert saturated > 100, "saturation case must saturate the banks"
    outputs = np.abs(result.cleaned_i)
    assert (outputs >= 127).sum() > 100, "saturation case must clip cleaned samples"
    return run


def case_frame():
    """A cell frame boundary with users at 0, 2,304 and late offsets, and a backward step over a frame start."""
    run, ready = start_run("frame", "Frame boundary: users at several frame offsets, a backward step across a "
                           "user's frame start.", 15)
    rng = run.rng
    users = {
        0: block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=0, slot_format=0, beta_c=150),
        1: block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=9, slot_format=2, beta_c=128),
        2: block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=149, slot_format=1, beta_c=180),
        3: block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=135, slot_format=3, beta_c=100),
        4: block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=142, slot_format=0, beta_c=220),
    }
    quiet = 13
    slots = quiet + 5
    periods = [block.SLOT_SAMPLES] * quiet + [period_for(len(users))] * 6
    traffic = Traffic(run, users, slots=slots, period=periods)
    traffic.plans = {slot: block.SlotPlan(commit=False) for slot in range(quiet)}
    for slot in range(quiet, slots):
        before = slot < 15
        traffic.taps[slot] = {
            0: fingers_at(rng, [300, 310, 330, 360], 150),
            1: fingers_at(rng, [101, 120, 140, 180], 150),
            2: fingers_at(rng, [40, 60, 80, 100] if before else [540, 560, 580, 600], 150),
            3: fingers_at(rng, [700, 701, 900, 1100], 150),
            4: fingers_at(rng, [2000, 2100, 2300, 2500], 150),
        }
    traffic.enables = {quiet: set(users)}
    traffic.decided = random_decided(rng, users, -60, 80)
    traffic.table_checks = {slot: tuple(users) for slot in range(quiet, slots)}
    result = traffic.build(ready)
    crossing = [r for r in result.passes if r.user == 2 and r.slot == 15 and r.window == 0]
    assert crossing and crossing[0].step == -250 and crossing[0].valid_at_start, "backward step must cross chip 0"
    assert result.valid_after_slot[16][1], "the user at a 2,304-chip offset must be valid after its frame start"
    return run


def case_abandon():
    """Abandoned slots (early and missing commits) followed by normal ones, a late commit and an overrun."""
    run, ready = start_run("abandon", "Abandoned slots, a late window, an overrun compared word by word, "
                           "timing flags.", 16)
    rng = run.rng
    users = {
        0: random_user(rng, offsets=[0]),
        1: random_user(rng, offsets=[40]),
        2: random_user(rng, offsets=[50]),
        3: random_user(rng, offsets=[70]),
    }
    slots = 9
    period = period_for(len(users))
    periods = [period] * (slots + 1)
    periods[2] = 12000
    traffic = Traffic(run, users, slots=slots, period=periods)
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, 200 + 300 * number, 60, 150) for number in users}
    traffic.enables = {0: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.plans = {
        1: block.SlotPlan(cleaned=(True, False), abandoned=True),
        3: block.SlotPlan(commit=False),
        5: block.SlotPlan(cleaned=(False, True)),
    }
    # Slot 6 is committed so that its first window starts cleaning as its first words leave.
    traffic.commit_delays = {5: period - 300, 6: period - 2688, 7: 14000}
    traffic.fast_tails = {7: 3000}
    traffic.either_windows = {(6, 0)}
    traffic.slot_flags[4 * block.SLOT_SAMPLES + 100] = True
    traffic.table_checks = {slot: tuple(users) for slot in range(slots)}
    traffic.cycles = traffic.sample_cycles(ready + 64)
    second = traffic.commit_cycle(4) + 300
    run.case.commit(second)
    traffic.extra_events.append((second, second + 8, "timing"))
    result = traffic.build(ready)
    valid = result.valid_after_slot
    assert not any(valid[1].values()) and valid[4][1] and valid[5][2], "abandon case lost its shape"
    return run


def case_decided(revision="base"):
    """Decided bits: on time, in the window gap for symbols crossing the slot end, late, missing, ignored."""
    name = "decided" if revision == "base" else "edch_decided"
    run, ready = start_run(name, "Decided-bit deadlines and record filing.", 17, revision=revision)
    rng = run.rng
    users = {number: random_user(rng, offsets=[number]) for number in range(3)}
    probe_user = 20
    users[probe_user] = random_user(rng, offsets=[0])
    slots = 5
    traffic = traffic_for(run)(run, users, slots=slots, period=period_for(3))
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, 150 + 40 * number, 30, 150) for number in range(3)}
    traffic.enables = {0: {0, 1, 2}}
    traffic.decided = random_decided(rng, range(3))
    traffic.cycles = traffic.sample_cycles(ready + 64)
    probe = traffic.model_run()
    timing = traffic.schedule(probe)
    gap = (timing[2]["passes"][0][1] + timing[2]["passes"][1][0]) // 2
    after = timing[2]["passes"][1][1] + 200
    first_read = {}
    for slot in sorted(timing):
        for key in sorted(block.user_slots_read(probe, slot)):
            first_read.setdefault(key, slot)
    chosen = {number: min(j for (n, j), slot in first_read.items() if n == number and slot == 2 and j >= 2)
              for number in range(3)}
    traffic.late[(0, chosen[0])] = gap
    traffic.late[(1, chosen[1])] = after
    traffic.late[(2, chosen[2])] = None

    ignored = []
    cycle = timing[0]["done"] + 1000
    for code in (registers.FIELD_E_TFCI, registers.FIELD_RSN, registers.FIELD_HAPPY, 6, 7):
        ignored.append((cycle, 0, int(rng.integers(0, 3)), code, 0x3FF))
        cycle += 2
    ignored.append((cycle, 0, 3, registers.FIELD_TPC, 3))
    records = [{"tfci": 1, "fbi": 0, "tpc": 2}, {"tfci": 3, "fbi": 1, "tpc": 1}, {"tfci": 2, "fbi": 1, "tpc": 3}]
    cycle += 2
    for dec_slot, record in enumerate(records):
        for code, name in DECIDED_NAMES.items():
            ignored.append((cycle, probe_user, dec_slot, code, record[name] | 0x3F8))
            cycle += 2
    traffic.extra_decided = ignored
    check = cycle + 100
    traffic.axi_jobs.append((check, lambda: run.read_word(check, probe_user, 1, registers.decided_word(records))))
    traffic.table_checks = {slot: (0, 1, 2) for slot in range(slots)}
    final = timing[slots - 2]["done"] + 400

    def records_now():
        words = record_words(traffic.decided_writes(traffic.result, traffic.timing), final, range(3), revision)
        for number in range(3):
            run.read_word(final, number, 1, words[number])
        run.read(final, registers.CORE_STATUS, 0x83, 0x83)
        run.write(final, registers.USER_ENABLE1, 0xFFFFFFFF)
        run.read(final, registers.USER_ENABLE1, 0)
        run.read(final, registers.USER_VALID1, 0)
        for address in (registers.LATE_COUNT, registers.ABANDON_COUNT, registers.SLOT_CYCLES_MAX):
            run.write(final, address, 0xFFFFFFFF)
            run.read(final, address, 0)

    traffic.axi_jobs.append((final, records_now))
    result = traffic.build(ready)
    overridden = {key[2] for key in traffic.overrides(result, traffic.timing, traffic.decided_writes(result,
                                                                                                    traffic.timing))}
    assert overridden == {0, 1, 2}, f"decided case overrides {overridden}"
    return run


def even(cycle):
    return cycle + cycle % 2


def record_words(writes, until, numbers, revision="base"):
    """Word 1 of each user from the decided-bit writes made before a cycle."""
    records = {number: [{}, {}, {}] for number in numbers}
    for cycle, number, dec_slot, code, bits in writes:
        if cycle < until and number in records and dec_slot < 3 and code in DECIDED_NAMES:
            records[number][dec_slot][DECIDED_NAMES[code]] = bits
        elif cycle < until and number in records and is_edch_write(revision, dec_slot, code):
            records[number][2].update(edch_fields(bits))
    return {number: registers.decided_word(value) for number, value in records.items()}


def case_core_reset(revision="base"):
    """AXI while the core is held in reset: prompt SLVERR, AXI-domain registers answer, nothing reaches the core."""
    name = "core_reset" if revision == "base" else "edch_core_reset"
    run, ready = start_run(name, "AXI during a core reset, and the output after it.", 18, irq_enable=0,
                           revision=revision)
    rng = run.rng
    user = 5
    config = int(rng.integers(0, 1 << 62))
    decided = int(rng.integers(0, 1 << 62))
    run.write_word(ready, user, 0, config)
    run.write_word(ready, user, 1, decided)
    pilot = int(rng.integers(0, 1 << 32))
    run.write(ready, registers.PILOT + 12, pilot)
    run.read(ready, registers.PILOT + 12, pilot)

    hold = even(run.axi_free + 20)
    run.case.reset(hold, core=0)
    stamp = hold + 8
    prompt = FLAG_PROMPT
    run.read(stamp, registers.STATUS, 1, flags=prompt)
    run.read(stamp, registers.ID, registers.ID_VALUE, flags=prompt | FLAG_SLOW_READY)
    run.read(stamp, registers.PARAMETERS, run.parameters(), flags=prompt)
    for address in (registers.USER_ENABLE0, registers.USER_VALID0, registers.CORE_STATUS, registers.LATE_COUNT,
                    registers.SLOT_CYCLES, registers.SLOT_CYCLES_MAX, registers.PILOT + 12,
                    registers.user_table_address(user, 0, 0), registers.user_table_address(user, 1, 1)):
        run.read(stamp, address, 0, response=SLVERR, flags=prompt)
    for address, flags in ((registers.USER_ENABLE0, 0), (registers.PILOT + 12, FLAG_ADDRESS_FIRST),
                           (registers.user_table_address(user, 0, 0), FLAG_DATA_FIRST),
                           (registers.user_table_address(user, 1, 1), FLAG_SLOW_READY),
                           (registers.ABANDON_COUNT, 0)):
        run.write(stamp, address, int(rng.integers(0, 1 << 32)), response=SLVERR, flags=prompt | flags)
    for address in (0x014, 0x0FC, 0x124, 0x23C, 0x300, 0x7FC) + (() if revision == "base" else (0x128,)):
        run.read(stamp, address, 0, response=SLVERR, flags=prompt)
        run.write(stamp, address, 0xFFFFFFFF, response=SLVERR, flags=prompt)
    run.write(stamp, registers.ID, 0, flags=prompt)
    run.read(stamp, registers.ID, registers.ID_VALUE, flags=prompt)
    run.write(stamp, registers.IRQ_ENABLE, 0xFFFFFF2A, strobe=0x1, flags=prompt)
    run.read(stamp, registers.IRQ_ENABLE, 0x2A, flags=prompt)
    run.write(stamp, registers.IRQ_ENABLE, 0xFFFFFFFF, strobe=0x0, flags=prompt)
    run.read(stamp, registers.IRQ_ENABLE, 0x2A, flags=prompt)
    run.write(stamp, registers.IRQ_ENABLE, 0, flags=prompt)
    run.read(stamp, registers.IRQ_STATUS, 0, flags=prompt)
    run.write(stamp, registers.STATUS, 0, flags=prompt)
    run.read(stamp, registers.STATUS, 1, flags=prompt)

    dropped = hold + 40
    for index in range(64):
        run.case.sample(dropped + index, index, -index, slot_start=index % 32 == 0, frame_start=index == 0)
    run.case.decided(dropped, user, 0, registers.FIELD_TPC, 3)
    run.case.tap(dropped, user, 0, 100, 100, 50)
    run.case.commit(dropped + 10)

    release = max(run.axi_free, dropped + 100)
    release = even(release)
    run.case.reset(release, core=1)
    inside = release + SYNC_CYCLES
    run.read(release - 2, registers.USER_ENABLE0, 0, flags=FLAG_ANY_RESPONSE)
    run.read(release, registers.STATUS, 0, flags=FLAG_ANY_RESPONSE)
    later = inside + 40
    run.read(later, registers.STATUS, 0)
    run.read(later, registers.USER_ENABLE0, 0)
    run.read(later, registers.PILOT + 12, 0)
    run.read_word(later, user, 0, config)
    run.read_word(later, user, 1, decided)
    for address in (0x124, 0x1FC, 0x23C, 0x400, 0x7FC):
        if revision == "edch" and address == registers.EDCH_VALID0:
            continue
        run.read(later, address, 0, response=SLVERR)
        run.write(later, address, 0xFFFFFFFF, response=SLVERR)
    if revision == "edch":
        for address in (registers.EDCH_VALID0, registers.EDCH_VALID1):
            run.read(later, address, 0)
            run.write(later, address, 0xFFFFFFFF)
            run.read(later, address, 0)

    run.case.sample(inside - 1, 99, 99, slot_start=True, frame_start=True)
    # The frame timing is only learnt at the second slot, so the first slot's commit must process nothing. A frame
    # flag on the first slot's last sample is a timing fault and must not make that slot timed.
    fast = block.SLOT_SAMPLES
    traffic = Traffic(run, {}, slots=4, period=[fast, fast, 26000, fast, fast], amplitude=127)
    traffic.frame_flags[:] = False
    traffic.frame_flags[block.SLOT_SAMPLES - 1] = True
    traffic.frame_flags[block.SLOT_SAMPLES] = True
    traffic.plans = {2: block.SlotPlan(commit=False)}
    result = traffic.build(run.axi_free, setup=False, first_sample=inside)
    assert result.frame_known_slot == 1 and (1, "slot_done") in result.events
    return run


class ExactTraffic(Traffic):
    """Traffic with commits and decided bits in exact cycles around a slot's completion and late-bit wait.

    unchecked: slots without their status checks, because the next commit comes as they complete.
    last_cycle_writes: cycles of decided writes in the last allowed cycle, 20,000 cycles after a slot end.
    """

    def __init__(self, *arguments, **options):
        super().__init__(*arguments, **options)
        self.unchecked = set()
        self.last_cycle_writes = set()

    def checks(self, result, timing, cut):
        skipped = {timing[slot]["done"] + MARGIN for slot in self.unchecked if slot in timing}
        return [job for job in super().checks(result, timing, cut) if job[0] not in skipped]

    def overrides(self, result, timing, writes):
        # The generic check keeps decided writes four cycles clear of a pass start. A write in the last allowed
        # cycle reaches the window 1 passes, which start three cycles later, so it is judged five cycles earlier.
        moved = [[entry[0] - 5 if entry[0] in self.last_cycle_writes else entry[0]] + list(entry[1:])
                 for entry in writes]
        return super().overrides(result, timing, moved)


def case_slot_edges():
    """A commit in a slot's completing cycle, a decided field in its last allowed cycle, and a commit in a pass's
    launch cycle."""
    run, ready = start_run("slot_edges", "Commits in the completing cycle of a slot and in the launch cycle of a "
                           "pass, and decided bits in the last allowed cycle.", 21)
    rng = run.rng
    users = {number: random_user(rng, offsets=[20 + 2 * number]) for number in range(3)}
    slots = 8
    periods = [period_for(len(users))] * (slots + 1)
    periods[2] = 15000
    periods[5] = 15000
    traffic = ExactTraffic(run, users, slots=slots, period=periods)
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, 200 + 200 * number + 100 * slot, 60, 150)
                              for number in users}
    traffic.enables = {2: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.table_checks = {slot: tuple(users) for slot in range(2, slots)}
    traffic.cycles = traffic.sample_cycles(ready + 64)

    # The late-bit wait ends exactly LATE_BITS_CYCLES after a slot end where window 0 is done by then. The first
    # window 1 pass is launched two cycles later, and a slot without users completes in the cycle after that. The
    # commit pin is registered, so a commit meant for a cycle comes one cycle earlier. Slots 2 and 5 are short, so
    # that their commits can come that late.
    #
    # Slot 1 has no user, and slot 2's commit comes in its completing cycle. The users are enabled for slot 2 and
    # their frames start in it, so a slot 2 that was not processed would leave its samples uncleaned.
    traffic.commit_delays[2] = traffic.slot_end(1) + WINDOW1_LAUNCH - traffic.slot_end(2)
    traffic.unchecked = {1}

    # User 0's frame starts with block slot 2, so the last symbol of its user slot 1 (TPC bit 1) crosses the end of
    # block slot 3. Its TFCI and FBI come before the commit and its TPC in the last allowed cycle, inverted from
    # what the record holds until then, so that a pass that missed the write would rebuild other chips.
    slot = 3
    number = 0
    last_cycle = traffic.slot_end(slot) + LATE_BITS_CYCLES
    probe = traffic.model_run()
    first = min((r for r in probe.passes if r.slot == slot and r.window == 1), key=lambda r: r.user)
    user_slot = first.chip_start // chips.SLOT_CHIPS
    last_symbol = (user_slot + 1) * chips.SLOT_CHIPS - chips.SYMBOL_CHIPS
    assert first.user == number and first.chip_end >= last_symbol
    traffic.late[(number, user_slot)] = None
    held = 0
    for cycle, user, dec_slot, code, bits in traffic.decided_writes(probe, traffic.schedule(probe)):
        if user == number and dec_slot == user_slot % 3 and code == registers.FIELD_TPC and cycle < last_cycle:
            held = bits
    record = traffic.decided[(number, user_slot)]
    record["tpc"] = held ^ 3
    early = traffic.commit_cycle(slot) - 600
    traffic.extra_decided = [(early, number, user_slot % 3, registers.FIELD_TFCI, record["tfci"]),
                             (early + 2, number, user_slot % 3, registers.FIELD_FBI, record["fbi"]),
                             (last_cycle, number, user_slot % 3, registers.FIELD_TPC, record["tpc"])]
    traffic.last_cycle_writes = {last_cycle}

    # Slot 5's commit comes in the cycle in which slot 4 launches its first window 1 pass. Slot 4 is abandoned
    # without that pass, so every user's next-slot state word still holds what slot 3 saved.
    launch = traffic.slot_end(4) + WINDOW1_LAUNCH
    traffic.commit_delays[5] = launch - 1 - traffic.slot_end(5)
    traffic.plans = {4: block.SlotPlan(cleaned=(True, False), abandoned=True)}
    check = launch + 2000

    def next_states():
        for number in users:
            run.read_word(check, number, 3, *traffic.states(traffic.result, 3, number)[1])

    traffic.axi_jobs.append((check, next_states))
    result = traffic.build(ready)
    for slot in (1, 3, 4):
        assert traffic.timing[slot]["passes"][0][1] + CLEAN_CYCLES < traffic.slot_end(slot) + LATE_BITS_CYCLES
    assert traffic.slot_end(2) < traffic.commit_cycle(2) and traffic.slot_end(5) < traffic.commit_cycle(5)
    assert [name for _, name in result.events if name == "abandoned"] == ["abandoned"]
    assert any(record.slot == 2 and record.live_from is not None for record in result.passes)
    assert all(traffic.states(result, 3, number)[1][1] for number in users)
    return run


def pass_window(traffic, slot, window, number):
    """Earliest start and latest end of one user's pass."""
    timing = traffic.timing[slot]
    records = sorted((r for r in traffic.result.passes if r.slot == slot and r.window == window),
                     key=lambda r: r.user)
    begin = timing["passes"][window][0]
    earliest = begin + 644 * sum(1 for r in records if r.user < number)
    latest = begin + 40 + sum(traffic.model.pass_cycles(r.spread) + traffic.model.step_cycles(r.step)
                              for r in records if r.user <= number)
    return earliest, latest


def check_after_core_reset(run, traffic, slot, window, cut, cycle):
    """State words of every user after a core reset in a slot's pass: old, new or either, as timing allows."""
    for number in sorted(traffic.model.users):
        records = [r for r in traffic.result.passes if r.slot == slot and r.user == number]
        if not records:
            continue
        word = 2 + window
        before = traffic.states(traffic.result, slot - 1, number)[window]
        after = traffic.states(traffic.result, slot, number)[window]
        earliest, latest = pass_window(traffic, slot, window, number)
        if cut + SYNC_CYCLES < earliest:
            if before[1]:
                run.read_word(cycle, number, word, *before)
        elif cut > latest + 16:
            if after[1]:
                run.read_word(cycle, number, word, *after)
        elif before[1] == after[1] and before[1] in (STATE_MASK, NEXT_STATE_MASK):
            low = [registers.halves(before[0] & before[1]), registers.halves(after[0] & after[1])]
            for half in (0, 1):
                run.either(cycle, registers.user_table_address(number, word, half), low[0][half], low[1][half])


def case_resets():
    """Resets at their minimum length, alone and together, in mid-traffic and in each cycle of a transfer."""
    run, ready = start_run("resets", "Core and AXI resets at minimum length: alone, together, in mid-traffic, "
                           "in each cycle of a register transfer.", 19)
    rng = run.rng
    users = {number: random_user(rng, offsets=[number]) for number in range(3)}
    probe = 20
    table = {probe: block.User(code_number=1, frame_offset=0)}
    table.update(users)
    period = period_for(len(users))

    def traffic_for(slots):
        traffic = Traffic(run, table, slots=slots, period=period)
        for slot in range(slots):
            traffic.taps[slot] = {number: random_fingers(rng, 100 + 50 * number, 40, 150) for number in users}
        traffic.enables = {0: set(users)}
        traffic.decided = random_decided(rng, users)
        traffic.table_checks = {slot: tuple(users) for slot in range(slots)}
        return traffic

    # Core reset alone during the first window's passes
    first = traffic_for(3)
    first.cycles = first.sample_cycles(ready + 64)
    first.result = first.model_run()
    first.timing = first.schedule(first.result)
    cut = even(first.timing[1]["commit"] + 900)
    first.cut = cut
    first.build(ready)
    writes = first.decided_writes(first.result, first.timing)
    release = run.reset(cut, core=True, axi=False) - SYNC_CYCLES
    inside = release + SYNC_CYCLES
    run.case.decided(inside - 1, probe, 0, registers.FIELD_TPC, 1)
    run.case.sample(inside - 1, 77, -77, slot_start=True, frame_start=True)
    run.read(release, registers.ID, registers.ID_VALUE, flags=FLAG_PROMPT)
    run.read(release, registers.USER_ENABLE0, 0, flags=FLAG_ANY_RESPONSE | FLAG_PROMPT)
    check = inside + 40
    run.read(check, registers.USER_ENABLE0, 0)
    run.read(check, registers.USER_VALID0, 0)
    run.read(check, registers.LATE_COUNT, 0)
    run.read(check, registers.SLOT_CYCLES_MAX, 0)
    words = record_words(writes, cut, table)
    for number, user in sorted(table.items()):
        run.read_word(check, number, 0, registers.config_word(user))
        run.read_word(check, number, 1, words[number])
    check_after_core_reset(run, first, 1, 0, cut, check)
    for number in users:
        word3 = first.states(first.result, 0, number)[1]
        if word3[1]:
            run.read_word(check, number, 3, *word3)

    # New traffic from the first cycle after the reset; an AXI reset alone in its second slot
    second = traffic_for(3)
    for slot in second.taps:
        second.taps[slot][2] = [(0, 0, 0)] * 4
    second.early_taps = True
    second.cycles = second.sample_cycles(inside)
    second.result = second.model_run()
    second.timing = second.schedule(second.result)
    axi_cut = even(second.timing[0]["passes"][0][0] + 200)
    second.axi_resets = [axi_cut]
    both_cut = even(second.timing[1]["passes"][1][1] + 700)
    second.cut = both_cut

    def after_axi_reset():
        back = axi_cut + AXI_RESET_CYCLES
        run.read(back, registers.ID, registers.ID_VALUE, flags=FLAG_PROMPT)
        run.read(back, registers.IRQ_ENABLE, 0)
        run.read(back, registers.USER_ENABLE0, mask_of(users))
        run.write(back, registers.IRQ_ENABLE, ALL_EVENTS)

    second.axi_jobs.append((axi_cut + AXI_RESET_CYCLES, after_axi_reset))
    second.build(run.axi_free, first_sample=inside)
    run.reset(axi_cut, core=False, axi=True)
    writes = second.decided_writes(second.result, second.timing)

    # Both resets together during the second window's passes
    release = run.reset(both_cut) - SYNC_CYCLES
    inside = release + SYNC_CYCLES
    run.case.decided(inside, probe, 1, registers.FIELD_TPC, 2)
    run.read(release, registers.ID, registers.ID_VALUE, flags=FLAG_PROMPT)
    check = inside + 40
    run.write(check, registers.IRQ_ENABLE, ALL_EVENTS)
    run.read(check, registers.IRQ_STATUS, 0)
    words = record_words(writes, both_cut, users)
    probe_word = registers.decided_word([{}, {"tpc": 2}, {}])
    for number in users:
        run.read_word(check, number, 1, words[number])
    run.read_word(check, probe, 1, probe_word)
    check_after_core_reset(run, second, 1, 1, both_cut, check)
    for number in users:
        word2 = second.states(second.result, 1, number)[0]
        if word2[1]:
            run.read_word(check, number, 2, *word2)

    # Each cycle of a user-table transfer, cut by a core reset, an AXI reset, or both
    victim = 21
    neighbour = 22
    known = int(rng.integers(0, 1 << 32)) << 32 | int(rng.integers(0, 1 << 32))
    run.write_word(run.axi_free, neighbour, 0, known)
    run.write_word(run.axi_free, victim, 0, 0)
    for kind, offsets in (("core", range(0, 30)), ("axi", range(0, 30, 2)), ("both", range(0, 30, 2)),
                          ("core read", range(0, 30))):
        for offset in offsets:
            old = int(rng.integers(0, 1 << 32))
            new = int(rng.integers(0, 1 << 32))
            address = registers.user_table_address(victim, 0, 0)
            base = even(run.axi_free + 8)
            run.write(base, address, old)
            start = even(run.axi_free + 8)
            flags = FLAG_CUT_OK | FLAG_ANY_RESPONSE
            if kind == "core read":
                run.read(start, address, old, flags=flags)
            else:
                run.write(start, address, new, flags=flags)
            inside = run.reset(start + offset, core=kind != "axi", axi=kind in ("axi", "both"))
            after = inside + 2
            run.axi_free = after
            run.read(after, registers.ID, registers.ID_VALUE, flags=FLAG_PROMPT)
            if kind == "core read":
                run.read(after, address, old)
            else:
                run.either(after, address, old, new)
            run.read(after, address + 4, 0)
            run.read_word(after, neighbour, 0, known)
    run.read_word(run.axi_free, probe, 1, probe_word)
    return run


def case_collisions():
    """Decided bits at full rate, AXI table accesses back to back and state saves, all on the user table."""
    run, ready = start_run("collisions", "User-table collisions of decided bits, AXI and state saves.", 20)
    rng = run.rng
    users = {number: random_user(rng, offsets=[number]) for number in range(4)}
    stream_user = 10
    axi_user = 11
    table = dict(users)
    table[stream_user] = block.User(code_number=2)
    table[axi_user] = block.User(code_number=3)
    slots = 4
    traffic = Traffic(run, table, slots=slots, period=period_for(len(users)))
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, 300 + 200 * number, 100, 150) for number in users}
    traffic.enables = {0: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.table_checks = {slot: tuple(users) for slot in range(slots)}
    traffic.cycles = traffic.sample_cycles(ready + 64)
    traffic.result = traffic.model_run()
    traffic.timing = traffic.schedule(traffic.result)
    begin = traffic.timing[1]["commit"] - 200
    end = traffic.timing[1]["done"] - 1500

    stream = []
    final = [{}, {}, {}]
    for cycle in range(begin, end, 2):
        dec_slot = int(rng.integers(0, 3))
        code = int(rng.integers(0, 3))
        bits = int(rng.integers(0, 1024))
        stream.append((cycle, stream_user, dec_slot, code, bits))
        final[dec_slot][DECIDED_NAMES[code]] = bits & (1 if code == registers.FIELD_FBI else 3)
    traffic.extra_decided = stream
    writes = traffic.decided_writes(traffic.result, traffic.timing)
    commit = traffic.timing[1]["commit"]
    words = record_words(writes, commit, users)

    def burst():
        result = traffic.result
        run.write(commit + 8, registers.user_table_address(stream_user, 1, 0), 0xA500, strobe=0x2)
        count = 0
        while run.axi_free + 4 * AXI_TRANSFER_CYCLES < end:
            number = int(rng.integers(0, len(users)))
            choice = count % 6
            if choice == 0:
                value = int(rng.integers(0, 1 << 32))
                address = registers.user_table_address(axi_user, int(rng.integers(0, 4)), int(rng.integers(0, 2)))
                run.write(commit + 8, address, value, flags=FLAG_SLOW_READY if count % 5 == 0 else 0)
                run.read(commit + 8, address, value)
            elif choice == 1:
                run.read_word(commit + 8, number, 0, registers.config_word(users[number]))
            elif choice == 2:
                run.read_word(commit + 8, number, 1, words[number])
            elif choice == 3:
                run.read(commit + 8, registers.user_table_address(stream_user, 1, 0), 0xA500, 0xFF00)
            else:
                word = 2 if choice == 4 else 3
                before = traffic.states(result, 0, number)[word - 2]
                after = traffic.states(result, 1, number)[word - 2]
                if before[1] == after[1] and before[1] in (STATE_MASK, NEXT_STATE_MASK):
                    run.either_word(commit + 8, number, word, before[0], after[0])
            count += 1

    traffic.axi_jobs.append((commit + 8, burst))
    after_check = traffic.timing[1]["done"] + 600
    expected = registers.decided_word(final) | 0xA500
    traffic.axi_jobs.append((after_check, lambda: run.read_word(after_check, stream_user, 1, expected)))
    traffic.build(ready)
    return run


# Final drop

SEEN_CYCLES = 3
SETUP_CYCLES = 17
CLEARANCE = 32
CHECK_ROOM = 1500


def is_edch_write(revision, dec_slot, code):
    """A code 3 field with dec_slot 2, which the final drop files as a subframe's E-DCH decision."""
    return revision == "edch" and code == registers.FIELD_EDCH and dec_slot == 2


def edch_fields(bits):
    return {"e_tfci": bits & 0x7F, "rsn": (bits >> 7) & 3, "happy": (bits >> 9) & 1}


def traffic_for(run):
    return EdchTraffic if run.revision == "edch" else Traffic


class EdchBlock(block.Block):
    """The final drop's model, in which software may rewrite a user's word 0 between the user's passes."""

    def __init__(self, lanes):
        super().__init__(lanes, revision="edch")
        self.config_changes = {}

    def run(self, *arguments, **options):
        users = dict(self.users)
        try:
            return super().run(*arguments, **options)
        finally:
            self.users = users

    def _user_pass(self, slot, window, number, *arguments):
        for when, user in self.config_changes.get(number, ()):
            if when <= (slot, window):
                self.users[number] = user
        return super()._user_pass(slot, window, number, *arguments)


class EdchTraffic(Traffic):
    """Traffic of the final drop, with E-DCH decisions and word 0 changes placed clear of the users' passes.

    decisions: (user, when, e_tfci, rsn, happy), a code 3 write in cycle when, or midway in the gap before the
        user's pass when is (slot, window).
    config_changes: (user, (slot, window), User), the high half of word 0 rewritten before that pass.
    record_checks: {slot: users} whose word 1 is read after the slot, besides EDCH_VALID0 after every slot.
    """

    def __init__(self, run, users, slots, **options):
        super().__init__(run, users, slots, **options)
        model = EdchBlock(LANES)
        model.pilot = self.model.pilot
        for number, user in self.model.users.items():
            model.set_user(number, user)
        self.model = model
        self.decisions = []
        self.config_changes = []
        self.record_checks = {}
        self.edch_writes = []
        self.all_writes = []
        self.read_spans = []
        self.prior_writes = []
        self.probe = None

    def model_run(self, plans=None, overrides=None, cancel=None):
        return self.model.run(self.rx_i, self.rx_q, self.slot_flags, self.frame_flags, self.taps,
                              decided=self.decided, enables=self.enables,
                              plans=self.plans if plans is None else plans,
                              commit_delays=self.commit_delays, decided_overrides=overrides,
                              edch_writes=self.edch_writes, cancel_off=self.cancel if cancel is None else cancel)

    # Pass timing, from the specification's cycle costs

    def enabled_at(self, slot):
        enabled = set()
        for key in sorted(self.enables):
            if key <= slot:
                enabled = set(self.enables[key])
        return enabled

    def pass_starts(self, slot, window, number):
        """Earliest and latest cycle in which the user's pass of (slot, window) starts."""
        timing = self.timing[slot]
        records = [r for r in self.probe.passes if r.slot == slot and r.window == window]
        assert any(r.user == number for r in records), f"{self.run.case.name}: no pass of {number} in {slot, window}"
        before = [r for r in records if r.user < number]
        cost = sum(self.model.pass_cycles(r.spread) + self.model.step_cycles(r.step) for r in before)
        if window == 0:
            earliest = timing["commit"] + 2
            latest = timing["commit"] + 40
        else:
            earliest = self.slot_end(slot) + LATE_BITS_CYCLES
            latest = max(earliest + 40, timing["passes"][0][1] + CLEAN_CYCLES + 40)
        return earliest + 644 * len(before), latest + cost

    def seen_from(self, cycle, number):
        """The first pass of the user that a code 3 write in this cycle reaches, in the model's terms."""
        name = self.run.case.name
        commits = [(self.commit_cycle(slot), slot) for slot in self.committed_slots()]
        assert all(abs(when - cycle) > CLEARANCE for when, _ in commits), f"{name}: write at {cycle} meets a commit"
        earlier = [slot for when, slot in commits if when < cycle]
        assert earlier, f"{name}: write at {cycle} comes before the first commit"
        slot = earlier[-1]
        if slot not in self.timing or number not in self.enabled_at(slot):
            return (slot, 1)
        for window in (0, 1):
            earliest, latest = self.pass_starts(slot, window, number)
            if cycle <= earliest - SEEN_CYCLES - CLEARANCE:
                return (slot, window)
            assert cycle >= latest + SETUP_CYCLES + CLEARANCE, \
                f"{name}: write at {cycle} meets the pass of user {number} in {slot, window}"
        return (slot + 1, 0)

    def clear_of_reads(self, cycle):
        return not any(entry["done"] + MARGIN - 8 <= cycle <= entry["done"] + MARGIN + CHECK_ROOM
                       for entry in self.timing.values())

    def gap_before(self, slot, window, number):
        """Midway in the gap before the user's pass of (slot, window), after the checks of the slot before."""
        if window == 1:
            low = self.pass_starts(slot, 0, number)[1] + SETUP_CYCLES + CLEARANCE
            high = self.pass_starts(slot, 1, number)[0] - SEEN_CYCLES - CLEARANCE
        else:
            low = self.timing[slot - 1]["done"] + MARGIN + CHECK_ROOM
            high = self.commit_cycle(slot) - 2 * CLEARANCE
        assert low < high, f"{self.run.case.name}: no gap before the pass of user {number} in {slot, window}"
        return (low + high) // 2

    # Build

    def place(self):
        extra = list(self.extra_decided)
        for number, when, e_tfci, rsn, happy in self.decisions:
            cycle = when if isinstance(when, (int, np.integer)) else self.gap_before(*when, number)
            extra.append((int(cycle), number, 2, registers.FIELD_EDCH, edch.decided_bits(e_tfci, rsn, happy)))
        self.extra_decided = extra
        changes = {}
        for number, (slot, window), user in self.config_changes:
            cycle = self.gap_before(slot, window, number) - 2 * AXI_TRANSFER_CYCLES
            changes.setdefault(number, []).append(((slot, window), user))
            self.axi_jobs.append((cycle, self.config_job(cycle, number, user, slot, window)))
        self.model.config_changes = changes

    def config_job(self, cycle, number, user, slot, window):
        def job():
            high = registers.halves(registers.config_word(user))[1]
            ended = self.run.write(cycle, registers.user_table_address(number, 0, 1), high)
            assert ended < self.pass_starts(slot, window, number)[0] - CLEARANCE, \
                f"{self.run.case.name}: word 0 of user {number} written too late for {slot, window}"
        return job

    def build(self, start, setup=True, tables=True, first_sample=None):
        if self.cycles is None:
            self.cycles = self.sample_cycles(start + 64 if first_sample is None else first_sample)
        self.edch_writes = []
        self.probe = self.model_run()
        self.timing = self.schedule(self.probe)
        self.place()
        self.all_writes = self.decided_writes(self.probe, self.timing)
        self.edch_writes = [block.EdchWrite(number, self.seen_from(cycle, number), **edch_fields(bits))
                            for cycle, number, dec_slot, code, bits in self.all_writes
                            if is_edch_write("edch", dec_slot, code)]
        result = super().build(start, setup, tables, first_sample)
        for cycle, number, dec_slot, code, _ in self.all_writes:
            if is_edch_write("edch", dec_slot, code):
                assert not any(first - 8 <= cycle <= last + 8 for first, last in self.read_spans), \
                    f"{self.run.case.name}: decision at {cycle} meets the end-of-slot reads"
        return result

    def slot_job(self, result, timing, times, state, slot, cycle, deadline):
        checks = super().slot_job(result, timing, times, state, slot, cycle, deadline)

        def job():
            run = self.run
            run.read(cycle, registers.EDCH_VALID0, self.flags_at(slot, cycle))
            self.read_spans.append((cycle, run.axi_free))
            checks()
            numbers = self.record_checks.get(slot, ())
            words = record_words(self.prior_writes + self.all_writes, cycle, numbers, "edch")
            for number in numbers:
                run.read_word(cycle, number, 1, words[number])
            if numbers:
                self.read_spans.append((cycle, run.axi_free))
            assert run.axi_free < deadline, f"{run.case.name}: slot {slot} checks end at {run.axi_free}"
        return job

    def flags_at(self, slot, cycle):
        """EDCH_VALID0 between the end of a slot and the next commit: the flags after the slot, and those of the
        decisions written since, which the model files under the next slot's first pass."""
        flags = {number for number, flag in self.result.edch_after_slot.get(slot, {}).items() if flag}
        for write in self.edch_writes:
            if tuple(write.seen_from) == (slot + 1, 0) and write.user in self.enabled_at(slot):
                written = [entry[0] for entry in self.all_writes if entry[1] == write.user
                           and is_edch_write("edch", entry[2], entry[3])
                           and self.seen_from(entry[0], write.user) == (slot + 1, 0)]
                if min(written) < cycle:
                    flags.add(write.user)
        return mask_of(flags)

    # Survey before the build: which passes of a user run the chips of a user slot

    def survey(self, first_sample):
        self.cycles = self.sample_cycles(first_sample)
        self.probe = self.model_run()
        self.timing = self.schedule(self.probe)

    def passes_of(self, number):
        return sorted((r.slot, r.window) for r in self.probe.passes if r.user == number)

    def covering(self, number, user_slot):
        """(slot, window) of the user's passes whose chips include some of a user slot, in order."""
        first = user_slot * chips.SLOT_CHIPS
        last = first + chips.SLOT_CHIPS - 1
        return sorted((r.slot, r.window) for r in self.probe.passes
                      if r.user == number and r.chip_start <= last and r.chip_end >= first)

    def neighbour(self, number, place, step):
        """The user's pass step places after (or before, for a negative step) a pass."""
        passes = self.passes_of(number)
        return passes[passes.index(place) + step]

    def clear_cycle(self, cycle, number, step=64):
        """The first cycle from cycle on at which a code 3 write of the user is clear of commits and passes."""
        while True:
            try:
                self.seen_from(cycle, number)
                if self.clear_of_reads(cycle):
                    return cycle
            except AssertionError:
                pass
            cycle += step

    def position_cycle(self, position):
        return self.cycles[position]

    def pass_records(self, number, **conditions):
        return [r for r in self.result.passes if r.user == number
                and all(getattr(r, key) == value for key, value in conditions.items())]

    def regenerated(self, number):
        """(slot, window) of the user's passes that regenerated the E-DPCCH."""
        return sorted((r.slot, r.window) for r in self.result.passes if r.user == number and r.edch)


def edch_user(rng, offset, beta_ec=None, edch_enable=True):
    user = random_user(rng, offsets=[offset])
    user.beta_ec = int(rng.integers(64, 257)) if beta_ec is None else beta_ec
    user.edch_enable = edch_enable
    return user


def random_word(rng):
    """E-TFCI, RSN and happy bit of a decision."""
    return int(rng.integers(0, 128)), int(rng.integers(0, 4)), int(rng.integers(0, 2))


def case_edch_tti2():
    """2 ms TTI: subframes with and without a decision, a late one, and code 3 fields that must be ignored."""
    run, ready = start_run("edch_tti2", "2 ms TTI: subframes with and without a decision, a late decision, "
                           "ignored fields.", 31, revision="edch")
    rng = run.rng
    users = {number: edch_user(rng, offset) for number, offset in enumerate([0, 2, 4, 7])}
    slots = 9
    traffic = EdchTraffic(run, users, slots=slots, period=period_for(len(users)))
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, 150 + 100 * number, 80, 150) for number in users}

    # In slot 3 user 2's fingers straddle the end of its first third slot at the start of its window 1 pass: the
    # largest delay's first chips are still in the third slot, and the smallest delay's are in the slot after it.
    # The last symbol's DPCCH bits (TPC bit 1) differ in the two slots, so the E-DPCCH sign must take the third slot's.
    traffic.taps[3][2] = fingers_at(rng, [300, 420, 560, 700], 150)
    traffic.enables = {0: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.decided[(2, 2)]["tpc"] |= 2
    traffic.decided[(2, 3)]["tpc"] &= 1
    traffic.survey(ready + 64)
    first = {number: traffic.covering(number, 2) for number in users}
    second = {number: traffic.covering(number, 5) for number in users}

    # User 0 has a decision for its first subframe only, user 1 for its second only, user 2 for both with two
    # words, and user 3 a late one for the first (seen from its second pass over the third slot) and one for the
    # second at the decoder's own pace, 1,000 cycles after the sample that carries the subframe's last chip.
    last_chip = 2 * (256 * users[3].frame_offset + 6 * chips.SLOT_CHIPS - 1) + max(
        delay for _, _, delay in traffic.taps[5][3])
    decoded = traffic.clear_cycle(traffic.position_cycle(last_chip) + 1000, 3)
    traffic.decisions = [(0, first[0][0]) + random_word(rng), (1, second[1][0]) + random_word(rng),
                         (2, first[2][0]) + random_word(rng), (2, second[2][0]) + random_word(rng),
                         (3, first[3][1]) + random_word(rng), (3, decoded) + random_word(rng)]

    # Fields that the final drop ignores: code 3 with another dec_slot, and codes 4 and 5. User 1 gets them before
    # its first subframe and user 0 before its second pass over its first third slot.
    ignored = []
    for number, place in ((1, first[1][0]), (0, first[0][1])):
        cycle = traffic.gap_before(*place, number) + 200
        for dec_slot, code in ((0, registers.FIELD_EDCH), (1, registers.FIELD_EDCH), (3, registers.FIELD_EDCH),
                               (2, registers.FIELD_RSN), (2, registers.FIELD_HAPPY)):
            ignored.append((cycle, number, dec_slot, code, int(rng.integers(0, 1024))))
            cycle += 2
    traffic.extra_decided = ignored
    traffic.table_checks = {slot: (0, 3) for slot in range(slots)}
    traffic.record_checks = {slot: tuple(users) for slot in range(slots)}
    traffic.build(ready)

    assert traffic.regenerated(0) == first[0] and traffic.regenerated(1) == second[1]
    assert traffic.regenerated(2) == first[2] + second[2]
    straddling = traffic.pass_records(2, slot=3, window=1)[0]
    window_start = 3 * block.SLOT_SAMPLES + block.WINDOW_POSITIONS - block.HALF_SPAN
    smallest_chip = (window_start - 300) // 2 - 256 * users[2].frame_offset
    assert straddling.edch and straddling.chip_start // chips.SLOT_CHIPS == 2
    assert smallest_chip // chips.SLOT_CHIPS == 3, "user 2's fingers must straddle its third slot's end"
    assert traffic.regenerated(3)[0] == first[3][1] and first[3][0] not in traffic.regenerated(3)
    assert set(traffic.regenerated(3)) & set(second[3]), "the decoder-paced decision must reach the third slot"
    return run


def case_edch_tti10():
    """10 ms TTI: one code word for every subframe, written per subframe, and an abandoned slot clearing flags."""
    run, ready = start_run("edch_tti10", "10 ms TTI: the same decision in each subframe's window, a missed "
                           "subframe, an abandoned slot.", 32, revision="edch")
    rng = run.rng
    users = {number: edch_user(rng, offset) for number, offset in enumerate([1, 5, 9])}
    slots = 9
    traffic = EdchTraffic(run, users, slots=slots, period=period_for(len(users)))
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, 100 + 40 * number, 60, 150) for number in users}
    traffic.enables = {0: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.plans = {7: block.SlotPlan(commit=False)}
    traffic.survey(ready + 64)
    first = {number: traffic.covering(number, 2) for number in users}
    second = {number: traffic.covering(number, 5) for number in users}

    # The UE repeats one code word over the TTI, and the decoder writes it again in each subframe's window. User 1's
    # decoder misses the second subframe, which must then stay without E-DPCCH although its word is known. User 2's
    # first decision comes after its third slot's last pass, and the next pass, over no third slot, clears it.
    words = {number: random_word(rng) for number in users}
    late = traffic.neighbour(2, first[2][-1], 1)
    traffic.decisions = [(0, first[0][0]) + words[0], (0, second[0][0]) + words[0],
                         (1, first[1][1]) + words[1],
                         (2, late) + words[2], (2, second[2][0]) + words[2]]

    # Slot 7 gets no commit and is abandoned at the end of slot 8. A decision written before then sets user 0's
    # flag, and the abandon clears every flag.
    check = traffic.timing[6]["done"] + MARGIN + CHECK_ROOM
    pending = traffic.clear_cycle(check + 400, 0)
    traffic.decisions.append((0, pending) + words[0])
    traffic.table_checks = {slot: (0,) for slot in range(slots)}
    traffic.record_checks = {slot: tuple(users) for slot in range(slots)}

    def flags_around_abandon():
        flags = traffic.result.edch_after_slot
        run.read(pending + 200, registers.EDCH_VALID0, traffic.flags_at(6, pending + 200))
        after = traffic.slot_end(8) + 200
        run.read(after, registers.EDCH_VALID0, mask_of(number for number, flag in flags[7].items() if flag))
        run.read(after, registers.ABANDON_COUNT, 1)

    traffic.axi_jobs.append((pending + 200, flags_around_abandon))
    traffic.build(ready)

    assert traffic.regenerated(0) == first[0] + second[0]
    assert traffic.regenerated(1) == first[1][1:] and not set(traffic.regenerated(1)) & set(second[1])
    assert traffic.regenerated(2) == second[2]
    assert not any(traffic.result.edch_after_slot[7].values()) and (7, "abandoned") in traffic.result.events
    return run


def case_edch_enable():
    """The E-DPCCH and the users enabled and disabled mid-frame and per user, and a core reset between subframes."""
    run, ready = start_run("edch_enable", "edch_enable and user enables changed mid-frame, the first subframe "
                           "after enabling, a core reset between subframes.", 33, revision="edch")
    rng = run.rng
    users = {0: edch_user(rng, 0), 1: edch_user(rng, 2, edch_enable=False), 2: edch_user(rng, 4),
             3: edch_user(rng, 30), 4: edch_user(rng, 6)}
    slots = 9
    period = period_for(len(users))
    traffic = EdchTraffic(run, users, slots=slots, period=period)
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, 120 + 60 * number, 60, 150) for number in users}
    everyone = set(users)
    traffic.enables = {0: everyone - {3}, 2: everyone, 3: everyone - {2}, 6: everyone}
    traffic.decided = random_decided(rng, users)
    traffic.survey(ready + 64)
    first = {number: traffic.covering(number, 2) for number in users}
    second = {number: traffic.covering(number, 5) for number in users}

    # User 0: decisions for both subframes, but its E-DPCCH is switched off before its second pass over the second
    # third slot and on again before its last, which then finds the flag clear.
    # User 1: its E-DPCCH is off when its first decision comes, and is switched on with the second.
    # User 2: disabled from commit 3 to commit 6. A decision written meanwhile is stored and sets no flag.
    # User 3: enabled from commit 2 and cleaned from its frame start in slot 3; a decision written while it was
    # disabled sets no flag, and the first one after it is enabled is used.
    # User 4: never decided.
    switched_off = block.User(**{**vars(users[0]), "edch_enable": False})
    traffic.config_changes = [(0, second[0][1], switched_off), (0, second[0][2], users[0]),
                              (1, second[1][0], block.User(**{**vars(users[1]), "edch_enable": True}))]
    third_slot = traffic.covering(3, 2)
    traffic.decisions = [(0, first[0][0]) + random_word(rng), (0, second[0][0]) + random_word(rng),
                         (1, first[1][0]) + random_word(rng), (1, second[1][0]) + random_word(rng),
                         (2, first[2][0]) + random_word(rng), (2, traffic.gap_before(4, 1, 0)) + random_word(rng),
                         (3, traffic.gap_before(1, 1, 0)) + random_word(rng), (3, third_slot[0]) + random_word(rng)]
    traffic.table_checks = {slot: (3,) for slot in range(slots)}
    traffic.record_checks = {slot: tuple(users) for slot in range(slots)}
    traffic.build(ready)
    assert traffic.regenerated(0) == first[0] + second[0][:1]
    assert traffic.regenerated(1) == second[1] and traffic.regenerated(2) == first[2]
    assert traffic.regenerated(3) == third_slot and not traffic.regenerated(4)

    # A decision for user 0 after its last pass sets its flag, which the core reset clears. The record stays in
    # the user table.
    last = traffic.timing[slots - 2]["done"] + MARGIN + CHECK_ROOM
    word = random_word(rng)
    run.case.decided(last, 0, 2, registers.FIELD_EDCH, edch.decided_bits(*word))
    run.read(last + 100, registers.EDCH_VALID0, traffic.flags_at(slots - 2, last + 100) | 1)
    writes = traffic.all_writes + [(last, 0, 2, registers.FIELD_EDCH, edch.decided_bits(*word))]
    cut = even(max(run.axi_free, traffic.cycles[-1]) + 200)
    inside = run.reset(cut, core=True, axi=False)
    check = inside + 40
    run.read(check, registers.EDCH_VALID0, 0)
    for number, value in record_words(writes, cut, users, "edch").items():
        run.read_word(check, number, 1, value)

    # After the reset the users' configurations and records are as they were, and only new decisions are used
    configured = {number: traffic.model.users[number] for number in users}
    configured[0] = users[0]
    configured[1] = block.User(**{**vars(users[1]), "edch_enable": True})
    again = EdchTraffic(run, configured, slots=6, period=period)
    for slot in range(again.slots):
        again.taps[slot] = {number: random_fingers(rng, 120 + 60 * number, 60, 150) for number in users}
    again.enables = {0: everyone - {3}}
    again.decided = random_decided(rng, users)
    again.prior_writes = writes
    again.survey(run.axi_free + 64)
    again.decisions = [(2, again.covering(2, 2)[0]) + random_word(rng), (4, again.covering(4, 2)[0]) + random_word(rng)]
    again.record_checks = {slot: tuple(users) for slot in range(again.slots)}
    again.table_checks = {slot: (0,) for slot in range(again.slots)}
    again.build(run.axi_free, tables=False, first_sample=again.cycles[0])
    assert not again.regenerated(0) and not again.regenerated(1)
    assert again.regenerated(2) == again.covering(2, 2) and again.regenerated(4) == again.covering(4, 2)
    return run


# The specification's table of the share regenerated: per frame offset, the third slot's chips in windows
# (J, 0) to (J + 1, 1) at a delay of 100, and the shares for decisions 1,000, 10,000 and 30,000 cycles after the
# sample that carries its last chip, at the nominal rate with commits 600 cycles after each slot end.
SHARE_TABLE = {0: ((1230, 1280, 50, 0), (52.0, 52.0, 2.0)), 1: ((974, 1280, 306, 0), (62.0, 62.0, 12.0)),
               5: ((0, 1230, 1280, 50), (52.0, 52.0, 2.0)), 9: ((0, 206, 1280, 1074), (92.0, 42.0, 0.0))}
SHARE_LATENCIES = (1000, 10000, 30000)


def third_slot_chips(offset, delay, slot, window):
    """Chips of the user's slot 2 that land in the cleaned positions of a window, at one finger's delay."""
    numbers = np.arange(2 * chips.SLOT_CHIPS, 3 * chips.SLOT_CHIPS)
    positions = 2 * (256 * offset + numbers) + delay
    first = block.SLOT_SAMPLES * slot + block.WINDOW_POSITIONS * window
    return int(np.count_nonzero((positions >= first) & (positions < first + block.WINDOW_POSITIONS)))


def case_edch_timing():
    """Frame offsets 0, 1, 5 and 9 with decisions at three times each, against the specification's share table."""
    run, ready = start_run("edch_timing", "Frame offsets 0, 1, 5 and 9 with decisions 1,000, 10,000 and 30,000 "
                           "cycles after the third slot's last chip, nominal rate.", 34, revision="edch")
    rng = run.rng
    delay = 100
    # The table holds for a user alone. Here user passes follow each other, so the users whose decisions come just
    # after the first passes of a window go first, where they see the same pass starts as a user alone.
    early = [(5, 30000), (0, 1000), (9, 10000), (9, 30000)]
    cases = early + [(offset, latency) for offset in (0, 1, 5, 9) for latency in SHARE_LATENCIES
                     if (offset, latency) not in early]
    users = {number: edch_user(rng, offset) for number, (offset, _) in enumerate(cases)}
    slots = 6
    traffic = EdchTraffic(run, users, slots=slots)
    for slot in range(slots):
        traffic.taps[slot] = {number: [random_taps(rng, 150) + (delay,)] + [(0, 0, delay)] * 3 for number in users}
    traffic.enables = {0: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.survey(ready + 64)
    for number, (offset, latency) in enumerate(cases):
        last_chip = 2 * (256 * offset + 3 * chips.SLOT_CHIPS - 1) + delay
        cycle = traffic.clear_cycle(traffic.position_cycle(last_chip) + latency, number)
        traffic.decisions.append((number, cycle) + random_word(rng))
    traffic.table_checks = {slot: (0, 11) for slot in range(slots)}
    traffic.record_checks = {slot: (0, 5, 11) for slot in range(2, slots)}
    traffic.build(ready)

    # Each user's chips regenerated, counted from the passes, against the specification's table
    for number, (offset, latency) in enumerate(cases):
        windows, shares = SHARE_TABLE[offset]
        table = [(2, 0), (2, 1), (3, 0), (3, 1)]
        assert [third_slot_chips(offset, delay, *place) for place in table] == list(windows)
        count = sum(third_slot_chips(offset, delay, *place) for place in traffic.regenerated(number))
        share = round(100 * count / chips.SLOT_CHIPS, 1)
        assert share == shares[SHARE_LATENCIES.index(latency)], f"edch_timing: offset {offset}, {latency}: {share}"
    traffic.figures = False
    return run


def case_edch_gain():
    """beta_ec at 0, 256 and beyond, a user's sum past 14 bits, and banks that saturate only with the E-DPCCH."""
    run, ready = start_run("edch_gain", "beta_ec at its limits, a user sum beyond 14 bits, bank saturation from the "
                           "E-DPCCH, clipped output.", 35, revision="edch")
    rng = run.rng
    code = int(rng.integers(0, 1 << 24))
    gains = [511, 0, 256, 511, 257, 255]
    users = {number: block.User(code_number=code, frame_offset=0 if number == 0 else 5, slot_format=1, beta_c=255,
                                beta_ec=gain, edch_enable=True) for number, gain in enumerate(gains)}
    slots = 6
    traffic = EdchTraffic(run, users, slots=slots, period=period_for(len(users)), amplitude=127)

    # User 0 alone is active in slots 0 to 2, where its third slot lies, with four fingers on one delay, so that its
    # own sum reaches past 14 bits. Users 1 to 5 are active in slot 3, where theirs lies. Their taps are real, so their
    # DPCCH adds at most 20,360 and stays within the bank rule, while the E-DPCCH, on the other branch, takes the
    # sum beyond it.
    for slot in range(slots):
        traffic.taps[slot] = {}
        for number in users:
            large = slot <= 2 if number == 0 else slot == 3
            if number == 0:
                taps = (-512, -512) if large else (8, -8)
            else:
                taps = (511, 0) if large else (0, 0)
            traffic.taps[slot][number] = [taps + (300,)] * 4
    traffic.enables = {0: set(users)}
    shared = random_decided(rng, [0])
    traffic.decided = {(number, user_slot): bits for (_, user_slot), bits in shared.items() for number in users}
    traffic.survey(ready + 64)
    word = random_word(rng)
    traffic.decisions = [(number, traffic.covering(number, 2)[0]) + word for number in users]
    traffic.table_checks = {slot: (0, 1) for slot in range(slots)}
    traffic.record_checks = {slot: (0, 3) for slot in range(slots)}
    result = traffic.build(ready)

    arguments = (traffic.rx_i, traffic.rx_q, traffic.slot_flags, traffic.frame_flags, traffic.taps)
    options = {"decided": traffic.decided, "enables": traffic.enables, "keep_banks": True}
    with_edch = traffic.model.run(*arguments, edch_writes=traffic.edch_writes, **options)
    without = traffic.model.run(*arguments, edch_writes=[], **options)
    limits = (block.IMPULSE_MIN, block.IMPULSE_MAX)

    def saturated(banks, key):
        return sum(int(np.isin(part, limits).sum()) for part in banks[key])

    assert all(saturated(without.banks, key) == 0 for key in without.banks), "DPCCH alone must stay in the rule"
    assert saturated(with_edch.banks, (3, 0)) + saturated(with_edch.banks, (3, 1)) > 100
    single = max(int(np.abs(part).max()) for key in ((2, 0), (2, 1)) for part in with_edch.banks[key])
    assert 8191 < single < 32767, f"edch_gain: user 0's sum reaches {single}"
    assert (np.abs(result.cleaned_i) >= 127).sum() > 100, "edch_gain must clip cleaned samples"
    assert all(traffic.regenerated(number) for number in users)
    return run


def case_edch_worst():
    """Every user at the largest spread and step, with the E-DPCCH regenerated for every user in one slot."""
    run, ready = start_run("edch_worst", "32 users at a 504 half-chip spread with 252-chip steps and the E-DPCCH "
                           "regenerated for all, nominal rate.", 36, revision="edch")
    rng = run.rng
    users = {number: edch_user(rng, int(rng.integers(0, 3))) for number in range(USERS)}
    traffic = EdchTraffic(run, users, slots=5)
    for slot in range(traffic.slots):
        traffic.taps[slot] = {}
        for number in users:
            top = 1200 + 8 * number + (504 if slot % 2 else 0)
            traffic.taps[slot][number] = fingers_at(rng, [top - 504, top - 300, top - 101, top], 60)
    traffic.enables = {0: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.figures = True
    traffic.table_checks = {slot: (0, 31) for slot in range(traffic.slots)}
    traffic.survey(ready + 64)
    traffic.decisions = [(number, (2, 0)) + random_word(rng) for number in users]
    result = traffic.build(ready)
    steps = [record.step for record in result.passes if record.window == 0 and record.slot >= 1]
    assert steps and all(abs(step) == 252 for step in steps), "worst case must step 252 chips for every user"
    assert all(record.edch for record in result.passes if record.slot == 2), "every pass of slot 2 must regenerate"
    run.read(run.axi_free, registers.SLOT_CYCLES_MAX, 0, 0, flags=FLAG_SLOT_CYCLES)
    return run


def window_slot(result, record, offset):
    """User slot of the chip at the pass's window start through a zero delay."""
    first = record.slot * block.SLOT_SAMPLES + record.window * block.WINDOW_POSITIONS - block.HALF_SPAN
    frame_start = first - result.frame_known_slot * block.SLOT_SAMPLES
    return (frame_start // 2 - 256 * offset) // chips.SLOT_CHIPS


def case_edch_delays():
    """Passes that start in the user slot before their window's, with the E-DPCCH of a third slot in either slot."""
    run, ready = start_run("edch_delays", "Large delays that start passes in the slot before their window's, across "
                           "a third slot whose DPCCH bits all differ from the next slot's.", 37, revision="edch")
    rng = run.rng

    # Frame offsets 9 and 4 put a window's first position 252 chips into a user slot, and offset 0 puts it 1,276
    # chips in, so these delays start every such pass in the slot before. User 0 has these passes in window 0, where
    # (3, 0) starts in the slot before its third slot and (4, 0) in the third slot itself, and users 1 and 2 have
    # both kinds in window 1.
    users = {0: edch_user(rng, 9), 1: edch_user(rng, 4), 2: edch_user(rng, 0)}
    delays = {0: [560, 700, 820, 900], 1: [620, None, 800, 1010], 2: [2600, 2750, 2900, 3090]}
    traffic = EdchTraffic(run, users, slots=6, period=period_for(len(users)))
    for slot in range(traffic.slots):
        traffic.taps[slot] = {number: fingers_at(rng, delays[number], 150) for number in users}
    traffic.enables = {0: set(users)}

    # Every DPCCH bit of the third slot (user slot 2) is the inverse of the next slot's, so a half-symbol's sign
    # taken from the wrong one of the two is wrong throughout.
    traffic.decided = random_decided(rng, users)
    for number in users:
        third = traffic.decided[(number, 2)]
        traffic.decided[(number, 3)] = {"tfci": 3 - third["tfci"], "fbi": 1 - third["fbi"], "tpc": 3 - third["tpc"]}
    for slot_format in range(4):
        traffic.model.set_pilot(3, slot_format, ~traffic.model.pilot[2][slot_format])
    traffic.survey(ready + 64)
    traffic.decisions = [(number, traffic.covering(number, 2)[0]) + random_word(rng) for number in users]
    traffic.table_checks = {slot: (0, 2) for slot in range(traffic.slots)}
    traffic.record_checks = {slot: tuple(users) for slot in range(2, traffic.slots)}
    result = traffic.build(ready)

    # Every pass that covers the third slot regenerates it, and each user has passes that start in the slot before
    # their window's with the third slot as their first slot and as their second
    for number, user in users.items():
        assert traffic.regenerated(number) == traffic.covering(number, 2), f"edch_delays: user {number}"
        earlier = {record.chip_start // chips.SLOT_CHIPS for record in traffic.pass_records(number, edch=True)
                   if record.chip_start // chips.SLOT_CHIPS < window_slot(result, record, user.frame_offset)}
        assert earlier == {1, 2}, f"edch_delays: user {number} starts early in slots {earlier}"
    return run


def case_edch_far_delays():
    """Passes that start in the first half of the third slot and clean positions of the next slot."""
    run, ready = start_run("edch_far_delays", "Delays near the 12-bit limit that start passes before the middle of "
                           "the third slot, whose DPCCH bits all differ from the next slot's.", 38, revision="edch")
    rng = run.rng

    # A window's first position lies 252 chips into a user slot at frame offset 9 in window 0 and at offset 4 in
    # window 1. A largest delay of 3,800 or 3,900 half-chips then starts the pass at chip 912 or 862 of the slot
    # before, ahead of symbol 4, so the pass regenerates half-symbols 8 and 9 of that slot.
    users = {0: edch_user(rng, 9), 1: edch_user(rng, 4)}
    delays = {0: [3300, 3480, 3640, 3800], 1: [3400, None, 3700, 3900]}
    traffic = EdchTraffic(run, users, slots=6, period=period_for(len(users)))
    for slot in range(traffic.slots):
        traffic.taps[slot] = {number: fingers_at(rng, delays[number], 150) for number in users}
    traffic.enables = {0: set(users)}

    # Every DPCCH bit of the third slot (user slot 2) is the inverse of the next slot's
    traffic.decided = random_decided(rng, users)
    for number in users:
        third = traffic.decided[(number, 2)]
        traffic.decided[(number, 3)] = {"tfci": 3 - third["tfci"], "fbi": 1 - third["fbi"], "tpc": 3 - third["tpc"]}
    for slot_format in range(4):
        traffic.model.set_pilot(3, slot_format, ~traffic.model.pilot[2][slot_format])
    traffic.survey(ready + 64)
    traffic.decisions = [(number, traffic.covering(number, 2)[0]) + random_word(rng) for number in users]
    traffic.table_checks = {slot: (0, 1) for slot in range(traffic.slots)}
    traffic.record_checks = {slot: tuple(users) for slot in range(2, traffic.slots)}
    result = traffic.build(ready)

    # Each user has a pass with the E-DPCCH that starts in the third slot, before symbol 4, and cleans positions of
    # the next slot, whose DPCCH bit 4 differs
    model = traffic.model
    first_chip = 2 * chips.SLOT_CHIPS
    symbol_chip = first_chip + 4 * chips.SYMBOL_CHIPS
    for number, user in users.items():
        assert traffic.regenerated(number) == traffic.covering(number, 2), f"edch_far_delays: user {number}"
        early = [record for record in traffic.pass_records(number, edch=True)
                 if first_chip <= record.chip_start <= symbol_chip and record.chip_end >= symbol_chip + 255
                 and window_slot(result, record, user.frame_offset) == 3]
        assert early, f"edch_far_delays: user {number} has no pass from before symbol 4 of its third slot"
        bits = [chips.slot_bits(user.slot_format, model.pilot[user_slot][user.slot_format],
                                traffic.decided[(number, user_slot)]) for user_slot in (2, 3)]
        assert bits[0][4] != bits[1][4], f"edch_far_delays: user {number} has the same DPCCH bit 4"
    return run



# Metal revision 1

CONTROL_EARLY = 1500

# Each traffic ends on a whole ring word, so that the testbench's words of four cleaned samples stay aligned with
# the ring's after a core reset or in a joined case. Each case also ends on an odd cycle, so that the case after it
# in a joined run starts on a rising edge of axi_clk, as a case played alone does.
WORD_TAIL = 4
CONTROL_OLD = 2
CONTROL_NEW = 24


def control_job(run, cycle, value, strobe=0xF):
    """A CONTROL write in an exact cycle, with the AXI master idle by then, and a read of it 200 cycles later."""
    def job():
        assert run.axi_free <= cycle - 4, f"{run.case.name}: CONTROL write at {cycle} queued behind {run.axi_free}"
        run.write(cycle, registers.CONTROL, value, strobe=strobe)
        run.read(cycle + 200, registers.CONTROL, value & registers.CANCEL_OFF)
    return job


def case_mr1_cancel():
    """Cancelled slots between cleaned ones, and CONTROL written in and near the commit cycle."""
    run, ready = start_run("mr1_cancel", "CANCEL_OFF: cancelled slots between cleaned ones, STEP and SPREAD in a "
                           "cancelled slot, a late cancelled slot, CONTROL written in and near the commit cycle.", 31,
                           metal=1)
    rng = run.rng
    users = {number: random_user(rng, offsets=[number]) for number in range(3)}
    slots = 12
    period = period_for(len(users))
    traffic = Traffic(run, users, slots=slots, period=period, tail=WORD_TAIL)
    bases = {0: 400, 1: 900, 2: 1500}
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, bases[number] + 20 * slot, 60, 150) for number in users}

    # Slot 4 is cancelled with a step beyond the bound (user 2) and a spread beyond it (user 1)
    traffic.taps[4][1] = fingers_at(rng, [980, 1100, 1300, 1486], 150)
    for slot in range(4, slots):
        traffic.taps[slot][2] = random_fingers(rng, bases[2] + 20 * slot + 560, 60, 150)
    traffic.enables = {0: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.table_checks = {slot: tuple(users) for slot in range(slots)}

    # Slot 9 is committed late, so that it would be late if it were cleaned, and slot 10 once slot 9 has ended
    traffic.commit_delays = {9: period - 300, 10: 6000}

    # (slot, value written, cycles from the write to the commit); the commit sees the old value up to CONTROL_OLD
    # cycles after the write, the new one from CONTROL_NEW cycles on, and either in between
    writes = [(1, 1, CONTROL_EARLY), (2, 0, CONTROL_EARLY), (3, 1, 0), (4, 0, CONTROL_OLD), (5, 1, 4), (6, 0, 10),
              (7, 1, 18), (8, 0, CONTROL_NEW), (9, 1, 40), (10, 0, 400)]
    traffic.cycles = traffic.sample_cycles(ready + 64)
    bit = 0
    for slot, value, distance in writes:
        old = bit
        bit = value
        if distance <= CONTROL_OLD:
            traffic.cancel[slot] = old
        else:
            traffic.cancel[slot] = value
            if distance < CONTROL_NEW:
                traffic.either_cancel.add(slot)
        write = traffic.commit_cycle(slot) - distance
        traffic.axi_jobs.append((write, control_job(run, write, 0xFFFFFFFE | value)))
        traffic.cancel.setdefault(slot + 1, bit)
    traffic.cancel[0] = 0
    with_signal(traffic)
    result = traffic.build(ready)

    assert result.cancelled_slots == {1, 4, 5, 7, 9}, result.cancelled_slots
    assert {(4, "step"), (4, "spread")} <= set(result.events), "slot 4 must raise STEP and SPREAD"
    assert not any(name == "late" for _, name in result.events), "no slot may be late"
    assert not any(result.valid_after_slot[9][number] != result.valid_after_slot[8][number] for number in (0, 1))
    cycles = traffic.cycles
    for slot in (1, 4, 9):
        span = slice(slot * block.SLOT_SAMPLES, (slot + 1) * block.SLOT_SAMPLES)
        assert np.array_equal(result.cleaned_i[span], traffic.rx_i[span]), f"slot {slot} must leave as received"
    run.read(run.axi_free, registers.LATE_COUNT, 0)
    run.later(cycles[-1])
    run.later(run.end | 1)
    return run


# Commit offsets from the launch of window 1's only pass, from a cycle before that pass ends to two after its drain.
# A copy of the sequencer that decides the cancel at DRAIN fails offsets 658 to 665 in both revisions.
DRAIN_OFFSETS = range(657, 668)
DRAIN_REVERSED = (659, 661, 663)
DRAIN_SLOT_CYCLES = 7000
DRAIN_NEXT_CYCLES = 20600


def case_mr1_drain(offsets=DRAIN_OFFSETS, reversed_offsets=DRAIN_REVERSED):
    """Abandoning commits in each cycle around the drain of window 1, with CANCEL_OFF changed between the commits."""
    run, ready = start_run("mr1_drain", "Abandoning commits around window 1's drain, with CANCEL_OFF changed "
                           "between the commits, each beside the same commit with the bit unchanged.", 32, metal=1)
    rng = run.rng

    # User u starts its frame with block slot u (mod 15), so that it is valid from its first pass there although
    # the commit before has just abandoned a slot and cleared every state-valid bit
    users = {number: block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=10 * number,
                                slot_format=int(rng.integers(0, 4)), beta_c=int(rng.integers(96, 200)))
             for number in range(15)}
    segments = [(kind, offset) for offset in offsets for kind in ("unchanged", "set")]
    segments += [("cleared", offset) for offset in reversed_offsets]
    slots = 2 * len(segments) + 2
    periods = [DRAIN_SLOT_CYCLES, DRAIN_NEXT_CYCLES] * len(segments) + [DRAIN_SLOT_CYCLES] * 3
    traffic = Traffic(run, users, slots=slots, period=periods, tail=WORD_TAIL)
    delays = [100, 102, 108, 116]
    for slot in range(slots):
        traffic.taps[slot] = {number: fingers_at(rng, delays, 150) for number in users}
    traffic.decided = random_decided(rng, users, -20, 2 * slots)
    traffic.cycles = traffic.sample_cycles(ready + 64)

    # Segment i: slot 2i is committed 600 cycles after its end, its window 1 pass is launched WINDOW1_LAUNCH
    # cycles after that end, and slot 2i + 1 is committed at the offset from there, so the commit abandons slot 2i.
    # Slot 2i + 2's commit then abandons slot 2i + 1 in its wait for the late bits.
    bits = {"unchanged": (0, 0), "set": (0, 1), "cleared": (1, 0)}
    current = 0
    pairs = {}
    for index, (kind, offset) in enumerate(segments):
        slot = 2 * index
        user = slot % 15
        traffic.enables[slot] = {user}
        launch = traffic.slot_end(slot) + WINDOW1_LAUNCH
        traffic.commit_delays[slot + 1] = launch + offset - traffic.slot_end(slot + 1)
        assert traffic.commit_delays[slot + 1] > 0
        traffic.plans[slot] = block.SlotPlan(abandoned=True)
        traffic.plans[slot + 1] = block.SlotPlan(cleaned=(True, False), abandoned=True)
        first, second = bits[kind]
        traffic.cancel[slot] = first
        traffic.cancel[slot + 1] = second
        if kind != "cleared":
            traffic.either_windows.add((slot, 1))
        commit = traffic.commit_cycle(slot)
        if first != current:
            traffic.axi_jobs.append((commit - CONTROL_EARLY, control_job(run, commit - CONTROL_EARLY, first)))
        if second != first:
            middle = commit + 8000
            traffic.axi_jobs.append((middle, control_job(run, middle, second)))
        current = second
        run.case.phase(traffic.cycles[slot * block.SLOT_SAMPLES], 1000 * (1 + list(bits).index(kind)) + offset)
        pairs.setdefault(offset, {})[kind] = slot
    last = 2 * len(segments)
    traffic.enables[last] = set()
    traffic.cancel[last] = 0
    if current:
        commit = traffic.commit_cycle(last)
        traffic.axi_jobs.append((commit - CONTROL_EARLY, control_job(run, commit - CONTROL_EARLY, 0)))
    with_signal(traffic)
    result = traffic.build(ready)

    # Window 1 of each slot committed with the bit clear leaves as its twin with the bit unchanged did
    end = traffic.cycles[-1]
    for offset, kinds in sorted(pairs.items()):
        if "set" in kinds and "unchanged" in kinds:
            window = [kinds[kind] * block.SLOT_SAMPLES + block.WINDOW_POSITIONS for kind in ("set", "unchanged")]
            run.case.same_choice(end, window[0], window[1], block.WINDOW_POSITIONS)
    abandoned = sum(1 for _, name in result.events if name == "abandoned")
    assert abandoned == 2 * len(segments), abandoned
    run.read(traffic.commit_cycle(last) + 200, registers.ABANDON_COUNT, abandoned)
    run.read(traffic.commit_cycle(last) + 200, registers.CONTROL, 0)
    run.later(end + 8)
    run.later(run.end | 1)
    return run


def case_mr1_resets():
    """CONTROL read back, a core reset and an AXI reset alone with the bit set, an access after each, and a commit
    with the bit set in a slot's completing cycle."""
    run, ready = start_run("mr1_resets", "CONTROL and PARAMETERS read back, strobes, CANCEL_OFF across an AXI reset "
                           "alone and a core reset alone, a commit with the bit set in a slot's completing cycle, "
                           "CONTROL writes cut by either reset.", 33, metal=1)
    rng = run.rng

    # Read back
    stamp = ready
    run.read(stamp, registers.CONTROL, 0)
    value = 0
    for data, strobe, flags in ((0xFFFFFFFF, 0xF, 0), (0x00000000, 0xE, FLAG_ADDRESS_FIRST),
                                (0xFFFFFFFE, 0x1, FLAG_DATA_FIRST), (0x00000001, 0x1, FLAG_SLOW_READY),
                                (0xFFFFFFFF, 0x0, 0), (0xFFFFFFFE, 0xF, 0), (0x80000001, 0x8, 0), (0x00000003, 0xF, 0)):
        value = registers.control_write(value, data, strobe)
        run.write(stamp, registers.CONTROL, data, strobe=strobe, flags=flags)
        run.read(stamp, registers.CONTROL, value)
    run.read(stamp, registers.PARAMETERS, run.parameters())
    assert value == 1

    # The bit is set. Slot 0 is cancelled, an AXI reset alone comes before slot 1's commit, which still sees the
    # bit, and slot 2 is cleaned.
    users = {number: random_user(rng, offsets=[number]) for number in range(2)}
    traffic = Traffic(run, users, slots=5, period=period_for(len(users)), tail=WORD_TAIL)
    for slot in range(traffic.slots):
        traffic.taps[slot] = {number: random_fingers(rng, 300 + 400 * number, 60, 150) for number in users}
    traffic.enables = {0: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.table_checks = {slot: tuple(users) for slot in range(traffic.slots)}
    traffic.cycles = traffic.sample_cycles(run.axi_free + 64)
    traffic.cancel = {0: 1, 1: 1, 2: 0, 3: 1}
    axi_cut = even(traffic.commit_cycle(1) - 5000)
    traffic.axi_resets = [axi_cut]
    back = axi_cut + AXI_RESET_CYCLES

    def after_axi_reset():
        run.read(back, registers.CONTROL, 1)
        run.read(back, registers.IRQ_ENABLE, 0)
        run.write(back, registers.IRQ_ENABLE, ALL_EVENTS)

    traffic.axi_jobs.append((back, after_axi_reset))
    clear = traffic.commit_cycle(2) - CONTROL_EARLY
    traffic.axi_jobs.append((clear, control_job(run, clear, 0)))
    again = traffic.commit_cycle(3) - CONTROL_EARLY
    traffic.axi_jobs.append((again, control_job(run, again, 1)))
    with_signal(traffic)
    result = traffic.build(run.axi_free, setup=True)
    run.reset(axi_cut, core=False, axi=True)
    assert {0, 1, 3} <= result.cancelled_slots and 2 not in result.cancelled_slots

    # Core reset alone with the bit set: CONTROL answers SLVERR at once, and reads 0 from the first cycle after
    hold = even(max(run.axi_free, traffic.cycles[-1]) + 40)
    release = run.reset(hold, core=True, axi=False, core_cycles=200) - SYNC_CYCLES
    stamp = hold + 8
    run.read(stamp, registers.STATUS, 1, flags=FLAG_PROMPT)
    run.read(stamp, registers.CONTROL, 0, response=SLVERR, flags=FLAG_PROMPT)
    run.write(stamp, registers.CONTROL, 1, response=SLVERR, flags=FLAG_PROMPT)
    run.read(release, registers.CONTROL, 0, flags=FLAG_ANY_RESPONSE | FLAG_PROMPT)
    inside = release + SYNC_CYCLES
    run.read(inside + 40, registers.CONTROL, 0)
    run.read(inside + 40, registers.PARAMETERS, run.parameters())

    # After the core reset slot 0 is cleaned without a write. Slot 1 has no user, and slot 2's commit comes in its
    # completing cycle with the bit set. Users 2 and 3 start their frames in slot 2, so slot 3 is cleaned only if
    # the cancelled slot 2 made their passes.
    table = dict(users)
    table.update({number: random_user(rng, offsets=[20 + number - 2]) for number in (2, 3)})
    period = period_for(len(users))
    second = ExactTraffic(run, table, slots=6, period=[period, period, 15000, period, period, period, period],
                          pilot=traffic.model.pilot, tail=WORD_TAIL)
    for slot in range(second.slots):
        second.taps[slot] = {number: random_fingers(rng, 300 + 400 * (number % 2), 60, 150) for number in table}
    second.enables = {0: set(users), 1: set(), 2: {2, 3}}
    second.decided = random_decided(rng, table)
    second.table_checks = {slot: tuple(table) for slot in range(second.slots)}
    second.cycles = second.sample_cycles(even(run.axi_free + 2000))
    second.commit_delays[2] = second.slot_end(1) + WINDOW1_LAUNCH - second.slot_end(2)
    second.unchecked = {1}
    second.cancel = {0: 0, 2: 1, 3: 0}
    for slot, value in ((2, 1), (3, 0)):
        write = second.commit_cycle(slot) - CONTROL_EARLY
        second.axi_jobs.append((write, control_job(run, write, value)))
    with_signal(second)
    result = second.build(run.axi_free)
    assert 0 not in result.cancelled_slots and 2 in result.cancelled_slots and 3 not in result.cancelled_slots
    assert any(r.live_from is not None for r in result.passes if r.slot == 0)
    assert all(result.valid_after_slot[2][number] for number in (2, 3))
    assert not any(name == "abandoned" for _, name in result.events)
    run.axi_free = max(run.axi_free, second.cycles[-1] + 100)

    # CONTROL writes cut by a reset in each cycle: an AXI reset leaves the old or the new value, a core reset 0
    for kind, offsets in (("axi", range(0, 30, 2)), ("core", range(0, 30)), ("both", range(0, 30, 2))):
        for offset in offsets:
            old = int(rng.integers(0, 2))
            new = 1 - old
            base = even(run.axi_free + 8)
            run.write(base, registers.CONTROL, old)
            start = even(run.axi_free + 8)
            run.write(start, registers.CONTROL, new, flags=FLAG_CUT_OK | FLAG_ANY_RESPONSE)
            inside = run.reset(start + offset, core=kind != "axi", axi=kind != "core")
            after = inside + 2
            run.axi_free = after
            if kind == "axi":
                run.either(after, registers.CONTROL, old, new)
            else:
                run.read(after, registers.CONTROL, 0)
    run.later(run.end | 1)
    return run


# Cases of the low-power layouts' RTL

def enable_write_job(run, cycle, mask):
    """A USER_ENABLE0 write in an exact cycle, with the AXI master idle by then."""
    def job():
        assert run.axi_free <= cycle - 4, f"{run.case.name}: USER_ENABLE0 write at {cycle} queued behind {run.axi_free}"
        run.write(cycle, registers.USER_ENABLE0, mask)
    return job


def case_lp_disable():
    """A user disabled in the wait before window 1 keeps its window 1 pass and goes from the next commit on, and a
    disable undone before the next commit changes nothing."""
    run, ready = start_run("lp_disable", "USER_ENABLE0 written between two commits: a user disabled before window 1 "
                           "is cleaned in that window and gone from the next commit, a disable undone before the "
                           "next commit changes nothing, a user enabled again is cleaned from its next frame start.",
                           41, metal=1)
    rng = run.rng
    users = {number: random_user(rng, offsets=[0]) for number in range(3)}
    slots = 9
    traffic = Traffic(run, users, slots=slots, period=period_for(len(users)), tail=WORD_TAIL)
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, 300 + 400 * number, 60, 150) for number in users}
    # User 2 is disabled 12,000 cycles after slot 2 ends, in the wait before window 1, and the commit of slot 3 is
    # the first to sample it; it is enabled again for slot 5. User 0 is disabled after slot 6's commit and enabled
    # again before slot 7's.
    traffic.enables = {0: set(users), 3: {0, 1}, 5: set(users)}
    traffic.commit_delays = {slot: 200 + 700 * slot for slot in range(slots)}
    traffic.decided = random_decided(rng, users)
    traffic.table_checks = {slot: tuple(users) for slot in range(slots)}
    traffic.cycles = traffic.sample_cycles(ready + 64)
    disable = traffic.slot_end(2) + 12000
    traffic.axi_jobs.append((disable, enable_write_job(run, disable, mask_of({0, 1}))))
    undone = traffic.slot_end(6) + 12000
    traffic.axi_jobs.append((undone, enable_write_job(run, undone, mask_of({1, 2}))))
    traffic.axi_jobs.append((undone + 4000, enable_write_job(run, undone + 4000, mask_of(users))))
    with_signal(traffic)
    result = traffic.build(ready)
    assert 2 in {r.user for r in result.passes if r.slot == 2 and r.window == 1 and r.live_from is not None}
    assert not any(r.user == 2 for r in result.passes if r.slot in (3, 4))
    assert all(result.valid_after_slot[2][number] for number in users)
    assert not result.valid_after_slot[3][2] and result.valid_after_slot[6][0] and result.valid_after_slot[7][0]
    run.later(traffic.cycles[-1])
    run.later(run.end | 1)
    return run


def case_lp_first_commit():
    """Commits before the first slot end after a reset are ignored and raise no TIMING; a second commit in a slot
    after it still does."""
    run, ready = start_run("lp_first_commit", "Commits before the first slot end after a reset, one before any "
                           "sample and one inside the first slot, raise no TIMING; a second commit in one slot does.",
                           42, metal=1)
    timing = 1 << EVENT_BITS["timing"]
    start = run.axi_free + 200
    run.case.commit(start - 100)
    samples = block.SLOT_SAMPLES + 200
    for index in range(samples):
        value = int(run.rng.integers(-60, 61))
        run.case.sample(start + 4 * index, value, -value, slot_start=index % block.SLOT_SAMPLES == 0,
                        frame_start=index == 0)
    run.case.commit(start + 4 * 100)
    check = start + 4 * 200
    run.read(check, registers.IRQ_STATUS, 0)
    run.case.irq(run.axi_free, 0)
    # The first slot end, its commit, and a second commit in the same slot
    end = start + 4 * block.SLOT_SAMPLES
    run.case.commit(end + 600)
    run.case.commit(end + 700)
    run.read(end + 800, registers.IRQ_STATUS, timing, mask=timing)
    run.later(start + 4 * samples)
    run.later(run.end | 1)
    return run


AXI_CUT_FIELDS = range(-24, 41, 2)


def case_lp_axi_cut():
    """An AXI reset at its minimum length cuts a user-table read that waits for the table port; the read or the
    write presented in the first cycle after the release gets its own answer."""
    run, ready = start_run("lp_axi_cut", "AXI resets of minimum length that cut a user-table read while decided "
                           "fields and a regenerator load hold the table port; a read and a write presented in the "
                           "first cycle after each release.", 43, metal=1)
    rng = run.rng
    users = {number: random_user(rng, offsets=[number]) for number in range(2)}
    parked = {20: "x", 21: "y"}
    field_user = 22
    period = period_for(len(users)) + 4000
    # Rounds: (what comes after the release, clk cycles from the commit's edge to the edge that takes the cut read)
    rounds = [("read", 3), ("write", 3), ("read", 1), ("write", 5), ("read", 7), ("write", 1)]
    slots = len(rounds) + 3
    traffic = Traffic(run, users, slots=slots, period=period, tail=WORD_TAIL)
    for slot in range(slots):
        traffic.taps[slot] = {number: random_fingers(rng, 300 + 400 * number, 60, 150) for number in users}
    traffic.enables = {0: set(users)}
    traffic.decided = random_decided(rng, users)
    traffic.table_checks = {slot: tuple(users) for slot in range(slots)}
    traffic.cycles = traffic.sample_cycles(ready + 64)
    values = {number: int(rng.integers(0, 1 << 32)) for number in parked}
    for number in parked:
        run.write(ready, registers.user_table_address(number, 0, 0), values[number])
    cuts = []
    for index, (kind, distance) in enumerate(rounds):
        slot = index + 1
        commit = traffic.commit_cycle(slot)
        taken = commit + distance
        if taken % 2:
            taken += 1
            traffic.commit_delays[slot] = traffic.commit_delays.get(slot, 600) + 1
            commit = traffic.commit_cycle(slot)
        cuts.append(taken)
        for offset in AXI_CUT_FIELDS:
            run.case.decided(taken + offset, field_user, (slot + offset // 2) % 3, registers.FIELD_TPC,
                             int(rng.integers(0, 4)))
        new = int(rng.integers(0, 1 << 32))

        def job(taken=taken, kind=kind, new=new):
            queued = taken - 6
            assert run.axi_free <= queued - 8, f"{run.case.name}: cut read at {taken} queued behind {run.axi_free}"
            x_address = registers.user_table_address(20, 0, 0)
            y_address = registers.user_table_address(21, 0, 0)
            run.read(queued, x_address, values[20], flags=FLAG_CUT_OK | FLAG_ANY_RESPONSE)
            back = run.reset(taken, core=False, axi=True)
            run.axi_free = taken
            if kind == "read":
                run.read(taken + 1, y_address, values[21])
            else:
                run.write(taken + 1, y_address, new)
                values[21] = new
            run.read(run.axi_free, y_address, values[21])
            run.read(run.axi_free, x_address, values[20])
            run.read(run.axi_free, registers.IRQ_ENABLE, 0)
            run.write(run.axi_free, registers.IRQ_ENABLE, ALL_EVENTS)
            assert back <= run.axi_free

        traffic.axi_jobs.append((taken - 6, job))
    traffic.axi_resets = cuts
    with_signal(traffic)
    traffic.build(run.axi_free)
    run.later(traffic.cycles[-1])
    run.later(run.end | 1)
    return run


def joined_case(name, description, runs):
    """One case that plays several in turn, each from its own cycle 0 one cycle after the one before ends."""
    joined = CaseWriter(name, description)
    offset = 0
    outputs = 0
    for index, run in enumerate(runs):
        end = run.end + 64
        assert outputs % 4 == 0, f"{name}: {run.case.name} starts in the middle of a word"
        for cycle, _, code, payload in run.case.events:
            if code == EV_SAME_CHOICE:
                payload += (outputs << 64) | (outputs << 32)
            joined.events.append((offset + cycle, len(joined.events), code, payload))
        joined.samples += [(offset + cycle, word) for cycle, word in run.case.samples]
        joined.expected += [(offset + cycle, word) for cycle, word in run.case.expected]
        outputs += len(run.case.expected)
        if index < len(runs) - 1:
            assert end % 2 == 1, f"{name}: {run.case.name} ends on an even cycle"
            offset += end + 1
    joined_run = Run(name, description, 0)
    joined_run.case = joined
    joined_run.end = offset + runs[-1].end
    return joined_run


MR1_CASES = ("mr1_drain", "mr1_cancel", "mr1_resets")
LP_CASES = ("lp_disable", "lp_first_commit", "lp_axi_cut")


def case_mr1():
    return joined_case("mr1", "Metal revision 1's cases in one run: " + ", ".join(MR1_CASES) + ".",
                       [CASES[name]() for name in MR1_CASES])


def case_mr1_lp():
    return joined_case("mr1_lp", "Metal revision 1's and the low-power layouts' cases in one run: "
                       + ", ".join(MR1_CASES + LP_CASES) + ".", [CASES[name]() for name in MR1_CASES + LP_CASES])


CASES = {
    "workload": case_workload,
    "worst": case_worst,
    "delays": case_delays,
    "saturation": case_saturation,
    "frame": case_frame,
    "abandon": case_abandon,
    "decided": case_decided,
    "core_reset": case_core_reset,
    "resets": case_resets,
    "collisions": case_collisions,
    "slot_edges": case_slot_edges,
    "edch_decided": lambda: case_decided("edch"),
    "edch_core_reset": lambda: case_core_reset("edch"),
    "edch_tti2": case_edch_tti2,
    "edch_tti10": case_edch_tti10,
    "edch_enable": case_edch_enable,
    "edch_timing": case_edch_timing,
    "edch_gain": case_edch_gain,
    "edch_worst": case_edch_worst,
    "edch_delays": case_edch_delays,
    "edch_far_delays": case_edch_far_delays,
    "mr1_cancel": case_mr1_cancel,
    "mr1_drain": case_mr1_drain,
    "mr1_resets": case_mr1_resets,
    "mr1": case_mr1,
    "lp_disable": case_lp_disable,
    "lp_first_commit": case_lp_first_commit,
    "lp_axi_cut": case_lp_axi_cut,
    "mr1_lp": case_mr1_lp,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--root", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    for name in arguments.names or list(CASES):
        began = time.time()
        run = CASES[name]()
        events, expected = run.write_file(arguments.root)
        print(f"{name}: {events} events, {expected} cleaned samples, {run.end + 64} cycles, "
              f"{time.time() - began:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

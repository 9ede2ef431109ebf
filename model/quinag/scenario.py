"""Timed stimulus for the testbench, with the cleaned samples that the model expects."""

from dataclasses import dataclass, field

import numpy as np

from . import block
from . import registers

CYCLES_PER_128_SAMPLES = 1500


@dataclass
class Stimulus:
    """Everything one run drives, in clk cycles counted from the first sample.

    setup: AXI writes (address, data) made before the first sample.
    samples: (cycle, i, q, slot_start, frame_start) per accepted sample.
    taps: (cycle, user, finger, tap_i, tap_q, delay).
    commits: (cycle, slot) per tap commit.
    decided: (cycle, user, dec_slot, field, bits).
    axi: (cycle, address, data) timed AXI writes (enable changes), made at least 32 cycles
        before the commit that samples them.
    expected: (i, q, slot_start) per cleaned sample, in order.
    """
    model: block.Block
    setup: list = field(default_factory=list)
    samples: list = field(default_factory=list)
    taps: list = field(default_factory=list)
    commits: list = field(default_factory=list)
    decided: list = field(default_factory=list)
    axi: list = field(default_factory=list)
    expected: list = field(default_factory=list)
    result: object = None


def sample_cycle(index):
    """Nominal arrival: 128 samples every 1,500 cycles, evenly spread."""
    return index * CYCLES_PER_128_SAMPLES // 128


def random_users(rng, model, count, offsets=None):
    for number in range(count):
        offset = int(rng.integers(0, 150)) if offsets is None else offsets[number]
        model.set_user(number, block.User(code_number=int(rng.integers(0, 1 << 24)), frame_offset=offset,
                                          slot_format=int(rng.integers(0, 4)),
                                          beta_c=int(rng.integers(1, 256))))


def build(model, rx_i, rx_q, slot_flags, frame_flags, taps, decided, enables, commit_delays=None,
          plans=None, decided_overrides=None, sample_cycles=None):
    """Timed stimulus for a scenario that the model runs. commit_delays: {slot: cycles after slot end}.

    Taps of slot k are written one per cycle just before its commit. Decided bits for a user
    slot are written before the commit of the first block slot whose passes read them.
    """
    commit_delays = commit_delays or {}
    count = len(rx_i)
    cycles = [sample_cycle(index) for index in range(count)] if sample_cycles is None else list(sample_cycles)
    result = model.run(rx_i, rx_q, slot_flags, frame_flags, taps, decided=decided, enables=enables,
                       plans=plans, commit_delays=commit_delays, decided_overrides=decided_overrides)
    stimulus = Stimulus(model=model, result=result)

    # Set-up writes
    for slot_number in range(15):
        stimulus.setup.append((registers.PILOT + 4 * slot_number, registers.pilot_value(model.pilot, slot_number)))
    for number, user in sorted(model.users.items()):
        config = registers.config_word(user)
        for word, value in ((0, config), (1, 0), (2, 0), (3, registers.state_word(0, 0, user.saved_delay))):
            low, high = registers.halves(value)
            stimulus.setup.append((registers.user_table_address(number, word, 0), low))
            stimulus.setup.append((registers.user_table_address(number, word, 1), high))

    for index in range(count):
        stimulus.samples.append((cycles[index], int(rx_i[index]), int(rx_q[index]),
                                 bool(slot_flags[index]), bool(frame_flags[index])))

    first = result.first_position_index or 0
    ended = (count - first) // block.SLOT_SAMPLES
    written = set()
    for slot in range(ended - 1):
        plan = (plans or {}).get(slot, block.SlotPlan())
        end_cycle = cycles[first + (slot + 1) * block.SLOT_SAMPLES]
        commit_cycle = end_cycle + commit_delays.get(slot, 0)
        slot_taps = taps.get(slot, {})
        writes = [(number, finger, values) for number in sorted(slot_taps)
                  for finger, values in enumerate(slot_taps[number])]
        for offset, (number, finger, (tap_i, tap_q, delay)) in enumerate(writes):
            stimulus.taps.append((commit_cycle - len(writes) - 64 + offset, number, finger, tap_i, tap_q, delay))
        if slot in enables:
            mask = sum(1 << number for number in enables[slot])
            axi_cycle = commit_cycle - 2000
            stimulus.axi.append((axi_cycle, registers.USER_ENABLE0, mask & 0xFFFFFFFF))
            stimulus.axi.append((axi_cycle + 100, registers.USER_ENABLE1, mask >> 32))
        needed = sorted(block.user_slots_read(result, slot) - written)
        cycle = commit_cycle - 32 - 6 * len(needed)
        for number, user_slot in needed:
            record = decided.get((number, user_slot), {})
            for field_code, name in ((registers.FIELD_TFCI, "tfci"), (registers.FIELD_FBI, "fbi"),
                                     (registers.FIELD_TPC, "tpc")):
                stimulus.decided.append((cycle, number, user_slot % 3, field_code, record.get(name, 0)))
            written.add((number, user_slot))
        if plan.commit:
            stimulus.commits.append((commit_cycle, slot))

    stimulus.decided = _spread(stimulus.decided)
    for index in range(len(result.cleaned_i)):
        stimulus.expected.append((int(result.cleaned_i[index]), int(result.cleaned_q[index]),
                                  bool(result.cleaned_slot_start[index])))
    return stimulus


def _spread(writes):
    """Space decided-bit writes two cycles apart, keeping their order."""
    writes = sorted(writes, key=lambda entry: entry[0])
    spaced = []
    next_free = None
    for cycle, *rest in writes:
        if next_free is not None and cycle < next_free:
            cycle = next_free
        spaced.append((cycle, *rest))
        next_free = cycle + 2
    return spaced

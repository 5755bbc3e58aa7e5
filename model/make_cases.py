#!/usr/bin/env python3
# ============================================================================
# make_cases.py
# Generates the bdet test cases from the reference model
# ============================================================================

import os
import sys
import textwrap
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from bdet_model import (  # noqa: E402
    CHANNELS, COUNT_NAMES, FREQUENCY_STEP, RATE_STEP, SLOT_SAMPLES, SLOT_TIME_SAMPLES, STATUS_ACTIVE,
    Burst, Packet, Receiver, add_burst, bits_to_words, candidate_writes, channel_table, make_packet,
    quantize, sample_stream,
)

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
UNCHECKED = 0xFFFFFFFF
TABLE_FRAGMENTS = 20
TABLE = channel_table(TABLE_FRAGMENTS)
ALL_SEEDS = np.ones(1 << 16, dtype=bool)
TEST_CYCLES = 2048
REAL_RATE_CYCLES = 151_100 / SLOT_TIME_SAMPLES
QUEUE_DEPTH = 64

# ============================================================================
# Channel plan
# ============================================================================


@dataclass
class Entry:
    """One burst of a candidate, from its first to its last claiming slot time."""
    candidate: int
    offset: int
    start: int
    end: int
    window: tuple = None
    allowed: np.ndarray = None
    seed: int = None
    amplitude: float = 40.0
    packets: int = 1
    expect: list = None
    freq_class: int = 0
    centered: bool = False
    crc_fault: list = field(default_factory=list)
    frequency_bins: list = None
    rate_bins: list = None
    stop: int = None
    write_at: int = None
    silent_from: int = None

    def fragments(self):
        return self.end - self.start + 1

    def claims(self, seed, slot_time):
        n = slot_time - self.start
        if n < 0 or slot_time > self.end:
            return []
        found = [(int(TABLE[seed, n]), 0)]
        if self.offset and n >= 1:
            found.append((int(TABLE[seed, n - 1]), 1))
        return found

    def protects(self, slot_time):
        first, last = self.window if self.window else (self.start, self.end)
        return first <= slot_time <= last


class Plan:
    """Seeds for a set of entries so that every protected claim shares its
    slot with exactly the candidates of its group."""

    def __init__(self, entries, groups):
        self.entries = entries
        self.group_of = {}
        for slot_time, members in groups:
            candidates = frozenset(entries[e].candidate for e, _ in members)
            for e, part in members:
                self.group_of[(e, slot_time, part)] = candidates

    def desired(self, e, slot_time, part):
        return self.group_of.get((e, slot_time, part), frozenset([self.entries[e].candidate]))

    def occupancy(self, seeds, skip=None):
        slots = {}
        for e, entry in enumerate(self.entries):
            if e == skip:
                continue
            for slot_time in range(entry.start, entry.end + 1):
                for channel, part in entry.claims(seeds[e], slot_time):
                    slots.setdefault((slot_time, channel), []).append((e, part))
        return slots

    def claim_cost(self, slot_time, claims):
        present = frozenset(self.entries[e].candidate for e, _ in claims)
        return sum(1 for e, part in claims
                   if self.entries[e].protects(slot_time) and present != self.desired(e, slot_time, part))

    def violations(self, seeds):
        involved = set()
        total = 0
        for (slot_time, _), claims in self.occupancy(seeds).items():
            cost = self.claim_cost(slot_time, claims)
            if cost:
                total += cost
                involved.update(e for e, _ in claims)
                for e, part in claims:
                    for key, members in self.group_of.items():
                        if key[1] == slot_time and self.entries[e].candidate in members:
                            involved.add(key[0])
        return total, involved

    def seed_costs(self, seeds, x):
        entry = self.entries[x]
        slots = self.occupancy(seeds, skip=x)
        cost = np.zeros(1 << 16, dtype=np.int64)
        for slot_time in range(entry.start, entry.end + 1):
            delta = np.zeros((3, CHANNELS), dtype=np.int64)
            for channel in range(CHANNELS):
                others = slots.get((slot_time, channel), [])
                base = self.claim_cost(slot_time, others)
                delta[0, channel] = self.claim_cost(slot_time, others + [(x, 0)]) - base
                delta[1, channel] = self.claim_cost(slot_time, others + [(x, 1)]) - base
                delta[2, channel] = self.claim_cost(slot_time, others + [(x, 0), (x, 1)]) - base
            n = slot_time - entry.start
            current = TABLE[:, n]
            if entry.offset and n >= 1:
                previous = TABLE[:, n - 1]
                cost += np.where(current == previous, delta[2, current],
                                 delta[0, current] + delta[1, previous])
            else:
                cost += delta[0, current]
        return cost

    def solve(self, rng, rounds=4000):
        allowed = [entry.allowed if entry.allowed is not None else ALL_SEEDS for entry in self.entries]
        seeds = [int(rng.choice(np.flatnonzero(mask))) for mask in allowed]
        for _ in range(rounds):
            total, involved = self.violations(seeds)
            if total == 0:
                return seeds
            x = int(rng.choice(sorted(involved)))
            if rng.random() < 0.05:
                seeds[x] = int(rng.choice(np.flatnonzero(allowed[x])))
                continue
            cost = self.seed_costs(seeds, x).astype(float) + rng.random(1 << 16) * 0.5
            cost[~allowed[x]] = np.inf
            seeds[x] = int(np.argmin(cost))
        raise RuntimeError("no channel plan found")


def push_order(entries, slot_times):
    """Claims as the claim match pushes them, each as (slot time, channel,
    entry, part). The position in this list modulo QUEUE_DEPTH is the queue
    entry of the claim."""
    order = []
    by_candidate = sorted(range(len(entries)), key=lambda e: entries[e].candidate)
    for slot_time in range(slot_times):
        for channel in range(CHANNELS):
            for e in by_candidate:
                claims = entries[e].claims(entries[e].seed, slot_time)
                for part in (1, 0):
                    if (channel, part) in claims:
                        order.append((slot_time, channel, e, part))
    return order


def slot_sequences(order):
    """Slot sequence number of each claim in push order, from 1 after reset."""
    numbers = []
    last_slot = None
    number = 0
    for slot_time, channel, _, _ in order:
        if (slot_time, channel) != last_slot:
            number = (number + 1) & 0xFF
            last_slot = (slot_time, channel)
        numbers.append(number)
    return numbers


def find_claim(order, e, slot_time, part):
    return next(n for n, claim in enumerate(order)
                if claim[0] == slot_time and claim[2] == e and claim[3] == part)


def lower_next(*boundaries):
    """Seeds whose fragment n + 1 hops to a lower channel than fragment n."""
    mask = np.ones(1 << 16, dtype=bool)
    for n in boundaries:
        mask &= TABLE[:, n + 1] < TABLE[:, n]
    return mask


# ============================================================================
# Signal and writes
# ============================================================================


@dataclass
class Case:
    name: str
    purpose: str
    slot_times: int
    entries: list
    noise: float = 1.5
    clean: bool = True
    unchecked: tuple = ()
    seed: int = 0
    roles: list = field(default_factory=list)
    sequence_checks: list = field(default_factory=list)
    transmitted: bool = False


def entry_signal(case, e, attempt):
    entry = case.entries[e]
    rng = np.random.default_rng([case.seed, e, attempt])
    freq_center = (int(rng.integers(-6, 6)) << 20) + entry.freq_class * (1 << 19)
    rate_center = int(rng.integers(-1500, 1500))
    frequency = []
    rate = []
    packets = []
    for p in range(-(-entry.fragments() // 4)):
        if entry.frequency_bins:
            bin_index = entry.frequency_bins[p % len(entry.frequency_bins)]
        elif entry.centered:
            bin_index = int(rng.integers(7, 10))
        else:
            bin_index = int(rng.integers(0, 16))
        rate_index = int(rng.integers(0, 4))
        if entry.rate_bins:
            rate_index = entry.rate_bins[p % len(entry.rate_bins)]
        frequency.append(freq_center + (bin_index - 8) * FREQUENCY_STEP)
        rate.append(rate_center + (rate_index - 2) * RATE_STEP)
        packets.append(make_packet(rng, crc_fault=p in entry.crc_fault))
    burst = Burst(entry.candidate, entry.seed, entry.offset, freq_center, rate_center, entry.start,
                  entry.amplitude, packets, frequency, rate, last_fragment=entry.fragments() - 1)
    return burst, rng


def build(case, attempts):
    length = case.slot_times * SLOT_SAMPLES
    signal = np.zeros((CHANNELS, length), dtype=complex)
    writes = []
    bursts = []
    for e, entry in enumerate(case.entries):
        burst, rng = entry_signal(case, e, attempts[e])
        silent_from = entry.silent_from if entry.silent_from is not None else case.slot_times
        add_burst(signal[:, :silent_from * SLOT_SAMPLES], burst, rng)
        bursts.append(burst)
        write_at = entry.write_at
        if write_at is None:
            write_at = (entry.start - 1) * SLOT_TIME_SAMPLES + 100 + 120 * e
        writes += candidate_writes(write_at, entry.candidate, entry.seed, entry.offset,
                                   burst.freq_center, burst.rate_center)
        if entry.stop is not None:
            writes += candidate_writes(entry.stop, entry.candidate, 0, 0, 0, 0, enable=False)
    writes.sort(key=lambda write: write[0])

    for index, _, _ in writes:
        inside = index % SLOT_TIME_SAMPLES
        assert 64 <= inside <= SLOT_TIME_SAMPLES - 64, (case.name, index)

    noise_rng = np.random.default_rng([case.seed, 1000])
    sample_i, sample_q = quantize(signal, case.noise, noise_rng)
    return sample_i, sample_q, writes, bursts


# ============================================================================
# Checks against the transmitted packets
# ============================================================================


def owner(case, candidate, first_slot):
    for e, entry in enumerate(case.entries):
        if entry.candidate == candidate and entry.start <= first_slot <= entry.end:
            return e, (first_slot - entry.start) // 4
    raise KeyError((candidate, first_slot))


def check(case, receiver, bursts):
    """Entries whose packets differ from the transmitted payload or from the
    outcome the case was designed for."""
    failing = set()
    outcomes = {}
    for candidate, first_slot, outcome, erased in receiver.decoded:
        e, packet = owner(case, candidate, first_slot)
        outcomes[(e, packet)] = (outcome, erased)

    for packet in receiver.packets:
        e, index = owner(case, packet.candidate, packet.first_slot)
        sent = bursts[e].packets[index]
        expected = []
        for f in range(3):
            expected += bits_to_words(sent[f])
        if packet.words[1:] != expected:
            failing.add(e)

    for e, entry in enumerate(case.entries):
        if entry.expect is None and case.clean:
            entry_expect = [("sent", 0)] * entry.packets
        else:
            entry_expect = entry.expect
        if entry_expect is None:
            continue
        for index, wanted in enumerate(entry_expect):
            if outcomes.get((e, index)) != wanted:
                failing.add(e)
        extra = [key for key in outcomes if key[0] == e and key[1] >= len(entry_expect)]
        if extra:
            failing.add(e)
    return failing


def generate(case):
    if case.transmitted:
        return generate_transmitted(case)
    attempts = [0] * len(case.entries)
    for _ in range(60):
        sample_i, sample_q, writes, bursts = build(case, attempts)
        receiver = Receiver(sample_i, sample_q, writes).run()
        failing = check(case, receiver, bursts)
        if not failing:
            check_sequences(case, receiver)
            return sample_i, sample_q, writes, receiver
        for e in failing:
            attempts[e] += 1
    raise RuntimeError(f"case {case.name}: entries {sorted(failing)} never decode as designed")


class HypothesisReceiver(Receiver):
    """Receiver that keeps the hypothesis of every packet's last part, sent
    or not."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.last_hypothesis = {}

    def decode(self, claim):
        self.last_hypothesis[(claim.candidate, claim.packet_start)] = claim.hypothesis
        super().decode(claim)


def generate_transmitted(case):
    """A clean case whose packets must come out as sent. Where the model
    decodes them all, its results stand. Otherwise the expected packets are
    the transmitted ones, with the header's hypothesis from the model's last
    part, and the best fields of those candidates are left unchecked."""
    sample_i, sample_q, writes, bursts = build(case, [0] * len(case.entries))
    receiver = HypothesisReceiver(sample_i, sample_q, writes).run()
    failing = check(case, receiver, bursts)
    if not failing:
        return sample_i, sample_q, writes, receiver

    print(f"{case.name}: the model does not decode entries {sorted(failing)} as sent, "
          "so their packets are taken from the transmitter")
    packets = [packet for packet in receiver.packets
               if owner(case, packet.candidate, packet.first_slot)[0] not in failing]
    for e in sorted(failing):
        entry = case.entries[e]
        for index in range(entry.packets):
            first_slot = entry.start + 4 * index
            last_slot = first_slot + 3 + int(entry.offset != 0)
            hypothesis = receiver.last_hypothesis[(entry.candidate, first_slot)]
            parity = index % 2
            words = [entry.candidate | (parity << 5) | (hypothesis << 10)]
            for f in range(3):
                words += bits_to_words(bursts[e].packets[index][f])
            packets.append(Packet(entry.candidate, parity, 0, hypothesis, words, first_slot, last_slot))
    packets.sort(key=lambda packet: (packet.last_slot, packet.candidate))
    receiver.packets = packets

    receiver.counts["PACKETS_SENT"] = len(packets)
    for name in ("PACKETS_ERASED", "PACKETS_CRC_FAILED", "PACKETS_REBUILT"):
        receiver.counts[name] = 0
    for e in failing:
        receiver.candidates[case.entries[e].candidate].best_timed = True
    return sample_i, sample_q, writes, receiver


def check_sequences(case, receiver):
    for e, packet, allowed in case.sequence_checks:
        entry = case.entries[e]
        sequence = receiver.last_sequence[(entry.candidate, entry.start + 4 * packet)]
        if sequence not in allowed:
            raise RuntimeError(f"case {case.name}: packet {packet} of candidate {entry.candidate} "
                               f"ends in slot sequence number {sequence}")


# ============================================================================
# Case files
# ============================================================================


def write_hex(path, width, records):
    with open(path, "w") as handle:
        handle.write(f"{len(records):0{width}x}\n")
        for value in records:
            handle.write(f"{value:0{width}x}\n")


def write_case(case, sample_i, sample_q, writes, receiver):
    folder = os.path.join(CASES_DIR, case.name)
    os.makedirs(folder, exist_ok=True)

    words = sample_stream(sample_i, sample_q)
    write_hex(os.path.join(folder, "samples.hex"), 6, [int(word) for word in words])

    flat = []
    for index, address, data in writes:
        flat += [index, address, data]
    with open(os.path.join(folder, "writes.hex"), "w") as handle:
        handle.write(f"{len(writes):08x}\n")
        for value in flat:
            handle.write(f"{value:08x}\n")

    with open(os.path.join(folder, "expect.hex"), "w") as handle:
        handle.write(f"{len(receiver.packets):016x}\n")
        for packet in receiver.packets:
            for word in packet.words:
                handle.write(f"{word:016x}\n")

    with open(os.path.join(folder, "expect_slots.hex"), "w") as handle:
        handle.write(f"{len(receiver.packets):08x}\n")
        for packet in receiver.packets:
            handle.write(f"{packet.first_slot:08x}\n{packet.last_slot:08x}\n")

    counts = [UNCHECKED if name in case.unchecked else receiver.counts[name] for name in COUNT_NAMES]
    write_hex(os.path.join(folder, "counts.hex"), 8, counts)

    masks = receiver.status_masks()
    write_hex(os.path.join(folder, "status.hex"), 8, receiver.status_words())
    write_hex(os.path.join(folder, "status_mask.hex"), 8, masks)
    return {
        "samples": len(words),
        "writes": len(writes),
        "packets": len(receiver.packets),
        "counts": counts,
        "timed": [c for c, mask in enumerate(masks) if mask != 0xFFFFFFFF],
        "active": sum(1 for word in receiver.status_words() if word >> STATUS_ACTIVE & 1),
    }


# ============================================================================
# Cases
# ============================================================================


def case_idle():
    return Case("idle", "Noise on every channel and no candidate, for the idle power run.",
                2, [], noise=3.0, seed=1)


def case_light():
    rng = np.random.default_rng(12)
    slot_times = 18
    entries = [
        Entry(4, 64, 1, slot_times - 1, packets=4, amplitude=12.0,
              expect=[("sent", 8), ("sent", 8), ("sent", 0), ("sent", 0)]),
        Entry(17, 173, 1, slot_times - 1, packets=4, amplitude=55.0, freq_class=1, centered=True),
    ]

    # The short last parts of the first two packets of candidate 4 are
    # demodulated long before the stronger claim queued behind each in the
    # same slot is tested, so a decoder that does not wait for the slot
    # starts early. The first of these slots follows another slot of slot
    # time 5, whose claim is tested just ahead of it. The second opens slot
    # time 9 as slot 30, after slot 29 ends a slot time of four claims, so
    # that the claim of slot 29 reaches the lane sequencer through its copy of
    # a queued entry rather than straight from the push. A waiting packet's
    # number that loses a set bit, or a last combined number that gains one
    # or comes from the claim after it, then also starts the decoder early.
    # The flags that the decoder clears after these packets would also show
    # on the third and fourth, which have the same parities.
    changing = np.all(TABLE[:, 0:8] != TABLE[:, 1:9], axis=1)
    for entry in entries:
        entry.allowed = changing
    plan = Plan(entries, [(5, [(0, 1), (1, 0)]), (9, [(0, 1), (1, 0)])])
    for _ in range(100):
        for entry, seed in zip(entries, plan.solve(rng)):
            entry.seed = seed
        order = push_order(entries, slot_times)
        numbers = slot_sequences(order)
        if numbers[find_claim(order, 0, 5, 1)] in (16, 17) and numbers[find_claim(order, 0, 9, 1)] == 30:
            break
    else:
        raise RuntimeError("case light: no channel plan places the collisions of slot times 5 and 9")
    case = Case("light", "Two candidates, four packets each, for the reset and backpressure runs. "
                "Candidate 17 wins the two collisions, in slot times 5 and 9, against the last parts of "
                "the first two packets of candidate 4, whose fragment 3 is erased in both.",
                slot_times, entries, seed=2)
    case.sequence_checks = [(0, 0, [16, 17]), (0, 1, [30])]
    return case


def case_offsets():
    rng = np.random.default_rng(13)
    slot_times = 10
    offsets = [100, 101, 102, 103, 0, 128, 130]
    entries = [Entry(2 * i + 1, offset, 1, slot_times - 1, packets=2) for i, offset in enumerate(offsets)]
    entries[-1].allowed = lower_next(1, 3)
    plan = Plan(entries, [])
    for entry, seed in zip(entries, plan.solve(rng)):
        entry.seed = seed
    return Case("offsets", "Part boundaries at every byte position, offset 0 and offset 128, and offset "
                "130 with the next fragment on a lower channel at a boundary.", slot_times, entries, seed=3)


def case_back_to_back():
    rng = np.random.default_rng(14)
    slot_times = 14
    entries = [
        Entry(6, 60, 1, slot_times - 1, packets=3, frequency_bins=[3, 12, 6]),
        Entry(25, 36, 1, slot_times - 1, packets=3, frequency_bins=[13, 4, 9]),
    ]
    for entry in entries:
        entry.allowed = lower_next(3, 7)
    plan = Plan(entries, [])
    for entry, seed in zip(entries, plan.solve(rng)):
        entry.seed = seed
    return Case("back_to_back", "Three packets back to back on two candidates, with each next packet's "
                "fragment 0 on a lower channel than fragment 3 and a new frequency bin per packet.",
                slot_times, entries, seed=4)


def case_rewrite():
    rng = np.random.default_rng(15)
    slot_times = 11
    rewrite_slot = 6
    old = Entry(20, 150, 1, rewrite_slot - 1, expect=[], silent_from=rewrite_slot - 1, allowed=lower_next(3))
    new = Entry(20, 0, rewrite_slot + 1, slot_times - 1, packets=1)
    loaders = [Entry(c, 0, 1, slot_times - 1, packets=2) for c in (2, 9, 13, 16, 27)]
    loaders += [Entry(c, 44 + 40 * i, 1, slot_times - 1, packets=2) for i, c in enumerate((5, 30))]
    entries = [old, new] + loaders
    neighbour = next(e for e, entry in enumerate(entries) if entry.candidate == 13)

    # The old claims of slot time 5 are part 0 of fragment 4 and, behind it,
    # part 1 of fragment 3, which ends the old packet. The second one sits in
    # queue entry 51, where no other case leaves a stale claim, with another
    # claim between the two, so that its stale mark is made in the entry and
    # reaches the lane sequencer only through the copy at the test pointer.
    # It shares its slot with candidate 13, and had it been tested it would
    # erase a fragment of one of the two. The old burst is silent from slot
    # time 5 on, so candidate 13 decodes there.
    plan = Plan(entries, [(rewrite_slot - 1, [(0, 1), (neighbour, 0)])])
    for _ in range(100):
        for entry, seed in zip(entries, plan.solve(rng)):
            entry.seed = seed
        order = push_order(entries, slot_times)
        first = next(n for n, claim in enumerate(order) if claim[0] == rewrite_slot - 1)
        tested = find_claim(order, 0, rewrite_slot - 1, 0)
        queued = find_claim(order, 0, rewrite_slot - 1, 1)
        if queued % QUEUE_DEPTH == 51 and tested > first and queued - tested >= 2:
            break
    else:
        raise RuntimeError("case rewrite: no channel plan puts the queued old claim in entry 51")

    # The rewrite is timed for a real-rate bench, so that the first old claim
    # of slot time 5 is under test and the second one is still queued.
    position = tested - first
    index = int((TEST_CYCLES * position + TEST_CYCLES // 2) / REAL_RATE_CYCLES) + CHANNELS
    new.write_at = rewrite_slot * SLOT_TIME_SAMPLES + max(index, 80)
    old.write_at = 100
    return Case("rewrite", "Candidate 20 is rewritten in slot time 6 for a new burst while two claims of "
                "its old burst are queued, one of them under test at the real sample rate and the other "
                "in a slot that candidate 13 also claims.", slot_times, entries,
                unchecked=("CLAIMS_STALE", "TESTS_DONE"), seed=5)


def case_collisions():
    rng = np.random.default_rng(16)
    slot_times = 10
    strong = 55.0
    medium = 12.0
    names = ["S1", "M1", "M2", "M3", "A", "M4", "M5", "M6", "M7", "M8", "M9", "M10", "S2", "F"]
    entries = []
    stop = 6 * SLOT_TIME_SAMPLES + 1500
    for c, name in enumerate(names):
        entry = Entry(c, 0, 1, 5, window=(1, 4), stop=stop + 8 * c, amplitude=medium, freq_class=0)
        if name.startswith("S"):
            entry.amplitude = strong
            entry.freq_class = 1
            entry.centered = True
        entries.append(entry)
    index = {name: c for c, name in enumerate(names)}

    # candidate 14 sends packets P and Q, candidate 15 collides with Q
    two = Entry(14, 72, 1, slot_times - 1, packets=2, amplitude=25.0, allowed=lower_next(3))
    late = Entry(15, 0, 4, slot_times - 1, packets=1, amplitude=strong, freq_class=1, centered=True)
    late.write_at = 3 * SLOT_TIME_SAMPLES + 2000
    entries += [two, late]
    index["P"] = 14
    index["D"] = 15

    entries[index["F"]].crc_fault = [0]
    design = [
        ("S1", [("sent", 0)], "wins in slot times 1 and 3"),
        ("M1", [("sent", 1)], "loses in slot time 1"),
        ("M2", [("erased", 5)], "ties in slot time 1, loses in slot time 3"),
        ("M3", [("erased", 5)], "ties in slot times 1 and 3"),
        ("M4", [("sent", 2)], "loses in slot time 2"),
        ("A", [("erased", 10)], "loses in slot time 2, queued ahead of S2 in slot time 4"),
        ("M5", [("erased", 6)], "ties in slot time 2, loses in slot time 3"),
        ("M6", [("erased", 6)], "ties in slot times 2 and 3"),
        ("M7", [("sent", 2)], "ties in slot time 2"),
        ("M8", [("sent", 4)], "loses in slot time 3"),
        ("M9", [("sent", 4)], "ties in slot time 3"),
        ("M10", [("sent", 4)], "ties in slot time 3"),
        ("S2", [("sent", 0)], "wins in slot times 2 and 4"),
        ("F", [("crc", 0)], "none, payload bit flipped after the CRC"),
        ("P", [("sent", 0), ("sent", 1)], "second packet loses fragment 0 in slot time 5"),
        ("D", [("sent", 0)], "written in slot time 3, wins in slot time 5"),
    ]
    roles = []
    for name, outcome, role in design:
        entries[index[name]].expect = outcome
        roles.append((index[name], name, role))

    def group(slot_time, *members):
        return (slot_time, [(index[name], 0) for name in members])

    groups = [
        group(1, "S1", "M1"),
        group(1, "M2", "M3"),
        group(2, "A", "M4", "S2"),
        group(2, "M5", "M6", "M7"),
        group(3, "S1", "M2", "M5", "M8"),
        group(3, "M3", "M6", "M9", "M10"),
        group(4, "A", "S2"),
        (5, [(index["P"], 0), (index["D"], 0)]),
    ]
    plan = Plan(entries, groups)
    for entry, seed in zip(entries, plan.solve(rng)):
        entry.seed = seed
    case = Case("collisions", "Collision groups of two, three and four claimants resolved both ways, "
                "rebuilds, drops, a CRC fault, the last-slot order case and a waiting packet whose "
                "successor collides.", slot_times, entries, clean=False,
                unchecked=("CLAIMS_STALE", "TESTS_DONE"), seed=6, roles=roles)

    # The decoder compares slot sequence numbers modulo 256, so the order
    # case must also hold with a high bit of the number set.
    case.sequence_checks = [(index["A"], 0, range(32, 64))]
    return case


def case_workload():
    rng = np.random.default_rng(2029)
    slot_times = 6
    special = {3: 128, 11: 10}

    # Strong candidates sit at offset 0, where a part holds all 17 pilots.
    # Against a strong interferer a test of fewer pilots reaches nearly the
    # strength of the burst itself, so shorter parts rarely win by margin.
    choices = np.array([c for c in range(32) if c not in special])
    strong = {int(c) for c in rng.choice(choices, 8, replace=False)}
    entries = []
    for c in range(32):
        if c in strong:
            entry = Entry(c, 0, 1, slot_times - 1, amplitude=float(rng.uniform(36, 48)),
                          seed=int(rng.integers(1, 1 << 16)), freq_class=1, centered=True)
        else:
            entry = Entry(c, int(rng.integers(1, 256)), 1, slot_times - 1, amplitude=float(rng.uniform(3, 9)),
                          seed=int(rng.integers(1, 1 << 16)))
        entries.append(entry)
    for c, offset in special.items():
        entries[c].offset = offset
    return Case("workload", "Full load: 32 candidates on every channel, eight strong ones at offset 0 "
                "that win most of their collisions by margin, the others weak at random offsets, "
                "among them offsets 128 and 10.", slot_times, entries, noise=2.0, clean=False, seed=7)


def case_late_offsets():
    rng = np.random.default_rng(17)
    slot_times = 7

    # Offsets of 224 and above leave part 0 of fragment 0 one or two pilots.
    # Candidate 9 is the burst at the centre hypothesis with a fixed seed, and
    # the others sit at other hypotheses of the grid. Fragment 1 of candidate
    # 7 hops to a lower channel than fragment 0, so its part 0 of 16 symbols
    # is also tested ahead of fragment 0's part 1.
    late = [(1, 224, 3, 0), (3, 231, 12, 1), (5, 239, 1, 3), (9, 241, 8, 2),
            (11, 245, 14, 2), (13, 250, 8, 1), (15, 255, 12, 2), (7, 240, 14, 1)]
    entries = []
    for candidate, offset, frequency_bin, rate_bin in late:
        entry = Entry(candidate, offset, 1, 5, amplitude=45.0, frequency_bins=[frequency_bin],
                      rate_bins=[rate_bin])
        if candidate == 7:
            entry.allowed = TABLE[:, 1] < TABLE[:, 0]
        if candidate == 9:
            entry.allowed = np.zeros(1 << 16, dtype=bool)
            entry.allowed[0xCC42] = True
        entries.append(entry)

    # Candidate 19 moves from bin 12 to bin 3 for its second packet, so the
    # first packet's best is wrong for the second. Part 1 of the second
    # fragment 0 must restart the best, and it is the candidate's last scored
    # test because fragment 5 hops lower and its part 0 is held. The others
    # are planned up to slot time 5 only, since ten candidates with two
    # claims each find no plan for slot time 6.
    restart = Entry(19, 246, 1, slot_times - 1, amplitude=45.0, frequency_bins=[12, 3], rate_bins=[1])
    restart.allowed = TABLE[:, 5] < TABLE[:, 4]
    entries.append(restart)

    # Candidate 17 is stopped early in slot time 3, while part 1 of its
    # fragment 0, which carries the deferred part 0, is still queued.
    entries.append(Entry(17, 250, 1, 3, expect=[], silent_from=3, stop=3 * SLOT_TIME_SAMPLES + 80,
                         amplitude=45.0, frequency_bins=[10], rate_bins=[2]))
    plan = Plan(entries, [])
    for entry, seed in zip(entries, plan.solve(rng)):
        entry.seed = seed
    return Case("late_offsets", "Clean bursts at offsets 224 to 255, where part 0 of fragment 0 holds "
                "one or two pilots, each at its own hypothesis, among them candidate 9 at offset 241 with "
                "seed 0xCC42 at the centre hypothesis, candidate 7 at offset 240 with fragment 1 on "
                "the lower channel, candidate 19 at offset 246, whose second packet moves from bin 12 to "
                "bin 3, and candidate 17 at offset 250, stopped in its first packet.",
                slot_times, entries, noise=0.0, unchecked=("CLAIMS_STALE", "TESTS_DONE"), seed=8,
                transmitted=True)


def case_demod_order():
    slot_times = 14

    # Fragments 3, 4 and 5 of seed 0x01F7 hop to channels 7, 4 and 11, so
    # part 0 of packet 1's fragment 0 is queued ahead of part 1 of packet 0's
    # fragment 3, and part 1 of fragment 0 two entries behind it. The
    # boundary symbol is 66, inside a byte.
    entry = Entry(3, 190, 1, slot_times - 2, seed=0x01F7, packets=3)
    return Case("demod_order", "One candidate at offset 190 with seed 0x01F7, three packets, for a long "
                "pkt_ready stall while the next packet's parts wait for the fragment store.",
                slot_times, [entry], seed=9)


def case_sample_reset():
    rng = np.random.default_rng(18)
    slot_times = 14

    # The last part of every packet lies on a channel from 8 to 14, whose
    # slot closes before channel 15 ends the slot time.
    entry = Entry(12, 150, 1, slot_times - 2, packets=3)
    entry.allowed = np.ones(1 << 16, dtype=bool)
    for fragment in (3, 7, 11):
        entry.allowed &= (TABLE[:, fragment] >= 8) & (TABLE[:, fragment] <= 14)
    plan = Plan([entry], [])
    entry.seed = plan.solve(rng)[0]
    return Case("sample_reset", "One candidate at offset 150, three packets, the last part of each on a "
                "channel from 8 to 14, for sample resets in mid-traffic.", slot_times, [entry], seed=10)


# ============================================================================
# Main
# ============================================================================


def main():
    cases = [
        case_workload(),
        case_idle(),
        case_offsets(),
        case_collisions(),
        case_back_to_back(),
        case_rewrite(),
        case_light(),
        case_late_offsets(),
        case_demod_order(),
        case_sample_reset(),
    ]
    summary = []
    for case in cases:
        sample_i, sample_q, writes, receiver = generate(case)
        sizes = write_case(case, sample_i, sample_q, writes, receiver)
        summary.append((case, sizes))
        print(case.name, case.slot_times, sizes["samples"], sizes["packets"],
              " ".join(f"{name}={value}" for name, value in zip(COUNT_NAMES, receiver.counts.values())))
    write_readme(summary)


def table(header, rows):
    columns = list(zip(header, *rows))
    widths = [max(len(str(cell)) for cell in column) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


OUTCOMES = {"sent": "sent", "erased": "dropped", "crc": "dropped, CRC failure"}


def outcome_text(outcomes):
    texts = []
    for outcome, erased in outcomes:
        text = OUTCOMES[outcome]
        if erased:
            text += " (erased " + ", ".join(str(f) for f in range(4) if erased >> f & 1) + ")"
        texts.append(text)
    return "; ".join(texts)


def write_readme(summary):
    case_rows = []
    count_rows = []
    status_rows = []
    for case, sizes in summary:
        packets = sizes["packets"]
        case_rows.append((f"``{case.name}``", case.slot_times, sizes["samples"], sizes["writes"], packets))
        counts = ["--" if value == UNCHECKED else value for value in sizes["counts"]]
        count_rows.append([f"``{case.name}``"] + counts)
        timed = ", ".join(str(c) for c in sizes["timed"]) if sizes["timed"] else "none"
        status_rows.append((f"``{case.name}``", sizes["active"], timed))
    short = ["SENT", "ERASED", "CRC", "REBUILT", "STALE", "QUEUED", "COLLIDED", "TESTS"]

    collisions = next(case for case, _ in summary if case.name == "collisions")
    role_rows = []
    for candidate, name, role in sorted(collisions.roles):
        role_rows.append((candidate, name, outcome_text(collisions.entries[candidate].expect), role))

    purposes = []
    for case, _ in summary:
        text = case.purpose
        if 0 < len({entry.candidate for entry in case.entries}) <= 8:
            offsets = {}
            for entry in case.entries:
                offsets.setdefault(entry.candidate, []).append(str(entry.offset))
            listed = ", ".join(f"{c} ({', then '.join(values)})" for c, values in sorted(offsets.items()))
            text += f" Candidates (offset): {listed}."
        purposes.append(f"``{case.name}``\n" + textwrap.fill(text, 78, initial_indent="    ",
                                                             subsequent_indent="    "))
    purposes = "\n\n".join(purposes)

    text = f"""===============
bdet test cases
===============

1 Cases
=======

Each folder holds one case of the testbench: the sample stream, the register
writes, and the packets and counts that the reference model expects. The
files are generated by model/make_cases.py from model/bdet_model.py and are
not edited by hand. They are rebuilt with ``python3 model/make_cases.py`` from
the root of the checkout. Every random choice has a fixed seed, so an
unchanged model gives identical files.

The cases and their sizes are listed in the following table. A slot time is
4,096 samples, one slot of 256 samples on each of the 16 channels. Writes are
counted in register writes, five for each candidate command.

{table(["Case", "Slot times", "Samples", "Writes", "Packets"], case_rows)}

The cases are used as follows.

{purposes}

2 Files
=======

Every file is read with $readmemh. Its first word is the number of records
that follow, and values are hexadecimal without a prefix. The files are listed
in the following table.

{table(["File", "Word", "Records"], [
        ("samples.hex", "21 bits", "{slot_start, chan[3:0], i[7:0], q[7:0]} in send order"),
        ("writes.hex", "32 bits", "sample index, AXI byte address, data"),
        ("expect.hex", "64 bits", "25 words a packet, header first"),
        ("expect_slots.hex", "32 bits", "slot time of fragment 0, slot time of the last part"),
        ("counts.hex", "32 bits", "eight counter values"),
        ("status.hex", "32 bits", "CAND_STATUS of candidates 0 to 31"),
        ("status_mask.hex", "32 bits", "bits of each status.hex word that are compared"),
    ])}

A write is made before the sample with its index is sent. Every write lies at
least 64 samples away from a slot-time boundary, because a candidate write
takes effect at the end of the slot time in which it reaches the core. Slot
times are counted from 0 at the first sample of the case.

Packets are listed in the order in which the model finishes them. Only the
order of one candidate's packets is fixed, so the testbench compares the
packets of each candidate (header bits 4:0) in order. The expected packets do
not depend on the sample rate.

3 Counts
========

The counter values at the end of each case are listed in the following table,
in the order of counts.hex (PACKETS_SENT, PACKETS_ERASED, PACKETS_CRC_FAILED,
PACKETS_REBUILT, CLAIMS_STALE, CLAIMS_QUEUED, SLOTS_COLLIDED, TESTS_DONE). A
dash marks a count that depends on cycle timing. It is written as FFFFFFFF and
is not checked.

{table(["Case"] + short, count_rows)}

4 Candidate status
==================

status.hex holds CAND_STATUS of every candidate as the model leaves it once
the last sample is processed and every claim is tested, combined,
demodulated and decoded. A candidate that was never written or has been
stopped reads 0 in its active, fragment and parity fields. The best sum and
hypothesis stay as the last combined test left them.

A claim that a candidate write makes stale may already be under test in the
design, and its sums then still update the running best. The best sum and
hypothesis of a candidate with a stale claim after its last fragment 0 test
therefore depend on cycle timing. Their mask word is FFC00000, and every
other mask word is FFFFFFFF. The active candidates at the end of each case,
and those whose best fields are masked, are listed in the following table.

{table(["Case", "Active", "Best fields masked"], status_rows)}

5 Collision case
================

Every candidate of ``collisions`` but 14 and 15 sends one packet at offset 0
from slot time 1 and is stopped in slot time 6. Strong candidates (S) are
sent at amplitude 55 and medium ones (M) at 12, with frequency centers half a
pilot alias apart, so a medium test never picks up a strong burst. Within
every group the claims are queued in candidate order. Candidate 14 sends two
packets at offset 72, and the collided fragment 0 of its second packet lies
on a lower channel than the last part of its first packet. The designed
outcome of each candidate is listed in the following table.

{table(["Candidate", "Name", "Outcome", "Collisions"], role_rows)}

6 Readings of the specification
===============================

The model makes the following choices where the specification leaves room.

- A candidate write stops the old burst at once. The old burst pushes no
  further claim, and the new burst claims from the next slot time.
- A candidate write marks stale every claim of that candidate pushed before
  it, since the model processes the claims of a slot time only in the next
  slot time. That is why stale and test counts are not checked in
  ``rewrite`` and ``collisions``.
- Combining follows queue order. When a packet's fragment 0 lies on a lower
  channel than the previous packet's fragment 3, its test restarts the sums
  before the previous packet's last part is combined, so that part's
  hypothesis, and the header, come from the new packet's sums. ``offsets``
  and ``back_to_back`` contain this order.
- The received CRC bit i is fragment 2 bit 494 + i, with bit 0 the least
  significant bit of the CRC register.
- ``late_offsets`` is clean, so every packet must come out as sent. Where the
  model does not decode a burst of it as sent, its packets are written from
  the transmitted fragments, with the hypothesis of the model's last part in
  the header, and the best fields of its candidate are masked. make_cases.py
  prints each burst that it writes this way.
- The second packets of ``late_offsets`` start in slot time 5 and never
  complete. The channel plan covers slot time 6 for candidate 19 alone, so
  some slots of that slot time collide. The collisions show in SLOTS_COLLIDED
  but erase only fragments that are never decoded.
"""
    with open(os.path.join(CASES_DIR, "README.rst"), "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()

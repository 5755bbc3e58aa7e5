# ============================================================================
# bdet_model.py
# Bit-accurate reference model of bdet
# ============================================================================

import math
from dataclasses import dataclass, field

import numpy as np

# ============================================================================
# Constants
# ============================================================================

CHANNELS = 16
SLOT_SAMPLES = 256
SLOT_TIME_SAMPLES = CHANNELS * SLOT_SAMPLES
CANDIDATES = 32
HYPOTHESES = 64
LANES = 8
FRAGMENT_BITS = 512
FRAGMENT_WORDS = 8
PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
FREQUENCY_STEP = 1 << 15
RATE_STEP = 64
SUM_LIMIT = 65535
MARGIN_RESET = 64
SHORT_OFFSET = 224
SINGLE_OFFSET = 240

PILOT_I = 0x16A3C
PILOT_Q = 0x0D59B
PILOT_SYMBOLS = [16 * j for j in range(16)] + [255]

CRC_POLYNOMIAL = 0x1021
CRC_FIRST_BIT = 494

# register byte addresses
ADDRESS_MARGIN = 0x004
ADDRESS_SEED = 0x010
ADDRESS_OFFSET = 0x014
ADDRESS_FREQ = 0x018
ADDRESS_RATE = 0x01C
ADDRESS_COMMAND = 0x020

# CAND_STATUS fields
STATUS_HYPOTHESIS = 16
STATUS_ACTIVE = 22
STATUS_FRAGMENT = 23
STATUS_PARITY = 25
STATUS_TIMED_MASK = 0xFFC00000  # best sum and hypothesis left out

COUNT_NAMES = [
    "PACKETS_SENT",
    "PACKETS_ERASED",
    "PACKETS_CRC_FAILED",
    "PACKETS_REBUILT",
    "CLAIMS_STALE",
    "CLAIMS_QUEUED",
    "SLOTS_COLLIDED",
    "TESTS_DONE",
]


def round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


COS = np.array([round_away(127 * math.cos(2 * math.pi * n / 64)) for n in range(64)], dtype=np.int64)
SIN = np.array([round_away(127 * math.sin(2 * math.pi * n / 64)) for n in range(64)], dtype=np.int64)

PILOT_SIGN_I = np.array([1 - 2 * ((PILOT_I >> j) & 1) for j in range(17)], dtype=np.int64)
PILOT_SIGN_Q = np.array([1 - 2 * ((PILOT_Q >> j) & 1) for j in range(17)], dtype=np.int64)

# ============================================================================
# Hop sequence
# ============================================================================


def lfsr_step(state):
    feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) & 0xFFFF) | feedback


def fragment_states(seed, count):
    states = []
    state = seed
    for _ in range(count):
        states.append(state)
        for _ in range(4):
            state = lfsr_step(state)
    return states


def fragment_channels(seed, count):
    return [state & 0xF for state in fragment_states(seed, count)]


def channel_table(count):
    """Channels of fragments 0 to count - 1 for every seed, one row a seed."""
    state = np.arange(1 << 16, dtype=np.int64)
    table = np.zeros((1 << 16, count), dtype=np.int64)
    for fragment in range(count):
        table[:, fragment] = state & 0xF
        for _ in range(4):
            feedback = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
            state = ((state << 1) & 0xFFFF) | feedback
    return table


# ============================================================================
# Fragment bits and CRC
# ============================================================================


def crc16(bits):
    crc = 0xFFFF
    for bit in bits:
        top = (crc >> 15) & 1
        crc = (crc << 1) & 0xFFFF
        if top ^ int(bit):
            crc ^= CRC_POLYNOMIAL
    return crc


def packet_crc_bits(fragments):
    return np.concatenate([fragments[0], fragments[1], fragments[2][:CRC_FIRST_BIT]])


def received_crc(fragment2):
    value = 0
    for i in range(16):
        value |= int(fragment2[CRC_FIRST_BIT + i]) << i
    return value


def set_pilots(bits):
    for j, symbol in enumerate(PILOT_SYMBOLS):
        bits[2 * symbol] = (PILOT_I >> j) & 1
        bits[2 * symbol + 1] = (PILOT_Q >> j) & 1


def bits_to_words(bits):
    words = []
    for w in range(FRAGMENT_WORDS):
        value = 0
        for b in range(64):
            value |= int(bits[64 * w + b]) << b
        words.append(value)
    return words


def make_packet(rng, crc_fault=False):
    """Four fragments of 512 bits: three data fragments and their parity."""
    fragments = rng.integers(0, 2, size=(4, FRAGMENT_BITS), dtype=np.uint8)
    for f in range(3):
        set_pilots(fragments[f])
    crc = crc16(packet_crc_bits(fragments))
    for i in range(16):
        fragments[2][CRC_FIRST_BIT + i] = (crc >> i) & 1

    # One data bit is flipped after the CRC is formed, so the parity still
    # matches and only the CRC check can catch it.
    if crc_fault:
        fragments[1][2 * 100] ^= 1

    fragments[3] = fragments[0] ^ fragments[1] ^ fragments[2]
    return fragments


# ============================================================================
# Transmitter
# ============================================================================


@dataclass
class Burst:
    candidate: int
    seed: int
    offset: int
    freq_center: int
    rate_center: int
    start: int
    amplitude: float
    packets: list
    frequency: list
    rate: list
    last_fragment: int = None

    def fragment_count(self):
        if self.last_fragment is not None:
            return self.last_fragment + 1
        return 4 * len(self.packets)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def add_burst(signal, burst, rng):
    """Add a burst's fragments to signal[channel, slot time * 256 + sample]."""
    length = signal.shape[1]
    channels = fragment_channels(burst.seed, burst.fragment_count())
    k = np.arange(SLOT_SAMPLES, dtype=np.int64)
    for n, channel in enumerate(channels):
        packet = n // 4
        bits = burst.packets[packet][n % 4]
        symbols = (1 - 2 * bits[0::2].astype(np.int64)) + 1j * (1 - 2 * bits[1::2].astype(np.int64))
        start_phase = int(rng.integers(0, 1 << PHASE_BITS))
        phase = start_phase + burst.frequency[packet] * k + burst.rate[packet] * k * (k - 1) // 2
        rotation = np.exp(2j * np.pi * (phase % (1 << PHASE_BITS)) / (1 << PHASE_BITS))
        first = (burst.start + n) * SLOT_SAMPLES + burst.offset
        span = min(SLOT_SAMPLES, length - first)
        if span <= 0:
            continue
        signal[channel, first:first + span] += (burst.amplitude * symbols * rotation)[:span]


def quantize(signal, noise, rng):
    shape = signal.shape
    real = signal.real + rng.normal(0.0, noise, shape)
    imag = signal.imag + rng.normal(0.0, noise, shape)
    sample_i = np.clip(np.rint(real), -128, 127).astype(np.int64)
    sample_q = np.clip(np.rint(imag), -128, 127).astype(np.int64)
    return sample_i, sample_q


def sample_stream(sample_i, sample_q):
    """Sample words {slot_start, chan, i, q} in send order."""
    slot_times = sample_i.shape[1] // SLOT_SAMPLES
    index = np.arange(sample_i.shape[1])
    start = (index % SLOT_SAMPLES == 0).astype(np.int64)
    words = np.zeros((sample_i.shape[1], CHANNELS), dtype=np.int64)
    for channel in range(CHANNELS):
        words[:, channel] = ((start << 20) | (channel << 16)
                             | ((sample_i[channel] & 0xFF) << 8) | (sample_q[channel] & 0xFF))
    assert words.shape[0] == slot_times * SLOT_SAMPLES
    return words.reshape(-1)


def candidate_writes(sample_index, candidate, seed, offset, freq_center, rate_center, enable=True):
    values = [
        (ADDRESS_SEED, seed & 0xFFFF),
        (ADDRESS_OFFSET, offset & 0xFF),
        (ADDRESS_FREQ, freq_center & 0xFFFFFF),
        (ADDRESS_RATE, rate_center & 0xFFFF),
        (ADDRESS_COMMAND, (candidate & 0x1F) | (int(enable) << 8)),
    ]
    return [(sample_index + i, address, data) for i, (address, data) in enumerate(values)]


def phase_reference_pilots(places, symbols):
    """Pilots a and b around each symbol, as indices into the part's pilots."""
    following = np.searchsorted(places, symbols, side="right")
    before = np.maximum(following - 1, 0)
    after = np.minimum(following, len(places) - 1)
    return before, after


# ============================================================================
# Receiver state
# ============================================================================


@dataclass
class Claim:
    candidate: int
    fragment: int
    parity: int
    channel: int
    slot_time: int
    part: int
    sequence: int
    packet_start: int
    slot_sequence: int = 0
    collided: bool = False
    last: bool = False
    stale: bool = False
    hypothesis: int = 0
    strength: int = 0
    tested: bool = False
    deferred: bool = False


@dataclass
class Candidate:
    enable: bool = False
    armed: bool = False
    active: bool = False
    offset: int = 0
    seed: int = 0
    freq_center: int = 0
    rate_center: int = 0
    state: int = 0
    channel: int = 0
    previous_channel: int = 0
    has_part1: bool = False
    sequence: int = 0
    start: int = 0
    sums: np.ndarray = field(default_factory=lambda: np.zeros(HYPOTHESES, dtype=np.int64))
    best_hypothesis: int = 0
    best_sum: int = 0
    best_timed: bool = False
    best_own: bool = False
    held: bool = False
    flags: list = field(default_factory=lambda: [[False] * 4 for _ in range(2)])
    owner: int = 0
    store: np.ndarray = field(default_factory=lambda: np.zeros((4, FRAGMENT_BITS), dtype=np.uint8))
    saved: np.ndarray = field(default_factory=lambda: np.zeros((2, 8), dtype=np.uint8))
    waiting: list = field(default_factory=list)
    deferred: list = field(default_factory=lambda: [None, None])


@dataclass
class Packet:
    candidate: int
    parity: int
    erased: int
    hypothesis: int
    words: list
    first_slot: int
    last_slot: int


# ============================================================================
# Receiver
# ============================================================================


class Receiver:

    def __init__(self, sample_i, sample_q, writes, margin=MARGIN_RESET):
        self.sample_i = np.asarray(sample_i, dtype=np.int64)
        self.sample_q = np.asarray(sample_q, dtype=np.int64)
        self.slot_times = self.sample_i.shape[1] // SLOT_SAMPLES
        self.writes = sorted(writes, key=lambda write: write[0])
        self.margin = margin
        self.candidates = [Candidate() for _ in range(CANDIDATES)]
        self.staged = {ADDRESS_SEED: 0, ADDRESS_OFFSET: 0, ADDRESS_FREQ: 0, ADDRESS_RATE: 0}
        self.queue = []
        self.packets = []
        self.decoded = []
        self.last_sequence = {}
        self.slot_sequence = 0
        self.counts = dict.fromkeys(COUNT_NAMES, 0)

    # ------------------------------------------------------------------------
    # Register writes
    # ------------------------------------------------------------------------

    def write(self, address, data):
        if address == ADDRESS_MARGIN:
            self.margin = data & 0xFFFF
        elif address in self.staged:
            self.staged[address] = data
        elif address == ADDRESS_COMMAND:
            self.command(data & 0x1F, bool((data >> 8) & 1))

    def command(self, index, enable):
        for claim in self.queue:
            if claim.candidate == index:
                claim.stale = True

        # The write stops the old burst at once and arms the new one, which
        # starts claiming in the next slot time.
        candidate = self.candidates[index]
        candidate.enable = enable
        candidate.armed = enable
        candidate.active = False
        candidate.has_part1 = False
        candidate.seed = self.staged[ADDRESS_SEED] & 0xFFFF
        candidate.offset = self.staged[ADDRESS_OFFSET] & 0xFF
        candidate.freq_center = signed(self.staged[ADDRESS_FREQ], 24)
        candidate.rate_center = signed(self.staged[ADDRESS_RATE], 16)
        candidate.flags = [[False] * 4 for _ in range(2)]
        candidate.owner = 0
        candidate.waiting = []
        candidate.deferred = [None, None]
        candidate.best_own = False
        candidate.held = False

    # ------------------------------------------------------------------------
    # Slot close and claim match
    # ------------------------------------------------------------------------

    def claim_match(self, slot_time):
        for channel in range(CHANNELS):
            claims = []
            for index, candidate in enumerate(self.candidates):
                if not candidate.active:
                    continue
                if candidate.has_part1 and candidate.previous_channel == channel:
                    claims.append(self.make_claim(index, candidate.sequence - 1, channel, slot_time, 1))
                if candidate.channel == channel:
                    claims.append(self.make_claim(index, candidate.sequence, channel, slot_time, 0))
            if not claims:
                continue

            # slots with claims are numbered from 1 after reset, in 8 bits
            self.slot_sequence = (self.slot_sequence + 1) & 0xFF
            collided = len({claim.candidate for claim in claims}) > 1
            for claim in claims:
                claim.collided = collided
                claim.slot_sequence = self.slot_sequence
            claims[-1].last = True
            self.counts["CLAIMS_QUEUED"] += len(claims)
            self.counts["SLOTS_COLLIDED"] += int(collided)
            self.queue.extend(claims)

    def make_claim(self, index, sequence, channel, slot_time, part):
        candidate = self.candidates[index]
        return Claim(
            candidate=index,
            fragment=sequence % 4,
            parity=(sequence // 4) % 2,
            channel=channel,
            slot_time=slot_time,
            part=part,
            sequence=sequence,
            packet_start=candidate.start + 4 * (sequence // 4),
            deferred=self.deferred_fragment(candidate, sequence),
        )

    def deferred_fragment(self, candidate, sequence):
        """Fragments of the first packet after a write at o >= 224 whose part 0
        is tested before part 1 of fragment 0: fragment 0, and fragment 1 when
        its channel is lower than fragment 0's."""
        if candidate.offset < SHORT_OFFSET or sequence > 1:
            return False
        if sequence == 0:
            return True
        first, second = fragment_channels(candidate.seed, 2)
        return second < first

    def end_slot_time(self):
        for candidate in self.candidates:
            if candidate.armed:
                candidate.armed = False
                candidate.active = True
                candidate.state = candidate.seed
                candidate.channel = candidate.seed & 0xF
                candidate.has_part1 = False
                candidate.sequence = 0
            elif candidate.active:
                candidate.previous_channel = candidate.channel
                for _ in range(4):
                    candidate.state = lfsr_step(candidate.state)
                candidate.channel = candidate.state & 0xF
                candidate.sequence += 1
                candidate.has_part1 = candidate.offset != 0

    # ------------------------------------------------------------------------
    # Fragment test
    # ------------------------------------------------------------------------

    def part_symbols(self, offset, part):
        if part == 0:
            return np.arange(0, SLOT_SAMPLES - offset, dtype=np.int64), offset
        return np.arange(SLOT_SAMPLES - offset, SLOT_SAMPLES, dtype=np.int64), offset - SLOT_SAMPLES

    def derotate(self, claim, hypotheses):
        """Derotated symbols y[h, k] of the claimed part for each hypothesis."""
        candidate = self.candidates[claim.candidate]
        symbols, shift = self.part_symbols(candidate.offset, claim.part)
        position = claim.slot_time * SLOT_SAMPLES + symbols + shift
        x_i = self.sample_i[claim.channel, position]
        x_q = self.sample_q[claim.channel, position]

        hypotheses = np.asarray(hypotheses, dtype=np.int64)
        freq = candidate.freq_center + ((hypotheses & 0xF) - 8) * FREQUENCY_STEP
        rate = candidate.rate_center + ((hypotheses >> 4) - 2) * RATE_STEP
        k = symbols[None, :]
        phase = (freq[:, None] * k + rate[:, None] * (k * (k - 1) // 2)) & PHASE_MASK
        table = phase >> 18
        cos = COS[table]
        sin = SIN[table]
        y_re = (x_i * cos + x_q * sin) >> 7
        y_im = (x_q * cos - x_i * sin) >> 7
        return symbols, y_re, y_im

    def pilot_terms(self, symbols, y_re, y_im):
        """Symbols of the part's pilots and their terms z[h, pilot]."""
        places = []
        z_re = []
        z_im = []
        for j, symbol in enumerate(PILOT_SYMBOLS):
            where = np.nonzero(symbols == symbol)[0]
            if where.size == 0:
                continue
            column = where[0]
            p_i = PILOT_SIGN_I[j]
            p_q = PILOT_SIGN_Q[j]
            places.append(symbol)
            z_re.append(y_re[:, column] * p_i + y_im[:, column] * p_q)
            z_im.append(y_im[:, column] * p_i - y_re[:, column] * p_q)
        return np.array(places, dtype=np.int64), np.stack(z_re, axis=1), np.stack(z_im, axis=1)

    def correlate(self, symbols, y_re, y_im):
        _, z_re, z_im = self.pilot_terms(symbols, y_re, y_im)
        acc_re = z_re.sum(axis=1)
        acc_im = z_im.sum(axis=1)
        assert np.all(np.abs(acc_re) < (1 << 14)) and np.all(np.abs(acc_im) < (1 << 14))
        return acc_re, acc_im

    def test(self, claim):
        symbols, y_re, y_im = self.derotate(claim, range(HYPOTHESES))
        acc_re, acc_im = self.correlate(symbols, y_re, y_im)
        return (np.abs(acc_re) + np.abs(acc_im)) >> 2

    # ------------------------------------------------------------------------
    # Combiner
    # ------------------------------------------------------------------------

    def combine(self, claim, metrics):
        candidate = self.candidates[claim.candidate]
        restart = claim.fragment == 0 and claim.part == 0
        fragment0_part1 = claim.fragment == 0 and claim.part == 1

        # A part 0 of fewer than three pilots cannot choose a hypothesis, so
        # its packet may score from part 1 of fragment 0, and the held tests
        # before that leave the running best as it is.
        if restart:
            late = (candidate.offset >= SHORT_OFFSET
                    and (candidate.offset >= SINGLE_OFFSET or candidate.best_own))
            reset = not late
            hold = late
            candidate.held = late
        elif fragment0_part1:
            reset = candidate.held
            hold = False
            candidate.held = False
        else:
            reset = False
            hold = candidate.held

        if reset:
            candidate.best_hypothesis = 0
            candidate.best_sum = 0
            candidate.best_timed = False
        passes = -(-HYPOTHESES // LANES)
        for p in range(passes):
            hypotheses = range(p * LANES, min((p + 1) * LANES, HYPOTHESES))
            for h in hypotheses:
                if restart:
                    candidate.sums[h] = metrics[h]
                else:
                    candidate.sums[h] = min(candidate.sums[h] + metrics[h], SUM_LIMIT)
            if hold:
                continue
            winner = max(hypotheses, key=lambda h: (candidate.sums[h], -h))
            if candidate.best_hypothesis in hypotheses:
                candidate.best_sum = int(candidate.sums[candidate.best_hypothesis])
            if candidate.sums[winner] > candidate.best_sum:
                candidate.best_hypothesis = winner
                candidate.best_sum = int(candidate.sums[winner])
        if not hold:
            candidate.best_own = True
        return candidate.best_hypothesis

    def erase(self, claim):
        self.candidates[claim.candidate].flags[claim.parity][claim.fragment] = True

    # ------------------------------------------------------------------------
    # Demodulator
    # ------------------------------------------------------------------------

    def demodulate(self, claim):
        # A deferred part 0 is written just ahead of part 1 of its fragment,
        # at part 1's hypothesis, from the slot before part 1's.
        candidate = self.candidates[claim.candidate]
        place = claim.fragment & 1
        if claim.deferred and claim.part == 0:
            candidate.deferred[place] = claim
            return
        if claim.deferred:
            early = candidate.deferred[place]
            assert early is not None and early.fragment == claim.fragment
            early.hypothesis = claim.hypothesis
            self.demodulate_part(early)
            candidate.deferred[place] = None
        self.demodulate_part(claim)

    def demodulate_part(self, claim):
        candidate = self.candidates[claim.candidate]
        symbols, y_re, y_im = self.derotate(claim, [claim.hypothesis])
        places, z_re, z_im = self.pilot_terms(symbols, y_re, y_im)
        before, after = phase_reference_pilots(places, symbols)
        c_re = z_re[0, before] + z_re[0, after]
        c_im = z_im[0, before] + z_im[0, after]
        u_re = y_re[0] * c_re + y_im[0] * c_im
        u_im = y_im[0] * c_re - y_re[0] * c_im
        bits = np.zeros(FRAGMENT_BITS, dtype=np.uint8)
        bits[2 * symbols] = (u_re < 0).astype(np.uint8)
        bits[2 * symbols + 1] = (u_im < 0).astype(np.uint8)

        # A part writes whole bytes only. The byte shared by both parts is
        # kept from part 0 and merged into part 1's write.
        boundary = SLOT_SAMPLES - candidate.offset
        shared = boundary // 4 if boundary % 4 else None
        low = 8 * (symbols[0] // 4)
        high = 8 * (symbols[-1] // 4 + 1)
        store = candidate.store[claim.fragment]
        saved = candidate.saved[claim.fragment & 1]
        for byte in range(low // 8, high // 8):
            span = slice(8 * byte, 8 * byte + 8)
            if byte == shared and claim.part == 0:
                saved[:] = bits[span]
            elif byte == shared:
                own = 2 * (boundary - 4 * byte)
                store[span] = np.concatenate([saved[:own], bits[span][own:]])
            else:
                store[span] = bits[span]

    def demodulate_ready(self, index):
        candidate = self.candidates[index]
        remaining = []
        for claim in candidate.waiting:
            if claim.parity == candidate.owner:
                self.demodulate(claim)
            else:
                remaining.append(claim)
        candidate.waiting = remaining

    # ------------------------------------------------------------------------
    # Erasure decoder
    # ------------------------------------------------------------------------

    def decode(self, claim):
        candidate = self.candidates[claim.candidate]
        assert claim.parity == candidate.owner
        assert not any(waiting.parity == claim.parity for waiting in candidate.waiting)
        flags = candidate.flags[claim.parity]
        erased = sum(int(flag) << f for f, flag in enumerate(flags))
        fragments = candidate.store.copy()
        lost = [f for f in range(4) if flags[f]]

        if len(lost) >= 2:
            self.counts["PACKETS_ERASED"] += 1
            outcome = "erased"
        else:
            rebuilt = bool(lost) and lost[0] < 3
            if rebuilt:
                others = [f for f in range(4) if f != lost[0]]
                fragments[lost[0]] = fragments[others[0]] ^ fragments[others[1]] ^ fragments[others[2]]
            if crc16(packet_crc_bits(fragments)) != received_crc(fragments[2]):
                self.counts["PACKETS_CRC_FAILED"] += 1
                outcome = "crc"
            else:
                self.counts["PACKETS_SENT"] += 1
                self.counts["PACKETS_REBUILT"] += int(rebuilt)
                outcome = "sent"
                header = claim.candidate | (claim.parity << 5) | (erased << 6) | (claim.hypothesis << 10)
                words = [header]
                for f in range(3):
                    words += bits_to_words(fragments[f])
                self.packets.append(Packet(claim.candidate, claim.parity, erased, claim.hypothesis,
                                           words, claim.packet_start, claim.slot_time))

        self.decoded.append((claim.candidate, claim.packet_start, outcome, erased))
        self.last_sequence[(claim.candidate, claim.packet_start)] = claim.slot_sequence
        candidate.flags[claim.parity] = [False] * 4
        candidate.owner ^= 1
        self.demodulate_ready(claim.candidate)

    # ------------------------------------------------------------------------
    # Claim processing in queue order
    # ------------------------------------------------------------------------

    def process_queue(self):
        group = []
        pending = None
        second = None
        while self.queue:
            claim = self.queue.pop(0)
            group.append(claim)
            candidate = self.candidates[claim.candidate]

            # The design still tests a claim that its lanes reached before the
            # candidate write, so the running best depends on timing until the
            # next packet restarts it.
            if claim.stale:
                self.counts["CLAIMS_STALE"] += 1
                candidate.best_timed = True
            else:
                metrics = self.test(claim)
                claim.hypothesis = self.combine(claim, metrics)
                claim.strength = int(metrics.max())
                claim.tested = True
                self.counts["TESTS_DONE"] += 1

                if claim.collided:
                    if pending is None:
                        pending = claim
                    elif claim.strength > pending.strength:
                        self.erase(pending)
                        second = pending.strength if second is None else max(second, pending.strength)
                        pending = claim
                    else:
                        self.erase(claim)
                        second = claim.strength if second is None else max(second, claim.strength)

                candidate.waiting.append(claim)
                self.demodulate_ready(claim.candidate)

            if not claim.last:
                continue

            if pending is not None and second is not None and pending.strength - second <= self.margin:
                self.erase(pending)

            for member in group:
                if member.stale or not member.tested:
                    continue
                offset = self.candidates[member.candidate].offset
                last_part = 1 if offset else 0
                if member.fragment == 3 and member.part == last_part:
                    self.decode(member)
            group = []
            pending = None
            second = None

    # ------------------------------------------------------------------------
    # Candidate status
    # ------------------------------------------------------------------------

    def status_words(self):
        """CAND_STATUS of every candidate."""
        words = []
        for candidate in self.candidates:
            word = int(candidate.best_sum) | (candidate.best_hypothesis << STATUS_HYPOTHESIS)
            if candidate.active:
                fragment = candidate.sequence % 4
                parity = (candidate.sequence // 4) % 2
                word |= (1 << STATUS_ACTIVE) | (fragment << STATUS_FRAGMENT) | (parity << STATUS_PARITY)
            words.append(word)
        return words

    def status_masks(self):
        """Bits of each CAND_STATUS word that do not depend on cycle timing."""
        return [STATUS_TIMED_MASK if candidate.best_timed else 0xFFFFFFFF for candidate in self.candidates]

    # ------------------------------------------------------------------------
    # Whole case
    # ------------------------------------------------------------------------

    def run(self):
        writes = list(self.writes)
        for slot_time in range(self.slot_times):
            end = (slot_time + 1) * SLOT_TIME_SAMPLES
            while writes and writes[0][0] < end:
                _, address, data = writes.pop(0)
                self.write(address, data)
            self.process_queue()
            self.claim_match(slot_time)
            for candidate in self.candidates:
                if candidate.armed:
                    candidate.start = slot_time + 1
            self.end_slot_time()
        self.process_queue()
        return self


def run_receiver(words, writes, margin=MARGIN_RESET):
    """Run the receiver on sample words in send order."""
    words = np.asarray(words, dtype=np.int64)
    assert words.size % SLOT_TIME_SAMPLES == 0
    channel = (words >> 16) & 0xF
    assert np.array_equal(channel, np.tile(np.arange(CHANNELS), words.size // CHANNELS))
    sample_i = ((words >> 8) & 0xFF).reshape(-1, CHANNELS).T
    sample_q = (words & 0xFF).reshape(-1, CHANNELS).T
    sample_i = np.where(sample_i > 127, sample_i - 256, sample_i)
    sample_q = np.where(sample_q > 127, sample_q - 256, sample_q)
    return Receiver(sample_i, sample_q, writes, margin).run()

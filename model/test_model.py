# ============================================================================
# test_model.py
# Self-check of the bdet reference model
# ============================================================================

import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bdet_model as model

CASES_DIR = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def single_burst(offset, seed=0x2C51, noise=1.5):
    rng = np.random.default_rng(11)
    slot_times = 6
    signal = np.zeros((model.CHANNELS, slot_times * model.SLOT_SAMPLES), dtype=complex)
    packet = model.make_packet(rng)
    freq_center = -1_234_567
    rate_center = 300
    burst = model.Burst(3, seed, offset, freq_center, rate_center, 1, 40.0, [packet],
                        [freq_center + 3 * model.FREQUENCY_STEP], [rate_center])
    model.add_burst(signal, burst, rng)
    sample_i, sample_q = model.quantize(signal, noise, rng)
    writes = model.candidate_writes(300, 3, seed, offset, freq_center, rate_center)
    return packet, model.Receiver(sample_i, sample_q, writes).run()


def idle_receiver():
    silence = np.zeros((model.CHANNELS, model.SLOT_SAMPLES), dtype=np.int64)
    return model.Receiver(silence, silence, [])


def test_clean_burst_decodes():
    for offset in (0, 101, 130):
        packet, receiver = single_burst(offset)
        expected = []
        for f in range(3):
            expected += model.bits_to_words(packet[f])
        assert receiver.counts["PACKETS_SENT"] == 1
        assert receiver.packets[0].erased == 0
        assert receiver.packets[0].words[1:] == expected


def two_packets(offset, seed, bin_index, amplitude, noise, rng_seed, rate_index=None):
    """Two packets of one burst from the slot time after its candidate write,
    with their payload words as sent."""
    rng = np.random.default_rng(rng_seed)
    slot_times = 11
    signal = np.zeros((model.CHANNELS, slot_times * model.SLOT_SAMPLES), dtype=complex)
    packets = [model.make_packet(rng) for _ in range(2)]
    freq_center = int(rng.integers(-6, 6)) << 20
    rate_center = int(rng.integers(-1500, 1500))
    drawn_rate_index = int(rng.integers(0, 4))
    if rate_index is None:
        rate_index = drawn_rate_index
    frequency = freq_center + (bin_index - 8) * model.FREQUENCY_STEP
    rate = rate_center + (rate_index - 2) * model.RATE_STEP
    burst = model.Burst(3, seed, offset, freq_center, rate_center, 1, amplitude, packets,
                        [frequency] * 2, [rate] * 2)
    model.add_burst(signal, burst, rng)
    sample_i, sample_q = model.quantize(signal, noise, rng)
    writes = model.candidate_writes(300, 3, seed, offset, freq_center, rate_center)
    receiver = model.Receiver(sample_i, sample_q, writes).run()
    sent = []
    for packet in packets:
        words = []
        for f in range(3):
            words += model.bits_to_words(packet[f])
        sent.append(words)
    return sent, receiver


def test_single_pilot_first_part():
    # Part 0 holds pilot 0 alone, where all 64 metrics are equal, and the
    # burst lies six frequency steps above the centre. Fragment 1 closes
    # ahead of fragment 0's part 1, so both of their part 0s are deferred in
    # the first packet. The second packet's take the best that the first
    # packet left.
    sent, receiver = two_packets(240, 0xCC42, 14, 45.0, 0.0, 3, rate_index=1)
    assert receiver.counts["PACKETS_CRC_FAILED"] == 0
    assert [packet.words[1:] for packet in receiver.packets] == sent


def test_deferred_parts():
    receiver = idle_receiver()
    for offset, seed in ((241, 0xCC42), (245, 0x57B4), (250, 0xA510), (100, 0xCC42)):
        receiver.staged.update({model.ADDRESS_SEED: seed, model.ADDRESS_OFFSET: offset})
        receiver.command(3, True)
        candidate = receiver.candidates[3]
        first, second = model.fragment_channels(seed, 2)
        for sequence in range(8):
            expected = offset >= model.SHORT_OFFSET and (sequence == 0 or (sequence == 1 and second < first))
            assert receiver.deferred_fragment(candidate, sequence) == expected, (offset, seed, sequence)


def test_two_pilot_first_part():
    # Part 0 holds pilots 0 and 16 and a weak burst. The first packet's part
    # chooses its own hypothesis, and the second packet's takes the running
    # best that the first packet left.
    sent, receiver = two_packets(230, 0x89C5, 7, 10.0, 2.0, 6)
    assert receiver.counts["PACKETS_CRC_FAILED"] == 0
    assert [packet.words[1:] for packet in receiver.packets] == sent


def reference_bits(symbols, y_re, y_im):
    """Sliced bits of one part, with the phase reference taken pilot by pilot."""
    pilots = [(symbol, j) for j, symbol in enumerate(model.PILOT_SYMBOLS) if symbol in symbols]
    terms = {}
    for symbol, j in pilots:
        column = list(symbols).index(symbol)
        p_i = int(model.PILOT_SIGN_I[j])
        p_q = int(model.PILOT_SIGN_Q[j])
        terms[symbol] = (int(y_re[column]) * p_i + int(y_im[column]) * p_q,
                         int(y_im[column]) * p_i - int(y_re[column]) * p_q)
    bits = {}
    for column, k in enumerate(symbols):
        earlier = [symbol for symbol, _ in pilots if symbol <= k]
        later = [symbol for symbol, _ in pilots if symbol > k]
        a = earlier[-1] if earlier else pilots[0][0]
        b = later[0] if later else pilots[-1][0]
        c_re = terms[a][0] + terms[b][0]
        c_im = terms[a][1] + terms[b][1]
        u_re = int(y_re[column]) * c_re + int(y_im[column]) * c_im
        u_im = int(y_im[column]) * c_re - int(y_re[column]) * c_im
        bits[2 * int(k)] = int(u_re < 0)
        bits[2 * int(k) + 1] = int(u_im < 0)
    return bits


def test_pilot_to_pilot_reference():
    # The hypothesis is one frequency step off the burst, which turns the
    # phase by half a cycle over the fragment. At amplitude 40 only a
    # reference that follows the pilots slices every symbol right. At
    # amplitude 3 many symbols lie near a decision line, so a wrong pilot
    # pair shows up as flipped bits.
    seed = 0x2C51
    channel = model.fragment_channels(seed, 1)[0]
    freq_center = 2_500_000
    rate_center = -400
    hypothesis = 9 | (2 << 4)
    for offset in (0, 101, 10):
        for amplitude in (40.0, 3.0):
            rng = np.random.default_rng(offset)
            signal = np.zeros((model.CHANNELS, 4 * model.SLOT_SAMPLES), dtype=complex)
            packet = model.make_packet(rng)
            burst = model.Burst(3, seed, offset, freq_center, rate_center, 1, amplitude, [packet],
                                [freq_center], [rate_center], last_fragment=0)
            model.add_burst(signal, burst, rng)
            sample_i, sample_q = model.quantize(signal, 1.5, rng)
            writes = model.candidate_writes(300, 3, seed, offset, freq_center, rate_center)
            receiver = model.Receiver(sample_i, sample_q, writes).run()
            candidate = receiver.candidates[3]
            candidate.store[:] = 0

            parts = [0, 1] if offset else [0]
            expected = {}
            for part in parts:
                claim = model.Claim(3, 0, 0, channel, 1 + part, part, 0, 1, hypothesis=hypothesis)
                symbols, y_re, y_im = receiver.derotate(claim, [hypothesis])
                expected.update(reference_bits(symbols, y_re[0], y_im[0]))
                receiver.demodulate(claim)

            produced = {b: int(candidate.store[0][b]) for b in expected}
            assert produced == expected, (offset, amplitude)
            if amplitude == 40.0:
                assert list(candidate.store[0]) == list(packet[0]), offset


def test_crc_known_vector():
    text = b"123456789"
    bits = [(byte >> (7 - b)) & 1 for byte in text for b in range(8)]
    assert model.crc16(bits) == 0x29B1


def test_hop_sequence():
    assert model.lfsr_step(0x8000) == 0x0001
    assert model.lfsr_step(0x2000) == 0x4001
    assert model.fragment_channels(0, 4) == [0, 0, 0, 0]
    table = model.channel_table(3)
    assert list(table[0xACE1]) == model.fragment_channels(0xACE1, 3)


def test_xor_rebuild():
    rng = np.random.default_rng(5)
    packet = model.make_packet(rng)
    receiver = idle_receiver()
    candidate = receiver.candidates[9]
    candidate.store[:] = packet
    candidate.store[1] ^= 1
    candidate.flags[0][1] = True
    claim = model.Claim(9, 3, 0, 0, 4, 0, 3, 1, hypothesis=17)
    receiver.decode(claim)
    expected = []
    for f in range(3):
        expected += model.bits_to_words(packet[f])
    assert receiver.counts["PACKETS_REBUILT"] == 1
    assert receiver.packets[0].words == [9 | (1 << 7) | (17 << 10)] + expected


def test_two_erasures_drop():
    rng = np.random.default_rng(6)
    receiver = idle_receiver()
    candidate = receiver.candidates[2]
    candidate.store[:] = model.make_packet(rng)
    candidate.flags[0][0] = True
    candidate.flags[0][3] = True
    receiver.decode(model.Claim(2, 3, 0, 0, 4, 0, 3, 1))
    assert receiver.counts["PACKETS_ERASED"] == 1
    assert receiver.packets == []


def test_sums_restart():
    receiver = idle_receiver()
    first = np.arange(model.HYPOTHESES, dtype=np.int64)
    second = np.full(model.HYPOTHESES, 40, dtype=np.int64)
    second[5] = 50
    receiver.combine(model.Claim(0, 2, 0, 0, 0, 0, 2, 0), first)
    assert receiver.candidates[0].best_hypothesis == 63
    hypothesis = receiver.combine(model.Claim(0, 0, 1, 0, 0, 0, 4, 0), second)
    assert list(receiver.candidates[0].sums) == list(second)
    assert hypothesis == 5


def test_sums_saturate():
    receiver = idle_receiver()
    metrics = np.full(model.HYPOTHESES, 40_000, dtype=np.int64)
    receiver.combine(model.Claim(0, 0, 0, 0, 0, 0, 0, 0), metrics)
    receiver.combine(model.Claim(0, 1, 0, 0, 0, 0, 1, 0), metrics)
    assert int(receiver.candidates[0].sums.max()) == model.SUM_LIMIT
    assert receiver.candidates[0].best_hypothesis == 0


def read_hex(path):
    with open(path) as handle:
        values = [int(line, 16) for line in handle if line.strip()]
    return values[0], values[1:]


def test_cases_match_model():
    for name in sorted(os.listdir(CASES_DIR)):
        folder = os.path.join(CASES_DIR, name)
        if not os.path.isdir(folder):
            continue
        count, words = read_hex(os.path.join(folder, "samples.hex"))
        assert count == len(words)
        count, flat = read_hex(os.path.join(folder, "writes.hex"))
        writes = [tuple(flat[3 * i:3 * i + 3]) for i in range(count)]
        receiver = model.run_receiver(words, writes)

        count, expected = read_hex(os.path.join(folder, "expect.hex"))
        produced = [word for packet in receiver.packets for word in packet.words]
        assert count == len(receiver.packets) and expected == produced, name

        count, slots = read_hex(os.path.join(folder, "expect_slots.hex"))
        produced = [slot for packet in receiver.packets for slot in (packet.first_slot, packet.last_slot)]
        assert slots == produced, name

        count, counts = read_hex(os.path.join(folder, "counts.hex"))
        for value, counter in zip(counts, model.COUNT_NAMES):
            assert value in (receiver.counts[counter], 0xFFFFFFFF), (name, counter)


if __name__ == "__main__":
    failed = 0
    for name, function in list(globals().items()):
        if name.startswith("test_") and callable(function):
            try:
                function()
                print(f"PASS {name}")
            except AssertionError as error:
                failed += 1
                print(f"FAIL {name} {error}")
    sys.exit(1 if failed else 0)

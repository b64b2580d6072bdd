import os
import random
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import channel
import mlsd

LEVELS = channel.ideal_levels()
GRAY_LEVEL = {(0, 0): 0, (0, 1): 1, (1, 1): 2, (1, 0): 3}
OVERFLOW_LEVELS = [-64 if p == 3 or c == 3 else 31 for p in range(4) for c in range(4)]


# STIMULUS FUNCTIONS

def clean_beats(symbols, levels=LEVELS):
    """Noise-free samples of a symbol stream, with the DFE right everywhere."""
    samples = []
    previous = 0
    for symbol in symbols:
        samples.append(max(-32, min(31, levels[4 * previous + symbol])))
        previous = symbol
    beats = []
    for start in range(0, len(symbols), 32):
        beats.append((samples[start:start + 32], list(symbols[start:start + 32])))
    return beats


def random_symbols(count, seed):
    generator = random.Random(seed)
    return [generator.randrange(4) for _ in range(count)]


def noisy_beats(count, seed):
    samples, decisions = channel.Channel(seed=seed).beats(count)
    return list(zip(samples, decisions))


def run(detector, beats, lock=0, cw_beat=0, cw_offset=0):
    for samples, dfe in beats:
        assert detector.accept(samples, dfe, lock, cw_beat, cw_offset)


def symbols_of(data, rel):
    symbols = []
    for q in range(32):
        level = GRAY_LEVEL[((data >> (2 * q)) & 1, (data >> (2 * q + 1)) & 1)]
        symbols.append((level, (rel >> (8 * q)) & 15, (rel >> (8 * q + 4)) & 15))
    return symbols


def stream_of(outputs):
    stream = []
    for out in outputs:
        stream += symbols_of(out.data, out.rel)
    return stream


def recursions(window, levels, overlap):
    table = mlsd.metric_table(levels)
    rows = [table[y + 32] for y in window]
    width = len(window)
    alpha = {-1: [0, 0, 0, 0]}
    for j in range(overlap + 4):
        alpha[j] = mlsd.forward_step(alpha[j - 1], rows[j])
    beta = {width - 1: [0, 0, 0, 0]}
    for j in range(width - 2, overlap - 1, -1):
        beta[j] = mlsd.backward_step(beta[j + 1], rows[j + 1])
    return rows, alpha, beta


def naive_decisions(window, levels, overlap):
    """Decisions from the 16 path sums kept modulo 512, which the detector must not do."""
    rows, alpha, beta = recursions(window, levels, overlap)
    decisions = []
    for j in range(overlap, overlap + 4):
        best = None
        for c in range(4):
            for p in range(4):
                total = (alpha[j - 1][p] + rows[j][4 * p + c] + beta[j][c]) % 512
                if total >= 256:
                    total -= 512
                if best is None or total < best[0]:
                    best = (total, c)
        decisions.append(best[1])
    return decisions


def base_config(levels=LEVELS, **fields):
    settings = dict(burst_len=0, shift=0, erase_max=0, enable=1, log_arm=0)
    settings.update(fields)
    return mlsd.Config(levels, **settings)


# TESTS

def test_overflow_levels():
    for overlap in range(4, 9):
        window = [31] * (4 + 2 * overlap)
        results = mlsd.tile_detect(window, [0, 0, 0, 0], OVERFLOW_LEVELS, overlap)
        assert [r[0] for r in results] == [0, 0, 0, 0], results

        # a modulo-512 sum of the three terms reads 285 as -227 and picks level 3
        assert naive_decisions(window, OVERFLOW_LEVELS, overlap) == [3, 3, 3, 3]

    detector = mlsd.Detector()
    detector.load(base_config(levels=OVERFLOW_LEVELS, log_arm=1))
    run(detector, [([31] * 32, [0] * 32)] * 6)
    assert len(detector.output) == 4
    assert all(out.data == 0 for out in detector.output) and detector.log == []


def test_soft_output_matches_path_sums():
    generator = random.Random(11)
    for _ in range(150):
        overlap = generator.randint(4, 8)
        window = [generator.randint(-32, 31) for _ in range(4 + 2 * overlap)]
        levels = [generator.randint(-64, 63) for _ in range(16)]
        rows, alpha, beta = recursions(window, levels, overlap)
        results = mlsd.tile_detect(window, [0, 0, 0, 0], levels, overlap)
        for k in range(4):
            j = overlap + k
            best = [min(alpha[j - 1][p] + rows[j][4 * p + c] + beta[j][c] for p in range(4))
                    for c in range(4)]
            assert results[k][0] == best.index(min(best))
            left = min(15, abs(min(best[2], best[3]) - min(best[0], best[1])))
            right = min(15, abs(min(best[1], best[2]) - min(best[0], best[3])))
            assert results[k][1:3] == (left, right)


def test_gray_order():
    symbols = [1, 3] * 64
    detector = mlsd.Detector()
    detector.load(base_config())
    run(detector, clean_beats(symbols))
    out = detector.output[1]

    # level 1 gives bits 0 then 1, level 3 gives 1 then 0
    assert out.data & 0xF == 0b0110
    assert out.data == 0x6666666666666666
    assert out.rel == (1 << 256) - 1 and out.erase == 0 and out.strobe == 0
    assert mlsd.gray_bits(1) == (0, 1) and mlsd.gray_bits(3) == (1, 0)


def test_burst_across_beat_edge():
    beats = clean_beats(random_symbols(5 * 32, 3))
    samples, dfe = beats[1]
    dfe = list(dfe)
    dfe[31] ^= 1
    beats[1] = (samples, dfe)

    detector = mlsd.Detector()
    detector.load(base_config(burst_len=15, shift=3, log_arm=1))
    run(detector, beats)
    stream = stream_of(detector.output)
    marked = [32 + 31 + n for n in range(1, 16)]
    for s, (_, left, right) in enumerate(stream[32:], 32):
        expected = 1 if s in marked else 15
        assert (left, right) == (expected, expected), (s, left, right)

    # beat 0 follows the zero samples of reset, so it is left out
    assert [entry for entry in detector.log if entry[0] >= 1] == [(1, 1 << 31)]


def test_erasure_threshold():
    # hand-made histograms
    bins = [3, 10, 20] + [0] * 12 + [511]
    assert mlsd.erase_threshold(bins, 0) == 0
    assert mlsd.erase_threshold(bins, 30) == 2
    assert mlsd.erase_threshold([0] * 15 + [544], 0) == 15
    assert mlsd.erase_threshold([0] * 15 + [544], 30) == 15

    # one disagreement at codeword symbol 9 in each of two codewords, E = 0 then E = 30
    offset = 7
    symbols = random_symbols(200 * 32, 4)
    beats = clean_beats(symbols)
    for start in (2 * 32 + offset + 9, (2 + 85) * 32 + offset + 9):
        samples, dfe = beats[start // 32]
        dfe = list(dfe)
        dfe[start % 32] ^= 2
        beats[start // 32] = (samples, dfe)

    detector = mlsd.Detector()
    detector.load(base_config(burst_len=15, shift=3, erase_max=0))
    run(detector, beats[:1], lock=0)
    run(detector, beats[1:40], lock=1, cw_beat=2, cw_offset=offset)
    detector.load(base_config(burst_len=15, shift=3, erase_max=30))
    run(detector, beats[40:], lock=1, cw_beat=2, cw_offset=offset)

    first, second = detector.snapshots[:2]
    assert first[0] == 1 and second[0] == 2
    assert first[2][1] == 3 and first[2][15] == 541 and first[1] == 1
    assert second[2] == first[2] and second[1] == 15

    codewords = [out for out in detector.output if out.kind == "cw"]
    assert all(out.erase == 0 for out in codewords[:85])
    expected = ((1 << 50) - 1) ^ ((1 << 20) - 1)
    assert codewords[85].erase == expected and codewords[85].strobe == 1
    assert all(out.erase == 0 for out in codewords[86:170])


def test_framing_random_phase():
    generator = random.Random(21)
    cw_beat = generator.randrange(85)
    cw_offset = generator.randrange(1, 32)
    beats = noisy_beats(10 + 84 + 2 * 85 + 4, 22)

    reference = mlsd.Detector()
    reference.load(base_config(burst_len=6, shift=2, erase_max=12))
    run(reference, beats)
    stream = stream_of(reference.output)

    detector = mlsd.Detector()
    detector.load(base_config(burst_len=6, shift=2, erase_max=12))
    run(detector, beats[:10], lock=0)
    run(detector, beats[10:], lock=1, cw_beat=cw_beat, cw_offset=cw_offset)

    start = 10 + (cw_beat - 10) % 85
    assert detector.cw_count == 2 and detector.framing
    kinds = [out.kind for out in detector.output]
    assert kinds == ["pass"] * start + ["cw"] * 170
    for n, out in enumerate(detector.output[:start]):
        assert out == reference.output[n]
    for i, out in enumerate(detector.output[start:]):
        first = (start + i) * 32 + cw_offset
        assert stream_of([out]) == stream[first:first + 32]
        assert out.beat == (start + i) % 85 and out.strobe == int(i % 85 == 0)
        assert out.cw_number == 1 + i // 85
    for number, threshold, bins in detector.snapshots:
        assert sum(bins) == 544
        assert threshold == mlsd.erase_threshold(bins, 12)


def test_lock_lost_mid_codeword():
    beats = noisy_beats(3 + 40 + 20 + 3, 31)
    detector = mlsd.Detector()
    detector.load(base_config())
    run(detector, beats[:3], lock=0)
    run(detector, beats[3:43], lock=1, cw_beat=3, cw_offset=5)
    run(detector, beats[43:], lock=0)

    assert detector.cw_dropped == 1 and detector.cw_count == 0 and not detector.framing
    assert detector.snapshots == []
    assert [out.kind for out in detector.output] == ["pass"] * (3 + 20 + 1)
    assert [out.beat for out in detector.output] == list(range(3)) + list(range(43, 64))
    assert any(record.kind == "cw" for record in detector.records)


def test_lock_lost_at_codeword_edge():
    beats = noisy_beats(1 + 85 + 6, 33)
    for offset, dropped, passed in ((0, 0, 1 + 85 + 4), (9, 1, 1 + 4)):
        detector = mlsd.Detector()
        detector.load(base_config())
        run(detector, beats[:1], lock=0)
        run(detector, beats[1:86], lock=1, cw_beat=1, cw_offset=offset)
        run(detector, beats[86:], lock=0)

        # with an offset the beat that drops lock still holds the end of the codeword
        assert detector.cw_dropped == dropped and detector.cw_count == 1 - dropped
        assert len(detector.output) == passed


def test_reset_mid_traffic():
    beats = clean_beats(random_symbols(8 * 32, 35))
    samples, dfe = beats[3]
    dfe = list(dfe)
    dfe[31] ^= 1
    beats[3] = (samples, dfe)

    detector = mlsd.Detector()
    detector.load(base_config(burst_len=15, shift=3, log_arm=1))
    run(detector, beats[:5])
    detector.reset()
    detector.load(base_config(burst_len=15, shift=3, log_arm=1))
    run(detector, beats[4:])

    fresh = mlsd.Detector()
    fresh.load(base_config(burst_len=15, shift=3, log_arm=1))
    run(fresh, beats[4:])
    assert detector.output == fresh.output and detector.log == fresh.log
    assert detector.beat_count == 4


def test_lock_held_through_reset():
    beats = noisy_beats(120, 41)
    detector = mlsd.Detector()
    detector.load(base_config())
    run(detector, beats[:20], lock=1, cw_beat=30, cw_offset=0)
    detector.reset()
    detector.load(base_config())
    run(detector, beats[:100], lock=1, cw_beat=30, cw_offset=0)
    assert detector.records and all(record.kind == "pass" for record in detector.records)
    assert not detector.framing and detector.beat_count == 100

    # lock must be seen low once before it frames
    run(detector, beats[100:101], lock=0)
    run(detector, beats[101:], lock=1, cw_beat=110 % 85, cw_offset=0)
    kinds = [record.kind for record in detector.records]
    assert kinds == ["pass"] * 110 + ["cw"] * 8 and detector.records[110].strobe == 1


def test_long_gap():
    beats = noisy_beats(95, 51)
    detector = mlsd.Detector()
    detector.load(base_config())
    run(detector, beats[:1], lock=0)

    # every record waits for the beat two after it
    run(detector, beats[1:6], lock=1, cw_beat=1, cw_offset=31)
    assert len(detector.records) == 4 and len(detector.output) == 1

    # a pause with the enable low changes nothing
    detector.load(base_config(enable=0))
    assert not detector.accept(beats[6][0], beats[6][1], 1, 1, 31)
    assert detector.beat_count == 6 and len(detector.records) == 4
    detector.load(base_config())
    assert detector.cfg_beat == 6
    run(detector, beats[6:87], lock=1, cw_beat=1, cw_offset=31)
    assert len(detector.records) == 85 and detector.cw_count == 0
    assert len(detector.output) == 1

    # aligned beat 84 needs beat 86, so the codeword is written at beat 87
    run(detector, beats[87:88], lock=1, cw_beat=1, cw_offset=31)
    assert detector.cw_count == 1 and len(detector.output) == 86

    reference = mlsd.Detector()
    reference.load(base_config())
    run(reference, beats[:1], lock=0)
    run(reference, beats[1:88], lock=1, cw_beat=1, cw_offset=31)
    assert reference.output == detector.output


def test_burst_log_arming():
    beats = [(samples, [(d + 1) % 4 for d in dfe]) for samples, dfe in noisy_beats(300, 61)]
    detector = mlsd.Detector()
    detector.load(base_config())
    run(detector, beats[:10])
    assert detector.log == [] and not detector.log_armed

    detector.load(base_config(log_arm=1))
    run(detector, beats[10:290])
    assert detector.log_count == 256 and detector.log_full
    assert detector.log[0][0] == 10 and detector.log[255][0] == 265
    assert detector.log_lost == 23

    detector.load(base_config(log_arm=1))
    run(detector, beats[290:])
    assert detector.log_count == 9 and detector.log_lost == 0
    assert detector.log[0][0] == 290 and detector.log_memory[9][0] == 19


def test_overlap_range():
    beats = noisy_beats(12, 71)
    for overlap in (4, 8):
        detector = mlsd.Detector(overlap)
        detector.load(base_config())
        run(detector, beats)
        assert len(detector.output) == 10


def test_speed():
    beats = noisy_beats(200, 81)
    detector = mlsd.Detector()
    detector.load(base_config(burst_len=8, shift=2, log_arm=1))
    start = time.process_time()
    run(detector, beats)
    per_beat = (time.process_time() - start) / len(beats)
    assert per_beat < 5e-3, per_beat


# RUNNER

def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith("test_") and callable(value)]
    failed = 0
    start = time.perf_counter()
    for name, test in tests:
        try:
            test()
            print("PASS", name)
        except Exception as error:
            failed += 1
            line = traceback.extract_tb(error.__traceback__)[-1].lineno
            print("FAIL", name, "line", line, type(error).__name__, error)
    print("time %.1f s" % (time.perf_counter() - start))
    print("model: %d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

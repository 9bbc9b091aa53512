#!/usr/bin/env python3
# Zaruma-FTE model self-check

import os
import sys

# Import through the package, because model/signal.py would otherwise hide the
# standard library module of that name from everything loaded later.
MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path = [path for path in sys.path if os.path.abspath(path or ".") != MODEL_DIR]
sys.path.insert(0, os.path.dirname(MODEL_DIR))

# keep numpy to one thread
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("OMP_NUM_THREADS", "1")

import math  # noqa: E402
import traceback  # noqa: E402

import numpy as np  # noqa: E402

from model import fte_model as fm  # noqa: E402
from model import signal as test_signal  # noqa: E402

# constants of the arithmetic chapter, kept apart from the model's own
ROOT_HALF = 181
HALF_TURN = 32768
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)

RESULTS = []


def check(name):
    def register(function):
        RESULTS.append((name, function))
        return function
    return register


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def random_replica(seed):
    rng = np.random.default_rng(seed)
    return [(int(a), int(b)) for a, b in rng.choice([1, -1], (fm.TAPS, 2))]


def alias_hz(frequency):
    return (frequency + 480e3) % 960e3 - 480e3


def angle_error(angle, re, im):
    exact = math.atan2(im, re) * HALF_TURN / math.pi
    return (angle - exact + HALF_TURN) % (2 * HALF_TURN) - HALF_TURN


# arithmetic against floating point

@check("transform against a floating-point DFT")
def check_transform():
    rng = np.random.default_rng(11)
    vectors = [rng.integers(-4096, 4097, (8, 2)) for _ in range(3000)]
    vectors += [rng.choice([-4096, 4096], (8, 2)) for _ in range(1000)]

    # each K is off by its floor and by 181/256 against 1/sqrt(2)
    k_error = 1 + 2 * 8192 * abs(ROOT_HALF / 256 - 1 / math.sqrt(2))
    bound = 2 * k_error
    worst = 0.0
    for vector in vectors:
        S = [(int(re), int(im)) for re, im in vector]
        H = fm.transform(S)
        u = np.array([(re + 1j * im) * (-1) ** m for m, (re, im) in enumerate(S)])
        exact = np.fft.fft(u)
        for k in range(8):
            worst = max(worst, abs(H[k][0] - exact[k].real), abs(H[k][1] - exact[k].imag))
            expect(max(abs(H[k][0]), abs(H[k][1])) <= 46341, "H[%d] = %s beyond 17 bits" % (k, H[k]))
    expect(worst <= bound, "largest error %.3f above the bound %.3f" % (worst, bound))
    return "%d vectors, largest error %.3f, bound %.3f" % (len(vectors), worst, bound)


@check("magnitude estimate error bound")
def check_magnitude():
    rng = np.random.default_rng(12)
    points = rng.integers(-46341, 46342, (20000, 2)).tolist()
    points += [[x, y] for x in range(-40, 41) for y in range(-40, 41)]

    # big + 3/8 small lies between 1.375/sqrt(2) and sqrt(1 + 9/64) of |z|
    low = 1.375 / math.sqrt(2)
    high = math.sqrt(1 + 9 / 64)
    worst_low = worst_high = 1.0
    for re, im in points:
        size = math.hypot(re, im)
        estimate = fm.magnitude((re, im), 0)
        expect(low * size - 2 <= estimate <= high * size,
               "magnitude of (%d, %d) is %d, |z| = %.1f" % (re, im, estimate, size))
        if size > 1000:
            worst_low = min(worst_low, estimate / size)
            worst_high = max(worst_high, estimate / size)
    return "%d points, ratio %.4f to %.4f, bound %.4f to %.4f" % (len(points), worst_low, worst_high, low, high)


@check("CORDIC angle against atan2")
def check_cordic():
    rng = np.random.default_rng(13)

    # table rounding plus the last step's residual
    residual = sum(abs(step - math.atan(2.0 ** -i) * HALF_TURN / math.pi)
                   for i, step in enumerate(ATAN_TABLE))
    bound = residual + math.atan(2.0 ** -15) * HALF_TURN / math.pi + 0.1
    worst = 0.0
    within_two = 0
    count = 0
    for size in (2.0 ** 21 + 1, 3.9e6, 1.2e8, 2.0 ** 33 + 3, 1.7e10):
        for angle in rng.uniform(-math.pi, math.pi, 4000):
            re = int(size * math.cos(angle))
            im = int(size * math.sin(angle))
            error = abs(angle_error(fm.cordic_angle(re, im), re, im))
            worst = max(worst, error)
            within_two += error <= 2
            count += 1
    for re, im in ((1 << 30, 0), (0, 1 << 30), (-(1 << 30), 0), (0, -(1 << 30)),
                   (-(1 << 34), -1), (-(1 << 34), 1), ((1 << 34) - 1, (1 << 34) - 1)):
        worst = max(worst, abs(angle_error(fm.cordic_angle(re, im), re, im)))
    expect(worst <= bound, "largest error %.3f LSB above %.3f" % (worst, bound))
    return "%d vectors of 2^21 to 2^34, largest error %.3f LSB, bound %.3f, %.1f%% within 2 LSB" % (
        count + 7, worst, bound, 100.0 * within_two / count)


# searches on generated bursts

CLEAN_CASES = (
    # delay, frequency, hypotheses, beam
    (37, 200e3, 8, 5),
    (100, -310e3, 8, 0),
    (5, 0.0, 8, 7),
    (64, 250e3, 6, 2),
    (90, 455e3, 8, 3),
    (0, -50e3, 8, 1),
    (127, 120e3, 6, 4),
)


@check("clean bursts give the delay and the frequency")
def check_clean_bursts():
    chips = random_replica(21)
    for delay, frequency, num_hyp, beam in CLEAN_CASES:
        slots = {slot: (test_signal.stream_bursts(chips, delay, frequency, 40, 0.0, 100 * delay + slot), beam)
                 for slot in range(fm.SLOTS)}
        details = fm.search_details(slots, 0xF, chips, 0, 1000, 1, num_hyp=num_hyp)
        error = details["frequency"] - frequency
        print("    delay %d at %.0f Hz: offset %d, fraction %d, hypothesis %d, frequency %d Hz" % (
            delay, frequency, details["offset"], details["fraction"], details["hypothesis"], details["frequency"]))

        # hypotheses repeat every 960 kHz
        nearest = min(range(num_hyp), key=lambda h: abs(alias_hz(fm.hypothesis_hz(h, num_hyp) - frequency)))
        expect(details["beam"] == beam, "beam %d, not %d" % (details["beam"], beam))
        expect(details["offset"] == delay, "offset %d, not %d" % (details["offset"], delay))
        edge = delay in (0, 127)
        expect(abs(details["fraction"]) <= 16, "fraction %d is not near 0" % details["fraction"])
        expect(details["fraction"] == 0 or not edge, "fraction %d at an edge" % details["fraction"])
        expect(abs(error) <= 3000, "frequency %d Hz is %d Hz off" % (details["frequency"], error))
        expect(details["hypothesis"] == nearest, "hypothesis %d, not %d" % (details["hypothesis"], nearest))
        expect(details["flags"] == fm.flag_bits(detected=True, edge=edge), "flags %s" % fm.flag_names(details["flags"]))
        expect(details["frequency_slots"] == 0xF, "frequency slots %x" % details["frequency_slots"])
    return "%d cases" % len(CLEAN_CASES)


@check("noisy burst among other beams")
def check_noisy_burst():
    chips = random_replica(22)
    slots = {
        0: (test_signal.stream_bursts(chips, 20, 0.0, 0, 12.0, 1), 1),
        1: (test_signal.stream_bursts(chips, 73, -130e3, 24, 12.0, 2), 4),
        2: (test_signal.stream_bursts(chips, 73, -130e3, 24, 12.0, 3), 4),
        3: (test_signal.stream_bursts(chips, 20, 0.0, 0, 12.0, 4), 6),
    }
    details = fm.search_details(slots, 0xF, chips, 1, 0, 2)
    expect(details["beams"] == [1, 4, 6], "beams %s" % details["beams"])
    expect((details["beam"], details["offset"]) == (4, 73), "peak at beam %d offset %d" % (details["beam"], details["offset"]))
    expect(details["frequency_slots"] == 0b0110, "frequency slots %x" % details["frequency_slots"])
    expect(abs(details["frequency"] + 130e3) <= 10000, "frequency %d Hz" % details["frequency"])
    return "peak at beam 4 offset 73, fraction %d, frequency %d Hz" % (details["fraction"], details["frequency"])


@check("saturation with four full-scale bursts at scale 0")
def check_saturation():
    chips = random_replica(23)
    full = test_signal.stream_bursts(chips, 50, 0.0, 127, 0.0, 5, phases=[0.0] * 8)
    expect(full[0][50] == (127 * chips[0][0], 127 * chips[0][1]), "burst is not full scale")
    four = fm.search_details({slot: (full, 3) for slot in range(4)}, 0xF, chips, 0, 0, 0)
    two = fm.search_details({slot: (full, 3) for slot in range(2)}, 0xF, chips, 0, 0, 0)
    scaled = fm.search_details({slot: (full, 3) for slot in range(4)}, 0xF, chips, 2, 0, 0)
    expect(four["saturated"], "four bursts do not saturate")
    expect(four["metric"] == 8 * 0xFFFF, "metric %d, not %d" % (four["metric"], 8 * 0xFFFF))
    expect((four["offset"], four["hypothesis"]) == (50, 4), "peak %d, %d" % (four["offset"], four["hypothesis"]))
    expect(four["flags"] & fm.flag_bits(saturated=True), "saturated flag missing")
    expect(not two["saturated"] and two["metric"] == 8 * 2 * 32512, "two bursts: metric %d" % two["metric"])
    expect(not scaled["saturated"] and scaled["metric"] == 8 * 4 * 8128, "scale 2: metric %d" % scaled["metric"])

    # threshold at the metric
    at, _ = fm.search({0: (full, 3)}, 1, chips, 0, 8 * 32512, 0)
    above, _ = fm.search({0: (full, 3)}, 1, chips, 0, 8 * 32512 + 1, 0)
    expect(fm.decode_report(at)["flag_names"] == ["detected"], "metric at the threshold")
    expect(fm.decode_report(above)["flag_names"] == [], "metric below the threshold")
    return "metric %d saturated, two bursts %d, scale 2 %d" % (four["metric"], two["metric"], scaled["metric"])


@check("empty search, absent slots and ties")
def check_empty_and_ties():
    chips = random_replica(24)
    quiet = [[(0, 0)] * fm.BURST_SAMPLES for _ in range(fm.STREAMS)]

    # empty search
    timing, frequency = fm.search({}, 0xF, chips, 0, 0, 9, commanded=True, dropped=True)
    flags = fm.flag_bits(empty=True, dropped=True, commanded=True)
    expect(timing == fm.timing_word(9, 0, 0, 0, 0, 0, 0, flags), "empty timing word %x" % timing)
    expect(frequency == fm.frequency_word(9, 0, 0, 0, flags), "empty frequency word %x" % frequency)
    timing, _ = fm.search({1: (quiet, 2)}, 0b0001, chips, 0, 0, 0)
    expect(fm.decode_report(timing)["flag_names"] == ["empty"], "mask outside the stored slots")

    # all entries equal
    details = fm.search_details({1: (quiet, 6), 3: (quiet, 2)}, 0xF, chips, 0, 1, 0)
    expect(details["slots"] == 0b1010, "slots %x" % details["slots"])
    expect((details["beam"], details["offset"], details["hypothesis"]) == (2, 0, 0), "tie went elsewhere")
    expect(details["flags"] == fm.flag_bits(edge=True), "flags %s" % fm.flag_names(details["flags"]))
    expect(details["frequency_slots"] == 0b1000 and details["angle"] == 0, "estimate of a quiet burst")
    return "empty, masked and tied searches as specified"


# hand-computed values

@check("hand-computed values")
def check_hand_values():
    # constant and shifts
    expect(fm.root_half(256) == 181 and fm.root_half(1000) == 707, "K of 256 and 1000")
    expect(fm.root_half(100) == 70 and fm.root_half(-100) == -71 and fm.root_half(-1) == -1, "K")
    expect(tuple(fm.ATAN_TABLE) == ATAN_TABLE, "CORDIC table")
    expect(fm.frequency_hz(8192) == 120000 and fm.frequency_hz(-1) == -15, "frequency_hz")
    expect(fm.frequency_hz(-32768) == -480000 and fm.frequency_hz(32767) == 479985, "frequency range")

    # one sample, one chip
    burst = [(0, 0)] * fm.BURST_SAMPLES
    burst[10 + 3] = (5, -2)
    chips = [(1, 1)] * fm.TAPS
    chips[3] = (-1, 1)
    expect(fm.segment_sums(burst, chips, 10) == [(-7, -3)] + [(0, 0)] * 7, "segment sums")

    # segment sum extremes
    corner = [(-128, -128)] * fm.BURST_SAMPLES
    expect(fm.segment_sums(corner, [(1, 1)] * fm.TAPS, 0)[0] == (-4096, 0), "largest real part")
    expect(fm.segment_sums(corner, [(1, -1)] * fm.TAPS, 127)[7] == (0, -4096), "largest imaginary part")

    # transform of single segments
    expect(fm.transform([(1, 0)] + [(0, 0)] * 7) == [(1, 0)] * 8, "impulse")
    H = fm.transform([(0, 0), (100, 0)] + [(0, 0)] * 6)
    expect(H == [(-100, 0), (-71, 70), (0, 100), (70, 71), (100, 0), (71, -70), (0, -100), (-70, -71)],
           "single odd segment gives %s" % (H,))
    H = fm.transform([(0, 0), (0, 0), (0, 0), (0, 1000)] + [(0, 0)] * 4)
    expect(H[1] == (-708, 707) and H[3] == (-707, -708), "single segment 3 gives %s" % (H,))

    # full-scale matched burst
    H = fm.transform([(4064, 0)] * 8)
    expect(H[4] == (32512, 0) and all(z == (0, 0) for k, z in enumerate(H) if k != 4), "full scale")
    expect(fm.magnitudes(H, 0) == [0, 0, 0, 0, 32512, 0, 0, 0], "full-scale magnitudes")
    expect(fm.magnitudes(H, 0, num_hyp=6) == [0, 0, 0, 32512, 0, 0], "six hypotheses")

    # magnitude
    expect(fm.magnitude((-100, 37), 0) == 113 and fm.magnitude((-100, 37), 1) == 56, "magnitude")
    expect(fm.magnitude((46341, 46341), 0) == 63718, "largest magnitude")

    # interpolation
    expect(fm.interpolate(50, 100, 80) == (70, 54), "fraction up")
    expect(fm.interpolate(80, 100, 50) == (70, -54), "fraction truncates toward zero")
    expect(fm.interpolate(100, 100, 100) == (0, 0), "flat peak")
    expect(fm.interpolate(0, 100, 100) == (100, 128), "fraction limit")

    # CORDIC of a short vector, stepped by hand
    expect(fm.cordic_angle(3, 1) == 3312, "cordic(3, 1) = %d" % fm.cordic_angle(3, 1))
    expect(fm.cordic_angle(0, 0) == 0, "cordic(0, 0)")

    # Regression values, taken from this model and not worked by hand. Each
    # one moves by 2 LSB if the normalization width changes.
    for re, im, angle in ((739463111, 549311832, 6666), (1986999, 4165256, 11740),
                          (-25810543930, -15723175801, -27062)):
        expect(fm.cordic_angle(re, im) == angle, "cordic(%d, %d) = %d" % (re, im, fm.cordic_angle(re, im)))

    # phase products
    expect(fm.phase_product([(m, 1) for m in range(8)]) == (119, -7), "phase product of (m, 1)")
    quarter = [(1, 0), (0, 1), (-1, 0), (0, -1)] * 2
    expect(fm.phase_product(quarter) == (0, 7), "phase product of quarter turns")

    # replica words
    words = [0] * 8
    words[0] = 0b0111
    chips = fm.replica_from_words(words)
    expect(chips[0] == (-1, -1) and chips[1] == (-1, 1) and chips[2] == (1, 1), "replica chips")
    rng = np.random.default_rng(31)
    words = [int(w) for w in rng.integers(0, 1 << 32, 8)]
    expect(fm.words_from_replica(fm.replica_from_words(words)) == words, "replica round trip")
    return "constants, sums, transform, magnitude, fraction, CORDIC, replica"


@check("command packets and report words")
def check_words():
    # packets
    expect(fm.packet("PLL_CTRL", divider=0x075300, pll_enable=1) == 0x1000000100075300, "PLL_CTRL")
    expect(fm.packet("REPLICA", word=0xDEADBEEF, index=5) == 0x80000005DEADBEEF, "REPLICA")
    expect(fm.packet("WINDOW", gap=1000, count=4, beams=[1, 2, 3, 4]) == 0xB0000000468C03E8, "WINDOW")
    expect(fm.packet("SEARCH", mask=5) == 0xD000000000000005, "SEARCH")
    expect(fm.packet("THRESHOLD", threshold=0x7FFFF) == 0xA00000000007FFFF, "THRESHOLD")
    expect(fm.packet("SCALE", scale=7) == 0x9000000000000007, "SCALE")
    expect(fm.packet("STATUS") == 0x2 << 60 and fm.packet("CAPTURE") == 0xC << 60, "plain packets")
    expect(fm.packet(0x5) == 0x5 << 60, "unknown opcode")

    # report words
    timing = fm.timing_word(3, 0xA, 5, 37, -3, 6, 262527, fm.flag_bits(detected=True))
    expect(timing == 0x13AA97FBA00BF801, "timing word %016x" % timing)
    fields = fm.decode_report(timing)
    expect(fields["fraction"] == -3 and fields["metric"] == 262527 and fields["flag_names"] == ["detected"],
           "decoded timing word %s" % fields)
    frequency = fm.frequency_word(15, 5, -480000, -32768, fm.flag_bits(detected=True, commanded=True))
    expect(frequency == 0x2F58AD0080000021, "frequency word %016x" % frequency)
    fields = fm.decode_report(frequency)
    expect(fields["frequency"] == -480000 and fields["angle"] == -32768, "decoded frequency word %s" % fields)
    status = fm.status_word(lock=1, pll_enable=1, divider=0x075300, lost_packets=2,
                            lost_samples=0x1234, rejected_windows=7)
    expect(status == 0xF907530002123407, "status word %016x" % status)
    expect(fm.decode_report(status)["lost_samples"] == 0x1234, "decoded status word")

    # partition result beats
    S = [(m + 1, -(m + 1)) for m in range(8)]
    beats = fm.segment_beats(S)
    expect(len(beats) == 2 and beats[0] & 0xFFFFFFFF == 0xFFFF0001, "beats of eight")
    beats = fm.segment_beats(S, num_hyp=6)
    expect(len(beats) == 3 and beats[2] == 0xFFF80008FFF90007, "beats of six %s" % [hex(b) for b in beats])
    expect(fm.readout_data([1, 2, 0, 0, 0, 0, 0, 0xFFFF]) == (0xFFFF << 112) | (2 << 16) | 1, "readout data")

    # sample bus
    bursts = [[(0, 0)] * fm.BURST_SAMPLES for _ in range(fm.STREAMS)]
    bursts[0][0] = (1, -1)
    bursts[7][0] = (-128, 127)
    words = test_signal.bus_words(bursts)
    expect(words[0] == (0x807F << 112) | 0x01FF and words[1] == 0, "bus word %x" % words[0])
    return "packets, report words, result beats, sample bus"


@check("test signal placement")
def check_signal():
    chips = random_replica(41)
    burst = test_signal.sync_burst(chips, 30, 0.0, 50, 0.0, 0.0, 1)
    expect(all(sample == (0, 0) for sample in burst[:30] + burst[158:]), "samples outside the symbol")
    expect(burst[30:158] == [(50 * a, 50 * b) for a, b in chips], "symbol samples")
    noisy = test_signal.sync_burst(chips, 30, 0.0, 50, 0.0, 200.0, 1)
    expect(min(min(sample) for sample in noisy) == -128 and max(max(sample) for sample in noisy) == 127, "clipping")
    expect(noisy == test_signal.sync_burst(chips, 30, 0.0, 50, 0.0, 200.0, 1), "seeded noise")
    return "placement, clipping and seeding"


def main():
    passed = 0
    failed = 0
    for name, function in RESULTS:
        print("check: %s" % name, flush=True)
        try:
            note = function()
        except Exception:
            failed += 1
            for line in traceback.format_exc().strip().splitlines()[-3:]:
                print("    " + line)
            print("  FAIL")
            continue
        passed += 1
        for line in note.splitlines():
            print("    " + line)
        print("  pass")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

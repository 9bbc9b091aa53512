# Zaruma-FTE reference model

NUM_HYP = 8

STREAMS = 8
SLOTS = 4
BEAMS = 8
BURST_SAMPLES = 256
TAPS = 128
OFFSETS = 128
SEGMENTS = 8
SEGMENT_TAPS = 16
REPLICA_WORDS = 8

ROOT_HALF = 181
ENTRY_MAX = 0xFFFF
CORDIC_WIDTH = 22
HALF_TURN = 32768
ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0)
HERTZ_NUMERATOR = 15000
HERTZ_SHIFT = 10

OPCODES = {
    "NOP": 0x0,
    "PLL_CTRL": 0x1,
    "STATUS": 0x2,
    "REPLICA": 0x8,
    "SCALE": 0x9,
    "THRESHOLD": 0xA,
    "WINDOW": 0xB,
    "CAPTURE": 0xC,
    "SEARCH": 0xD,
}

# packet fields: name, low bit, width
PACKET_FIELDS = {
    "NOP": (),
    "PLL_CTRL": (("divider", 0, 24), ("pll_enable", 32, 1), ("pll_reset", 33, 1), ("load", 34, 1)),
    "STATUS": (),
    "REPLICA": (("word", 0, 32), ("index", 32, 3)),
    "SCALE": (("scale", 0, 3),),
    "THRESHOLD": (("threshold", 0, 19),),
    "WINDOW": (
        ("gap", 0, 16),
        ("count", 16, 3),
        ("beam0", 19, 3),
        ("beam1", 22, 3),
        ("beam2", 25, 3),
        ("beam3", 28, 3),
    ),
    "CAPTURE": (),
    "SEARCH": (("mask", 0, 4),),
}

REPORT_KINDS = {0x1: "timing", 0x2: "frequency", 0xF: "status"}

# report fields: name, low bit, width, signed
REPORT_FIELDS = {
    "timing": (
        ("sequence", 56, 4, False),
        ("slots", 52, 4, False),
        ("beam", 49, 3, False),
        ("offset", 42, 7, False),
        ("fraction", 33, 9, True),
        ("hypothesis", 30, 3, False),
        ("metric", 11, 19, False),
        ("flags", 0, 11, False),
    ),
    "frequency": (
        ("sequence", 56, 4, False),
        ("slots", 52, 4, False),
        ("frequency", 32, 20, True),
        ("angle", 16, 16, True),
        ("reserved", 11, 5, False),
        ("flags", 0, 11, False),
    ),
    "status": (
        ("lock", 59, 1, False),
        ("core_in_reset", 58, 1, False),
        ("pll_reset", 57, 1, False),
        ("pll_enable", 56, 1, False),
        ("divider", 32, 24, False),
        ("lost_packets", 24, 8, False),
        ("lost_samples", 8, 16, False),
        ("rejected_windows", 0, 8, False),
    ),
}

FLAG_BITS = {"detected": 0, "saturated": 1, "dropped": 2, "edge": 3, "empty": 4, "commanded": 5}


def _check_num_hyp(num_hyp):
    if num_hyp % 2 or not 2 <= num_hyp <= 8:
        raise ValueError("num_hyp must be even and 2 to 8, not %r" % (num_hyp,))


def first_bin(num_hyp=8):
    """Transform bin k of hypothesis 0."""
    _check_num_hyp(num_hyp)
    return (8 - num_hyp) // 2


def hypothesis_hz(hypothesis, num_hyp=8):
    """Frequency of a hypothesis in hertz."""
    return (hypothesis + first_bin(num_hyp) - 4) * 120000


def _fit(value, width, name, signed=False):
    value = int(value)
    low, high = (-(1 << (width - 1)), (1 << (width - 1)) - 1) if signed else (0, (1 << width) - 1)
    if not low <= value <= high:
        raise ValueError("%s = %d does not fit %d bits" % (name, value, width))
    return value & ((1 << width) - 1)


def _signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# samples and replica

def sample_word(i, q):
    """16-bit sample with I in the upper byte."""
    return (_fit(i, 8, "I", True) << 8) | _fit(q, 8, "Q", True)


def sample_from_word(word):
    return _signed((word >> 8) & 0xFF, 8), _signed(word & 0xFF, 8)


def _burst(burst):
    samples = [(int(i), int(q)) for i, q in burst]
    if len(samples) != BURST_SAMPLES:
        raise ValueError("a burst has 256 samples, not %d" % len(samples))
    for i, q in samples:
        if not (-128 <= i <= 127 and -128 <= q <= 127):
            raise ValueError("sample (%d, %d) is not 8-bit signed" % (i, q))
    return samples


def _replica(chips):
    chips = [(int(a), int(b)) for a, b in chips]
    if len(chips) != TAPS:
        raise ValueError("a replica has 128 chips, not %d" % len(chips))
    for a, b in chips:
        if a not in (1, -1) or b not in (1, -1):
            raise ValueError("chip (%d, %d) is not +-1 +-j" % (a, b))
    return chips


def replica_from_words(words):
    """128 chips (a, b) from the eight REPLICA words."""
    if len(words) != REPLICA_WORDS:
        raise ValueError("a replica has 8 words, not %d" % len(words))
    chips = []
    for word in words:
        word = _fit(word, 32, "replica word")
        for i in range(16):
            bits = (word >> (2 * i)) & 3
            chips.append((1 - 2 * (bits & 1), 1 - 2 * (bits >> 1)))
    return chips


def words_from_replica(chips):
    """Eight REPLICA words from 128 chips."""
    chips = _replica(chips)
    words = []
    for w in range(REPLICA_WORDS):
        word = 0
        for i in range(16):
            a, b = chips[16 * w + i]
            bits = (a < 0) | ((b < 0) << 1)
            word |= bits << (2 * i)
        words.append(word)
    return words


# segment sums

def segment_sums(burst, chips, offset):
    """S[0..7] of one burst at one offset."""
    samples = _burst(burst)
    chips = _replica(chips)
    return _segment_sums(samples, chips, offset)


def _segment_sums(samples, chips, offset):
    if not 0 <= offset < OFFSETS:
        raise ValueError("offset %d is not 0 to 127" % offset)
    sums = []
    for m in range(SEGMENTS):
        re = 0
        im = 0
        for n in range(SEGMENT_TAPS * m, SEGMENT_TAPS * (m + 1)):
            i, q = samples[offset + n]
            a, b = chips[n]
            re += a * i + b * q
            im += a * q - b * i
        sums.append((re, im))
    return sums


# hypothesis transform

def root_half(v):
    """K(v), the constant 1/sqrt(2)."""
    return (ROOT_HALF * v) >> 8


def _add(z, w):
    return (z[0] + w[0], z[1] + w[1])


def _sub(z, w):
    return (z[0] - w[0], z[1] - w[1])


def _twiddle1(z):
    re, im = z
    return (root_half(re + im), root_half(im - re))


def _twiddle2(z):
    re, im = z
    return (im, -re)


def _twiddle3(z):
    re, im = z
    return (root_half(im - re), root_half(-re - im))


def transform(S):
    """H[0..7] of eight segment sums."""
    if len(S) != SEGMENTS:
        raise ValueError("the transform takes 8 segment sums")

    # alternate the signs
    u = []
    for m, (re, im) in enumerate(S):
        u.append((int(re), int(im)) if m % 2 == 0 else (-int(re), -int(im)))

    # stage 1
    a = [_add(u[m], u[m + 4]) for m in range(4)]
    b = [_sub(u[m], u[m + 4]) for m in range(4)]
    b = [b[0], _twiddle1(b[1]), _twiddle2(b[2]), _twiddle3(b[3])]

    # stage 2
    c0 = _add(a[0], a[2])
    c1 = _add(a[1], a[3])
    c2 = _sub(a[0], a[2])
    c3 = _twiddle2(_sub(a[1], a[3]))
    d0 = _add(b[0], b[2])
    d1 = _add(b[1], b[3])
    d2 = _sub(b[0], b[2])
    d3 = _twiddle2(_sub(b[1], b[3]))

    # stage 3
    H = [None] * 8
    H[0] = _add(c0, c1)
    H[4] = _sub(c0, c1)
    H[2] = _add(c2, c3)
    H[6] = _sub(c2, c3)
    H[1] = _add(d0, d1)
    H[5] = _sub(d0, d1)
    H[3] = _add(d2, d3)
    H[7] = _sub(d2, d3)
    return H


# magnitude

def magnitude(z, scale):
    """M of one transform output."""
    if not 0 <= scale <= 7:
        raise ValueError("scale %d is not 0 to 7" % scale)
    big = max(abs(z[0]), abs(z[1]))
    small = min(abs(z[0]), abs(z[1]))
    estimate = big + (small >> 2) + (small >> 3)
    return min(estimate >> scale, ENTRY_MAX)


def magnitudes(H, scale, num_hyp=8):
    """M of every hypothesis."""
    first = first_bin(num_hyp)
    return [magnitude(H[first + h], scale) for h in range(num_hyp)]


def correlate(burst, chips, scale, num_hyp=8):
    """M[offset][hypothesis] of one burst."""
    samples = _burst(burst)
    chips = _replica(chips)
    _check_num_hyp(num_hyp)
    return [magnitudes(transform(_segment_sums(samples, chips, offset)), scale, num_hyp)
            for offset in range(OFFSETS)]


def accumulate(slot_bursts, chips, scale, num_hyp=8, entries=None):
    """Accumulator entries of one stream: {beam: A[offset][hypothesis]}.

    slot_bursts lists (burst, beam) in slot order. Beams in entries are
    added to, and beams not yet in it start from the first burst.
    """
    entries = {} if entries is None else entries
    for burst, beam in slot_bursts:
        sums = correlate(burst, chips, scale, num_hyp)
        if beam not in entries:
            entries[beam] = [list(row) for row in sums]
            continue
        for offset in range(OFFSETS):
            row = entries[beam][offset]
            for h in range(num_hyp):
                row[h] = min(row[h] + sums[offset][h], ENTRY_MAX)
    return entries


# interpolation

def interpolate(m_minus, m0, m_plus):
    """(D, fraction) of the peak and its neighbours, offset not at an edge."""
    denominator = 2 * m0 - m_minus - m_plus
    if denominator == 0:
        return denominator, 0
    difference = m_plus - m_minus
    fraction = (128 * abs(difference)) // denominator
    return denominator, -fraction if difference < 0 else fraction


# frequency

def cordic_angle(p_re, p_im):
    """Angle of P, where 32768 is pi, as a 16-bit signed value."""
    p_re = int(p_re)
    p_im = int(p_im)
    if p_re == 0 and p_im == 0:
        return 0

    # normalize to 22 bits
    length = max(abs(p_re), abs(p_im)).bit_length()
    shift = max(0, length - CORDIC_WIDTH)
    x = p_re >> shift
    y = p_im >> shift
    z = 0

    # rotate into the right half plane
    if x < 0:
        x = -x
        y = -y
        z = HALF_TURN

    # vectoring steps
    for i, step in enumerate(ATAN_TABLE):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step

    return ((z + HALF_TURN) % (2 * HALF_TURN)) - HALF_TURN


def frequency_hz(angle):
    """Frequency in hertz of a phase step between segments."""
    return (int(angle) * HERTZ_NUMERATOR) >> HERTZ_SHIFT


def phase_product(S):
    """Sum of S[m+1] conj(S[m]) over m = 0 to 6."""
    p_re = 0
    p_im = 0
    for m in range(SEGMENTS - 1):
        next_re, next_im = S[m + 1]
        re, im = S[m]
        p_re += next_re * re + next_im * im
        p_im += next_im * re - next_re * im
    return p_re, p_im


# flags and report words

def flag_bits(detected=False, saturated=False, dropped=False, edge=False, empty=False, commanded=False):
    """Flag field from named flags."""
    names = dict(detected=detected, saturated=saturated, dropped=dropped, edge=edge,
                 empty=empty, commanded=commanded)
    return sum(1 << FLAG_BITS[name] for name, value in names.items() if value)


def flag_names(flags):
    return [name for name, bit in FLAG_BITS.items() if (flags >> bit) & 1]


def _pack(kind, code, values):
    word = code << 60
    for name, low, width, signed in REPORT_FIELDS[kind]:
        word |= _fit(values.get(name, 0), width, name, signed) << low
    return word


def timing_word(sequence, slots, beam, offset, fraction, hypothesis, metric, flags):
    return _pack("timing", 0x1, dict(sequence=sequence, slots=slots, beam=beam, offset=offset,
                                     fraction=fraction, hypothesis=hypothesis, metric=metric,
                                     flags=flags))


def frequency_word(sequence, slots, frequency, angle, flags):
    return _pack("frequency", 0x2, dict(sequence=sequence, slots=slots, frequency=frequency,
                                        angle=angle, flags=flags))


def status_word(lock=0, core_in_reset=0, pll_reset=0, pll_enable=0, divider=0,
                lost_packets=0, lost_samples=0, rejected_windows=0):
    return _pack("status", 0xF, dict(lock=lock, core_in_reset=core_in_reset, pll_reset=pll_reset,
                                     pll_enable=pll_enable, divider=divider,
                                     lost_packets=lost_packets, lost_samples=lost_samples,
                                     rejected_windows=rejected_windows))


def decode_report(word):
    """Fields of a report word as a dict."""
    word = _fit(word, 64, "report word")
    code = word >> 60
    kind = REPORT_KINDS.get(code, "unknown")
    fields = {"kind": kind, "kind_code": code}
    if kind == "unknown":
        fields["raw"] = word
        return fields
    for name, low, width, signed in REPORT_FIELDS[kind]:
        value = (word >> low) & ((1 << width) - 1)
        fields[name] = _signed(value, width) if signed else value
    if "flags" in fields:
        fields["flag_names"] = flag_names(fields["flags"])
    return fields


def format_report(word):
    """One readable line for a report word."""
    fields = decode_report(word)
    shown = ["%s=%s" % (name, value) for name, value in fields.items()
             if name not in ("kind", "kind_code", "flags", "flag_names", "reserved")]
    if "flag_names" in fields:
        shown.append("flags=" + ("|".join(fields["flag_names"]) or "none"))
    return "%016x %s %s" % (word, fields["kind"], " ".join(shown))


# command packets

def packet(opcode, **fields):
    """64-bit command packet from an opcode name or number and its fields.

    WINDOW also takes beams=[...] for beam0 to beam3.
    """
    if isinstance(opcode, str):
        name = opcode.upper()
        code = OPCODES[name]
    else:
        code = _fit(opcode, 4, "opcode")
        name = next((key for key, value in OPCODES.items() if value == code), None)
    if name == "WINDOW" and "beams" in fields:
        for index, beam in enumerate(fields.pop("beams")):
            fields["beam%d" % index] = beam
    layout = PACKET_FIELDS.get(name, ())
    known = {field[0] for field in layout}
    unknown = set(fields) - known
    if unknown:
        raise ValueError("%s has no field %s" % (name or hex(code), ", ".join(sorted(unknown))))
    word = code << 60
    for field, low, width in layout:
        word |= _fit(fields.get(field, 0), width, field) << low
    return word


def replica_packets(chips):
    """The eight REPLICA packets of a replica."""
    return [packet("REPLICA", word=word, index=index)
            for index, word in enumerate(words_from_replica(chips))]


# partition result port

def readout_data(entry, num_hyp=8):
    """res_data of an accumulator readout."""
    data = 0
    for h in range(num_hyp):
        data |= _fit(entry[h], 16, "entry") << (16 * h)
    return data


def segment_beats(S, num_hyp=8):
    """res_data beats that carry held segment sums."""
    vector = 0
    for m, (re, im) in enumerate(S):
        vector |= (_fit(re, 16, "S.re", True) << (32 * m)) | (_fit(im, 16, "S.im", True) << (32 * m + 16))
    _check_num_hyp(num_hyp)
    width = 16 * num_hyp
    count = -(-256 // width)
    return [(vector >> (width * beat)) & ((1 << width) - 1) for beat in range(count)]


# search

def _search_slots(slots, mask):
    mask = _fit(mask, 4, "mask")
    searched = [slot for slot in range(SLOTS) if (mask >> slot) & 1 and slot in slots]
    for slot in searched:
        bursts, beam = slots[slot]
        if len(bursts) != STREAMS:
            raise ValueError("slot %d has %d streams, not 8" % (slot, len(bursts)))
        if not 0 <= beam < BEAMS:
            raise ValueError("slot %d has beam %d" % (slot, beam))
    return searched


def _mask_of(slot_list):
    return sum(1 << slot for slot in slot_list)


def search_details(slots, mask, chips, scale, threshold, seq, commanded=False, dropped=False,
                   num_hyp=8):
    """Every figure of one search, report words included.

    seq is taken modulo 16, so a running search count can be passed.
    """
    _check_num_hyp(num_hyp)
    threshold = _fit(threshold, 19, "threshold")
    seq %= 16
    chips = _replica(chips)
    searched = _search_slots(slots, mask)
    details = {
        "slots": _mask_of(searched),
        "beams": sorted({slots[slot][1] for slot in searched}),
        "accumulators": [],
        "totals": {},
        "saturated": False,
        "beam": 0,
        "offset": 0,
        "hypothesis": 0,
        "metric": 0,
        "m_minus": None,
        "m0": 0,
        "m_plus": None,
        "D": None,
        "fraction": 0,
        "edge": False,
        "frequency_slots": 0,
        "P": (0, 0),
        "angle": 0,
        "frequency": 0,
    }

    # empty search
    if not searched:
        flags = flag_bits(dropped=dropped, empty=True, commanded=commanded)
        details["flags"] = flags
        details["timing_word"] = timing_word(seq, 0, 0, 0, 0, 0, 0, flags)
        details["frequency_word"] = frequency_word(seq, 0, 0, 0, flags)
        return details

    # correlate each stream
    bursts_by_slot = {slot: [_burst(burst) for burst in slots[slot][0]] for slot in searched}
    for stream in range(STREAMS):
        stream_slots = [(bursts_by_slot[slot][stream], slots[slot][1]) for slot in searched]
        details["accumulators"].append(accumulate(stream_slots, chips, scale, num_hyp))

    # sum the streams
    for beam in details["beams"]:
        rows = []
        for offset in range(OFFSETS):
            entries = [accumulator[beam][offset] for accumulator in details["accumulators"]]
            if any(ENTRY_MAX in entry for entry in entries):
                details["saturated"] = True
            rows.append([sum(entry[h] for entry in entries) for h in range(num_hyp)])
        details["totals"][beam] = rows

    # find the peak
    best = -1
    for beam in details["beams"]:
        for offset in range(OFFSETS):
            row = details["totals"][beam][offset]
            largest = max(row)
            if largest > best:
                best = largest
                details["beam"] = beam
                details["offset"] = offset
                details["hypothesis"] = row.index(largest)
    beam = details["beam"]
    offset = details["offset"]
    hypothesis = details["hypothesis"]
    details["metric"] = best
    details["m0"] = best

    # interpolate
    rows = details["totals"][beam]
    if offset > 0:
        details["m_minus"] = rows[offset - 1][hypothesis]
    if offset < OFFSETS - 1:
        details["m_plus"] = rows[offset + 1][hypothesis]
    details["edge"] = offset in (0, OFFSETS - 1)
    if not details["edge"]:
        details["D"], details["fraction"] = interpolate(details["m_minus"], best, details["m_plus"])

    # recompute at the peak
    estimate_slots = [slot for slot in searched if slots[slot][1] == beam]
    p_re = 0
    p_im = 0
    for slot in estimate_slots:
        for burst in bursts_by_slot[slot]:
            re, im = phase_product(_segment_sums(burst, chips, offset))
            p_re += re
            p_im += im
    details["frequency_slots"] = _mask_of(estimate_slots)
    details["P"] = (p_re, p_im)
    details["angle"] = cordic_angle(p_re, p_im)
    details["frequency"] = frequency_hz(details["angle"])

    # report words
    flags = flag_bits(detected=best >= threshold, saturated=details["saturated"], dropped=dropped,
                      edge=details["edge"], commanded=commanded)
    details["flags"] = flags
    details["timing_word"] = timing_word(seq, details["slots"], beam, offset, details["fraction"],
                                         hypothesis, best, flags)
    details["frequency_word"] = frequency_word(seq, details["frequency_slots"], details["frequency"],
                                               details["angle"], flags)
    return details


def search(slots, mask, chips, scale, threshold, seq, commanded=False, dropped=False, num_hyp=8):
    """(timing_word, frequency_word) of one search."""
    details = search_details(slots, mask, chips, scale, threshold, seq, commanded, dropped, num_hyp)
    return details["timing_word"], details["frequency_word"]

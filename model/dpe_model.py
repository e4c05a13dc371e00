"""Bit-accurate reference model of the DPE, one range bin at a time."""

POINTS = 128
CHANNELS = 4
PASSES = 7

INPUT_SAT = 1 << 1
OUTPUT_SAT = 1 << 2
TABLE_DROP = 1 << 3
MARKER_ERR = 1 << 4
IDLE = 1 << 0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return max(low, min(high, value))


def width(x):
    return (x if x >= 0 else ~x).bit_length() + 1


def bitrev7(index):
    return int(format(index, "07b")[::-1], 2)


def round_shift(value, shift):
    """floor(value * 2^-shift + 1/2) for any integer shift."""
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


# cube words

def unpack_cube(word):
    exponent = (word >> 56) & 0xF
    samples = []
    for c in range(CHANNELS):
        i = signed(word >> (14 * c + 7), 7)
        q = signed(word >> (14 * c), 7)
        samples.append((i, q))
    return exponent, samples


def pack_cube(exponent, samples, frame_start=False, bin_start=False):
    word = (exponent & 0xF) << 56
    word |= int(bin_start) << 60
    word |= int(frame_start) << 61
    for c, (i, q) in enumerate(samples):
        word |= (i & 0x7F) << (14 * c + 7)
        word |= (q & 0x7F) << (14 * c)
    return word


# tables

def twiddle(table, index):
    word = table[index]
    return signed(word >> 16, 16), signed(word, 16)


def window(table, chirp):
    word = table[64 + chirp // 2]
    return (word >> 16) & 0xFFFF if chirp % 2 == 0 else word & 0xFFFF


# reader arithmetic

def expand(mantissa, exponent):
    return clamp(mantissa << exponent, -32768, 32767)


def apply_window(x, coefficient):
    return clamp((x * coefficient + (1 << 14)) >> 15, -32768, 32767)


def load_bin(words, table):
    """Expanded and windowed samples, one list of 128 (I, Q) per channel."""
    channels = [[None] * POINTS for _ in range(CHANNELS)]
    status = 0
    for n, word in enumerate(words):
        exponent, samples = unpack_cube(word)
        if exponent >= 10:
            status |= INPUT_SAT
        coefficient = window(table, n)
        for c, (i, q) in enumerate(samples):
            x_i = apply_window(expand(i, exponent), coefficient)
            x_q = apply_window(expand(q, exponent), coefficient)
            channels[c][n] = (x_i, x_q)
    return channels, status


# transform

def block_width(block):
    return max(max(width(i), width(q)) for i, q in block)


def butterfly_twiddle(table, p, b):
    h = 64 >> p
    k = b % h
    if p == 0 and b >= 32:
        cosine, sine = twiddle(table, b - 32)
        return signed(-sine, 16), cosine
    return twiddle(table, k << p)


def butterfly_positions(p, b):
    h = 64 >> p
    g, k = divmod(b, h)
    i0 = 2 * h * g + k
    return i0, i0 + h


def run_pass(block, table, p, shift):
    out = list(block)
    for b in range(64):
        i0, i1 = butterfly_positions(p, b)
        a_i, a_q = block[i0][0] >> shift, block[i0][1] >> shift
        b_i, b_q = block[i1][0] >> shift, block[i1][1] >> shift
        d_i, d_q = a_i - b_i, a_q - b_q
        cosine, sine = butterfly_twiddle(table, p, b)
        out[i0] = (a_i + b_i, a_q + b_q)
        out[i1] = ((d_i * cosine + d_q * sine + (1 << 14)) >> 15,
                   (d_q * cosine - d_i * sine + (1 << 14)) >> 15)
    return out


def transform(block, table):
    """Seven DIF passes. Returns (D in position order, E, shifts)."""
    shifts = []
    for p in range(PASSES):
        shift = max(0, block_width(block) - 14)
        shifts.append(shift)
        block = run_pass(block, table, p, shift)
    for i, q in block:
        assert -32766 <= i <= 32766 and -32766 <= q <= 32766
    return block, sum(shifts), shifts


# recompressor

def recompress(values, exponent_of):
    """values: D components; exponent_of: block exponent E of each.

    Returns (e, mantissas, saturated) with v = D * 2^(E - 2)."""
    for e in range(16):
        mantissas = [round_shift(d, e + 2 - exponent) for d, exponent in zip(values, exponent_of)]
        if all(-64 <= m <= 63 for m in mantissas):
            return e, mantissas, False
    return 15, [clamp(m, -64, 63) for m in mantissas], True


# channel aligner

def magnitude(i, q):
    large, small = max(abs(i), abs(q)), min(abs(i), abs(q))
    return large + (small >> 1)


def align(samples, exponents):
    """samples: D (I, Q) of the four channels. Returns (field, saturated)."""
    e_max = max(exponents)
    total = sum(magnitude(i, q) >> (e_max - e) for (i, q), e in zip(samples, exponents))
    for f in range(16):
        n = round_shift(total, f + 2 - e_max)
        if n <= 4095:
            return (f << 12) | n, False
    return (15 << 12) | 4095, True


# one range bin

def process_bin(words, table):
    """Outputs of one bin of 128 words.

    Returns (cube words, CFAR data words, status bits, exponents)."""
    frame_start = bool(words[0] >> 61 & 1)
    channels, status = load_bin(words, table)
    if not words[0] >> 60 & 1 or any(w >> 60 & 1 for w in words[1:]):
        status |= MARKER_ERR

    spectra, exponents = [], []
    for block in channels:
        spectrum, exponent, _ = transform(block, table)
        spectra.append(spectrum)
        exponents.append(exponent)

    cube, fields = [], []
    for k in range(POINTS):
        position = bitrev7(k)
        samples = [spectra[c][position] for c in range(CHANNELS)]
        values = [x for sample in samples for x in sample]
        value_exponents = [e for e in exponents for _ in range(2)]
        e, mantissas, saturated = recompress(values, value_exponents)
        pairs = list(zip(mantissas[0::2], mantissas[1::2]))
        cube.append(pack_cube(e, pairs, frame_start and k == 0, k == 0))
        field, cfar_saturated = align(samples, exponents)
        fields.append(field)
        if saturated or cfar_saturated:
            status |= OUTPUT_SAT

    cfar = [fields[2 * j] | fields[2 * j + 1] << 16 for j in range(64)]
    return cube, cfar, status, exponents


# stream

def split_bins(words):
    """Drops words up to the first frame start, then cuts whole bins."""
    start = next((n for n, w in enumerate(words) if w >> 61 & 1), len(words))
    taken = words[start:]
    count = len(taken) // POINTS
    return [taken[POINTS * b:POINTS * (b + 1)] for b in range(count)]


def run_stream(words, table):
    """Expected outputs for input words that follow a core reset.

    Returns cube words, CFAR entries (frame_start, bin_start, data) and the
    sticky STATUS bits."""
    cube_out, cfar_out, status = [], [], 0
    for bin_words in split_bins(words):
        cube, cfar, bin_status, _ = process_bin(bin_words, table)
        frame_start = bool(bin_words[0] >> 61 & 1)
        cube_out.extend(cube)
        for j, data in enumerate(cfar):
            cfar_out.append((frame_start and j == 0, j == 0, data))
        status |= bin_status
    return cube_out, cfar_out, status


def cfar_value(entry):
    frame_start, bin_start, data = entry
    return int(frame_start) << 33 | int(bin_start) << 32 | data


# standard table

def standard_twiddles():
    import math
    words = []
    for t in range(64):
        angle = 2 * math.pi * t / POINTS
        cosine = min(32767, math.floor(32768 * math.cos(angle) + 0.5))
        sine = min(32767, math.floor(32768 * math.sin(angle) + 0.5))
        words.append((cosine & 0xFFFF) << 16 | (sine & 0xFFFF))
    return words


def window_words(coefficients):
    return [(coefficients[2 * j] & 0xFFFF) << 16 | (coefficients[2 * j + 1] & 0xFFFF) for j in range(64)]


def standard_table(coefficients=None):
    if coefficients is None:
        coefficients = [0x8000] * POINTS
    return standard_twiddles() + window_words(coefficients)

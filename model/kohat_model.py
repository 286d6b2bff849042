# ============================================================================
# kohat_model.py : bit-exact reference model of the datapath
# ============================================================================
"""Bit-exact model of the kohat_acq datapath and its packet formats.

Complex values are (I, Q) tuples of Python ints. Memory words are ints.
Every function follows the arithmetic of the specification, section 3,
and the word layouts of doc/interface.rst.
"""

import math

RULE = "grid"

POINTS = 512
LAGS = 256
HYPOTHESES = 12
PHASES = 128
TAPS = 8
RING = 1024

MARKER = 0xA5
RESYNC_WORD = 0x5A5A5A5A

OP_REG_WRITE = 0x1
OP_REG_READ = 0x2
OP_MEM_WRITE = 0x3
OP_MEM_READ = 0x4
OP_RESULT = 0x8

REG_CONTROL = 0x00
REG_THRESHOLD = 0x04
REG_PLANE_SHIFT = 0x05
REG_SCALE0 = 0x10

MEM_RING0 = 0
MEM_RING1 = 1
MEM_COEF0 = 2
MEM_COEF1 = 3
MEM_WORK0 = 4
MEM_WORK1 = 5
MEM_REPLICA = 6
MEM_PLANE0 = 7

# scale bounds of the two span rules
SCALE_MIN_GRID    = 0x8101
SCALE_MIN_REFINED = 0x8123
SCALE_MAX         = 0xBE60
SCALE_MIN         = SCALE_MIN_REFINED if RULE == "refined" else SCALE_MIN_GRID

# identification word: 0x4B41, interface version, span-rule revision
ID_GRID    = 0x4B410100
ID_REFINED = 0x4B410101

# Refined span rule, (256 k + D* - 192) S < 2^31. The 192 is half a lag
# plus the margin m = 1/4 lag, in 1/256 of a lag.
SPAN_LIMIT      = 1 << 31
SPAN_OFFSET     = 192
SATURATED_DELAY = -128

# Repeat flags of word A, bit 18 upper and bit 17 lower, by variant. U0 and
# L1S are the narrowest that flag every double of the boundary sweep, also
# with the offset off by m. A saturated cell can repeat at lag 2, which the
# lag-1 forms miss.
UPPER_FLAGS = {
    "U64": lambda k, delay, scale: (256 * k + delay - 64) * scale >= SPAN_LIMIT,
    "U0": lambda k, delay, scale: k * scale >= 1 << 23,
}
LOWER_FLAGS = {
    "L64": lambda k, delay, scale: k == 1 and delay < -64,
    "L0": lambda k, delay, scale: k == 1 and delay <= 0,
    "L1": lambda k, delay, scale: k == 1,
    "L0S": lambda k, delay, scale: (k == 1 and delay <= 0) or (k == 2 and delay == SATURATED_DELAY),
    "L1S": lambda k, delay, scale: k == 1 or (k == 2 and delay == SATURATED_DELAY),
}
UPPER_FLAG = "U0"
LOWER_FLAG = "L1S"


# ---------------------------------------------------------------- primitives

def sat16(v):
    """Limit v to -32768..32767."""
    return -32768 if v < -32768 else 32767 if v > 32767 else v


def satu16(v):
    """Limit a non-negative v to 65535."""
    return 65535 if v > 65535 else v


def rsh(v, k):
    """Rounding arithmetic right shift, rsh(v, 0) = v."""
    return v if k == 0 else (v + (1 << (k - 1))) >> k


def signed(v, bits):
    """Two's complement value of the low bits of v."""
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def bitreverse(v, bits):
    """Reverse the low bits of v."""
    r = 0
    for _ in range(bits):
        r = (r << 1) | (v & 1)
        v >>= 1
    return r


def parity(v):
    """XOR of the bits of v."""
    return bin(v).count("1") & 1


# ---------------------------------------------------------------- twiddles

QUARTER = [int(math.floor(16384 * math.sin(2 * math.pi * m / 512) + 0.5)) for m in range(129)]


def sine(m):
    """S(m) of the quarter-wave table, m in 0..511."""
    m %= POINTS
    if m <= 128:
        return QUARTER[m]
    if m <= 256:
        return QUARTER[256 - m]
    if m <= 384:
        return -QUARTER[m - 256]
    return -QUARTER[512 - m]


def twiddle(m):
    """W^m as (re, im) = (C(m), -S(m)); W^-m is twiddle(512 - m)."""
    m %= POINTS
    return sine(m + 128), -sine(m)


# ---------------------------------------------------------------- resampler

def unpack_sample(word):
    """24-bit ring word to (I, Q), I in [11:0], Q in [23:12]."""
    return signed(word, 12), signed(word >> 12, 12)


def pack_sample(i, q):
    """(I, Q) of 12 bits each to the 24-bit stream and ring word."""
    return ((q & 0xFFF) << 12) | (i & 0xFFF)


def resample(ring, coef, scale, base_block):
    """Resampler outputs of one hypothesis (section 3.1).

    ring: 1024 sample words indexed by sample number mod 1024.
    coef: coef[p][j], 128 phases of 8 signed taps (Q1.15).
    Returns (list of 512 (I, Q), first_shift).
    """
    base = 256 * base_block
    out = []
    for k in range(POINTS):
        pos = k * scale
        i = pos >> 15
        p = (pos >> 8) & 127
        acc_i = 0
        acc_q = 0
        for j in range(TAPS):
            x_i, x_q = unpack_sample(ring[(base + i + j) % RING])
            acc_i += coef[p][j] * x_i
            acc_q += coef[p][j] * x_q
        out.append((sat16((acc_i + 1024) >> 11), sat16((acc_q + 1024) >> 11)))
    return out, stage_shift(out)


# ---------------------------------------------------------------- transforms

def stage_shift(values):
    """Block-floating-point shift (section 3.2) over (I, Q) pairs or plain ints."""
    shift = 0
    for v in values:
        for c in (v if isinstance(v, tuple) else (v,)):
            if c < -16384 or c > 16383:
                return 2
            if c < -8192 or c > 8191:
                shift = 1
    return shift


def butterfly(a, b, w, sh):
    """Multiply-first butterfly (section 3.4); returns (a', b')."""
    t_i = (b[0] * w[0] - b[1] * w[1] + 8192) >> 14
    t_q = (b[0] * w[1] + b[1] * w[0] + 8192) >> 14
    a_out = (sat16(rsh(a[0] + t_i, sh)), sat16(rsh(a[1] + t_q, sh)))
    b_out = (sat16(rsh(a[0] - t_i, sh)), sat16(rsh(a[1] - t_q, sh)))
    return a_out, b_out


def forward_stage(buf, half, sh):
    """One forward stage of half-span L = half, in place."""
    groups = 256 // half
    bits = groups.bit_length() - 1
    for g in range(groups):
        w = twiddle(half * bitreverse(g, bits))
        for j in range(half):
            a = 2 * half * g + j
            b = a + half
            buf[a], buf[b] = butterfly(buf[a], buf[b], w, sh)


def inverse_stage(buf, half, sh):
    """One inverse stage of half-span L = half, in place."""
    for g in range(256 // half):
        for j in range(half):
            w = twiddle(POINTS - j * 256 // half)
            a = 2 * half * g + j
            b = a + half
            buf[a], buf[b] = butterfly(buf[a], buf[b], w, sh)


def fft_forward(buf, first_shift):
    """Forward transform (section 3.5), natural order in, bit-reversed out.

    Returns (new buffer, list of the 9 stage shifts).
    """
    buf = list(buf)
    shifts = []
    sh = first_shift
    for stage in range(9):
        shifts.append(sh)
        forward_stage(buf, 256 >> stage, sh)
        sh = stage_shift(buf)
    return buf, shifts


def spectral_multiply(buf, replica):
    """Point a times replica row a (section 3.6), no shift."""
    out = []
    for (a_i, a_q), (r_i, r_q) in zip(buf, replica):
        out.append((sat16((a_i * r_i - a_q * r_q + 16384) >> 15),
                    sat16((a_i * r_q + a_q * r_i + 16384) >> 15)))
    return out


def fft_inverse(buf, first_shift):
    """Inverse transform (section 3.7), bit-reversed order in, natural out.

    first_shift is stage_shift() of the spectral multiply's outputs.
    Returns (new buffer, list of the 9 stage shifts).
    """
    buf = list(buf)
    shifts = []
    sh = first_shift
    for stage in range(9):
        shifts.append(sh)
        inverse_stage(buf, 1 << stage, sh)
        sh = stage_shift(buf)
    return buf, shifts


def hypothesis_detail(ring, coef, replica, scale, base_block):
    """Every intermediate of one hypothesis, as a dict (for unit benches)."""
    resampled, first_shift = resample(ring, coef, scale, base_block)
    spectrum, forward_shifts = fft_forward(resampled, first_shift)
    product = spectral_multiply(spectrum, replica)
    lags, inverse_shifts = fft_inverse(product, stage_shift(product))
    return {
        "resampled": resampled,
        "first_shift": first_shift,
        "spectrum": spectrum,
        "forward_shifts": forward_shifts,
        "product": product,
        "inverse_shifts": inverse_shifts,
        "buffer": lags,
        "lags": lags[:LAGS],
        "exponent": sum(forward_shifts) + sum(inverse_shifts),
    }


def hypothesis(ring, coef, replica, scale, base_block):
    """Lags 0..255 as (I, Q) and the exponent E of one hypothesis.

    replica: 512 (I, Q) in row order (row a holds bin bitreverse9(a)).
    """
    d = hypothesis_detail(ring, coef, replica, scale, base_block)
    return d["lags"], d["exponent"]


# ---------------------------------------------------------------- plane

def magnitude(lags, exponent, plane_shift):
    """256 plane values of one hypothesis (section 3.8).

    For d < 0 the shifted power is also limited to 65535, because a plane
    value has 16 bits.
    """
    d = 2 * exponent - plane_shift
    out = []
    for y_i, y_q in lags:
        power = y_i * y_i + y_q * y_q
        out.append(satu16(power << d) if d >= 0 else satu16(power >> -d))
    return out


def _cell(plane, h, k):
    return plane[h][k] if 0 <= h < HYPOTHESES else -1


def _ratio(low, high, centre):
    """-sign(low - high) * floor(128 |low - high| / |low + high - 2 centre|)."""
    diff = low - high
    den = abs(low + high - 2 * centre)
    if diff == 0 or den == 0:
        return 0
    magnitude_ = (128 * abs(diff)) // den
    return -magnitude_ if diff > 0 else magnitude_


def rule_of(rule):
    """The span rule in force: `rule`, or RULE when it is None."""
    rule = RULE if rule is None else rule
    if rule not in ("grid", "refined"):
        raise ValueError("unknown span rule %r" % (rule,))
    return rule


def scale_min(rule=None):
    """Lowest legal scale word of the span rule."""
    return SCALE_MIN_REFINED if rule_of(rule) == "refined" else SCALE_MIN_GRID


def identification(rule=None):
    """Identification word of the span rule (ID register, reset notice)."""
    return ID_REFINED if rule_of(rule) == "refined" else ID_GRID


def span_delay(plane, h, k):
    """D* of cell (h, k): its delay offset, or -128 when it is saturated."""
    delay, _, saturated = interpolate(plane, h, k)
    return SATURATED_DELAY if saturated else delay


def in_span(k, scale, delay, rule=None):
    """Accepted-span test of lag k; delay is D*, used by the refined rule."""
    if rule_of(rule) == "grid":
        return k * scale < 257 * 32768
    return (256 * k + delay - SPAN_OFFSET) * scale < SPAN_LIMIT


def span_flags(k, scale, delay, upper=None, lower=None):
    """Repeat flags of an accepted lag k, bit 1 upper and bit 0 lower."""
    upper_test = UPPER_FLAGS[UPPER_FLAG if upper is None else upper]
    lower_test = LOWER_FLAGS[LOWER_FLAG if lower is None else lower]
    return (int(upper_test(k, delay, scale)) << 1) | int(lower_test(k, delay, scale))


def candidates(plane, scales, threshold, plane_sum, span=True, rule=None):
    """Every arrival candidate of section 3.9, in scan order, as (h, k, v).

    span=False drops the accepted-span rule (for test diagnostics).
    """
    rule = rule_of(rule)
    found = []
    for h in range(HYPOTHESES):
        for k in range(1, LAGS - 1):
            v = plane[h][k]
            earlier = (_cell(plane, h - 1, k - 1), _cell(plane, h - 1, k),
                       _cell(plane, h - 1, k + 1), _cell(plane, h, k - 1))
            later = (_cell(plane, h, k + 1), _cell(plane, h + 1, k - 1),
                     _cell(plane, h + 1, k), _cell(plane, h + 1, k + 1))
            if not all(v > e for e in earlier):
                continue
            if not all(v >= e for e in later):
                continue
            if not v * 786432 > threshold * plane_sum:
                continue
            if span:
                delay = span_delay(plane, h, k) if rule == "refined" else 0
                if not in_span(k, scales[h], delay, rule):
                    continue
            found.append((h, k, v))
    return found


def interpolate(plane, h, k):
    """(delay_offset, scale_offset, saturated) of cell (h, k), section 3.10."""
    c = plane[h][k]
    if c == 65535:
        return 0, 0, True
    left = plane[h][k - 1]
    right = plane[h][k + 1]
    up = plane[h - 1][k] if h > 0 else 0
    down = plane[h + 1][k] if h < HYPOTHESES - 1 else 0
    return _ratio(left, right, c), _ratio(up, down, c), False


def peak_search(plane, scales, threshold, plane_sum, slots=4, rule=None):
    """Strongest arrivals of the plane (sections 3.9 and 3.10).

    plane: plane[h][k], 12 x 256 values. scales: 12 scale words.
    Returns up to `slots` tuples (h, lag, value, saturated, delay_offset,
    scale_offset), strongest first, with the repeat flags as a seventh
    element under the refined rule. slots=None keeps every candidate.
    """
    rule = rule_of(rule)
    ranked = []
    for cand in candidates(plane, scales, threshold, plane_sum, rule=rule):
        pos = len(ranked)
        for n, entry in enumerate(ranked):
            if entry[2] < cand[2]:
                pos = n
                break
        if slots is not None and pos >= slots:
            continue
        ranked.insert(pos, cand)
        if slots is not None:
            del ranked[slots:]
    arrivals = []
    for h, k, v in ranked:
        delay, scale, saturated = interpolate(plane, h, k)
        if rule == "grid":
            arrivals.append((h, k, v, saturated, delay, scale))
        else:
            flags = span_flags(k, scales[h], SATURATED_DELAY if saturated else delay)
            arrivals.append((h, k, v, saturated, delay, scale, flags))
    return arrivals


def arrival_words(arrival):
    """Words A and B of one arrival (interface section 4.6)."""
    h, k, v, saturated, delay, scale = arrival[:6]
    flags = arrival[6] if len(arrival) > 6 else 0
    word_a = (h << 28) | (k << 20) | (flags << 17) | (int(saturated) << 16) | v
    word_b = ((scale & 0xFFFF) << 16) | (delay & 0xFFFF)
    return word_a, word_b


# ---------------------------------------------------------------- block

def block_detail(ring, coef, replica, scales, threshold, plane_shift, block_number, overrun=0, rule=None):
    """Plane, exponents, plane sum, arrivals and result words of one block."""
    base_block = (block_number - 2) % 4
    plane = []
    exponents = []
    for h in range(HYPOTHESES):
        lags, exponent = hypothesis(ring, coef, replica, scales[h], base_block)
        plane.append(magnitude(lags, exponent, plane_shift))
        exponents.append(exponent)
    plane_sum = sum(sum(row) for row in plane)
    arrivals = peak_search(plane, scales, threshold, plane_sum, rule=rule)
    words = [header(OP_RESULT, overrun & 1, len(arrivals)), block_number & 0xFFFFFFFF, plane_sum]
    for n in range(4):
        words.extend(arrival_words(arrivals[n]) if n < len(arrivals) else (0, 0))
    return {
        "plane": plane,
        "exponents": exponents,
        "plane_sum": plane_sum,
        "arrivals": arrivals,
        "words": words,
    }


def process_block(ring, coef, replica, scales, threshold, plane_shift, block_number, overrun=0, rule=None):
    """The 11 words of block N's result packet (header first).

    ring: 1024 sample words as stored when block N is processed.
    replica: 512 (I, Q) in row order. scales: 12 scale words.
    """
    return block_detail(ring, coef, replica, scales, threshold, plane_shift,
                        block_number, overrun, rule)["words"]


def ring_after(samples, count):
    """Ring contents (1024 words) after the first `count` stream samples."""
    ring = [0] * RING
    for n in range(count):
        ring[n % RING] = samples[n] & 0xFFFFFF
    return ring


# ---------------------------------------------------------------- packets

def header(opcode, target, index):
    """Packet header word with marker and check byte."""
    middle = ((opcode & 0xF) << 4) | (target & 0xF)
    index &= 0xFF
    check = MARKER ^ middle ^ index ^ 0xFF
    return (MARKER << 24) | (middle << 16) | (index << 8) | check


def argument(count, row):
    """Memory packet argument word for count + 1 words from row."""
    return ((count & 0x1FF) << 16) | (row & 0x1FF)


def reg_write(index, value):
    """REG_WRITE packet words."""
    return [header(OP_REG_WRITE, 0, index), value & 0xFFFFFFFF]


def reg_read(index):
    """REG_READ packet words."""
    return [header(OP_REG_READ, 0, index)]


def mem_write(mem, row, words):
    """MEM_WRITE packet words: header, argument, data."""
    return [header(OP_MEM_WRITE, mem, 0), argument(len(words) - 1, row)] + [w & 0xFFFFFFFF for w in words]


def mem_read(mem, row, count):
    """MEM_READ packet words for `count` rows from row."""
    return [header(OP_MEM_READ, mem, 0), argument(count - 1, row)]


# ---------------------------------------------------------------- memory words

def pack_iq(i, q):
    """Working buffer or replica word {Q[15:0], I[15:0]}."""
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_iq(word):
    """{Q, I} word to (I, Q)."""
    return signed(word, 16), signed(word >> 16, 16)


def coef_words(coef):
    """(coef0 rows, coef1 rows), 256 words each, from coef[p][j]."""
    bank0 = []
    bank1 = []
    for p in range(PHASES):
        c = [t & 0xFFFF for t in coef[p]]
        bank0 += [(c[1] << 16) | c[0], (c[5] << 16) | c[4]]
        bank1 += [(c[3] << 16) | c[2], (c[7] << 16) | c[6]]
    return bank0, bank1


def replica_rows(bins):
    """Row-ordered replica (row a = bin bitreverse9(a)) from 512 bins."""
    return [bins[bitreverse(a, 9)] for a in range(POINTS)]


def replica_words(rows):
    """512 replica memory words from row-ordered (I, Q)."""
    return [pack_iq(i, q) for i, q in rows]


def work_words(buf):
    """(work0 rows, work1 rows), 256 words each, from 512 points."""
    banks = ([0] * 256, [0] * 256)
    for a, (i, q) in enumerate(buf):
        banks[parity(a)][a >> 1] = pack_iq(i, q)
    return banks


def plane_words(plane):
    """(plane0, plane1, plane2) rows, 512 words each, from plane[h][k]."""
    banks = ([0] * 512, [0] * 512, [0] * 512)
    for h in range(HYPOTHESES):
        for m in range(128):
            banks[h % 3][(h // 3) * 128 + m] = (plane[h][2 * m + 1] << 16) | plane[h][2 * m]
    return banks


def ring_words(ring):
    """(ring0 rows, ring1 rows), 512 words each, from 1024 sample words."""
    return [ring[n] for n in range(0, RING, 2)], [ring[n] for n in range(1, RING, 2)]

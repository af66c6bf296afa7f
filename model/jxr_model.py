#!/usr/bin/env python3
"""Bit-exact reference model of the Pherkad-JXR strip encoder."""

import argparse
import os
import random
import signal
import sys

STRIP_WIDTH = 256
STRIP_LINES = 16
PIXELS_PER_STRIP = STRIP_WIDTH * STRIP_LINES
LANES = 2
MB_CYCLES = 768 // LANES
DECISION_STALL = 64

DEFAULT_QP = (0x30, 0x40, 0x50, 0x60)
DEFAULT_BUDGET = 40960

SHARE = 2560
CODE_FIFO_DEPTH = 32
CAP = 8 * CODE_FIFO_DEPTH
BIAS_LIMIT = 65535
MB_OVERHEAD_BITS = 53

INITIAL_SCAN = (1, 4, 8, 5, 2, 3, 6, 9, 12, 13, 10, 7, 11, 14, 15)

TABLE_LENGTHS = (
    (2, 2, 3, 4, 4, 5, 5, 6, 5, 6, 6, 7, 6, 7, 8, 8),
    (3, 3, 3, 4, 4, 4, 4, 5, 4, 5, 5, 6, 5, 6, 6, 6),
    (4, 4, 3, 3, 4, 4, 3, 4, 4, 6, 4, 4, 6, 6, 6, 6),
)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hex16(value):
    return "%04x" % (value & 0xFFFF)


def check16(value):
    assert -32768 <= value <= 32767, "coefficient %d does not fit 16 bits" % value
    return value


def saturate(value, low, high):
    return low if value < low else high if value > high else value


# Configuration word

def make_config(qp=DEFAULT_QP, budget=DEFAULT_BUDGET, reserved=0):
    word = 0
    for k in range(4):
        word |= (qp[k] & 0xFF) << (8 * k)
    return word | ((budget & 0xFFFF) << 32) | ((reserved & 0xFFFF) << 48)


def config_fields(word):
    qp = tuple((word >> (8 * k)) & 0xFF for k in range(4))
    return qp, (word >> 32) & 0xFFFF


DEFAULT_CONFIG = make_config()


# Pixel order

def link_index(x, y):
    """Position on the host link of pixel (x, y) of a strip."""
    m = x >> 4
    j = ((y >> 2) << 2) | ((x >> 2) & 3)
    i = ((y & 3) << 2) | (x & 3)
    return (m << 8) | (j << 4) | i


def link_position(n):
    m, j, i = n >> 8, (n >> 4) & 15, n & 15
    return 16 * m + 4 * (j & 3) + (i & 3), 4 * (j >> 2) + (i >> 2)


def raster_to_link(rows):
    """rows[y][x] of 24-bit pixels (16 x 256) to the strip's link order."""
    pixels = [0] * PIXELS_PER_STRIP
    for y in range(STRIP_LINES):
        for x in range(STRIP_WIDTH):
            pixels[link_index(x, y)] = rows[y][x]
    return pixels


def link_to_raster(pixels):
    rows = [[0] * STRIP_WIDTH for _ in range(STRIP_LINES)]
    for n, value in enumerate(pixels):
        x, y = link_position(n)
        rows[y][x] = value
    return rows


# Colour conversion

def rgb_to_ycocg(rgb):
    r, g, b = (rgb >> 16) & 0xFF, (rgb >> 8) & 0xFF, rgb & 0xFF
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y - 128, co, cg


def ycocg_to_rgb(y, co, cg):
    t = (y + 128) - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return (r << 16) | (g << 8) | b


# Lifting steps

def t_h(a, b, c, d, rounding):
    a += d
    b -= c
    t1 = (a - b + rounding) >> 1
    t2 = c
    c = t1 - d
    d = t1 - t2
    a -= d
    b += c
    return a, b, c, d


def t_odd(a, b, c, d):
    b -= c
    a += d
    c += (b + 1) >> 1
    d = ((a + 1) >> 1) - d
    b -= (3 * a + 4) >> 3
    a += (3 * b + 4) >> 3
    d -= (3 * c + 4) >> 3
    c += (3 * d + 4) >> 3
    d += b >> 1
    c -= (a + 1) >> 1
    b -= d
    a += c
    return a, b, c, d


def t_oddodd(a, b, c, d):
    b = -b
    c = -c
    d += a
    c -= b
    t1 = d >> 1
    t2 = c >> 1
    a -= t1
    b += t2
    a += (3 * b + 4) >> 3
    b -= (3 * a + 3) >> 2
    a += (3 * b + 3) >> 3
    b -= t2
    a += t1
    c += b
    d -= a
    return a, b, c, d


# T_h undoes itself because t1 is recomputed from the same a - b.
inverse_t_h = t_h


def inverse_t_odd(a, b, c, d):
    a -= c
    b += d
    c += (a + 1) >> 1
    d -= b >> 1
    c -= (3 * d + 4) >> 3
    d += (3 * c + 4) >> 3
    a -= (3 * b + 4) >> 3
    b += (3 * a + 4) >> 3
    d = ((a + 1) >> 1) - d
    c -= (b + 1) >> 1
    a -= d
    b += c
    return a, b, c, d


def inverse_t_oddodd(a, b, c, d):
    c -= b
    d += a
    t1 = d >> 1
    t2 = c >> 1
    b += t2
    a -= t1
    a -= (3 * b + 3) >> 3
    b += (3 * a + 3) >> 2
    a -= (3 * b + 4) >> 3
    a += t1
    b -= t2
    d -= a
    c += b
    return a, -b, -c, d


FCT_FIRST = ((0, 3, 12, 15), (5, 6, 9, 10), (1, 2, 13, 14), (4, 7, 8, 11))
FCT_SECOND = (
    (t_h, (0, 1, 4, 5)),
    (t_odd, (2, 3, 6, 7)),
    (t_odd, (8, 12, 9, 13)),
    (t_oddodd, (10, 11, 14, 15)),
)
INVERSE_STEP = {t_h: inverse_t_h, t_odd: inverse_t_odd, t_oddodd: inverse_t_oddodd}


def fct4x4(block):
    x = list(block)
    for a, b, c, d in FCT_FIRST:
        x[a], x[b], x[c], x[d] = t_h(x[a], x[b], x[c], x[d], 0)
    for step, (a, b, c, d) in FCT_SECOND:
        if step is t_h:
            x[a], x[b], x[c], x[d] = t_h(x[a], x[b], x[c], x[d], 1)
        else:
            x[a], x[b], x[c], x[d] = step(x[a], x[b], x[c], x[d])
    return x


def inverse_fct4x4(coefficients):
    x = list(coefficients)
    for step, (a, b, c, d) in reversed(FCT_SECOND):
        if step is t_h:
            x[a], x[b], x[c], x[d] = inverse_t_h(x[a], x[b], x[c], x[d], 1)
        else:
            x[a], x[b], x[c], x[d] = INVERSE_STEP[step](x[a], x[b], x[c], x[d])
    for a, b, c, d in FCT_FIRST:
        x[a], x[b], x[c], x[d] = inverse_t_h(x[a], x[b], x[c], x[d], 0)
    return x


# Macroblock transform and pass-one layout

def mb_components(mb_pixels):
    """Three lists of 256 values (Y', Co, Cg) in link order (block j, pixel i)."""
    planes = ([], [], [])
    for rgb in mb_pixels:
        for c, value in enumerate(rgb_to_ycocg(rgb)):
            planes[c].append(value)
    return planes


def first_stage(plane):
    return [fct4x4(plane[16 * j:16 * j + 16]) for j in range(16)]


def second_stage(blocks):
    return fct4x4([blocks[j][0] for j in range(16)])


def pass_one_array(blocks, lp_block):
    array = list(lp_block)
    for j in range(16):
        array.extend(blocks[j][1:16])
    for value in array:
        check16(value)
    return array


def array_to_words(array):
    words = []
    for w in range(64):
        word = 0
        for k in range(4):
            word |= (array[4 * w + k] & 0xFFFF) << (16 * k)
        words.append(word)
    return words


def words_to_array(words):
    return [to_signed(word >> (16 * k), 16) for word in words for k in range(4)]


def hp_index(j, h):
    """Array position of HP coefficient h (1..15) of block j in the pass-one layout."""
    return 16 + 15 * j + h - 1


# Quantizer

def qp_step(qp):
    if qp < 16:
        man, exp = max(qp, 1), 0
    else:
        man, exp = 16 + (qp & 15), (qp >> 4) - 1
    return man, exp, man << exp


RECIPROCAL = [0] + [-(-65536 // man) for man in range(1, 32)]


def quantize(value, qp):
    man, exp, step = qp_step(qp)
    magnitude = ((((abs(value) + (step >> 1)) >> exp) * RECIPROCAL[man]) >> 16)
    return -magnitude if value < 0 else magnitude


def dequantize(level, qp):
    return level * qp_step(qp)[2]


def estimate_shift(qp):
    man, exp, _ = qp_step(qp)
    return exp + man.bit_length() - 1


# Pass-one estimates

def mb_estimates(arrays, qps):
    est = []
    for qp in qps:
        shift = estimate_shift(qp)
        total = MB_OVERHEAD_BITS
        for array in arrays:
            for value in array:
                v = abs(value) >> shift
                if v:
                    total += 3 + 2 * v.bit_length()
        est.append(min(65535, total))
    activity = 0
    for array in arrays:
        for value in array[16:]:
            activity += min(abs(value), 255)
    return est, min(65535, activity)


def qmap_words(strip_parity, m, est, activity):
    base = 2 * (16 * strip_parity + m)
    word = 0
    for k in range(4):
        word |= est[k] << (16 * k)
    return {base: activity, base + 1: word}


# Rate control

def rate_decide(budget, bias, est, act):
    """Quantizer index per MB for one strip from its pass-one record."""
    upper = min(65535, budget + (budget >> 1))
    target = saturate(budget - bias, budget >> 1, upper)
    sums = [sum(est[m][k] for m in range(16)) for k in range(4)]
    base = 3
    for k in range(4):
        if sums[k] <= target:
            base = k
            break
    mean = sum(act) >> 4
    backlog = 0
    qidx = []
    prefs = []
    for m in range(16):
        if act[m] > mean + (mean >> 1):
            pref = min(base + 1, 3)
        elif act[m] < (mean >> 1):
            pref = max(base - 1, 0)
        else:
            pref = base
        q = 3
        for k in range(pref, 4):
            if max(0, backlog + est[m][k] - SHARE) <= CAP:
                q = k
                break
        backlog = max(0, backlog + est[m][q] - SHARE)
        prefs.append(pref)
        qidx.append(q)
    e13 = sum(est[m][qidx[m]] for m in range(14))
    return {"target": target, "sums": sums, "base": base, "mean": mean,
            "prefs": prefs, "qidx": qidx, "e13": e13}


def bias_update(bias, c13, e13):
    return saturate((bias + c13 - e13) >> 1, -BIAS_LIMIT, BIAS_LIMIT)


# Adaptive scan

class ScanState:
    def __init__(self):
        self.order = list(INITIAL_SCAN)
        self.count = [0] * 15
        self.blocks = 0

    def copy(self):
        other = ScanState()
        other.order = list(self.order)
        other.count = list(self.count)
        other.blocks = self.blocks
        return other

    def update(self, scanned):
        for p in range(15):
            if scanned[p]:
                self.count[p] = min(self.count[p] + 1, 255)
        for p in range(self.blocks & 1, 14, 2):
            if self.count[p + 1] > self.count[p]:
                self.order[p], self.order[p + 1] = self.order[p + 1], self.order[p]
                self.count[p], self.count[p + 1] = self.count[p + 1], self.count[p]
        self.blocks += 1


# Quantizer pass: pass-two layout and side information

def quantize_mb(arrays, qp, scans):
    """Quantize one MB in place order; scans (one per component) advance."""
    results = []
    for c in range(3):
        array = arrays[c]
        out = [quantize(array[pos], qp) for pos in range(16)]
        for j in range(16):
            order = scans[c].order
            scanned = [quantize(array[hp_index(j, h)], qp) for h in order]
            out.extend(scanned)
            scans[c].update(scanned)
        for value in out:
            check16(value)
        results.append(out)
    return results


def last_nonzero(values):
    last = 0
    for p, value in enumerate(values):
        if value:
            last = p
    return last


def side_info(array):
    """nzword, lpflag, cbp (bit j = block j) and last positions of one MB-component."""
    nzword = 0
    for w in range(64):
        if any(array[4 * w:4 * w + 4]):
            nzword |= 1 << w
    lp = array[0:16]
    cbp = 0
    last = [last_nonzero(lp)]
    for j in range(16):
        hp = array[16 + 15 * j:31 + 15 * j]
        if any(hp):
            cbp |= 1 << j
        last.append(last_nonzero(hp))
    return {"nzword": nzword, "lpflag": int(any(lp)), "cbp": cbp, "last": last}


# Entropy coder

def canonical_codes(lengths):
    codes = [0] * len(lengths)
    code = None
    previous = 0
    for length, idx in sorted((length, idx) for idx, length in enumerate(lengths)):
        code = 0 if code is None else (code + 1) << (length - previous)
        codes[idx] = code
        previous = length
    return codes


TABLE_CODES = tuple(canonical_codes(lengths) for lengths in TABLE_LENGTHS)


class Context:
    def __init__(self):
        self.table = 1
        self.du = 0
        self.dd = 0

    def copy(self):
        other = Context()
        other.table, other.du, other.dd = self.table, self.du, self.dd
        return other

    def adapt(self, idx):
        t = self.table
        if t < 2:
            self.du = saturate(self.du + TABLE_LENGTHS[t][idx] - TABLE_LENGTHS[t + 1][idx], -64, 63)
        if t > 0:
            self.dd = saturate(self.dd + TABLE_LENGTHS[t][idx] - TABLE_LENGTHS[t - 1][idx], -64, 63)
        if t < 2 and self.du >= 8:
            self.table = t + 1
            self.du = self.dd = 0
        elif t > 0 and self.dd >= 8:
            self.table = t - 1
            self.du = self.dd = 0


def symbol_fields(context, value, run, last):
    """Fields of one run-level symbol; the context adapts."""
    magnitude = abs(value)
    idx = last + 2 * (magnitude > 1) + 4 * min(run, 3)
    t = context.table
    fields = [(TABLE_CODES[t][idx], TABLE_LENGTHS[t][idx], "vlc t%d i%d" % (t, idx))]
    if run >= 3:
        fields.append((run - 3, 4, "run"))
    if magnitude >= 2:
        x = magnitude - 1
        fields.append((x, 2 * x.bit_length() - 1, "level"))
    fields.append((int(value < 0), 1, "sign"))
    context.adapt(idx)
    return fields


def block_fields(context, values):
    fields = []
    positions = [p for p, value in enumerate(values) if value]
    previous = -1
    for n, p in enumerate(positions):
        fields.extend(symbol_fields(context, values[p], p - previous - 1, int(n == len(positions) - 1)))
        previous = p
    return fields


def mb_fields(arrays, qidx, contexts):
    """Every field of one MB record in emission order as (bits, length, label)."""
    lp_context, hp_context = contexts
    fields = [(qidx, 2, "qidx")]
    for c in range(3):
        array = arrays[c]
        lp = array[0:16]
        lpflag = int(any(lp))
        fields.append((lpflag, 1, "lpflag c%d" % c))
        if lpflag:
            fields.extend(block_fields(lp_context, lp))
        hp_blocks = [array[16 + 15 * j:31 + 15 * j] for j in range(16)]
        flags = [int(any(hp)) for hp in hp_blocks]
        # Sent with block 0 first, so the field is cbp[0:15] bit-reversed.
        field = 0
        for j in range(16):
            field = (field << 1) | flags[j]
        fields.append((field, 16, "cbp c%d" % c))
        for j in range(16):
            if flags[j]:
                fields.extend(block_fields(hp_context, hp_blocks[j]))
    return fields


def mb_codes(arrays, qidx, contexts):
    return [(bits, length) for bits, length, _ in mb_fields(arrays, qidx, contexts)]


def header_fields(qps):
    return [(qp, 8, "qp%d" % k) for k, qp in enumerate(qps)]


def merge_symbols(fields):
    """Join each symbol's fields (vlc, run, level, sign) into one code."""
    merged = []
    for bits, length, label in fields:
        if merged and label in ("run", "level", "sign") and merged[-1][2].startswith("vlc"):
            previous_bits, previous_length, previous_label = merged[-1]
            merged[-1] = ((previous_bits << length) | bits, previous_length + length, previous_label)
        else:
            merged.append((bits, length, label))
    return merged


# Bit packer and code port

def pack_bits(codes):
    """Codes (bits, length) to bytes, MSB first, zero padded to a byte."""
    out = []
    accumulator = 0
    filled = 0
    for bits, length in codes:
        assert 0 <= bits < (1 << length), "code wider than its length"
        accumulator = (accumulator << length) | bits
        filled += length
        while filled >= 8:
            filled -= 8
            out.append((accumulator >> filled) & 0xFF)
        accumulator &= (1 << filled) - 1
    if filled:
        out.append((accumulator << (8 - filled)) & 0xFF)
    return out


def bus_invert(data, lines=0):
    """Drive a byte sequence with bus-invert; returns [(lines, inv)] and the last lines."""
    driven = []
    for byte in data:
        if bin(byte ^ lines).count("1") > 4:
            lines = ~byte & 0xFF
            driven.append((lines, 1))
        else:
            lines = byte
            driven.append((lines, 0))
    return driven, lines


# Strip encoder

def mb_cycles(nonzero):
    return max(MB_CYCLES, nonzero + 8)


class StripResult:
    pass


def encode_strip(pixels, config, bias, strip_parity=0):
    """Encode one strip (4096 pixels in link order) with the given bias."""
    assert len(pixels) == PIXELS_PER_STRIP
    qps, budget = config_fields(config)
    s = StripResult()
    s.pixels, s.config, s.qps, s.budget, s.bias = pixels, config, qps, budget, bias
    s.planes, s.stage1, s.lp, s.pass_one, s.est, s.act, s.qmap = [], [], [], [], [], [], {}

    # Pass one
    for m in range(16):
        planes = mb_components(pixels[256 * m:256 * m + 256])
        blocks = [first_stage(plane) for plane in planes]
        lps = [second_stage(b) for b in blocks]
        arrays = [pass_one_array(blocks[c], lps[c]) for c in range(3)]
        est, act = mb_estimates(arrays, qps)
        s.planes.append(planes)
        s.stage1.append(blocks)
        s.lp.append(lps)
        s.pass_one.append(arrays)
        s.est.append(est)
        s.act.append(act)
        s.qmap.update(qmap_words(strip_parity, m, est, act))

    # Rate decision
    s.decision = rate_decide(budget, bias, s.est, s.act)
    s.qidx = s.decision["qidx"]

    # Pass two
    scans = [ScanState() for _ in range(3)]
    contexts = (Context(), Context())
    s.scan_before, s.context_before, s.pass_two, s.side, s.fields, s.nonzero = [], [], [], [], [], []
    for m in range(16):
        s.scan_before.append([scan.copy() for scan in scans])
        s.context_before.append([context.copy() for context in contexts])
        qp = qps[s.qidx[m]]
        arrays = quantize_mb(s.pass_one[m], qp, scans)
        s.pass_two.append(arrays)
        s.side.append([side_info(array) for array in arrays])
        s.nonzero.append(sum(1 for array in arrays for value in array if value))
        s.fields.append(mb_fields(arrays, s.qidx[m], contexts))

    # Bitstream
    s.header = header_fields(qps)
    codes = [(bits, length) for bits, length, _ in s.header]
    for fields in s.fields:
        codes.extend((bits, length) for bits, length, _ in fields)
    s.data = pack_bits(codes)
    s.mb_bits = [sum(length for _, length, _ in fields) for fields in s.fields]
    s.c13 = sum(s.mb_bits[0:14])
    s.bits = 32 + sum(s.mb_bits)
    s.cycles = [mb_cycles(n) for n in s.nonzero]
    return s


class Encoder:
    """Rate control state that lives across strips (bias and the last record)."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.bias = 0
        self.record = None
        self.strips = 0

    def encode(self, pixels, config):
        if self.record is not None:
            self.bias = bias_update(self.bias, *self.record)
        result = encode_strip(pixels, config, self.bias, self.strips & 1)
        self.record = (result.c13, result.decision["e13"])
        self.strips += 1
        return result


def encode_strips_detail(strips, configs):
    encoder = Encoder()
    return [encoder.encode(pixels, config) for pixels, config in zip(strips, configs)]


def encode_strips(strips, configs):
    """Bytes of every strip, bias kept across strips from a reset before the first."""
    return [result.data for result in encode_strips_detail(strips, configs)]


def strip_cycles(result):
    """Core cycles for a strip in steady state, with the strip decision's stall."""
    return sum(result.cycles) + DECISION_STALL


# Case files

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def random_strips(seed, count):
    generator = random.Random(seed)
    return [[generator.getrandbits(24) for _ in range(PIXELS_PER_STRIP)] for _ in range(count)]


def load_case(name):
    """A case from tests/cases by name, or random:SEED[:STRIPS] at the default configuration."""
    if name.startswith("random"):
        parts = name.split(":")
        seed = int(parts[1]) if len(parts) > 1 else 1
        count = int(parts[2]) if len(parts) > 2 else 2
        return random_strips(seed, count), [DEFAULT_CONFIG] * count
    pixels = read_hex(os.path.join(CASES, name + ".pix.hex"))
    configs = read_hex(os.path.join(CASES, name + ".cfg.hex"))
    strips = [pixels[PIXELS_PER_STRIP * t:PIXELS_PER_STRIP * (t + 1)] for t in range(len(configs))]
    return strips, configs


# Dump

def dump_words(label, words):
    print("# %s" % label)
    for w, word in enumerate(words):
        print("%02d %016x" % (w, word))


def dump(results, strip, m, item, start):
    s = results[strip - start]
    if item == "pixels":
        for n in range(256):
            print("%06x" % s.pixels[256 * m + n])
    elif item == "ycocg":
        for c in range(3):
            print("# c%d" % c)
            for j in range(16):
                print(" ".join(hex16(v) for v in s.planes[m][c][16 * j:16 * j + 16]))
    elif item == "stage1":
        for c in range(3):
            print("# c%d (block j: x0..x15)" % c)
            for j in range(16):
                print("%2d %s" % (j, " ".join(hex16(v) for v in s.stage1[m][c][j])))
    elif item == "lp":
        for c in range(3):
            print("c%d %s" % (c, " ".join(hex16(v) for v in s.lp[m][c])))
    elif item == "p1words":
        for c in range(3):
            dump_words("c%d pass one" % c, array_to_words(s.pass_one[m][c]))
    elif item == "est":
        print("est %s" % " ".join("%04x" % e for e in s.est[m]))
        print("act %04x" % s.act[m])
        for address in sorted(a for a in s.qmap if a >> 1 == m or a >> 1 == 16 + m):
            print("qmap %02d %016x" % (address, s.qmap[address]))
    elif item == "rc":
        d = s.decision
        print("budget %d bias %d target %d" % (s.budget, s.bias, d["target"]))
        print("sums %s base %d mean %d" % (" ".join(str(v) for v in d["sums"]), d["base"], d["mean"]))
        print("est %s" % " ".join("/".join(str(e) for e in s.est[k]) for k in range(16)))
        print("act %s" % " ".join(str(a) for a in s.act))
        print("pref %s" % " ".join(str(p) for p in d["prefs"]))
        print("qidx %s" % " ".join(str(q) for q in d["qidx"]))
        print("e13 %d c13 %d" % (d["e13"], s.c13))
    elif item == "quant":
        for c in range(3):
            print("c%d lp %s" % (c, " ".join(hex16(v) for v in s.pass_two[m][c][0:16])))
            for j in range(16):
                print("c%d b%02d %s" % (c, j, " ".join(hex16(v) for v in s.pass_two[m][c][16 + 15 * j:31 + 15 * j])))
    elif item == "p2words":
        for c in range(3):
            dump_words("c%d pass two" % c, array_to_words(s.pass_two[m][c]))
    elif item == "side":
        for c in range(3):
            info = s.side[m][c]
            print("c%d nzword %016x lpflag %d cbp %04x last %s" % (
                c, info["nzword"], info["lpflag"], info["cbp"], " ".join("%x" % p for p in info["last"])))
    elif item == "scan":
        for c in range(3):
            scan = s.scan_before[m][c]
            print("c%d order %s" % (c, " ".join("%x" % h for h in scan.order)))
            print("c%d count %s" % (c, " ".join("%02x" % n for n in scan.count)))
    elif item == "scanblocks":
        for c in range(3):
            scan = s.scan_before[m][c].copy()
            for j in range(16):
                print("c%d b%02d order %s count %s" % (
                    c, j, " ".join("%x" % h for h in scan.order), " ".join("%02x" % n for n in scan.count)))
                scan.update(s.pass_two[m][c][16 + 15 * j:31 + 15 * j])
    elif item == "context":
        for name, context in zip(("lp", "hp"), s.context_before[m]):
            print("%s table %d du %d dd %d" % (name, context.table, context.du, context.dd))
    elif item == "codes":
        for bits, length, label in s.fields[m]:
            print("%2d %0*x %s" % (length, max(1, (length + 3) // 4), bits, label))
    elif item == "symbols":
        for bits, length, label in merge_symbols(s.fields[m]):
            print("%2d %0*x %s" % (length, max(1, (length + 3) // 4), bits, label))
    elif item == "bytes":
        for n, byte in enumerate(s.data):
            print("%03x" % (((n == len(s.data) - 1) << 8) | byte))
    elif item == "businv":
        lines = 0
        for r in results[:strip - start]:
            lines = bus_invert(r.data, lines)[1]
        for value, inv in bus_invert(s.data, lines)[0]:
            print("%02x %d" % (value, inv))
    elif item == "summary":
        print("qp %s budget %d bias %d bytes %d bits %d c13 %d e13 %d" % (
            " ".join("%02x" % q for q in s.qps), s.budget, s.bias, len(s.data), s.bits, s.c13, s.decision["e13"]))
        print("mb_bits %s" % " ".join(str(b) for b in s.mb_bits))
        print("nonzero %s" % " ".join(str(n) for n in s.nonzero))
        print("cycles %s total %d" % (" ".join(str(n) for n in s.cycles), strip_cycles(s)))
    else:
        raise SystemExit("unknown item %s" % item)


DUMP_ITEMS = ("pixels", "ycocg", "stage1", "lp", "p1words", "est", "rc", "scan", "scanblocks", "context",
              "quant", "p2words", "side", "codes", "symbols", "bytes", "businv", "summary")


def main(argv):
    parser = argparse.ArgumentParser(description="Pherkad-JXR reference model")
    commands = parser.add_subparsers(dest="command", required=True)
    dumper = commands.add_parser("dump", help="print an intermediate as hex")
    dumper.add_argument("case", help="case name in tests/cases, or random:SEED[:STRIPS]")
    dumper.add_argument("item", choices=DUMP_ITEMS)
    dumper.add_argument("--strip", type=int, default=0)
    dumper.add_argument("--mb", type=int, default=0)
    dumper.add_argument("--restart", type=int, default=0,
                        help="encode from this strip with bias 0, as after hst_rst_n")
    dumper.add_argument("--config", help="64-bit configuration word in hex for every strip")
    args = parser.parse_args(argv)
    # Quiet exit when the dump is piped into head
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    strips, configs = load_case(args.case)
    if args.config:
        configs = [int(args.config, 16)] * len(strips)
    if not args.restart <= args.strip < len(strips):
        raise SystemExit("strip %d is not in %d..%d" % (args.strip, args.restart, len(strips) - 1))
    results = encode_strips_detail(strips[args.restart:args.strip + 1], configs[args.restart:args.strip + 1])
    dump(results, args.strip, args.mb, args.item, args.restart)


if __name__ == "__main__":
    main(sys.argv[1:])

#!/usr/bin/env python3
"""Decoder for the Pherkad-JXR strip syntax, used to check the reference model."""

import sys

import jxr_model as model


class StreamError(Exception):
    pass


class BitReader:
    def __init__(self, data):
        self.data = list(data)
        self.position = 0

    def bit(self):
        byte = self.position >> 3
        if byte >= len(self.data):
            raise StreamError("stream ends inside a record at bit %d" % self.position)
        value = (self.data[byte] >> (7 - (self.position & 7))) & 1
        self.position += 1
        return value

    def bits(self, count):
        value = 0
        for _ in range(count):
            value = (value << 1) | self.bit()
        return value


# Canonical code lookup by (length, code)
DECODE_TABLES = tuple(
    {(length, code): idx for idx, (length, code) in enumerate(zip(lengths, codes))}
    for lengths, codes in zip(model.TABLE_LENGTHS, model.TABLE_CODES))


def read_vlc(reader, table):
    code = 0
    for length in range(1, 9):
        code = (code << 1) | reader.bit()
        idx = DECODE_TABLES[table].get((length, code))
        if idx is not None:
            return idx
    raise StreamError("no code of table %d matches at bit %d" % (table, reader.position))


def read_block(reader, context, size):
    values = [0] * size
    position = -1
    while True:
        idx = read_vlc(reader, context.table)
        context.adapt(idx)
        last, large, run = idx & 1, (idx >> 1) & 1, idx >> 2
        if run == 3:
            run += reader.bits(4)
        magnitude = 1
        if large:
            zeros = 0
            while reader.bit() == 0:
                zeros += 1
                if zeros > 16:
                    raise StreamError("level prefix too long at bit %d" % reader.position)
            magnitude = ((1 << zeros) | reader.bits(zeros)) + 1
        sign = reader.bit()
        position += run + 1
        if position >= size:
            raise StreamError("run past the end of a block at bit %d" % reader.position)
        values[position] = -magnitude if sign else magnitude
        if last:
            return values


def parse_strip(data):
    """Bytes of one strip to its QPs, qidx and the pass-two arrays of every MB."""
    reader = BitReader(data)
    qps = tuple(reader.bits(8) for _ in range(4))
    lp_context, hp_context = model.Context(), model.Context()
    scans = [model.ScanState() for _ in range(3)]
    qidx, natural, scanned, mb_bits = [], [], [], []
    for m in range(16):
        start = reader.position
        qidx.append(reader.bits(2))
        mb_natural, mb_scanned = [], []
        for c in range(3):
            lp = read_block(reader, lp_context, 16) if reader.bit() else [0] * 16
            field = reader.bits(16)
            flags = [(field >> (15 - j)) & 1 for j in range(16)]
            array = list(lp)
            stored = list(lp)
            for j in range(16):
                values = read_block(reader, hp_context, 15) if flags[j] else [0] * 15
                if flags[j] and not any(values):
                    raise StreamError("coded block without a nonzero")
                block = [0] * 15
                for p, h in enumerate(scans[c].order):
                    block[h - 1] = values[p]
                scans[c].update(values)
                array.extend(block)
                stored.extend(values)
            mb_natural.append(array)
            mb_scanned.append(stored)
        natural.append(mb_natural)
        scanned.append(mb_scanned)
        mb_bits.append(reader.position - start)
    padding = (-reader.position) & 7
    if reader.bits(padding) != 0:
        raise StreamError("padding is not zero")
    if reader.position != 8 * len(data):
        raise StreamError("%d bytes after the strip's end" % (len(data) - reader.position // 8))
    return {"qps": qps, "qidx": qidx, "levels": natural, "pass_two": scanned, "mb_bits": mb_bits}


def decode_strip(data):
    """Bytes of one strip to 4096 pixels in link order (components clipped to 8 bits)."""
    parsed = parse_strip(data)
    pixels = []
    for m in range(16):
        qp = parsed["qps"][parsed["qidx"][m]]
        arrays = [[model.dequantize(level, qp) for level in array] for array in parsed["levels"][m]]
        pixels.extend(reconstruct_pixels(arrays))
    parsed["pixels"] = pixels
    return parsed


def reconstruct_pixels(arrays):
    """Dequantized pass-one arrays (natural order) of one MB to 256 pixels in link order."""
    out = []
    planes = []
    for array in arrays:
        dc = model.inverse_fct4x4(array[0:16])
        plane = []
        for j in range(16):
            plane.extend(model.inverse_fct4x4([dc[j]] + array[16 + 15 * j:31 + 15 * j]))
        planes.append(plane)
    for n in range(256):
        y, co, cg = planes[0][n], planes[1][n], planes[2][n]
        t = (y + 128) - (cg >> 1)
        g = cg + t
        b = t - (co >> 1)
        r = b + co
        out.append((clip(r) << 16) | (clip(g) << 8) | clip(b))
    return out


def clip(value):
    return 0 if value < 0 else 255 if value > 255 else value


def split_strips(lines):
    """Lines of an expected-code file ({eos, byte}) to byte lists per strip."""
    strips, current = [], []
    for value in lines:
        if value == 0xE00:
            break
        current.append(value & 0xFF)
        if value & 0x100:
            strips.append(current)
            current = []
    if current:
        raise StreamError("last strip has no eos")
    return strips


def main(argv):
    if len(argv) != 1:
        raise SystemExit("usage: jxr_decoder.py FILE.expS.hex")
    for t, data in enumerate(split_strips(model.read_hex(argv[0]))):
        parsed = parse_strip(data)
        print("strip %d qp %s bytes %d qidx %s" % (
            t, " ".join("%02x" % q for q in parsed["qps"]), len(data),
            "".join(str(q) for q in parsed["qidx"])))


if __name__ == "__main__":
    main(sys.argv[1:])

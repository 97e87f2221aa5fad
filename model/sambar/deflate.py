import zlib

MODES = ("stored", "fixed", "dynamic", "huffman")


class Malformed(Exception):
    """A stream the engine must reject with status 3."""


def compress(data, mode="dynamic", level=6):
    """Compress data to a raw deflate stream (window bits -15) in one of MODES."""
    if mode == "stored":
        level, strategy = 0, zlib.Z_DEFAULT_STRATEGY
    elif mode == "fixed":
        strategy = zlib.Z_FIXED
    elif mode == "dynamic":
        strategy = zlib.Z_DEFAULT_STRATEGY
    elif mode == "huffman":
        strategy = zlib.Z_HUFFMAN_ONLY
    else:
        raise ValueError(mode)
    engine = zlib.compressobj(level, zlib.DEFLATED, -15, 8, strategy)
    return engine.compress(data) + engine.flush()


def crc32(data):
    return zlib.crc32(data) & 0xFFFFFFFF


def zlib_inflate(stream):
    engine = zlib.decompressobj(-15)
    out = engine.decompress(stream) + engine.flush()
    if not engine.eof:
        raise Malformed("stream ends before its final block")
    return out


# length and distance code tables

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]


def fixed_lengths():
    literal = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
    return literal, [5] * 30


def canonical_codes(lengths):
    """Return {symbol: (code, length)} of the canonical Huffman code."""
    count = [0] * 16
    for n in lengths:
        if n:
            count[n] += 1
    code, next_code = 0, [0] * 16
    for bits in range(1, 16):
        code = (code + count[bits - 1]) << 1 if bits > 1 else 0
        next_code[bits] = code
    codes = {}
    for symbol, n in enumerate(lengths):
        if n:
            codes[symbol] = (next_code[n], n)
            next_code[n] += 1
    return codes


# fixed-huffman writer

class BitWriter:
    def __init__(self):
        self.acc, self.bits, self.out = 0, 0, bytearray()

    def put(self, value, n):
        self.acc |= value << self.bits
        self.bits += n
        while self.bits >= 8:
            self.out.append(self.acc & 0xFF)
            self.acc >>= 8
            self.bits -= 8

    def put_code(self, code, n):
        # huffman codes go out most significant bit first
        self.put(int(format(code, "0%db" % n)[::-1], 2), n)

    def flush(self):
        if self.bits:
            self.out.append(self.acc & 0xFF)
        self.acc = self.bits = 0
        return bytes(self.out)


def dynamic_header(writer, literal_count, distance_count, sent_lengths):
    """Write a final dynamic block's header up to the code length code, its lengths in sent order."""
    writer.put(1, 1)
    writer.put(2, 2)
    writer.put(literal_count - 257, 5)
    writer.put(distance_count - 1, 5)
    writer.put(len(sent_lengths) - 4, 4)
    for n in sent_lengths:
        writer.put(n, 3)


def fixed_block(tokens, final=True, writer=None):
    """Write tokens (a byte value, or a (length, distance) copy) as one fixed-Huffman block."""
    literal, distance = (canonical_codes(n) for n in fixed_lengths())
    w = writer or BitWriter()
    w.put(1 if final else 0, 1)
    w.put(1, 2)
    for token in tokens:
        if isinstance(token, int):
            w.put_code(*literal[token])
            continue
        length, dist = token
        i = max(k for k in range(29) if LENGTH_BASE[k] <= length)
        w.put_code(*literal[257 + i])
        w.put(length - LENGTH_BASE[i], LENGTH_EXTRA[i])
        j = max(k for k in range(30) if DIST_BASE[k] <= dist)
        w.put_code(*distance[j])
        w.put(dist - DIST_BASE[j], DIST_EXTRA[j])
    w.put_code(*literal[256])
    return w if writer else w.flush()


def expand_tokens(tokens):
    out = bytearray()
    for token in tokens:
        if isinstance(token, int):
            out.append(token)
        else:
            length, dist = token
            for _ in range(length):
                out.append(out[-dist])
    return bytes(out)


# inflater

class BitReader:
    def __init__(self, data):
        self.data, self.pos = data, 0

    def get(self, n):
        value = 0
        for i in range(n):
            byte = self.pos >> 3
            if byte >= len(self.data):
                raise Malformed("stream ends early")
            value |= ((self.data[byte] >> (self.pos & 7)) & 1) << i
            self.pos += 1
        return value

    def align(self):
        self.pos = (self.pos + 7) & ~7


class Decoder:
    """Canonical Huffman decoder by first codes, as the engine resolves codes."""

    def __init__(self, lengths, allow_single=False):
        count = [0] * 16
        for n in lengths:
            count[n] += 1
        count[0] = 0
        left = 1
        for bits in range(1, 16):
            left = (left << 1) - count[bits]
            if left < 0:
                raise Malformed("over-subscribed code")
        used = sum(count)
        if left > 0 and not (allow_single and used == 1 and count[1] == 1):
            raise Malformed("incomplete code")
        self.count = count
        self.symbols = [s for bits in range(1, 16) for s, n in enumerate(lengths) if n == bits]

    def decode(self, reader):
        code = first = index = 0
        for bits in range(1, 16):
            code |= reader.get(1)
            count = self.count[bits]
            if code - first < count:
                return self.symbols[index + code - first]
            index += count
            first = (first + count) << 1
            code <<= 1
        raise Malformed("unused code")


def inflate(stream, stats=None):
    """Inflate a raw deflate stream. stats, if a dict, collects block types and copy distances."""
    reader, out = BitReader(stream), bytearray()
    fixed = None
    while True:
        final = reader.get(1)
        kind = reader.get(2)
        if stats is not None:
            stats.setdefault("blocks", []).append(kind)
        if kind == 0:
            reader.align()
            length, nlength = reader.get(16), reader.get(16)
            if length != nlength ^ 0xFFFF:
                raise Malformed("stored block LEN and NLEN disagree")
            for _ in range(length):
                out.append(reader.get(8))
        elif kind in (1, 2):
            if kind == 1:
                fixed = fixed or [Decoder(n) for n in fixed_lengths_for_decode()]
                literal, distance = fixed
            else:
                literal, distance = read_dynamic(reader)
            while True:
                symbol = literal.decode(reader)
                if symbol < 256:
                    out.append(symbol)
                    continue
                if symbol == 256:
                    break
                if symbol > 285:
                    raise Malformed("literal/length symbol %d" % symbol)
                i = symbol - 257
                length = LENGTH_BASE[i] + reader.get(LENGTH_EXTRA[i])
                j = distance.decode(reader)
                if j > 29:
                    raise Malformed("distance symbol %d" % j)
                dist = DIST_BASE[j] + reader.get(DIST_EXTRA[j])
                if dist > len(out):
                    raise Malformed("distance reaches before the start of the page")
                if stats is not None:
                    stats.setdefault("copies", []).append((length, dist))
                for _ in range(length):
                    out.append(out[-dist])
        else:
            raise Malformed("reserved block type")
        if final:
            return bytes(out)


def fixed_lengths_for_decode():
    literal, distance = fixed_lengths()
    # the fixed distance code has 32 five-bit codes, two of them unused symbols
    return literal, distance + [5, 5]


def read_dynamic(reader):
    hlit = reader.get(5) + 257
    hdist = reader.get(5) + 1
    hclen = reader.get(4) + 4
    code_lengths = [0] * 19
    for i in range(hclen):
        code_lengths[CODE_LENGTH_ORDER[i]] = reader.get(3)
    length_code = Decoder(code_lengths)
    lengths = []
    while len(lengths) < hlit + hdist:
        symbol = length_code.decode(reader)
        if symbol < 16:
            lengths.append(symbol)
        elif symbol == 16:
            if not lengths:
                raise Malformed("repeat with no previous length")
            lengths += [lengths[-1]] * (3 + reader.get(2))
        elif symbol == 17:
            lengths += [0] * (3 + reader.get(3))
        else:
            lengths += [0] * (11 + reader.get(7))
    if len(lengths) > hlit + hdist:
        raise Malformed("code lengths overrun HLIT + HDIST")
    if lengths[256] == 0:
        raise Malformed("no end-of-block code")
    literal = Decoder(lengths[:hlit])
    # a distance code of one symbol is legal (RFC 1951, 3.2.7)
    distance = Decoder(lengths[hlit:], allow_single=True) if any(lengths[hlit:]) else EmptyCode()
    return literal, distance


class EmptyCode:
    def decode(self, reader):
        raise Malformed("copy in a block without distance codes")


# generated streams

def distance_runs(distances=range(1, 13), lengths=(3, 4, 10, 57, 128, 257, 258), seed=1):
    """Tokens with copies at every distance in distances and every length in lengths."""
    import random
    rng = random.Random(seed)
    tokens = []
    for dist in distances:
        tokens += [rng.randrange(256) for _ in range(dist)]
        for length in lengths:
            tokens.append((length, dist))
            tokens.append(rng.randrange(256))
    return tokens

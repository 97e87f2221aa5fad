LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CLEN_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

FIXED_LIT = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DIST = [5] * 30


class Malformed(Exception):
    pass


def canonical_codes(lengths):
    """Canonical codes of RFC 1951 section 3.2.2, as {symbol: (length, code)}."""
    max_len = max(lengths) if lengths else 0
    count = [0] * (max_len + 2)
    for length in lengths:
        if length:
            count[length] += 1
    next_code = [0] * (max_len + 2)
    code = 0
    for bits in range(1, max_len + 1):
        code = (code + count[bits - 1]) << 1 if bits > 1 else 0
        next_code[bits] = code
    codes = {}
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = (length, next_code[length])
            next_code[length] += 1
    return codes


def kraft_left(lengths):
    left = 1 << 15
    for length in lengths:
        if length:
            left -= 1 << (15 - length)
    return left


class BitReader:
    def __init__(self, data):
        self.data = data
        self.pos = 0

    def bits(self, count):
        value = 0
        for i in range(count):
            byte = self.pos >> 3
            if byte >= len(self.data):
                raise Malformed("stream ends early")
            value |= ((self.data[byte] >> (self.pos & 7)) & 1) << i
            self.pos += 1
        return value

    def align(self):
        self.pos = (self.pos + 7) & ~7


class Decoder:
    def __init__(self, lengths, kind):
        left = kraft_left(lengths)
        used = sum(1 for length in lengths if length)
        if left < 0:
            raise Malformed(f"over-subscribed {kind} code")
        # zlib takes an incomplete distance code only when it has one symbol
        # of one bit, or no symbol at all
        if left > 0 and not (kind == "distance" and (used == 0 or (used == 1 and max(lengths) == 1))):
            raise Malformed(f"incomplete {kind} code")
        self.table = {(length, code): symbol for symbol, (length, code) in canonical_codes(lengths).items()}
        self.kind = kind

    def decode(self, reader):
        code = 0
        for length in range(1, 16):
            code = (code << 1) | reader.bits(1)
            symbol = self.table.get((length, code))
            if symbol is not None:
                return symbol
        raise Malformed(f"invalid {self.kind} code")


def inflate(data):
    """Returns (output, blocks, copies, error). blocks lists each block type."""
    reader = BitReader(data)
    out = bytearray()
    blocks = []
    copies = []
    try:
        while True:
            final = reader.bits(1)
            btype = reader.bits(2)
            blocks.append(btype)
            if btype == 0:
                reader.align()
                length = reader.bits(16)
                nlength = reader.bits(16)
                if length != (~nlength & 0xFFFF):
                    raise Malformed("stored LEN and NLEN disagree")
                for _ in range(length):
                    out.append(reader.bits(8))
            elif btype == 3:
                raise Malformed("reserved block type")
            else:
                if btype == 1:
                    lit = Decoder(FIXED_LIT, "literal/length")
                    dist = Decoder(FIXED_DIST + [5, 5], "distance")
                else:
                    lit, dist = read_dynamic_header(reader)
                while True:
                    symbol = lit.decode(reader)
                    if symbol < 256:
                        out.append(symbol)
                    elif symbol == 256:
                        break
                    elif symbol > 285:
                        raise Malformed("invalid literal/length code")
                    else:
                        index = symbol - 257
                        length = LENGTH_BASE[index] + reader.bits(LENGTH_EXTRA[index])
                        dsym = dist.decode(reader)
                        if dsym > 29:
                            raise Malformed("invalid distance code")
                        distance = DIST_BASE[dsym] + reader.bits(DIST_EXTRA[dsym])
                        if distance > len(out):
                            raise Malformed("distance too far back")
                        copies.append((length, distance))
                        for _ in range(length):
                            out.append(out[-distance])
            if final:
                break
    except Malformed as error:
        return bytes(out), blocks, copies, str(error)
    return bytes(out), blocks, copies, None


def read_dynamic_header(reader):
    hlit = reader.bits(5) + 257
    hdist = reader.bits(5) + 1
    hclen = reader.bits(4) + 4
    if hlit > 286 or hdist > 30:
        raise Malformed("too many length or distance symbols")
    clen = [0] * 19
    for i in range(hclen):
        clen[CLEN_ORDER[i]] = reader.bits(3)
    clen_code = Decoder(clen, "code length")
    lengths = []
    while len(lengths) < hlit + hdist:
        symbol = clen_code.decode(reader)
        if symbol < 16:
            lengths.append(symbol)
        elif symbol == 16:
            if not lengths:
                raise Malformed("repeat with no previous length")
            lengths += [lengths[-1]] * (3 + reader.bits(2))
        elif symbol == 17:
            lengths += [0] * (3 + reader.bits(3))
        else:
            lengths += [0] * (11 + reader.bits(7))
    if len(lengths) > hlit + hdist:
        raise Malformed("code lengths overrun")
    if lengths[256] == 0:
        raise Malformed("no end-of-block code")
    return Decoder(lengths[:hlit], "literal/length"), Decoder(lengths[hlit:], "distance")


class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.acc = 0
        self.count = 0

    def bits(self, value, count):
        self.acc |= (value & ((1 << count) - 1)) << self.count
        self.count += count
        while self.count >= 8:
            self.out.append(self.acc & 0xFF)
            self.acc >>= 8
            self.count -= 8

    def code(self, length, code):
        # huffman codes go out most significant bit first
        self.bits(int(format(code, f"0{length}b")[::-1], 2), length)

    def align(self):
        if self.count:
            self.bits(0, 8 - self.count)

    def bit_position(self):
        return len(self.out) * 8 + self.count

    def data(self):
        tail = bytearray(self.out)
        if self.count:
            tail.append(self.acc & 0xFF)
        return bytes(tail)


def length_symbol(length):
    for index in range(len(LENGTH_BASE) - 1, -1, -1):
        if length >= LENGTH_BASE[index]:
            if index == 27 and length == 258:
                continue
            return 257 + index, length - LENGTH_BASE[index], LENGTH_EXTRA[index]
    raise ValueError(length)


def distance_symbol(distance):
    for index in range(len(DIST_BASE) - 1, -1, -1):
        if distance >= DIST_BASE[index]:
            return index, distance - DIST_BASE[index], DIST_EXTRA[index]
    raise ValueError(distance)


class BlockWriter:
    """Writes fixed or dynamic blocks from (literal) and (length, distance) items."""

    def __init__(self, writer, lit_lengths, dist_lengths):
        self.writer = writer
        self.lit = canonical_codes(lit_lengths)
        self.dist = canonical_codes(dist_lengths)

    def literal(self, byte):
        self.writer.code(*self.lit[byte])

    def copy(self, length, distance):
        symbol, extra, extra_bits = length_symbol(length)
        self.writer.code(*self.lit[symbol])
        self.writer.bits(extra, extra_bits)
        dsym, dextra, dextra_bits = distance_symbol(distance)
        self.writer.code(*self.dist[dsym])
        self.writer.bits(dextra, dextra_bits)

    def symbol(self, symbol):
        self.writer.code(*self.lit[symbol])

    def end(self):
        self.writer.code(*self.lit[256])


def fixed_block(writer, final):
    writer.bits(final, 1)
    writer.bits(1, 2)
    return BlockWriter(writer, FIXED_LIT, FIXED_DIST + [5, 5])


def stored_block(writer, final, payload, nlen=None):
    writer.bits(final, 1)
    writer.bits(0, 2)
    writer.align()
    writer.bits(len(payload), 16)
    writer.bits((~len(payload) & 0xFFFF) if nlen is None else nlen, 16)
    for byte in payload:
        writer.bits(byte, 8)


def dynamic_block(writer, final, lit_lengths, dist_lengths, clen_lengths=None):
    """Writes a dynamic header that sends every code length as a plain symbol."""
    if clen_lengths is None:
        clen_lengths = [4] * 16 + [0, 0, 0]
    writer.bits(final, 1)
    writer.bits(2, 2)
    writer.bits(len(lit_lengths) - 257, 5)
    writer.bits(len(dist_lengths) - 1, 5)
    writer.bits(19 - 4, 4)
    for symbol in CLEN_ORDER:
        writer.bits(clen_lengths[symbol], 3)
    clen_code = canonical_codes(clen_lengths)
    for length in lit_lengths + dist_lengths:
        writer.code(*clen_code[length])
    return BlockWriter(writer, lit_lengths, dist_lengths)


def huffman_lengths(freq):
    """Huffman code lengths of a frequency list. Small alphabets only."""
    import heapq
    items = [(count, symbol, [symbol]) for symbol, count in enumerate(freq) if count]
    lengths = [0] * len(freq)
    if len(items) == 1:
        lengths[items[0][1]] = 1
        return lengths
    heapq.heapify(items)
    while len(items) > 1:
        first = heapq.heappop(items)
        second = heapq.heappop(items)
        for symbol in first[2] + second[2]:
            lengths[symbol] += 1
        heapq.heappush(items, (first[0] + second[0], min(first[1], second[1]), first[2] + second[2]))
    if max(lengths) > 15:
        raise ValueError("code longer than 15 bits")
    return lengths


def pair_lengths(lit_lengths):
    """The engine's two pair lengths: a, the literal length of 1 to 8 bits with the most code
    space, and b, the next one of any length, each the shorter on a tie, 0 when there is none.
    Pairs of a and b are taken only when a + b is at most 16."""
    a = b = 0
    space_a = space_b = 0
    for length in range(1, 16):
        space = sum(1 for symbol in range(256) if lit_lengths[symbol] == length) << (15 - length)
        if length <= 8 and space > space_a:
            if a:
                b, space_b = a, space_a
            a, space_a = length, space
        elif space > space_b:
            b, space_b = length, space
    return a, b


def pair_counts(data):
    """Counts the cycles in which the engine takes two literals: the first of pair length a,
    the second of length a or b. A code right after a distance code without extra bits is taken
    in the distance's cycle and starts no pair. Returns ({"same": pairs a a, "next": pairs a b},
    literal/length codes)."""
    reader = BitReader(data)
    kinds = {"same": 0, "next": 0}
    codes = 0
    while True:
        final = reader.bits(1)
        btype = reader.bits(2)
        if btype == 0:
            reader.align()
            length = reader.bits(16)
            reader.bits(16)
            reader.pos += 8 * length
        else:
            if btype == 1:
                lit_lengths, dist_lengths = FIXED_LIT, FIXED_DIST + [5, 5]
            else:
                lit_lengths, dist_lengths = dynamic_lengths(reader)
            lit, dist = Decoder(lit_lengths, "literal/length"), Decoder(dist_lengths, "distance")
            # each code with whether the code after it may start a pair
            sequence = []
            while True:
                symbol = lit.decode(reader)
                follows = True
                if 256 < symbol:
                    reader.bits(LENGTH_EXTRA[symbol - 257])
                    dsym = dist.decode(reader)
                    reader.bits(DIST_EXTRA[dsym])
                    follows = DIST_EXTRA[dsym] != 0
                sequence.append((symbol, lit_lengths[symbol], follows))
                if symbol == 256:
                    break
            codes += len(sequence)
            a, b = pair_lengths(lit_lengths)
            index, may_pair = 0, True
            while index < len(sequence):
                symbol, size, follows = sequence[index]
                if may_pair and symbol < 256 and size == a and index + 1 < len(sequence):
                    second, second_size, second_follows = sequence[index + 1]
                    if second < 256 and (second_size == a or second_size == b and a + b <= 16):
                        kinds["same" if second_size == a else "next"] += 1
                        index += 1
                        follows = second_follows
                index += 1
                may_pair = follows
        if final:
            break
    return kinds, codes


def dynamic_lengths(reader):
    """Code lengths of a dynamic header, as (literal/length, distance) lists."""
    hlit = reader.bits(5) + 257
    hdist = reader.bits(5) + 1
    hclen = reader.bits(4) + 4
    clen = [0] * 19
    for i in range(hclen):
        clen[CLEN_ORDER[i]] = reader.bits(3)
    clen_code = Decoder(clen, "code length")
    lengths = []
    while len(lengths) < hlit + hdist:
        symbol = clen_code.decode(reader)
        if symbol < 16:
            lengths.append(symbol)
        elif symbol == 16:
            lengths += [lengths[-1]] * (3 + reader.bits(2))
        elif symbol == 17:
            lengths += [0] * (3 + reader.bits(3))
        else:
            lengths += [0] * (11 + reader.bits(7))
    return lengths[:hlit] + [0] * (288 - hlit), lengths[hlit:]

#!/usr/bin/env python3
import argparse
import sys

BEAT_BYTES = 8
MAX_BEATS = 512
WINDOW_BYTES = BEAT_BYTES * MAX_BEATS
HEAD_ENTRIES = 512
TAG_COUNT = 16
FILL_TAG = 15
FILL_POS = 0
HASH_BYTES = 5
MIN_MATCH = 5
RUN_PERIODS = (1, 2, 4)
RUN_TEST_BYTES = 8
END_LITERALS = 5        # match end <= N - 5
START_MARGIN = 12       # match start <= N - 12
MAX_OFFSET = 4095
DEFAULT_DEPTH = 16
MAX_DEPTH = 31
LITS_FIELD_BITS = 13
LENGTH_FIELD_BITS = 13
OFFSET_FIELD_BITS = 12
TOKEN_BYTES = 5


class LZ4Error(Exception):
    pass


class ModelError(Exception):
    pass


# HASH AND COMPARE

def hash_at(data, p):
    u = int.from_bytes(data[p:p + HASH_BYTES], "little")
    return (u ^ (u >> 9) ^ (u >> 18) ^ (u >> 27) ^ (u >> 36)) & (HEAD_ENTRIES - 1)


def forward_length(data, q, cur, limit):
    f = 0
    while f < limit:
        step = min(8, limit - f)
        if data[q + f:q + f + step] == data[cur + f:cur + f + step]:
            f += step
            continue
        while data[q + f] == data[cur + f]:
            f += 1
        return f
    return f


def backward_length(data, q, cur, anchor):
    b = 0
    while q - 1 - b >= 0 and cur - 1 - b >= anchor and data[q - 1 - b] == data[cur - 1 - b]:
        b += 1
    return b


def run_period(data, cur):
    for period in RUN_PERIODS:
        if cur >= period and data[cur:cur + RUN_TEST_BYTES] == data[cur - period:cur - period + RUN_TEST_BYTES]:
            return period
    return 0


# RESULTS

class Match:
    def __init__(self, start, offset, length, lits_before):
        self.start = start
        self.offset = offset
        self.length = length
        self.lits_before = lits_before
        self.lits_after = 0

    @property
    def end(self):
        return self.start + self.length

    def __repr__(self):
        return "Match(start=%d, offset=%d, length=%d, lits_before=%d, lits_after=%d)" % (
            self.start, self.offset, self.length, self.lits_before, self.lits_after)


class Position:
    """One SEARCH step, kept for the cycle estimate."""

    def __init__(self, cur, anchor, limit, period, candidates, walk_end, taken):
        self.cur = cur
        self.anchor = anchor
        self.limit = limit
        self.period = period
        self.candidates = candidates      # (q, f, b), b is None below MIN_MATCH
        self.walk_end = walk_end          # run, null, depth, none
        self.taken = taken                # index into candidates or None


class BlockResult:
    def __init__(self, data, depth, lane, tag, in_beats):
        self.data = data
        self.depth = depth
        self.lane = lane
        self.tag = tag
        self.in_beats = in_beats
        self.matches = []
        self.first_lits = 0
        self.positions = []
        self.stale_links = 0
        self.stale_reached = 0
        self.output = b""

    @property
    def n(self):
        return len(self.data)

    @property
    def frame_error(self):
        return self.in_beats != MAX_BEATS

    @property
    def ratio(self):
        return len(self.data) / len(self.output)


# LANE

class Lane:
    def __init__(self, index):
        self.index = index
        self.link = [None] * WINDOW_BYTES
        self.copy_a = bytearray(WINDOW_BYTES)
        self.copy_b = bytearray(WINDOW_BYTES)
        self.loads = 0
        self.reset()

    def reset(self):
        # Only the head table is filled after a core reset. The chain table and the
        # windows keep their old contents, which the walker and the drain never read.
        self.head_tag = [FILL_TAG] * HEAD_ENTRIES
        self.head_pos = [FILL_POS] * HEAD_ENTRIES
        self.head_load = [-1] * HEAD_ENTRIES
        self.tag = 0

    def load(self, data):
        n = len(data)
        tag = self.tag
        self.copy_a[:n] = data
        self.copy_b[:n] = data
        self.stale = set()
        for p in range(n - HASH_BYTES + 1):
            h = hash_at(data, p)
            if self.head_tag[h] == tag:
                self.link[p] = self.head_pos[h]
                if self.head_load[h] != self.loads:
                    self.stale.add(p)
            else:
                self.link[p] = p
            self.head_tag[h] = tag
            self.head_pos[h] = p
            self.head_load[h] = self.loads
        self.loads += 1
        self.tag = (tag + 1) % TAG_COUNT
        return tag

    def search(self, n, depth):
        data = self.copy_a
        anchor = 0
        cur = 0
        matches = []
        positions = []
        self.stale_reached = 0
        while cur <= n - START_MARGIN:
            limit = n - END_LITERALS - cur
            period = run_period(data, cur)
            if period:
                queue = [cur - period]
                walk_end = "run"
            else:
                queue = []
                prev = cur
                x = self.link[cur]
                k = 0
                walk_end = "none" if depth == 0 else "null"
                while k < depth and x < prev:
                    if prev in self.stale:
                        self.stale_reached += 1
                    queue.append(x)
                    prev = x
                    x = self.link[x]
                    k += 1
                    if x is None:
                        raise ModelError("walker read an unwritten link")
                if depth and k == depth:
                    walk_end = "depth"

            candidates = []
            best = None
            for index, q in enumerate(queue):
                f = forward_length(data, q, cur, limit)
                if f < MIN_MATCH:
                    candidates.append((q, f, None))
                    continue
                b = backward_length(data, q, cur, anchor)
                candidates.append((q, f, b))
                if best is None or f + b > best[1] + best[2]:
                    best = (q, f, b, index)

            if best:
                q, f, b, index = best
                matches.append(Match(cur - b, cur - q, f + b, cur - b - anchor))
                positions.append(Position(cur, anchor, limit, period, candidates, walk_end, index))
                cur += f
                anchor = cur
            else:
                positions.append(Position(cur, anchor, limit, period, candidates, walk_end, None))
                cur += 1

        for k, match in enumerate(matches):
            following = matches[k + 1].start if k + 1 < len(matches) else n
            match.lits_after = following - match.end
        first_lits = matches[0].start if matches else n
        return matches, first_lits, positions

    def write_tokens(self, matches):
        for match in matches:
            if match.length < TOKEN_BYTES:
                raise ModelError("token would overwrite literals")
            token = ((match.lits_after << (LENGTH_FIELD_BITS + OFFSET_FIELD_BITS))
                     | (match.length << OFFSET_FIELD_BITS) | match.offset)
            self.copy_b[match.start:match.start + TOKEN_BYTES] = token.to_bytes(TOKEN_BYTES, "little")

    def drain(self, n, first_lits):
        out = bytearray()
        pos = 0
        lits = first_lits
        while True:
            literals = bytes(self.copy_b[pos:pos + lits])
            match_pos = pos + lits
            if match_pos == n:
                out += encode_sequence(literals)
                return bytes(out)
            if match_pos > n - START_MARGIN:
                raise ModelError("drain walked past the last legal match start")
            token = int.from_bytes(self.copy_b[match_pos:match_pos + TOKEN_BYTES], "little")
            offset = token & ((1 << OFFSET_FIELD_BITS) - 1)
            length = (token >> OFFSET_FIELD_BITS) & ((1 << LENGTH_FIELD_BITS) - 1)
            lits = (token >> (OFFSET_FIELD_BITS + LENGTH_FIELD_BITS)) & ((1 << LITS_FIELD_BITS) - 1)
            out += encode_sequence(literals, offset, length)
            pos = match_pos + length


# LZ4 BLOCK FORMAT

def length_extension(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return out


def encode_sequence(literals, offset=None, length=None):
    lits = len(literals)
    code = 0 if offset is None else min(length - 4, 15)
    out = bytearray([(min(lits, 15) << 4) | code])
    if lits >= 15:
        out += length_extension(lits - 15)
    out += literals
    if offset is not None:
        out += bytes([offset & 0xFF, offset >> 8])
        if length - 4 >= 15:
            out += length_extension(length - 4 - 15)
    return out


def encode_matches(data, matches):
    out = bytearray()
    pos = 0
    for match in matches:
        out += encode_sequence(data[pos:match.start], match.offset, match.length)
        pos = match.end
    out += encode_sequence(data[pos:])
    return bytes(out)


def lz4_decode(src):
    out = bytearray()
    i = 0

    def read_extension(i, value):
        while True:
            if i >= len(src):
                raise LZ4Error("length extension runs past the end")
            byte = src[i]
            i += 1
            value += byte
            if byte != 255:
                return i, value

    while True:
        if i >= len(src):
            raise LZ4Error("missing token at byte %d" % i)
        token = src[i]
        i += 1
        lits = token >> 4
        if lits == 15:
            i, lits = read_extension(i, lits)
        if i + lits > len(src):
            raise LZ4Error("literal run runs past the end")
        out += src[i:i + lits]
        i += lits
        if i == len(src):
            if token & 0x0F:
                raise LZ4Error("last sequence has a match length")
            return bytes(out)
        if i + 2 > len(src):
            raise LZ4Error("offset runs past the end")
        offset = src[i] | (src[i + 1] << 8)
        i += 2
        if offset == 0 or offset > len(out):
            raise LZ4Error("offset %d outside the %d decoded bytes" % (offset, len(out)))
        length = token & 0x0F
        if length == 15:
            i, length = read_extension(i, length)
        length += 4
        source = len(out) - offset
        for k in range(length):
            out.append(out[source + k])


# CHECKS

def check_matches(n, matches):
    pos = 0
    for match in matches:
        if not (match.start >= match.offset and 1 <= match.offset <= MAX_OFFSET and match.length >= MIN_MATCH
                and match.start <= n - START_MARGIN and match.end <= n - END_LITERALS and match.start >= pos):
            raise ModelError("match breaks the end rules: %r (N=%d)" % (match, n))
        pos = match.end


def check_block(result):
    check_matches(result.n, result.matches)
    if result.output != encode_matches(result.data, result.matches):
        raise ModelError("drain output differs from the match list")
    if lz4_decode(result.output) != bytes(result.data):
        raise ModelError("round trip failed")


# CORE

class Core:
    def __init__(self):
        self.lanes = [Lane(0), Lane(1)]
        self.next_lane = 0

    def reset(self):
        for lane in self.lanes:
            lane.reset()
        self.next_lane = 0

    def compress(self, wire, depth=DEFAULT_DEPTH):
        if len(wire) % BEAT_BYTES or not wire:
            raise ModelError("a block is a whole number of beats")
        if not 0 <= depth <= MAX_DEPTH:
            raise ModelError("depth %d outside 0..%d" % (depth, MAX_DEPTH))
        in_beats = len(wire) // BEAT_BYTES
        data = bytes(wire[:WINDOW_BYTES])
        lane = self.lanes[self.next_lane]
        self.next_lane ^= 1

        tag = lane.load(data)
        result = BlockResult(data, depth, lane.index, tag, in_beats)
        result.matches, result.first_lits, result.positions = lane.search(len(data), depth)
        result.stale_links = len(lane.stale)
        result.stale_reached = lane.stale_reached
        lane.write_tokens(result.matches)
        result.output = lane.drain(len(data), result.first_lits)
        check_block(result)
        return result


def compress_fresh(wire, depth=DEFAULT_DEPTH):
    return Core().compress(wire, depth)


# OUTPUT WORDS

def output_words(output):
    words = []
    for w in range(0, len(output), BEAT_BYTES):
        chunk = output[w:w + BEAT_BYTES]
        last = w + BEAT_BYTES >= len(output)
        keep = (1 << len(chunk)) - 1
        words.append((int(last), keep, int.from_bytes(chunk, "little")))
    return words


# COMMAND LINE

def split_file(content):
    if len(content) % BEAT_BYTES:
        content += bytes(BEAT_BYTES - len(content) % BEAT_BYTES)
    return [content[k:k + WINDOW_BYTES] for k in range(0, len(content), WINDOW_BYTES)]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hailsham-MF reference model")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--file", help="input file, cut into 4096-byte blocks and zero-padded to whole beats")
    source.add_argument("--workload", type=int, metavar="BLOCKS", help="generate this many workload blocks")
    source.add_argument("--case", help="a test case defined in gen_cases.py")
    parser.add_argument("--depth", type=int, default=DEFAULT_DEPTH)
    parser.add_argument("--output", help="write the concatenated LZ4 blocks here")
    parser.add_argument("--matches", action="store_true", help="print every match")
    args = parser.parse_args(argv)

    if args.file:
        with open(args.file, "rb") as handle:
            blocks = [(wire, args.depth) for wire in split_file(handle.read())]
    elif args.workload is not None:
        import hmf_workload
        blocks = [(hmf_workload.block(k), args.depth) for k in range(args.workload)]
    else:
        import gen_cases
        cases = dict(gen_cases.build_cases())
        if args.case not in cases:
            parser.error("unknown case %s (known: %s)" % (args.case, ", ".join(cases)))
        blocks = cases[args.case]

    core = Core()
    total_in = 0
    total_out = 0
    stream = bytearray()
    for k, (wire, depth) in enumerate(blocks):
        result = core.compress(wire, depth)
        total_in += result.n
        total_out += len(result.output)
        stream += result.output
        print("block %3d lane %d tag %2d depth %2d in %4d out %4d ratio %.3f matches %4d first_lits %4d" % (
            k, result.lane, result.tag, depth, result.n, len(result.output), result.ratio,
            len(result.matches), result.first_lits))
        if args.matches:
            for match in result.matches:
                print("    %r" % match)
    print("total in %d out %d ratio %.3f" % (total_in, total_out, total_in / total_out))
    if args.output:
        with open(args.output, "wb") as handle:
            handle.write(stream)
    return 0


if __name__ == "__main__":
    sys.exit(main())

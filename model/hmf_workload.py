#!/usr/bin/env python3
import argparse
import sys

SEED = 0x484D46
BLOCK_BYTES = 4096
UNITS = ("pump", "valve", "fan", "heater", "mixer", "sensor")
STATES = ("idle", "run", "hold", "fault")
MODES = ("auto", "manual")
MEASURES = ("temp", "flow", "load", "level", "speed", "power")
NUMERIC_DIGITS = 6          # digits of every numeric field, random
NUMERIC_FIELDS = 6          # numeric fields per record
RUN_PROBABILITY = 1 / 16    # chance that a record is followed by a run of padding
RUN_BYTES = (16, 48)        # padding run length, inclusive range
RUN_CHARACTERS = b" 0-"

MASK64 = (1 << 64) - 1


# RANDOM NUMBERS

class SplitMix64:
    def __init__(self, seed):
        self.state = seed & MASK64

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & MASK64
        z = self.state
        z = ((z ^ (z >> 30)) * 0xBF58476D1CE4E5B9) & MASK64
        z = ((z ^ (z >> 27)) * 0x94D049BB133111EB) & MASK64
        return z ^ (z >> 31)

    def below(self, bound):
        return self.next() % bound

    def choice(self, items):
        return items[self.below(len(items))]

    def digits(self, count):
        return "".join(chr(0x30 + self.below(10)) for _ in range(count))


# RECORDS

def record(rng, sequence):
    unit = rng.choice(UNITS)
    fields = ["seq=%06d" % sequence, "unit=%s%d" % (unit, rng.below(4)), "state=" + rng.choice(STATES)]
    for k in range(NUMERIC_FIELDS):
        fields.append("%s=%s" % (MEASURES[k % len(MEASURES)], rng.digits(NUMERIC_DIGITS)))
    fields.append("mode=" + rng.choice(MODES))
    text = (" ".join(fields) + "\n").encode("ascii")
    if rng.below(1 << 16) < RUN_PROBABILITY * (1 << 16):
        length = RUN_BYTES[0] + rng.below(RUN_BYTES[1] - RUN_BYTES[0] + 1)
        text += bytes([rng.choice(RUN_CHARACTERS)]) * length + b"\n"
    return text


def block(index, size=BLOCK_BYTES):
    rng = SplitMix64(SEED + index)
    sequence = rng.below(900000)
    out = bytearray()
    while len(out) < size:
        out += record(rng, sequence)
        sequence += 1
    return bytes(out[:size])


# COMMAND LINE

def main(argv=None):
    import hmf_model

    parser = argparse.ArgumentParser(description="Hailsham-MF sustained workload")
    parser.add_argument("--blocks", type=int, default=8)
    parser.add_argument("--first", type=int, default=0, help="index of the first block")
    parser.add_argument("--depth", type=int, default=hmf_model.DEFAULT_DEPTH)
    parser.add_argument("--output", help="write the raw blocks here")
    args = parser.parse_args(argv)

    core = hmf_model.Core()
    total_in = 0
    total_out = 0
    raw = bytearray()
    for k in range(args.first, args.first + args.blocks):
        data = block(k)
        raw += data
        result = core.compress(data, args.depth)
        total_in += result.n
        total_out += len(result.output)
        print("block %3d out %4d ratio %.3f" % (k, len(result.output), result.ratio))
    print("total in %d out %d ratio %.3f" % (total_in, total_out, total_in / total_out))
    if args.output:
        with open(args.output, "wb") as handle:
            handle.write(raw)
    return 0


if __name__ == "__main__":
    sys.exit(main())

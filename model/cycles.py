#!/usr/bin/env python3
import argparse
import sys

import gen_cases
import hmf_model

CMP_BYTES = 8               # extender bytes per cycle (4..8)
HOP_CYCLES = 2              # chain read to the next chain read
LINK_CYCLES = 2             # chain read to link select, where the copy A read for that candidate issues
VERDICT_CYCLES = 3          # candidate copy A read to its first verdict (5 after its chain read)
MAX_IN_FLIGHT = 3           # candidates waiting for a first verdict
EXTEND_LATENCY = 3          # extender copy A read to its compare result
RESTART_CYCLES = 2          # last verdict or extension to the chain read at cur + f (select, prefetch)
SEARCH_START_CYCLES = 4     # first current bytes from copy B
SEARCH_END_CYCLES = 2       # last token write
LOAD_CYCLES_PER_BEAT = 8
DRAIN_START_CYCLES = 4      # drain_start to the first copy B data
DRAIN_SEQUENCE_CYCLES = 4   # token read and token, extension and offset bytes
DRAIN_LITERAL_BYTES = 8     # literal bytes per drain cycle


def ceil_div(a, b):
    return -(-a // b)


# EXTENDER WORK

def extender_reads(position, q, f, b, cmp_bytes):
    # Returns the copy A reads the extender needs and whether the last one ends on a mismatch
    # (the extender reads ahead until the compare result comes back).
    forward = 0
    mismatch = True
    if f >= cmp_bytes and position.limit > cmp_bytes:
        compared = min(f + 1, position.limit)
        forward = ceil_div(compared - cmp_bytes, cmp_bytes)
        mismatch = f < position.limit
    backward = 0
    if f >= hmf_model.MIN_MATCH and position.cur > position.anchor and q > 0:
        compared = min(b + 1, position.cur - position.anchor, q)
        backward = ceil_div(compared, cmp_bytes)
        mismatch = b + 1 <= min(position.cur - position.anchor, q)
    return forward + backward, mismatch


# SEARCH

class Walker:
    def __init__(self, cmp_bytes):
        self.cmp_bytes = cmp_bytes
        self.copy_a_free = 0        # first edge at which copy A is free for a candidate read
        self.verdicts = []          # pending first verdict edges

    def candidate_read(self, earliest):
        edge = max(earliest, self.copy_a_free)
        pending = sorted(v for v in self.verdicts if v > edge)
        while len(pending) >= MAX_IN_FLIGHT:
            edge = max(edge, pending[0])
            pending = sorted(v for v in self.verdicts if v > edge)
        return edge

    def position(self, start, position):
        # Returns (edge at which this position is resolved, edge of the next position's chain read).
        resolved = start + LINK_CYCLES
        read_edges = [start]
        link_edge = start + LINK_CYCLES
        for index, (q, f, b) in enumerate(position.candidates):
            issue = self.candidate_read(link_edge)
            verdict = issue + VERDICT_CYCLES
            self.verdicts.append(verdict)
            done = verdict
            count, mismatch = extender_reads(position, q, f, b, self.cmp_bytes)
            if count:
                extender_start = max(verdict, self.copy_a_free)
                last_read = extender_start + count
                self.copy_a_free = last_read + (EXTEND_LATENCY if mismatch else 1)
                done = last_read + EXTEND_LATENCY
            resolved = max(resolved, done)
            # the next hop's chain read issues with this candidate's copy A read
            link_edge = issue + HOP_CYCLES
            read_edges.append(issue)
        self.verdicts = [v for v in self.verdicts if v > start]

        if position.taken is not None:
            return resolved, resolved + RESTART_CYCLES
        if position.walk_end == "depth":
            return resolved, read_edges[-1]
        return resolved, read_edges[-1] + HOP_CYCLES


def search_cycles(result, cmp_bytes=CMP_BYTES):
    if not result.positions:
        return SEARCH_START_CYCLES + SEARCH_END_CYCLES
    walker = Walker(cmp_bytes)
    edge = SEARCH_START_CYCLES
    resolved = edge
    for position in result.positions:
        resolved, edge = walker.position(edge, position)
    return max(resolved, edge) + SEARCH_END_CYCLES


# DRAIN

def drain_cycles(result):
    runs = [result.first_lits] + [match.lits_after for match in result.matches]
    literal_cycles = sum(ceil_div(run, DRAIN_LITERAL_BYTES) for run in runs)
    cycles = DRAIN_START_CYCLES + DRAIN_SEQUENCE_CYCLES * len(runs) + literal_cycles
    return max(cycles, DRAIN_START_CYCLES + ceil_div(len(result.output), 8))


def rate(result, search, drain):
    load = LOAD_CYCLES_PER_BEAT * result.n // hmf_model.BEAT_BYTES
    return 2 * result.n / (load + search + drain)


# REPORT

def case_rows(cmp_bytes):
    rows = []
    for name, blocks in gen_cases.build_cases():
        core = hmf_model.Core()
        for index, (wire, depth) in enumerate(blocks):
            result = core.compress(wire, depth)
            search = search_cycles(result, cmp_bytes)
            drain = drain_cycles(result)
            rows.append((name, index, result, search, drain, rate(result, search, drain)))
    return rows


def summary(cmp_bytes):
    rows = case_rows(cmp_bytes)
    lines = []
    for name, _ in gen_cases.build_cases():
        selected = [row for row in rows if row[0] == name]
        searches = [row[3] for row in selected]
        drains = [row[4] for row in selected]
        rates = [row[5] for row in selected]
        lines.append((name, len(selected), sum(searches) / len(selected), max(searches),
                      sum(drains) / len(selected), max(drains), sum(rates) / len(rates), min(rates), selected))
    return lines


def print_rst(cmp_bytes, lines):
    print(".. list-table:: CMP_BYTES = %d" % cmp_bytes)
    print("   :header-rows: 1")
    print()
    headings = ("Case", "Blocks", "S mean", "S max", "D mean", "D max", "Rate mean", "Rate worst")
    for k, heading in enumerate(headings):
        print("   %s %s" % ("*" if k == 0 else " ", "- " + heading))
    for name, blocks, s_mean, s_max, d_mean, d_max, rate_mean, rate_worst, _ in lines:
        cells = (name, "%d" % blocks, "%.0f" % s_mean, "%d" % s_max, "%.0f" % d_mean, "%d" % d_max,
                 "%.3f" % rate_mean, "%.3f" % rate_worst)
        for k, cell in enumerate(cells):
            print("   %s %s" % ("*" if k == 0 else " ", "- " + cell))
    print()


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hailsham-MF SEARCH and DRAIN cycle estimate")
    parser.add_argument("--cmp-bytes", type=int, action="append", help="default: 8 and 4")
    parser.add_argument("--blocks", action="store_true", help="print every block")
    parser.add_argument("--rst", action="store_true", help="print the tables as reStructuredText")
    args = parser.parse_args(argv)

    for cmp_bytes in args.cmp_bytes or [8, 4]:
        lines = summary(cmp_bytes)
        if args.rst:
            print_rst(cmp_bytes, lines)
            continue
        print("CMP_BYTES %d" % cmp_bytes)
        print("%-12s %6s %6s %6s %6s %6s %6s %6s" % ("case", "blocks", "S mean", "S max", "D mean", "D max",
                                                      "rate", "worst"))
        for name, blocks, s_mean, s_max, d_mean, d_max, rate_mean, rate_worst, selected in lines:
            print("%-12s %6d %6.0f %6d %6.0f %6d %6.3f %6.3f" % (
                name, blocks, s_mean, s_max, d_mean, d_max, rate_mean, rate_worst))
            if args.blocks:
                for _, index, result, search, drain, block_rate in selected:
                    print("    block %2d N %4d depth %2d S %6d D %5d rate %.3f ratio %.3f" % (
                        index, result.n, result.depth, search, drain, block_rate, result.ratio))
    return 0


if __name__ == "__main__":
    sys.exit(main())

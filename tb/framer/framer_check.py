#!/usr/bin/env python3
# ============================================================================
# framer_check.py  Forwarded clock and lane checks of a framer trace
# ============================================================================
import argparse
import sys

import numpy as np

ORBIT          = 3564
WORD           = 12
HIGH           = 6
SHORTEST       = 16
LONGEST        = 47
SETTLE         = 16
ALIGNMENT_SPAN = 3
LANES          = 6

CHECKS = ("trace", "steady pattern", "edge off boundary", "high pulse", "low pulse",
          "irregular length", "irregular count", "irregular without move", "clock in reset",
          "frame word")


# ============================================================================
# Trace
# ============================================================================
class Trace:
    def __init__(self, path):
        rows = []
        self.cases = []
        self.ended = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if fields[0] == "case":
                    self.cases.append(tuple(int(value) for value in fields[1:]))
                    continue
                if fields[0] == "end":
                    self.ended = (int(fields[1]), int(fields[2]))
                    continue
                if len(fields) != 12 or int(fields[0]) != len(rows):
                    raise ValueError(f"line {number} not parsed: {line.strip()[:80]}")
                rows.append((int(fields[1]), int(fields[2]), int(fields[3]), int(fields[4]),
                             int(fields[5], 16), int(fields[6], 16), int(fields[7]), int(fields[8]),
                             int(fields[9], 16), int(fields[10], 16), int(fields[11], 16)))
        if not rows:
            raise ValueError("no records")
        columns = list(zip(*rows))
        (self.rst, self.phase, self.rotation, self.bx, self.lanes, self.clock) = \
            (np.array(column, dtype=np.int64) for column in columns[:6])
        self.strobe, self.cand_bx, self.cand, self.over, self.sector = columns[6:]
        self.records = len(rows)


# ============================================================================
# Checks
# ============================================================================
class Checker:
    def __init__(self, trace, release):
        self.trace = trace
        self.release = release
        self.failures = {name: 0 for name in CHECKS}
        self.examples = []
        self.figures = {}

        # Inputs sampled at edge k are those of record k - 1, outputs after
        # edge k are those of record k.
        self.cycles = trace.records
        self.rst = np.concatenate(([1], trace.rst[:-1]))
        self.phase = np.concatenate(([0], trace.phase[:-1]))
        self.rotation = np.concatenate(([0], trace.rotation[:-1]))
        self.bx = np.concatenate(([0], trace.bx[:-1]))
        shifts = np.array([3, 2, 1, 0])
        self.clock = ((trace.clock[:, None] >> shifts) & 1).reshape(-1)

    def fail(self, check, text):
        self.failures[check] += 1
        if len(self.examples) < 20:
            self.examples.append(f"{check}: {text}")

    # ------------------------------------------------------------------------
    # Word boundary, moves and steady cycles
    # ------------------------------------------------------------------------
    # A lane bit leaves the rotation in bits after the group it was taken
    # from, and a word starts with the group of a phase-0 cycle.
    def prepare(self):
        bit = np.arange(4 * self.cycles)
        source = bit - self.rotation[bit // 4]
        usable = (source >= 0) & (source % 4 == 0)
        self.starts = usable & (self.phase[np.maximum(source, 0) // 4] == 0)

        moved = np.zeros(self.cycles, dtype=bool)
        moved[1:] = ((self.rotation[1:] != self.rotation[:-1])
                     | (self.phase[1:] != (self.phase[:-1] + 1) % 3))
        self.moves = np.nonzero(moved)[0]
        calm = np.zeros(self.cycles, dtype=np.int64)
        run = 0
        for k, disturbed in enumerate((moved | (self.rst != 0)).tolist()):
            run = 0 if disturbed else run + 1
            calm[k] = run
        self.steady = calm >= SETTLE

        # Moves closer than the alignment span form one alignment
        self.alignments = []
        for k in self.moves.tolist():
            if self.alignments and k - self.alignments[-1][1] <= ALIGNMENT_SPAN:
                self.alignments[-1][1] = k
            else:
                self.alignments.append([k, k])

    # ------------------------------------------------------------------------
    # Forwarded clock
    # ------------------------------------------------------------------------
    def check_clock(self):
        clock = self.clock
        bits = len(clock)
        index = np.arange(bits)

        # Steady state: 111111000000 from every word start
        last_start = np.maximum.accumulate(np.where(self.starts, index, -1))
        expected = ((last_start >= 0) & (index - last_start < HIGH)).astype(np.int64)
        steady_bits = self.steady[index // 4]
        for bit in np.nonzero(steady_bits & (clock != expected))[0].tolist():
            self.fail("steady pattern", f"bit {bit} (cycle {bit // 4}) is {clock[bit]}")
        self.figures["steady bits"] = int(steady_bits.sum())

        # Clock low through a core reset
        for k in np.nonzero((self.rst != 0) & (self.trace.clock != 0))[0].tolist():
            self.fail("clock in reset", f"cycle {k} clock {self.trace.clock[k]:x}")

        # Rising edges on word starts only. A move that leaves the boundary on
        # its 12-bit grid can tear one lane word, and the clock may keep its edge
        # there, as section 8.2 stops it only for a new boundary.
        rises = np.nonzero((clock[1:] == 1) & (clock[:-1] == 0))[0] + 1
        padded = np.concatenate((np.zeros(WORD, dtype=bool), self.starts, np.zeros(WORD, dtype=bool)))
        on_grid = padded[rises] & padded[rises + 2 * WORD]
        for bit in rises[~(self.starts[rises] | on_grid)].tolist():
            self.fail("edge off boundary", f"rise at bit {bit} (cycle {bit // 4})")

        # Pulse widths. A high pulse cut by the assertion of a core reset is
        # exempt, because the edge clocks stop with that reset on the board.
        edges = np.nonzero(clock[1:] != clock[:-1])[0] + 1
        for begin, end in zip(edges[:-1].tolist(), edges[1:].tolist()):
            length = end - begin
            if clock[begin] and length != HIGH and not self.rst[end // 4]:
                self.fail("high pulse", f"{length} bits from bit {begin} (cycle {begin // 4})")
            if not clock[begin] and length < HIGH:
                self.fail("low pulse", f"{length} bits from bit {begin} (cycle {begin // 4})")
        self.figures["pulses"] = len(edges) - 1

        # Periods: at most one irregular period per alignment
        reset_seen = np.concatenate(([0], np.cumsum(self.rst)))
        irregular = []
        irregular_across = []
        owner = {}
        alignment = 0
        reset_periods = 0
        for first, second in zip(rises[:-1].tolist(), rises[1:].tolist()):
            length = second - first
            if length == WORD:
                continue
            if reset_seen[second // 4 + 1] != reset_seen[first // 4]:
                reset_periods += 1
                continue
            while (alignment < len(self.alignments)
                   and 4 * (self.alignments[alignment][1] + 1) <= first):
                alignment += 1
            touched = []
            for number in range(alignment, len(self.alignments)):
                if 4 * self.alignments[number][0] >= second:
                    break
                touched.append(number)
            if not touched:
                self.fail("irregular without move", f"{length} bits from bit {first} (cycle {first // 4})")

            # The range of section 8.2 holds for moves inside one LAUNCH_CYCLES
            # group. A move across groups needs another build, so for it only
            # a period longer than one word is required.
            across = any(self.rotation[self.alignments[number][0] - 1] // 4
                         != self.rotation[self.alignments[number][1]] // 4 for number in touched)
            shortest = WORD + 1 if across else SHORTEST
            (irregular_across if across else irregular).append(length)
            if not shortest <= length <= LONGEST:
                self.fail("irregular length", f"{length} bits from bit {first} (cycle {first // 4})")
            for number in touched:
                if number in owner:
                    self.fail("irregular count", f"alignment at cycle {self.alignments[number][0]} "
                              f"has periods of {owner[number]} and {length} bits")
                else:
                    owner[number] = length
        self.figures["periods"] = len(rises) - 1
        self.figures["irregular"] = irregular
        self.figures["irregular across"] = irregular_across
        self.figures["reset periods"] = reset_periods
        self.figures["alignments"] = len(self.alignments)

    # ------------------------------------------------------------------------
    # Lane words
    # ------------------------------------------------------------------------
    # The frame of crossing N leaves in the crossing after its release slot
    # N + RELEASE, because the frame register loads in phase 2.
    def check_lanes(self):
        trace = self.trace
        count = self.cycles
        rst = self.rst.tolist()
        steady = self.steady.tolist()

        # Writes taken by the buffer: strobe and the next edge out of reset.
        # Only a write with crossing and payload held over both edges and no
        # move nearby is compared.
        writes = []
        for k in range(1, count - 1):
            if not trace.strobe[k - 1] or rst[k] or rst[k + 1]:
                continue
            held = trace.cand_bx[k - 1] == trace.cand_bx[k] and trace.cand[k - 1] == trace.cand[k]
            writes.append((k, trace.cand_bx[k], trace.cand[k], trace.over[k], trace.sector[k] != 0,
                           held and steady[k] and steady[k + 1]))
        last_reset = np.maximum.accumulate(np.where(self.rst != 0, np.arange(count), -1)).tolist()

        candidates_at = [bit for bit in np.nonzero(self.starts)[0].tolist()
                         if bit + WORD < 4 * count and steady[bit // 4] and steady[(bit + WORD - 1) // 4]]
        lanes = trace.lanes.tolist()
        rotation = self.rotation.tolist()
        bx = self.bx.tolist()
        written = {}
        taken = 0
        compared = 0
        for bit in candidates_at:
            frame = 0
            for lane in range(LANES):
                for offset in range(WORD):
                    position = bit + offset
                    frame = (frame << 1) | ((lanes[position // 4] >> (4 * lane + 3 - position % 4)) & 1)

            source = (bit - rotation[bit // 4]) // 4
            while taken < len(writes) and writes[taken][0] < source:
                written[writes[taken][1]] = writes[taken]
                taken += 1
            crossing = (bx[source] - 1 - self.release) % ORBIT
            status = 0
            payload = 0
            for number in range(4):
                field = (frame >> (54 - 18 * number)) & 0x3FFFF
                payload |= (field >> 3) << (15 * number)
                status = (status << 3) | (field & 7)

            problems = []
            if bin(frame).count("1") % 2:
                problems.append("odd parity")
            if not status >> 11:
                problems.append("board_valid clear")
            if (status >> 4) & 0x7F != crossing % 128:
                problems.append(f"crossing {(status >> 4) & 0x7F}, expected {crossing % 128}")
            entry = written.get(crossing)
            if (entry is not None and entry[5] and entry[0] > last_reset[source]
                    and source - entry[0] < 4 * self.release):
                compared += 1
                if payload != entry[2]:
                    problems.append(f"candidates {payload:015x}, written {entry[2]:015x}")
                if (status >> 1) & 7 != (entry[3] << 1) | entry[4]:
                    problems.append(f"over bits {(status >> 1) & 7:03b}")
            if problems:
                self.fail("frame word", f"word at bit {bit} (cycle {bit // 4}): " + ", ".join(problems))
        self.figures["words"] = len(candidates_at)
        self.figures["words compared"] = compared


# ============================================================================
# Verdict
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("--cases", type=int, required=True)
    parser.add_argument("--release", type=int, default=29)
    parser.add_argument("--expect", default="",
                        help="checks that must fail, comma separated, for a planted fault")
    arguments = parser.parse_args()

    try:
        trace = Trace(arguments.trace)
    except (OSError, ValueError) as error:
        print(f"FAIL framer_check: trace: {error}")
        return 1
    checker = Checker(trace, arguments.release)
    if trace.ended != (trace.records, arguments.cases) or len(trace.cases) != arguments.cases:
        checker.fail("trace", f"trace incomplete: end {trace.ended}, {len(trace.cases)} cases, "
                     f"{trace.records} records, {arguments.cases} cases expected")
    else:
        checker.prepare()
        checker.check_clock()
        checker.check_lanes()

    figures = checker.figures
    irregular = figures.get("irregular", [])
    across = figures.get("irregular across", [])
    print(f"cases {len(trace.cases)}, cycles {checker.cycles}, alignments {figures.get('alignments', 0)}")
    print(f"clock: {figures.get('periods', 0)} periods, {figures.get('pulses', 0)} pulses, "
          f"{figures.get('steady bits', 0)} steady bits, {figures.get('reset periods', 0)} periods across a reset")
    print(f"irregular: {len(irregular)} periods in one group"
          + (f" of {min(irregular)} to {max(irregular)} bits" if irregular else "")
          + f", {len(across)} across groups"
          + (f" of {min(across)} to {max(across)} bits" if across else ""))
    print(f"lanes: {figures.get('words', 0)} steady words, {figures.get('words compared', 0)} "
          f"compared with their written candidates")
    for example in checker.examples:
        print(f"  {example}")
    failed = [name for name in CHECKS if checker.failures[name]]
    for name in failed:
        print(f"  {name}: {checker.failures[name]} failures")

    if arguments.expect:
        expected = [name.strip() for name in arguments.expect.split(",")]
        unknown = [name for name in expected if name not in CHECKS]
        missed = [name for name in expected if name not in failed]
        if unknown or missed or ("trace" in failed and "trace" not in expected):
            print(f"FAIL framer_check: fault not caught by {', '.join(unknown + missed) or 'a complete trace'}")
            return 1
        print(f"PASS framer_check: fault caught by {', '.join(expected)}")
        return 0
    if failed:
        print(f"FAIL framer_check: {', '.join(failed)}")
        return 1
    print("PASS framer_check")
    return 0


if __name__ == "__main__":
    sys.exit(main())

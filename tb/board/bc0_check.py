#!/usr/bin/env python3
# ============================================================================
# bc0_check.py  Off-time BC0 that moves the board crossing counter
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "relock"))
from spy_check import responses                                 # noqa: E402
import relock_check                                             # noqa: E402

ORBIT = 3564
LINKS = 24
ALL_LINKS = (1 << LINKS) - 1
NOMINAL_LATENCY = 32
LINK_STATUS = 0x0001_0100
TIMING_RECORD = LINK_STATUS + 4 * LINKS
LINK_SUMMARY = TIMING_RECORD + 4

# BC0 flag and its check bits, set in a fast-command word without commands
# (0xB00 becomes 0xB4B, specification section 3.3)
BC0_BITS = (6, 3, 1, 0)

# The crossing buffers read the words of N in board crossing N + READ. A
# lagging counter reads them lag crossings later, before the word of N + 16
# overwrites their slot only while the lag is at most 10.
READ = 3
MAX_LAG = 10

# The framer reads the frame of N in crossing N + RELEASE, 3 crossings
# before it leaves the pins
RELEASE = 29
LEAVE = NOMINAL_LATENCY - RELEASE

# The count moves at the end of crossing n + 1 for the BC0 of word n, so
# the first read by the moved count is in crossing n + 2
MOVED = 2

# Reads of the drop: the first read by the moved count finds every buffer
# out of service, and each is back after sixteen words, one read more when
# the sixteenth word comes in the last cycle of a crossing
OUT_MIN = 16
OUT_MAX = 17

# Crossings around the BC0's word whose frames may be invalid: those still
# in the output buffer at the move, read from RELEASE crossings before it,
# and the reads out of service
BEFORE = RELEASE - MOVED
AFTER = MOVED - READ + OUT_MAX - 1

# The fast-command word of crossing n reaches the log's BC0 event in the
# third crossing after n
DECODED = 3

STAGES = ("before", "lag", "after")
LABELS = ("after reset", "after the off-time BC0", "after the on-time BC0")


# ============================================================================
# Case
# ============================================================================
class Move:
    """A BC0 in the fast-command word of absolute crossing bc0, board
    crossing lag of the experiment's orbit, and the on-time BC0 of the next
    orbit wrap that returns the counter."""

    def __init__(self, bc0, lag):
        self.bc0 = bc0
        self.lag = lag
        self.back = bc0 + ORBIT - lag

    def spans(self):
        """Crossings whose frames may be invalid, one span per move. The
        reads after the off-time BC0 are of crossings lag earlier."""
        return [(self.bc0 - BEFORE, self.bc0 + AFTER - self.lag), (self.back - BEFORE - self.lag, self.back + AFTER)]

    def shift(self, departure):
        """Crossings by which the frame leaving in crossing departure is
        later than the nominal latency: the lag while the framer reads by
        the moved counter."""
        return self.lag if self.bc0 + MOVED + LEAVE <= departure < self.back + MOVED + LEAVE else 0


def move(case):
    """The case's off-time BC0 (faults item bc0:24:k+offset:6), or None."""
    items = [item for item in (case.faults or "").split() if item.startswith("bc0:")]
    if not items:
        return None
    if len(items) > 1:
        raise SystemExit(f"{case.name}: one off-time BC0 per case")
    _, link, place, bit = items[0].split(":")
    wrap_index, offset = place.split("+")
    bc0 = case.wrap(int(wrap_index)) + int(offset)
    lag = case.board_crossing(bc0)
    if int(link) != 24 or int(bit) != 6 or not 1 <= lag <= MAX_LAG:
        raise SystemExit(f"{case.name}: an off-time BC0 sits on link 24, bit 6, 1 to {MAX_LAG} crossings after "
                         f"crossing 0")
    return Move(bc0, lag)


def windows(case, stimulus):
    """Compared crossings before the off-time BC0, while the counter lags
    and after the on-time BC0 that returns it, each without its span."""
    first, second = case.move.spans()
    return [[a for a in stimulus if a < first[0]],
            [a for a in stimulus if first[1] < a < second[0]],
            [a for a in stimulus if a > second[1]]]


def window_shifts(case, count):
    return [0, case.move.lag, 0] if case.move else [0] * count


# ============================================================================
# Host operations
# ============================================================================
def requests(stage):
    """BC0 count and link summary; after the return also the four status
    words of every link."""
    if stage not in STAGES:
        raise SystemExit(f"bc0_check: unknown stage {stage}")
    ops = [("read", f"bc0_{stage}_timing", TIMING_RECORD, 4),
           ("read", f"bc0_{stage}_summary", LINK_SUMMARY, 4)]
    if stage == "after":
        ops += [("read", f"bc0_{stage}_link_{link}", LINK_STATUS + 4 * link, 4) for link in range(LINKS)]
    return ops


# ============================================================================
# Checks
# ============================================================================
def check(case, run, expected_dir, lines, checks):
    bc0 = case.move
    if bc0 is None:
        checks.check(False, "off-time BC0 planned in the case", "no bc0 item in faults")
        return checks
    crossing_centi = run.number("crossing_centi")
    start_centi = run.number("start_centi")

    def time(absolute):
        return (start_centi + absolute * crossing_centi + 50) // 100

    def crossing(t):
        return round((t * 100 - start_centi) / crossing_centi)

    checks.check(run.number("release") == RELEASE, f"run with RELEASE {RELEASE}, from which the spans are derived",
                 f"RELEASE {run.number('release')}")

    # Commands: the BC0 of every orbit wrap and the off-time one. The first
    # read by the moved count is logged one crossing after the BC0 event,
    # and the read crossing steps back by the lag there and forward by it at
    # the return, by one everywhere else.
    events = {crossing(t) - DECODED: t for t, kind, _ in run.events if kind == "bc0"}
    planned = {case.wrap(index) for index in range(case.end // ORBIT + 1) if case.wrap(index) < case.end - DECODED}
    planned.add(bc0.bc0)
    rise = min((t for t, kind, value in run.events if kind == "board_valid" and value == "1"), default=float("inf"))
    reads = sorted((t, bx, ok) for t, bx, _, ok, _ in run.words if t > rise and bx is not None and ok is not None)
    jumps = [index for index in range(1, len(reads)) if (reads[index][1] - reads[index - 1][1]) % ORBIT != 1]
    moves = [next((index for index, (t, _, _) in enumerate(reads) if t > events[at] + crossing_centi / 100), None)
             if at in events else None for at in (bc0.bc0, bc0.back)]
    steps = [(reads[index][1] - reads[index - 1][1]) % ORBIT for index in jumps]
    checks.check(set(events) == planned and jumps == moves and steps == [(1 - bc0.lag) % ORBIT, 1 + bc0.lag],
                 "off-time BC0 decoded at its crossing, the read crossing back by its lag there and forward at "
                 "the return",
                 f"{len(events)} BC0, off time at {sorted(set(events) ^ planned)}, planned {bc0.bc0}; read crossing "
                 f"steps {steps} at " + ", ".join(f"{crossing(reads[index][0])}" for index in jumps)
                 + f", expected {(1 - bc0.lag) % ORBIT} and {1 + bc0.lag} in the first reads after the two BC0")

    # BC0 count and link states over Ethernet, each read in its stage
    bounds = {"before": (0, time(bc0.bc0)), "lag": (time(bc0.bc0 + MOVED + OUT_MAX), time(bc0.back)),
              "after": (time(bc0.back + MOVED + OUT_MAX), float("inf"))}
    check_reads(lines, bounds, checks)

    # Drop: from the first read by the moved count until every buffer is
    # back in service
    notes = []
    failed = len(jumps) != 2
    for name, index in zip(("off-time BC0", "return"), jumps):
        after = [ok for _, _, ok in reads[index:index + OUT_MAX + 8]]
        out = [sum(1 for ok in after[:OUT_MAX + 1] if not ok >> link & 1) for link in range(LINKS)]
        failed |= not (after[0] == 0 and all(OUT_MIN <= count <= OUT_MAX for count in out)
                       and len(after) == OUT_MAX + 8 and all(ok == ALL_LINKS for ok in after[OUT_MAX:]))
        notes.append(f"{name}: first read {after[0]:06x}, each link out for {min(out)} to {max(out)} reads")
    checks.check(not failed, f"every buffer out of service from the first read by the moved count for "
                 f"{OUT_MIN} to {OUT_MAX} reads, then all 24 back", "; ".join(notes) or "no move found")

    # Frames at the pins: every crossing of the blocks has a valid frame,
    # at the latency of its departure, except inside the two spans
    covered = set()
    for t, _ in relock_check.valid_frames(run):
        departure = crossing(t)
        covered.add(departure - NOMINAL_LATENCY - bc0.shift(departure))
    stimulus = [a for start, length, _ in case.blocks for a in range(start, start + length)]
    invalid = [a for a in stimulus if a not in covered]
    spans = bc0.spans()
    outside = [a for a in invalid if not any(low <= a <= high for low, high in spans)]
    inside = [sum(1 for a in invalid if low <= a <= high) for low, high in spans]
    checks.check(not outside and all(count >= OUT_MIN for count in inside),
                 f"frames invalid only in crossings -{BEFORE} to +{AFTER - bc0.lag} around the off-time BC0 and "
                 f"-{BEFORE + bc0.lag} to +{AFTER} around the return",
                 "; ".join(f"{count} of {high - low + 1} invalid in crossings {low - at:+d} to {high - at:+d}"
                           for count, (low, high), at in zip(inside, spans, (bc0.bc0, bc0.back)))
                 + (f"; {len(outside)} outside, the first at {outside[0]}" if outside else ""))
    return checks


def check_reads(lines, bounds, checks):
    """Answers of the unit's reads, each answered in the time bounds of its
    stage."""
    found, unparsed = responses(lines)
    labels = [f"bc0_{stage}_{item}" for stage in STAGES for item in ("timing", "summary")] \
        + [f"bc0_after_link_{link}" for link in range(LINKS)]
    missing = [label for label in labels if label not in found or found[label][1] != 0]
    misplaced = [label for label in labels if label in found
                 and not bounds[label.split("_")[1]][0] < found[label][0] < bounds[label.split("_")[1]][1]]
    checks.check(not unparsed and not missing and not misplaced,
                 "BC0 count and link states read over Ethernet before, during and after the lag",
                 " ".join(missing + misplaced) or f"unparsed lines {unparsed[:5]}")
    if unparsed or missing:
        return

    counts = [found[f"bc0_{stage}_timing"][2][2] & 0xFF for stage in STAGES]
    checks.check(counts == [0, 1, 2], "BC0 error count 0 before, 1 after the off-time BC0 and 2 after the return",
                 " ".join(f"{stage} {count}" for stage, count in zip(STAGES, counts)))

    summaries = {stage: found[f"bc0_{stage}_summary"][2] for stage in STAGES}
    bad = [stage for stage, words in summaries.items()
           if words[0] & ALL_LINKS or words[1] & ALL_LINKS != ALL_LINKS or words[2] & 0xFFFF
           or words[3] & ALL_LINKS != ALL_LINKS]
    checks.check(not bad, "link summary after each move: no link dead or late, none rejoined, all 24 in service",
                 "; ".join(f"{stage} {' '.join(f'{word:08x}' for word in words)}"
                           for stage, words in summaries.items()))

    statuses = {link: found[f"bc0_after_link_{link}"][2] for link in range(LINKS)}
    wrong = [f"link {link} {' '.join(f'{word:08x}' for word in words)}" for link, words in statuses.items()
             if words[0] >> 24 & 0x5 or words[1] & 0xFF or not words[3] >> 31]
    checks.check(not wrong, "every link after the return: not late, not dead, no missed slot, in service",
                 "; ".join(wrong[:4]) or "24 links")


# ============================================================================
# Corrupted logs for the negative runs
# ============================================================================
def edit_host(lines, label, word, change):
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 8 + word and fields[0] == "H" and fields[2] == label:
            fields[8 + word] = f"{change(int(fields[8 + word], 16)):08x}"
            lines[index] = " ".join(fields)
            return


def count_more(lines):
    """BC0 count read after the return one more."""
    edit_host(lines, "bc0_after_timing", 2, lambda word: word + 1)


def dead_in_lag(lines):
    """Link 3 dead in the summary read while the counter lags."""
    edit_host(lines, "bc0_lag_summary", 0, lambda word: word | 1 << 3)


def missed_slot(lines):
    """One missed slot on link 13 after the return."""
    edit_host(lines, "bc0_after_link_13", 1, lambda word: word + 1)


def off_time_event(lines):
    """Index of the log's BC0 event of the off-time BC0: the one that
    follows the previous BC0 by less than an orbit."""
    events = [index for index, line in enumerate(lines) if line.startswith("E ") and line.split()[2] == "bc0"]
    times = [int(lines[index].split()[1]) for index in events]
    return next(events[k] for k in range(1, len(events)) if times[k] - times[k - 1] < 88_000_000)


def kept_in_service(lines):
    """Every buffer in service in the first read by the moved count."""
    period = next(int(line.split()[2]) for line in lines if line.startswith("P crossing_centi")) // 100
    moved = int(lines[off_time_event(lines)].split()[1]) + period
    index = next(i for i, line in enumerate(lines) if line.startswith("X ") and int(line.split()[1]) > moved)
    fields = lines[index].split()
    fields[4] = "ffffff"
    lines[index] = " ".join(fields)


def valid_cleared(lines):
    """The frame leaving 60 crossings after the off-time BC0 flagged
    invalid, parity kept even."""
    period = next(int(line.split()[2]) for line in lines if line.startswith("P crossing_centi")) // 100
    target = int(lines[off_time_event(lines)].split()[1]) + 60 * period
    index = min((i for i, line in enumerate(lines) if line.startswith("F ")),
                key=lambda i: abs(int(lines[i].split()[1]) - target))
    t, frame, clock = lines[index].split()[1:]
    lines[index] = f"F {t} {int(frame, 16) ^ (1 << 56) ^ 1:018x} {clock}"


def decoded_later(lines):
    """The off-time BC0 decoded one crossing later."""
    period = next(int(line.split()[2]) for line in lines if line.startswith("P crossing_centi")) // 100
    index = off_time_event(lines)
    fields = lines[index].split()
    fields[1] = str(int(fields[1]) + period)
    lines[index] = " ".join(fields)


def other_release(lines):
    """The run logged with RELEASE 27."""
    for index, line in enumerate(lines):
        if line.startswith("P release "):
            lines[index] = "P release 27"
            return


def negatives(case):
    return [
        ("run logged with RELEASE 27", "bc0_release", {"run_edit": other_release}, "from which the spans are derived"),
        ("off-time BC0 decoded one crossing later", "bc0_later", {"run_edit": decoded_later},
         "off-time BC0 decoded at its crossing"),
        ("BC0 count after the return read one more", "bc0_count", {"host_edit": count_more},
         "BC0 error count 0 before"),
        ("link 3 dead in the summary during the lag", "bc0_dead", {"host_edit": dead_in_lag},
         "link summary after each move"),
        ("one missed slot on link 13 after the return", "bc0_missed", {"host_edit": missed_slot},
         "every link after the return"),
        ("every buffer in service in the first read after the off-time BC0", "bc0_kept",
         {"run_edit": kept_in_service}, "every buffer out of service from the first read"),
        ("the frame leaving 60 crossings after the off-time BC0 flagged invalid", "bc0_invalid",
         {"run_edit": valid_cleared}, "frames invalid only in crossings"),
    ]

# ============================================================================
# relock_check.py  Checks of the relock testbench log
# ============================================================================

import bisect
import csv
import math
import sys
from pathlib import Path

ORBIT = 3564
CROSSING_CENTI = 2495072
START_CENTI = 300000
CROSSING_PS = CROSSING_CENTI / 100.0
BIT_PS = CROSSING_PS / 12
LATENCY = 32
CLOCK_WORD = 0xFC0
LIMIT_MS = 10.0

# Loss detection at the pins. The last edge of the divided clock can come
# at the loss and is seen after the two-flop synchronizer (3 oscillator
# cycles). The missing flag follows 34 cycles later and board_valid one
# cycle after that. The core synchronizer adds 3 core cycles, and the frame
# leaves after the framer and the serializer (2 crossings). A frame that
# starts later than this after the loss must carry board_valid = 0.
DETECT_PS = (3 + 34 + 1) * 40_000 + 3 * 8_317 + 2 * 24_951

# Input cell delay allowed on top of 384 bit periods: the fast-command
# DELAYF (at most 127 taps of 25 ps) and the wait for the capturing edge
# (at most one bit period). Both ends get 3 ps for the 1 ps time grid.
INPUT_DELAY_PS = 127 * 25 + BIT_PS

# Valid frames that must be compared in each stretch, so that the validity
# check cannot pass on an empty set
MIN_COMPARED = 1000

# Forwarded clock. A period is one crossing (12 bit periods) or, at a move
# of the word boundary, 16 to 27 bit periods, and every high pulse is six
# bit periods. The bit period is taken from the last regular period, because
# the local reference of the PLL build runs at 40.000 MHz. Edges sit on a
# 1 ps grid.
EDGE_TOLERANCE_PS = 3
MOVE_SHORTEST_BITS = 16
MOVE_LONGEST_BITS = 27
HIGH_BITS = 6

# Controller states (clock_control)
START, PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, ALIGN, WAIT_BC0, RUN, FALLBACK, SWITCH = range(11)
STATE_NAMES = ("START", "PLL_RESET", "PLL_LOCK", "ECLK_OFF", "DIV_RESET", "ECLK_ON", "ALIGN", "WAIT_BC0", "RUN",
               "FALLBACK", "SWITCH")
# States in which the output lanes are parked or the edge clocks stopped
STOPPED = {START, PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, SWITCH}


# ============================================================================
# Log
# ============================================================================
def value(text, base=10):
    try:
        return int(text, base)
    except ValueError:
        return None


class Log:
    def __init__(self, path):
        self.path = path
        self.parameters = {}
        self.frames = []
        self.edges = []
        self.events = []
        self.probes = []
        self.progress = []
        self.finished = False
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields or fields[0] == "#":
                    continue
                kind = fields[0]
                if kind == "F" and len(fields) == 4:
                    self.frames.append((int(fields[1]), value(fields[2], 16), value(fields[3], 16)))
                elif kind == "C" and len(fields) == 3:
                    self.edges.append((int(fields[1]), fields[2]))
                elif kind == "E" and len(fields) == 4:
                    self.events.append((int(fields[1]), fields[2], fields[3]))
                elif kind == "D" and len(fields) == 4:
                    self.probes.append((int(fields[1]), fields[2], fields[3]))
                elif kind == "T" and len(fields) == 3:
                    self.progress.append((int(fields[1]), int(fields[2])))
                elif kind == "P" and len(fields) >= 2:
                    self.parameters[fields[1]] = fields[2:]
                elif kind == "END" and len(fields) == 2:
                    self.finished = True
                else:
                    raise SystemExit(f"{path}: unparsed line {line!r}")
        self.times = [t for t, _, _ in self.frames]

    def number(self, key, index=0, default=None):
        if key not in self.parameters and default is not None:
            return default
        return int(self.parameters[key][index])

    def probe(self, name):
        return [(t, text) for t, kind, text in self.probes if kind == name]

    def states(self):
        return [(t, int(text)) for t, text in self.probe("state")]


def board_valid(frame):
    """board_valid is the frame bit of cand0, bit 2 of its three frame bits."""
    return None if frame is None else (frame >> 56) & 1


def parity_ok(frame):
    return frame is not None and bin(frame).count("1") % 2 == 0


def well_formed(frame, clock):
    return clock == CLOCK_WORD and parity_ok(frame)


def has_candidates(frame):
    return any((frame >> (54 - 18 * k)) >> 3 & 0x7FFF for k in range(4))


# ============================================================================
# Checks
# ============================================================================
class Checks:
    def __init__(self, quiet=False):
        self.results = []
        self.figures = []
        self.quiet = quiet

    def note(self, text):
        self.figures.append(text)
        if not self.quiet:
            print(text, flush=True)

    def check(self, ok, name, detail=""):
        self.results.append((bool(ok), name, detail))
        if not self.quiet:
            print(f"{'PASS' if ok else 'FAIL'}  {name}{'  (' + detail + ')' if detail else ''}", flush=True)

    def failed(self):
        return [name for ok, name, _ in self.results if not ok]

    def summary(self, label):
        passed = sum(ok for ok, _, _ in self.results)
        failed = len(self.results) - passed
        print(f"{label}: {passed} passed, {failed} failed", flush=True)
        return failed == 0


def read_hex(path):
    return [int(text, 16) for text in Path(path).read_text().split()]


def candidates_of(frame):
    """Candidates and board_over, the content used to find the lag."""
    cands = sorted((frame >> (54 - 18 * k)) >> 3 & 0x7FFF for k in range(4))
    return cands, (frame >> 5) & 3


# ============================================================================
# Time base of a log
# ============================================================================
class Timing:
    """Experiment time base of a run: absolute crossing A starts at START +
    A x CROSSING, plus the shift for every crossing from the first return.
    Its board crossing is (A + orbit_phase) mod 3564."""

    def __init__(self, log):
        self.crossing_centi = log.number("crossing_centi")
        self.start_centi = log.number("start_centi")
        self.crossing_ps = self.crossing_centi / 100.0
        self.orbit_phase = log.number("orbit_phase")
        self.shift_centi = log.number("shift_centi")
        self.loss_start = log.number("loss")
        self.loss_end = log.number("loss", 1)
        loss2 = log.parameters.get("loss2", ["-1", "-1"])
        self.loss2_start, self.loss2_end = int(loss2[0]), int(loss2[1])
        self.last_end = self.loss2_end if self.loss2_end > 0 else self.loss_end

    def time(self, absolute):
        shift = self.shift_centi if 0 <= self.loss_end <= absolute else 0
        return math.floor((self.start_centi + absolute * self.crossing_centi + shift + 50) / 100)

    def board_crossing(self, absolute):
        return (absolute + self.orbit_phase) % ORBIT

    def frame_crossing(self, t):
        """Absolute crossing whose frame leaves at time t, at the nominal
        latency of 32 crossings; the input cell delay is far below half a
        crossing."""
        shift = self.shift_centi if self.loss_end >= 0 and t >= self.time(self.loss_end) else 0
        return round((t * 100 - self.start_centi - shift) / self.crossing_centi) - LATENCY

    def losses(self):
        spans = [(self.loss_start, self.loss_end)]
        if self.loss2_start > 0:
            spans.append((self.loss2_start, self.loss2_end))
        return [(self.time(a), self.time(b)) for a, b in spans if a >= 0]


# ============================================================================
# Model frames
# ============================================================================
class Model:
    """Model frames by absolute crossing: the full frame and, where a link's
    words are cleared, the frame without them. Crossings outside the
    stimulus blocks carry idle words, whose frame depends on the crossing
    only."""

    def __init__(self, blocks=(), idle=None, timing=None, table=None):
        self.blocks = list(blocks)
        self.idle = idle
        self.timing = timing
        self.table = table or {}

    def frames(self, absolute):
        if absolute in self.table:
            return self.table[absolute]
        for start, full, cleared in self.blocks:
            if start <= absolute < start + len(full):
                line = absolute - start
                return full[line], (cleared[line] if cleared is not None else full[line])
        if self.idle is not None and self.timing is not None:
            frame = self.idle[self.timing.board_crossing(absolute)]
            return frame, frame
        return None, None

    def in_block(self, absolute):
        return absolute in self.table or any(start <= absolute < start + len(full) for start, full, _ in self.blocks)

    @classmethod
    def from_file(cls, path):
        """Case file: one line per crossing, 'absolute full [cleared]'."""
        table = {}
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            full = int(fields[1], 16)
            table[int(fields[0])] = (full, int(fields[2], 16) if len(fields) > 2 else full)
        return cls(table=table)


def model_config(ncurv=32):
    repository = Path(__file__).resolve().parents[2]
    sys.path.insert(0, str(repository / "model"))
    import argparse
    from l1model import cli
    parser = argparse.ArgumentParser()
    cli.add_config_options(parser)
    return cli.config_from(parser.parse_args(["--ncurv", str(ncurv)]))


def idle_frames(path, ncurv=32):
    """Frames of crossings whose links carry idle words, one per board crossing."""
    config = model_config(ncurv)
    from l1model.datapath import process_crossing
    from l1model.tables import build_tables
    tables = build_tables(config)
    frames = [process_crossing([0] * 24, tables, config, crossing).frame for crossing in range(ORBIT)]
    Path(path).write_text("\n".join(f"{frame:018x}" for frame in frames) + "\n")


def expected_without_link(stimulus, link, crossings):
    """Model frames with one link's words cleared, beside the full frames."""
    config = model_config()
    from l1model.datapath import process_crossing
    from l1model.formats import parse_links_line
    from l1model.tables import build_tables
    tables = build_tables(config)
    links = (stimulus / "links.hex").read_text().split()
    original = (stimulus / "frames.hex").read_text().split()
    frames = []
    for index, (text, crossing) in enumerate(zip(links, crossings)):
        words = list(parse_links_line(text))
        if index < 50:
            check = process_crossing(words, tables, config, crossing).frame
            if f"{check:018x}" != original[index]:
                raise SystemExit(f"model frame of line {index} differs from frames.hex")
        # A word without a segment leaves the frame as it is, so only the
        # crossings in which the link carries a segment are evaluated
        if words[link] & 0x800:
            words[link] = 0
            frames.append(f"{process_crossing(words, tables, config, crossing).frame:018x}")
        else:
            frames.append(original[index])
    (stimulus / "frames_cleared.hex").write_text("\n".join(frames) + "\n")


def run_model(run, stimulus, timing):
    full = read_hex(stimulus / "frames.hex")
    cleared_path = stimulus / "frames_cleared.hex"
    cleared = read_hex(cleared_path) if cleared_path.exists() else None
    blocks = [(run.first, full[:run.lines], cleared[:run.lines] if cleared else None),
              (run.second, full[run.lines:], cleared[run.lines:] if cleared else None)]
    return Model(blocks, read_hex(stimulus / "idle_frames.hex"), timing)


# ============================================================================
# Valid frames against the model
# ============================================================================
def valid_frames(log):
    """Words that a receiver takes as valid frames: forwarded clock word
    111111000000, even parity and board_valid = 1."""
    return [(t, f) for t, f, c in log.frames if well_formed(f, c) and board_valid(f) == 1]


def check_valid_frames(log, model, timing, checks, switch_link=None, switch_from=None, dead=False,
                       minimum=MIN_COMPARED, stretches=None):
    """Every valid frame equals the model of its crossing, from the first
    valid frame on, with no grace period. A dead link's words are cleared
    (dead). For a link that rejoins, the frames from switch_from on equal
    the model without its words up to one switch point and with them after
    it. Returns the valid frames equal to the model, by stretch."""
    stretches = stretches or [("run", 0, float("inf"))]
    matched = {label: [] for label, _, _ in stretches}
    frames = valid_frames(log)
    for label, low, high in stretches:
        inside = [(t, f) for t, f in frames if low <= t < high]
        wrong, unknown, in_blocks, with_candidates = [], 0, 0, 0
        order = []
        for t, frame in inside:
            absolute = timing.frame_crossing(t)
            full, cleared = model.frames(absolute)
            if full is None:
                unknown += 1
                wrong.append((t, absolute, frame, None))
                continue
            if model.in_block(absolute):
                in_blocks += 1
                with_candidates += has_candidates(frame)
            if switch_link is not None and switch_from is not None and t >= switch_from:
                order.append((t, absolute, frame, frame == cleared, frame == full, cleared, full))
                if frame in (cleared, full):
                    matched[label].append((t, absolute, frame))
                continue
            want = cleared if dead else full
            if frame != want:
                wrong.append((t, absolute, frame, want))
            else:
                matched[label].append((t, absolute, frame))

        # One switch from the frames without the link to the frames with it
        switch_note = ""
        if order:
            neither = [(t, a, f, c) for t, a, f, is_cleared, is_full, c, _ in order if not is_cleared and not is_full]
            wrong += neither
            last_cleared = max((k for k, item in enumerate(order) if item[3] and not item[4]), default=-1)
            first_full = min((k for k, item in enumerate(order) if item[4] and not item[3]), default=len(order))
            back_to_cleared = [item for item in order[first_full:] if item[3] and not item[4]]
            wrong += [(t, a, f, full) for t, a, f, _, _, _, full in back_to_cleared]
            cleared_only = sum(1 for item in order if item[3] and not item[4])
            full_only = sum(1 for item in order if item[4] and not item[3])
            switch_note = (f"; link {switch_link}: {cleared_only} frames only without its words, {full_only} only "
                           f"with them")
            if 0 <= last_cleared < first_full < len(order):
                switch_note += (f", switch between {order[last_cleared][0] / 1e9:.4f} and "
                                f"{order[first_full][0] / 1e9:.4f} ms (crossings {timing.board_crossing(order[last_cleared][1])}"
                                f" and {timing.board_crossing(order[first_full][1])})")
            checks.check(cleared_only > 0 and full_only > 0 and not back_to_cleared,
                         f"{label}: link {switch_link} seen without and then with its words, one switch point",
                         f"{cleared_only} frames before, {full_only} after, {len(back_to_cleared)} without its "
                         f"words after the first with them")
            if switch_note:
                checks.note(f"{label}: REJOIN_SWITCH{switch_note}")

        for t, absolute, frame, want in wrong[:4]:
            checks.note(f"  {label}: {t / 1e9:.6f} ms, crossing {timing.board_crossing(absolute)}: frame {frame:018x}, "
                        f"model {'none' if want is None else format(want, '018x')}")
        detail = (f"{len(inside)} valid frames from {inside[0][0] / 1e9:.4f} ms, {in_blocks} of them in the model "
                  f"blocks ({with_candidates} with candidates), {len(wrong)} different"
                  if inside else "no valid frame")
        if wrong:
            detail += (f" from {min(w[0] for w in wrong) / 1e9:.4f} to {max(w[0] for w in wrong) / 1e9:.4f} ms"
                       + (f", {unknown} without a model frame" if unknown else ""))
        checks.check((inside or minimum == 0) and not wrong and in_blocks >= minimum,
                     f"{label}: every frame with board_valid = 1 equals the model, no grace period", detail)
        checks.note(f"{label}: VALID_FRAMES {len(inside)} compared, {len(wrong)} different")
    return matched


def check_latency(timing, matched, checks, model):
    """Pin-to-pin time of the frames equal to the model that carry
    candidates, per stretch, and the same in every stretch."""
    latencies = []
    for label, items in matched.items():
        times = sorted(t - timing.time(absolute) for t, absolute, frame in items
                       if model.in_block(absolute) and has_candidates(frame))
        if not times:
            checks.check(False, f"{label}: latency is 384 bit periods plus the input cell delay", "no frame")
            continue
        latency = times[len(times) // 2]
        excess = latency - LATENCY * 12 * BIT_PS
        latencies.append(latency)
        checks.note(f"{label}: pin-to-pin latency {latency} ps = {latency / BIT_PS:.3f} bit periods, "
                    f"spread {times[-1] - times[0]} ps over {len(times)} frames")
        checks.check(-3 <= excess <= INPUT_DELAY_PS + 3 and times[-1] - times[0] <= 2,
                     f"{label}: latency is 384 bit periods plus the input cell delay",
                     f"{excess:+.0f} ps against at most {INPUT_DELAY_PS:.0f} ps, spread {times[-1] - times[0]} ps")
    checks.check(len(latencies) == len(matched) and latencies and max(latencies) - min(latencies) <= 3,
                 "latency after the return equals the latency before the loss",
                 " and ".join(f"{value} ps" for value in latencies))


def lag_note(log, timing, model, crossings, label, checks):
    """Lag found from the content alone, for diagnosis of a latency fault."""
    score = {}
    for lag in range(LATENCY - 8, LATENCY + 9):
        hits = 0
        for absolute in crossings:
            nominal = timing.time(absolute) + lag * 12 * BIT_PS
            index = bisect.bisect_left(log.times, nominal - CROSSING_PS / 2)
            full, _ = model.frames(absolute)
            if index < len(log.frames) and log.frames[index][0] < nominal + CROSSING_PS / 2 \
                    and log.frames[index][1] is not None and full is not None \
                    and candidates_of(log.frames[index][1]) == candidates_of(full):
                hits += 1
        score[lag] = hits
    best = max(score, key=score.get)
    checks.note(f"{label}: content matches best at a lag of {best} crossings ({score[best]} of {len(crossings)})")


# ============================================================================
# Forwarded clock
# ============================================================================
def stop_windows(log, timing):
    return windows_from_states(log.states(), [start for start, _ in timing.losses()])


def windows_from_states(states, losses=()):
    """Spans in which the output lanes are parked or the edge clocks
    stopped, from the controller's state: (start, end, planned). A stop is
    planned when SWITCH parks the lanes first. A stop that a loss forces at
    once (PLL build) starts at the loss, because the edge PLL loses its
    reference there."""
    windows = []
    start, planned = None, False
    for t, state in states:
        if state in STOPPED and start is None:
            start, planned = t, state == SWITCH
        elif state not in STOPPED and start is not None:
            windows.append([start, t, planned])
            start = None
    if start is not None:
        windows.append([start, float("inf"), planned])
    for window in windows:
        for loss in losses:
            if not window[2] and loss <= window[0] <= loss + DETECT_PS:
                window[0] = loss
    return [tuple(window) for window in windows]


def check_forwarded_clock(log, timing, checks, windows=None, label="forwarded clock"):
    """Every period of the forwarded clock is one crossing, or at a move of
    the word boundary 16 to 27 bit periods followed by whole crossings on
    the new boundary. Every high pulse is six bit periods. A period across a
    stop of the edge clocks or a park of the lanes is left out, and only a
    stop forced by a loss may cut its last high pulse. Every word is
    well-formed except the one that a stop cuts."""
    windows = stop_windows(log, timing) if windows is None else windows
    edges = log.edges
    first_rise = next((t for t, v in edges if v == "1"), None)
    if first_rise is None:
        checks.check(False, f"{label}: periods of one crossing, moves of 16 to 27 bit periods, high pulses of six",
                     "no rising edge")
        return
    unknown = [t for t, v in edges if t >= first_rise and v not in ("0", "1")]
    rises = [t for t, v in edges if v == "1"]
    falls = [t for t, v in edges if v == "0" and t > first_rise]

    def stop_between(a, b):
        return next((w for w in windows if a < w[1] and b > w[0]), None)

    # The first period, and the first after a stop, may come from another
    # reference (PLL build) and set the bit period
    bit = BIT_PS
    fresh = True
    regular, moves, stops, bad = 0, [], [], []
    pending_move = None
    for a, b in zip(rises, rises[1:]):
        period = b - a
        window = stop_between(a, b)
        if abs(period - 12 * bit) <= EDGE_TOLERANCE_PS or (fresh and abs(period - CROSSING_PS) < 0.01 * CROSSING_PS):
            regular += 1
            bit = period / 12
            fresh = False
            pending_move = None
            continue
        if window is not None and period > MOVE_LONGEST_BITS * bit:
            stops.append((a, period, window[2]))
            fresh = True
            pending_move = None
            continue
        if MOVE_SHORTEST_BITS * bit - EDGE_TOLERANCE_PS <= period <= MOVE_LONGEST_BITS * bit + EDGE_TOLERANCE_PS \
                and pending_move is None:
            moves.append((a, period))
            pending_move = (a, period)
            continue
        bad.append((a, period, "after a move" if pending_move else ""))
        pending_move = None

    # High pulses: every rise to its fall
    short_pulses, long_pulses, cut = [], [], []
    for rise in rises:
        index = bisect.bisect_right(falls, rise)
        if index >= len(falls):
            continue
        width = falls[index] - rise
        if abs(width - HIGH_BITS * BIT_PS) <= EDGE_TOLERANCE_PS + 0.01 * HIGH_BITS * BIT_PS:
            continue
        window = next((w for w in windows if rise <= w[0] < falls[index] + 1 or w[0] <= rise < w[1]), None)
        if window is not None and not window[2] and width < HIGH_BITS * BIT_PS:
            cut.append((rise, width))
        elif width < HIGH_BITS * BIT_PS:
            short_pulses.append((rise, width))
        else:
            long_pulses.append((rise, width))

    # Words sampled at each rise, except the one that a stop or a move cuts,
    # so every word after a move shows the lanes on the new boundary
    last_before_stop = {a for a, _, _ in stops} | {a for a, _ in moves}
    malformed = [(t, f, c) for t, f, c in log.frames
                 if t >= first_rise and t not in last_before_stop and not well_formed(f, c)]
    for a, period, note in bad[:4]:
        checks.note(f"  {label}: period of {period} ps = {period / BIT_PS:.2f} bit periods at {a / 1e9:.6f} ms"
                    + (f" {note}" if note else ""))
    for rise, width in short_pulses[:3]:
        checks.note(f"  {label}: high pulse of {width} ps at {rise / 1e9:.6f} ms")
    for t, f, c in malformed[:3]:
        checks.note(f"  {label}: word at {t / 1e9:.6f} ms, clock {c if c is None else format(c, '012b')}, "
                    f"parity {'even' if parity_ok(f) else 'odd or unknown'}")
    checks.note(f"{label}: CLOCK_PERIODS {regular} of one crossing, {len(moves)} moves "
                + "".join(f"({p} ps = {p / BIT_PS:.2f} bit periods at {a / 1e9:.4f} ms) " for a, p in moves[:6])
                + f", {len(stops)} stops "
                + "".join(f"({p / 1e6:.3f} us at {a / 1e9:.4f} ms, {'parked' if planned else 'forced'}) "
                          for a, p, planned in stops[:4])
                + f", {len(cut)} pulses cut by a forced stop")
    checks.check(not bad and not unknown,
                 f"{label}: every period one crossing, or 16 to 27 bit periods at a move with the next period on "
                 f"the new boundary",
                 f"{len(rises) - 1} periods, {len(moves)} moves, {len(stops)} stops, {len(bad)} other"
                 + "".join(f"; {p} ps at {a / 1e9:.6f} ms" for a, p, _ in bad[:3])
                 + (f", {len(unknown)} edges to X or Z" if unknown else ""))
    checks.check(not short_pulses and not long_pulses,
                 f"{label}: every high pulse six bit periods, none shorter",
                 f"{len(short_pulses)} shorter, {len(long_pulses)} longer, {len(cut)} cut by a forced stop"
                 + "".join(f"; {w} ps at {r / 1e9:.6f} ms" for r, w in (short_pulses + long_pulses)[:3]))
    checks.check(not malformed,
                 f"{label}: every word 111111000000 on the clock lane with even parity, the word cut by a stop "
                 f"or a move excepted",
                 f"{len([f for f in log.frames if f[0] >= first_rise])} words, {len(malformed)} malformed, "
                 f"{len(last_before_stop)} cut")


# ============================================================================
# Run
# ============================================================================
def transitions(log):
    """Controller states as (time, state) with the state before each."""
    states = log.states()
    return [(t, before, after) for (_, before), (t, after) in zip(states, states[1:])]


def state_at(log, time):
    current = None
    for t, state in log.states():
        if t > time:
            break
        current = state
    return current


def pin_levels(log, name):
    return [(t, level) for t, kind, level in log.events if kind == name]


def check_run(run, log, stimulus, checks, pll_lock_ms=15.0, multiplier_lock_ms=2.0):
    timing = Timing(log)
    checks.check(log.finished and log.progress and log.progress[-1][1] == run.end,
                 "simulation reaches its planned end",
                 f"last crossing {log.progress[-1][1] if log.progress else None} of {run.end}")
    silent = log.parameters.get("silent", ["0", "-1", "-1"])
    planned = (timing.loss_start == run.loss_start and timing.loss_end == run.loss_end
               and (timing.loss2_start, timing.loss2_end) == (run.loss2_start, run.loss2_end)
               and log.number("first") == run.first and log.number("first", 1) == run.lines
               and log.number("second") == run.second and log.number("second", 1) == run.second_lines
               and log.number("dead_link") == run.dead_link
               and (int(silent[0], 16), int(silent[1]), int(silent[2])) == (run.silent_mask, run.silent_from,
                                                                               run.silent_to)
               and log.number("phase_ps", default=-1) == run.phase_ps)
    checks.check(planned, "testbench ran the planned timeline")

    loss = timing.time(run.loss_start)
    back_clock = timing.time(run.loss_end)
    last_back = timing.time(timing.last_end)
    checks.note(f"clock lost at {loss / 1e9:.4f} ms, back at {back_clock / 1e9:.4f} ms "
                f"(stopped {(back_clock - loss) / 1e9:.4f} ms), time base shifted {timing.shift_centi / 100:.0f} ps "
                f"at the return")
    if timing.loss2_start > 0:
        checks.note(f"lost again at {timing.time(timing.loss2_start) / 1e9:.4f} ms, back at {last_back / 1e9:.4f} ms")
    if run.silent_mask:
        checks.note(f"senders {run.silent_mask:06x} silent from the loss to {timing.time(run.silent_to) / 1e9:.4f} ms, "
                    f"{(timing.time(run.silent_to) - back_clock) / 1e9:.4f} ms after the return")

    valid = valid_frames(log)
    before = [t for t, _ in valid if t < loss]
    checks.check(before, "board in RUN with valid frames before the loss",
                 f"first valid frame at {before[0] / 1e9:.4f} ms" if before else "none")
    if before:
        checks.note(f"first valid frame after configuration at {before[0] / 1e9:.4f} ms")

    # Invalid from the loss until the board is back after the last return
    after_return = [t for t, _ in valid if t > last_back]
    first_back = after_return[0] if after_return else None
    stale = [t for t, _ in valid if loss <= t and (first_back is None or t < first_back)]
    late = [t for t in stale if not any(start <= t <= start + DETECT_PS for start, _ in timing.losses())]
    last_stale = max(stale) - loss if stale else 0
    checks.note(f"last valid frame {last_stale / 1e3:.1f} ns after the loss, bound {DETECT_PS / 1e3:.1f} ns")
    checks.check(not late, "every frame from the loss until the board is back carries board_valid = 0",
                 f"{len(late)} valid frames later than {DETECT_PS / 1e6:.3f} us after a loss"
                 + (f", the first at {late[0] / 1e9:.4f} ms" if late else ""))
    dark = [(t, f, c) for t, f, c in log.frames if loss <= t and (first_back is None or t < first_back)]
    malformed = [t for t, f, c in dark if not well_formed(f, c)]
    checks.note(f"{len(dark)} words from the loss to the first valid frame, {len(malformed)} malformed")

    back_ms = (first_back - last_back) / 1e9 if first_back is not None else None
    checks.check(first_back is not None and back_ms <= LIMIT_MS,
                 f"first frame with board_valid = 1 within {LIMIT_MS:.0f} ms of the clock's last return",
                 f"{back_ms:.4f} ms" if back_ms is not None else "never")
    if first_back is not None:
        checks.note(f"RETURN_TO_VALID_MS {back_ms:.4f}")
        dropped = [t for t, f, c in log.frames if t >= first_back and not (well_formed(f, c) and board_valid(f))]
        checks.check(not dropped, "board_valid stays 1 after the board is back",
                     f"{len(dropped)} words without a valid frame"
                     + (f", the first at {dropped[0] / 1e9:.6f} ms" if dropped else ""))

    # Every valid frame against the model, by stretch
    model = run_model(run, stimulus, timing)
    stretches = [("after configuration", 0, loss, MIN_COMPARED)]
    if timing.loss2_start > 0:
        stretches.append(("between the returns", back_clock, timing.time(timing.loss2_start), 0))
    stretches.append(("after the return", last_back, float("inf"), MIN_COMPARED))
    matched = {}
    for label, low, high, minimum in stretches:
        switch_link = run.rejoin_link if run.kind == "rejoin" and label == "after the return" else None
        matched.update(check_valid_frames(log, model, timing, checks, switch_link=switch_link,
                                          switch_from=last_back if switch_link is not None else None,
                                          dead=run.kind == "dead", minimum=minimum,
                                          stretches=[(label, low, high)]))
    check_coverage(run, log, timing, checks, before[0] if before else None, loss, first_back)
    check_latency(timing, {label: matched[label] for label in ("after configuration", "after the return")},
                  checks, model)
    for label in ("after configuration", "after the return"):
        crossings = [absolute for _, absolute, frame in matched[label] if model.in_block(absolute)]
        lag_note(log, timing, model, crossings[-300:] or list(range(run.second, run.second + 300)), label, checks)

    check_forwarded_clock(log, timing, checks)
    relock_figures(run, log, timing, checks, last_back, first_back)
    check_dead_set(run, log, timing, checks, last_back)
    if run.kind == "second_loss":
        check_second_loss(run, log, timing, checks, last_back)
    if run.kind == "lock_loss":
        check_lock_loss(run, log, timing, checks, last_back)
    if run.kind == "bound":
        check_bound(run, log, timing, checks, last_back)
    note_alignment(log, checks, last_back, bound=run.kind == "bound")
    return checks


def check_coverage(run, log, timing, checks, first_valid, loss, first_back):
    """Every crossing of a model block whose frame leaves after the first
    valid frame of its stretch has a valid frame."""
    def frame_for(absolute):
        nominal = timing.time(absolute) + LATENCY * 12 * BIT_PS
        index = bisect.bisect_left(log.times, nominal - CROSSING_PS / 2)
        if index < len(log.frames) and log.frames[index][0] < nominal + CROSSING_PS / 2:
            return log.frames[index]
        return None

    for label, crossings, low, high in (
            ("after configuration", range(run.first, run.first + run.lines), first_valid, loss),
            ("after the return", range(run.second, run.second + run.second_lines), first_back, float("inf"))):
        if low is None:
            checks.check(False, f"{label}: every crossing of the block has a valid frame from the first one on",
                         "no valid frame")
            continue
        due = [a for a in crossings if low <= timing.time(a) + LATENCY * CROSSING_PS < high - CROSSING_PS]
        missing = [a for a in due if (lambda found: found is None or not well_formed(found[1], found[2])
                                      or board_valid(found[1]) != 1)(frame_for(a))]
        checks.check(len(due) >= MIN_COMPARED and not missing,
                     f"{label}: every crossing of the block has a valid frame from the first one on",
                     f"{len(due)} crossings, {len(missing)} without a valid frame")


def relock_figures(run, log, timing, checks, last_back, first_back):
    states = [(t, s) for t, s in log.states() if t > last_back]
    named = ", ".join(f"{STATE_NAMES[s] if s < len(STATE_NAMES) else s} +{(t - last_back) / 1e9:.4f}"
                      for t, s in states[:12])
    if states:
        checks.note(f"controller after the last return (ms): {named}")
    resets = [(t, v) for t, v in pin_levels(log, "ext_clk_reset_n") if t > timing.time(run.loss_start)]
    if resets:
        checks.note("edge clock reset after the loss: "
                    + ", ".join(f"{v} at {t / 1e9:.4f} ms" for t, v in resets[:8]))
    full = 0xFFFFFF if run.dead_link < 0 else 0xFFFFFF & ~(1 << run.dead_link)
    ok = [(t, int(v, 16)) for t, v in log.probe("link_ok") if t > last_back]
    live = [t for t, v in ok if v & full == full]
    if ok:
        checks.note("LINKS_IN_SERVICE_PROBE_MS " + (f"{(live[0] - last_back) / 1e9:.4f}" if live else "never"))
    align = [t for t, s in states if s == ALIGN]
    ready = [t for t, s in states if s in (WAIT_BC0, RUN)]
    if align and ready:
        checks.note(f"ALIGN_TO_READY_MS {(ready[-1] - align[-1]) / 1e9:.4f} (last ALIGN entry to the last step to "
                    f"RUN)")


def check_dead_set(run, log, timing, checks, last_back):
    """Links declared dead, from the probe of link_top's dead set: none in a
    run without a dead link, the dead link at every entry into RUN, and a
    link that rejoins dead at the entry into RUN after the return and back
    later, with its rejoin counted."""
    if log.parameters.get("dead_probe", ["0"])[0] != "1":
        checks.check(False, "dead set probed in link_top", "the design has no dead set to probe")
        return
    dead = [(t, int(v, 16)) for t, v in log.probe("link_dead")]
    runs = [t for t, before, after in transitions(log) if after == RUN]

    def at(time):
        current = 0
        for t, v in dead:
            if t > time:
                break
            current = v
        return current

    entries = [(t, at(t)) for t in runs]
    checks.note("dead set at each entry into RUN: "
                + ", ".join(f"{v:06x} at {t / 1e9:.4f} ms" for t, v in entries))
    if run.kind == "dead":
        expected = 1 << run.dead_link
        checks.check(entries and all(v == expected for _, v in entries)
                     and all(v & ~expected == 0 for _, v in dead),
                     f"link {run.dead_link} declared dead at every entry into RUN, no other link",
                     ", ".join(f"{v:06x}" for _, v in entries))
        return
    if run.kind == "rejoin":
        link = 1 << run.rejoin_link
        after = [(t, v) for t, v in entries if t > last_back]
        back = timing.time(run.silent_to)
        cleared = [t for t, v in dead if t > (after[0][0] if after else float("inf")) and not v & link]
        others = [v for _, v in dead if v & ~link]
        checks.check(after and after[0][1] == link and not others and all(v == 0 for t, v in entries if t < last_back),
                     f"link {run.rejoin_link} declared dead at the entry into RUN after the return, no other link",
                     ", ".join(f"{v:06x}" for _, v in entries))
        checks.check(cleared and cleared[0] > back and at(float("inf")) == 0,
                     f"link {run.rejoin_link} rejoins after its sender is back and stays in service",
                     f"sender back at {back / 1e9:.4f} ms, dead cleared at "
                     + (f"{cleared[0] / 1e9:.4f} ms" if cleared else "never"))
        counted = [(t, int(v)) for t, v in log.probe("rejoins")]
        if log.parameters.get("rejoin_probe", ["0"])[0] != "1":
            checks.check(False, "rejoin counted", "the design has no rejoin count to probe")
        else:
            final = counted[-1][1] if counted else None
            checks.check(final == 1 and cleared and counted[-1][0] >= cleared[0] - 1_000_000,
                         "rejoin counted once after the relock",
                         f"count {final}" + (f" at {counted[-1][0] / 1e9:.4f} ms" if counted else ""))
        return
    checks.check(not any(v for _, v in dead), "no link declared dead in the whole run",
                 f"{sum(1 for _, v in dead if v)} changes to a non-empty set"
                 + (f", the first {next(v for _, v in dead if v):06x} at "
                    f"{next(t for t, v in dead if v) / 1e9:.4f} ms" if any(v for _, v in dead) else ""))


def check_second_loss(run, log, timing, checks, last_back):
    """A loss during ALIGN or WAIT_BC0 of the external build is handled like
    a loss in RUN: FALLBACK with the output running, no reset of the
    multiplier until the switch back, and one multiplier lock after the
    last return."""
    second = timing.time(timing.loss2_start)
    state = state_at(log, second + DETECT_PS // 2)
    following = next(((t, after) for t, before, after in transitions(log) if t > second), None)
    checks.check(state in (ALIGN, WAIT_BC0),
                 "second loss falls in ALIGN or WAIT_BC0 (probe)",
                 f"controller in {STATE_NAMES[state] if state is not None else None} at the loss")
    checks.check(following is not None and following[1] == FALLBACK and following[0] - second <= DETECT_PS,
                 "second loss: controller enters FALLBACK (probe)",
                 f"{STATE_NAMES[following[1]]} {(following[0] - second) / 1e6:.3f} us after the loss"
                 if following else "no change")
    falls = [t for t, v in pin_levels(log, "ext_clk_reset_n") if v == "0" and t > second]
    checks.check(len(falls) == 1 and falls[0] > last_back,
                 "second loss: multiplier reset only once, after the last return (one lock)",
                 ", ".join(f"{(t - last_back) / 1e9:+.4f} ms" for t in falls) + " from the last return")
    # The switch back parks the lanes at the next crossing boundary
    switch = next((t for t, s in log.states() if s == SWITCH and t > last_back), None)
    rises = [t for t, v in log.edges if v == "1" and second <= t <= (switch or float("inf"))]
    gaps = [b - a for a, b in zip([second] + rises, rises + [switch or float("inf")])]
    checks.check(switch is not None and max(gaps) <= MOVE_LONGEST_BITS * BIT_PS + EDGE_TOLERANCE_PS,
                 "second loss: forwarded clock runs on until the switch back (holdover)",
                 f"{len(rises)} rising edges from the loss to SWITCH, longest gap {max(gaps) / 1e6:.3f} us")


def check_lock_loss(run, log, timing, checks, last_back):
    """A loss in PLL_LOCK after the switch back leaves the controller in
    PLL_LOCK in the external build: no PLL_RESET until the last return, so
    one multiplier lock follows it. When the multiplier locks during the
    loss, the controller reaches FALLBACK through ALIGN."""
    second = timing.time(timing.loss2_start)
    state = state_at(log, second + DETECT_PS // 2)
    checks.check(state == PLL_LOCK, "second loss falls in PLL_LOCK (probe)",
                 f"controller in {STATE_NAMES[state] if state is not None else None} at the loss")
    during = [(t, after) for t, before, after in transitions(log) if second < t <= last_back]
    checks.check(during and all(after != PLL_RESET for _, after in during) and during[-1][1] == FALLBACK
                 or not during,
                 "second loss: no PLL_RESET until the last return, FALLBACK if the lock comes first (probe)",
                 ", ".join(f"{STATE_NAMES[after]} +{(t - second) / 1e6:.3f} us" for t, after in during)
                 or "PLL_LOCK throughout")
    falls = [t for t, v in pin_levels(log, "ext_clk_reset_n") if v == "0" and t > second]
    checks.check(len(falls) == 1 and falls[0] > last_back,
                 "second loss: multiplier reset only once, after the last return (one lock)",
                 ", ".join(f"{(t - last_back) / 1e9:+.4f} ms" for t in falls) + " from the last return")


SCAN_PICK, SCAN_ACQUIRE, SCAN_HAND = 1, 3, 4


def alignment_cycles(log, last_back):
    """Core cycles of the alignment after the last return, per side from
    the scan and reset probes: the release of the side's reset, the first
    lane's confirmation (entry into ACQUIRE) and its hand-over after the
    orbit wrap, every later lane from the previous hand-over to its own, and
    the side from the release until its twelve links are in service."""
    core_ps = CROSSING_PS / 3
    resets = [(t, text) for t, text in log.probe("link_reset") if t > last_back]
    scans = [(t, text.split("_")) for t, text in log.probe("scan") if t > last_back]
    service = [(t, int(v, 16)) for t, v in (log.probe("in_service") or log.probe("link_ok")) if t > last_back]
    sides = {}
    for side, name in ((0, "left"), (1, "right")):
        asserted = next((t for t, text in resets if text[side] == "1"), None)
        release = next((t for t, text in resets if text[side] == "0" and asserted is not None and t > asserted),
                       None)
        states, previous = [], None
        for t, pair in scans:
            if release is None or t < release:
                continue
            state = int(pair[side])
            if state != previous:
                states.append((t, state))
                previous = state
        hands = [t for t, s in states if s == SCAN_HAND]
        picks = [t for t, s in states if s == SCAN_PICK]
        acquires = [t for t, s in states if s == SCAN_ACQUIRE]
        mask = 0xFFF << (12 * side)
        full = next((t for t, v in service if v & mask == mask and release is not None and t > release), None)
        if release is None or not hands or not acquires or full is None:
            sides[name] = None
            continue

        def cycles(a, b):
            return round((b - a) / core_ps)

        sides[name] = {
            "first": cycles(release, hands[0]),
            "confirmed": cycles(release, acquires[0]),
            "wrap_wait": cycles(acquires[0], hands[0]),
            "lanes": [cycles(a, b) for a, b in zip(hands, hands[1:])],
            "to_confirmation": [cycles(max((p for p in picks if p < a), default=release), a) for a in acquires],
            "side": cycles(release, full),
            "hand_overs": len(hands),
        }
    return sides


def note_alignment(log, checks, last_back, bound=False):
    """Lane and side times against the bound of the specification. In the
    bound run every lane must stay inside it and the hand-overs must number
    twelve a side."""
    if log.parameters.get("scan_probe", ["0"])[0] != "1":
        if bound:
            checks.check(False, "bound: sequencers probed", "the design has no sequencer state to probe")
        return
    limits = link_bound()
    sides = alignment_cycles(log, last_back)
    for name, figures in sides.items():
        if figures is None:
            checks.note(f"ALIGNMENT {name}: no complete alignment after the last return")
            continue
        checks.note(f"ALIGNMENT {name}: first lane confirmed {figures['confirmed']:,} and handed over "
                    f"{figures['first']:,} cycles after the reset (orbit wrap waited {figures['wrap_wait']:,}), "
                    f"later lanes {min(figures['lanes'], default=0):,} to {max(figures['lanes'], default=0):,} "
                    f"cycles, pick to confirmation {min(figures['to_confirmation']):,} to "
                    f"{max(figures['to_confirmation']):,}, side {figures['side']:,} cycles, "
                    f"{figures['hand_overs']} hand-overs")
    if not bound:
        return
    first_bound = limits["lane"] - limits["from_lane"] + limits["from_wrap"]
    confirm_bound = limits["sweep"] + limits["center"] + limits["confirm"]
    complete = all(figures is not None and figures["hand_overs"] == 12 for figures in sides.values())
    checks.check(complete, "bound: twelve hand-overs on each side after the return",
                 ", ".join(f"{name} {figures['hand_overs'] if figures else 0}" for name, figures in sides.items()))
    if not complete:
        return
    worst_lane = max(max(figures["lanes"]) for figures in sides.values())
    worst_confirm = max(max(figures["to_confirmation"]) for figures in sides.values())
    worst_first = max(figures["first"] for figures in sides.values())
    worst_side = max(figures["side"] for figures in sides.values())
    checks.check(worst_lane <= limits["lane"] and worst_confirm <= confirm_bound and worst_first <= first_bound,
                 "bound: every lane within the bound of the specification",
                 f"later lanes at most {worst_lane:,} of {limits['lane']:,} cycles, pick to confirmation at most "
                 f"{worst_confirm:,} of {confirm_bound:,}, first lane {worst_first:,} of {first_bound:,}")
    checks.check(worst_side <= limits["side"],
                 "bound: each side in service within the bound of the specification",
                 f"{worst_side:,} of {limits['side']:,} cycles")


def check_bound(run, log, timing, checks, last_back):
    """The bound case must put every lane at its worst: the eye at the start
    of the tap range, so the move back from the last tap is longest."""
    if log.parameters.get("eye_probe", ["0"])[0] != "1":
        checks.check(False, "eyes probed at the hand-over", "the design has no eye outputs to probe")
        return
    eyes = {}
    for t, text in log.probe("hand_over"):
        select, side, starts, widths = text.split("_")
        lanes = int(select, 16)
        for half in (0, 1):
            if int(side, 16) >> half & 1:
                lane = next(k for k in range(12 * half, 12 * half + 12) if lanes >> k & 1)
                start = int(starts, 16) >> (7 * half) & 0x7F
                width = int(widths, 16) >> (8 * half) & 0xFF
                eyes.setdefault(lane, []).append((t, start, width))
    after = {lane: [e for e in items if e[0] > last_back] for lane, items in eyes.items()}
    moves = {lane: 127 - (items[-1][1] + (items[-1][2] - 1) // 2) for lane, items in after.items() if items}
    checks.note("eyes after the return (lane: start, width, taps moved back): "
                + ", ".join(f"{lane}: {items[-1][1]} {items[-1][2]} {moves[lane]}"
                            for lane, items in sorted(after.items()) if items))
    checks.check(len(moves) == 24 and min(moves.values()) >= 86,
                 "bound: every lane's eye at the start of the tap range, at least 86 taps moved back",
                 f"{len(moves)} lanes handed over, fewest taps moved back {min(moves.values(), default=None)}")


# ============================================================================
# Smoke run
# ============================================================================
def check_smoke(log, end, checks):
    checks.check(log.finished and log.progress and log.progress[-1][1] == end,
                 "smoke simulation reaches its planned end")
    resets = [(t, v) for t, name, v in log.events if name == "ext_clk_reset_n"]
    released = [t for t, v in resets if v == "1"]
    # START takes one oscillator cycle and PLL_RESET 26, from the first
    # oscillator edge at 20 ns
    checks.check(resets and resets[0] == (0, "0") and len(released) == 1
                 and 1_040_000 <= released[0] <= 1_120_000,
                 "edge clock reset held from configuration and released after PLL_RESET",
                 f"released at {released[0] / 1e6:.3f} us" if released else "never released")
    locked = [t for t, name, v in log.events if name == "ext_clk_locked" and v == "1"]
    checks.check(not locked, "multiplier not locked before its lock time")
    checks.check(not log.frames, "no output frame while the edge clocks are stopped",
                 f"{len(log.frames)} frames")


# ============================================================================
# Negative cases
# ============================================================================
def edit_log(source, target, edit, run_info):
    lines = Path(source).read_text().splitlines()
    edit(lines, run_info)
    Path(target).write_text("\n".join(lines) + "\n")


def frame_indices(lines):
    return [index for index, text in enumerate(lines) if text.startswith("F ")]


def set_valid(text, valid):
    kind, t, frame, clock = text.split()
    number = int(frame, 16)
    number = (number | (1 << 56)) if valid else (number & ~(1 << 56))
    if bin(number).count("1") % 2:
        number ^= 1
    return f"F {t} {number:018x} {clock}"


def edits():
    """Named log edits for the negative cases."""
    def valid_in_loss(lines, info):
        for index in frame_indices(lines):
            t = int(lines[index].split()[1])
            if info["loss"] + 5 * DETECT_PS < t < info["back"] and lines[index].split()[3] == f"{CLOCK_WORD:03x}":
                lines[index] = set_valid(lines[index], True)
                return
        raise SystemExit("negative case: no frame inside the loss")

    def late_return(lines, info):
        for index in frame_indices(lines):
            t = int(lines[index].split()[1])
            if info["back"] < t < info["back"] + LIMIT_MS * 1e9 + 100_000:
                lines[index] = set_valid(lines[index], False)

    def corrupt_frame(lines, info):
        indices = [i for i in frame_indices(lines) if int(lines[i].split()[1]) > info["compare_middle"]]
        kind, t, frame, clock = lines[indices[0]].split()
        lines[indices[0]] = f"F {t} {int(frame, 16) ^ (3 << 60):018x} {clock}"

    def early_valid(lines, info):
        # The last invalid frame before the board is back, made valid
        indices = [i for i in frame_indices(lines) if info["back"] < int(lines[i].split()[1])]
        chosen = None
        for index in indices:
            fields = lines[index].split()
            if board_valid(int(fields[2], 16)) == 1:
                break
            chosen = index
        if chosen is None:
            raise SystemExit("negative case: no invalid frame after the return")
        lines[chosen] = set_valid(lines[chosen], True)

    def one_bit_later(lines, info):
        for index in frame_indices(lines):
            kind, t, frame, clock = lines[index].split()
            if int(t) > info["back"]:
                lines[index] = f"F {int(t) + round(BIT_PS)} {frame} {clock}"

    def frames_missing(lines, info):
        indices = [i for i in frame_indices(lines) if int(lines[i].split()[1]) > info["compare_middle"]]
        for index in indices[:40]:
            lines[index] = ""

    def bad_clock_word(lines, info):
        indices = [i for i in frame_indices(lines) if int(lines[i].split()[1]) > info["compare_middle"]]
        kind, t, frame, clock = lines[indices[0]].split()
        lines[indices[0]] = f"F {t} {frame} fc1"

    def clock_edges(lines, info):
        return [i for i, text in enumerate(lines) if text.startswith("C ") and int(text.split()[1]) > info["compare_middle"]]

    def extra_pulse(lines, info):
        # A pulse of two bit periods inside the low half: periods of 7 and 5
        index = next(i for i in clock_edges(lines, info) if lines[i].split()[2] == "1")
        rise = int(lines[index].split()[1])
        lines.insert(index + 2, f"C {rise + round(7 * BIT_PS)} 1")
        lines.insert(index + 3, f"C {rise + round(9 * BIT_PS)} 0")

    def long_move(lines, info):
        # Two pulses missing: one period of three crossings
        edges = clock_edges(lines, info)
        for index in edges[2:6]:
            lines[index] = ""

    def off_boundary(lines, info):
        # One pulse 8 bit periods late: a move of 20 bit periods, then 4
        edges = [i for i in clock_edges(lines, info)]
        rise = next(i for i in edges[2:] if lines[i].split()[2] == "1")
        for index in (rise, rise + 1):
            kind, t, level = lines[index].split()
            lines[index] = f"C {int(t) + round(8 * BIT_PS)} {level}"

    def short_pulse(lines, info):
        index = next(i for i in clock_edges(lines, info) if lines[i].split()[2] == "0")
        kind, t, level = lines[index].split()
        lines[index] = f"C {int(t) - round(BIT_PS)} {level}"

    def truncated(lines, info):
        while lines and not lines[-1].startswith("T "):
            lines.pop()
        lines.pop()

    def reset_late(lines, info):
        for index, text in enumerate(lines):
            if text.startswith("E ") and text.split()[2] == "ext_clk_reset_n" and text.split()[3] == "1":
                lines[index] = f"E 2000000 ext_clk_reset_n 1"

    def frame_in_smoke(lines, info):
        lines.insert(len(lines) - 3, "F 3000000 000000000000000000 fc0")

    def garbage(lines, info):
        lines.insert(5, "X unexpected line")

    def reset_at_second_loss(lines, info):
        # The controller of ed96c4b: the first step after the second loss
        # goes to PLL_RESET, which resets the multiplier without its input
        index = next(i for i, text in enumerate(lines)
                     if text.startswith("D ") and text.split()[2] == "state" and int(text.split()[1]) > info["loss2"])
        at = int(lines[index].split()[1])
        lines[index:index + 1] = [f"D {at} state {PLL_RESET}", f"E {at + 40_000} ext_clk_reset_n 0"]

    def alignment_late(lines, info):
        # Every sequencer step and buffer from 3.5 ms after the return on
        # comes 4,000 core cycles later: one lane and both sides too slow
        at = info["back"] + 3_500_000_000
        delay = round(4000 * CROSSING_PS / 3)
        for index, text in enumerate(lines):
            fields = text.split()
            if fields and fields[0] == "D" and fields[2] in ("scan", "in_service") and int(fields[1]) > at:
                lines[index] = f"D {int(fields[1]) + delay} {fields[2]} {fields[3]}"

    def eyes_inside(lines, info):
        # Every eye after the return reported from tap 20 on
        for index, text in enumerate(lines):
            fields = text.split()
            if fields and fields[0] == "D" and fields[2] == "hand_over" and int(fields[1]) > info["back"]:
                select, side, starts, widths = fields[3].split("_")
                lines[index] = f"D {fields[1]} hand_over {select}_{side}_{(20 << 7) | 20:04x}_{widths}"

    def probe_values(lines, name, change):
        for index, text in enumerate(lines):
            fields = text.split()
            if fields and fields[0] == "D" and fields[2] == name:
                value = change(int(fields[1]), fields[3])
                lines[index] = "" if value is None else f"D {fields[1]} {name} {value}"

    def dead_cleared(lines, info):
        probe_values(lines, "link_dead", lambda t, v: "000000")

    def spurious_dead(lines, info):
        at = info["back"] + 5_000_000_000
        index = next(i for i, text in enumerate(lines) if text.startswith("T ") and int(text.split()[1]) > at)
        lines[index:index] = [f"D {at} link_dead 000100", f"D {at + 1_000_000} link_dead 000000"]

    def rejoin_uncounted(lines, info):
        probe_values(lines, "rejoins", lambda t, v: "0")

    def rejoin_never(lines, info):
        probe_values(lines, "link_dead", lambda t, v: None if t > info["back"] and int(v, 16) == 0 else v)

    return {"valid_in_loss": valid_in_loss, "late_return": late_return, "corrupt_frame": corrupt_frame,
            "early_valid": early_valid, "one_bit_later": one_bit_later, "frames_missing": frames_missing,
            "bad_clock_word": bad_clock_word, "extra_pulse": extra_pulse, "long_move": long_move,
            "off_boundary": off_boundary, "short_pulse": short_pulse, "truncated": truncated,
            "reset_late": reset_late, "frame_in_smoke": frame_in_smoke, "garbage": garbage,
            "reset_at_second_loss": reset_at_second_loss, "alignment_late": alignment_late,
            "eyes_inside": eyes_inside, "dead_cleared": dead_cleared, "spurious_dead": spurious_dead,
            "rejoin_uncounted": rejoin_uncounted, "rejoin_never": rejoin_never}


def load_negative(path, scope):
    """Rows of one scope, or every row for scope None."""
    with open(path, newline="") as handle:
        return [row for row in csv.DictReader(handle) if scope is None or row["scope"] == scope]


def run_negative(rows, log_path, directory, info, checker):
    """Each edited log must fail its named check. A check that already fails
    on the unedited log shows nothing, so that negative case fails too."""
    shown = Checks()
    table = edits()
    baseline = Checks(quiet=True)
    checker(Log(log_path), baseline)
    already = baseline.failed()
    for row in rows:
        before = [name for name in already if row["must_fail"] in name]
        if before:
            shown.check(False, f"negative: {row['name']} fails '{row['must_fail']}'",
                        f"not shown, the unedited log already fails {before[0]}")
            continue
        target = directory / "negative" / f"{row['name']}.log"
        target.parent.mkdir(parents=True, exist_ok=True)
        edit_log(log_path, target, table[row["edit"]], info)
        result = Checks(quiet=True)
        try:
            checker(Log(target), result)
            failed = result.failed()
        except SystemExit as error:
            failed = [f"log rejected: {error}"]
        caught = [name for name in failed if row["must_fail"] in name]
        shown.check(caught, f"negative: {row['name']} fails '{row['must_fail']}'", "; ".join(failed))
    return shown


def negative_cases(run, log_path, directory, path, scopes=("run",)):
    """The edits of the named scopes: "run" for any run, or a kind of run."""
    log = Log(log_path)
    timing = Timing(log)
    info = {"loss": timing.time(run.loss_start), "back": timing.time(timing.last_end),
            "loss2": timing.time(timing.loss2_start) if timing.loss2_start > 0 else None}
    info["compare_middle"] = timing.time(run.second + (run.second_lines * 3) // 4)
    stimulus = directory / "stimulus"
    rows = [row for scope in scopes for row in load_negative(path, scope)]
    return run_negative(rows, log_path, directory, info,
                        lambda edited, checks: check_run(run, edited, stimulus, checks))


def negative_smoke(log_path, end, directory, path):
    return run_negative(load_negative(path, "smoke"), log_path, directory, {},
                        lambda edited, checks: check_smoke(edited, end, checks))


# ============================================================================
# Summary
# ============================================================================
def write_summary(path, name, run, checks):
    passed = sum(ok for ok, _, _ in checks.results)
    lines = [f"run {name} ({run.kind}): build {run.build}, dead link {run.dead_link}, clock stopped {run.loss_ms} ms "
             f"at {run.loss_at_ms} ms, time base shifted {run.shift_ps:.0f} ps at the return"]
    lines += checks.figures
    lines += [f"{'PASS' if ok else 'FAIL'}  {check}{'  (' + detail + ')' if detail else ''}"
              for ok, check, detail in checks.results]
    lines.append(f"tb_relock {name}: {passed} passed, {len(checks.results) - passed} failed")
    Path(path).write_text("\n".join(lines) + "\n")


def write_report(path, names, out, lock_times=(2.0, 15.0)):
    """One file with the summaries of the named runs and the computed budget."""
    repository = Path(__file__).resolve().parents[2]
    parts = ["\n".join(budget(repository, lock_ms)) + "\n" for lock_ms in lock_times]
    for name in names:
        summary = out / name / "summary.txt"
        parts.append(summary.read_text() if summary.exists() else f"run {name}: no summary\n")
    Path(path).write_text("\n".join(parts))


# ============================================================================
# Relock budget from the RTL parameters
# ============================================================================
def rtl_parameter(path, name):
    import re
    match = re.search(rf"parameter\s+(?:\[[^\]]*\]\s*)?{name}\s*=\s*(?:\d+'d)?(\d+)", Path(path).read_text())
    if match is None:
        raise SystemExit(f"{path}: no parameter {name}")
    return int(match.group(1))


def sweep_cycles(dwell, settle, tap_shift, min_eye):
    """Core cycles of one lane's alignment at its bound, step by step as in
    the table of the specification's link alignment section: the sweep with
    every test at full length, the longest move back to the center that
    MIN_EYE allows, the confirmation, and the lane's turn and S."""
    test = 3 * dwell + 1
    wait = settle + 2
    step = 1 << tap_shift
    taps = 128 >> tap_shift

    # Test starts lie a multiple of three cycles apart
    tap_step = 3 * math.ceil((1 + 5 * step + 2 + settle + test) / 3)
    sweep = 6 + wait + (taps - 1) * tap_step + test + 13
    center = 5 * (127 - (min_eye - 1) // 2) + 2
    confirm = wait + test
    turn = 5
    from_lane = 3 * dwell + 8
    from_wrap = 3 * ORBIT + from_lane
    lane = turn + sweep + center + confirm + from_lane
    side = 12 * lane + from_wrap - from_lane + 48
    return {"test": test, "tap_step": tap_step, "sweep": sweep, "center": center, "confirm": confirm,
            "turn": turn, "from_lane": from_lane, "from_wrap": from_wrap, "lane": lane, "side": side}


def link_bound(repository=None):
    """Alignment bound at the parameters of link_top."""
    repository = repository or Path(__file__).resolve().parents[2]
    links = repository / "rtl" / "link" / "link_top.v"
    return sweep_cycles(rtl_parameter(links, "DWELL"), rtl_parameter(links, "SETTLE"),
                        rtl_parameter(links, "TAP_SHIFT"), rtl_parameter(links, "MIN_EYE"))


def budget(repository, lock_ms):
    """Relock time from the clock's return, with the controller waiting in
    FALLBACK: RUN at the bound of the rotation-parallel sweep and at the
    alignment deadline, and the longest multiplier lock that each start
    tolerates."""
    control = repository / "rtl" / "clock" / "clock_control.v"
    aon_us = 0.040
    core_us = CROSSING_PS / 3 / 1e6
    windows = rtl_parameter(control, "GOOD_WINDOWS")
    window = rtl_parameter(control, "WINDOW_CYCLES")
    quiet = rtl_parameter(control, "QUIET_TIMEOUT")
    reset = rtl_parameter(control, "RESET_CYCLES")
    step = rtl_parameter(control, "STEP_CYCLES")
    deadline = rtl_parameter(control, "ALIGN_DEADLINE")
    cycles = link_bound(repository)

    presence = (windows + 1) * window * aon_us
    switch = (quiet + 1) * aon_us
    pll_reset = (reset + 1) * aon_us
    lock = lock_ms * 1000 + 2 * aon_us
    clocks = 3 * (step + 1) * aon_us
    start = presence + switch + pll_reset + lock + clocks
    side = cycles["side"] * core_us
    ready = 5 * core_us + 5 * aon_us
    at_bound = start + side + ready
    waited = deadline * aon_us
    at_deadline = start + waited + ready
    longest = LIMIT_MS * 1000 - (at_deadline - lock_ms * 1000)

    # A return during a lock on the local reference: the rest of that lock,
    # the switch and a second lock, with presence already reached
    second_start = 2 * lock + 2 * clocks + switch + pll_reset
    longest_second = (LIMIT_MS * 1000 - (second_start - 2 * lock_ms * 1000) - waited - ready) / 2
    rows = [
        ("presence, 26 windows of 1,024 oscillator cycles", presence),
        ("switch, at most 65 cycles", switch),
        ("edge clock reset, 26 cycles", pll_reset),
        (f"edge lock {lock_ms:g} ms plus synchronizer", lock),
        ("edge clock stop, divider reset, edge clock start", clocks),
        ("core reset released, ALIGN entered", start),
        (f"sweep of 128 taps, every test full length ({cycles['sweep']:,} cycles)", cycles["sweep"] * core_us),
        (f"one lane: turn, sweep, center, confirmation, S from a lane ({cycles['lane']:,} cycles)",
         cycles["lane"] * core_us),
        (f"one side: 12 lanes, the first S from the orbit wrap ({cycles['side']:,} cycles)", side),
        ("links_ready to RUN, 5 core and 5 oscillator cycles", ready),
        ("RUN at the bound of the alignment", at_bound),
        (f"alignment deadline, {deadline:,} cycles", waited),
        ("RUN at the deadline", at_deadline),
    ]
    lines = [f"BUDGET lock {lock_ms:g} ms"]
    lines += [f"  {name:<76} {value / 1000:9.4f} ms" for name, value in rows]
    lines.append(f"  at the bound the relock {'fits' if at_bound <= LIMIT_MS * 1000 else 'misses'} the "
                 f"{LIMIT_MS:g} ms limit by {abs(LIMIT_MS * 1000 - at_bound) / 1000:.2f} ms, at the deadline it "
                 f"{'fits' if at_deadline <= LIMIT_MS * 1000 else 'misses'} by "
                 f"{abs(LIMIT_MS * 1000 - at_deadline) / 1000:.2f} ms")
    lines.append(f"  longest multiplier lock that meets the limit at the deadline {math.floor(longest) / 1000:.3f} ms, "
                 f"or {math.floor(longest_second) / 1000:.3f} ms for a return during a lock on the local reference")
    return lines

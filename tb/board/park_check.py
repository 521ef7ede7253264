#!/usr/bin/env python3
# ============================================================================
# park_check.py  Park of the output lanes before every switch back
# ============================================================================
"""Check the park of the output link before every entry into SWITCH.

The specification (section 8.2) parks every lane and the forwarded clock low
from a crossing boundary before the planned switch back, so the stop leaves
no short pulse. The External Interface Timing Budgets (section 3.2, rules 1
and 4) give a high half of six bit periods and, at a move of the word
boundary, one period of 16 to 27 bit periods. Everything is decided at the
pins from the logged clock and lane edges, and the word boundary of the
output from the forwarded clock's rising edges.

The output word boundary lies late in the core crossing when the framer's
rotation (fc_slot + 4 LAUNCH_CYCLES, fc_slot probed and also reported in the
timing record) is 3 or more. The framer's output register delays the lanes
by one core cycle, so the word then starts at bit 7 to 11 of the core
crossing at the output registers, and a high half that starts there spans
the crossing boundary. A case with this unit must reach SWITCH at least
once with such a rotation.
"""

import bisect
import sys
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]

from clockloss_check import (PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, RUN,  # noqa: E402
                             FALLBACK, SWITCH, controller_states)
STOPPED = {PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, SWITCH}

BITS_PER_CROSSING = 12
HIGH_BITS = 6
MOVE_SHORTEST_BITS = 16
MOVE_LONGEST_BITS = 27
EDGE_TOLERANCE_PS = 3

# Bit of the core crossing at which the output word starts at the output
# registers, for a framer rotation of 0
REGISTER_BITS = 4
LATE_BITS = range(7, 12)

# Rising edges before the entry into SWITCH whose periods and pulses are
# checked with the park
LOOK_BACK = 4


# ============================================================================
# Park of one switch back
# ============================================================================
class Park:
    """Pins around one entry into SWITCH: the stop from SWITCH to the end of
    ECLK_ON, the rising edges before it, and the time from which every pin
    stays low."""

    def __init__(self, run, switch, end, bit):
        self.switch = switch
        self.end = end
        self.bit = bit
        edges = sorted((t, level) for t, level in run.edges if t < end)
        rises = [t for t, level in edges if level == "1"]
        falls = [t for t, level in edges if level == "0"]
        lanes = sorted((t, int(value, 16)) for t, kind, value in run.events if kind == "lanes" and t < end
                       and all(c in "0123456789abcdefABCDEF" for c in value))

        # Last change of any pin before the end of the stop, and the levels
        # it leaves
        last_clock = edges[-1] if edges else (0, "0")
        last_lanes = lanes[-1] if lanes else (0, 0)
        self.quiet = max(last_clock[0], last_lanes[0])
        self.low = last_clock[1] == "0" and last_lanes[1] == 0

        # The word in progress at the park and the ones before it
        index = bisect.bisect_right(rises, self.quiet)
        self.rises = rises[max(0, index - LOOK_BACK - 1):index]
        while self.rises and self.rises[0] < switch - (LOOK_BACK + 1) * BITS_PER_CROSSING * bit:
            self.rises.pop(0)
        self.last = self.rises[-1] if self.rises else None
        self.pulses = []
        for rise in self.rises:
            position = bisect.bisect_right(falls, rise)
            self.pulses.append((rise, falls[position] - rise if position < len(falls) else None))
        self.boundary = self.last + BITS_PER_CROSSING * bit if self.last is not None else None
        self.after_boundary = [t for t, _ in edges + lanes
                               if self.boundary is not None and t > self.boundary + EDGE_TOLERANCE_PS]
        self.word = next(((t, frame, clock) for t, frame, clock in run.frames if t == self.last), None)
        before = [item for item in run.frames if self.last is not None and item[0] < self.last]
        self.previous = before[-1] if before else None


def switch_stops(run):
    """(entry into SWITCH, end of the stop that follows) for every entry."""
    states = controller_states(run.events)
    stops = []
    for index, (t, state) in enumerate(states):
        if state != SWITCH:
            continue
        end = next((u for u, other in states[index + 1:] if other not in STOPPED), float("inf"))
        stops.append((t, end))
    return stops


def check_lock_drop(run, checks):
    """With a lost multiplier lock (+lock_drop_at) the controller must be in
    RUN, relock on the local reference and pass FALLBACK into SWITCH."""
    lock_drop = int(run.parameters.get("lock_drop", ["-1"])[0])
    if lock_drop < 0:
        return
    dropped = (run.number("start_centi") + lock_drop * run.number("crossing_centi")) / 100
    states = controller_states(run.events)
    before = [state for t, state in states if t <= dropped]
    after = [state for t, state in states if t > dropped]
    expected = [PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, FALLBACK, SWITCH, PLL_RESET]
    checks.check(before and before[-1] == RUN and after[:len(expected)] == expected,
                 "park: lost multiplier lock in RUN, relock on the local reference, FALLBACK, then SWITCH",
                 f"lock fell at {dropped / 1e6:.3f} us in state {before[-1] if before else None}, "
                 f"states after {' '.join(str(state) for state in after[:10])}")


def rotation_at(run, time):
    """Framer rotation at a time: the last fc_slot before it and LAUNCH_CYCLES."""
    slots = [(t, int(value)) for t, kind, value in run.events if kind == "fc_slot" and value.isdigit()
             and t <= time]
    if not slots:
        return None
    return slots[-1][1] + 4 * run.number("launch_cycles")


def parity_even(frame):
    return frame is not None and bin(frame).count("1") % 2 == 0


def label(frame):
    bits = 0
    for k in range(4):
        bits = (bits << 3) | (frame >> (54 - 18 * k) & 7)
    return bits >> 4 & 0x7F


# ============================================================================
# Checks
# ============================================================================
def check(case, run, expected_dir, lines, checks):
    bit = run.number("crossing_centi") / 100 / BITS_PER_CROSSING
    stops = switch_stops(run)
    checks.check(stops, "park: the controller enters SWITCH", f"{len(stops)} entries")
    check_lock_drop(run, checks)
    late, cut, torn, moved, loud, irregular, notes = [], [], [], [], [], [], []
    for switch, end in stops:
        park = Park(run, switch, end, bit)
        rotation = rotation_at(run, switch)
        start_bit = None if rotation is None else REGISTER_BITS + rotation
        if start_bit in LATE_BITS:
            late.append(switch)
        label_text = f"SWITCH {switch / 1e6:.3f} us, word at bit {start_bit} of the core crossing"
        if park.last is None:
            cut.append(f"{label_text}: no rising edge before the park")
            continue

        # High halves up to the park
        for rise, width in park.pulses:
            if width is None or abs(width - HIGH_BITS * bit) > EDGE_TOLERANCE_PS:
                cut.append(f"{label_text}: high half of {width} ps at {rise / 1e6:.6f} us")

        # Periods up to the park: one crossing, or a move of 16 to 27 bit
        # periods
        for a, b in zip(park.rises, park.rises[1:]):
            period = b - a
            regular = abs(period - BITS_PER_CROSSING * bit) <= EDGE_TOLERANCE_PS
            move = MOVE_SHORTEST_BITS * bit - EDGE_TOLERANCE_PS <= period <= MOVE_LONGEST_BITS * bit \
                + EDGE_TOLERANCE_PS
            if not regular and not move:
                irregular.append(f"{label_text}: period of {period} ps at {a / 1e6:.6f} us")

        # Every pin low from the end of the last word until the restart, and
        # none parked before the end of its high half
        early = park.quiet < park.last + HIGH_BITS * bit - EDGE_TOLERANCE_PS
        if not park.low or park.after_boundary or early:
            loud.append(f"{label_text}: pins quiet {(park.quiet - park.last) / bit:.2f} bit periods after the "
                        f"word's start, {len(park.after_boundary)} edges after its end, "
                        f"{'low' if park.low else 'not low'} at the end of the stop")

        # The last word whole, and its label one more than the word before
        if park.word is None or park.word[2] != 0xFC0 or not parity_even(park.word[1]):
            torn.append(f"{label_text}: word at {park.last / 1e6:.6f} us, clock "
                        f"{'none' if park.word is None else format(park.word[2], '012b')}, parity "
                        f"{'even' if park.word and parity_even(park.word[1]) else 'odd or unknown'}")
        elif park.previous is not None and park.previous[1] is not None and park.previous[2] == 0xFC0 \
                and abs(park.last - park.previous[0] - BITS_PER_CROSSING * bit) <= EDGE_TOLERANCE_PS \
                and label(park.word[1]) != (label(park.previous[1]) + 1) % 128:
            torn.append(f"{label_text}: label {label(park.word[1])} after {label(park.previous[1])}")
        moved.append(park)
        notes.append(f"{switch / 1e6:.3f} us (word at bit {start_bit}, last rise {park.last / 1e6:.6f} us, "
                     f"pins low from {park.quiet / 1e6:.6f} us, "
                     f"{(park.quiet - park.last) / bit:.2f} bit periods after it)")

    checks.note("park: PARKS " + "; ".join(notes))
    checks.check(late, "park: SWITCH entered with the output word boundary at bit 7 to 11 of the core crossing",
                 f"{len(late)} of {len(stops)} entries, rotations "
                 + " ".join(str(rotation_at(run, t)) for t, _ in stops))
    checks.check(stops and not cut, "park: every high half before the park lasts six bit periods",
                 "; ".join(cut[:3]) or f"{sum(len(p.pulses) for p in moved)} pulses")
    checks.check(stops and not irregular,
                 "park: every period before the park one crossing or 16 to 27 bit periods",
                 "; ".join(irregular[:3]) or f"{sum(len(p.rises) - 1 for p in moved)} periods")
    checks.check(stops and not loud,
                 "park: lanes and forwarded clock low from an output word boundary to the restart",
                 "; ".join(loud[:3]) or f"{len(moved)} parks")
    checks.check(stops and not torn, "park: the last word before the park is whole",
                 "; ".join(torn[:3]) or f"{len(moved)} words")


# ============================================================================
# Corrupted logs
# ============================================================================
def load_corruptions(directory):
    cases = []
    for line in (Path(directory) / "park_corruptions.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        action, target = line.split("|")
        cases.append((action.split(), target.strip()))
    return cases


def late_park(lines):
    """Line of the last rising edge before the stop of the first entry into
    SWITCH with a late word boundary, and the bit period; None if none."""
    crossing = next(int(line.split()[2]) for line in lines if line.startswith("P crossing_centi "))
    launch = next(int(line.split()[2]) for line in lines if line.startswith("P launch_cycles "))
    bit = crossing / 100 / BITS_PER_CROSSING
    events = [(i, line.split()) for i, line in enumerate(lines) if line.startswith("E ")]
    slot, switch, end = 0, None, None
    for _, fields in events:
        if fields[2] == "fc_slot":
            slot = int(fields[3])
        elif fields[2] == "state" and switch is None and fields[3] == str(SWITCH) \
                and REGISTER_BITS + slot + 4 * launch in LATE_BITS:
            switch = int(fields[1])
        elif fields[2] == "state" and switch is not None and int(fields[3]) not in STOPPED:
            end = int(fields[1])
            break
    if end is None:
        return None, None
    rises = [i for i, line in enumerate(lines) if line.startswith("C ") and line.split()[2] == "1"
             and int(line.split()[1]) < end]
    return (rises[-1], bit) if rises else (None, None)


def corrupt(lines, operator, arguments):
    """Apply one operator at the first late park; False if nothing was edited."""
    if operator == "no_switch":
        # Every entry into SWITCH logged as FALLBACK
        found = [i for i, line in enumerate(lines) if line.startswith("E ") and line.split()[2:] == ["state", "10"]]
        for i in found:
            lines[i] = f"E {lines[i].split()[1]} state {FALLBACK}"
        return bool(found)
    if operator == "no_fallback":
        # The FALLBACK of the relock after the lost lock left out
        drop = next((int(line.split()[2]) for line in lines if line.startswith("P lock_drop ")), -1)
        crossing = next(int(line.split()[2]) for line in lines if line.startswith("P crossing_centi "))
        start = next(int(line.split()[2]) for line in lines if line.startswith("P start_centi "))
        dropped = (start + drop * crossing) / 100
        found = [i for i, line in enumerate(lines) if drop >= 0 and line.startswith("E ")
                 and line.split()[2:] == ["state", str(FALLBACK)] and int(line.split()[1]) > dropped]
        if found:
            lines[found[0]] = ""
        return bool(found)
    rise, bit = late_park(lines)
    if rise is None:
        return False
    t_rise = int(lines[rise].split()[1])
    if operator == "cut_half":
        # The fall after the last rise moved one bit period earlier
        fall = next(i for i in range(rise + 1, len(lines)) if lines[i].startswith("C ") and lines[i].split()[2] == "0")
        lines[fall] = f"C {int(lines[fall].split()[1]) - round(bit)} 0"
        return True
    if operator == "period_before":
        # The rise before the last one, and its fall, one bit period later
        rises = [i for i in range(rise) if lines[i].startswith("C ") and lines[i].split()[2] == "1"]
        fall = next(i for i in range(rises[-1] + 1, len(lines))
                    if lines[i].startswith("C ") and lines[i].split()[2] == "0")
        for i in (rises[-1], fall):
            t, level = lines[i].split()[1:]
            lines[i] = f"C {int(t) + round(bit)} {level}"
        return True
    if operator == "lane_after":
        # One lane high for a bit period two bit periods past the word's end
        at = t_rise + round(14 * bit)
        lines[rise + 1:rise + 1] = [f"E {at} lanes 01", f"E {at + round(bit)} lanes 00"]
        return True
    if operator == "torn_word":
        # The last word sampled as the cut word of a five-bit high half
        index = next(i for i, line in enumerate(lines) if line.startswith(f"F {t_rise} "))
        fields = lines[index].split()
        lines[index] = f"F {fields[1]} {fields[2]} f80"
        return True
    if operator == "early_slot":
        # Every fc_slot probe set to 0
        for i, line in enumerate(lines):
            if line.startswith("E ") and line.split()[2] == "fc_slot":
                fields = line.split()
                lines[i] = f"E {fields[1]} fc_slot 0"
        return True
    raise SystemExit(f"park_check: unknown operator {operator}")


def negatives(case):
    variants = []
    for (operator, *arguments), target in load_corruptions(REPOSITORY / "tests" / "cases" / "board"):
        if operator == "no_fallback" and not any(hook.startswith("lock_drop_at=") for hook in case.hooks):
            continue
        def edit(lines, operator=operator, arguments=arguments):
            if not corrupt(lines, operator, arguments):
                lines[:] = [line for line in lines if not line.startswith("E ")]
        variants.append((f"park log edited ({operator})", f"park_{operator}", {"run_edit": edit}, target))
    return variants

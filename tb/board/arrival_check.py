#!/usr/bin/env python3
# ============================================================================
# arrival_check.py  Measured arrival offsets read over Ethernet
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spy_check import responses                                 # noqa: E402

ARRIVAL_OFFSET = 0x0001_0000
LINK_STATUS = 0x0001_0100
LINKS = 24
TIMING_RECORD = LINK_STATUS + 4 * LINKS
LINK_SUMMARY = LINK_STATUS + 4 * (LINKS + 1)
ALL_LINKS = (1 << LINKS) - 1
TAP_PS = 25
BITS_PER_CROSSING = 12

# The right side assumes a FIFO transfer of three core cycles, so its A and
# p can be off by up to four bit periods (specification, section 4.3)
TOLERANCE_BITS = {"left": 1, "right": 5}


# ============================================================================
# Host operations
# ============================================================================
def requests():
    """D, the timing record and the four status words of every link."""
    ops = [
        ("read", "arrival_offset", ARRIVAL_OFFSET, 1),
        ("read", "arrival_timing", TIMING_RECORD, 1),
    ]
    for link in range(LINKS):
        ops.append(("read", f"arrival_{link}", LINK_STATUS + 4 * link, 4))
    ops.append(("read", "link_summary", LINK_SUMMARY, 4))
    return ops


# ============================================================================
# Checks
# ============================================================================
def early_setting(parameters):
    """Mask of the links sent whole crossings early and their number of
    crossings, from the testbench's P early_links line."""
    mask, crossings = parameters.get("early_links", ["0", "0"])
    return int(mask, 16), int(crossings)


def ramp(shift, absolute, drift_span):
    position = (absolute + shift) % drift_span
    return (position if position < drift_span // 2 else drift_span - position) / (drift_span // 2)


def lateness_ps(link, absolute, lane_step_ps, whole_early, drift_ps, drift_span, crossing_ps, fc_drift_ps, fc_shift,
                early_links=0, early_crossings=0):
    """Time by which the testbench sends link's word after the fast-command
    word of its nominal crossing, as tb_board's early_centi and
    fc_early_centi."""
    phase = (5 * link) % 12 * lane_step_ps
    if early_links >> link & 1:
        early = early_crossings * crossing_ps - phase - drift_ps
    else:
        early = phase + (crossing_ps if whole_early and link % 2 else 0)
        if whole_early < 0:
            early = -early - drift_ps
    early += drift_ps * ramp(125 * link, absolute, drift_span)
    return -early + fc_drift_ps * ramp(fc_shift, absolute, drift_span)


def check_arrival(lines, parameters, checks):
    """parameters: the P lines of the run log, as lists of fields."""
    found, unparsed = responses(lines)
    labels = ["arrival_offset", "arrival_timing", "link_summary"] + [f"arrival_{link}" for link in range(LINKS)]
    missing = [label for label in labels if label not in found or found[label][1] != 0]
    checks.check(not unparsed and not missing, "arrival offsets and taps read over Ethernet",
                 " ".join(missing) or f"unparsed lines {unparsed[:5]}")
    if missing or unparsed:
        return checks

    crossing_ps = int(parameters["crossing_centi"][0]) / 100.0
    start_ps = int(parameters["start_centi"][0]) / 100.0
    bit_ps = crossing_ps / BITS_PER_CROSSING
    lane_step_ps, whole_early = (int(value) for value in parameters["lane_step_ps"])
    drift_ps, drift_span = (int(value) for value in parameters["drift_ps"])
    fc_drift_ps, fc_shift = (int(value) for value in parameters.get("fc_drift_ps", ["0", "0"]))
    early_links, early_crossings = early_setting(parameters)
    offset = found["arrival_offset"][2][0] & 0xFFF
    fc_tap = found["arrival_timing"][2][0] >> 8 & 0x7F

    wrong, seen = [], {}
    for link in range(LINKS):
        time_ps, _, words = found[f"arrival_{link}"]
        tap = words[0] >> 8 & 0x7F
        measured = BITS_PER_CROSSING * (words[3] & 0xFFF) + (words[3] >> 12 & 0xF)
        late = lateness_ps(link, int((time_ps - start_ps) // crossing_ps), lane_step_ps, whole_early,
                           drift_ps, drift_span, crossing_ps, fc_drift_ps, fc_shift, early_links, early_crossings)
        expected = BITS_PER_CROSSING * offset + int((late + TAP_PS * (tap - fc_tap) + bit_ps / 2) // bit_ps)
        side = "left" if link < 12 else "right"
        seen.setdefault(words[3] & 0xFFF, []).append(link)
        if not words[3] >> 31 or abs(measured - expected) > TOLERANCE_BITS[side]:
            wrong.append(f"link {link} A {words[3] & 0xFFF} p {words[3] >> 12 & 0xF}, expected {expected} bits")
    checks.check(offset == 16 and not wrong,
                 "measured arrival offsets equal the links' lateness against D = 16",
                 f"D {offset}, " + "; ".join(f"A = {value} on {len(links)} links" for value, links in sorted(seen.items()))
                 + (", " + ", ".join(wrong[:4]) if wrong else ""))

    # Link summary with every link alive: none dead, all wanted and in
    # service, no rejoin and no entry into RUN at the deadline
    summary = found["link_summary"][2]
    checks.check(summary[0] & ALL_LINKS == 0 and summary[1] & ALL_LINKS == ALL_LINKS and summary[2] == 0
                 and summary[3] & ALL_LINKS == ALL_LINKS,
                 "link summary read over Ethernet: no link dead, every link wanted and in service",
                 " ".join(f"{word:08x}" for word in summary))
    return checks


# ============================================================================
# Corrupted logs for the negative runs
# ============================================================================
def link_dead(lines):
    """Link 7 reported dead in the link summary."""
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 8 and fields[0] == "H" and fields[2] == "link_summary":
            fields[8] = f"{int(fields[8], 16) | 1 << 7:08x}"
            lines[index] = " ".join(fields)
            return


def one_crossing_more(lines):
    """The measured arrival offset of link 5 one crossing later."""
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 11 and fields[0] == "H" and fields[2] == "arrival_5":
            fields[11] = f"{int(fields[11], 16) + 1:08x}"
            lines[index] = " ".join(fields)
            return

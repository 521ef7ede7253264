#!/usr/bin/env python3
# ============================================================================
# early_check.py  Links arriving whole crossings early across the wrap
# ============================================================================
"""The links of the testbench's early_links mask send every word
early_crossings crossings before its nominal crossing N. N counts modulo
3,564 = 222 x 16 + 12, so around the orbit wrap the sixteen buffer slots
receive N = 0 to 11 only twelve crossings after N = 3,552 to 3,563.

  early_check.py selftest    the stimulus check on model words, with and
                             without the early links' segments
"""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from arrival_check import LINKS, early_setting                   # noqa: E402
from readout_check import Checks                                 # noqa: E402
from spy_check import responses                                  # noqa: E402

REPOSITORY = Path(__file__).resolve().parents[2]
ORBIT = 3564
SLOTS = 16
WRAP_SLOTS = ORBIT % SLOTS
BITS_PER_CROSSING = 12
LEFT_LINKS = 12

LOCKED = 1 << 31
IN_SERVICE = 1 << 30
DEAD_OR_LATE = 1 << 26
LATE = 1 << 24


MODEL = str(REPOSITORY / "model")
if MODEL not in sys.path:
    sys.path.insert(0, MODEL)


# ============================================================================
# Stimulus
# ============================================================================
def wrap_losses(rows, link, tables, config):
    """rows: (board crossing, link words). Crossings of N = 3,552 to 3,563
    and of N = 0 to 11 whose model frame changes when link's word is lost,
    as [before the wrap, after it]."""
    from l1model.datapath import process_crossing
    counts = [0, 0]
    for board_crossing, words in rows:
        if WRAP_SLOTS <= board_crossing < ORBIT - WRAP_SLOTS or not words[link] >> 11 & 1:
            continue
        lost = list(words)
        lost[link] = 0
        if process_crossing(lost, tables, config, board_crossing).frame \
                != process_crossing(words, tables, config, board_crossing).frame:
            counts[board_crossing < WRAP_SLOTS] += 1
    return counts


def check_stimulus(rows, early, tables, config, checks):
    counts = {link: wrap_losses(rows, link, tables, config) for link in early}
    checks.check(early and all(min(pair) > 0 for pair in counts.values()),
                 "early links: a lost word changes the model frame on both sides of the orbit wrap",
                 "; ".join(f"link {link} in {before} crossings of N = {ORBIT - WRAP_SLOTS} to {ORBIT - 1} "
                           f"and {after} of N = 0 to {WRAP_SLOTS - 1}"
                           for link, (before, after) in counts.items()) or "no early link")
    return checks


# ============================================================================
# Link status
# ============================================================================
def check_status(found, early, crossings, wrap_ps, checks):
    """found: responses of the arrival unit; wrap_ps: time of the first
    compared orbit wrap."""
    labels = ["arrival_offset", "link_summary"] + [f"arrival_{link}" for link in early]
    missing = [label for label in labels if label not in found or found[label][1] != 0]
    if missing:
        checks.check(False, "early links: in service, not late and not dead after the orbit wrap, "
                            "no missed slot, A = D - early crossings", "missing " + " ".join(missing))
        return checks

    offset = found["arrival_offset"][2][0] & 0xFFF
    summary = found["link_summary"][2]
    mask = sum(1 << link for link in early)
    wrong, seen = [], []
    for link in early:
        time_ps, _, words = found[f"arrival_{link}"]
        measured = BITS_PER_CROSSING * (words[3] & 0xFFF) + (words[3] >> 12 & 0xF)
        nearest = (measured + BITS_PER_CROSSING // 2) // BITS_PER_CROSSING
        seen.append(f"link {link} {words[0]:08x} missed {words[1] & 0xFF} A {words[3] & 0xFFF} "
                    f"p {words[3] >> 12 & 0xF}")
        if time_ps <= wrap_ps:
            wrong.append(f"link {link} read before the wrap")
        if words[0] & (LOCKED | IN_SERVICE) != LOCKED | IN_SERVICE or words[0] & (LATE | DEAD_OR_LATE):
            wrong.append(f"link {link} state")
        if words[1] & 0xFF:
            wrong.append(f"link {link} missed slots")
        if not words[3] >> 31 or nearest != offset - crossings:
            wrong.append(f"link {link} A")
    if summary[0] & mask or summary[3] & mask != mask:
        wrong.append(f"summary dead {summary[0]:06x} in service {summary[3]:06x}")
    checks.check(not wrong, "early links: in service, not late and not dead after the orbit wrap, "
                            "no missed slot, A = D - early crossings",
                 f"D {offset}, {crossings} crossings early, wrap at {wrap_ps / 1e6:.3f} us; " + "; ".join(seen)
                 + (", wrong: " + ", ".join(wrong) if wrong else ""))
    return checks


# ============================================================================
# Unit interface of run_boardtb.py
# ============================================================================
def check(case, run, expected_dir, lines, checks):
    from l1model.formats import parse_links_line
    from l1model.tables import Config, build_tables
    mask, crossings = early_setting(run.parameters)
    early = [link for link in range(LINKS) if mask >> link & 1]
    checks.check(crossings > 0 and {link < LEFT_LINKS for link in early} == {True, False},
                 "early links: at least one on each side, whole crossings early",
                 f"links {early}, {crossings} crossings")

    # Model words of the compared crossings and the model's default tables,
    # which the stimulus command builds too
    config = Config(ncurv=case.ncurv)
    tables = build_tables(config)
    links = (Path(expected_dir) / "links.hex").read_text().split()
    compared = [absolute for window in case.windows() for absolute in window]
    rows = [(case.board_crossing(absolute), parse_links_line(links[case.line_of(absolute)])) for absolute in compared]
    check_stimulus(rows, early, tables, config, checks)

    # Status read after the first compared wrap
    wraps = [absolute for absolute in compared if case.board_crossing(absolute) == 0]
    wrap_ps = (run.number("start_centi") + wraps[0] * run.number("crossing_centi")) / 100 if wraps else float("inf")
    found, _ = responses(lines)
    check_status(found, early, crossings, wrap_ps, checks)
    return checks


def edit_status(link, word, change):
    """Host log edit: word of link's status read changed by change(value)."""
    def edit(lines):
        label = "link_summary" if link is None else f"arrival_{link}"
        for index, line in enumerate(lines):
            fields = line.split()
            if len(fields) > 8 + word and fields[0] == "H" and fields[2] == label:
                fields[8 + word] = f"{change(int(fields[8 + word], 16)) & 0xFFFFFFFF:08x}"
                lines[index] = " ".join(fields)
                return
    return edit


def negatives(case):
    status = "early links: in service, not late and not dead"
    return [
        ("link 13 late and dead or late in its status word", "early_late",
         {"host_edit": edit_status(13, 0, lambda value: value | LATE | DEAD_OR_LATE)}, status),
        ("one missed slot counted on link 7", "early_missed",
         {"host_edit": edit_status(7, 1, lambda value: value + 1)}, status),
        ("link 7 measured at its nominal crossing, A = 16", "early_nominal",
         {"host_edit": edit_status(7, 3, lambda value: value & ~0xFFF | 16)}, status),
        ("link 13 reported dead in the link summary", "early_summary",
         {"host_edit": edit_status(None, 0, lambda value: value | 1 << 13)}, status),
        ("arrival offset of link 13 one crossing earlier", "early_arrival",
         {"host_edit": edit_status(13, 3, lambda value: value - 1)}, "measured arrival offsets equal"),
    ]


# ============================================================================
# Self-test
# ============================================================================
def selftest(seed, first_crossing, count):
    """Model stimulus across the wrap: the early links' segments must count,
    and the same words with those links idle must fail the check."""
    from l1model.formats import idle_word
    from l1model.stimulus import crossings
    from l1model.tables import Config, build_tables
    config = Config()
    tables = build_tables(config)
    early = [7, 13]
    rows, idle_rows = [], []
    for board_crossing, words, _ in crossings(config, count, seed, "busy", first_crossing=first_crossing):
        rows.append((board_crossing, words))
        idle = list(words)
        for link in early:
            idle[link] = idle_word(board_crossing - 16)
        idle_rows.append((board_crossing, idle))
    checks = Checks()
    good = check_stimulus(rows, early, tables, config, Checks(quiet=True))
    checks.check(not good.failed(), "model stimulus with segments on links 7 and 13 passes the stimulus check")
    bad = check_stimulus(idle_rows, early, tables, config, Checks(quiet=True))
    checks.check(bad.failed(), "the same stimulus with links 7 and 13 idle fails the stimulus check")
    return checks


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    test = commands.add_parser("selftest")
    test.add_argument("--seed", type=int, default=11)
    test.add_argument("--first-crossing", type=int, default=ORBIT - 2 * WRAP_SLOTS)
    test.add_argument("--crossings", type=int, default=4 * WRAP_SLOTS)
    options = parser.parse_args()
    sys.exit(0 if selftest(options.seed, options.first_crossing, options.crossings).summary("early_check selftest")
             else 1)


if __name__ == "__main__":
    main()

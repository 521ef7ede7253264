#!/usr/bin/env python3
# ============================================================================
# readout_check.py  Readout datagrams of the board testbench
# ============================================================================
"""Check the readout datagrams of a board testbench log against the model.

  readout_check.py check RUN_LOG STIMULUS_DIR TIMELINE_JSON
  readout_check.py selftest [--cases tests/cases/board]

The host model of run_boardtb.py logs what this script reads:

  U <time_ps> <payload hex>              readout datagram (UDP from port 19506)
  H <time_ps> <label> <session> <sequence> <opcode> <status> <count> <words..>
  E <time_ps> l1a <cmd_crossing>         L1A presented by the fast-command decoder
  E <time_ps> rst_core <0|1>             core reset level
  E <time_ps> rst_eth <0|1>              Ethernet reset level

requests() gives the host operations of the readout test (see the module
function docs for the operation tuples).
"""

import argparse
import json
import random
import sys
from pathlib import Path

ORBIT = 3564
LINKS = 24
ROWS = 4
ROW_WORDS = 13
RECORD_WORDS = 4 + ROWS * ROW_WORDS
HEADER_BYTES = 8
READOUT_MAGIC = 0x4C32
RECORD_MARKER = 0xEB
RECORD_FORMAT = 0x01
DEFAULT_LATENCY = 64
SEQUENCE_WRAP = 65535
COMMITTED_PS = 13_000_000

READOUT_CONTROL = 0x40
READOUT_DEST_MAC_HIGH = 0x41
READOUT_DEST_MAC_LOW = 0x42
READOUT_DEST_IP = 0x43
READOUT_DEST_PORT = 0x44
READOUT_ACK = 0x45
READOUT_STATUS = 0x46
RECORDS_SENT = 0x47
L1A_REFUSED = 0x48
DOMAIN_RESET = 0x102
L1_LATENCY = 0x00010020

REPOSITORY = Path(__file__).resolve().parents[2]


# ============================================================================
# Host operations
# ============================================================================
# Every operation is a tuple whose first two items are its kind and a label
# that the host model writes into its H line:
#   ("hello", label)
#   ("write", label, address, [word, ...])
#   ("read", label, address, count)
#   ("poll", label, address, mask, value, interval_us, limit)
#   ("wait", label, microseconds)
#   ("retry", label)            the last request again, same session and sequence
#   ("mark", label)             an M line with the time
#   ("address", label)          the address writes of address_check.plan()
# A register request takes the current session and the next sequence number.
def requests(host_mac=0x02_4C_31_00_00_FE, host_ip=0xC0A8_0101, host_port=19506, window=16):
    """Readout set-up, flow control, the resets of either side and address
    writes while records leave."""
    return [
        ("hello", "readout_hello"),
        ("write", "readout_dest", READOUT_DEST_MAC_HIGH,
         [host_mac >> 32, host_mac & 0xFFFFFFFF, host_ip, host_port]),
        ("write", "readout_enable", READOUT_CONTROL, [(window << 8) | 1]),
        ("wait", "readout_run", 200),
        ("read", "readout_status", READOUT_STATUS, 3),
        # Window held: acknowledgements stop until the release mark
        ("mark", "readout_hold"),
        ("wait", "readout_held", 600),
        ("read", "readout_status_held", READOUT_STATUS, 3),
        ("mark", "readout_release"),
        ("wait", "readout_drain", 100),
        # Ethernet side reset in mid-traffic, then the first request after it
        ("write", "readout_reset_eth", DOMAIN_RESET, [1 << 3]),
        ("wait", "readout_reset_eth_wait", 20),
        ("hello", "readout_hello_after_eth"),
        ("write", "readout_enable_after_eth", READOUT_CONTROL, [(window << 8) | 1]),
        # Address writes while records leave at the whole rate of the link,
        # with the window open to 255 and the acknowledgements held
        ("write", "readout_window_open", READOUT_CONTROL, [(255 << 8) | 1]),
        ("mark", "readout_hold"),
        ("address", "address"),
        ("mark", "readout_release"),
        ("write", "readout_window_back", READOUT_CONTROL, [(window << 8) | 1]),
        ("wait", "readout_run2", 10),
        # Core side reset in mid-traffic
        ("write", "readout_reset_core", DOMAIN_RESET, [1 << 0]),
        ("wait", "readout_reset_core_wait", 20),
        ("read", "readout_status_after_core", READOUT_STATUS, 3),
        ("wait", "readout_run3", 200),
        ("read", "readout_final", READOUT_STATUS, 3),
        # No acknowledgement is queued after the sequence, so none waits
        # unsent at the end of the run
        ("mark", "readout_hold"),
    ]


ACK_POLICY = """The host model acknowledges every readout datagram it receives by writing
its sequence number to READOUT_ACK (0x45), except between the marks
readout_hold and readout_release, where it stops acknowledging so that the
window fills and later L1As are refused."""


# ============================================================================
# Timeline of the stimulus
# ============================================================================
class Timeline:
    """Crossings of the run: blocks of model lines and the board numbering.

    blocks: list of (first absolute crossing, number of crossings), in the
    order of the lines of links.hex, frames.hex and trunc.hex.
    """

    def __init__(self, orbit_phase, blocks, crossing_centi=2495072, start_centi=300000, latency=DEFAULT_LATENCY):
        self.orbit_phase = orbit_phase
        self.blocks = [(int(start), int(length)) for start, length in blocks]
        self.crossing_centi = crossing_centi
        self.start_centi = start_centi
        self.latency = latency

    @classmethod
    def from_case(cls, case, **options):
        return cls(case.orbit_phase, [(start, length) for start, length, _ in case.blocks], **options)

    @classmethod
    def load(cls, path):
        data = json.loads(Path(path).read_text())
        return cls(data["orbit_phase"], data["blocks"], data.get("crossing_centi", 2495072),
                   data.get("start_centi", 300000), data.get("latency", DEFAULT_LATENCY))

    def board_crossing(self, absolute):
        return (absolute + self.orbit_phase) % ORBIT

    def line_of(self, absolute):
        base = 0
        for start, length in self.blocks:
            if start <= absolute < start + length:
                return base + absolute - start
            base += length
        return None

    def absolute_before(self, time_ps, board):
        """Latest absolute crossing with this board number that starts before time_ps."""
        crossing_ps = self.crossing_centi / 100.0
        guess = int((time_ps - self.start_centi / 100.0) // crossing_ps)
        return guess - (self.board_crossing(guess) - board) % ORBIT


class Expected:
    def __init__(self, stimulus_dir):
        stimulus = Path(stimulus_dir)
        self.links = [int(v, 16) for v in (stimulus / "links.hex").read_text().split()]
        self.frames = [int(v, 16) for v in (stimulus / "frames.hex").read_text().split()]
        self.trunc = [int(v, 16) for v in (stimulus / "trunc.hex").read_text().split()]


def presented_words(links_line):
    """Words of links 0..23 as the crossing buffer presents them (idle reads zero)."""
    words = []
    for link in range(LINKS):
        word = links_line >> (12 * link) & 0xFFF
        words.append(word if word >> 11 else 0)
    return words


def pack_row(words, frame, vote_drop, sector_over, bx):
    value = 0
    for word in words:
        value = value << 12 | word
    value = value << 72 | frame
    value = value << 32 | vote_drop
    value = value << 4 | sector_over
    value = value << 12 | bx
    return value << 8


def unpack_row(value):
    bx = value >> 8 & 0xFFF
    sector_over = value >> 20 & 0xF
    vote_drop = value >> 24 & 0xFFFFFFFF
    frame = value >> 56 & ((1 << 72) - 1)
    links = value >> 128
    words = [links >> (12 * (LINKS - 1 - link)) & 0xFFF for link in range(LINKS)]
    return {"words": words, "frame": frame, "vote_drop": vote_drop, "sector_over": sector_over, "bx": bx,
            "pad": value & 0xFF}


# ============================================================================
# Log
# ============================================================================
class Log:
    def __init__(self, lines):
        self.datagrams = []
        self.responses = []
        self.l1as = []
        self.resets = []
        self.parameters = {}
        self.unparsed = []
        for number, line in enumerate(lines, start=1):
            fields = line.split()
            if not fields:
                continue
            try:
                if fields[0] == "U":
                    self.datagrams.append((int(fields[1]), bytes.fromhex(fields[2])))
                elif fields[0] == "H":
                    self.responses.append((int(fields[1]), fields[2], fields[3:]))
                elif fields[0] == "E" and fields[2] == "l1a":
                    self.l1as.append((int(fields[1]), int(fields[3])))
                elif fields[0] == "E" and fields[2] in ("rst_core", "rst_eth"):
                    self.resets.append((int(fields[1]), fields[2], int(fields[3])))
                elif fields[0] == "P":
                    self.parameters[fields[1]] = fields[2:]
            except (ValueError, IndexError):
                self.unparsed.append(number)

    @classmethod
    def read(cls, path):
        return cls(Path(path).read_text().splitlines())

    def reset_starts(self, kind):
        return [t for t, name, level in self.resets if name == kind and level == 1]

    def reset_windows(self, kind):
        windows, start = [], None
        for t, name, level in self.resets:
            if name != kind:
                continue
            if level == 1 and start is None:
                start = t
            elif level == 0 and start is not None:
                windows.append((start, t))
                start = None
        if start is not None:
            windows.append((start, float("inf")))
        return windows


# ============================================================================
# Checks
# ============================================================================
class Checks:
    def __init__(self, quiet=False):
        self.results = []
        self.quiet = quiet

    def check(self, ok, name, detail=""):
        self.results.append((bool(ok), name))
        if not self.quiet:
            print(f"{'PASS' if ok else 'FAIL'}  {name}{'  (' + detail + ')' if detail else ''}", flush=True)

    def failed(self):
        return [name for ok, name in self.results if not ok]

    def summary(self, label):
        passed = sum(ok for ok, _ in self.results)
        print(f"{label}: {passed} passed, {len(self.results) - passed} failed", flush=True)
        return passed == len(self.results)


def decode(payload):
    """Header and record words of one datagram, or None when it is malformed."""
    if len(payload) < HEADER_BYTES or (len(payload) - HEADER_BYTES) % 4:
        return None
    header = [int.from_bytes(payload[i:i + 2], "big") for i in range(0, HEADER_BYTES, 2)]
    words = [int.from_bytes(payload[i:i + 4], "big") for i in range(HEADER_BYTES, len(payload), 4)]
    return header, words


def check_readout(log, timeline, expected, checks, l1_latency=None, resets=True, refusals=True):
    """With resets and refusals set, both resets and some refused L1As must
    be seen; cleared, none of either may occur."""
    latency = l1_latency if l1_latency is not None else timeline.latency
    checks.check(not log.unparsed, "readout log lines parsed", f"unparsed lines {log.unparsed[:5]}")
    checks.check(len(log.datagrams) > 0, "readout datagrams received", f"{len(log.datagrams)} datagrams")

    eth_starts = log.reset_starts("rst_eth")
    core_starts = log.reset_starts("rst_core")
    sessions = {t: fields[0] for t, _, fields in log.responses if fields and fields[0] != "none"}

    # Structure, sequence and session
    bad_structure = bad_sequence = bad_session = 0
    records = []
    previous_sequence = None
    previous_time = -1
    for time_ps, payload in log.datagrams:
        decoded = decode(payload)
        if decoded is None:
            bad_structure += 1
            continue
        header, words = decoded
        magic, sequence, session, count = header
        ok = (magic == READOUT_MAGIC and count == 1 and len(words) == RECORD_WORDS
              and words[0] >> 24 == RECORD_MARKER and words[0] >> 16 & 0xFF == RECORD_FORMAT
              and words[0] & 0xFFFF == RECORD_WORDS)
        if not ok:
            bad_structure += 1
            continue
        restarted = previous_sequence is None or any(previous_time < t <= time_ps for t in eth_starts)
        if restarted:
            bad_sequence += sequence != 1
        else:
            bad_sequence += sequence != (previous_sequence % SEQUENCE_WRAP) + 1
        previous_sequence, previous_time = sequence, time_ps
        known = [t for t in sessions if t <= time_ps and not any(t < r <= time_ps for r in eth_starts)]
        if known:
            bad_session += session != int(sessions[max(known)], 16)
        records.append((time_ps, sequence, words))
    checks.check(bad_structure == 0, "every datagram holds one well-formed record",
                 f"{bad_structure} malformed of {len(log.datagrams)}")
    checks.check(bad_sequence == 0, "readout sequence starts at 1 after reset and counts up by one",
                 f"{bad_sequence} out of order")
    checks.check(bad_session == 0, "datagram session equals the board's session", f"{bad_session} different")

    # A datagram whose first byte the readout offered before a core reset
    # must still leave whole, and it reaches the pins up to one longest frame
    # later. Only the first datagram after a core reset may be such a one,
    # and only when it goes on with the event numbers before the reset.
    committed = set()
    for start in core_starts:
        after = [i for i, (time_ps, _, _) in enumerate(records) if time_ps > start]
        if after and records[after[0]][0] < start + COMMITTED_PS and after[0] > 0 \
                and records[after[0]][2][1] == records[after[0] - 1][2][1] + 1:
            committed.add(after[0])

    # Event numbers restart at 0 after every reset of either side
    bad_events = 0
    previous = None
    for position, (time_ps, _, words) in enumerate(records):
        restart = previous is None or (position not in committed
                                       and any(previous[0] < t <= time_ps for t in eth_starts + core_starts))
        want = 0 if restart else previous[1] + 1
        bad_events += words[1] != want
        previous = (time_ps if position not in committed else previous[0], words[1])
    checks.check(bad_events == 0, "event numbers count from 0 after every reset", f"{bad_events} out of order")

    # Each record belongs to one L1A, in order, none twice
    used = set()
    bad_l1a = 0
    matched = []
    # Refused L1As of earlier orbits share the crossing number, so a record
    # takes the first L1A of its crossing after the one the previous record
    # took
    for time_ps, sequence, words in records:
        bx = words[2] & 0xFFF
        last = max((index for index, _, _ in matched), default=-1)
        candidates = [index for index, (t, crossing) in enumerate(log.l1as)
                      if crossing == bx and t < time_ps and index not in used and index > last]
        if not candidates or (matched and candidates[0] < matched[-1][0]):
            bad_l1a += 1
            matched.append((matched[-1][0] if matched else -1, time_ps, words))
            continue
        used.add(candidates[0])
        matched.append((candidates[0], time_ps, words))
    checks.check(bad_l1a == 0, "every record answers one decoded L1A, in order, none twice",
                 f"{bad_l1a} without their L1A")
    stale = sum(1 for position, (index, time_ps, _) in enumerate(matched)
                if index >= 0 and position not in committed
                and any(log.l1as[index][0] < t < time_ps for t in eth_starts + core_starts))
    checks.check(stale == 0, "no record of an L1A before a reset is sent after it (flush)",
                 f"{stale} records crossed a reset, {len(committed)} offered before a core reset")

    # Window, latency and rows
    bad_window = 0
    row_bad = {"bx": 0, "links": 0, "frame": 0, "vote_drop": 0, "sector_over": 0, "pad": 0}
    rows_compared = 0
    shown = 0
    for index, time_ps, words in matched:
        if index < 0:
            continue
        l1a_time, l1a_bx = log.l1as[index]
        first = (l1a_bx - latency - (ROWS - 1)) % ORBIT
        bad_window += words[3] & 0xFFF != first or words[3] >> 12 & 0x3FF != latency
        l1a_absolute = timeline.absolute_before(l1a_time, l1a_bx)
        for row_index in range(ROWS):
            base = 4 + ROW_WORDS * row_index
            value = 0
            for word in words[base:base + ROW_WORDS]:
                value = value << 32 | word
            row = unpack_row(value)
            absolute = l1a_absolute - latency - (ROWS - 1) + row_index
            row_bad["bx"] += row["bx"] != timeline.board_crossing(absolute)
            row_bad["pad"] += row["pad"] != 0
            line = timeline.line_of(absolute)
            if line is None:
                row_bad["links"] += any(row["words"])
                row_bad["vote_drop"] += row["vote_drop"] != 0
                row_bad["sector_over"] += row["sector_over"] != 0
                continue
            rows_compared += 1
            want_words = presented_words(expected.links[line])
            trunc = expected.trunc[line]
            differences = {
                "links": row["words"] != want_words,
                "frame": row["frame"] != expected.frames[line],
                "vote_drop": row["vote_drop"] != trunc >> 30 & 0xFFFFFFFF,
                "sector_over": row["sector_over"] != trunc >> 26 & 0xF,
            }
            for key, different in differences.items():
                row_bad[key] += different
            if any(differences.values()) and shown < 3 and not checks.quiet:
                shown += 1
                print(f"  row of crossing {timeline.board_crossing(absolute)} in the record of L1A {l1a_bx}: "
                      + ", ".join(key for key, value in differences.items() if value), flush=True)
    checks.check(bad_window == 0, "record window starts L + 3 crossings before its L1A with L as set",
                 f"{bad_window} different")
    for key in ("bx", "links", "frame", "vote_drop", "sector_over", "pad"):
        checks.check(row_bad[key] == 0, f"rows: {key} equals the expected", f"{row_bad[key]} rows different")
    checks.check(rows_compared > 0, "rows compared with the model", f"{rows_compared} rows inside the stimulus")

    # Overlapping windows
    bxs = [log.l1as[index] for index, _, _ in matched if index >= 0]
    overlaps = sum(1 for (t0, a), (t1, b) in zip(bxs, bxs[1:]) if 0 < (b - a) % ORBIT < ROWS)
    checks.check(overlaps > 0, "overlapping windows read out", f"{overlaps} pairs of records within 4 crossings")

    # Refused L1As: inside each stretch between resets, the L1As decoded up
    # to the last record's own equal the records plus the refused counts
    # they carry. After an Ethernet reset the first record may also carry
    # refusals of L1As that came after the last record before the reset.
    boundaries = sorted([(t, "rst_eth") for t in eth_starts] + [(t, "rst_core") for t in core_starts])
    core_windows = log.reset_windows("rst_core")
    segments = {}
    for index, time_ps, words in matched:
        if index < 0:
            continue
        segment = sum(1 for t, _ in boundaries if t <= log.l1as[index][0])
        segments.setdefault(segment, []).append((index, words))
    bad_counts = []
    refused_total = 0
    last_of = {}
    for segment in sorted(segments):
        items = segments[segment]
        low = boundaries[segment - 1][0] if segment > 0 else -1
        last_index = items[-1][0]
        decoded = [i for i, (t, _) in enumerate(log.l1as)
                   if low < t and i <= last_index and not any(a <= t < b for a, b in core_windows)]
        refused = sum(words[2] >> 16 for _, words in items)
        refused_total += refused
        slack = 0
        if segment > 0 and boundaries[segment - 1][1] == "rst_eth" and segment - 1 in last_of:
            slack = sum(1 for i, (t, _) in enumerate(log.l1as) if i > last_of[segment - 1] and t <= low)
        last_of[segment] = last_index
        if not len(decoded) <= len(items) + refused <= len(decoded) + slack:
            bad_counts.append(f"stretch {segment}: {len(decoded)} L1As (+{slack} before the reset), "
                              f"{len(items)} records, {refused} refused")
    checks.check(not bad_counts and matched, "L1As equal records plus refused counts between resets",
                 "; ".join(bad_counts) or f"{refused_total} refused in all")
    if refusals:
        checks.check(refused_total > 0, "refused L1As reported in a record header", f"{refused_total} refused")
    else:
        checks.check(refused_total == 0, "no L1A refused in a record header", f"{refused_total} refused")

    # Resets of both sides happened and traffic resumed after each
    if not resets:
        first = log.l1as[0][0] if log.l1as else 0
        starts = [t for t in eth_starts + core_starts if records and first <= t <= records[-1][0]]
        checks.check(not starts, "no reset of either side during the readout",
                     f"{len(starts)} reset starts from the first L1A to the last record")
        return checks
    for kind in ("rst_eth", "rst_core"):
        starts = log.reset_starts(kind)
        after = [t for t, _, _ in records if starts and t > starts[-1]]
        checks.check(starts and after, f"readout resumes after the {kind} reset",
                     f"{len(starts)} resets, {len(after)} records after the last")
    return checks


# ============================================================================
# Synthetic board, for the self-test
# ============================================================================
def synthetic_run(seed=7):
    """Stimulus, timeline and log of a board that follows the readout rules."""
    rng = random.Random(seed)
    crossing_ps = 24950.72
    timeline = Timeline(orbit_phase=100, blocks=[(2000, 1200)])
    links, frames, trunc = [], [], []
    for _ in range(1200):
        line = 0
        for link in range(LINKS):
            word = (1 << 11 | rng.getrandbits(11)) if rng.random() < 0.3 else (0b01010 << 7 | rng.getrandbits(7))
            line |= word << (12 * link)
        links.append(line)
        frames.append(rng.getrandbits(72))
        trunc.append(rng.getrandbits(62))

    def time_of(absolute):
        return int(3000 + absolute * crossing_ps)

    lines = ["P readout synthetic"]
    events = []
    # L1As: some close together, a stretch without acknowledgements, resets
    l1a_absolute = [2200, 2202, 2203, 2300, 2400, 2403, 2500, 2600, 2645, 2700, 2800, 2865, 2900, 2950, 3000,
                    3050, 3100]
    eth_reset = (2640, 2660)
    core_reset = (2860, 2880)
    events += [(time_of(eth_reset[0]), f"E {time_of(eth_reset[0])} rst_eth 1"),
               (time_of(eth_reset[1]), f"E {time_of(eth_reset[1])} rst_eth 0"),
               (time_of(core_reset[0]), f"E {time_of(core_reset[0])} rst_core 1"),
               (time_of(core_reset[1]), f"E {time_of(core_reset[1])} rst_core 0")]
    events.append((time_of(1900), f"H {time_of(1900)} readout_hello 0001 0000 01 00 01 00000000"))
    events.append((time_of(2665), f"H {time_of(2665)} readout_hello_after_eth 0002 0000 01 00 01 00000000"))
    # 2403 finds the window full and is refused; L1As during the Ethernet
    # reset are refused too; L1As during the core reset are not decoded
    sequence = 0
    event_number = 0
    pending_refused = 0
    session = 1
    seen_eth = seen_core = False
    for absolute in l1a_absolute:
        t = time_of(absolute + 3)
        bx = timeline.board_crossing(absolute)
        if core_reset[0] <= absolute < core_reset[1]:
            continue
        events.append((t, f"E {t} l1a {bx}"))
        if absolute == 2403 or eth_reset[0] <= absolute < eth_reset[1]:
            pending_refused += 1
            continue
        if absolute >= eth_reset[1] and not seen_eth:
            seen_eth = True
            session, sequence, event_number = 2, 0, 0
        if absolute >= core_reset[1] and not seen_core:
            seen_core = True
            event_number, pending_refused = 0, 0
        words = [RECORD_MARKER << 24 | RECORD_FORMAT << 16 | RECORD_WORDS, event_number,
                 pending_refused << 16 | bx,
                 DEFAULT_LATENCY << 12 | (bx - DEFAULT_LATENCY - 3) % ORBIT]
        pending_refused = 0
        for k in range(ROWS):
            row_absolute = absolute - DEFAULT_LATENCY - 3 + k
            line = timeline.line_of(row_absolute)
            if line is None:
                value = pack_row([0] * LINKS, 0, 0, 0, timeline.board_crossing(row_absolute))
            else:
                value = pack_row(presented_words(links[line]), frames[line], trunc[line] >> 30 & 0xFFFFFFFF,
                                 trunc[line] >> 26 & 0xF, timeline.board_crossing(row_absolute))
            words += [value >> (32 * (ROW_WORDS - 1 - i)) & 0xFFFFFFFF for i in range(ROW_WORDS)]
        sequence = sequence % SEQUENCE_WRAP + 1
        payload = (READOUT_MAGIC.to_bytes(2, "big") + sequence.to_bytes(2, "big") + session.to_bytes(2, "big")
                   + (1).to_bytes(2, "big") + b"".join(w.to_bytes(4, "big") for w in words))
        sent = t + 500_000
        events.append((sent, f"U {sent} {payload.hex()}"))
        event_number += 1
    lines += [text for _, text in sorted(events, key=lambda item: item[0])]
    expected = Expected.__new__(Expected)
    expected.links, expected.frames, expected.trunc = links, frames, trunc
    return timeline, expected, lines


# ============================================================================
# Corruptions, kept in tests/cases/board/readout_*.txt
# ============================================================================
def corrupt(lines, operator, arguments):
    lines = list(lines)
    datagram_lines = [i for i, line in enumerate(lines) if line.startswith("U ")]
    if operator == "flip_bit":
        index, bit = int(arguments[0]), int(arguments[1])
        _, t, payload = lines[datagram_lines[index]].split()
        data = bytearray.fromhex(payload)
        data[bit // 8] ^= 0x80 >> (bit % 8)
        lines[datagram_lines[index]] = f"U {t} {data.hex()}"
    elif operator == "drop":
        lines[datagram_lines[int(arguments[0])]] = ""
    elif operator == "duplicate":
        line = lines[datagram_lines[int(arguments[0])]]
        _, t, payload = line.split()
        lines.insert(datagram_lines[int(arguments[0])] + 1, f"U {int(t) + 1000} {payload}")
    elif operator == "set_word":
        index, word, value = int(arguments[0]), int(arguments[1]), int(arguments[2], 16)
        _, t, payload = lines[datagram_lines[index]].split()
        data = bytearray.fromhex(payload)
        position = HEADER_BYTES + 4 * word
        data[position:position + 4] = value.to_bytes(4, "big")
        lines[datagram_lines[index]] = f"U {t} {data.hex()}"
    elif operator == "drop_l1a":
        l1a_lines = [i for i, line in enumerate(lines) if " l1a " in line]
        lines[l1a_lines[int(arguments[0])]] = ""
    elif operator == "garbage":
        lines.append("U 12 not-hex")
    else:
        raise SystemExit(f"unknown corruption operator {operator}")
    return lines


def load_corruptions(directory, prefix):
    cases = []
    for path in sorted(Path(directory).glob(f"{prefix}*.txt")):
        for line in path.read_text().splitlines():
            if not line.strip() or line.startswith("#"):
                continue
            action, target = line.split("|")
            fields = action.split()
            cases.append((path.name, fields[0], fields[1:], target.strip()))
    return cases


def selftest(case_dir):
    timeline, expected, lines = synthetic_run()
    checks = Checks()
    good = check_readout(Log(lines), timeline, expected, Checks(quiet=True))
    checks.check(not good.failed(), "synthetic board passes every readout check", "; ".join(good.failed()))
    if good.failed():
        check_readout(Log(lines), timeline, expected, Checks())
    cases = load_corruptions(case_dir, "readout")
    checks.check(len(cases) >= 8, "readout corruption cases present", f"{len(cases)} in {case_dir}")
    for name, operator, arguments, target in cases:
        result = check_readout(Log(corrupt(lines, operator, arguments)), timeline, expected, Checks(quiet=True))
        caught = [failed for failed in result.failed() if target in failed]
        checks.check(caught, f"{name}: {operator} {' '.join(arguments)} fails '{target}'",
                     "; ".join(result.failed()) or "nothing failed")
    return checks


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("check")
    run.add_argument("log")
    run.add_argument("stimulus")
    run.add_argument("timeline")
    run.add_argument("--latency", type=int)
    test = commands.add_parser("selftest")
    test.add_argument("--cases", default=str(REPOSITORY / "tests" / "cases" / "board"))
    options = parser.parse_args()

    if options.command == "selftest":
        checks = selftest(options.cases)
        sys.exit(0 if checks.summary("readout_check selftest") else 1)
    checks = Checks()
    if not Path(options.log).exists():
        checks.check(False, "run log present", options.log)
    else:
        check_readout(Log.read(options.log), Timeline.load(options.timeline), Expected(options.stimulus), checks,
                      options.latency)
    sys.exit(0 if checks.summary("readout_check") else 1)


if __name__ == "__main__":
    main()

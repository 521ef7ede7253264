#!/usr/bin/env python3
# ============================================================================
# retry_check.py  Swap arm retried across an Ethernet reset
# ============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import ethernet as eth                                          # noqa: E402
from board_reference import BoardReference                      # noqa: E402
from proto.datagram import Status, decode_request, decode_response          # noqa: E402

DOMAIN_RESET = 0x102
SWAP_CONTROL = 0x0001_0010
SWAP_STATUS = 0x0001_0011
ETHERNET_DOMAIN = 1 << 3
BOUNDARY_PERIOD = 997
BOUNDARY_OFFSET = 500

# The arm must reach the board this close before the Ethernet reset starts,
# so that its answer is the one the reset cuts
ARM_BEFORE_RESET_PS = 10_000_000
REFUSAL_WITHIN_PS = 10_000_000
MIN_CHANGED = 20


# ============================================================================
# Host operations
# ============================================================================
def requests(approach_us=7.7, settle_us=12.0):
    """Ethernet reset, the arm sent just before it starts, and the swap
    status read after the RUN_BOUNDARY that follows the refused retry. The
    host retries the arm 40 us later in the session it still holds."""
    return [
        ("write", "retry_reset_eth", DOMAIN_RESET, [ETHERNET_DOMAIN]),
        ("wait", "retry_reset_approach", approach_us),
        ("write", "retry_arm", SWAP_CONTROL, [2]),
        ("wait", "retry_boundary_wait", settle_us),
        ("read", "retry_status", SWAP_STATUS, 1),
    ]


# ============================================================================
# Log
# ============================================================================
def arm_sends(log):
    """(start, end, request) of every frame labelled retry_arm, in order."""
    reference = BoardReference()
    sends = []
    for index, (label, errors, raw) in sorted(log.sent.items()):
        if label != "retry_arm" or index not in log.times:
            continue
        kind, frame = reference.classify(raw, errors)
        request = decode_request(frame.fields["payload"])[0] if kind == "register" else None
        if request is not None:
            sends.append((log.times[index][0], log.times[index][1], request))
    return sends


def register_answers(log):
    """(start, response) of every register response at the pins."""
    answers = []
    for frame in log.received:
        if frame.faults or frame.kind != "udp" or frame.fields.get("source_port") != eth.REGISTER_PORT:
            continue
        try:
            answers.append((frame.start, decode_response(frame.fields["payload"])))
        except ValueError:
            continue
    return answers


def status_word(lines):
    """Data word of the retry_status H line, or None."""
    for line in lines:
        fields = line.split()
        if len(fields) > 8 and fields[0] == "H" and fields[2] == "retry_status" and int(fields[6], 16) == 0:
            return int(fields[8], 16)
    return None


# ============================================================================
# Checks
# ============================================================================
def check_retry(log, lines, timeline, frames_old, frames_new, swap_count, checks):
    """frames_old and frames_new are the expected frames with the built and
    with the loaded tables, one per stimulus line."""
    sends = arm_sends(log)
    resets = [(start, end) for start, end in log.intervals("eth") if start > 0 and end is not None]
    first, retry = (sends + [None, None])[:2]
    cut = next(((start, end) for start, end in resets
                if first and first[1] < start < first[1] + ARM_BEFORE_RESET_PS), None)
    retried = len(sends) == 2 and cut is not None and retry[0] > cut[1] \
        and (retry[2].session, retry[2].sequence) == (first[2].session, first[2].sequence)
    checks.check(retried, "swap arm sent before an Ethernet reset and retried after it in the old session",
                 f"{len(sends)} sends, reset {'at ' + format(cut[0] / 1e6, '.3f') + ' us' if cut else 'not found'}")
    if not retried:
        return checks

    # Answers to the arm's sequence number in either session
    answers = register_answers(log)
    session, sequence = first[2].session, first[2].sequence
    accepted = [start for start, response in answers
                if response.sequence == sequence and response.status < 0x80
                and first[0] < start < retry[1] + REFUSAL_WITHIN_PS]
    refusal = next((start for start, response in answers
                    if response.sequence == sequence and response.status == Status.WRONG_SESSION
                    and response.session != session and retry[1] < start < retry[1] + REFUSAL_WITHIN_PS), None)
    checks.check(not accepted and refusal is not None,
                 "retried arm refused WRONG_SESSION, and the arm cut by the reset never answered",
                 f"{len(accepted)} accepted answers, refusal "
                 + (f"at {refusal / 1e6:.3f} us" if refusal is not None else "not found"))

    # The swap is taken at the first RUN_BOUNDARY after the arm, and the
    # boundary after the refusal must lie in the compared stimulus with
    # enough frames that a second swap would change
    crossing_ps = timeline.crossing_centi / 100.0
    start_ps = timeline.start_centi / 100.0

    def crossing_time(absolute):
        return start_ps + absolute * crossing_ps

    first_absolute = int((first[0] - start_ps) // crossing_ps)
    boundaries = [a for a in range(first_absolute, first_absolute + 4 * BOUNDARY_PERIOD)
                  if a % BOUNDARY_PERIOD == BOUNDARY_OFFSET]
    taken = boundaries[0]
    after = next((a for a in boundaries if crossing_time(a) > (refusal or retry[1])), None)
    line = timeline.line_of(after) if after is not None else None
    changed = 0
    if line is not None:
        last = next(index for index, (start, length) in enumerate(timeline.blocks) if start <= after < start + length)
        end = sum(length for _, length in timeline.blocks[:last + 1])
        changed = sum(a != b for a, b in zip(frames_old[line:end], frames_new[line:end]))
    word = status_word(lines)
    checks.check(swap_count == 1 and crossing_time(taken) < retry[0] and line is not None
                 and changed >= MIN_CHANGED and word is not None and word >> 8 & 0xFF == 1 and word & 1 == 0,
                 "swap taken once before the retry, none at the RUN_BOUNDARY after the refusal",
                 f"swap_count {swap_count}, swap at crossing {timeline.board_crossing(taken)}, next boundary "
                 f"{'outside the stimulus' if line is None else 'at crossing ' + str(timeline.board_crossing(after))}"
                 f" with {changed} later frames that a swap back changes, SWAP_STATUS "
                 + (f"{word:#06x}" if word is not None else "not read"))
    return checks


# ============================================================================
# Corrupted logs for the negative runs
# ============================================================================
def drop_refusal(lines):
    """Remove the WRONG_SESSION answer from the pin log."""
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) < 6 or fields[0] != "HR":
            continue
        frame = eth.parse(bytes.fromhex(fields[5]), *(int(value) for value in fields[1:4]))
        if frame.kind == "udp" and frame.fields.get("source_port") == eth.REGISTER_PORT:
            try:
                if decode_response(frame.fields["payload"]).status == Status.WRONG_SESSION:
                    lines[index] = ""
                    return
            except ValueError:
                continue


def second_swap(lines):
    """SWAP_STATUS read back with two swaps counted."""
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 8 and fields[0] == "H" and fields[2] == "retry_status":
            fields[8] = f"{int(fields[8], 16) + 0x100:08x}"
            lines[index] = " ".join(fields)
            return

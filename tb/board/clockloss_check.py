# ============================================================================
# clockloss_check.py  Checks of a clock loss with Ethernet traffic
# ============================================================================

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import ethernet as eth                                          # noqa: E402
from board_reference import region                              # noqa: E402
from proto.datagram import Opcode, Status, decode_request, decode_response  # noqa: E402

# Controller states of clock_control
START, PLL_RESET, PLL_LOCK, ECLK_OFF, DIV_RESET, ECLK_ON, ALIGN, WAIT_BC0, RUN, FALLBACK, SWITCH = range(11)
STATE_NAMES = {0: "START", 1: "PLL_RESET", 2: "PLL_LOCK", 3: "ECLK_OFF", 4: "DIV_RESET", 5: "ECLK_ON",
               6: "ALIGN", 7: "WAIT_BC0", 8: "RUN", 9: "FALLBACK", 10: "SWITCH"}
RELOCK_PATTERN = re.compile(r"^9 10 1 2 3 4 5 (6 7 )+8$")

# Last frame that may still carry board_valid = 1 after the clock stops: 32
# oscillator cycles without an edge, the synchronizers and the framer
# (derived for the relock testbench, whose missing-clock setting this build
# keeps)
DETECTION_PS = 1_595_000
OSC_PS = 40_000
RELOCK_LIMIT_PS = 10_000_000_000

# Longest forwarded clock period through the fallback: a move of the word
# boundary, 27 bit periods. The periods themselves are decided by the
# forwarded clock check of every case.
LONGEST_PERIOD_BITS = 27

REFUSALS = (Status.DOMAIN_IN_RESET, Status.BRIDGE_CLOSED, Status.BRIDGE_BUSY)
TABLES = range(0x0010_0000, 0x0010_8000)


# ============================================================================
# Register traffic at the pins
# ============================================================================
class Exchange:
    """One register request at the pins and the answer that pairs with it."""

    def __init__(self, time, request):
        self.time = time
        self.request = request
        self.answer = None
        self.answered_at = None

    @property
    def addresses(self):
        return range(self.request.address, self.request.address + self.request.count)

    def status(self):
        return None if self.answer is None else self.answer.status


def register_traffic(log):
    """Requests of the host in the order they reached the board, each with
    the first later response of the same session, sequence and opcode, and
    every response that pairs with no request."""
    exchanges = []
    for index in sorted(log.sent):
        if index not in log.times:
            continue
        _, errors, raw = log.sent[index]
        frame = eth.parse(raw)
        if errors or frame.faults or frame.kind != "udp" or frame.fields.get("destination_port") != eth.REGISTER_PORT:
            continue
        request, problem = decode_request(frame.fields["payload"])
        if request is None or problem is not None or request.opcode == Opcode.HELLO:
            continue
        exchanges.append(Exchange(log.times[index][1], request))
    exchanges.sort(key=lambda exchange: exchange.time)
    orphans = []
    for frame in log.received:
        if frame.faults or frame.kind != "udp" or frame.fields.get("source_port") != eth.REGISTER_PORT:
            continue
        try:
            response = decode_response(frame.fields["payload"])
        except ValueError:
            orphans.append((frame.start, None))
            continue
        if response.opcode == Opcode.HELLO:
            continue
        candidates = [exchange for exchange in exchanges
                      if exchange.answer is None and exchange.time < frame.start
                      and exchange.request.sequence == response.sequence
                      and exchange.request.opcode == response.opcode
                      and (exchange.request.session == response.session or response.status == Status.WRONG_SESSION)]
        if not candidates:
            orphans.append((frame.start, response))
            continue
        chosen = candidates[-1]
        chosen.answer, chosen.answered_at = response, frame.start
    return exchanges, orphans


def paired(exchange):
    """The answer repeats its request's address, and a final answer carries
    the words its request asks for."""
    request, answer = exchange.request, exchange.answer
    if answer.address != request.address:
        return False
    if answer.status == Status.OK:
        return len(answer.data) == (request.count if request.opcode == Opcode.READ else 0)
    if answer.status == Status.TIMEOUT_UNKNOWN:
        return not answer.data
    return True


# ============================================================================
# Timeline
# ============================================================================
def controller_states(events):
    """(time, state) at every change of the probed controller state."""
    return [(t, int(value)) for t, kind, value in events if kind == "state" and value.isdigit()]


def state_at(states, time):
    current = None
    for t, value in states:
        if t > time:
            break
        current = value
    return current


class Timeline:
    def __init__(self, case, run, crossing_time):
        self.loss_start = crossing_time(case.loss[0])
        self.loss_end = crossing_time(sum(case.loss))
        self.states = controller_states(run.events)
        after = [(t, value) for t, value in self.states if t > self.loss_start]
        self.sequence = [value for _, value in after]
        self.fallback = next((t for t, value in after if value == FALLBACK), None)
        self.switch = next((t for t, value in after if value == SWITCH), None)
        self.run = next((t for t, value in after if value == RUN and self.switch is not None and t > self.switch),
                        None)
        self.entries = after

    def state_at(self, time):
        return state_at(self.states, time)

    def states_between(self, first, last):
        return {value for t, value in self.states if first < t <= last} | {self.state_at(first)}

    def entries_into(self, state, before):
        return sum(1 for t, value in self.states if value == state and t < before)

    def losses(self, before):
        return sum(1 for (_, a), (t, b) in zip(self.states, self.states[1:])
                   if a == RUN and b in (FALLBACK, PLL_RESET) and t < before)


def levels(run, name):
    return [(t, value) for t, kind, value in run.events if kind == name]


def rises(run, name):
    return [t for t, value in levels(run, name) if value == "1"]


def falls(run, name):
    return [t for t, value in levels(run, name) if value == "0"]


# ============================================================================
# Checks
# ============================================================================
def check_clockloss(case, run, log, checks, crossing_time, frame_fields):
    timeline = Timeline(case, run, crossing_time)
    crossing_ps = run.number("crossing_centi") / 100
    text = " ".join(str(value) for value in timeline.sequence)
    named = ", ".join(f"{STATE_NAMES.get(value, value)} {t / 1e6:.3f}" for t, value in timeline.entries)
    checks.note(f"  clock stopped {timeline.loss_start / 1e6:.3f} to {timeline.loss_end / 1e6:.3f} us; "
                f"controller after the loss (us): {named}")
    logged = run.parameters.get("loss", ["-1", "0"])
    checks.check([int(value) for value in logged] == list(case.loss), "clock loss: the testbench stopped the "
                 "experiment clock as planned", f"logged {' '.join(logged)}, planned {case.loss}")

    # Controller: one pass through FALLBACK and the relock to RUN
    ok = timeline.fallback is not None and timeline.fallback - timeline.loss_start <= DETECTION_PS \
        and RELOCK_PATTERN.match(text) is not None
    checks.check(ok, "clock loss: controller enters FALLBACK, then SWITCH and every relock step once, to RUN",
                 f"FALLBACK {((timeline.fallback or 0) - timeline.loss_start) / 1e6:.3f} us after the stop, "
                 f"states {text}")
    moved = [t for t, _ in levels(run, "select_local") if t > timeline.loss_start]
    checks.check(not moved, "clock loss: reference select not moved from the loss to the end",
                 f"{len(moved)} changes")

    # Output frames through the loss
    back = timeline.run if timeline.run is not None else float("inf")
    span = [(t, frame, clock) for t, frame, clock in run.frames if timeline.loss_start + DETECTION_PS < t < back]
    formed = [(t, frame) for t, frame, clock in span
              if clock == 0xFC0 and frame is not None and bin(frame).count("1") % 2 == 0]
    flagged = [t for t, frame in formed if frame_fields(frame)["board_valid"]]
    checks.check(len(formed) > 100 and not flagged,
                 "clock loss: every well-formed frame from the loss until RUN carries board_valid = 0",
                 f"{len(formed)} well-formed, {len(span) - len(formed)} malformed, {len(flagged)} with board_valid")
    first_valid = next((t for t, frame, clock in run.frames if t > timeline.loss_start + DETECTION_PS
                        and frame is not None and clock == 0xFC0 and frame_fields(frame)["board_valid"]), None)
    checks.check(first_valid is not None and first_valid > back
                 and first_valid - timeline.loss_end < RELOCK_LIMIT_PS,
                 "clock loss: first frame with board_valid = 1 follows RUN, within 10 ms of the return",
                 f"{(first_valid - timeline.loss_end) / 1e6:.3f} us after the return" if first_valid else "none")
    # The output words must not stop in the fallback
    edges = [t for t, _, _ in run.frames if timeline.loss_start <= t <= (timeline.switch or 0)]
    gaps = [b - a for a, b in zip(edges, edges[1:])]
    expected = ((timeline.switch or 0) - timeline.loss_start) / crossing_ps
    longest = LONGEST_PERIOD_BITS * crossing_ps / 12 + 3
    checks.check(edges and max(gaps, default=0) <= longest and len(edges) >= 0.9 * expected,
                 "clock loss: forwarded clock runs on through the fallback, no period over 27 bit periods",
                 f"{len(edges)} words in {expected:.0f} crossings, longest period {max(gaps, default=0)} ps")

    # Ethernet resets: one inside FALLBACK, one inside the relock steps
    resets = [(start, next((end for end in falls(run, "rst_eth") if end > start), None))
              for start in rises(run, "rst_eth") if start > timeline.loss_start]
    in_fallback = [(s, e) for s, e in resets if timeline.fallback and timeline.switch and e
                   and timeline.fallback < s and e < timeline.switch]
    in_relock = [(s, e) for s, e in resets if timeline.switch and timeline.run and e
                 and timeline.switch < s and e < timeline.run]
    checks.check(in_fallback, "clock loss: an Ethernet reset falls inside FALLBACK",
                 ", ".join(f"{s / 1e6:.3f} to {e / 1e6:.3f} us" for s, e in in_fallback) or "none")
    steps = [" ".join(STATE_NAMES[v] for v in sorted(timeline.states_between(s, e))) for s, e in in_relock]
    checks.check(in_relock, "clock loss: an Ethernet reset falls inside the relock steps",
                 "; ".join(f"{s / 1e6:.3f} to {e / 1e6:.3f} us in {names}"
                           for (s, e), names in zip(in_relock, steps)) or "none")
    over_run = [(s, e) for s, e in resets if timeline.run and e and s < timeline.run < e]
    checks.check(over_run, "clock loss: an Ethernet reset spans the entry into RUN",
                 ", ".join(f"{s / 1e6:.3f} to {e / 1e6:.3f} us" for s, e in over_run)
                 or f"none, RUN at {(timeline.run or 0) / 1e6:.3f} us")

    # Register traffic
    exchanges, orphans = register_traffic(log)
    checks.check(not orphans, "clock loss: every register response pairs with a request of the host",
                 f"{len(orphans)} without a request")
    unpaired = [e for e in exchanges if e.answer is not None and not paired(e)]
    checks.check(not unpaired, "clock loss: every register response repeats its request's address and count",
                 ", ".join(f"sequence {e.request.sequence} at {e.answered_at / 1e6:.3f} us" for e in unpaired[:3]))
    check_registers(timeline, run, exchanges, checks)
    return timeline


def answered(exchanges, first, last, kind=None, opcode=None, status=None):
    return [e for e in exchanges if e.answer is not None and first < e.answered_at < last
            and (kind is None or region(e.request.address) == kind)
            and (opcode is None or e.request.opcode == opcode)
            and (status is None or e.answer.status == status)]


def check_registers(timeline, run, exchanges, checks):
    fallback = timeline.fallback or float("inf")
    switch = timeline.switch or float("inf")
    back = timeline.run or float("inf")

    # C5: the bridge is open in FALLBACK
    found = {(kind, opcode): len(answered(exchanges, fallback, switch, kind, opcode, Status.OK))
             for kind in ("board", "aon", "core") for opcode in (Opcode.READ, Opcode.WRITE)}
    closed = answered(exchanges, fallback + 2_000_000, switch - 2_000_000, "core", status=Status.BRIDGE_CLOSED)
    checks.check(found[("board", Opcode.READ)] and found[("board", Opcode.WRITE)] and found[("aon", Opcode.READ)]
                 and found[("core", Opcode.READ)] and found[("core", Opcode.WRITE)] and not closed,
                 "clock loss: board, always-on and core requests answered OK in FALLBACK",
                 ", ".join(f"{kind} {opcode.name.lower()} {count}" for (kind, opcode), count in found.items())
                 + f", {len(closed)} BRIDGE_CLOSED")

    # The bridge is closed from SWITCH to RUN. A copy of a request cut by an
    # Ethernet reset in the relock is refused WRONG_SESSION, unexecuted too.
    relock = answered(exchanges, switch, back, "core")
    unexecuted = REFUSALS + (Status.WRONG_SESSION, Status.TIMEOUT_UNKNOWN)
    executed = [e for e in relock if e.answer.status not in unexecuted]
    refused = {status.name: sum(e.answer.status == status for e in relock) for status in REFUSALS}
    checks.check(relock and not executed and refused["BRIDGE_CLOSED"],
                 "clock loss: core requests refused from SWITCH to RUN",
                 ", ".join(f"{name} {count}" for name, count in refused.items()) + f", {len(executed)} executed")

    # CLOCK_STATE followed through the loss
    seen, wrong = [], []
    for e in exchanges:
        if e.answer is None or e.answer.status != Status.OK or 0x100 not in e.addresses:
            continue
        state = e.answer.data[0x100 - e.request.address] & 0xF
        seen.append(state)
        if state not in timeline.states_between(e.time, e.answered_at):
            wrong.append((e.answered_at, state))
    checks.check(FALLBACK in seen and any(1 <= state <= WAIT_BC0 for state in seen) and seen[-1] == RUN and not wrong,
                 "clock loss: CLOCK_STATE read over Ethernet follows the controller",
                 f"{len(seen)} reads, states {sorted(set(seen))}, {len(wrong)} not held at the time")

    # CLOCK_COUNTS, LOSS_TIME and LAST_RELOCK
    counts, bad = [], []
    for e in exchanges:
        if e.answer is None or e.answer.status != Status.OK or 0x101 not in e.addresses:
            continue
        word = e.answer.data[0x101 - e.request.address]
        runs = {timeline.entries_into(RUN, e.time), timeline.entries_into(RUN, e.answered_at)}
        losses = {timeline.losses(e.time), timeline.losses(e.answered_at)}
        counts.append((e.time, word & 0xFF, word >> 8 & 0xFF))
        if word & 0xFF not in runs or word >> 8 & 0xFF not in losses:
            bad.append((e.answered_at, word & 0xFFFF))
    before = [c for c in counts if c[0] < timeline.loss_start]
    after = [c for c in counts if c[0] > back]
    checks.check(before and after and not bad and after[-1][2] == before[-1][2] + 1
                 and after[-1][1] == before[-1][1] + 1,
                 "clock loss: CLOCK_COUNTS shows one loss and one more entry into RUN",
                 f"before {before[-1][1:] if before else None}, after {after[-1][1:] if after else None}, "
                 f"{len(bad)} reads unlike the controller")
    stay = (switch - fallback) / OSC_PS
    relock_cycles = (back - switch) / OSC_PS
    times = [(e.answer.data[0x104 - e.request.address], e.answer.data[0x105 - e.request.address])
             for e in exchanges if e.answer is not None and e.answer.status == Status.OK and e.time > back
             and 0x104 in e.addresses and 0x105 in e.addresses]
    checks.check(times and all(abs(last - relock_cycles) <= 3 and abs(loss - stay) <= 3 for last, loss in times),
                 "clock loss: LAST_RELOCK and LOSS_TIME equal the controller's times within 3 cycles",
                 f"read {times[-1] if times else None}, controller {relock_cycles:.1f} and {stay:.1f} cycles")

    # R1: a table write caught by the switch back
    core_resets = [t for t in rises(run, "rst_core") if t > timeline.loss_start]
    caught = [e for e in exchanges if e.answer is not None and e.request.opcode == Opcode.WRITE
              and e.request.address in TABLES and e.answer.status == Status.TIMEOUT_UNKNOWN
              and e.time < switch and any(e.time < t < e.answered_at for t in core_resets)]
    checks.check(caught, "clock loss: table write sent before SWITCH answered TIMEOUT_UNKNOWN across the core reset",
                 ", ".join(f"sent {e.time / 1e6:.3f} us, answered {e.answered_at / 1e6:.3f} us" for e in caught)
                 or "none")
    states = [(t, int(value)) for t, value in levels(run, "bridge_state") if value.isdigit()]
    blocked = [t for t, value in states if value == 5 and t > timeline.loss_start]
    stuck = [t for t in blocked if next((value for u, value in states if u > t), None) != 0]
    early = [e for e in exchanges if e.answer is not None and e.answer.status == Status.OK
             and region(e.request.address) == "core" and any(t < e.answered_at and all(
                 not (t < u <= e.answered_at and value == 0) for u, value in states) for t in blocked)]
    checks.check(caught and not stuck and not early,
                 "clock loss: bridge leaves the timed-out transfer for IDLE before the next core transfer",
                 f"BLOCKED entered {len(blocked)} times, {len(stuck)} left other than to IDLE, "
                 f"{len(early)} core answers while blocked")
    check_read_back(exchanges, caught, back, checks)


def check_read_back(exchanges, caught, back, checks):
    """Every word of a caught write reads back old or new after RUN; every
    word written OK reads back as written."""
    written = {}
    verdicts = {"old": 0, "new": 0, "neither": 0, "unread": 0}
    problems = []
    for e in sorted([e for e in exchanges if e.answer is not None], key=lambda e: e.answered_at):
        request = e.request
        if region(request.address) != "core" or request.address not in TABLES:
            continue
        if request.opcode == Opcode.WRITE and e.answer.status == Status.OK:
            for address, word in zip(e.addresses, request.data):
                written[address] = {word & 0x3FFFF}
        elif request.opcode == Opcode.WRITE and e.answer.status == Status.TIMEOUT_UNKNOWN:
            for address, word in zip(e.addresses, request.data):
                written[address] = written.get(address, {0}) | {word & 0x3FFFF | 1 << 40}
        elif request.opcode == Opcode.READ and e.answer.status == Status.OK:
            for address, word in zip(e.addresses, e.answer.data):
                allowed = written.get(address)
                if allowed is None:
                    continue
                values = {value & 0x3FFFF for value in allowed}
                if word & 0x3FFFF not in values:
                    problems.append(f"{address:#x} read {word:#x} at {e.answered_at / 1e6:.3f} us")
                if len(allowed) > 1 and e.answered_at > back:
                    new = {value & 0x3FFFF for value in allowed if value >> 40}
                    kind = "neither" if word & 0x3FFFF not in values else "new" if word & 0x3FFFF in new else "old"
                    verdicts[kind] += 1
                written[address] = {word & 0x3FFFF}
    pending = sum(len(values) > 1 for values in written.values())
    verdicts["unread"] = pending
    checks.check(caught and not problems and not pending and verdicts["old"] + verdicts["new"] > 0,
                 "clock loss: table words read back after RUN, the caught write's words old or new",
                 ", ".join(f"{key} {value}" for key, value in verdicts.items())
                 + (f"; {problems[0]}" if problems else ""))


# ============================================================================
# Corrupted logs
# ============================================================================
def load_corruptions(directory):
    cases = []
    for line in (Path(directory) / "clockloss_corruptions.txt").read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        action, target = line.split("|")
        fields = action.split()
        cases.append((fields[0], fields[1:], target.strip()))
    return cases


def rewrite_response(line, edit):
    """Board frame line of the pin log with its register response edited and
    the FCS made good again."""
    fields = line.split()
    raw = bytes.fromhex(fields[5])
    body = bytearray(raw[8:-4])
    payload = edit(bytearray(body[42:]))
    body[42:] = payload
    data = eth.wire(bytes(body), pad=False)
    fields[4], fields[5] = str(len(data)), data.hex()
    return " ".join(fields)


def corrupt(lines, operator, arguments, loss_start):
    """Apply one operator to the lines of the pin log; False if it found
    nothing to edit."""
    def events(name, value=None):
        return [i for i, line in enumerate(lines) if line.startswith("E ") and line.split()[2] == name
                and (value is None or line.split()[3] == value) and int(line.split()[1]) > loss_start]

    def words():
        return [i for i, line in enumerate(lines) if line.startswith("F ") and int(line.split()[1]) > loss_start]

    def responses(test):
        found = []
        for i, line in enumerate(lines):
            if not line.startswith("HR ") or int(line.split()[1]) < loss_start:
                continue
            frame = eth.parse(bytes.fromhex(line.split()[5]))
            if frame.kind == "udp" and frame.fields.get("source_port") == eth.REGISTER_PORT:
                try:
                    response = decode_response(frame.fields["payload"])
                except ValueError:
                    continue
                if test(response):
                    found.append(i)
        return found

    if operator == "valid_frame":
        # board_valid and the parity bit of the Nth frame after the loss
        frames = [i for i in words() if lines[i].split()[3] == "fc0"]
        index = frames[int(arguments[0])]
        t, frame, clock = lines[index].split()[1:]
        value = int(frame, 16)
        lines[index] = f"F {t} {value ^ 1 << 56 ^ 1:018x} {clock}"
        return True
    if operator == "clock_gap":
        frames = words()
        first = int(arguments[0])
        for i in frames[first:first + int(arguments[1])]:
            lines[i] = ""
        return True
    if operator == "edge_shift":
        # The Nth rising edge of the forwarded clock after the loss and its
        # fall moved later by a time in ps
        rises = [i for i, line in enumerate(lines) if line.startswith("C ") and line.split()[2] == "1"
                 and int(line.split()[1]) > loss_start]
        index = rises[int(arguments[0])]
        fall = next(i for i in range(index + 1, len(lines)) if lines[i].startswith("C "))
        for i in (index, fall):
            t, level = lines[i].split()[1:]
            lines[i] = f"C {int(t) + int(arguments[1])} {level}"
        return True
    if operator == "pulse_cut":
        # The Nth falling edge of the forwarded clock after the loss moved
        # earlier by a time in ps
        falls = [i for i, line in enumerate(lines) if line.startswith("C ") and line.split()[2] == "0"
                 and int(line.split()[1]) > loss_start]
        index = falls[int(arguments[0])]
        t, level = lines[index].split()[1:]
        lines[index] = f"C {int(t) - int(arguments[1])} {level}"
        return True
    if operator == "clock_word":
        # The forwarded clock bits of the Nth output word after the loss
        frames = words()
        index = frames[int(arguments[0])]
        t, frame, _ = lines[index].split()[1:]
        lines[index] = f"F {t} {frame} {arguments[1]}"
        return True
    if operator == "extra_state":
        # A state entered at the start of the Ethernet reset inside FALLBACK
        found = events("rst_eth", "1")
        if not found:
            return False
        t = int(lines[found[0]].split()[1])
        lines.insert(found[0] + 1, f"E {t + 1000} state {arguments[0]}")
        lines.insert(found[0] + 2, f"E {t + 2000} state 9")
        return True
    if operator == "select_move":
        found = events("rst_eth", "1")
        if not found:
            return False
        t = int(lines[found[0]].split()[1])
        lines.insert(found[0] + 1, f"E {t + 1000} select_local {arguments[0]}")
        return True
    if operator == "reset_early":
        # The last edges of the Ethernet reset moved earlier by a time in us
        found = events("rst_eth")
        count = int(arguments[0])
        if len(found) < count:
            return False
        for i in found[-count:]:
            fields = lines[i].split()
            lines[i] = f"E {int(fields[1]) - int(float(arguments[1]) * 1e6)} rst_eth {fields[3]}"
        return True
    if operator == "status":
        old, new = int(arguments[0], 0), int(arguments[1], 0)
        found = responses(lambda response: response.status == old)
        if not found:
            return False

        def edit(payload):
            payload[7] = new
            return payload
        lines[found[0]] = rewrite_response(lines[found[0]], edit)
        return True
    if operator == "word":
        # The word at an address in the last OK read that covers it, XORed
        # with a mask
        address, mask = int(arguments[0], 0), int(arguments[1], 0)
        found = responses(lambda response: response.opcode == Opcode.READ and response.status == Status.OK
                          and response.address <= address < response.address + len(response.data))
        if not found:
            return False
        line = lines[found[-1]]
        response = decode_response(eth.parse(bytes.fromhex(line.split()[5])).fields["payload"])
        offset = 13 + 4 * (address - response.address)

        def edit(payload):
            word = int.from_bytes(payload[offset:offset + 4], "big") ^ mask
            payload[offset:offset + 4] = word.to_bytes(4, "big")
            return payload
        lines[found[-1]] = rewrite_response(line, edit)
        return True
    raise SystemExit(f"clockloss_check: unknown operator {operator}")

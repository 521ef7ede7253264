# ============================================================================
# eth_checks.py  Checks of the Ethernet traffic at the pins
# ============================================================================

import copy
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import ethernet as eth                                          # noqa: E402
from address_check import AddressTimeline                       # noqa: E402
from board_reference import COUNTERS, REFUSED_BY_UNIT, BoardReference, region  # noqa: E402
from proto.board import BridgeState, Control                    # noqa: E402
from proto.datagram import Opcode, Status, decode_request, decode_response  # noqa: E402

# A request or frame whose end at the pins lies this close to a reset edge may
# meet the domain either in reset or out of it.
EDGE_MARGIN_PS = 1_500_000
RESPONSE_WINDOW_PS = 100_000_000
BRIDGE_TIMEOUT_PS = 65_536 * 8000

# A board register read executes this long before its answer starts at the pins
ANSWER_DELAY_PS = 500_000
EDGE_ANSWER_PS = 30_000_000
CUT_MARGIN_PS = 1_000_000

# A request whose answer would leave the board after an Ethernet reset
# starts, or after the run ends, may go unanswered
LOST_BEFORE_RESET_PS = 10_000_000
LOST_BEFORE_END_PS = 20_000_000
RIGHT_LINKS = range(12, 24)

# Controller states whose CLOCK_STATE word the reference predicts in part:
# [3:0] state, [7] board_valid, [8] bridge open
CONTROLLER_RUN, CONTROLLER_FALLBACK = 8, 9

# Bridge states of the Ethernet half in the log: BLOCKED waits for a late
# acknowledge, FLUSH for the flush acknowledge, and both refuse core requests
BRIDGE_BLOCKED, BRIDGE_FLUSH = "5", "6"
DOMAIN_STATUS = 0x03
CLOCK_STATE = 0x100

# Unit refusals taken from the board's answer: RELOAD (reason 9, flash busy)
# and FLASH_COMMAND (reason 6 busy, 8 protected)
UNIT_REFUSALS = {0x004: (9,), 0x202: (6, 8)}


# ============================================================================
# Logs
# ============================================================================
class EthLog:
    """Host frames, board frames and reset edges of one run."""

    def __init__(self, pin_log, host_log, side="H"):
        self.sent = {}
        self.times = {}
        self.received = []
        self.notes = []
        self.outcomes = []
        self.resets = {}
        self.levels = {}
        self.host_done = False
        self.pin_end = False
        self.end_time = None
        for line in Path(host_log).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "HX":
                errors = () if fields[3] == "-" else tuple(int(e) for e in fields[3].split(","))
                self.sent[int(fields[1])] = (fields[2], errors, bytes.fromhex(fields[4]))
            elif fields[0] == "HN":
                self.notes.append((int(fields[1]), " ".join(fields[2:])))
            elif fields[0] == "HO":
                self.outcomes.append(fields[1:])
            elif fields[0] == "HEND":
                self.host_done = True
            elif fields[0] in ("U", "H", "M", "HE"):
                continue
            else:
                raise SystemExit(f"{host_log}: unparsed line {line!r}")
        for line in Path(pin_log).read_text().splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == side + "S":
                self.times[int(fields[3])] = (int(fields[1]), int(fields[2]))
            elif fields[0] == side + "R":
                start, end, flags, length = (int(value) for value in fields[1:5])
                raw = bytes.fromhex(fields[5]) if len(fields) > 5 else b""
                if len(raw) != length:
                    raise SystemExit(f"{pin_log}: frame of {length} bytes logged with {len(raw)}")
                self.received.append(eth.parse(raw, start, end, flags))
            elif fields[0] == "E" and fields[2].startswith("rst_"):
                self.resets.setdefault(fields[2][4:], []).append((int(fields[1]), fields[3] == "1"))
            elif fields[0] == "E" and fields[2] in ("bridge_open", "state", "bridge_state"):
                self.levels.setdefault(fields[2], []).append((int(fields[1]), fields[3]))
            elif fields[0] == "END":
                self.pin_end = True
                self.end_time = int(fields[1])

    def intervals(self, domain):
        """Reset intervals of a domain as (start, end), end None while open."""
        result, start = [], None
        for time, level in self.resets.get(domain, []):
            if level and start is None:
                start = time
            elif not level and start is not None:
                result.append((start, time))
                start = None
        if start is not None:
            result.append((start, None))
        return result

    def closed(self):
        """Intervals in which the bridge is closed, as reset intervals."""
        edges = [(time, value == "0") for time, value in self.levels.get("bridge_open", [])]
        saved = self.resets.get("closed")
        self.resets["closed"] = edges
        try:
            return self.intervals("closed")
        finally:
            if saved is None:
                del self.resets["closed"]

    def bridge_states(self, states):
        """Intervals in which the bridge's Ethernet half is in one of states."""
        edges = [(time, value in states) for time, value in self.levels.get("bridge_state", [])]
        saved = self.resets.get("bridge")
        self.resets["bridge"] = edges
        try:
            return self.intervals("bridge")
        finally:
            if saved is None:
                del self.resets["bridge"]

    def entered(self, state):
        return [time for time, value in self.levels.get("bridge_state", []) if value == state]

    def states_between(self, first, last):
        current, found = None, set()
        for time, value in self.levels.get("state", []):
            if time <= first:
                current = value
            elif time <= last:
                found.add(value)
        return ({current} if current is not None else set()) | found


def state_at(intervals, time):
    """True, False or None (too close to an edge to say)."""
    for start, end in intervals:
        edges = [start] + ([end] if end is not None else [])
        if any(abs(time - edge) < EDGE_MARGIN_PS for edge in edges):
            return None
        if start <= time and (end is None or time < end):
            return True
    return False


# ============================================================================
# Reply keys
# ============================================================================
def key_of(frame):
    fields = frame.fields
    if frame.kind == "arp":
        return ("arp",)
    if frame.kind == "icmp":
        return ("echo", fields.get("identifier"), fields.get("sequence"))
    if frame.kind == "udp" and fields.get("source_port") == eth.REGISTER_PORT:
        try:
            response = decode_response(fields["payload"])
        except ValueError:
            return ("bad_response",)
        if response.opcode == Opcode.HELLO:
            return ("hello", response.sequence)
        return ("register", response.session, response.sequence, response.opcode)
    return ("other", frame.kind)


def compare_register(got, want, masks, ranges=None, choices=None):
    problems = []
    ranges = ranges or {}
    choices = choices or {}
    for name in ("session", "sequence", "opcode", "status", "address"):
        if getattr(got, name) != getattr(want, name):
            problems.append(f"{name} {getattr(got, name):#x}, expected {getattr(want, name):#x}")
    if len(got.data) != len(want.data):
        problems.append(f"{len(got.data)} data words, expected {len(want.data)}")
    else:
        for index, (value, expected) in enumerate(zip(got.data, want.data)):
            mask = masks[index] if index < len(masks) else 0xFFFF_FFFF
            if index in ranges:
                low, high = ranges[index]
                if not low <= value <= high:
                    problems.append(f"word {index} {value}, expected {low} to {high}")
            elif index in choices:
                if value & 0x3FFFF not in choices[index]:
                    problems.append(f"word {index} {value:#x}, expected one of "
                                    + " ".join(f"{choice:#x}" for choice in sorted(choices[index])))
            elif (value ^ expected) & mask:
                problems.append(f"word {index} {value:#010x}, expected {expected:#010x} under {mask:#x}")
    return problems


def in_force(addresses, got, want):
    """Expected fields with the board's own addresses taken from the frame
    where they were in force at its start, as a frame that starts while an
    address write is in flight may carry either value (address_check
    decides them in full)."""
    macs, ips = addresses.allowed(got.start)
    want = dict(want)
    for name, allowed in (("source", macs), ("sender_mac", macs), ("source_ip", ips), ("sender_ip", ips)):
        if name in want and got.fields.get(name) in allowed:
            want[name] = got.fields[name]
    return want


def compare_fields(got, want, names):
    return [f"{name} {got.get(name)!r}, expected {want.get(name)!r}" for name in names
            if got.get(name) != want.get(name)]


# ============================================================================
# Checks
# ============================================================================
def check_ethernet(log, checks, ncurv=32, truncation=None, label="ethernet", expectations=None, readout=False):
    """Every Ethernet check of one run. truncation(t_from, t_to) gives the
    expected truncation counters between two times. With readout set, the
    readout datagrams are left to readout_check."""
    checks.check(log.host_done and any(text == "script done" for _, text in log.notes),
                 f"{label}: host script ran to its end",
                 next((text for _, text in reversed(log.notes)), "no note"))
    missing = sorted(set(log.sent) ^ set(log.times))
    checks.check(log.sent and not missing, f"{label}: every host frame was sent at the pins",
                 f"{len(log.sent)} frames, unmatched {missing[:5]}")

    # Frames from the board at the pins. A frame on the wire when an Ethernet
    # reset starts is cut, and only counted.
    eth_starts = [start for start, _ in log.intervals("eth") if start > 0]
    cut = [frame for frame in log.received
           if any(frame.start <= start <= frame.end + CUT_MARGIN_PS for start in eth_starts)]
    if cut:
        checks.note(f"  {len(cut)} board frames cut by an Ethernet reset: "
                    + ", ".join(f"{frame.start / 1e6:.3f} us" for frame in cut))
    faults = [(frame.start, fault) for frame in log.received if frame not in cut for fault in frame.faults]
    for time, fault in faults[:5]:
        checks.note(f"  frame at {time / 1e6:.3f} us: {fault}")
    checks.check(log.received and not faults,
                 f"{label}: every board frame has preamble, SFD, FCS, legal length and clean pins",
                 f"{len(log.received)} frames, {len(faults)} faults")
    gaps = [(b.start - a.end, b.start) for a, b in zip(log.received, log.received[1:])]
    short = [(gap, time) for gap, time in gaps if gap < eth.MIN_GAP_PS]
    checks.check(log.received and not short, f"{label}: interframe gap of at least 96 bit times",
                 f"shortest {min(gaps)[0] if gaps else None} ps, {len(short)} short")

    # Expected answers, in the order the host frames reached the board
    reference = BoardReference(ncurv)
    reference.engine.registers.fixed.update(expectations or {})
    addresses = AddressTimeline(log)
    resets = {domain: log.intervals(domain) for domain in ("core", "sram", "eth", "rx", "right")}
    closed = log.closed()
    busy_bridge = log.bridge_states((BRIDGE_BLOCKED, BRIDGE_FLUSH))
    blocked_bridge = log.bridge_states((BRIDGE_BLOCKED,))
    blocked_entries = log.entered(BRIDGE_BLOCKED)
    core_starts = [start for start, _ in resets["core"] if start > 0]
    eth_resets = [start for start, _ in resets["eth"] if start > 0]
    events = sorted([(log.times[index][1], "frame", index) for index in log.sent if index in log.times]
                    + [(time, "eth_reset", None) for time in eth_resets])
    received = [(frame, key_of(frame)) for frame in log.received if not frame.faults]
    used = [False] * len(received)
    problems, answered, kinds = [], 0, {}
    lost_late = []
    truncation_checked = []
    clear_time = None

    # An answer belongs to a request only within RESPONSE_WINDOW_PS, so that
    # one sequence number used in two stretches of a session is not mixed
    # up, and a frame near a reset edge counts as answered only within
    # EDGE_ANSWER_PS
    # A request that waits for the bridge timeout is answered up to the
    # timeout after it
    def window_of(after):
        if any(after < entry < after + RESPONSE_WINDOW_PS + BRIDGE_TIMEOUT_PS for entry in blocked_entries):
            return RESPONSE_WINDOW_PS + BRIDGE_TIMEOUT_PS
        return RESPONSE_WINDOW_PS

    def take(key, after, accept=None):
        window = window_of(after)
        for position, (frame, found) in enumerate(received):
            if not used[position] and found == key and after < frame.start < after + window \
                    and (accept is None or accept(frame)):
                used[position] = True
                return frame
        return None

    # A core transfer still waiting for its acknowledge when an Ethernet
    # reset starts loses its answer
    def outstanding_at_reset(after):
        states = log.levels.get("bridge_state", [])
        for start in eth_resets:
            if not after < start < after + BRIDGE_TIMEOUT_PS:
                continue
            between = [value for moment, value in states if after < moment < start]
            if between and between[-1] != "0":
                return True
        return False

    def peek(key, after, window=None):
        window = window or window_of(after)
        for position, (frame, found) in enumerate(received):
            if not used[position] and found == key and after < frame.start < after + window:
                return frame
        return None

    for time, event, index in events:
        if event == "eth_reset":
            reference.engine.ethernet_reset()
            continue
        label_text, errors, raw = log.sent[index]
        receive_reset = state_at(resets["rx"] + resets["eth"], time)
        kind, frame = reference.classify(raw, errors)
        if receive_reset is True:
            continue
        if receive_reset is None:
            # Near a receive or Ethernet reset edge the frame may be lost
            request_key = None
            if kind == "register":
                request, _ = decode_request(frame.fields["payload"])
                if request is not None:
                    request_key = ("hello", request.sequence) if request.opcode == Opcode.HELLO else \
                        ("register", reference.engine.session, request.sequence, request.opcode)
            if request_key is None or peek(request_key, time, EDGE_ANSWER_PS) is None:
                continue

        in_reset = False
        caught = False
        clock_state = None
        if kind == "register":
            request, _ = decode_request(frame.fields["payload"])
            if request is not None and request.opcode != Opcode.HELLO:
                request_key = ("register", reference.engine.session, request.sequence, request.opcode)
                domain = {"core": "core", "spy": "sram"}.get(region(request.address))
                link = (request.address - 0x0001_0100) // 4 if 0x0001_0100 <= request.address < 0x0001_0168 else None
                if domain is not None:
                    in_reset = state_at(resets[domain], time)
                if in_reset is None:
                    look = peek(("register", reference.engine.session, request.sequence, request.opcode), time)
                    in_reset = look is not None and decode_response(look.fields["payload"]).status \
                        == Status.DOMAIN_IN_RESET
                # The clock-loss controller closes the bridge; near an edge of
                # its level the board's answer decides
                if domain == "core" and not in_reset:
                    shut = state_at(closed, time)
                    if shut is None:
                        look = peek(request_key, time)
                        shut = look is not None and decode_response(look.fields["payload"]).status \
                            == Status.BRIDGE_CLOSED
                    reference.engine.control = Control.CLOSING if shut else Control.RUNNING
                    # A transfer in flight when the core reset starts ends
                    # TIMEOUT_UNKNOWN, and its words may or may not be written.
                    # So does a transfer whose acknowledge comes after the
                    # bridge timeout, which leaves the bridge BLOCKED.
                    look = peek(request_key, time)
                    if not shut and look is not None \
                            and decode_response(look.fields["payload"]).status == Status.TIMEOUT_UNKNOWN \
                            and any(time < start < look.start for start in core_starts + blocked_entries):
                        caught = True
                    # A bridge waiting for a late or a flush acknowledge
                    # refuses core requests with BRIDGE_BUSY
                    if not shut and not caught:
                        busy = state_at(busy_bridge, time)
                        if busy is None:
                            busy = look is not None and decode_response(look.fields["payload"]).status \
                                == Status.BRIDGE_BUSY
                        if busy:
                            reference.engine.bridge_state = BridgeState.BLOCKED
                # CLOCK_STATE outside RUN: the state the controller held
                # between the request and its answer
                if request.opcode == Opcode.READ and request.address <= CLOCK_STATE < request.address + request.count \
                        and "state" in log.levels:
                    look = peek(request_key, time)
                    held = log.states_between(time, look.start if look is not None else time)
                    state = None
                    if look is not None:
                        answer = decode_response(look.fields["payload"])
                        if answer.status == Status.OK and len(answer.data) > CLOCK_STATE - request.address:
                            state = str(answer.data[CLOCK_STATE - request.address] & 0xF)
                    if state not in held:
                        state = min(held) if held else None
                    if state is not None and int(state) != CONTROLLER_RUN:
                        value = int(state) | (int(state) in (CONTROLLER_RUN, CONTROLLER_FALLBACK)) << 8
                        clock_state = (reference.engine.registers.fixed.get(CLOCK_STATE),)
                        reference.engine.registers.fixed[CLOCK_STATE] = (value, 0x18F)
                if link in RIGHT_LINKS and not in_reset:
                    right = state_at(resets["right"], time)
                    if right is None:
                        look = peek(("register", reference.engine.session, request.sequence, request.opcode), time)
                        right = look is not None and decode_response(look.fields["payload"]).status \
                            == REFUSED_BY_UNIT
                    reference.engine.registers.right_in_reset = bool(right)
                if request.opcode == Opcode.READ and truncation is not None and clear_time is not None \
                        and 0x0001_0080 <= request.address <= 0x0001_00B7:
                    reference.engine.registers.truncation = truncation(clear_time, time)
                    truncation_checked.append(request.address)
                if request.opcode == Opcode.WRITE and request.address <= 0x0001_0099 < request.address + request.count \
                        and request.data and request.data[0x0001_0099 - request.address] & 1:
                    clear_time = time
                # Busy and protection refusals of the flash unit depend on
                # the flash's own timing; the reference takes them from the
                # board's answer, and flash_check decides each of them
                if request.opcode == Opcode.WRITE and request.count == 1 and request.address in UNIT_REFUSALS:
                    look = peek(("register", reference.engine.session, request.sequence, request.opcode), time)
                    if look is not None:
                        answer = decode_response(look.fields["payload"])
                        reason = answer.data[0] >> 16 & 0xFF if answer.data else None
                        if answer.status == REFUSED_BY_UNIT and reason in UNIT_REFUSALS[request.address]:
                            reference.engine.registers.unit_refusal = (request.address, reason)

        registers = reference.engine.registers
        uncertain = dict(registers.uncertain)
        # DOMAIN_STATUS[4] is set while the bridge waits for a late
        # acknowledge. A read can wait in the engine behind the timed-out
        # transfer, so it is placed at its answer, and near an edge of
        # BLOCKED the bit is not checked.
        status_word = None
        if kind == "register" and DOMAIN_STATUS not in registers.fixed:
            request, _ = decode_request(frame.fields["payload"])
            if request is not None and request.opcode == Opcode.READ \
                    and request.address <= DOMAIN_STATUS < request.address + request.count:
                look = peek(("register", reference.engine.session, request.sequence, request.opcode), time)
                waiting = state_at(blocked_bridge, look.start - ANSWER_DELAY_PS if look is not None else time)
                status_word = (0x18, 0x3F) if waiting else (0x08, 0x2F if waiting is None else 0x3F)
                registers.fixed[DOMAIN_STATUS] = status_word
        kind, reply, masks = reference.answer(raw, errors, in_reset, caught)
        registers.right_in_reset = False
        registers.unit_refusal = None
        reference.engine.control = Control.RUNNING
        if reference.engine.bridge_state == BridgeState.BLOCKED:
            reference.engine.bridge_state = BridgeState.IDLE
        if status_word is not None:
            registers.fixed.pop(DOMAIN_STATUS, None)
        if clock_state is not None and clock_state[0] is None:
            registers.fixed.pop(CLOCK_STATE)
        elif clock_state is not None:
            registers.fixed[CLOCK_STATE] = clock_state[0]
        kinds[kind] = kinds.get(kind, 0) + 1
        if reply is None:
            continue
        answered += 1
        if kind == "arp":
            got = take(("arp",), time)
            if got is None:
                problems.append(f"ARP request at {time / 1e6:.3f} us unanswered")
                continue
            eth_frame = eth.Frame(b"", body=reply)
            eth.decode(eth_frame)
            bad = compare_fields(got.fields, in_force(addresses, got, eth_frame.fields),
                                 ("destination", "source", "ethertype", "operation", "sender_mac", "sender_ip",
                                  "target_mac", "target_ip", "arp_format"))
            problems += [f"ARP reply at {got.start / 1e6:.3f} us: {b}" for b in bad]
        elif kind == "echo":
            fields = frame.fields
            got = take(("echo", fields["identifier"], fields["sequence"]), time)
            if got is None:
                problems.append(f"echo request {fields['sequence']} at {time / 1e6:.3f} us unanswered")
                continue
            eth_frame = eth.Frame(b"", body=reply)
            eth.decode(eth_frame)
            bad = compare_fields(got.fields, in_force(addresses, got, eth_frame.fields),
                                 ("destination", "source", "ethertype", "source_ip", "destination_ip", "icmp_type",
                                  "icmp_code", "identifier", "sequence", "echo_data", "ip_checksum_ok",
                                  "icmp_checksum_ok"))
            problems += [f"echo reply at {got.start / 1e6:.3f} us: {b}" for b in bad]
        else:
            response = reply
            if response.opcode == Opcode.HELLO:
                key = ("hello", response.sequence)
            else:
                key = ("register", response.session, response.sequence, response.opcode)
            got = take(key, time)
            if got is None and (any(time < start < time + LOST_BEFORE_RESET_PS for start in eth_resets)
                                or outstanding_at_reset(time)
                                or (log.end_time is not None and log.end_time - time < LOST_BEFORE_END_PS)):
                lost_late.append(time)
                continue
            if got is None:
                problems.append(f"no response to {Opcode(response.opcode).name} sequence {response.sequence} "
                                f"at {response.address:#x} sent at {time / 1e6:.3f} us, expected status "
                                f"{response.status:#04x}")
                continue
            # A counter may or may not count the frames that reach the board
            # while the read waits for execution
            ranges = {}
            if response.opcode == Opcode.READ and response.status == Status.OK \
                    and response.address <= 0x2F and response.address + len(response.data) > 0x20:
                later = [reference.classify(log.sent[other][2], log.sent[other][1])[0]
                         for other_time, other_event, other in events
                         if other_event == "frame" and time < other_time < got.start]
                for position, value in enumerate(response.data):
                    address = response.address + position
                    if 0x20 <= address <= 0x2F and masks and masks[position]:
                        key = COUNTERS[address - 0x20]
                        extra = sum(kind_later == key or (key == "register" and kind_later == "register_dropped")
                                    for kind_later in later)
                        ranges[position] = (value, value + extra)
            # Table words of a write of unknown outcome read back old or new,
            # and the read settles them
            choices = {}
            if response.opcode == Opcode.READ and response.status == Status.OK:
                for position in range(len(response.data)):
                    address = response.address + position
                    if address in uncertain:
                        choices[position] = uncertain[address]
                got_data = decode_response(got.fields["payload"]).data
                for position, allowed in choices.items():
                    if position < len(got_data) and got_data[position] & 0x3FFFF in allowed:
                        registers.tables[response.address + position] = got_data[position] & 0x3FFFF
                        registers.uncertain.pop(response.address + position, None)
            fields = got.fields
            want = {"destination": frame.fields["source"], "source": reference.mac, "source_ip": reference.ip,
                    "destination_ip": frame.fields["source_ip"], "destination_port": frame.fields["source_port"],
                    "udp_checksum": 0, "ip_checksum_ok": True}
            bad = compare_fields(fields, in_force(addresses, got, want),
                                 ("destination", "source", "source_ip", "destination_ip", "destination_port",
                                  "udp_checksum", "ip_checksum_ok"))
            bad += compare_register(decode_response(fields["payload"]), response, masks, ranges, choices)
            problems += [f"response {response.sequence} at {got.start / 1e6:.3f} us: {b}" for b in bad]

    if lost_late:
        checks.note(f"  {len(lost_late)} answers lost to an Ethernet reset or the end of the run, requests at "
                    + ", ".join(f"{time / 1e6:.3f} us" for time in lost_late))
    readout_frames = [frame for (frame, key), flag in zip(received, used)
                      if not flag and frame.kind == "udp" and frame.fields.get("source_port") == eth.READOUT_PORT]
    unexpected = [frame for (frame, key), flag in zip(received, used)
                  if not flag and not (readout and frame in readout_frames)]
    if readout:
        checks.note(f"  {len(readout_frames)} readout datagrams left to the readout checks")
    for problem in problems[:8]:
        checks.note("  " + problem)
    for frame in unexpected[:5]:
        checks.note(f"  unexpected frame at {frame.start / 1e6:.3f} us: {key_of(frame)}")
    checks.check(answered and not problems, f"{label}: every answer equals the reference's",
                 f"{answered} answers expected, {len(problems)} wrong or missing; "
                 + ", ".join(f"{key} {value}" for key, value in sorted(kinds.items())))
    checks.check(log.received and not unexpected, f"{label}: no frame the reference does not send",
                 f"{len(unexpected)} unexpected")
    # A request in flight across an Ethernet reset may end unknown
    def cut_by_reset(entry):
        if len(entry) < 7 or entry[5] == "None" or entry[6] == "None":
            return False
        return any(int(entry[5]) <= start <= int(entry[6]) for start in eth_resets)

    # and a transfer caught by a core reset or the bridge timeout ends
    # TIMEOUT_UNKNOWN
    def cut_by_core_reset(entry):
        if len(entry) < 7 or entry[3] != "unknown" or entry[5] == "None" or entry[6] == "None":
            return False
        return any(int(entry[5]) <= start <= int(entry[6]) for start in core_starts + blocked_entries)

    unsettled = [entry for entry in log.outcomes
                 if entry[3] != "done" and not cut_by_reset(entry) and not cut_by_core_reset(entry)]
    checks.check(log.outcomes and not unsettled, f"{label}: every host request settled as done",
                 f"{len(log.outcomes)} requests, {len(unsettled)} otherwise: "
                 + " ".join("/".join(entry) for entry in unsettled[:4]))
    if truncation is not None:
        checks.check(truncation_checked, f"{label}: truncation counters read over Ethernet and compared",
                     f"{len(truncation_checked)} reads")
    return reference

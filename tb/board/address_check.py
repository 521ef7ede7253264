# ============================================================================
# address_check.py  Board addresses of every frame across address writes
# ============================================================================
"""Source addresses of the board's frames while the host writes MAC_HIGH,
MAC_LOW and IP_ADDRESS (interface, section 3.2; Ethernet MAC, section 5).

A write takes effect between the end of its request at the pins and the
start of its answer, which already carries the new address. Every frame
must carry one snapshot of the three registers that may have been in force
at its start, never one older than the frame before it, and every IPv4
header must have a correct checksum. plan() gives the writes of the
host's unit operation "address".
"""

import struct
import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import ethernet as eth                                          # noqa: E402
from board_probes import answer_to, register_exchanges          # noqa: E402
from proto.datagram import Opcode, Status, decode_response      # noqa: E402

REPOSITORY = Path(__file__).resolve().parents[2]

MAC_HIGH, MAC_LOW, IP_ADDRESS = 0x08, 0x09, 0x0A
NAMES = {MAC_HIGH: "MAC_HIGH", MAC_LOW: "MAC_LOW", IP_ADDRESS: "IP_ADDRESS"}
DEFAULT_MAC = 0x024C_3100_0001
DEFAULT_IP = 0xC0A8_010A
ANSWER_WINDOW_PS = 100_000_000

# ============================================================================
# Plan of the host
# ============================================================================
# IP_ADDRESS alternates between 192.168.1.10 and 192.168.1.66, and every
# second change goes to 10.77.129.203 instead, which differs from both in
# every byte. The MAC values differ in every byte and stay unicast.
IP_VALUES = (0xC0A8_0142, 0xC0A8_010A, 0x0A4D_81CB, 0xC0A8_010A)
MAC_HIGH_VALUES = (0x0A66, 0x024C)
MAC_LOW_VALUES = (0x5A7E_C2B3, 0x3100_0001)

# A read of the flash page buffer ahead of a MAC write holds the engine for
# about 73 ns a word, so that the write executes about 2.7 us after its
# request, in the time in which the ARP request behind it is answered. An
# ARP request between a read and an IP_ADDRESS write holds the write in the
# receive buffer until the ARP reply has left, and the read's answer, which
# waited behind the reply, is on the wire when the write executes.
PAGE_READ = (0x300, 36)
COUNTER_READ = (0x20, 16)
IP_WRITES = 24
MAC_WRITES = 12
READ_WRITES = 6

Step = namedtuple("Step", "gap_us register value lead arp")


def sweep(count, first_us, last_us):
    """Gaps from first_us to last_us in equal steps, taken in a scattered
    order. Steps of one kind follow each other, so the time from one
    answer to the next write's execution is the gap plus a constant, and
    the gaps place the writes at every point of the readout frame on the
    wire (2.384 us) in steps of 100 to 400 ns."""
    step = (last_us - first_us) / (count - 1)
    stride = next(value for value in (7, 5, 11, 13) if count % value)
    return [round(first_us + (index * stride % count) * step, 3) for index in range(count)]


def plan():
    """Plain IP_ADDRESS writes, then MAC_LOW and MAC_HIGH writes in turn,
    each behind a page buffer read and ahead of an ARP request, then
    IP_ADDRESS writes behind a counter read and an ARP request. arp is
    "behind" or "ahead" of the write. The last values written are the
    defaults."""
    counters = {IP_ADDRESS: 0, MAC_LOW: 0, MAC_HIGH: 0}
    values = {IP_ADDRESS: IP_VALUES, MAC_LOW: MAC_LOW_VALUES, MAC_HIGH: MAC_HIGH_VALUES}

    def step(gap, register, lead=None, arp=None):
        value = values[register][counters[register] % len(values[register])]
        counters[register] += 1
        return Step(gap, register, value, lead, arp)

    steps = [step(gap, IP_ADDRESS) for gap in sweep(IP_WRITES, 0.2, 2.5)]
    steps += [step(gap, (MAC_LOW, MAC_HIGH)[index % 2], PAGE_READ, "behind")
              for index, gap in enumerate(sweep(MAC_WRITES, 0.2, 2.4))]
    steps += [step(gap, IP_ADDRESS, COUNTER_READ, "ahead") for gap in sweep(READ_WRITES, 0.2, 2.2)]
    return steps


def applied(register, value, mac, ip):
    """(mac, ip) after one register write, as 48-bit and 32-bit numbers."""
    if register == MAC_HIGH:
        mac = (value & 0xFFFF) << 32 | mac & 0xFFFF_FFFF
    elif register == MAC_LOW:
        mac = mac & 0xFFFF_0000_0000 | value
    elif register == IP_ADDRESS:
        ip = value
    return mac, ip


# ============================================================================
# Address timeline of a run
# ============================================================================
class AddressTimeline:
    """Register snapshots (mac, ip) in the order the writes executed, and
    for each write the end of its request and the start of its answer at
    the pins, between which it took effect, and its last snapshot."""

    def __init__(self, log):
        requests, responses = register_exchanges(log)
        sends = {}
        for end, request, _ in requests:
            if request.opcode == Opcode.WRITE and any(request.address <= register < request.address + request.count
                                                      for register in NAMES):
                key = (request.session, request.sequence, request.address, request.data)
                sends.setdefault(key, []).append((end, request))
        self.states = [(DEFAULT_MAC, DEFAULT_IP)]
        self.writes = []
        self.unanswered = []

        # A write sent more than once executes once, after its first copy
        # reached the board and before its first OK answer
        done = []
        for copies in sends.values():
            answers = [answer_to(request, end, responses, ANSWER_WINDOW_PS) for end, request in copies]
            first = next((answer for answer in answers if answer and answer[1].status == Status.OK), None)
            if first is not None:
                done.append((copies[0][0], first[0], copies[0][1]))
            elif not any(answers):
                self.unanswered.append(copies[0])
        for end, answer, request in sorted(done, key=lambda write: write[0]):
            mac, ip = self.states[-1]
            for offset, word in enumerate(request.data):
                mac, ip = applied(request.address + offset, word, mac, ip)
                self.states.append((mac, ip))
            self.writes.append((end, answer, request, len(self.states) - 1))
        self.macs = {mac for mac, _ in self.states}
        self.ips = {ip for _, ip in self.states}

    def span(self, time_ps):
        """Indices (lowest, highest) of the snapshots that may be in force
        at a time: from the last write answered before it to the last
        write whose request had reached the board."""
        lowest = highest = 0
        for end, answer, _, last in self.writes:
            if answer <= time_ps:
                lowest = max(lowest, last)
            if end <= time_ps:
                highest = max(highest, last)
        return lowest, max(lowest, highest)

    def allowed(self, time_ps):
        """MAC and IPv4 addresses, as bytes, that a frame starting at a time
        may carry."""
        lowest, highest = self.span(time_ps)
        states = self.states[lowest:highest + 1]
        return ({mac.to_bytes(6, "big") for mac, _ in states}, {ip.to_bytes(4, "big") for _, ip in states})


def frame_addresses(frame):
    """(mac, ip) fields of a board frame: Ethernet source, and the IPv4
    source or ARP sender address, or None where the frame has none."""
    fields = frame.fields
    mac = int.from_bytes(fields["source"], "big") if "source" in fields else None
    ip = None
    if frame.kind == "arp":
        ip = int.from_bytes(fields["sender_ip"], "big")
    elif "source_ip" in fields:
        ip = int.from_bytes(fields["source_ip"], "big")
    return mac, ip


def frame_kind(frame):
    fields = frame.fields
    if frame.kind == "arp":
        return "ARP reply"
    if frame.kind == "udp" and fields.get("source_port") == eth.READOUT_PORT:
        return "readout datagram"
    if frame.kind == "udp" and fields.get("source_port") == eth.REGISTER_PORT:
        return "register response"
    if frame.kind == "icmp":
        return "echo reply"
    return "other"


# ============================================================================
# Checks
# ============================================================================
def decided_at(lines):
    """Times of the engine's decide probe by sequence number."""
    decided = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 5 and fields[0] == "E" and fields[2] == "decide":
            decided.setdefault(int(fields[3]), []).append(int(fields[1]))
    return decided


def check_addresses(log, lines, checks, label="address"):
    timeline = AddressTimeline(log)
    frames = [frame for frame in log.received if not frame.faults and frame.body]
    frames.sort(key=lambda frame: frame.start)

    # IPv4 header checksum of every frame (RFC 791)
    ipv4 = [frame for frame in frames if "ip_checksum_ok" in frame.fields]
    wrong = [frame for frame in ipv4 if not frame.fields["ip_checksum_ok"]]
    for frame in wrong[:4]:
        header = frame.body[14:34]
        checks.note(f"  {frame_kind(frame)} at {frame.start / 1e6:.3f} us: source "
                    f"{'.'.join(str(b) for b in header[12:16])}, checksum {header[10:12].hex()}, "
                    f"header sums to {0xFFFF ^ eth.ip_checksum(header):#06x}")
    checks.check(ipv4 and not wrong, f"{label}: every IPv4 header from the board has a correct checksum",
                  f"{len(ipv4)} IPv4 frames, {len(wrong)} wrong")

    # Whole values: every address is one that the registers held
    mixed = []
    for frame in frames:
        mac, ip = frame_addresses(frame)
        sender = frame.fields.get("sender_mac")
        if mac not in timeline.macs or (ip is not None and ip not in timeline.ips) \
                or (sender is not None and int.from_bytes(sender, "big") not in timeline.macs):
            mixed.append(frame)
    for frame in mixed[:4]:
        mac, ip = frame_addresses(frame)
        checks.note(f"  {frame_kind(frame)} at {frame.start / 1e6:.3f} us: MAC {mac:012x}"
                    + (f", IPv4 {ip:08x}" if ip is not None else "") + ", not a value of the registers")
    checks.check(frames and not mixed, f"{label}: every board frame carries whole MAC and IPv4 values the "
                 "registers held", f"{len(frames)} frames, {len(timeline.macs)} MAC and {len(timeline.ips)} "
                 f"IPv4 values, {len(mixed)} mixed")

    # ARP replies: one MAC in the Ethernet header and in the reply
    arp = [frame for frame in frames if frame.kind == "arp"]
    split = [frame for frame in arp if frame.fields["source"] != frame.fields["sender_mac"]]
    for frame in split[:4]:
        checks.note(f"  ARP reply at {frame.start / 1e6:.3f} us: Ethernet source {frame.fields['source'].hex()}, "
                    f"sender {frame.fields['sender_mac'].hex()}")
    checks.check(arp and not split, f"{label}: every ARP reply carries the Ethernet source MAC as its sender",
                 f"{len(arp)} ARP replies, {len(split)} different")

    # In force at the start: old before the request, new from the answer
    # on, and never back to an older snapshot
    excluded = {id(frame) for frame in mixed + split}
    late, previous = [], 0
    for frame in frames:
        if id(frame) in excluded:
            continue
        mac, ip = frame_addresses(frame)
        lowest, highest = timeline.span(frame.start)
        match = next((index for index in range(max(lowest, previous), highest + 1)
                      if timeline.states[index][0] == mac and (ip is None or timeline.states[index][1] == ip)),
                     None)
        if match is None:
            late.append((frame, lowest, highest))
            continue
        previous = match
    for frame, lowest, highest in late[:4]:
        mac, ip = frame_addresses(frame)
        checks.note(f"  {frame_kind(frame)} at {frame.start / 1e6:.3f} us: MAC {mac:012x}"
                    + (f", IPv4 {ip:08x}" if ip is not None else "") + ", in force "
                    + ", ".join(f"{m:012x} {i:08x}" for m, i in timeline.states[lowest:highest + 1]))
    checks.check(frames and not late, f"{label}: every board frame carries the addresses in force at its start, "
                 "the write's own answer the new ones", f"{len(frames) - len(mixed) - len(split)} frames, "
                 f"{len(late)} with addresses not in force")

    # The writes of the plan ran, each answered, and frames of every kind
    # were on the wire when writes were decided
    decided = decided_at(lines)
    registers = {register: 0 for register in NAMES}
    during = {}
    for end, answer, request, _ in timeline.writes:
        for register in NAMES:
            registers[register] += request.address <= register < request.address + request.count
        moments = [time for time in decided.get(request.sequence, []) if end < time < answer]
        if not moments:
            continue
        wire = next((frame for frame in frames if frame.start <= moments[0] <= frame.end), None)
        if wire is not None:
            kind = frame_kind(wire)
            during[kind] = during.get(kind, 0) + 1
    planned = {register: sum(step.register == register for step in plan()) for register in NAMES}
    enough = all(registers[register] >= planned[register] for register in NAMES) and not timeline.unanswered \
        and all(during.get(kind, 0) for kind in ("readout datagram", "register response", "ARP reply"))
    checks.check(enough, f"{label}: address writes answered while readout datagrams, register responses and "
                 "ARP replies leave",
                 ", ".join(f"{NAMES[r]} {registers[r]} of {planned[r]}" for r in NAMES)
                 + f", {len(timeline.unanswered)} unanswered; decided during "
                 + (", ".join(f"{kind} {count}" for kind, count in sorted(during.items())) or "no frame"))
    return timeline


def check(case, run, expected_dir, lines, checks):
    from eth_checks import EthLog
    check_addresses(EthLog(run.path, case.host_log), lines, checks)


# ============================================================================
# Corrupted logs
# ============================================================================
def load_corruptions(case_dir):
    cases = []
    for line in (Path(case_dir) / "address_corruptions.txt").read_text().splitlines():
        text = line.split("#", 1)[0].strip()
        if text:
            change, target = (part.strip() for part in text.split("|"))
            cases.append((change.split(), target))
    return cases


def board_frames(lines):
    """(line index, frame) of every good board frame in a run log."""
    found = []
    for index, line in enumerate(lines):
        fields = line.split()
        if fields and fields[0] == "HR" and len(fields) > 5:
            frame = eth.parse(bytes.fromhex(fields[5]), int(fields[1]), int(fields[2]), int(fields[3]))
            if not frame.faults and frame.body:
                found.append((index, frame))
    return found


def rewrite(lines, index, body):
    """Replace the frame of one HR line by a body with a new FCS."""
    fields = lines[index].split()
    raw = eth.PREAMBLE + body + eth.fcs(body)
    lines[index] = " ".join(fields[:4] + [str(len(raw)), raw.hex()])


def with_ip(body, ip, checksum=True):
    """An IPv4 frame body with another source address, and its header
    checksum made correct again unless checksum is False."""
    header = bytearray(body[14:34])
    header[12:16] = ip
    if checksum:
        header[10:12] = b"\0\0"
        header[10:12] = struct.pack(">H", eth.ip_checksum(bytes(header)))
    return body[:14] + bytes(header) + body[34:]


def answers_to(frames, register):
    """Start times of the board's OK answers to writes of one register."""
    found = []
    for _, frame in frames:
        if frame_kind(frame) != "register response":
            continue
        try:
            response = decode_response(frame.fields["payload"])
        except ValueError:
            continue
        if response.opcode == Opcode.WRITE and response.status == Status.OK and response.address == register:
            found.append(frame.start)
    return found


def corrupt(lines, operator, arguments):
    """Edits of the run log: checksum flips one bit of the IPv4 header
    checksum of the first readout datagram, mix_ip gives it a source built
    from two written IPv4 addresses, mix_mac gives it an Ethernet source
    built from two written MACs, arp_sender gives the first ARP reply after
    a MAC_LOW write another written MAC as its sender, old_answer gives the
    answer to the first IP_ADDRESS write the default address, and no_decide
    removes the engine's decide probes."""
    lines = list(lines)
    frames = board_frames(lines)
    readout = [(index, frame) for index, frame in frames if frame_kind(frame) == "readout datagram"]
    if operator == "checksum":
        index, frame = readout[0]
        body = bytearray(frame.body)
        body[14 + 11] ^= 0x01
        rewrite(lines, index, bytes(body))
    elif operator == "mix_ip":
        first, second = IP_VALUES[0].to_bytes(4, "big"), IP_VALUES[2].to_bytes(4, "big")
        index, frame = readout[0]
        rewrite(lines, index, with_ip(frame.body, second[:2] + first[2:]))
    elif operator == "mix_mac":
        first = DEFAULT_MAC.to_bytes(6, "big")
        second = applied(MAC_LOW, MAC_LOW_VALUES[0], DEFAULT_MAC, DEFAULT_IP)[0].to_bytes(6, "big")
        index, frame = readout[0]
        rewrite(lines, index, frame.body[:6] + first[:4] + second[4:] + frame.body[12:])
    elif operator == "arp_sender":
        written = answers_to(frames, MAC_LOW)
        index, frame = next((index, frame) for index, frame in frames
                            if frame.kind == "arp" and written and frame.start > written[0])
        other = DEFAULT_MAC.to_bytes(6, "big")
        if frame.body[6:12] == other:
            other = applied(MAC_LOW, MAC_LOW_VALUES[0], DEFAULT_MAC, DEFAULT_IP)[0].to_bytes(6, "big")
        rewrite(lines, index, frame.body[:22] + other + frame.body[28:])
    elif operator == "old_answer":
        written = answers_to(frames, IP_ADDRESS)
        index, frame = next((index, frame) for index, frame in frames if written and frame.start == written[0])
        rewrite(lines, index, with_ip(frame.body, DEFAULT_IP.to_bytes(4, "big")))
    elif operator == "no_decide":
        lines = [line for line in lines if not (line.startswith("E ") and line.split()[2:3] == ["decide"])]
    else:
        raise SystemExit(f"address_check: unknown corruption {operator}")
    return lines


def negatives(case):
    variants = []
    for (operator, *arguments), target in load_corruptions(REPOSITORY / "tests" / "cases" / "board"):
        def edit(lines, operator=operator, arguments=arguments):
            lines[:] = corrupt(lines, operator, arguments)
        variants.append((f"address log edited ({operator})", f"address_{operator}", {"run_edit": edit}, target))
    return variants

#!/usr/bin/env python3
# ============================================================================
# host_process.py  Ethernet host of the board testbench
# ============================================================================

import argparse
import ipaddress
import math
import os
import struct
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
sys.path.insert(0, str(Path(__file__).resolve().parent))

import ethernet as eth                                          # noqa: E402
from proto.datagram import (Opcode, Request, Status, at_or_after, decode_response,  # noqa: E402
                            next_number)

US = 1_000_000
DOMAIN_RESET = 0x102
READOUT_ACK = 0x45
UNIT_WAIT_PS = 400 * US
DOMAINS = {"core": 0, "right": 1, "sram": 2, "ethernet": 3, "receive": 4}
OSC_PS = 40_000

# Reset of a domain through DOMAIN_RESET: 256 oscillator cycles after the
# write, held for 64 (formats of the register map, section 4)
RESET_DELAY_PS = 256 * OSC_PS
RESET_LENGTH_PS = 64 * OSC_PS

# The protocol's retry time is 10 ms. Icarus runs the board at about 1 us of
# simulated time per second, so the testbench host waits 40 us instead.
RETRY_PS = 40 * US
REFUSAL_RETRY_PS = 2 * US
REPLY_WAIT_PS = 30 * US

# The PHY model raises rgmii_rxc this long after it changes the data
RX_CLOCK_SKEW_PS = 2000
ETH_PERIOD_PS = 8000

# A write to be withdrawn is decided this long before the core reset starts,
# inside the time its words take to copy and its request to cross
WITHDRAW_LEAD_PS = 60_000

# Crossing slots of the spy SRAM
SPY_SLOTS = 1 << 18
SRAM_PERIOD_PS = 7500


# ============================================================================
# Pins
# ============================================================================
class Pins:
    """Lockstep link to the PHY models of the simulation."""

    def __init__(self, commands, events, host_log):
        self.commands = open(commands, "w")
        self.events = open(events, "r")
        self.log = host_log
        self.now = 0
        self.sent = 0
        self.queued = 0
        self.ended = False
        self.received = []
        self.board_received = []
        self.probes = []
        self.read_answer()

    def read_answer(self):
        frames = []
        while True:
            line = self.events.readline()
            if not line:
                raise SystemExit("host: simulation closed its pipe without END")
            fields = line.split()
            if fields[0] in ("R", "Q"):
                start, end, flags, length = (int(value) for value in fields[1:5])
                raw = bytes.fromhex(fields[5]) if len(fields) > 5 else b""
                if len(raw) != length:
                    raise SystemExit(f"host: frame of {length} bytes reported with {len(raw)}")
                frame = eth.parse(raw, start, end, flags)
                frame.tag = fields[0]
                frames.append(frame)
            elif fields[0] == "D":
                self.probes.append((int(fields[1]), fields[2], int(fields[3]), int(fields[4])))
            elif fields[0] == "N":
                self.now, self.sent, self.queued = (int(value) for value in fields[1:4])
                break
            elif fields[0] == "END":
                self.now = int(fields[1])
                self.ended = True
                break
            else:
                raise SystemExit(f"host: unparsed line from the simulation {line!r}")
        for frame in frames:
            (self.received if frame.tag == "R" else self.board_received).append(frame)
        return frames

    def probed(self, name, after=0, first=None):
        """Probe lines of one name after a time, optionally with a first value."""
        return [entry for entry in self.probes if entry[1] == name and entry[0] > after
                and (first is None or entry[2] == first)]

    def grid(self):
        """(period, start) of the PHY model's transmit clock in 0.01 ps."""
        found = self.probed("rgmii_grid", -1)
        if not found:
            raise SystemExit("host: the testbench gave no transmit grid")
        return found[0][2], found[0][3]

    def frame_start(self, time_ps):
        """First rising half of the transmit clock at or after a time, where
        a frame queued before it starts."""
        period, start = self.grid()
        index = max(0, math.ceil((time_ps * 100 - start - 50) * 2 / period))
        while (start + index * period // 2 + 50) // 100 < time_ps:
            index += 1
        index += index % 2
        return (start + index * period // 2 + 50) // 100

    def send(self, data, gap=12, errors=(), board=False, label=""):
        if self.ended:
            return None
        index = self.queued
        lines = [f"{'B' if board else 'S'} {gap} {len(data)}"]
        lines += [f"{(0x100 if position in errors else 0) | byte:03x}" for position, byte in enumerate(data)]
        self.commands.write("\n".join(lines) + "\n")
        self.commands.flush()
        if not board:
            errors_text = ",".join(str(e) for e in errors) or "-"
            self.log.write(f"HX {index} {label or '-'} {errors_text} {data.hex()}\n")
        return self.read_answer()

    def run_until(self, time_ps):
        if self.ended:
            return []
        self.commands.write(f"W {int(time_ps)} 0\n")
        self.commands.flush()
        return self.read_answer()

    def finish(self):
        """End the run now; the simulation's last report and END follow."""
        if self.ended:
            return []
        self.commands.write("F 0 0\n")
        self.commands.flush()
        frames = []
        while not self.ended:
            frames += self.read_answer()
        return frames


class StandinPins(Pins):
    """Pins of the stand-in bench, whose board answers as the reference."""

    def __init__(self, commands, events, host_log, ncurv=32, fault=None):
        from board_reference import BoardReference
        self.reference = BoardReference(ncurv)
        self.fault = fault
        self.answering = False
        super().__init__(commands, events, host_log)

    def read_answer(self):
        frames = super().read_answer()
        if self.answering:
            return frames
        self.answering = True
        pending = [frame for frame in frames if frame.tag == "Q"]
        while pending:
            request = pending.pop(0)
            errors = (1,) if request.faults and "TX_ER inside the frame" in request.faults else ()
            kind, reply, _ = self.reference.answer(request.raw, errors)
            if reply is None:
                continue
            if kind == "register":
                reply = self.reference.reply_frame(request, self.corrupt(reply))
            more = super().send(eth.wire(reply), board=True)
            pending += [frame for frame in more or [] if frame.tag == "Q"]
            frames += more or []
        self.answering = False
        return frames

    def corrupt(self, response):
        """Planted faults of the stand-in, to show that the checks catch them."""
        from dataclasses import replace
        if self.fault == "session" and response.opcode != Opcode.HELLO:
            return replace(response, session=response.session + 1)
        if self.fault == "data" and response.data and response.opcode == Opcode.READ:
            return replace(response, data=(response.data[0] ^ 1,) + response.data[1:])
        return response


# ============================================================================
# Register protocol host (specification, section 11.3)
# ============================================================================
@dataclass
class Operation:
    opcode:   int
    address:  int
    count:    int = 1
    data:     tuple = ()
    label:    str = ""
    sequence: int = None
    session:  int = None
    status:   int = None
    outcome:  str = "queued"
    words:    tuple = ()
    sent_at:  int = 0
    first_at: int = None
    sends:    int = 0
    retry_at: int = None
    done_at:  int = None
    response: object = None


class Host:
    def __init__(self, pins, log):
        self.pins = pins
        self.log = log
        self.session = 0
        self.next = 0
        self.hello_mark = 0
        self.hello_waiting = False
        self.queue = []
        self.flight = []
        self.finished = []
        self.arp_answers = []
        self.echo_answers = []
        self.port = eth.HOST_PORT
        self.board_mac = eth.BOARD_MAC
        self.board_ip = eth.BOARD_IP
        self.identifier = 0x4C00
        self.echo_sequence = 0
        self.last_request = None
        self.watch = []
        self.hello_response = None
        self.acknowledge = False
        self.acknowledgement = None
        self.readout_sequence = None

    def note(self, text):
        self.log.write(f"HN {self.pins.now} {text}\n")
        self.log.flush()

    # ------------------------------------------------------------------------
    # Time
    # ------------------------------------------------------------------------
    def run(self, until, condition=None):
        while not self.pins.ended:
            if condition is not None and condition():
                return True
            if self.pins.now >= until:
                return condition() if condition is not None else True
            # Only a retry still to come may end the wait early; a request
            # of an old session is never retried
            wake = min([until] + [op.retry_at for op in self.flight if op.retry_at is not None
                                  and op.retry_at > self.pins.now and op.session == self.session])
            for frame in self.pins.run_until(max(wake, self.pins.now + 1)):
                if frame.tag == "R":
                    self.dispatch(frame)
            self.retry()
            self.pump()
        return condition() if condition is not None else False

    def follow(self, until, condition, step=200_000):
        """Run in short steps until condition holds, for conditions on the
        testbench's probes, which do not wake the host by themselves."""
        while not self.pins.ended and not condition() and self.pins.now < until:
            self.run(min(until, self.pins.now + step))
        return condition()

    def dispatch(self, frame):
        if frame.faults or not frame.body:
            return
        fields = frame.fields
        if frame.kind == "arp" and fields["operation"] == 2:
            self.arp_answers.append(frame)
        elif frame.kind == "icmp" and fields["icmp_type"] == 0:
            self.echo_answers.append(frame)
        elif frame.kind == "udp" and fields["source_port"] == eth.REGISTER_PORT:
            try:
                response = decode_response(fields["payload"])
            except ValueError:
                return
            self.receive(response)
        elif frame.kind == "udp" and fields["source_port"] == eth.READOUT_PORT:
            payload = fields["payload"]
            self.log.write(f"U {frame.start} {payload.hex()}\n")
            if len(payload) >= 4:
                self.readout_sequence = int.from_bytes(payload[2:4], "big")
                if self.acknowledge:
                    self.acknowledge_readout(self.readout_sequence)
        for watcher in self.watch:
            watcher(frame)

    # ------------------------------------------------------------------------
    # Sending
    # ------------------------------------------------------------------------
    def send_request(self, request, label="request", gap=12):
        payload = request.encode()
        self.last_request = payload
        frame = eth.register_frame(payload, source_port=self.port, mac=self.board_mac, ip=self.board_ip)
        self.pins.send(eth.wire(frame), gap=gap, label=label)

    def send_frame(self, frame, label, **options):
        errors = options.pop("errors", ())
        gap = options.pop("gap", 12)
        self.pins.send(eth.wire(frame, **options), gap=gap, errors=errors, label=label)

    def hello(self, wait=REPLY_WAIT_PS, attempts=3):
        for _ in range(attempts):
            self.hello_mark = next_number(self.hello_mark)
            self.hello_waiting = True
            self.send_request(Request(0, self.hello_mark, Opcode.HELLO), label="hello")
            if self.run(self.pins.now + wait, lambda: not self.hello_waiting):
                return True
        self.note("hello unanswered")
        return False

    def submit(self, opcode, address, count=1, data=(), label=""):
        op = Operation(opcode, address, count, tuple(data), label or Opcode(opcode).name.lower())
        self.queue.append(op)
        self.pump()
        return op

    def pump(self):
        while self.queue and len(self.flight) < 2 and self.session != 0 and not self.pins.ended:
            op = self.queue.pop(0)
            op.session, op.sequence = self.session, self.next
            self.next = next_number(self.next)
            self.flight.append(op)
            self.transmit(op)

    def acknowledge_readout(self, sequence):
        """READOUT_ACK write of the newest sequence; a write still queued
        takes the newer number instead of a second write."""
        waiting = self.acknowledgement
        if waiting is not None and waiting.outcome == "queued":
            waiting.data = (sequence,)
            return
        self.acknowledgement = self.submit(Opcode.WRITE, READOUT_ACK, 1, (sequence,), label="readout_ack")

    def transmit(self, op):
        request = Request(op.session, op.sequence, op.opcode, op.count, op.address, op.data)
        op.sends += 1
        op.sent_at = self.pins.now
        if op.first_at is None:
            op.first_at = self.pins.now
        op.retry_at = self.pins.now + RETRY_PS
        op.outcome = "sent"
        self.send_request(request, label=op.label or Opcode(op.opcode).name.lower())

    def retry(self):
        for op in list(self.flight):
            if op.retry_at is not None and self.pins.now >= op.retry_at and op.session == self.session:
                self.transmit(op)

    def settle(self, op, outcome, response=None):
        op.outcome = outcome
        if response is not None:
            op.status = response.status
            op.words = response.data
            op.response = response
        op.retry_at = None
        op.done_at = self.pins.now
        self.flight.remove(op)
        self.finished.append(op)

    def sync(self, wait=200 * US):
        done = self.run(self.pins.now + wait, lambda: not self.queue and not self.flight)
        if not done:
            self.note(f"sync gave up with {len(self.queue)} queued and {len(self.flight)} in flight")
        return done

    # ------------------------------------------------------------------------
    # Responses, as the host rules of the protocol give
    # ------------------------------------------------------------------------
    def receive(self, response):
        if response.opcode == Opcode.HELLO:
            if self.hello_waiting and response.sequence == self.hello_mark and response.data:
                self.hello_response = (self.pins.now, response)
                # Requests of an earlier session have an unknown outcome
                for op in [op for op in self.flight if op.session != response.session]:
                    self.settle(op, "unknown")
                self.session = response.session
                self.next = next_number(response.data[0])
                self.hello_waiting = False
                self.pump()
            return

        if response.status == Status.WRONG_SESSION:
            if self.session != 0 and response.session != self.session and \
                    at_or_after(response.session, self.session):
                for op in list(self.flight):
                    self.settle(op, "unknown")
                self.session, self.next = response.session, 1
                self.pump()
            return

        if response.session != self.session:
            return
        hits = [op for op in self.flight if op.sequence == response.sequence]
        if not hits:
            return
        op = hits[0]

        if not response.status & 0x80:
            for older in [o for o in self.flight if o is not op and at_or_after(op.sequence, o.sequence)]:
                self.settle(older, "unknown")
            self.settle(op, "unknown" if response.status == Status.TIMEOUT_UNKNOWN else "done", response)
        elif response.status == Status.SEQUENCE_ERROR:
            last = response.data[0] if response.data else 0
            for other in list(self.flight):
                if last != 0 and at_or_after(last, other.sequence):
                    self.settle(other, "unknown")
        else:
            op.retry_at = self.pins.now + REFUSAL_RETRY_PS
            op.status = response.status
        self.pump()

    # ------------------------------------------------------------------------
    # ARP and ICMP
    # ------------------------------------------------------------------------
    def arp(self, target_ip=None, wait=REPLY_WAIT_PS):
        target_ip = target_ip or self.board_ip
        count = len(self.arp_answers)
        frame = eth.ethernet(eth.BROADCAST, eth.HOST_MAC, eth.ETHERTYPE_ARP,
                             eth.arp(1, eth.HOST_MAC, eth.HOST_IP, bytes(6), target_ip))
        self.send_frame(frame, "arp")
        return self.run(self.pins.now + wait, lambda: len(self.arp_answers) > count)

    def ping(self, size, wait=REPLY_WAIT_PS, identifier=None):
        self.echo_sequence += 1
        count = len(self.echo_answers)
        data = bytes((index * 7 + self.echo_sequence) & 0xFF for index in range(size))
        packet = eth.icmp_echo(identifier or self.identifier, self.echo_sequence, data)
        frame = eth.ethernet(self.board_mac, eth.HOST_MAC, eth.ETHERTYPE_IPV4,
                             eth.ipv4(eth.HOST_IP, self.board_ip, eth.PROTOCOL_ICMP, packet,
                                      identification=self.echo_sequence))
        self.send_frame(frame, "ping")
        return self.run(self.pins.now + wait, lambda: len(self.echo_answers) > count)


# ============================================================================
# Frames with faults
# ============================================================================
def fault_frame(host, kind):
    """A frame the board must drop and count, as (frame, options)."""
    request = Request(host.session or 1, 0xFFF0, Opcode.READ, 1, 0).encode()
    good = eth.register_frame(request, source_port=host.port)
    if kind == "bad_fcs":
        return good, {"bad_fcs": True}
    if kind == "runt":
        return good[:40], {"pad": False}
    if kind == "long":
        return eth.register_frame(bytes(1490), source_port=host.port), {}
    if kind == "not_mine":
        return eth.register_frame(request, source_port=host.port, mac=bytes.fromhex("024c31000099")), {}
    if kind == "ethertype":
        return eth.ethernet(eth.BOARD_MAC, eth.HOST_MAC, 0x88B5, bytes(46)), {}
    if kind == "ip_checksum":
        return eth.register_frame(request, source_port=host.port, bad_checksum=True), {}
    if kind == "fragment":
        return eth.register_frame(request, source_port=host.port, flags_fragment=0x2000), {}
    if kind == "protocol":
        packet = eth.ipv4(eth.HOST_IP, eth.BOARD_IP, 6, bytes(20))
        return eth.ethernet(eth.BOARD_MAC, eth.HOST_MAC, eth.ETHERTYPE_IPV4, packet), {}
    if kind == "udp_port":
        return eth.register_frame(request, source_port=host.port, destination_port=19507), {}
    if kind == "rx_error":
        return good, {"errors": (30,)}
    if kind == "bad_magic":
        return eth.register_frame(b"\x4c\x30" + request[2:], source_port=host.port), {}
    if kind == "short_datagram":
        return eth.register_frame(request[:10], source_port=host.port), {}
    raise SystemExit(f"host: unknown fault frame {kind}")


# ============================================================================
# Reset edges
# ============================================================================
# Per domain: DOMAIN_RESET bit, the reset and port probes, the chain from the
# reset's rise to the port opening and the chain from the frame's start to
# the edge that samples the port, each step as a probe, its clock and a
# first guess of its delay (the first attempt measures them), and the access
EDGE_DOMAINS = {
    "core":     {"bit": 0, "reset": "core_reset", "port": "core_port",
                 "reset_chain": (("core_reset", 0, "core", 2_570_000), ("core_port", 1, "eth", 160_000)),
                 "access_chain": (("decide", "eth", 900_000),), "sample_shift": -1,
                 "access": "read", "address": 0x0001_0000},
    "right":    {"bit": 1, "reset": "right_reset", "port": "right_port",
                 "reset_chain": (("right_reset", 0, "word", 2_570_000), ("right_core_flush", 4, "core", 30_000),
                                 ("right_word_flush", 2, "word", 30_000), ("right_core_flush", 1, "core", 30_000),
                                 ("right_port", 1, "core", 8_000)),
                 "access_chain": (("decide", "eth", 900_000), ("right_sample", "core", 250_000)), "sample_shift": 0,
                 "access": "read", "address": 0x0001_0130},
    "sram":     {"bit": 2, "reset": "sram_reset", "port": "sram_port",
                 "reset_chain": (("sram_reset", 0, "sram", 2_570_000), ("sram_flush_ack", 0, "core", 30_000),
                                 ("sram_flushing", 0, "sram", 30_000), ("sram_port", 1, "eth", 20_000)),
                 "access_chain": (("decide", "eth", 900_000),), "sample_shift": -1,
                 "access": "read", "address": 0x0300_0001},
    "ethernet": {"bit": 3, "reset": "eth_reset", "port": "eth_port",
                 "reset_chain": (("eth_reset", 0, "eth", 2_570_000), ("eth_port", 1, "eth", 8_000)),
                 "access_chain": (("eth_commit", "eth", 700_000),), "sample_shift": 0,
                 "access": "fresh", "address": 0x100},
    "receive":  {"bit": 4, "reset": "rx_reset", "port": "rx_port",
                 "reset_chain": (("rx_reset", 0, "rx", 2_570_000), ("rx_port", 1, "rx", 8_000)),
                 "access_chain": (("rx_sample", "rx", 26_000),), "sample_shift": 0,
                 "access": "hello"},
}


class Grid:
    """Rising edges of one clock, from one edge it was seen at and its period."""

    def __init__(self, period, anchor):
        self.period = period
        self.anchor = anchor

    def next(self, time_ps):
        """First edge at or after a time."""
        count = math.ceil((time_ps - self.anchor) / self.period - 1e-6)
        return round(self.anchor + count * self.period)


class Stage:
    """One crossing of a chain: output = first edge of its clock at or after
    input + delay, with the delay known to lie in (low, high]."""

    def __init__(self, clock, guess, spread=3 * US):
        self.clock = clock
        self.low = guess - spread
        self.high = guess + spread

    def learn(self, into, out, period):
        low, high = out - period - into, out - into
        if max(low, self.low) < min(high, self.high):
            self.low, self.high = max(low, self.low), min(high, self.high)
        else:
            self.low, self.high = low, high

    def apply(self, grids, time_ps, choice):
        delay = {"low": self.low + 1, "high": self.high, "middle": (self.low + self.high) / 2}[choice]
        return grids[self.clock].next(time_ps + delay)


class EdgeModel:
    """Chains of one domain: reset rise to release to port opening, and
    frame start to the edges of the access, each stage learned from the
    testbench's probes."""

    def __init__(self, pins, spec):
        self.pins = pins
        self.spec = spec
        self.reset = [Stage(clock, delay) for _, _, clock, delay in spec["reset_chain"]]
        self.access = [Stage(clock, delay) for _, clock, delay in spec["access_chain"]]
        self.port_clock = spec["reset_chain"][-1][2]
        self.sample_clock = spec["access_chain"][-1][1]

    def grids(self):
        pins = self.pins

        # Edges of a clock are taken from probes that change on it; a reset
        # rises without a clock, so only its fall counts
        def last(names):
            found = [entry[0] for entry in pins.probes if entry[1] in names and entry[0] > 0
                     and not (entry[1].endswith("_reset") and entry[2] == 1)]
            return found[-1] if found else 0

        period, start = pins.grid()
        crossing = pins.probed("crossing", -1)[0][2]
        return {
            "eth":  Grid(ETH_PERIOD_PS, last(("decide", "eth_port", "core_port", "sram_port", "eth_commit"))),
            "core": Grid(crossing / 300, last(("core_reset", "right_port", "right_sample", "right_core_flush",
                                               "sram_flush_ack"))),
            "word": Grid(crossing / 300, last(("right_reset", "right_take", "right_word_flush"))),
            "sram": Grid(SRAM_PERIOD_PS, last(("sram_reset", "sram_take", "sram_flushing"))),
            "rx":   Grid(period / 100, (start + 50) // 100 + RX_CLOCK_SKEW_PS),
        }

    def run(self, stages, time_ps, grids, choice):
        for stage in stages:
            time_ps = stage.apply(grids, time_ps, choice)
        return time_ps

    def aim(self, rise, wanted, earliest):
        """Frame start whose port sample falls wanted + 1 port cycles after
        the port opens, as (start, certain)."""
        grids = self.grids()
        port = grids[self.port_clock].period
        shift = self.spec["sample_shift"] * grids[self.sample_clock].period
        opened = {choice: self.run(self.reset, rise, grids, choice) for choice in ("low", "high", "middle")}
        target = opened["middle"] + (1 + wanted) * port
        middle = self.run(self.access, 0, grids, "middle")
        guess = self.pins.frame_start(max(earliest, target - shift - middle - 30 * port))
        best = None
        for step in range(80):
            start = self.pins.frame_start(guess + step * 4000)
            if start < earliest:
                continue
            sample = {choice: self.run(self.access, start, grids, choice) + shift
                      for choice in ("low", "high", "middle")}
            certain = len({round(value / 100) for value in sample.values()}) == 1 \
                and len({round(value / 100) for value in opened.values()}) == 1
            if abs(sample["middle"] - target) < port / 2:
                if best is None or (certain and not best[1]):
                    best = (start, certain)
        return best or (self.pins.frame_start(max(earliest, target - shift - middle)), False)

    def learn(self, rise, start, events):
        """Narrow every stage from one attempt; returns the attempt's cycle
        of the port sample, 0 for the first open cycle."""
        chain, access = events
        grids = self.grids()
        for stages, into, outs in ((self.reset, rise, chain), (self.access, start, access)):
            for stage, out in zip(stages, outs):
                stage.learn(into, out, grids[stage.clock].period)
                into = out
        port = grids[self.port_clock].period
        sample = access[-1] + self.spec["sample_shift"] * grids[self.sample_clock].period
        return round((sample - chain[-1]) / port) - 1


# ============================================================================
# Script
# ============================================================================
def number(text):
    return int(text, 0)


class Script:
    """Interpreter of a host script from tests/cases/board."""

    def __init__(self, host, path, include="."):
        self.host = host
        self.path = path
        self.answers = {}
        self.lines = []
        for index, raw in enumerate(Path(path).read_text().splitlines(), start=1):
            text = raw.split("#", 1)[0].strip()
            if text.startswith("include "):
                part = Path(include) / text.split()[1]
                if not part.exists():
                    raise SystemExit(f"{path}:{index}: no generated part {part}")
                self.lines += [(f"{part.name}:{number}", line.split())
                               for number, line in enumerate(part.read_text().splitlines(), start=1) if line.strip()]
            elif text:
                self.lines.append((index, text.split()))

    def run(self):
        host = self.host
        for index, words in self.lines:
            if host.pins.ended:
                host.note(f"simulation ended before line {index}")
                return False
            command, arguments = words[0], words[1:]
            handler = getattr(self, "do_" + command, None)
            if handler is None:
                raise SystemExit(f"{self.path}:{index}: unknown command {command}")
            host.note(f"line {index}: {' '.join(words)}")
            handler(*arguments)
        host.sync()
        host.note("script done")
        return True

    def do_at(self, micro):
        self.host.run(float(micro) * US)

    def do_wait(self, micro):
        self.host.run(self.host.pins.now + float(micro) * US)

    def do_arp(self, address=None):
        target = ipaddress.IPv4Address(address).packed if address else None
        if not self.host.arp(target):
            self.host.note("arp unanswered")

    def do_ping(self, size):
        if not self.host.ping(int(size)):
            self.host.note("ping unanswered")

    def do_hello(self):
        self.host.hello()

    def do_read(self, address, count="1"):
        self.host.submit(Opcode.READ, number(address), int(count))

    def do_write(self, address, *words):
        self.host.submit(Opcode.WRITE, number(address), len(words), tuple(number(w) for w in words))

    def do_load(self, address, count, seed):
        """Write count words from address with a pseudo-random pattern, 64 per request."""
        address, count, state = number(address), int(count), int(seed)
        values = []
        for _ in range(count):
            state = (state * 1103515245 + 12345) & 0x7FFFFFFF
            values.append(state & 0x3FFF0)
        for offset in range(0, count, 64):
            chunk = values[offset:offset + 64]
            self.host.submit(Opcode.WRITE, address + offset, len(chunk), tuple(chunk), label="load")

    def do_until(self, address, mask, value, interval, limit):
        """Read one register every interval us until its bits under mask
        equal value, at most limit reads."""
        host = self.host
        for _ in range(int(limit)):
            op = host.submit(Opcode.READ, number(address), 1, label="until")
            host.run(host.pins.now + UNIT_WAIT_PS, lambda: op.outcome not in ("queued", "sent"))
            if host.pins.ended:
                return
            if op.outcome == "done" and op.status == Status.OK and op.words \
                    and op.words[0] & number(mask) == number(value):
                host.note(f"until {address}: {op.words[0]:#x}")
                return
            host.run(host.pins.now + float(interval) * US)
        host.note(f"until {address}: gave up after {limit} reads")

    def do_sync(self, micro=None):
        if micro is None:
            self.host.sync()
        else:
            self.host.sync(float(micro) * US)

    def do_fault(self, kind, repeat="1"):
        for _ in range(int(repeat)):
            frame, options = fault_frame(self.host, kind)
            self.host.send_frame(frame, "fault_" + kind, **options)
        self.host.run(self.host.pins.now + 2 * US)

    def do_duplicate(self):
        payload = self.host.last_request
        frame = eth.register_frame(payload, source_port=self.host.port)
        self.host.pins.send(eth.wire(frame), label="duplicate")
        self.host.run(self.host.pins.now + 5 * US)

    def do_raw(self, session, sequence, opcode, count, address, *words):
        """A request with numbers given relative to the host's: s+1, n-2, a plain number."""
        def relative(text, base):
            if text[0] in "sn":
                return (base + int(text[1:] or 0)) % 0x10000
            return number(text)
        request = Request(relative(session, self.host.session), relative(sequence, self.host.next),
                          number(opcode), number(count), number(address), tuple(number(w) for w in words))
        self.host.send_request(request, label="raw")
        self.host.run(self.host.pins.now + 8 * US)

    def do_burst(self, count, *kinds):
        """Frames back to back at the minimum gap, cycling through kinds."""
        for index in range(int(count)):
            kind = kinds[index % len(kinds)]
            if kind == "ping":
                self.host.echo_sequence += 1
                data = bytes(index & 0xFF for _ in range(32))
                packet = eth.icmp_echo(self.host.identifier, self.host.echo_sequence, data)
                frame = eth.ethernet(eth.BOARD_MAC, eth.HOST_MAC, eth.ETHERTYPE_IPV4,
                                     eth.ipv4(eth.HOST_IP, eth.BOARD_IP, eth.PROTOCOL_ICMP, packet))
                self.host.send_frame(frame, "burst_ping")
            elif kind == "arp":
                frame = eth.ethernet(eth.BROADCAST, eth.HOST_MAC, eth.ETHERTYPE_ARP,
                                     eth.arp(1, eth.HOST_MAC, eth.HOST_IP, bytes(6), eth.BOARD_IP))
                self.host.send_frame(frame, "burst_arp")
            elif kind == "hello":
                self.host.hello_mark = next_number(self.host.hello_mark)
                self.host.send_request(Request(0, self.host.hello_mark, Opcode.HELLO), label="burst_hello")
            else:
                frame, options = fault_frame(self.host, kind)
                self.host.send_frame(frame, "burst_" + kind, **options)
        self.host.run(self.host.pins.now + 20 * US)

    def do_reset(self, *domains):
        """DOMAIN_RESET of the named domains, then an access storm across its end."""
        mask = 0
        for name in domains:
            mask |= 1 << DOMAINS[name]
        host = self.host
        op = host.submit(Opcode.WRITE, DOMAIN_RESET, 1, (mask,), label="domain_reset")
        host.run(host.pins.now + 30 * US, lambda: op.outcome not in ("queued", "sent"))
        answered = host.pins.now
        host.note(f"domain reset {mask:#x} answered at {answered}")
        return answered

    def do_storm(self, kind, address, before, after, spacing):
        """Send the same request again and again from before us ahead of the
        expected end of the last domain reset to after us past it. kind is
        read (same sequence number every time) or hello."""
        host = self.host
        resets = [op for op in host.finished if op.label == "domain_reset"]
        if not resets:
            raise SystemExit(f"{self.path}: storm without a domain reset before it")
        end = resets[-1].done_at + RESET_DELAY_PS + RESET_LENGTH_PS
        start, stop, step = end - float(before) * US, end + float(after) * US, float(spacing) * US
        host.run(start)
        host.note(f"storm {kind} {address} around {end}")
        if kind == "read":
            request = Request(host.session, host.next, Opcode.READ, 1, number(address))
        time = start
        while time <= stop and not host.pins.ended:
            if kind == "hello":
                host.hello_mark = next_number(host.hello_mark)
                request = Request(0, host.hello_mark, Opcode.HELLO)
                host.hello_waiting = True
            host.send_request(request, label="storm_" + kind)
            time += step
            host.run(time)
        host.run(host.pins.now + 10 * US)
        if kind == "read":
            host.next = next_number(host.next)
        if kind == "hello":
            host.hello()

    def do_unit(self, name, *arguments):
        """Operations of a unit checker (readout_check, spy_check or
        flash_check), one after the other, each logged as an H line. The
        script's further words are passed to the checker's requests()."""
        import importlib
        module = importlib.import_module(f"{name}_check")
        for operation in module.requests(*arguments):
            if self.host.pins.ended:
                self.host.note(f"simulation ended in unit {name}")
                return
            self.host.note(f"unit {name}: {operation[0]} {operation[1]}")
            getattr(self, "unit_" + operation[0])(*operation[1:])

    def response_line(self, label, response):
        host = self.host
        self.answers[label] = response
        if response is None:
            host.log.write(f"H {host.pins.now} {label} none\n")
            return
        words = " ".join(f"{word:08x}" for word in response.data)
        host.log.write(f"H {host.pins.now} {label} {response.session:04x} {response.sequence:04x} "
                       f"{int(response.opcode):02x} {int(response.status):02x} {len(response.data):02x} {words}\n")

    def unit_operation(self, label, opcode, address, count=1, data=()):
        host = self.host
        op = host.submit(opcode, address, count, data, label=label)
        host.run(host.pins.now + UNIT_WAIT_PS, lambda: op.outcome not in ("queued", "sent"))
        self.response_line(label, op.response if op.outcome == "done" else None)
        return op

    def unit_hello(self, label):
        host = self.host
        host.hello_response = None
        host.hello()
        self.response_line(label, host.hello_response[1] if host.hello_response else None)

    def unit_write(self, label, address, words):
        if label == "readout_enable":
            self.host.acknowledge = True
        self.unit_operation(label, Opcode.WRITE, address, len(words), tuple(words))

    def unit_read(self, label, address, count):
        self.unit_operation(label, Opcode.READ, address, count)

    def unit_poll(self, label, address, mask, value, interval_us, limit):
        host = self.host
        for _ in range(limit):
            op = host.submit(Opcode.READ, address, 1, label=label)
            host.run(host.pins.now + UNIT_WAIT_PS, lambda: op.outcome not in ("queued", "sent"))
            response = op.response if op.outcome == "done" else None
            if response is None or host.pins.ended or (response.status == Status.OK and response.data
                                                        and response.data[0] & mask == value):
                break
            host.run(host.pins.now + interval_us * US)
        self.response_line(label, response)

    def unit_read_slots(self, label, status_label, base, slot_offset, words_per_slot, slots, reads):
        """Reads of slots counted back from the next slot of an earlier
        status read: reads of slots x words_per_slot words each, the first
        at slot next - slot_offset (modulo the ring), labels label_0.."""
        status = self.answers.get(status_label)
        if status is None or status.status != Status.OK or len(status.data) < 2:
            for block in range(reads):
                self.response_line(f"{label}_{block}", None)
            return
        first = (status.data[1] - slot_offset) % SPY_SLOTS
        for block in range(reads):
            slot = (first + block * slots) % SPY_SLOTS
            self.unit_operation(f"{label}_{block}", Opcode.READ, base + slot * words_per_slot, slots * words_per_slot)

    def unit_address(self, label):
        """Address writes of address_check.plan(), each sent to the address
        in force once every earlier request has settled, with a read ahead
        of it and an ARP request ahead of it or behind it, back to back.
        The host takes the new address from the write's answer."""
        import address_check
        host = self.host

        def arp_request():
            host.send_frame(eth.ethernet(eth.BROADCAST, eth.HOST_MAC, eth.ETHERTYPE_ARP,
                                         eth.arp(1, eth.HOST_MAC, eth.HOST_IP, bytes(6), host.board_ip)),
                            f"{label}_arp")

        for index, step in enumerate(address_check.plan()):
            if host.pins.ended:
                return
            host.sync(REPLY_WAIT_PS)
            host.run(host.pins.now + round(step.gap_us * US))
            answers = len(host.arp_answers)
            lead = host.submit(Opcode.READ, *step.lead, label=f"{label}_read") if step.lead else None
            if step.arp == "ahead":
                arp_request()
            write = host.submit(Opcode.WRITE, step.register, 1, (step.value,), label=f"{label}_write")
            if step.arp == "behind":
                arp_request()
            host.run(host.pins.now + REPLY_WAIT_PS,
                     lambda: all(op.outcome not in ("queued", "sent") for op in (lead, write) if op)
                     and (not step.arp or len(host.arp_answers) > answers))
            if write.outcome == "done" and write.status == Status.OK:
                mac, ip = address_check.applied(step.register, step.value, int.from_bytes(host.board_mac, "big"),
                                                int.from_bytes(host.board_ip, "big"))
                host.board_mac, host.board_ip = mac.to_bytes(6, "big"), ip.to_bytes(4, "big")
            self.response_line(f"{label}_{index}", write.response if write.outcome == "done" else None)

    def unit_wait(self, label, micro):
        self.host.run(self.host.pins.now + micro * US)

    def unit_mark(self, label):
        host = self.host
        host.log.write(f"M {host.pins.now} {label}\n")
        if label == "readout_hold":
            host.acknowledge = False
        elif label == "readout_release":
            host.acknowledge = True
            if host.readout_sequence is not None:
                host.acknowledge_readout(host.readout_sequence)

    def unit_retry(self, label):
        host = self.host
        if host.last_request is not None:
            frame = eth.register_frame(host.last_request, source_port=host.port)
            host.pins.send(eth.wire(frame), label=label)

    # ------------------------------------------------------------------------
    # Reset edges
    # ------------------------------------------------------------------------
    def do_edge(self, domain, attempts="6"):
        """Reset one domain again and again and time one access so that the
        port of that domain decides on it in its first open cycle, and once
        in its last closed cycle. The testbench reports the reset, the port
        level and the deciding edges, and every attempt narrows the delays
        of the model that places the frame (EdgeModel)."""
        host = self.host
        spec = EDGE_DOMAINS[domain]
        model = EdgeModel(host.pins, spec)
        seen = set()
        for attempt in range(int(attempts)):
            wanted = next((value for value in (0, -1) if value not in seen), None)
            if wanted is None or host.pins.ended:
                break
            rise = self.edge_reset(domain, spec)
            if rise is None:
                return
            if domain in ("core", "right", "sram"):
                self.edge_always_on(rise)
            start, certain = model.aim(rise, wanted, host.pins.now + 300_000)
            host.run(start - 1)
            index, sequence = self.edge_access(domain, spec, f"edge_{domain}_{attempt}")
            events = self.edge_events(spec, rise, start, sequence)
            if events is None:
                host.log.write(f"HE {domain} {attempt} {wanted} {index} {start} none\n")
                host.note(f"edge {domain} attempt {attempt}: probes missing")
                continue
            measured = model.learn(rise, start, events)
            seen.add(measured)
            host.log.write(f"HE {domain} {attempt} {wanted} {index} {start} {measured}\n")
            host.note(f"edge {domain} attempt {attempt}: wanted {wanted} ({'certain' if certain else 'estimate'}), "
                      f"decided {measured} cycles after the port opened")
            host.run(host.pins.now + 6 * US)
            if domain == "ethernet":
                host.hello()
            host.sync(60 * US)

    def edge_reset(self, domain, spec):
        """DOMAIN_RESET of one domain; the time its reset rises, or None."""
        host = self.host
        op = host.submit(Opcode.WRITE, DOMAIN_RESET, 1, (1 << spec["bit"],), label=f"edge_reset_{domain}")
        host.run(host.pins.now + 30 * US, lambda: op.outcome not in ("queued", "sent"))
        written = op.first_at or host.pins.now
        if not host.follow(written + 20 * US, lambda: host.pins.probed(spec["reset"], written, 1)):
            host.note(f"edge {domain}: reset not seen")
            return None
        return host.pins.probed(spec["reset"], written, 1)[0][0]

    def edge_always_on(self, rise):
        """An always-on read while another domain is in reset."""
        host = self.host
        host.run(rise + 200_000)
        host.submit(Opcode.READ, 0x100, 2, label="edge_always_on")

    def edge_access(self, domain, spec, label):
        """Send the access of a domain now; returns its frame index and the
        sequence number the decide probe carries."""
        host = self.host
        index = host.pins.queued
        if spec["access"] == "hello":
            host.hello_mark = next_number(host.hello_mark)
            host.send_request(Request(0, host.hello_mark, Opcode.HELLO), label=label)
            return index, host.hello_mark
        if spec["access"] == "fresh":
            # First request of the session the Ethernet reset starts
            session = next_number(host.session)
            host.send_request(Request(session, 1, Opcode.READ, 2, spec["address"]), label=label)
            return index, 1
        op = host.submit(Opcode.READ, spec["address"], 1, label=label)
        return index, op.sequence

    def edge_events(self, spec, rise, start, sequence):
        """Times of the reset release, the port opening and every stage of
        the access (the last one the edge that sampled the port), or None."""
        host = self.host
        pins = host.pins

        def stages():
            times = []
            for name, _, _ in spec["access_chain"]:
                after = times[-1] if times else start
                found = [entry for entry in pins.probed(name, after)
                         if name != "decide" or entry[2] == sequence]
                if not found:
                    return None
                times.append(found[0][0])
            return times

        def chain():
            times = []
            for name, value, _, _ in spec["reset_chain"]:
                found = pins.probed(name, times[-1] if times else rise, value)
                if not found:
                    return None
                times.append(found[0][0])
            return times

        host.follow(start + 20 * US, lambda: stages() is not None, step=500_000)
        host.follow(rise + 20 * US, lambda: chain() is not None)
        if stages() is None or chain() is None:
            return None
        return chain(), stages()

    # ------------------------------------------------------------------------
    # Model counterexamples at the pins
    # ------------------------------------------------------------------------
    def do_mark(self, label):
        self.host.log.write(f"M {self.host.pins.now} {label}\n")

    def do_twice(self, address, *words):
        """A write and its copy directly behind it, at the minimum gap."""
        host = self.host
        op = host.submit(Opcode.WRITE, number(address), len(words), tuple(number(w) for w in words), label="twice")
        frame = eth.register_frame(host.last_request, source_port=host.port)
        host.pins.send(eth.wire(frame), label="twice_copy")
        host.run(host.pins.now + 20 * US, lambda: op.outcome not in ("queued", "sent"))

    def do_reorder(self, address, value):
        """A write and a read of the same word with consecutive sequence
        numbers, the read sent first, then the read again after the write's
        answer."""
        host = self.host
        write = Request(host.session, host.next, Opcode.WRITE, 1, number(address), (number(value),))
        read = Request(host.session, next_number(host.next), Opcode.READ, 1, number(address))
        host.send_request(read, label="reorder_read")
        host.send_request(write, label="reorder_write")
        host.run(host.pins.now + 10 * US)
        host.send_request(read, label="reorder_read")
        host.run(host.pins.now + 10 * US)
        host.next = next_number(next_number(host.next))

    def do_pressure(self, address):
        """Two 64-word reads, a copy of the second and a HELLO back to back,
        so the transmitter holds answers while the engine commits others."""
        host = self.host
        first = Request(host.session, host.next, Opcode.READ, 64, number(address))
        second = Request(host.session, next_number(host.next), Opcode.READ, 64, number(address) + 64)
        host.send_request(first, label="pressure_first")
        host.send_request(second, label="pressure_second")
        host.send_request(second, label="pressure_copy")
        host.hello_mark = next_number(host.hello_mark)
        host.send_request(Request(0, host.hello_mark, Opcode.HELLO), label="pressure_hello")
        host.run(host.pins.now + 20 * US)
        host.next = next_number(next_number(host.next))

    def do_withdraw(self, address, count):
        """A write of count words timed to reach the bridge just before a
        core reset starts, so that the bridge withdraws it before the core
        half takes it, then a read of the same words. The delay from a
        DOMAIN_RESET answer to the reset and from a frame to its decision
        are measured first, on a write of the same size and one reset."""
        host, pins = self.host, self.host.pins
        address, count = number(address), int(count)
        old = tuple(0x800 + index for index in range(count))
        new = tuple(0x900 + index for index in range(count))
        start = pins.frame_start(pins.now + 1 * US)
        host.run(start - 1)
        op = host.submit(Opcode.WRITE, address, count, old, label="withdraw_old")
        host.run(pins.now + 30 * US, lambda: op.outcome not in ("queued", "sent"))
        decided = [entry[0] for entry in pins.probed("decide", start) if entry[2] == op.sequence]
        delays = []
        for attempt in range(2):
            reset = host.submit(Opcode.WRITE, DOMAIN_RESET, 1, (1,), label="withdraw_reset")
            host.run(pins.now + 30 * US, lambda: reset.outcome not in ("queued", "sent"))
            answered = reset.done_at
            if attempt == 0:
                host.follow(answered + 20 * US, lambda: pins.probed("core_reset", answered, 1))
                rise = pins.probed("core_reset", answered, 1)
                if not rise or not decided:
                    host.note("withdraw: reset or decision not seen")
                    return
                delays = (rise[0][0] - answered, decided[0] - start)
                host.run(pins.now + 16 * US)
                continue
            target = answered + delays[0] - WITHDRAW_LEAD_PS
            start = pins.frame_start(target - delays[1])
            if start < pins.now:
                host.note("withdraw: too late to place the write")
                return
            host.run(start - 1)
            write = host.submit(Opcode.WRITE, address, count, new, label="withdraw_new")
            host.run(pins.now + 30 * US, lambda: write.outcome not in ("queued", "sent"))
        host.run(pins.now + 6 * US)
        host.submit(Opcode.READ, address, count, label="withdraw_read")
        host.sync()

    def do_finish(self):
        """Settle every request, then end the simulation before its planned end."""
        self.host.sync()
        for frame in self.host.pins.finish():
            if frame.tag == "R":
                self.host.dispatch(frame)

    def do_advance(self):
        """Skip the next sequence number, after a raw request that used it."""
        self.host.next = next_number(self.host.next)

    def do_port(self, value):
        self.host.port = number(value)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commands", required=True)
    parser.add_argument("--events", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--script", required=True)
    parser.add_argument("--include", default=".", help="directory of generated script parts")
    parser.add_argument("--standin", action="store_true", help="the board is the stand-in bench")
    parser.add_argument("--fault", help="planted fault of the stand-in board")
    options = parser.parse_args()
    with open(options.log, "w") as log:
        if options.standin:
            pins = StandinPins(options.commands, options.events, log, fault=options.fault)
        else:
            pins = Pins(options.commands, options.events, log)
        host = Host(pins, log)
        Script(host, options.script, options.include).run()
        for op in host.finished:
            log.write(f"HO {op.session} {op.sequence} {op.label} {op.outcome} {op.sends} {op.first_at} "
                      f"{op.done_at}\n")
        log.write("HEND\n")
        log.flush()
        while not pins.ended:
            pins.run_until(pins.now + 1_000 * US)
    return 0


if __name__ == "__main__":
    sys.exit(main())

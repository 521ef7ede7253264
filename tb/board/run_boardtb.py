#!/usr/bin/env python3
# ============================================================================
# run_boardtb.py  Stimulus, simulation and checks of the board testbench
# ============================================================================

import argparse
import concurrent.futures
import copy
import csv
import fcntl
import filecmp
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eth_checks import EthLog, check_ethernet                  # noqa: E402
import arrival_check                                            # noqa: E402
import bc0_check                                                # noqa: E402
import flash_check                                              # noqa: E402
import clockloss_check                                          # noqa: E402
import readout_check                                            # noqa: E402
import reset_pulse_check                                        # noqa: E402
import retry_check                                              # noqa: E402
import spy_check                                                # noqa: E402
from flash_check import dump_ranges                             # noqa: E402

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "relock"))
from run_relock import prepare_models                           # noqa: E402
import relock_check                                             # noqa: E402

ORBIT = 3564
NOMINAL_CROSSING_CENTI = 2495072
LINKS = 24
BITS_PER_CROSSING = 12
NOMINAL_LATENCY = 32
CUT_BEFORE_RESYNC = 32

REPOSITORY = Path(__file__).resolve().parents[2]
CASE_DIRECTORY = REPOSITORY / "tests" / "cases" / "board"
CASES = CASE_DIRECTORY / "cases.csv"
HOST_PROCESS = REPOSITORY / "tb" / "board" / "host_process.py"

DESIGN_AREAS = ("link", "core", "clock", "io", "eth", "host", "readout", "spy", "flash")
DESIGN = (
    [path for area in DESIGN_AREAS for path in sorted((REPOSITORY / "rtl" / area).glob("*.v"))]
    + [REPOSITORY / "rtl" / "top" / "trigger_board.v"]
)
INCLUDES = sorted({path.parent for path in DESIGN} | {REPOSITORY / "tb" / "board"})
BENCH = [REPOSITORY / "tb" / "board" / name for name in ("tb_board.v", "rgmii_host.v", "sram_model.v",
                                                          "flash_model.v")] \
    + [REPOSITORY / "tb" / "skeleton" / "LUT4.v"]
MODELS = sorted((REPOSITORY / "sim" / "ecp5").glob("*.v"))

# Shortened settings of the testbench. Verilator takes no defparam across
# more than one level, so the build uses copies of the two files that hold
# the instances, each with the values added to the instance's parameter
# list. Every edit must find its exact line once.
SHORTENED = [
    ("rtl/clock/board_clocking.v", "    ) control (\n",
     [("WINDOW_CYCLES", 128), ("EDGES_MIN", 12), ("EDGES_MAX", 14), ("GOOD_WINDOWS", 3)]),
    ("rtl/top/trigger_board.v", "    ) links (\n",
     [("DWELL", 4), ("MIN_GOOD", 2), ("TAP_SHIFT", 4)]),
]


# ============================================================================
# Case and timeline
# ============================================================================
class Case:
    def __init__(self, row):
        self.name = row["name"]
        self.ncurv = int(row["ncurv"])
        self.first_bc0 = int(row["first_bc0"])
        self.resync_wraps = [int(value) for value in row["resync_wraps"].split()]
        self.resync_lead = int(row["resync_lead"])
        self.lane_step_ps = int(row["lane_step_ps"])
        self.whole_early = int(row["whole_early"])
        self.release = int(row["release"]) if row["release"] else None
        self.launch_cycles = int(row["launch_cycles"]) if row["launch_cycles"] else None
        self.host = row.get("host") or None
        self.rgmii_ppm = int(row.get("rgmii_ppm") or 0)
        self.exp_ppm = int(row.get("exp_ppm") or 0)
        # Fast-command drift "ps/shift": peak in ps, triangle shifted by
        # shift crossings
        drift = (row.get("fc_drift") or "0/0").split("/")
        self.fc_drift_ps, self.fc_drift_shift = int(drift[0]), int(drift[1])
        self.faults = row.get("faults") or None
        # Table swap: "combination:count:4" loads one window of one
        # combination, "full:<spill>" every unit with the model's tables
        # of that spill threshold
        swap = row.get("swap") or ""
        self.full_tables = swap.split(":")[1] if swap.startswith("full:") else None
        self.swap = None if not swap else ("full",) if self.full_tables else \
            tuple(int(value, 0) for value in swap.split(":"))
        self.units = (row.get("units") or "").split()
        # Testbench hooks, passed as plusargs (name=value)
        self.hooks = (row.get("hooks") or "").split()
        # Clock loss "k/offset/crossings": the experiment time base stops
        # offset crossings after wrap k for the given number of crossings
        self.loss = None
        if row.get("loss"):
            wrap_index, offset, crossings = (int(value) for value in row["loss"].split("/"))
            self.loss = (self.wrap(wrap_index) + offset, crossings)
        self.host_log = None
        self.flash_dumps = None

        # Absolute crossings: wrap k is the k-th BC0 after the first one.
        # A block "k/offset/mode:crossings:seed+..." starts offset crossings
        # after wrap k and holds its model segments back to back.
        self.orbit_phase = (-self.first_bc0) % ORBIT
        self.blocks = []
        for text in row["blocks"].split(";"):
            wrap_index, offset, segments = text.split("/")
            parts = []
            for item in segments.split("+"):
                mode, crossings, seed = item.split(":")
                parts.append((mode, int(crossings), int(seed)))
            start = self.wrap(int(wrap_index)) + int(offset)
            self.blocks.append((start, sum(crossings for _, crossings, _ in parts), parts))
        if len(self.blocks) > 2:
            raise SystemExit(f"{self.name}: the testbench takes at most two stimulus blocks")
        if self.loss and not (len(self.blocks) == 2 and self.blocks[0][0] + self.blocks[0][1] <= self.loss[0]
                              and sum(self.loss) < self.blocks[1][0]):
            raise SystemExit(f"{self.name}: a clock loss lies between the two stimulus blocks")
        self.first = self.blocks[0][0]
        self.lines = sum(length for _, length, _ in self.blocks)
        self.resyncs = [self.wrap(k) - self.resync_lead for k in self.resync_wraps]
        last = max(start + length for start, length, _ in self.blocks)
        self.end = last + NOMINAL_LATENCY + 16 + int(row.get("tail") or 0)
        # An off-time BC0 (faults item bc0) and the on-time BC0 that returns
        # the counter split the compared crossings in three windows
        self.move = bc0_check.move(self)

    def wrap(self, index):
        return self.first_bc0 + index * ORBIT

    def board_crossing(self, absolute):
        return (absolute + self.orbit_phase) % ORBIT

    def line_of(self, absolute):
        """Line of the stimulus files that holds absolute crossing A, or None."""
        base = 0
        for start, length, _ in self.blocks:
            if start <= absolute < start + length:
                return base + absolute - start
            base += length
        return None

    def windows(self):
        """Compared crossings, one list per reset, resync or clock loss."""
        stimulus = [a for start, length, _ in self.blocks for a in range(start, start + length)]
        if self.move:
            return bc0_check.windows(self, stimulus)
        if self.loss:
            return [[a for a in stimulus if a < self.loss[0]], [a for a in stimulus if a >= sum(self.loss)]]
        bounds = [(-1, None)]
        for resync in self.resyncs:
            restart = next(a for a in range(resync + 1, resync + ORBIT + 1) if self.board_crossing(a) == 0)
            bounds.append((resync, restart))
        result = []
        for index, (_, restart) in enumerate(bounds):
            low = restart if restart is not None else -1
            high = bounds[index + 1][0] - CUT_BEFORE_RESYNC if index + 1 < len(bounds) else float("inf")
            result.append([a for a in stimulus if low <= a < high])
        return result


def load_cases(path):
    with open(path, newline="") as handle:
        return {row["name"]: Case(row) for row in csv.DictReader(handle)}


# ============================================================================
# Stimulus from the model
# ============================================================================
def make_stimulus(case, model, directory):
    stimulus = directory / "stimulus"
    if stimulus.exists():
        shutil.rmtree(stimulus)
    stimulus.mkdir(parents=True)
    contents = {"links.hex": [], "frames.hex": [], "trunc.hex": []}
    index = 0
    for start, _, parts in case.blocks:
        offset = 0
        for mode, crossings, seed in parts:
            part = directory / f"segment{index}"
            first_crossing = case.board_crossing(start + offset)
            command = [sys.executable, "-m", "l1model", "stimulus", "--ncurv", str(case.ncurv),
                       "--crossings", str(crossings), "--seed", str(seed), "--mode", mode,
                       "--first-crossing", str(first_crossing), "--out", str(part.resolve())]
            print(" ".join(command[1:]), flush=True)
            subprocess.run(command, cwd=model, check=True, stdout=subprocess.DEVNULL,
                           env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
            for name in contents:
                lines = (part / name).read_text().split()
                if len(lines) != crossings:
                    raise SystemExit(f"{part / name}: {len(lines)} lines, expected {crossings}")
                contents[name] += lines
            for combination in range(4):
                table = f"table_c{combination}.hex"
                if index == 0:
                    shutil.copy(part / table, stimulus / table)
                elif not filecmp.cmp(part / table, stimulus / table, shallow=False):
                    raise SystemExit(f"{part / table} differs from the first segment's table")
            offset += crossings
            index += 1
    for name, lines in contents.items():
        (stimulus / name).write_text("\n".join(lines) + "\n")
    if case.swap:
        table_swap(case, model, stimulus, directory)
    relock_check.idle_frames(stimulus / "idle_frames.hex", case.ncurv)
    return stimulus


def table_swap(case, model, stimulus, directory):
    """Shadow tables that the host loads: the most used window of one
    combination, every other entry of every unit zero because the shadow
    copies start empty. Writes the expected frames and records with those
    tables and the host script part that loads and arms them."""
    sys.path.insert(0, str(Path(model).resolve()))
    from l1model.datapath import decode_links, lookups
    from l1model.formats import parse_links_line
    from l1model.tables import Config, read_tables
    config = Config(ncurv=case.ncurv)
    tables = read_tables(str(stimulus), config)
    lines = (stimulus / "links.hex").read_text().split()
    words = [parse_links_line(line) for line in lines]
    if case.full_tables:
        return full_table_swap(case, model, words, config, stimulus, directory)
    combination, count = case.swap[:2]
    hits = [0] * 2048
    for line_words in words:
        positions = decode_links(line_words)[0]
        for sector in range(4):
            for read in lookups(sector, combination, positions, tables, config):
                hits[read.index] += 1
    start = max(range(0, 2048 - count + 1), key=lambda first: sum(hits[first:first + count]))
    loaded = [[0] * 2048 for _ in range(4)]
    loaded[combination][start:start + count] = tables[combination][start:start + count]
    expected_after_swap(case, words, loaded, config, stimulus)
    script = []
    for sector in range(4):
        address = 0x0010_0000 + 2048 * (4 * sector + combination) + start
        values = " ".join(f"{value:#07x}" for value in loaded[combination][start:start + count])
        script.append(f"write {address:#010x} {values}")
    for sector in range(4):
        script.append(f"read {0x0010_0000 + 2048 * (4 * sector + combination) + start:#010x} {count}")
    (directory / "table_load.host").write_text("\n".join(script) + "\n")
    print(f"{case.name}: shadow tables hold entries {start} to {start + count - 1} of combination {combination}, "
          f"{sum(hits[start:start + count])} of {sum(hits)} lookups", flush=True)


def expected_after_swap(case, words, loaded, config, stimulus):
    from l1model.datapath import process_crossing
    absolutes = [a for block_start, length, _ in case.blocks for a in range(block_start, block_start + length)]
    frames, records = [], []
    for absolute, line_words in zip(absolutes, words):
        result = process_crossing(line_words, loaded, config, case.board_crossing(absolute))
        frames.append(f"{result.frame:018x}")
        records.append(f"{result.truncation:016x}")
    (stimulus / "frames_new.hex").write_text("\n".join(frames) + "\n")
    (stimulus / "trunc_new.hex").write_text("\n".join(records) + "\n")


def full_table_swap(case, model, words, config, stimulus, directory):
    """Every unit's shadow table loaded with the model's tables of another
    spill threshold, 64 words per request, and a sample read back."""
    from l1model.tables import read_tables
    target = directory / "tables_new"
    subprocess.run([sys.executable, "-m", "l1model", "tables", "--ncurv", str(case.ncurv), "--spill",
                    case.full_tables, "--out", str(target.resolve())], cwd=model, check=True,
                   stdout=subprocess.DEVNULL, env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
    loaded = read_tables(str(target), config)
    expected_after_swap(case, words, loaded, config, stimulus)
    script = []
    for sector in range(4):
        for combination in range(4):
            base = 0x0010_0000 + 2048 * (4 * sector + combination)
            for first in range(0, 2048, 64):
                values = " ".join(f"{value:#07x}" for value in loaded[combination][first:first + 64])
                script.append(f"write {base + first:#010x} {values}")
    for sector in range(4):
        for combination in range(4):
            base = 0x0010_0000 + 2048 * (4 * sector + combination)
            script.append(f"read {base + 64 * (5 * sector + 3 * combination) % 2048:#010x} 64")
    (directory / "table_load.host").write_text("\n".join(script) + "\n")
    changed = sum(a != b for old, new in zip(read_tables(str(stimulus), config), loaded) for a, b in zip(old, new))
    print(f"{case.name}: all 16 units loaded with the tables of spill {case.full_tables}, {changed} of 8192 "
          f"entries differ from the built tables", flush=True)


def swap_crossing(case, run, crossing_time, checks):
    """Absolute crossing of the RUN_BOUNDARY command that takes the swap,
    from the first arm write at the pins and its answer. An arm whose answer
    is lost to an Ethernet reset is bounded by the end of that reset."""
    log = EthLog(run.path, case.host_log)
    from proto.datagram import decode_request
    from board_reference import BoardReference
    reference = BoardReference(case.ncurv)
    arm = None
    for index, (_, errors, raw) in sorted(log.sent.items()):
        kind, frame = reference.classify(raw, errors)
        if kind != "register":
            continue
        request, _ = decode_request(frame.fields["payload"])
        if request and request.opcode == 3 and request.address == 0x0001_0010 and request.data[:1] == (2,) \
                and arm is None:
            arm = (log.times[index][1], request.session, request.sequence)
    answer = None
    if arm is not None:
        for start, response in retry_check.register_answers(log):
            if start > arm[0] and (response.session, response.sequence) == arm[1:] and response.status < 0x80:
                answer = start
                break
        cut = [end for start, end in log.intervals("eth") if arm[0] < start < arm[0] + 10_000_000 and end]
        if answer is None and cut:
            answer = cut[0]
    if arm is None or answer is None:
        checks.check(False, "table swap armed over Ethernet", "no arm write with its response in the log")
        return None
    margin = 3 * run.number("crossing_centi") / 100
    boundaries = [a for a in range(case.first - 2000, case.end) if a % 997 == 500]
    taken = next((a for a in boundaries if crossing_time(a) > answer), None)
    close = [a for a in boundaries if arm[0] - margin < crossing_time(a) < answer + margin]
    checks.check(taken is not None and not close and case.line_of(taken) is not None,
                 "swap armed between two RUN_BOUNDARY commands, inside the stimulus",
                 f"armed {arm[0] / 1e6:.3f} to {answer / 1e6:.3f} us, RUN_BOUNDARY at absolute {taken}")
    return taken


# ============================================================================
# Build and run
# ============================================================================
def design_default(name):
    """Default of a trigger_board parameter, read from the RTL."""
    text = (REPOSITORY / "rtl" / "top" / "trigger_board.v").read_text()
    match = re.search(rf"parameter\s+{name}\s*=\s*(\d+)", text)
    if match is None:
        raise SystemExit(f"run_boardtb: no default of {name} in trigger_board.v")
    return int(match.group(1))


def shortened_copies(directory, full):
    """Copies of the files of SHORTENED with the testbench values, or none
    with the design's own settings; returns the list of copies."""
    directory.mkdir(parents=True, exist_ok=True)
    copies = []
    if full:
        return copies
    for name, anchor, values in SHORTENED:
        text = (REPOSITORY / name).read_text()
        if text.count(anchor) != 1:
            raise SystemExit(f"run_boardtb: {name} must hold the line {anchor.strip()!r} once")
        added = "".join(f"        , .{parameter} ({value})\n" for parameter, value in values)
        copy = directory / Path(name).name
        copy.write_text(text.replace(anchor, added + anchor))
        copies.append(copy)
    return copies


def build_parameters(case):
    """Parameters of tb_board: map size, and the output timing of the case
    or the design's own defaults."""
    release = case.release if case.release is not None else design_default("RELEASE")
    launch_cycles = case.launch_cycles if case.launch_cycles is not None else design_default("LAUNCH_CYCLES")
    return {"NCURV": case.ncurv, "RELEASE": release, "LAUNCH_CYCLES": launch_cycles}


def compile_bench(case, stimulus, directory, log_name="compile.log", full=False, edited=()):
    """Icarus build of the testbench and the design, four-state, with the pad
    and board delays of the SRAM bus. Edited copies replace the design files
    of the same name."""
    parameters = [f"-Ptb_board.{name}={value}" for name, value in build_parameters(case).items()]
    for combination in range(4):
        parameters.append(f'-Ptb_board.TABLE_FILE{combination}="{(stimulus / f"table_c{combination}.hex").resolve()}"')
    parameters += ["-Ptb_board.SRAM_BOARD_PS=2700", "-Ptb_board.SRAM_CLOCK_OUT=3000", "-Ptb_board.SRAM_HOLD_OUT=1300",
                   "-Ptb_board.SRAM_LOW_Z=1300", "-Ptb_board.SRAM_HIGH_Z=3000"]
    copies = shortened_copies(directory / "shortened", full) + list(edited)
    design = [path for path in DESIGN if path.name not in {copy.name for copy in copies}] + copies
    image = directory / "tb_board.vvp"
    command = ["iverilog", "-g2012", "-Wno-timescale", "-DTRELLIS_IO_OUT_DELAY=2700", "-DTRELLIS_IO_IN_DELAY=500",
               "-o", str(image), "-s", "tb_board"] + parameters + [f"-I{path}" for path in INCLUDES]
    sources = [str(path) for path in BENCH + design + MODELS]
    result = subprocess.run(command + sources, capture_output=True, text=True)
    (directory / log_name).write_text(" ".join(command + sources) + "\n" + result.stdout + result.stderr)
    return image if result.returncode == 0 else None


def source_digest(paths, command):
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sorted(paths):
        digest.update(str(path).encode())
        digest.update(Path(path).read_bytes())
    return digest.hexdigest()


def verilator_build(case, out, jobs, full=False, coverage=False):
    """Verilator build shared by every case of the same parameters. The first
    run builds under a lock and the others wait and reuse it, while the
    design and the bench are unchanged. Returns (binary or None, tables
    directory, note)."""
    parameters = build_parameters(case)
    key = "vlt_n{NCURV}_r{RELEASE}_l{LAUNCH_CYCLES}".format(**parameters) + ("_full" if full else "") \
        + ("_cov" if coverage else "")
    directory = Path(out).resolve() / key
    directory.mkdir(parents=True, exist_ok=True)
    with open(directory / "build.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        # The simulation reads the tables when it starts, so new model
        # tables replace the old files one by one without a rebuild
        tables, fresh = directory / "tables", directory / "tables_fresh"
        subprocess.run([sys.executable, "-m", "l1model", "tables", "--ncurv", str(case.ncurv),
                        "--out", str(fresh)], cwd=REPOSITORY / "model", check=True,
                       stdout=subprocess.DEVNULL, env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
        tables.mkdir(exist_ok=True)
        for k in range(4):
            name = f"table_c{k}.hex"
            if not (tables / name).exists() or not filecmp.cmp(fresh / name, tables / name, shallow=False):
                os.replace(fresh / name, tables / name)
        models = directory / "models"
        applied = prepare_models(models)
        copies = shortened_copies(directory / "shortened", full)
        command = ["verilator", "--binary", "--timing", "-O3", "--top-module", "tb_board", "-Mdir",
                   str(directory / "obj"), "--build-jobs", str(jobs), "-MAKEFLAGS",
                   "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-TIMESCALEMOD", f"-I{REPOSITORY / 'tb' / 'board'}"]
        if coverage:
            command.append("--coverage-line")
        command += [f"-G{name}={value}" for name, value in parameters.items()]
        command += [f'-GTABLE_FILE{k}="{tables / f"table_c{k}.hex"}"' for k in range(4)]
        for folder in sorted({path.parent for path in DESIGN}):
            command += ["-y", str(folder)]
        sources = [str(path) for path in BENCH + copies + sorted(models.glob("*.v"))]
        design = [path for path in DESIGN if path.name not in {copy.name for copy in copies}]
        digest = source_digest([Path(s) for s in sources] + design + [REPOSITORY / "tb" / "board" / "host_pipe.vh"],
                               command)
        binary = directory / "obj" / "Vtb_board"
        stamp = directory / "build.stamp"
        if binary.exists() and stamp.exists() and stamp.read_text() == digest:
            return binary, tables, f"reused {key}"
        if stamp.exists():
            stamp.unlink()
        started = time.time()
        with open(directory / "verilate.log", "w") as output:
            output.write(" ".join(command + sources) + "\n" + f"model edits: {applied}\n")
            output.flush()
            # Under make the inherited jobserver flags would hold the compile
            # to one job, because the pipe of the jobserver is not passed on
            environment = {name: value for name, value in os.environ.items()
                           if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
            result = subprocess.run(command + sources, stdout=output, stderr=subprocess.STDOUT, cwd=directory,
                                    env=environment)
        if result.returncode != 0 or not binary.exists():
            return None, tables, f"see {directory / 'verilate.log'}"
        stamp.write_text(digest)
        return binary, tables, f"built {key} in {time.time() - started:.0f} s"


def run_with_host(command, script, directory, log_name, extra=(), limit=1800):
    """Simulation with the host process behind two named pipes."""
    commands, events = directory / "host_commands.fifo", directory / "host_events.fifo"
    for pipe in (commands, events):
        if pipe.exists():
            pipe.unlink()
        os.mkfifo(pipe)
    host_log = directory / log_name
    with open(directory / "vvp.log", "w") as output, open(directory / "host.out", "w") as host_output:
        simulation = subprocess.Popen(command + [f"+host_in={commands}", f"+host_out={events}"],
                                      stdout=output, stderr=subprocess.STDOUT)
        host = subprocess.Popen([sys.executable, str(HOST_PROCESS), "--commands", str(commands), "--events",
                                 str(events), "--log", str(host_log), "--script", str(script),
                                 "--include", str(directory)] + list(extra),
                                stdout=host_output, stderr=subprocess.STDOUT,
                                env=dict(os.environ, PYTHONDONTWRITEBYTECODE="1"))
        try:
            simulation.wait(timeout=limit)
            host.wait(timeout=60)
        except subprocess.TimeoutExpired:
            simulation.kill()
            host.kill()
            simulation.wait()
            host.wait()
    return simulation.returncode, host.returncode


def l1a_at(absolute):
    """L1A crossings of the testbench's fast-command stream."""
    def primary(value):
        return value >= 0 and (value * 37 + 11) % 53 == 0
    return primary(absolute) or (primary(absolute - 1) and (absolute - 1) // 53 % 4 == 0) \
        or (primary(absolute - 3) and (absolute - 3) // 53 % 4 == 2)


def fault_file(case, directory):
    """Planted link faults of the case, as absolute crossings."""
    path = directory / "faults.txt"
    lines = []
    for item in (case.faults or "").split():
        kind, link, place, bit = item.split(":")
        wrap_index, offset = place.split("+")
        absolute = case.wrap(int(wrap_index)) + int(offset)
        if kind in ("fc", "bc0") and (absolute % 997 == 500 or l1a_at(absolute)
                                      or case.board_crossing(absolute) == 0 or absolute in case.resyncs):
            raise SystemExit(f"{case.name}: planted fast-command fault on a command word at {absolute}")
        # An off-time BC0 is a valid command word, so it may fall in a block
        if kind == "bc0":
            lines += [f"fc {int(link)} {absolute} {flag}" for flag in bc0_check.BC0_BITS]
            continue
        if case.line_of(absolute) is not None:
            raise SystemExit(f"{case.name}: planted link fault inside a stimulus block at {absolute}")
        lines.append(f"{kind} {int(link)} {absolute} {int(bit)}")
    path.write_text("\n".join(lines) + "\n")
    return path


def simulate(case, launch, stimulus, directory, plusargs=(), limit=1800):
    """Run the simulation; launch is the command that starts it, plusargs
    are added to the case's, and limit is the wall time in seconds of a run
    with a host."""
    log = directory / "run.log"
    command = launch + [f"+stimulus={stimulus.resolve()}", f"+log={log.resolve()}",
               f"+first={case.blocks[0][0]}", f"+lines={case.blocks[0][1]}", f"+orbit_phase={case.orbit_phase}",
               f"+end={case.end}", f"+lane_step_ps={case.lane_step_ps}", f"+whole_early={case.whole_early}",
               f"+rgmii_ppm={case.rgmii_ppm}", f"+exp_ppm={case.exp_ppm}"]
    if case.faults:
        command.append(f"+faults={fault_file(case, directory).resolve()}")
    if case.fc_drift_ps:
        command += [f"+fc_drift_ps={case.fc_drift_ps}", f"+fc_drift_shift={case.fc_drift_shift}"]
    if case.loss:
        command += [f"+loss_at={case.loss[0]}", f"+loss_crossings={case.loss[1]}"]
    command += [f"+{hook}" for hook in case.hooks]
    if len(case.blocks) > 1:
        command += [f"+second={case.blocks[1][0]}", f"+second_lines={case.blocks[1][1]}"]
    if len(case.resyncs) > 2:
        raise SystemExit(f"{case.name}: the testbench takes at most two resyncs")
    for index, resync in enumerate(case.resyncs, start=1):
        command.append(f"+resync{index}={resync}")
    dumps = directory / "flash_dumps.txt"
    dumps.write_text("".join(f"{first} {length}\n" for first, length in dump_ranges()))
    (directory / "flash").mkdir(exist_ok=True)
    for old in (directory / "flash").glob("flash_*.hex"):
        old.unlink()
    command += [f"+flash_dumps={dumps.resolve()}", f"+flash_dump_dir={(directory / 'flash').resolve()}"]
    command += list(plusargs)
    started = time.time()
    if case.host:
        code, host_code = run_with_host(command, CASE_DIRECTORY / case.host, directory, "host.log", limit=limit)
        print(f"{case.name}: host process exit {host_code}", flush=True)
    else:
        with open(directory / "vvp.log", "w") as output:
            code = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.time() - started
    print(f"{case.name}: simulation of {case.end} crossings took {seconds:.0f} s (exit {code})", flush=True)
    return code, seconds


def framer_workaround(directory):
    """Copy of out_framer.v with the frame register declared before its first use."""
    source = REPOSITORY / "rtl" / "core" / "out_framer.v"
    lines = source.read_text().splitlines(keepends=True)
    declaration = "    reg  [71:0] frame;\n"
    if declaration not in lines:
        return None
    lines.remove(declaration)
    anchor = next(index for index, line in enumerate(lines) if line.strip().startswith("initial begin"))
    lines.insert(anchor, declaration)
    copy = directory / "workaround" / "out_framer.v"
    copy.parent.mkdir(exist_ok=True)
    copy.write_text("".join(lines))
    if sorted(lines) != sorted(source.read_text().splitlines(keepends=True)):
        return None
    return copy


# ============================================================================
# Log of the run
# ============================================================================
def value(text, base=10):
    """Integer of a logged field, None when it holds X or Z bits."""
    try:
        return int(text, base)
    except ValueError:
        return None


class Run:
    def __init__(self, path):
        self.path = path
        self.parameters = {}
        self.events = []
        self.frames = []
        self.edges = []
        self.records = []
        self.drops = []
        self.words = []
        self.ethernet = 0
        self.finished = False
        self.unparsed = []
        with open(path) as handle:
            for number, line in enumerate(handle, start=1):
                try:
                    self.parse(line.split())
                except (ValueError, IndexError):
                    self.unparsed.append(number)

    def parse(self, fields):
        if not fields:
            return
        kind = fields[0]
        if kind == "F":
            self.frames.append((int(fields[1]), value(fields[2], 16), value(fields[3], 16)))
        elif kind == "C":
            self.edges.append((int(fields[1]), fields[2]))
        elif kind == "R":
            self.records.append((int(fields[1]), value(fields[2]), value(fields[3]), value(fields[4], 16),
                                 value(fields[5], 16)))
        elif kind == "V":
            self.drops.append((int(fields[1]), value(fields[2]), value(fields[3], 16)))
        elif kind == "X":
            self.words.append((int(fields[1]), value(fields[2]), value(fields[3]), value(fields[4], 16),
                               value(fields[5], 16)))
        elif kind == "E":
            self.events.append((int(fields[1]), fields[2], fields[3]))
        elif kind == "P":
            self.parameters[fields[1]] = fields[2:]
        elif kind in ("HS", "HR"):
            self.ethernet += 1
        elif kind == "END":
            self.finished = True
        else:
            raise ValueError(kind)

    def number(self, key, index=0):
        return int(self.parameters[key][index])


# ============================================================================
# Checks
# ============================================================================
class Checks:
    def __init__(self, quiet=False):
        self.results = []
        self.quiet = quiet

    def note(self, text):
        if not self.quiet:
            print(text, flush=True)

    def check(self, ok, name, detail=""):
        self.results.append((bool(ok), name))
        if not self.quiet:
            print(f"{'PASS' if ok else 'FAIL'}  {name}{'  (' + detail + ')' if detail else ''}", flush=True)

    def failed(self):
        return [name for ok, name in self.results if not ok]

    def summary(self, label):
        passed = sum(ok for ok, _ in self.results)
        failed = len(self.results) - passed
        print(f"{label}: {passed} passed, {failed} failed", flush=True)
        return failed == 0


def read_hex(path):
    return [int(value, 16) for value in Path(path).read_text().split()]


def frame_fields(frame):
    candidates = [(frame >> (54 - 18 * k)) & 0x3FFFF for k in range(4)]
    bits = 0
    for candidate in candidates:
        bits = (bits << 3) | (candidate & 7)
    return {
        "candidates": [candidate >> 3 for candidate in candidates],
        "board_valid": bits >> 11 & 1,
        "label": bits >> 4 & 0x7F,
        "board_over": bits >> 2 & 3,
        "sector_over": bits >> 1 & 1,
        "parity": bits & 1,
    }


def check_run(case, run, expected_dir, checks):
    crossing_ps = run.number("crossing_centi") / 100.0
    start_ps = run.number("start_centi") / 100.0
    bit_ps = crossing_ps / BITS_PER_CROSSING

    def crossing_time(absolute):
        return math.floor((run.number("start_centi") + absolute * run.number("crossing_centi")
                           + time_shift(case, run, absolute) + 50) / 100)

    def absolute_of(time_ps, board_crossing, lag):
        """Absolute crossing with this board number whose nominal time is about lag crossings before."""
        guess = round((time_ps - start_ps) / crossing_ps) - lag
        shift = (board_crossing - case.board_crossing(guess) + ORBIT // 2) % ORBIT - ORBIT // 2
        return guess + shift

    checks.check(run.finished, "simulation reaches its planned end")
    checks.check(not run.unparsed, "every line of the simulation log parsed", f"lines {run.unparsed[:5]}")
    second = (case.blocks[1][0], case.blocks[1][1]) if len(case.blocks) > 1 else (0, 0)
    checks.check(run.number("orbit_phase") == case.orbit_phase and run.number("first") == case.first
                 and run.number("lines") == case.blocks[0][1]
                 and (run.number("second"), run.number("second", 1)) == second,
                 "testbench ran the planned timeline")

    # Board state before and during the stimulus
    valid_rise = [t for t, kind, value in run.events if kind == "board_valid" and value == "1"]
    valid_fall = [t for t, kind, value in run.events if kind == "board_valid" and value == "0" and t > 0]
    first_time = crossing_time(case.first)
    # After its first rise board_valid may drop only with timing_valid, which a
    # resync or a core reset clears until the next BC0, and rises with it again
    timing_rise = [t for t, kind, value in run.events if kind == "timing_valid" and value == "1"]
    timing_fall = [t for t, kind, value in run.events if kind == "timing_valid" and value == "0" and t > 0]
    # A clock loss clears board_valid when the controller enters FALLBACK,
    # and the relock raises it with the controller's RUN
    loss_fall, loss_rise = [], []
    if case.loss:
        loss_start = crossing_time(case.loss[0])
        loss_fall = [t for t in valid_fall if loss_start < t <= loss_start + clockloss_check.DETECTION_PS][:1]
        loss_rise = [t for t in valid_rise if t > crossing_time(sum(case.loss))][:1]
    # A lost multiplier lock clears it with the core reset of PLL_RESET, and
    # the relock raises it with RUN
    lock_drop = int(run.parameters.get("lock_drop", ["-1"])[0])
    if lock_drop >= 0:
        loss_rise += [t for t in valid_rise if t > crossing_time(lock_drop)][:1]
    unexplained = [t for t in valid_fall if t not in loss_fall and not any(abs(t - u) <= 10_000 for u in timing_fall)]
    unexplained += [t for t in valid_rise[1:] if t not in loss_rise
                    and not any(abs(t - u) <= 10_000 for u in timing_rise)]
    checks.check(len(valid_rise) >= 1 and valid_rise[0] < first_time and len(valid_rise) == len(valid_fall) + 1
                 and not unexplained,
                 "board_valid rises before the stimulus and drops only with timing_valid",
                 (f"rise at {valid_rise[0] / 1e6:.3f} us, stimulus from {first_time / 1e6:.3f} us, "
                  f"{len(valid_fall)} drops, {len(unexplained)} without timing_valid") if valid_rise else "never")
    resync_events = [t for t, kind, _ in run.events if kind == "resync"]
    checks.check(len(resync_events) == len(case.resyncs), "every resync command is decoded",
                 f"{len(resync_events)} of {len(case.resyncs)}")

    # Output words at the pins. A host core reset stops the output
    # serializers, so the words from its start until timing_valid rises again
    # are left out and counted.
    started = valid_rise[0] if valid_rise else float("inf")
    core_resets = []
    for t, kind, level in run.events:
        if kind == "rst_core" and level == "1" and t > started:
            back = [u for u, other, value in run.events if other == "timing_valid" and value == "1" and u > t]
            core_resets.append((t - run.number("crossing_centi") / 100, back[0] if back else float("inf")))
    # The output words from a clock loss until the relock raises board_valid
    # are decided by the clock-loss checks
    if case.loss:
        back = loss_rise[0] if loss_rise else float("inf")
        core_resets.append((crossing_time(case.loss[0]), back))
        checks.note(f"  {sum(1 for t, _, _ in run.frames if core_resets[-1][0] <= t <= back)} output words from the "
                    f"clock loss to the return of board_valid left to the clock-loss checks")
    running = [(t, frame, clock) for t, frame, clock in run.frames
               if t > started and not any(low <= t <= high for low, high in core_resets)]
    if core_resets:
        left_out = sum(1 for t, _, _ in run.frames if any(low <= t <= high for low, high in core_resets))
        checks.note(f"  {left_out} output words left out from each core reset to timing_valid: "
                    + ", ".join(f"{low / 1e6:.3f} to {high / 1e6:.3f} us" for low, high in core_resets))
    check_clock(run, checks, crossing_ps)

    # Frames by crossing slot; the phase of the first frame, taken within
    # half a crossing, is kept for all
    frame_at = {}
    phase0 = None
    for t, frame, _ in running:
        slot = (t - start_ps) / crossing_ps
        if phase0 is None:
            phase0 = slot - round(slot)
        frame_at[round(slot - phase0)] = (t, frame)

    expected_frames = read_hex(expected_dir / "frames.hex")
    expected_trunc = read_hex(expected_dir / "trunc.hex")
    if case.swap:
        taken = swap_crossing(case, run, crossing_time, checks)
        new_frames = read_hex(expected_dir / "frames_new.hex")
        new_trunc = read_hex(expected_dir / "trunc_new.hex")
        # A swap outside the stimulus leaves every line on the old tables
        first = case.line_of(taken) if taken is not None else None
        first = len(expected_frames) if first is None else first
        changed = sum(a != b for a, b in zip(expected_frames[first:], new_frames[first:]))
        checks.check(changed >= 20, "the new tables change the frames after the swap",
                     f"{changed} of {len(expected_frames) - first} crossings")
        expected_frames = expected_frames[:first] + new_frames[first:]
        expected_trunc = expected_trunc[:first] + new_trunc[first:]
        (expected_dir / "trunc_swapped.hex").write_text("\n".join(f"{v:016x}" for v in expected_trunc) + "\n")
    links = read_hex(expected_dir / "links.hex")
    checks.check(len(expected_frames) == case.lines and len(expected_trunc) == case.lines,
                 "expected files hold one line per stimulus crossing",
                 f"{len(expected_frames)} frames, {len(expected_trunc)} records, {case.lines} crossings")
    check_valid(case, run, expected_dir, expected_frames, checks)

    # Truncation records by absolute crossing
    drops, words, records = {}, {}, {}
    for t, bx, drop in run.drops:
        if bx is not None:
            drops.setdefault(absolute_of(t, bx, 6), []).append(drop)
    for t, bx, valid, link_ok, overflow in run.words:
        if bx is not None:
            words.setdefault(absolute_of(t, bx, 5), []).append((valid, link_ok, overflow))
    for t, bx, board_over, sector_over, candidates in run.records:
        if bx is not None:
            records.setdefault(absolute_of(t, bx, 10), []).append((board_over, sector_over, candidates))

    tap_delay = run.number("fc_tap") * 25
    eclk_rise = run.number("eclk_rise")
    latencies = []
    wraps_seen = set()
    shifts = bc0_check.window_shifts(case, len(case.windows()))
    for index, compared in enumerate(case.windows()):
        label = "after reset" if index == 0 else "after the clock's return" if case.loss else f"after resync {index}"
        # While an off-time BC0 holds the counter back, frames leave later by its lag
        shift = shifts[index]
        if case.move:
            label = bc0_check.LABELS[index]

        def expected_frame(absolute):
            line = case.line_of(absolute)
            return expected_frames[line] if line is not None and line < len(expected_frames) else None

        # Latency acquisition: the one lag at which the candidates and
        # board_over of the first frames match, whatever their label and order
        def content(frame):
            fields = frame_fields(frame)
            return sorted(fields["candidates"]), fields["board_over"]

        probe = [a for a in compared[:400] if expected_frame(a) is not None]
        score = {lag: sum(frame_at.get(a + lag, (0, None))[1] is not None
                          and content(frame_at[a + lag][1]) == content(expected_frame(a)) for a in probe)
                 for lag in range(16, 64)}
        ranked = sorted(score, key=score.get, reverse=True)
        found = bool(probe) and score[ranked[0]] >= 0.9 * len(probe) and score[ranked[1]] < 0.5 * len(probe)
        lags = [ranked[0]] if found else []
        lag = ranked[0] if found else NOMINAL_LATENCY + shift
        checks.check(found, f"{label}: output frames found at one latency",
                     f"{score[ranked[0]]} of {len(probe)} at {ranked[0]} crossings, next {score[ranked[1]]}")
        label_score = {value: sum(frame_at.get(a + value, (0, None))[1] is not None
                                  and frame_fields(frame_at[a + value][1])["label"] == case.board_crossing(a) % 128
                                  for a in probe) for value in range(16, 64)}
        label_lags = [value for value in label_score if probe and label_score[value] >= 0.9 * len(probe)]
        checks.note(f"{label}: content found {lags} crossings later, label N mod 128 found {label_lags} crossings later")

        frame_bad = {"candidates": 0, "board_valid": 0, "label": 0, "board_over": 0, "sector_over": 0,
                     "parity": 0, "missing": 0}
        trunc_bad = {"vote_drop": 0, "sector_over": 0, "board_over": 0, "link_overflow": 0, "missing": 0}
        service_bad = 0
        times = set()
        shown = 0
        for absolute in compared:
            expected = expected_frame(absolute)
            received = frame_at.get(absolute + lag)
            if expected is None or received is None:
                frame_bad["missing"] += 1
            else:
                if content(received[1]) == content(expected):
                    times.add(received[0] - crossing_time(absolute))
                if received[1] != expected:
                    got, want = frame_fields(received[1]), frame_fields(expected)
                    for key in want:
                        if got[key] != want[key]:
                            frame_bad[key] += 1
                    if shown < 5:
                        shown += 1
                        checks.note(f"  crossing {case.board_crossing(absolute)}: frame {received[1]:018x}, "
                                    f"model {expected:018x}")
            line = case.line_of(absolute)
            trunc = expected_trunc[line] if line is not None and line < len(expected_trunc) else None
            drop, word, record = drops.get(absolute, []), words.get(absolute, []), records.get(absolute, [])
            if trunc is None or len(drop) != 1 or len(word) != 1 or len(record) != 1:
                trunc_bad["missing"] += 1
                continue
            valid, link_ok, overflow = word[0]
            board_over, sector_over, _ = record[0]
            service_bad += not (valid == 1 and link_ok == 0xFFFFFF)
            trunc_bad["vote_drop"] += drop[0] != (trunc >> 30) & 0xFFFFFFFF
            trunc_bad["sector_over"] += sector_over != (trunc >> 26) & 0xF
            trunc_bad["board_over"] += board_over != (trunc >> 24) & 3
            trunc_bad["link_overflow"] += overflow != trunc & 0xFFFFFF
            if case.board_crossing(absolute) in (ORBIT - 1, 0) and expected is not None and received is not None:
                segments = any(stimulus_line >> (12 * link + 11) & 1 for link in range(LINKS)
                               for stimulus_line in [links[case.line_of(absolute)]])
                if segments and received[1] == expected and drop[0] == (trunc >> 30) & 0xFFFFFFFF:
                    wraps_seen.add((index, case.board_crossing(absolute)))

        frame_errors = sum(frame_bad.values())
        trunc_errors = sum(trunc_bad.values())
        checks.check(frame_errors == 0, f"{label}: frames equal the model in {len(compared)} crossings",
                     ", ".join(f"{key} {value}" for key, value in frame_bad.items() if value) or "no difference")
        for key in ("vote_drop", "sector_over", "board_over", "link_overflow"):
            checks.check(trunc_bad[key] == 0 and trunc_bad["missing"] == 0,
                         f"{label}: {key} equals the model in {len(compared)} crossings",
                         f"{trunc_bad[key]} different, {trunc_bad['missing']} without a record")
        checks.check(service_bad == 0, f"{label}: all 24 links in service with xb_valid in every compared crossing",
                     f"{service_bad} crossings short")
        checks.check(compared and frame_bad["missing"] == 0,
                     f"{label}: {len(compared)} crossings compared as planned",
                     f"{len(compared) - frame_bad['missing']} compared")

        # Latency: at least 384 bit periods, and at most 384 bit periods after
        # the edge that captures the first bit (DELAYF delay plus capture wait)
        if times and found:
            latency = sorted(times)[len(times) // 2]
            arrival = crossing_time(compared[0]) + tap_delay
            # The edge clock is taken at the end, on the returned time base,
            # so a window before the loss takes it back by the shift
            moved = time_shift(case, run, sum(case.loss)) - time_shift(case, run, 0) if case.loss else 0
            edge = eclk_rise - (moved / 100 if case.loss and compared[0] < case.loss[0] else 0)
            capture = (edge - arrival) % bit_ps or bit_ps
            excess = latency - (NOMINAL_LATENCY + shift) * BITS_PER_CROSSING * bit_ps
            spread = max(times) - min(times)
            latencies.append(latency - shift * crossing_ps)
            checks.note(f"{label}: latency {latency} ps = {latency / bit_ps:.3f} bit periods = "
                  f"{latency / crossing_ps:.4f} crossings ({excess / bit_ps:+.3f} bit periods against 384); "
                  f"input cell delay {tap_delay + capture:.0f} ps (DELAYF {tap_delay} ps, capture wait {capture:.0f} ps); "
                  f"RELEASE {run.number('release')}, LAUNCH_CYCLES {run.number('launch_cycles')}, "
                  f"fc_slot {run.number('fc_slot')}")
            checks.check(-3 <= excess <= tap_delay + capture + 3 and spread <= 2,
                         f"{label}: pin-to-pin latency is {NOMINAL_LATENCY + shift} crossings plus the input "
                         f"cell delay", f"{excess / bit_ps:+.3f} bit periods, spread {spread} ps")
        else:
            checks.check(False, f"{label}: pin-to-pin latency is {NOMINAL_LATENCY + shift} crossings plus the "
                         f"input cell delay", "no frame matched")

    checks.check(len(latencies) == len(case.windows()) and max(latencies) - min(latencies) <= 2,
                 "latency identical after reset and after every resync",
                 " ".join(f"{value} ps" for value in latencies))
    checks.check((0, ORBIT - 1) in wraps_seen and (0, 0) in wraps_seen,
                 "orbit wrap compared: crossings 3563 and 0 in one window",
                 " ".join(f"{w}:{n}" for w, n in sorted(wraps_seen)))
    swaps = 1 if case.swap else 0
    checks.check(run.number("swap_count") == swaps, f"{swaps} table swap{'s' if swaps != 1 else ''} during the run",
                 f"swap_count {run.number('swap_count')}")
    checks.check(run.number("late_count") == 0, "framer counts no frame late for its release")

    if case.host:
        check_host(case, run, expected_dir, checks, crossing_time)
    check_models(run, checks)
    check_phase_copies(run, checks)
    reset_pulse_check.check_pulses(run, checks)
    if case.loss:
        log = EthLog(run.path, case.host_log)
        clockloss_check.check_clockloss(case, run, log, checks, crossing_time, frame_fields)
    if case.units:
        check_units(case, run, expected_dir, checks)
    return checks


def time_shift(case, run, absolute):
    """Shift in 0.01 ps of the fast-command word of absolute crossing A at
    the pins: the senders' lag behind the clock, and the time base's shift
    from the clock's return on."""
    shift = int(run.parameters.get("shift_centi", ["0"])[0])
    lag = int(run.parameters.get("link_shift_centi", ["0"])[0])
    return lag + (shift if case.loss and absolute >= sum(case.loss) else 0)


class BoardTiming:
    """Time base of the board testbench for the validity check: the frame of
    absolute crossing A leaves 32 crossings after A's start, later by the
    lag of an off-time BC0 while it holds the counter back."""

    def __init__(self, case, run):
        self.case = case
        self.run = run
        self.start_centi = run.number("start_centi")
        self.crossing_centi = run.number("crossing_centi")

    def time(self, absolute):
        return math.floor((self.start_centi + absolute * self.crossing_centi
                           + time_shift(self.case, self.run, absolute) + 50) / 100)

    def board_crossing(self, absolute):
        return self.case.board_crossing(absolute)

    def frame_crossing(self, t):
        absolute = round((t * 100 - self.start_centi) / self.crossing_centi) - NOMINAL_LATENCY
        shift = time_shift(self.case, self.run, absolute)
        departure = round((t * 100 - self.start_centi - shift) / self.crossing_centi)
        return departure - NOMINAL_LATENCY - (self.case.move.shift(departure) if self.case.move else 0)


def check_valid(case, run, expected_dir, expected_frames, checks):
    """Every frame with board_valid = 1, from the first one on and wherever
    it falls, equals the model of its crossing: the stimulus block's frame
    (with the tables in use) or the frame of idle links."""
    timing = BoardTiming(case, run)
    blocks, offset = [], 0
    for start, length, _ in case.blocks:
        blocks.append((start, expected_frames[offset:offset + length], None))
        offset += length
    model = relock_check.Model(blocks, read_hex(expected_dir / "idle_frames.hex"), timing)
    relock_check.check_valid_frames(run, model, timing, checks, minimum=min(200, case.lines),
                                    stretches=[("valid frames", 0, float("inf"))])


def check_clock(run, checks, crossing_ps):
    """Forwarded clock periods, high pulses and words from the first edge on.
    The controller's stops and every host core reset are left out; a host
    core reset stops the lanes at once, so it may cut the last pulse."""
    states = clockloss_check.controller_states(run.events)
    windows = relock_check.windows_from_states(states)
    for t, kind, level in run.events:
        if kind == "rst_core" and level == "1" and not any(a <= t <= b for a, b, _ in windows):
            end = next((u for u, other, v in run.events if other == "rst_core" and v == "0" and u > t), float("inf"))
            windows.append((t - crossing_ps, end, False))
    relock_check.check_forwarded_clock(run, None, checks, windows=windows)


def smoke_checks(run, checks):
    """Checks of a short run that ends before the first stimulus block:
    timeline, output words after RUN, models and unknown control outputs."""
    checks.check(run.finished, "simulation reaches its planned end")
    checks.check(not run.unparsed, "every line of the simulation log parsed", f"lines {run.unparsed[:5]}")
    rise = [t for t, kind, value in run.events if kind == "board_valid" and value == "1"]
    checks.check(len(rise) == 1, "board_valid rises once", f"at {rise[0] / 1e6:.3f} us" if rise else "never")
    running = [(t, frame, clock) for t, frame, clock in run.frames if rise and t > rise[0]]
    clock_bad = sum(clock != 0xFC0 for _, _, clock in running)
    checks.check(running and clock_bad == 0, "forwarded clock carries 111111000000 in every word after RUN",
                 f"{len(running)} words, {clock_bad} bad")
    parity_bad = sum(frame is None or bin(frame).count("1") % 2 for _, frame, _ in running)
    checks.check(running and parity_bad == 0, "every output frame after RUN has even parity and no X or Z bit",
                 f"{parity_bad} odd or unknown")
    check_models(run, checks)
    check_phase_copies(run, checks)


def check_models(run, checks):
    """The SRAM and flash models saw no timing or protocol error, and in the
    four-state run no control output was unknown from the end of its
    domain's reset."""
    if run.parameters.get("simulator", [""])[0] == "icarus":
        for group, title in UNKNOWN_GROUPS:
            entry = run.parameters.get(f"unknown_{group}")
            if entry is None or len(entry) != 4:
                checks.check(False, f"four-state: no unknown {title} control output from the end of its reset",
                             "not logged")
                continue
            armed, reset_end, count, first = (int(field) for field in entry)
            detail = (f"reset ended at {reset_end / 1e6:.3f} us, {count} times unknown"
                      + (f", first at {first / 1e6:.3f} us" if count else "")) if armed else "reset never ended"
            checks.check(armed == 1 and count == 0,
                         f"four-state: no unknown {title} control output from the end of its reset", detail)
    for name in ("sram0", "sram1", "flash"):
        entry = run.parameters.get(name)
        checks.check(entry is not None and entry[0] == "0", f"{name} model reports no error",
                     "not logged" if entry is None else f"{entry[0]} errors, counts {' '.join(entry[1:])}")


def check_phase_copies(run, checks):
    """The crossing buffers' phase copies, probed inside the RTL, differ
    from the timing unit's phase only while timing is invalid and the
    buffer's read is disabled."""
    entry = run.parameters.get("phase_copies")
    checks.check(entry is not None and len(entry) == 3 and entry[1] == "0",
                 "crossing buffers' phase copies differ from the timing phase only with timing invalid and "
                 "the read disabled",
                 "not logged" if entry is None or len(entry) != 3 else
                 f"{entry[0]} cycles with a copy differing, {entry[1]} of them with a read possible"
                 + (f", the first at {int(entry[2]) / 1e6:.3f} us" if entry[1] != "0" else ""))


# ============================================================================
# Four-state run: control outputs by domain
# ============================================================================
# Groups of tb_board.v: configuration (ext_clk_reset_n, led_n), core
# (out_clk_p, out_lane_p), Ethernet (rgmii_txc, rgmii_tx_ctl, mdc, mdio,
# phy_reset_n, flash_cs_n, flash_dq[3:2], reload_n) and SRAM (address,
# clocks, strobes and the 72 data pad releases)
UNKNOWN_GROUPS = [("config", "configuration"), ("core", "core"), ("eth", "Ethernet"), ("sram", "SRAM")]
PLANTED = CASE_DIRECTORY / "unknown_planted.csv"
PLANTED_US = 14


def planted_copies(name, directory):
    """Design files with the planted edits of one row group of PLANTED."""
    with open(PLANTED, newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if row["name"] == name]
    if not rows:
        raise SystemExit(f"run_boardtb: no planted fault {name} in {PLANTED}")
    texts = {}
    for row in rows:
        anchor = row["anchor"].replace("\\n", "\n")
        text = texts.get(row["file"], (REPOSITORY / row["file"]).read_text())
        if text.count(anchor) != 1:
            raise SystemExit(f"run_boardtb: planted fault {name} must find its line once in {row['file']}")
        texts[row["file"]] = text.replace(anchor, row["replacement"].replace("\\n", "\n"))
    directory.mkdir(parents=True, exist_ok=True)
    copies = []
    for file, text in texts.items():
        copy = directory / Path(file).name
        copy.write_text(text)
        copies.append(copy)
    return copies, {row["group"] for row in rows}


def planted_runs(case, stimulus, directory):
    """Short four-state runs of the design with each planted fault of
    PLANTED; returns (name, groups, run log or None, note) per fault."""
    with open(PLANTED, newline="") as handle:
        names = sorted({row["name"] for row in csv.DictReader(handle)})
    short = copy.copy(case)
    short.end = round(PLANTED_US * 1e6 / (NOMINAL_CROSSING_CENTI / 100))
    results = []
    for name in names:
        folder = directory / "planted" / name
        copies, groups = planted_copies(name, folder / "design")
        image = compile_bench(short, stimulus, folder, full=False, edited=copies)
        if image is None:
            results.append((name, groups, None, f"no build, {folder / 'compile.log'}"))
            continue
        code, _ = simulate(short, ["vvp", "-n", str(image)], stimulus, folder)
        log = folder / "run.log"
        results.append((name, groups, log if code == 0 and log.exists() else None, f"exit {code}"))
    return results


def fourstate_negatives(run_log, directory, planted):
    """The check fails on logs with an unknown output or a reset that never
    ended, and on short runs of designs with a planted missing reset."""
    shown = Checks()
    text = run_log.read_text().splitlines()
    for group, title in UNKNOWN_GROUPS:
        target = f"no unknown {title} control output"
        for edit, fields in (("unknown", "1 {} 3 {}"), ("never", "0 {} 0 {}")):
            lines = []
            for line in text:
                if line.startswith(f"P unknown_{group} "):
                    values = line.split()
                    line = f"P unknown_{group} " + fields.format(values[3], int(values[3]) + 1000)
                lines.append(line)
            edited = directory / "negative" / f"{group}_{edit}.log"
            edited.parent.mkdir(parents=True, exist_ok=True)
            edited.write_text("\n".join(lines) + "\n")
            result = Checks(quiet=True)
            smoke_checks(Run(edited), result)
            shown.check([name for name in result.failed() if target in name],
                        f"negative: {group} log {'unknown' if edit == 'unknown' else 'without the reset end'} "
                        f"fails '{target}'", "; ".join(result.failed()))
    for name, groups, log, note in planted:
        titles = [title for group, title in UNKNOWN_GROUPS if group in groups]
        if log is None:
            shown.check(False, f"negative: planted {name} fails the {', '.join(titles)} check", note)
            continue
        planted_run = Run(log)
        result = Checks(quiet=True)
        check_models(planted_run, result)
        counts = {group: int(planted_run.parameters.get(f"unknown_{group}", ["0", "0", "-1", "0"])[2])
                  for group, _ in UNKNOWN_GROUPS}
        caught = [title for group, title in UNKNOWN_GROUPS if group in groups and counts[group] > 0
                  and any(f"no unknown {title} control" in failed for failed in result.failed())]
        others = [group for group, count in counts.items() if group not in groups and count != 0]
        shown.check(len(caught) == len(titles) and not others,
                    f"negative: planted {name} fails the {', '.join(titles)} check, no other group unknown",
                    "; ".join(result.failed()) + f"; counts {counts}")
    return shown


def check_units(case, run, expected_dir, checks):
    """Readout, spy and flash checks of the host's unit sequences."""
    lines = Path(run.path).read_text().splitlines()
    if case.host:
        lines += Path(case.host_log).read_text().splitlines()
    timeline = readout_check.Timeline.from_case(case, crossing_centi=run.number("crossing_centi"),
                                                start_centi=run.number("start_centi"))
    expected = readout_check.Expected(expected_dir)
    for unit in case.units:
        if unit == "readout":
            readout_check.check_readout(readout_check.Log(lines), timeline, expected, checks)
        elif unit == "spy":
            spy_check.check_spy(lines, timeline, expected, checks)
        elif unit == "flash":
            flash_check.check_flash(lines, case.flash_dumps, checks)
        elif unit == "arrival":
            arrival_check.check_arrival(lines, run.parameters, checks)
        elif unit == "retry":
            retry_check.check_retry(EthLog(run.path, case.host_log), lines, timeline,
                                    read_hex(expected_dir / "frames.hex"), read_hex(expected_dir / "frames_new.hex"),
                                    run.number("swap_count"), checks)
        else:
            unit_module(unit).check(case, run, expected_dir, lines, checks)


def unit_module(unit):
    """Checker of a unit outside the list above: module <unit>_check with
    check(case, run, expected_dir, lines, checks) and negatives()."""
    import importlib
    try:
        return importlib.import_module(f"{unit}_check")
    except ModuleNotFoundError:
        raise SystemExit(f"run_boardtb: no checker {unit}_check for unit {unit}")


def truncation_sums(case, trunc_lines, crossing_time, ambiguous):
    """Expected truncation counters from the records completed between two times."""
    completion = 12

    def sums(time_from, time_to):
        counters = dict.fromkeys(list(range(0x0001_0080, 0x0001_0096)) + list(range(0x0001_00A0, 0x0001_00B8)), 0)
        for start, length, _ in case.blocks:
            for absolute in range(start, start + length):
                record = trunc_lines[case.line_of(absolute)]
                done = crossing_time(absolute + completion)
                if record and min(abs(done - time_from), abs(done - time_to)) < 4 * 24951:
                    ambiguous.append(absolute)
                if not time_from < done < time_to:
                    continue
                for unit in range(16):
                    counters[0x0001_0080 + unit] += record >> (30 + 2 * unit) & 3
                for sector in range(4):
                    counters[0x0001_0090 + sector] += record >> (26 + sector) & 1
                counters[0x0001_0094] += record >> 24 & 3
                for link in range(LINKS):
                    counters[0x0001_00A0 + link] += record >> link & 1
        return counters
    return sums


def status_expectations(case):
    """Link and timing status words that the planted faults set, after a
    COUNTER_CLEAR ahead of them: label mismatches of each link and bad
    fast-command words."""
    expected = {}
    for item in (case.faults or "").split():
        kind, link, _, bit = item.split(":")
        link, bit = int(link), int(bit)
        if kind == "bc0":
            continue
        if kind == "link":
            address = 0x0001_0100 + 4 * link + 2
            value, _ = expected.get(address, (0, 0))
            expected[address] = (value + (1 << 8 if bit < 7 else 0), 0xFF00)
        else:
            value, _ = expected.get(0x0001_0162, (0, 0))
            expected[0x0001_0162] = (value + (1 << 16), 0xFFFF_0000)
    return expected


def check_host(case, run, expected_dir, checks, crossing_time):
    log = EthLog(run.path, case.host_log)
    checks.check(log.pin_end, "Ethernet log complete")
    trunc_lines = read_hex(expected_dir / ("trunc_swapped.hex" if case.swap else "trunc.hex"))
    ambiguous = []
    # The readout case's core reset clears the truncation counters while its
    # unit sequence runs, so that case reads none
    truncation = None if "readout" in case.units else truncation_sums(case, trunc_lines, crossing_time, ambiguous)
    check_ethernet(log, checks, case.ncurv, truncation, expectations=status_expectations(case),
                   readout="readout" in case.units)
    checks.check(not ambiguous, "truncation counters cleared and read while the links carry no records",
                 f"{len(ambiguous)} records within four crossings of the clear or the read")
    unknown = run.parameters.get("eth_idle_unknown", ["-1", "0"])
    checks.check(unknown[0] == "0", "no unknown value on the RGMII transmit pins after the first frame",
                 f"{unknown[0]} samples, the last at {int(unknown[1]) / 1e6:.3f} us")


# ============================================================================
# Negative cases: each comparison must fail on a corrupted input
# ============================================================================
def corrupt_hex(source, target, line, mask):
    values = Path(source).read_text().split()
    width = len(values[line])
    values[line] = f"{int(values[line], 16) ^ mask:0{width}x}"
    Path(target).write_text("\n".join(values) + "\n")


def negative_cases(case, run_log, stimulus, directory):
    """Corrupted copies of the expected files or of the log; each must fail its named check."""
    line = case.line_of(case.windows()[0][40])
    frames = read_hex(stimulus / "frames.hex")
    while frames[line] >> 71 & 1 == 0:
        line += 1
    variants = [
        ("frames.hex, one curvature bit of cand0", "frames.hex", 1 << 57, "frames equal the model"),
        ("trunc.hex, vote_drop of unit 5", "trunc.hex", 1 << 40, "vote_drop equals the model"),
        ("trunc.hex, sector_over of sector 0", "trunc.hex", 1 << 26, "sector_over equals the model"),
        ("trunc.hex, board_over", "trunc.hex", 1 << 24, "board_over equals the model"),
        ("trunc.hex, overflow flag of link 7", "trunc.hex", 1 << 7, "link_overflow equals the model"),
    ]
    if case.host and "readout" not in case.units:
        variants.append(("trunc.hex, vote_drop of unit 5, read over Ethernet", "trunc.hex", 1 << 40,
                         "every answer equals the reference's"))
    if case.swap:
        variants.append(("frames_new.hex, one curvature bit of cand0 after the swap", "frames_new.hex", 1 << 57,
                         "frames equal the model"))
    shown = Checks()
    for title, name, mask, target in variants:
        corrupted = directory / "negative" / name.replace(".hex", "") / str(mask)
        corrupted.mkdir(parents=True, exist_ok=True)
        for other in ("frames.hex", "trunc.hex", "links.hex", "frames_new.hex", "trunc_new.hex", "idle_frames.hex"):
            if (stimulus / other).exists():
                shutil.copy(stimulus / other, corrupted / other)
        # The clock-loss case reads its truncation counters over the block
        # after the return
        chosen = changed_line(stimulus) if name == "frames_new.hex" else \
            case.line_of(case.windows()[-1][40]) if case.loss and "over Ethernet" in title else line
        corrupt_hex(stimulus / name, corrupted / name, chosen, mask)
        result = check_run(case, Run(run_log), corrupted, Checks(quiet=True))
        caught = [failed for failed in result.failed() if target in failed]
        shown.check(caught, f"negative: {title} fails '{target}'", "; ".join(result.failed()))

    # The frame of crossing 0 after the first wrap, with the old and the new
    # tables, since a swap may come before it
    wrap_line = next((case.line_of(a) for a in case.windows()[0] if case.board_crossing(a) == 0), None)
    if wrap_line is not None:
        corrupted = directory / "negative" / "wrap"
        corrupted.mkdir(parents=True, exist_ok=True)
        for other in ("frames.hex", "trunc.hex", "links.hex", "frames_new.hex", "trunc_new.hex", "idle_frames.hex"):
            if (stimulus / other).exists():
                shutil.copy(stimulus / other, corrupted / other)
        for name in ("frames.hex", "frames_new.hex"):
            if (stimulus / name).exists():
                corrupt_hex(stimulus / name, corrupted / name, wrap_line, 1 << 56)
        result = check_run(case, Run(run_log), corrupted, Checks(quiet=True))
        caught = [failed for failed in result.failed() if "orbit wrap compared" in failed]
        shown.check(caught, "negative: one bit of the model frame of crossing 0 after the wrap fails "
                    "'orbit wrap compared'", "; ".join(result.failed()))

    # Corrupted logs: a clock word, a frame bit, frames of the last crossings
    # missing, and every frame after the first resync one bit period later
    text = Path(run_log).read_text().splitlines()
    frame_lines = [index for index, entry in enumerate(text) if entry.startswith("F ")]
    # The bad word goes into the frame of the middle crossing of the last
    # window, found at the pins by its time, which must carry board_valid
    last_window = case.windows()[-1]
    planted_ps = next(int(entry.split()[2]) for entry in text if entry.startswith("P start_centi")) / 100.0 \
        + (last_window[len(last_window) // 2] + NOMINAL_LATENCY) * run_bit_ps(text) * BITS_PER_CROSSING
    middle = min(frame_lines, key=lambda index: abs(int(text[index].split()[1]) - planted_ps))
    planted_valid = value(text[middle].split()[2], 16) is not None \
        and frame_fields(int(text[middle].split()[2], 16))["board_valid"] == 1
    resync_time = min((int(entry.split()[1]) for entry in text if entry.startswith("E ") and " resync " in entry),
                      default=None)
    bit = run_bit_ps(text)

    def edited(edit):
        lines = list(text)
        edit(lines)
        path = directory / "negative" / "run.log"
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text("\n".join(lines) + "\n")
        return check_run(case, Run(path), stimulus, Checks(quiet=True))

    def bad_clock(lines):
        t, frame, _ = lines[middle].split()[1:]
        lines[middle] = f"F {t} {frame} fc1"

    def bad_frame(lines):
        t, frame, clock = lines[middle].split()[1:]
        lines[middle] = f"F {t} {int(frame, 16) ^ (1 << 40):018x} {clock}"

    # A candidate bit in a valid frame of idle links, before the first
    # block, with the parity kept even
    first_block = crossing_start(text) + (case.first + NOMINAL_LATENCY) * run_bit_ps(text) * BITS_PER_CROSSING

    def idle_candidate(lines):
        index = next(i for i in frame_lines if int(lines[i].split()[1]) < first_block
                     and int(lines[i].split()[2], 16) >> 56 & 1 and lines[i].split()[3] == "fc0"
                     and int(lines[i].split()[1]) > first_block / 2)
        t, frame, clock = lines[index].split()[1:]
        lines[index] = f"F {t} {int(frame, 16) ^ (1 << 57) ^ 1:018x} {clock}"

    # Frames of the last 80 compared crossings, by their slot at the nominal
    # latency
    crossing_ps = run_bit_ps(text) * BITS_PER_CROSSING
    start_ps = next(int(entry.split()[2]) for entry in text if entry.startswith("P start_centi")) / 100.0
    last_slots = {a + NOMINAL_LATENCY for a in case.windows()[-1][-80:]}

    def fewer(lines):
        for index in frame_lines:
            if round((int(lines[index].split()[1]) - start_ps) / crossing_ps) in last_slots:
                lines[index] = ""

    # Every frame after the resync one bit period later, or in a case
    # without one every frame two bit periods later, beyond the one bit
    # period of input cell delay that the latency check allows
    shift_from = resync_time if resync_time is not None else 0
    shift = round(bit) if resync_time is not None else round(2 * bit)
    if case.loss:
        shift_from, shift = start_ps + sum(case.loss) * crossing_ps, round(bit)

    def later(lines):
        for index in frame_lines:
            t, frame, clock = lines[index].split()[1:]
            if int(t) > shift_from:
                lines[index] = f"F {int(t) + shift} {frame} {clock}"

    later_target = "latency identical" if resync_time is not None or case.loss else "pin-to-pin latency is 32 crossings"
    for title, edit, target in [
        ("one forwarded clock word 111111000001", bad_clock, "forwarded clock"),
        ("one frame bit flipped at the pins", bad_frame, "even parity"),
        ("a candidate bit in a valid frame of idle links, parity kept", idle_candidate,
         "every frame with board_valid = 1 equals the model"),
        ("frames of the last 80 compared crossings missing", fewer, "compared as planned"),
        ("frames after the resync or the clock's return one bit period later (two bit periods, all frames, "
         "without either)",
         later, later_target),
    ] + reset_pulse_check.negatives():
        result = edited(edit)
        caught = [failed for failed in result.failed() if target in failed]
        placed = planted_valid or edit not in (bad_clock, bad_frame)
        shown.check(caught and placed, f"negative: {title} fails '{target}'",
                    "; ".join(result.failed()) if placed else f"frame at {planted_ps / 1e6:.3f} us without board_valid")
    if case.loss:
        loss_start = start_ps + case.loss[0] * crossing_ps
        for operator, arguments, target in clockloss_check.load_corruptions(CASE_DIRECTORY):
            title = f"{operator} {' '.join(arguments)}"
            found = []

            def edit(lines, operator=operator, arguments=arguments):
                found.append(clockloss_check.corrupt(lines, operator, arguments, loss_start))
            result = edited(edit)
            caught = [failed for failed in result.failed() if target in failed]
            shown.check(found[0] and caught, f"negative: clock-loss log edited ({title}) fails '{target}'",
                        "; ".join(result.failed()) if found[0] else "nothing to edit")
    host_negatives(case, run_log, stimulus, shown)
    return shown


def changed_line(stimulus):
    """Last line whose frame differs between the old and the new tables."""
    old, new = read_hex(stimulus / "frames.hex"), read_hex(stimulus / "frames_new.hex")
    return max(index for index, (a, b) in enumerate(zip(old, new)) if a != b)


def host_negatives(case, run_log, stimulus, shown):
    """Planted faults of the expectations that only the Ethernet checks see."""
    planted = [item for item in (case.faults or "").split() if not item.startswith("bc0:")]
    if planted:
        saved = case.faults
        case.faults = saved + " " + planted[0]
        result = check_run(case, Run(run_log), stimulus, Checks(quiet=True))
        case.faults = saved
        target = "every answer equals the reference's"
        caught = [failed for failed in result.failed() if target in failed]
        shown.check(caught, f"negative: one planted link fault more expected fails '{target}'",
                    "; ".join(result.failed()))
    unit_negatives(case, run_log, stimulus, shown)


def unit_negatives(case, run_log, stimulus, shown):
    """Corrupted copies of the run log, the host log and the flash dumps;
    each must fail the model, readout, spy or flash check it names."""
    run_log = Path(run_log)
    saved = case.host_log
    saved_dumps = case.flash_dumps

    def edited(name, run_edit=None, host_edit=None, dump_edit=None):
        target = run_log.parent / "negative" / name
        target.mkdir(parents=True, exist_ok=True)
        lines = run_log.read_text().splitlines()
        if run_edit:
            run_edit(lines)
        (target / "run.log").write_text("\n".join(lines) + "\n")
        if saved is not None and Path(saved).exists():
            host_lines = Path(saved).read_text().splitlines()
            if host_edit:
                host_edit(host_lines)
            case.host_log = target / "host.log"
            case.host_log.write_text("\n".join(host_lines) + "\n")
        if saved_dumps is not None and saved_dumps.is_dir():
            if (target / "flash").exists():
                shutil.rmtree(target / "flash")
            shutil.copytree(saved_dumps, target / "flash")
            case.flash_dumps = target / "flash"
            if dump_edit:
                dump_edit(target / "flash")
        try:
            return check_run(case, Run(target / "run.log"), stimulus, Checks(quiet=True))
        finally:
            case.host_log = saved
            case.flash_dumps = saved_dumps

    def model_error(lines):
        index = next(i for i, line in enumerate(lines) if line.startswith("P sram0 "))
        fields = lines[index].split()
        lines[index] = " ".join(fields[:2] + ["1"] + fields[3:])

    def readout_bit(lines):
        datagrams = [i for i, line in enumerate(lines) if line.startswith("U ")]
        _, t, payload = lines[datagrams[len(datagrams) // 2]].split()
        data = bytearray.fromhex(payload)
        data[8 + 16] ^= 0x80
        lines[datagrams[len(datagrams) // 2]] = f"U {t} {data.hex()}"

    def spy_bit(lines):
        index = next(i for i, line in enumerate(lines) if line.startswith("H ") and " spy_data_0 " in line)
        fields = lines[index].split()
        fields[8 + 5] = f"{int(fields[8 + 5], 16) ^ 1 << 3:08x}"
        lines[index] = " ".join(fields)

    def dump_byte(folder):
        path = folder / "flash_000000.hex"
        fields = path.read_text().split("\n")
        first = fields[0].split()
        first[1] = f"{int(first[1], 16) ^ 0x10:02x}"
        fields[0] = " ".join(first)
        path.write_text("\n".join(fields))

    def copy_fault(lines):
        index = next(i for i, line in enumerate(lines) if line.startswith("P phase_copies "))
        fields = lines[index].split()
        lines[index] = " ".join(fields[:2] + [str(int(fields[2]) + 1), "1", "1000000"])

    variants = [("SRAM model error logged", "model_error", {"run_edit": model_error}, "sram0 model reports no error"),
                ("a phase copy differing while a read is possible", "phase_copy", {"run_edit": copy_fault},
                 "phase copies differ from the timing phase only")]
    if "readout" in case.units:
        variants.append(("one bit of a readout row", "readout_bit", {"host_edit": readout_bit},
                         "rows: links equals the expected"))
    if "spy" in case.units:
        variants.append(("one bit of the spy readback", "spy_bit", {"host_edit": spy_bit},
                         "spy readback equals the stimulus"))
    if "flash" in case.units:
        variants.append(("one byte of the working image in the flash", "dump_byte", {"dump_edit": dump_byte},
                         "flash content at the end equals the expected"))
    if "arrival" in case.units:
        variants.append(("arrival offset of link 5 one crossing later", "arrival_late",
                         {"host_edit": arrival_check.one_crossing_more}, "measured arrival offsets equal"))
        variants.append(("link 7 reported dead in the link summary", "summary_dead",
                         {"host_edit": arrival_check.link_dead}, "link summary read over Ethernet"))
    if "retry" in case.units:
        variants.append(("WRONG_SESSION answer to the retried arm removed", "drop_refusal",
                         {"run_edit": retry_check.drop_refusal}, "retried arm refused WRONG_SESSION"))
        variants.append(("SWAP_STATUS read back with two swaps", "second_swap",
                         {"host_edit": retry_check.second_swap}, "swap taken once before the retry"))
    for unit in case.units:
        if unit not in ("readout", "spy", "flash", "arrival", "retry"):
            variants += unit_module(unit).negatives(case)
    for title, name, edits, target in variants:
        result = edited(name, **edits)
        caught = [failed for failed in result.failed() if target in failed]
        shown.check(caught, f"negative: {title} fails '{target}'", "; ".join(result.failed()))


def crossing_start(lines):
    for entry in lines:
        if entry.startswith("P start_centi"):
            return int(entry.split()[2]) / 100.0
    raise SystemExit("log without start time")


def run_bit_ps(lines):
    for entry in lines:
        if entry.startswith("P crossing_centi"):
            return int(entry.split()[2]) / 100.0 / BITS_PER_CROSSING
    raise SystemExit("log without crossing period")


# ============================================================================
# Stand-in board: the host model and the Ethernet checks on their own
# ============================================================================
STANDIN_SCRIPT = CASE_DIRECTORY / "standin.host"
STANDIN_END_PS = 160_000_000


def standin_run(directory, fault=None):
    """Run the host script against the stand-in board; returns the log paths."""
    directory.mkdir(parents=True, exist_ok=True)
    image = directory / "tb_standin.vvp"
    sources = [REPOSITORY / "tb" / "board" / name for name in ("tb_standin.v", "rgmii_host.v")]
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image), f"-I{REPOSITORY / 'tb' / 'board'}",
                             "-s", "tb_standin"] + [str(path) for path in sources], capture_output=True, text=True)
    (directory / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return None
    log = directory / "run.log"
    command = ["vvp", "-n", str(image), f"+log={log}", f"+end={STANDIN_END_PS}", "+rgmii_ppm=100",
               "+board_ppm=-100"]
    extra = ["--standin"] + (["--fault", fault] if fault else [])
    code, host_code = run_with_host(command, STANDIN_SCRIPT, directory, "host.log", extra, limit=600)
    print(f"standin{' ' + fault if fault else ''}: simulation exit {code}, host exit {host_code}", flush=True)
    return log, directory / "host.log"


def standin_checks(logs, checks, side="H"):
    if logs is None:
        checks.check(False, "stand-in bench elaborates")
        return checks
    pin_log, host_log = logs
    log = EthLog(pin_log, host_log, side)
    checks.check(log.pin_end, "stand-in log complete")
    check_ethernet(log, checks)
    return checks


def standin_main(directory, negative):
    checks = Checks()
    logs = standin_run(directory)
    standin_checks(logs, checks)
    if logs is not None:
        # The stand-in board's own view of the host's frames
        board = EthLog(logs[0], logs[1], "B")
        host_frames = [log_entry for log_entry in board.received]
        sent = [entry[2] for _, entry in sorted(EthLog(logs[0], logs[1]).sent.items())]
        checks.check(len(host_frames) == len(sent) and all(frame.raw == raw for frame, raw in zip(host_frames, sent)),
                     "stand-in board receives every host frame as sent, through RGMII-ID timing and +200 ppm",
                     f"{len(host_frames)} received of {len(sent)}")
    if negative and logs is not None:
        shown = Checks()
        for fault, target in (("session", "every answer equals the reference's"),
                              ("data", "every answer equals the reference's")):
            result = standin_checks(standin_run(directory / ("fault_" + fault), fault), Checks(quiet=True))
            caught = [name for name in result.failed() if target in name]
            shown.check(caught, f"negative: stand-in answering with a wrong {fault} fails '{target}'",
                        "; ".join(result.failed()))
        text = Path(logs[0]).read_text().splitlines()
        frames = [index for index, line in enumerate(text) if line.startswith("HR ")]

        def edited(name, edit):
            lines = list(text)
            edit(lines)
            path = directory / "negative" / name
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text("\n".join(lines) + "\n")
            return standin_checks((path, logs[1]), Checks(quiet=True))

        def bad_fcs(lines):
            fields = lines[frames[3]].split()
            fields[5] = fields[5][:-2] + f"{int(fields[5][-2:], 16) ^ 1:02x}"
            lines[frames[3]] = " ".join(fields)

        def short_gap(lines):
            fields = lines[frames[4]].split()
            previous = lines[frames[3]].split()
            fields[1] = str(int(previous[2]) + 95_000)
            lines[frames[4]] = " ".join(fields)

        def lost(lines):
            lines[frames[5]] = ""

        def preamble(lines):
            fields = lines[frames[2]].split()
            fields[5] = "57" + fields[5][2:]
            lines[frames[2]] = " ".join(fields)

        def short_frame(lines):
            fields = lines[frames[1]].split()
            raw = bytes.fromhex(fields[5])[8:-4][:50]
            from ethernet import wire
            data = wire(raw, pad=False)
            fields[4], fields[5] = str(len(data)), data.hex()
            lines[frames[1]] = " ".join(fields)

        for name, edit, target in (("fcs.log", bad_fcs, "preamble, SFD, FCS"),
                                   ("gap.log", short_gap, "interframe gap"),
                                   ("lost.log", lost, "every answer equals"),
                                   ("preamble.log", preamble, "preamble, SFD, FCS"),
                                   ("short.log", short_frame, "legal length")):
            result = edited(name, edit)
            caught = [failed for failed in result.failed() if target in failed]
            shown.check(caught, f"negative: board log edited ({name[:-4]}) fails '{target}'",
                        "; ".join(result.failed()))
        checks.results += shown.results
    sys.exit(0 if checks.summary("tb_standin") else 1)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case")
    parser.add_argument("--cases", default=str(CASES))
    parser.add_argument("--out", default="build/boardtb")
    parser.add_argument("--model", default=str(REPOSITORY / "model"))
    parser.add_argument("--release", type=int, help="RELEASE passed to the design instead of the case's")
    parser.add_argument("--launch-cycles", type=int, help="LAUNCH_CYCLES passed to the design instead of the case's")
    parser.add_argument("--tag", default="", help="suffix of the output directory")
    parser.add_argument("--negative", action="store_true", help="also run the corrupted-input cases")
    parser.add_argument("--check-only", action="store_true", help="check the log of an earlier run")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--full-settings", action="store_true", help="the design's own alignment settings")
    parser.add_argument("--jobs", type=int, default=6, help="compile jobs of the Verilator build")
    parser.add_argument("--build-only", action="store_true", help="only the Verilator build of the case")
    parser.add_argument("--smoke-us", type=float, help="end after this time with the pin checks only")
    parser.add_argument("--coverage", action="store_true", help="line coverage build, coverage.dat in the case folder")
    options = parser.parse_args()

    if options.case == "standin":
        standin_main(Path(options.out) / "standin", options.negative)
    cases = load_cases(options.cases)
    if options.case not in cases:
        raise SystemExit(f"unknown case {options.case}, known: {', '.join(cases)}")
    case = cases[options.case]
    if options.smoke_us:
        case.end = round(options.smoke_us * 1e6 / (NOMINAL_CROSSING_CENTI / 100))
        case.host = None
    if options.release is not None:
        case.release = options.release
    if options.launch_cycles is not None:
        case.launch_cycles = options.launch_cycles
    if options.build_only:
        binary, _, note = verilator_build(case, options.out, options.jobs, options.full_settings, options.coverage)
        print(f"{case.name}: Verilator build {note}", flush=True)
        sys.exit(0 if binary is not None else 1)
    directory = Path(options.out) / (case.name + options.tag)
    directory.mkdir(parents=True, exist_ok=True)
    case.host_log = directory / "host.log"
    case.flash_dumps = directory / "flash"
    checks = Checks()
    print(f"{case.name}: NCURV {case.ncurv}, stimulus blocks "
          + ", ".join(f"{length} crossings from absolute crossing {start} (board crossing {case.board_crossing(start)})"
                      for start, length, _ in case.blocks)
          + f", resyncs at {case.resyncs}, compared "
          + ", ".join(f"{len(window)} crossings from {window[0] if window else None}" for window in case.windows()),
          flush=True)

    planted = []
    if options.check_only:
        stimulus = directory / "stimulus"
    elif options.simulator == "icarus":
        stimulus = make_stimulus(case, options.model, directory)
        image = compile_bench(case, stimulus, directory, full=options.full_settings)
        first_error = next((line for line in (directory / "compile.log").read_text().splitlines()[1:]
                            if "error" in line), "")
        checks.check(image is not None, "design and testbench elaborate under Icarus as written", first_error)
        if image is None:
            copy = framer_workaround(directory)
            if copy is not None:
                print(f"  compiling with {copy}, the frame register declared before its first use", flush=True)
                DESIGN[DESIGN.index(REPOSITORY / "rtl" / "core" / "out_framer.v")] = copy
                image = compile_bench(case, stimulus, directory, "compile_workaround.log", options.full_settings)
        if image is None:
            checks.summary(f"tb_board {case.name}")
            sys.exit(1)
        # The planted faults of the four-state check run beside the case
        with concurrent.futures.ThreadPoolExecutor(max_workers=1) as pool:
            planting = pool.submit(planted_runs, case, stimulus, directory) \
                if options.negative and options.smoke_us else None
            code, seconds = simulate(case, ["vvp", "-n", str(image)], stimulus, directory)
            planted = planting.result() if planting else []
        checks.check(code == 0, "simulation exits with code 0", f"exit {code} after {seconds:.0f} s")
    else:
        with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
            building = pool.submit(verilator_build, case, options.out, options.jobs, options.full_settings,
                                   options.coverage)
            stimulus = make_stimulus(case, options.model, directory)
            binary, tables, note = building.result()
        print(f"{case.name}: Verilator build {note}", flush=True)
        checks.check(binary is not None, "design and testbench build under Verilator", note)
        if binary is None:
            checks.summary(f"tb_board {case.name}")
            sys.exit(1)
        same = all(filecmp.cmp(tables / f"table_c{k}.hex", stimulus / f"table_c{k}.hex", shallow=False)
                   for k in range(4))
        checks.check(same, "the model's tables of the stimulus equal the tables built into the simulation",
                     str(tables))
        launch = [str(binary)]
        if options.coverage:
            data = (directory / "coverage.dat").resolve()
            data.unlink(missing_ok=True)
            launch.append(f"+verilator+coverage+file+{data}")
        code, seconds = simulate(case, launch, stimulus, directory)
        checks.check(code == 0, "simulation exits with code 0", f"exit {code} after {seconds:.0f} s")
        if options.coverage:
            checks.check(data.exists(), "coverage data written", str(data))

    run_log = directory / "run.log"
    if not run_log.exists():
        checks.check(False, "simulation log written")
    elif options.smoke_us:
        smoke_checks(Run(run_log), checks)
        if options.negative and options.simulator == "icarus":
            checks.results += fourstate_negatives(run_log, directory, planted).results
    else:
        check_run(case, Run(run_log), stimulus, checks)
        if options.negative:
            shown = negative_cases(case, run_log, stimulus, directory)
            checks.results += shown.results
    sys.exit(0 if checks.summary(f"tb_board {case.name}") else 1)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Lockstep comparison of two revisions' RTL on every run of the bench."""

import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path


class TraceError(Exception):
    pass


class Side:
    """One revision's RTL with the bench, as the simulator gets it."""

    def __init__(self, name, design_path, work, trace_module, models):
        self.name = name
        self.design_path = design_path
        design = json.loads(Path(design_path).read_text())
        self.top = design["top"]
        self.rtl = list(design["files"])
        self.bench = design["bench"]
        self.period = design["clocks"][0]["period_ns"]
        self.trace_module = trace_module
        self.models = list(models)
        self.work = work / name

    def apply_patch(self, patch, root):
        # The patch goes on a copy of the revision's sources, and every file of the design under that root is
        # read from the copy.
        copy = self.work / "src"
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(root, copy)
        result = subprocess.run(["patch", "-d", str(copy), "-p1", "-s", "--no-backup-if-mismatch", "-i",
                                 str(Path(patch).resolve())], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"lockstep: {patch} does not apply to {root}: {result.stdout}{result.stderr}")
        moved = 0
        for files in (self.rtl, self.bench["files"]):
            for index, name in enumerate(files):
                path = Path(name).resolve()
                if path.is_relative_to(Path(root).resolve()):
                    files[index] = str(copy / path.relative_to(Path(root).resolve()))
                    moved += 1
        if moved == 0:
            sys.exit(f"lockstep: no file of {self.design_path} lies under {root}")

    def write_lists(self):
        self.work.mkdir(parents=True, exist_ok=True)
        self.sources = self.work / "sources.txt"
        self.model_list = self.work / "models.txt"
        self.sources.write_text("\n".join(self.rtl + self.bench["files"] + [self.trace_module]) + "\n")
        self.model_list.write_text("\n".join(self.models) + "\n")

    def output_ports(self):
        header = re.compile(r"^\s*module\s+" + re.escape(self.top) + r"\b(.*?)\);", re.S | re.M)
        declaration = re.compile(r"\boutput\s+(?:logic|wire|reg)?\s*(?:signed\s+)?(?:\[[^\]]*\]\s*)*(\w+)")
        for name in self.rtl:
            match = header.search(Path(name).read_text())
            if match:
                return declaration.findall(match.group(1))
        sys.exit(f"lockstep: no module {self.top} in the files of {self.design_path}")

    def key(self, simulate, data_digest):
        digest = hashlib.sha256()
        for name in [simulate] + self.rtl + self.bench["files"] + [self.trace_module] + self.models:
            digest.update(name.encode() + b"\0" + Path(name).read_bytes())
        digest.update(data_digest.encode())
        digest.update(str(self.period).encode())
        return digest.hexdigest()


def data_digest(folders):
    digest = hashlib.sha256()
    for folder in folders:
        for path in sorted(Path(folder).rglob("*")):
            if path.is_file():
                digest.update(str(path).encode() + b"\0" + path.read_bytes())
    return digest.hexdigest()


def case_weight(plusargs, folders):
    """Bytes of the case files that a run plays, to start the longest runs first."""
    match = re.search(r"\+test=(\S+)", plusargs)
    names = match.group(1).split("+") if match else []
    return sum(path.stat().st_size for folder in folders for name in names
               for path in (Path(folder) / name).glob("*") if path.is_file())


def case_name(plusargs):
    return plusargs.lstrip("+").replace(" +", ",")


running = set()
running_lock = threading.Lock()


def stop_runs(stop):
    """Stops every run under way, each by its own process group."""
    with running_lock:
        stop.set()
        for process in running:
            if process.poll() is None:
                os.killpg(process.pid, signal.SIGTERM)


def run_case(side, plusargs, key, simulate, timeout, stop):
    """Runs one case on one side, or takes the trace of an earlier run with the same inputs."""
    folder = side.work / case_name(plusargs)
    trace = folder / "trace.txt"
    key_file = folder / "key"
    case_key = hashlib.sha256((key + plusargs).encode()).hexdigest()
    if key_file.exists() and key_file.read_text() == case_key and complete(trace) and verdict(folder) is not None:
        return {"trace": trace, "verdict": verdict(folder), "seconds": None, "error": None}
    if stop.is_set():
        return None

    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    command = [simulate, str(folder), side.bench["top"], str(side.sources), str(side.model_list)]
    command += plusargs.split() + [f"+period_ns={side.period}", f"+lockstep_trace={trace}"]
    environment = dict(os.environ, LOCKSTEP_TIMEOUT_S=str(timeout))
    began = time.monotonic()
    with running_lock:
        if stop.is_set():
            return None
        process = subprocess.Popen(command, env=environment, start_new_session=True)
        running.add(process)
    try:
        status = process.wait(timeout=timeout + 60)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        status = 124
    with running_lock:
        running.discard(process)
    seconds = time.monotonic() - began
    if stop.is_set() and status != 0:
        return None

    error = None
    if status == 124:
        error = f"timed out after {timeout} s"
    elif status != 0:
        error = f"the simulator exited with {status}"
    elif not complete(trace):
        error = "the trace is missing or ends early"
    elif verdict(folder) is None:
        error = "the bench gave no verdict"
    if error is None:
        key_file.write_text(case_key)
    return {"trace": trace, "verdict": verdict(folder), "seconds": seconds, "error": error}


def complete(trace):
    if not trace.exists():
        return False
    with open(trace, "rb") as stream:
        first = stream.readline()
        stream.seek(max(0, trace.stat().st_size - 64))
        last = stream.read().splitlines()[-1:] if trace.stat().st_size else []
    return first.startswith(b"ports ") and bool(last) and last[0].startswith(b"end ")


def verdict(folder):
    log = folder / "sim.log"
    if not log.exists():
        return None
    found = None
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            found = line.strip()
    return found


def show(bits):
    if set(bits) <= {"0", "1"}:
        return bits if len(bits) == 1 else f"0x{int(bits, 2):0{(len(bits) + 3) // 4}x}"
    return f"{len(bits)}'b{bits}"


def parse(line):
    words = line.split()
    if words[0] == "end":
        return "end", int(words[1]), None, None
    return "values", int(words[0]), words[1], words[2:]


def compare(reference_trace, candidate_trace, names, ports):
    """Returns the cycles compared and None, or the first difference as text."""
    with open(reference_trace) as reference, open(candidate_trace) as candidate:
        header = reference.readline().split()[1:]
        if candidate.readline().split()[1:] != header:
            raise TraceError("the two traces list different ports")
        missing = [port for port in ports if port not in header]
        if missing:
            raise TraceError(f"the trace leaves out the output {', '.join(missing)}")

        held = None
        for reference_line, candidate_line in zip(reference, candidate):
            if reference_line == candidate_line:
                kind, cycle, _, values = parse(reference_line)
                if kind == "end":
                    return cycle, None
                held = values
                continue
            return None, difference(parse(reference_line), parse(candidate_line), held, names, header)
    raise TraceError("a trace ends without its end line")


def difference(reference, candidate, held, names, header):
    reference_kind, reference_cycle, reference_time, reference_values = reference
    candidate_kind, candidate_cycle, candidate_time, candidate_values = candidate
    if reference_kind == "end" and candidate_kind == "end":
        return (f"the {names[0]} run ends after {reference_cycle} cycles and the {names[1]} run after "
                f"{candidate_cycle}")
    if reference_kind == "end" and candidate_cycle >= reference_cycle:
        return f"the {names[0]} run ends after {reference_cycle} cycles and the {names[1]} run goes on"
    if candidate_kind == "end" and reference_cycle >= candidate_cycle:
        return f"the {names[1]} run ends after {candidate_cycle} cycles and the {names[0]} run goes on"

    # A line is written only where a value changes, so the side without a line in this cycle still holds the
    # values of the last line that the traces share.
    cycle = min(cycle for kind, cycle in ((reference_kind, reference_cycle), (candidate_kind, candidate_cycle))
                if kind == "values")
    when = reference_time if reference_kind == "values" and reference_cycle == cycle else candidate_time
    left = reference_values if reference_kind == "values" and reference_cycle == cycle else held
    right = candidate_values if candidate_kind == "values" and candidate_cycle == cycle else held
    ports = [f"{port} is {show(a)} on {names[0]} and {show(b)} on {names[1]}"
             for port, a, b in zip(header, left, right) if a != b]
    if not ports:
        return f"the traces differ in the time of cycle {cycle}"
    return f"differs at cycle {cycle} ({when} ns): " + ", ".join(ports)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, metavar="NAME=DESIGN")
    parser.add_argument("--candidate", required=True, metavar="NAME=DESIGN")
    parser.add_argument("--trace-module", required=True)
    parser.add_argument("--simulate", required=True, help="script that runs one case")
    parser.add_argument("--models", nargs="+", default=[])
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=300, help="seconds a run")
    parser.add_argument("--patch", help="patch for a copy of the candidate's sources")
    parser.add_argument("--patch-root", help="the candidate's source folder that the patch applies to")
    parser.add_argument("--stop-at-difference", action="store_true", help="stop every run once a case differs")
    parser.add_argument("--candidate-only", nargs="+", default=[], metavar="PLUSARGS",
                        help="bench runs that only the candidate plays, since the reference fails them")
    args = parser.parse_args()

    work = Path(args.work)
    sides = []
    for given in (args.reference, args.candidate):
        name, design = given.split("=", 1)
        if given is args.candidate and args.patch:
            name += "+" + Path(args.patch).stem
        sides.append(Side(name, design, work, args.trace_module, args.models))
    reference, candidate = sides
    if args.patch:
        if not args.patch_root:
            sys.exit("lockstep: --patch needs --patch-root")
        candidate.apply_patch(args.patch, args.patch_root)

    # Every run of the reference's bench is played into both revisions at the same period. The candidate's bench
    # must list the same runs, except that each run named as the candidate's own takes the place of the reference's
    # run in the same position. Those are not compared: they hold cases that the reference fails.
    cases = reference.bench["plusargs"]
    if len(set(cases)) != len(cases):
        sys.exit(f"lockstep: {reference.design_path} lists a bench run twice")
    own = args.candidate_only
    listed = candidate.bench["plusargs"]
    if len(listed) != len(cases):
        sys.exit(f"lockstep: {reference.design_path} and {candidate.design_path} list different bench runs")
    for theirs, ours in zip(cases, listed):
        if theirs != ours and ours not in own:
            sys.exit(f"lockstep: {candidate.design_path} lists {ours} where {reference.design_path} lists {theirs}")
    for plusargs in own:
        if plusargs not in listed or plusargs in cases:
            sys.exit(f"lockstep: {plusargs} is not a run that only {candidate.design_path} lists")
        print(f"lockstep: {case_name(plusargs)} not compared: {reference.name} fails its cases; "
              f"{case_name(cases[listed.index(plusargs)])} is compared in its place", flush=True)
    if candidate.period != reference.period or candidate.bench["top"] != reference.bench["top"]:
        sys.exit(f"lockstep: {reference.design_path} and {candidate.design_path} differ in the bench or the period")
    ports = sorted(set(reference.output_ports()) | set(candidate.output_ports()))
    names = (reference.name, candidate.name)

    digest = data_digest(reference.bench.get("data", []))
    keys = {}
    for side in sides:
        side.write_lists()
        keys[side.name] = side.key(args.simulate, digest)

    began = time.monotonic()
    stop = threading.Event()
    results = {}
    passed = failed = not_run = 0
    cycles_total = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        # Longest runs first, so that the workers finish together, or shortest first where the first difference
        # ends the check.
        data = reference.bench.get("data", [])
        order = sorted(cases, key=lambda plusargs: case_weight(plusargs, data), reverse=not args.stop_at_difference)
        for plusargs in order:
            for side in sides:
                future = pool.submit(run_case, side, plusargs, keys[side.name], args.simulate, args.timeout, stop)
                futures[future] = (plusargs, side.name)
        for future in concurrent.futures.as_completed(futures):
            plusargs, side_name = futures[future]
            results.setdefault(plusargs, {})[side_name] = future.result()
            if len(results[plusargs]) < 2:
                continue

            outcome = results[plusargs]
            first, second = outcome[reference.name], outcome[candidate.name]
            label = case_name(plusargs)
            if first is None or second is None:
                not_run += 1
                continue
            timing = ", ".join(f"{name} " + ("reused" if run["seconds"] is None else f"{run['seconds']:.0f} s")
                               for name, run in zip(names, (first, second)))
            problem = None
            for name, run in zip(names, (first, second)):
                if run["error"]:
                    problem = f"{name} run failed: {run['error']}, see {run['trace'].parent}/sim.log"
                    break
            if problem is None and first["verdict"] != "BENCH PASS":
                problem = f"the {names[0]} run did not pass its bench ({first['verdict']})"
            cycles = None
            if problem is None:
                try:
                    cycles, problem = compare(first["trace"], second["trace"], names, ports)
                except TraceError as error:
                    problem = str(error)
            if problem is None:
                passed += 1
                cycles_total += cycles
                print(f"lockstep: {label} alike in {cycles} cycles ({timing})", flush=True)
            else:
                failed += 1
                print(f"lockstep: {label} FAILED, {problem} ({timing}, {names[1]} bench: {second['verdict']})",
                      flush=True)
                if args.stop_at_difference:
                    stop_runs(stop)

    print(f"lockstep: {names[1]} against {names[0]}, {passed + failed} of {len(cases)} runs compared, "
          f"{cycles_total} cycles alike, {time.monotonic() - began:.0f} s; {len(own)} of {names[1]}'s runs "
          f"not compared")
    if not_run:
        print(f"lockstep: {not_run} runs stopped or not started after the first difference")
    if passed + failed + not_run != len(cases):
        print(f"lockstep: {passed + failed + not_run} runs finished, but the design file lists {len(cases)}")
        failed += 1
    print(f"lockstep: {passed} passed, {failed} failed")
    return 0 if failed == 0 and not_run == 0 and passed == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())

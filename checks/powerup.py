#!/usr/bin/env python3
"""Power-up check"""

import argparse
import collections
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
import traceback

import fourstate

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CHECKS = os.path.join(ROOT, "checks")
BENCH = "powerup_txenc_tb"
RESET_CYCLES = (12, 40)
RUN_CYCLES = 1000
BUILD_TIMEOUT = 900
START_TIMEOUT = 60
LISTED_FAILURES = 5

END = re.compile(r"^powerup: end: reset of (\d+) cycles, r = edge (\d+), (\d+) samples, (\d+) mismatches$")
MISMATCH = re.compile(r"^powerup: after edge \d+ \(r[+-]\d+\): ")
ERROR = re.compile(r"%Error")
ASSERTION = re.compile(r"%Error: (\S+:\d+): Assertion failed in (\S+):")

# Verilator's own lines at $finish
REPORT = re.compile(r"^- ")


class CheckError(Exception):
    pass


def say(text):
    print(f"powerup: {text}", flush=True)


# Report the SRAM model step under this check's name
fourstate.say = say


def build(rtl, out, jobs, top=BENCH, bench=None, options=()):
    """Compile a bench and the RTL into one Verilator binary"""
    verilator = shutil.which("verilator")
    if not verilator:
        raise CheckError("verilator not found")
    version = subprocess.run([verilator, "--version"], capture_output=True, text=True, timeout=60)
    say(version.stdout.strip() or "verilator gives no version")

    with open(os.path.join(ROOT, "design.json")) as handle:
        files = json.load(handle)["files"]
    sources = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in files]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"missing sources: {' '.join(missing)}")
    models = fourstate.sram_models(out)

    # Start from an empty object folder, so no object of another RTL folder is reused
    objects = os.path.join(out, "obj")
    shutil.rmtree(objects, ignore_errors=True)

    # The clock gate model is a latch on purpose, so its LATCH warning is waived.
    command = [verilator, "--binary", "-j", str(jobs), "--assert", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-LATCH", *options, "--timescale", "1ns/1ps", "--top-module", top, "-Mdir", objects,
               os.path.join(CHECKS, "icg_model.v"), *models, *sources, bench or os.path.join(CHECKS, f"{top}.sv")]
    say(f"building {len(sources)} RTL files from {rtl}")
    started = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=BUILD_TIMEOUT)
    log_path = os.path.join(out, "build.log")
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    binary = os.path.join(objects, f"V{top}")
    if result.returncode != 0 or not os.path.isfile(binary):
        for line in [line for line in result.stdout.splitlines() if line.startswith("%")][:20]:
            print(line)
        raise CheckError(f"verilator exit {result.returncode}, see {log_path}")
    say(f"built {binary} in {time.monotonic() - started:.0f} s")
    return binary


def run_start(binary, seed, reset_cycles):
    """One power-up from random state, as (seed, reset cycles, exit code, lines)"""
    command = [binary, "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+reset_cycles={reset_cycles}",
               f"+run_cycles={RUN_CYCLES}"]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=START_TIMEOUT)
    except subprocess.TimeoutExpired:
        return seed, reset_cycles, None, []
    return seed, reset_cycles, result.returncode, result.stdout.splitlines()


def judge(seed, reset_cycles, status, lines):
    """(first error or None, problem or None) of one start"""
    where = f"seed {seed}, reset of {reset_cycles} cycles"
    if status is None:
        return None, f"{where}: no end within {START_TIMEOUT} s"

    # Lines after the first error belong to its report
    first_error = None
    first_mismatch = None
    unparsed = None
    end = None
    for line in lines:
        if first_error:
            continue
        if ERROR.search(line):
            first_error = line
        elif MISMATCH.match(line):
            first_mismatch = first_mismatch or line
        elif END.match(line):
            end = END.match(line)
        elif not REPORT.match(line):
            unparsed = unparsed or line

    problem = f"{where}: unparsed line: {unparsed}" if unparsed else None
    if first_error:
        return first_error, problem
    if problem:
        return None, problem
    if status != 0:
        return f"exit {status}", None
    if end is None:
        return "no end line", None
    cycles, first_high, samples, mismatches = (int(value) for value in end.groups())
    if cycles != reset_cycles or first_high != reset_cycles + 1 or samples != RUN_CYCLES + 1:
        return None, f"{where}: unexpected end line: {end.group(0)}"
    if mismatches or first_mismatch:
        return first_mismatch or f"{mismatches} mismatches", None
    return None, None


def place(error):
    """Assertion that a first error names, else the error itself"""
    match = ASSERTION.search(error)
    if not match:
        return error
    scope = match.group(2).split(".")
    return f"{match.group(1)} {scope[-1]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "powerup"), help="work folder")
    parser.add_argument("--starts", type=int, default=300, help="starts for each reset length")
    parser.add_argument("--jobs", type=int, help="starts at once, default THREADS or 4")
    args = parser.parse_args()

    rtl = os.path.abspath(args.rtl)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    started = time.monotonic()
    failures = []
    problems = []
    counts = collections.Counter()
    failed_by_reset = collections.Counter()
    total = args.starts * len(RESET_CYCLES)
    try:
        jobs = args.jobs or int(os.environ.get("THREADS") or 4)
        if args.starts < 1 or jobs < 1:
            raise CheckError("--starts and --jobs must be at least 1")
        binary = build(rtl, out, jobs)

        # Give every start its own seed, counting on across the reset lengths
        plan = [(index * args.starts + number + 1, cycles)
                for index, cycles in enumerate(RESET_CYCLES) for number in range(args.starts)]
        say(f"running {total} starts, {jobs} at once, resets of "
            f"{' and '.join(str(cycles) for cycles in RESET_CYCLES)} cycles")
        step = max(1, total // 10)
        done = 0
        with open(os.path.join(out, "starts.log"), "w") as log, \
                concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
            futures = [pool.submit(run_start, binary, seed, cycles) for seed, cycles in plan]
            for future in concurrent.futures.as_completed(futures):
                seed, cycles, status, lines = future.result()
                log.write(f"== seed {seed}, reset of {cycles} cycles, exit {status}\n")
                log.write("".join(f"{line}\n" for line in lines))
                error, problem = judge(seed, cycles, status, lines)
                counts[cycles] += 1
                if problem:
                    problems.append(problem)
                if error:
                    failures.append((seed, cycles, error))
                    failed_by_reset[cycles] += 1
                done += 1
                if done % step == 0 or done == total:
                    say(f"{done} of {total} starts done, {len(failures)} failed")
    except (CheckError, fourstate.CheckError, OSError, subprocess.TimeoutExpired, ValueError, KeyError) as error:
        problems.append(str(error))
    except Exception as error:
        traceback.print_exc()
        problems.append(f"the check itself failed: {error!r}")

    # summary
    run = sum(counts.values())
    say(f"{run} starts, {len(failures)} failed")
    for cycles in RESET_CYCLES:
        say(f"reset of {cycles} cycles: {counts[cycles]} starts, {failed_by_reset[cycles]} failed")
    if failures:
        places = collections.Counter(place(error) for _, _, error in failures)
        say("first errors of the failed starts:")
        for name, count in places.most_common():
            say(f"  {count:4d}  {name}")
        for seed, cycles, error in sorted(failures)[:LISTED_FAILURES]:
            say(f"seed {seed}, reset of {cycles} cycles: {error}")
    for problem in problems[:LISTED_FAILURES]:
        say(f"problem: {problem}")
    say(f"finished in {time.monotonic() - started:.0f} s, log in {os.path.join(out, 'starts.log')}")

    if failures:
        say(f"FAIL: {len(failures)} of {run} starts failed")
        sys.exit(1)
    if problems or run != total:
        say(f"FAIL: could not run: {len(problems)} problems, {run} of {total} starts judged")
        sys.exit(2)
    say("PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Short reset check"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
import traceback

import fourstate
import powerup

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
CASE = "reset_pulse"
BENCH = "txenc_tb"
RUN_TIMEOUT = 300
LISTED_ERRORS = 10

RESET = re.compile(r"^edge (\d+): reset (\d+) asserted between edges \d+ and \d+ at ")
ZERO_DONE = re.compile(r"^edge (\d+): symbol of strobe (\d+) done, 2048 zero beats checked, ")
SUMMARY = re.compile(r"^case (\w+): (\d+) beats in (\d+) symbols, ")
FAILURE = re.compile(r"^(ERROR |BENCH FAIL|watchdog |%Error|%Warning)|Assertion failed")

# Every line the testbench or Verilator prints starts with one of these
KNOWN = re.compile(r"^(edge \d+: |case \w+: |  line \d+ tone \d+: |ERROR |BENCH (PASS|FAIL)$|stopping after |"
                   r"watchdog |FIGURE |\d+ ps edge \d+: |- |%Error|%Warning)")


class CheckError(Exception):
    pass


def say(text):
    print(f"reset_pulse: {text}", flush=True)


# Report the shared build steps under this check's name
fourstate.say = say
powerup.say = say


def judge(lines):
    """Errors and unparsed lines of one run of the case, and the resets that it covered"""
    errors = []
    unparsed = []
    resets = []
    zero_after = {}
    summary = None
    verdicts = []
    for line in lines:
        if not KNOWN.match(line):
            unparsed.append(line)
        if FAILURE.search(line):
            errors.append(line)
        if line.startswith("BENCH "):
            verdicts.append(line)
        match = RESET.match(line)
        if match:
            resets.append(int(match.group(2)))
            continue
        match = ZERO_DONE.match(line)
        if match and resets and resets[-1] not in zero_after:
            zero_after[resets[-1]] = int(match.group(2))
            continue
        match = SUMMARY.match(line)
        if match and match.group(1) == CASE:
            summary = match

    # The bench's verdict comes last, once
    if verdicts != ["BENCH PASS"]:
        errors.append(f"verdicts {verdicts or 'none'}, wanted one BENCH PASS")
    if summary is None:
        errors.append("no summary line of the case")
    if not resets:
        errors.append("the case asserted no reset")
    for number in resets:
        if number not in zero_after:
            errors.append(f"no zero symbol checked in full after reset {number}")
    return errors, unparsed, resets, zero_after


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "reset_pulse"), help="work folder")
    parser.add_argument("--jobs", type=int, help="build jobs, default THREADS or 4")
    args = parser.parse_args()

    rtl = os.path.abspath(args.rtl)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    started = time.monotonic()
    errors = []
    problems = []
    try:
        jobs = args.jobs or int(os.environ.get("THREADS") or 4)
        case_dir = os.path.join(ROOT, "tests", "cases", CASE)
        if not os.path.isfile(os.path.join(case_dir, "reset.hex")):
            raise CheckError(f"no case folder {case_dir}")
        with open(os.path.join(ROOT, "design.json")) as handle:
            period = json.load(handle)["clocks"][0]["period_ns"]
        # The testbench's width and delay warnings are not errors, as in the sign-off bench.
        binary = powerup.build(rtl, out, jobs, top=BENCH, bench=os.path.join(ROOT, "tb", f"{BENCH}.sv"),
                               options=["-Wno-fatal"])

        # The bench reads its case folder from the project's root
        command = [binary, f"+test={CASE}", f"+period_ns={period}"]
        say(f"running +test={CASE}")
        result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=RUN_TIMEOUT)
        log_path = os.path.join(out, "run.log")
        with open(log_path, "w") as handle:
            handle.write(result.stdout)
        lines = result.stdout.splitlines()
        errors, unparsed, resets, zero_after = judge(lines)
        problems.extend(f"unparsed line: {line}" for line in unparsed)
        if result.returncode != 0:
            errors.append(f"exit {result.returncode}")
        for number in resets:
            strobe = zero_after.get(number)
            state = f"zero symbol of strobe {strobe} checked" if strobe is not None else "no zero symbol checked"
            say(f"reset {number}: {state}")
        say(f"log in {log_path}")
    except (CheckError, fourstate.CheckError, powerup.CheckError, OSError, subprocess.TimeoutExpired, ValueError,
            KeyError) as error:
        problems.append(str(error))
    except Exception as error:
        traceback.print_exc()
        problems.append(f"the check itself failed: {error!r}")

    for error in errors[:LISTED_ERRORS]:
        say(f"error: {error}")
    for problem in problems[:LISTED_ERRORS]:
        say(f"problem: {problem}")
    say(f"finished in {time.monotonic() - started:.0f} s")

    if problems:
        say("FAIL: could not run")
        sys.exit(2)
    if errors:
        say(f"FAIL: {len(errors)} errors")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()

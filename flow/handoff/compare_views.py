#!/usr/bin/env python3
"""Partition views against flat timing, pin by pin"""

import argparse
import concurrent.futures
import csv
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import flat_timing  # noqa: E402

CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = [(corner, check) for corner in CORNERS for check in flat_timing.CHECKS[corner]]
SDCS = [os.path.join(ROOT, "constraints", name) for name in ("line_pair.func.sdc", "txenc.func.sdc")]
DERATE = re.compile(r"^\s*set_timing_derate -(early|late) ([0-9.]+) -(cell|net)_delay\s*$", re.M)
CLOCK_TREE = re.compile(r"timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([0-9.]+)\"\);")
SHOWN = 12


class CompareError(Exception):
    pass


def say(text):
    print(f"compare_views: {text}", flush=True)


def derate():
    """The OCV derate per side that both levels' functional SDCs give every cell and net"""
    sides = set()
    for path in SDCS:
        with open(path) as handle:
            found = {(kind, side): float(value) for side, value, kind in DERATE.findall(handle.read())}
        if len(found) != 4:
            raise CompareError(f"{path}: expected an early and a late derate of cells and nets, found {found}")
        sides |= {round(value - 1.0 if side == "late" else 1.0 - value, 6) for (_, side), value in found.items()}
    if len(sides) != 1:
        raise CompareError(f"the functional SDCs derate by {sorted(sides)}, and the tolerance needs one figure")
    return sides.pop()


def insertion(pair_views, corner):
    """The latest clock insertion of the partition's registers that its view of CORNER gives, in ps"""
    path = os.path.join(pair_views, f"line_pair_{CORNERS[corner]}.lib")
    with open(path) as handle:
        found = CLOCK_TREE.findall(handle.read())
    if len(found) != 1:
        raise CompareError(f"{path}: expected one max_clock_tree_path rise value, found {len(found)}")
    return float(found[0])


def read_pins(path):
    """{pin: (direction, clock, value, {check: slack or None})}, or the word unconnected or no_load"""
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = [word.strip("{}") for word in line.split()]
            if len(words) == 2 and words[1] in ("unconnected", "no_load"):
                pins[words[0]] = words[1]
                continue
            if len(words) < 8 or words[2] != "clock" or words[4] != "value" or len(words) % 2 != 0:
                raise CompareError(f"{path} line {number}: unparsed: {line.strip()}")
            slacks = {}
            for check, slack in zip(words[6::2], words[7::2]):
                slacks[check] = None if slack == "INF" else float(slack)
            pins[words[0]] = (words[1], words[3] == "1", words[5], slacks)
    return pins


def run_sessions(pair_views, out, jobs):
    """One session a corner with the partition's views and one flat, each with its pin report"""
    corners = list(CORNERS)
    sdc = os.path.join(ROOT, "constraints", "txenc.func.sdc")
    flat_environment = flat_timing.session_environment("txenc", corners, os.path.join(out, "flat"))
    view_environment = dict(flat_environment)
    for name in ("FLAT_BLOCK", "FLAT_BLOCK_NETLIST", "FLAT_BLOCK_INSTANCES", "FLAT_BLOCK_SPEF"):
        view_environment.pop(name, None)
    os.makedirs(os.path.join(out, "views"), exist_ok=True)

    futures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        for corner in corners:
            view = os.path.join(os.path.abspath(pair_views), f"line_pair_{CORNERS[corner]}.lib")
            if not os.path.isfile(view):
                raise CompareError(f"no view {view}")
            libraries = [os.path.join(flat_timing.KIT_LIB, "fakeram7_2048x39.lib"), view]
            for kind, environment in (("views", dict(view_environment, FLAT_MACRO_LIBS=" ".join(libraries))),
                                      ("flat", flat_environment)):
                report = os.path.join(out, kind, f"pins_{corner}.txt")
                if os.path.exists(report):
                    os.remove(report)
                environment = dict(environment, FLAT_PIN_REPORT=report,
                                   FLAT_PIN_INSTANCES=" ".join(flat_timing.INSTANCES))
                say(f"starting {kind} at {corner}" + (f" with {view}" if kind == "views" else ""))
                futures[(kind, corner)] = (pool.submit(flat_timing.run_session, "func", corner, sdc, environment,
                                                       os.path.join(out, kind)), report)

    pins = {}
    problems = []
    for (kind, corner), (future, report) in futures.items():
        session = future.result()
        problems += [f"{kind} {corner}: {problem} (see {session['log']})" for problem in session["problems"]]
        for finding in session["untimed"]:
            say(f"note: {kind} {corner}: {finding}")
        if session["problems"]:
            continue
        if not os.path.isfile(report):
            problems.append(f"{kind} {corner}: no pin report {report}")
            continue
        pins[(kind, corner)] = read_pins(report)
        say(f"{kind} {corner}: {len(pins[(kind, corner)])} partition pins read")
    return pins, problems


def judge(pins, tolerances):
    """Rows of the per-pin table, the pin classes and the failures"""
    rows = []
    classes = {}
    failures = []
    over = []
    names = sorted({name for table in pins.values() for name in table})
    for name in names:
        entries = {key: table.get(name) for key, table in pins.items()}
        present = {key: entry for key, entry in entries.items() if entry is not None}
        if all(entry == "unconnected" for entry in present.values()):
            classes.setdefault("unconnected at the top", []).append(name)
            continue
        missing = sorted(f"{kind} {corner}" for (kind, corner), entry in entries.items() if entry is None)
        if missing:
            classes.setdefault("in one session only", []).append(name)
            failures.append(f"{name} is missing from {', '.join(missing)}")
            continue
        bare = sorted(f"{kind} {corner}" for (kind, corner), entry in entries.items() if isinstance(entry, str))
        timed = [entry for entry in entries.values() if not isinstance(entry, str)]
        if bare:
            if all(entry == "no_load" for entry in entries.values() if isinstance(entry, str)) \
                    and all(slack is None for entry in timed for slack in entry[3].values()):
                classes.setdefault("no load across the pin", []).append(name)
            else:
                classes.setdefault("in one session only", []).append(name)
                failures.append(f"{name} has no crossing in {', '.join(bare)} and has one in the others")
            continue
        directions = {entry[0] for entry in entries.values()}
        if any(entry[1] for entry in entries.values()):
            classes.setdefault("clock", []).append(name)
            if not all(entry[1] for entry in entries.values()):
                failures.append(f"{name} is a clock pin in one session only")
            continue
        slacks = [entry[3].get(check) for corner, check in CHECKS for entry in
                  (entries[("views", corner)], entries[("flat", corner)])]
        if all(slack is None for slack in slacks):
            values = {entry[2] for entry in entries.values()}
            if values <= {"0", "1"} and len(values) == 1:
                classes.setdefault("held by case analysis", []).append(name)
            else:
                classes.setdefault("untimed", []).append(name)
                failures.append(f"{name} has no timed path in either session and is not held constant")
            continue
        direction = directions.pop() if len(directions) == 1 else "mixed"
        classes.setdefault(direction, []).append(name)
        for corner, check in CHECKS:
            view = entries[("views", corner)][3].get(check)
            whole = entries[("flat", corner)][3].get(check)
            row = {"pin": name, "direction": direction, "corner": corner, "check": check,
                   "views_ps": view, "flat_ps": whole, "difference_ps": None,
                   "tolerance_ps": round(tolerances[corner], 1), "result": "pass"}
            if view is None or whole is None:
                row["result"] = "timed in one session only"
                failures.append(f"{name} {check} at {corner} is timed only "
                                f"{'flat' if view is None else 'with the views'}")
            else:
                row["difference_ps"] = round(view - whole, 2)
                if view - whole > tolerances[corner]:
                    row["result"] = "views better beyond tolerance"
                    over.append((view - whole, f"{name} {check} at {corner}: views {view:.1f} ps, flat {whole:.1f} ps, "
                                 f"{view - whole:.1f} ps better against {tolerances[corner]:.1f} ps"))
            rows.append(row)
    failures += [text for _, text in sorted(over, reverse=True)]
    return rows, classes, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair-views", required=True, help="folder of line_pair_slow.lib and line_pair_fast.lib")
    parser.add_argument("--pair-results", help="the partition's results folder, for its netlist and SPEF")
    parser.add_argument("--top-results", help="the top's results folder, for its netlist and SPEF")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff", "compare"))
    args = parser.parse_args()
    if args.pair_results:
        flat_timing.CHOSEN["line_pair"] = os.path.abspath(args.pair_results)
    if args.top_results:
        flat_timing.CHOSEN["txenc"] = os.path.abspath(args.top_results)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # tolerance from the derate of the partition's clock insertion
    try:
        side = derate()
        tolerances = {}
        for corner in CORNERS:
            latest = insertion(args.pair_views, corner)
            tolerances[corner] = side * latest
            say(f"tolerance at {corner}: {side:.0%} of the latest register insertion {latest:.1f} ps "
                f"= {tolerances[corner]:.1f} ps")
        pins, problems = run_sessions(args.pair_views, out, args.jobs)
    except (CompareError, flat_timing.CheckError, OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL: could not run: {error}")
        sys.exit(2)
    for problem in problems:
        say(f"FAIL: could not run: {problem}")
    if problems:
        sys.exit(2)

    rows, classes, failures = judge(pins, tolerances)

    # per-pin table
    table = os.path.join(out, "pins.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]) if rows else ["pin"])
        writer.writeheader()
        writer.writerows(rows)
    say(f"wrote {len(rows)} rows to {table}")

    # pin classes
    say(f"{'pin class':<24}{'pins':>6}  examples")
    for name, members in sorted(classes.items()):
        examples = ", ".join(sorted({member.split('/', 1)[1] for member in members})[:4])
        say(f"{name:<24}{len(members):>6}  {examples}")

    # worst difference per corner and check
    say(f"{'corner':<7}{'check':<7}{'pins':>5}{'tolerance':>11}{'views - flat':>14}  {'at pin':<26}{'over':>5}")
    for corner, check in CHECKS:
        compared = [row for row in rows if row["corner"] == corner and row["check"] == check
                    and row["difference_ps"] is not None]
        if not compared:
            failures.append(f"no pin compared for {check} at {corner}")
            continue
        worst = max(compared, key=lambda row: row["difference_ps"])
        over = sum(row["result"] != "pass" for row in compared)
        say(f"{corner:<7}{check:<7}{len(compared):>5}{tolerances[corner]:>9.1f}ps{worst['difference_ps']:>12.1f}ps"
            f"  {worst['pin']:<26}{over:>5}")
    say("note: a positive difference means that the views read the crossing better than flat timing does")

    # Name the worst failures here and leave the rest to the table.
    for failure in failures[:SHOWN]:
        say(f"FAIL: {failure}")
    if len(failures) > SHOWN:
        say(f"FAIL: and {len(failures) - SHOWN} more; {table} holds every compared pin")
    if failures:
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()

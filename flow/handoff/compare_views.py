#!/usr/bin/env python3
"""Partition views against flat timing"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "checks"))
import flat_timing  # noqa: E402

CORNERS = {"SS": "slow", "FF": "fast"}
CHECKS = ("setup", "hold")
RESULT = re.compile(r"^flat_timing: RESULT func (SS|FF) (setup|hold) wns (\S+) tns (\S+)$")

# Ask the flat timing sessions for setup at FF too, which they otherwise
# leave out.
SESSION_SETTINGS = {"FLAT_FAST_SETUP": "1"}


def say(text):
    print(f"compare_views: {text}", flush=True)


def flat_figures(pair_results, out):
    """WNS of the flat top, with the partition's netlist and SPEF under every instance"""
    os.makedirs(out, exist_ok=True)
    for corner in CORNERS:
        log = os.path.join(out, f"func_{corner}.log")
        if os.path.exists(log):
            os.remove(log)
    command = [sys.executable, os.path.join(ROOT, "checks", "flat_timing.py"), "--mode", "func",
               "--jobs", str(len(CORNERS)), "--out", out]
    if pair_results:
        command += ["--pair-results", pair_results]
    say(f"flat: {' '.join(command)}")
    result = subprocess.run(command, env=dict(os.environ, **SESSION_SETTINGS))
    problems = []
    if result.returncode not in (0, 1):
        problems.append(f"checks/flat_timing.py could not run (exit {result.returncode})")
    figures = {}
    for corner in CORNERS:
        log = os.path.join(out, f"func_{corner}.log")
        if not os.path.isfile(log):
            continue
        with open(log) as handle:
            for line in handle:
                match = RESULT.match(line.strip())
                if match:
                    figures[(match.group(1), match.group(2))] = float(match.group(3))
    return figures, problems


def view_figures(pair_views, out):
    """WNS of the top with each partition read as its Liberty view of the corner"""
    os.makedirs(out, exist_ok=True)
    top_netlist, stage = flat_timing.level_netlist("txenc", out)
    top_spef = os.path.join(flat_timing.results("txenc"), "6_final.spef")
    sdc = os.path.join(ROOT, "constraints", "txenc.func.sdc")
    say(f"views: txenc {top_netlist} ({stage}), partition views in {pair_views}")
    environment = dict(os.environ, FLAT_TOP="txenc", FLAT_TOP_NETLIST=top_netlist, FLAT_TOP_SPEF=top_spef,
                       FLAT_NLDM=flat_timing.NLDM, FLAT_NO_PARASITICS="0", **SESSION_SETTINGS)
    for name in ("FLAT_BLOCK", "FLAT_BLOCK_NETLIST", "FLAT_BLOCK_INSTANCES", "FLAT_BLOCK_SPEF"):
        environment.pop(name, None)

    # one sta session a corner
    futures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        for corner, view_corner in CORNERS.items():
            libraries = [os.path.join(flat_timing.KIT_LIB, "fakeram7_2048x39.lib"),
                         os.path.join(os.path.abspath(pair_views), f"line_pair_{view_corner}.lib")]
            say(f"views: starting {corner} with {libraries[1]}")
            session = dict(environment, FLAT_MACRO_LIBS=" ".join(libraries))
            futures.append(pool.submit(flat_timing.run_session, "func", corner, sdc, session, out))
        outcomes = [future.result() for future in futures]

    figures = {}
    problems = []
    for _, corner, found, session_problems, _, log in outcomes:
        for check, (wns, _) in found.items():
            figures[(corner, check)] = wns
        problems += [f"{corner}: {problem} (see {log})" for problem in session_problems]
    return figures, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pair-views", required=True, help="folder of line_pair_slow.lib and line_pair_fast.lib")
    parser.add_argument("--pair-results", help="the partition's results folder, for its netlist and SPEF")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "handoff", "compare"))
    args = parser.parse_args()
    out = os.path.abspath(args.out)

    try:
        views, view_problems = view_figures(args.pair_views, os.path.join(out, "views"))
    except (flat_timing.CheckError, OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL: could not run: {error}")
        sys.exit(2)
    flat, flat_problems = flat_figures(args.pair_results, os.path.join(out, "flat"))

    # figures
    say(f"{'corner':<7}{'check':<7}{'views ps':>10}{'flat ps':>10}{'views - flat ps':>17}")
    missing = []
    for corner in CORNERS:
        for check in CHECKS:
            view = views.get((corner, check))
            whole = flat.get((corner, check))
            cells = [f"{value:10.1f}" if value is not None else f"{'n/a':>10}" for value in (view, whole)]
            difference = f"{view - whole:17.1f}" if None not in (view, whole) else f"{'n/a':>17}"
            say(f"{corner:<7}{check:<7}{cells[0]}{cells[1]}{difference}")
            if view is None or whole is None:
                missing.append(f"{check} at {corner}")
    say("note: a positive difference means that the views read the top better than flat timing does")

    problems = view_problems + flat_problems
    if missing:
        problems.append(f"no figure for {', '.join(missing)}")
    if "setup at FF" in missing:
        say("note: checks/flat_timing.tcl reports setup at FF only where it reads FLAT_FAST_SETUP")
    for problem in problems:
        say(f"FAIL: could not run: {problem}")
    if problems:
        sys.exit(2)
    say("done")


if __name__ == "__main__":
    main()

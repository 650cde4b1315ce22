#!/usr/bin/env python3
"""Flat timing across the hierarchy"""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM")
KIT_LIB = os.path.join(ROOT, "build", "kit", "lib")
INSTANCES = ["u_pair0", "u_pair1", "u_pair2", "u_pair3"]
STAGES = ["6_final", "5_route", "4_cts", "3_place"]
SESSIONS = [("func", "SS"), ("func", "FF"), ("shift", "SS"), ("shift", "FF")]
CHECKS = {"SS": ["setup", "hold"], "FF": ["hold"]}
RESULT = re.compile(r"^flat_timing: RESULT (\w+) (\w+) (\w+) wns (\S+) tns (\S+)$")
NOT_FOUND = re.compile(r"module (\S+) not found")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WRITE_NETLIST = "read_db {odb}\nwrite_verilog {netlist}\n"


class CheckError(Exception):
    pass


def say(text):
    print(f"flat_timing: {text}", flush=True)


# the flow variant that holds each level's final database
VARIANTS = {"line_pair": "eco", "txenc": "base"}


# results folders given on the command line, by level
CHOSEN = {}


def results(level):
    if level in CHOSEN:
        return CHOSEN[level]
    return os.path.join(ROOT, "build", level, "results", "asap7", level, VARIANTS[level])


def level_netlist(level, out):
    """The level's final netlist, else one written from its latest database"""
    final = os.path.join(results(level), "6_final.v")
    if os.path.isfile(final):
        return final, "6_final"
    for stage in STAGES:
        odb = os.path.join(results(level), f"{stage}.odb")
        if not os.path.isfile(odb):
            continue
        netlist = os.path.join(out, f"{level}_{stage}.v")
        if not os.path.isfile(netlist) or os.path.getmtime(netlist) < os.path.getmtime(odb):
            script = os.path.join(out, f"write_{level}.tcl")
            with open(script, "w") as handle:
                handle.write(WRITE_NETLIST.format(odb=odb, netlist=netlist))
            say(f"writing {netlist} from {odb}")
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script],
                                    capture_output=True, text=True, timeout=900)
            if result.returncode != 0 or not os.path.isfile(netlist):
                print(result.stdout[-2000:] + result.stderr[-2000:])
                raise CheckError(f"openroad could not write a netlist from {odb}")
        return netlist, stage
    raise CheckError(f"no netlist or database of {level} in {results(level)}")


def run_session(mode, corner, sdc, environment, out):
    log = os.path.join(out, f"{mode}_{corner}.log")
    environment = dict(environment, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_SDC=sdc)
    with open(log, "w") as handle:
        try:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit",
                                     os.path.join(ROOT, "checks", "flat_timing.tcl")],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=3600)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "time-out"
        except OSError as error:
            code = str(error)

    found = {}
    problems = []
    notes = []
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        match = RESULT.match(line)
        if match:
            found[match.group(3)] = (float(match.group(4)), float(match.group(5)))
        elif line.startswith("flat_timing: FAIL"):
            problems.append(line)
        elif line.startswith("Warning: There are"):
            notes.append(line[len("Warning: "):])
        elif line.startswith("Error"):
            problems.append(line)
        else:
            match = NOT_FOUND.search(line)
            if match and not PHYSICAL_ONLY.match(match.group(1)):
                problems.append(f"unlinked cell {match.group(1)}")
    if problems:
        return mode, corner, found, problems, notes, log
    if code != 0:
        problems.append(f"sta exit {code}")
    if "flat_timing: done" not in lines:
        problems.append("the session did not finish")
    for check in CHECKS[corner]:
        if check not in found:
            problems.append(f"no {check} result")
    return mode, corner, found, problems, notes, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="txenc", choices=["txenc", "line_pair"],
                        help="line_pair times the partition alone")
    parser.add_argument("--no-parasitics", action="store_true", help="judge without SPEF, as wires of no delay")
    parser.add_argument("--mode", choices=["func", "shift"], action="append", help="default: both")
    parser.add_argument("--sdc", help="one SDC for every mode, in place of constraints/TOP.MODE.sdc")
    parser.add_argument("--jobs", type=int, default=3, help="sessions at once")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "flat_timing"))
    parser.add_argument("--pair-results", help="the partition's results folder, such as its eco variant's")
    args = parser.parse_args()
    if args.pair_results:
        CHOSEN["line_pair"] = os.path.abspath(args.pair_results)

    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    try:
        top_netlist, top_stage = level_netlist(args.top, out)
        say(f"{args.top}: {top_netlist} ({top_stage})")
        environment = dict(os.environ, FLAT_TOP=args.top, FLAT_TOP_NETLIST=top_netlist, FLAT_NLDM=NLDM,
                           FLAT_NO_PARASITICS="1" if args.no_parasitics else "0",
                           FLAT_TOP_SPEF=os.path.join(results(args.top), "6_final.spef"))
        macros = ["fakeram_256x64"]
        if args.top == "txenc":
            block_netlist, block_stage = level_netlist("line_pair", out)
            say(f"line_pair: {block_netlist} ({block_stage}), linked under {' '.join(INSTANCES)}")
            environment.update(FLAT_BLOCK="line_pair", FLAT_BLOCK_NETLIST=block_netlist,
                               FLAT_BLOCK_INSTANCES=" ".join(INSTANCES),
                               FLAT_BLOCK_SPEF=os.path.join(results("line_pair"), "6_final.spef"))
            macros.append("fakeram7_2048x39")
        environment["FLAT_MACRO_LIBS"] = " ".join(os.path.join(KIT_LIB, f"{name}.lib") for name in macros)

        # parasitics of every level, unless the caller waives them
        spefs = [environment["FLAT_TOP_SPEF"]] + ([environment["FLAT_BLOCK_SPEF"]] if args.top == "txenc" else [])
        missing = [path for path in spefs if not os.path.isfile(path)]
        if missing and not args.no_parasitics:
            raise CheckError(f"no SPEF {' '.join(missing)}; --no-parasitics times without parasitics")
        if args.no_parasitics:
            environment.update(FLAT_TOP_SPEF="none", FLAT_BLOCK_SPEF="none")
            say("note: --no-parasitics, so no SPEF is read")
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL: could not run: {error}")
        sys.exit(2)

    # one sta session for each mode and corner
    sessions = [(mode, corner) for mode, corner in SESSIONS if mode in (args.mode or ["func", "shift"])]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = []
        for mode, corner in sessions:
            sdc = os.path.abspath(args.sdc) if args.sdc else os.path.join(ROOT, "constraints", f"{args.top}.{mode}.sdc")
            say(f"starting {mode} at {corner} with {sdc}")
            futures.append(pool.submit(run_session, mode, corner, sdc, environment, out))
        outcomes = [future.result() for future in futures]

    negative = []
    problems = []
    say(f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11}")
    for mode, corner, found, session_problems, notes, log in outcomes:
        for check, (wns, tns) in sorted(found.items()):
            say(f"{mode:<6} {corner:<6} {check:<6} {wns:9.1f} {tns:11.1f}")
            if wns < 0:
                negative.append(f"{check} {mode} {corner} {wns:.1f} ps")
        for note in notes:
            say(f"note: {mode} {corner}: {note}")
        for problem in session_problems:
            problems.append(f"{mode} {corner}: {problem} (see {log})")

    if args.no_parasitics:
        say("note: judged without parasitics and with ideal clocks, so these are not sign-off figures")
    if negative:
        say(f"FAIL: negative slack: {', '.join(negative)}")
    for problem in problems:
        say(f"FAIL: could not run: {problem}")
    if negative:
        sys.exit(1)
    if problems:
        sys.exit(2)
    say("PASS" + (" without parasitics" if args.no_parasitics else ""))


if __name__ == "__main__":
    main()

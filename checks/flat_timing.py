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
FINDING = re.compile(r"^Warning: There (?:are|is) (\d+) (.+?)\.$")
UNTIMED = re.compile(r"unconstrained endpoint|unclocked register")
SPARE = re.compile(r"(^|/)spare_")
NOT_FOUND = re.compile(r"module (\S+) not found")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
WRITE_NETLIST = "read_db {odb}\nwrite_verilog {netlist}\n"


class CheckError(Exception):
    pass


def say(text):
    print(f"flat_timing: {text}", flush=True)


# the flow variant that holds each level's final database
VARIANTS = {"line_pair": "eco", "txenc": "eco"}


# results folders given on the command line, by level
CHOSEN = {}


def results(level):
    if level in CHOSEN:
        return CHOSEN[level]
    return os.path.join(ROOT, "build", level, "results", "asap7", level, VARIANTS[level])


def mend_clock_gates(corners, out):
    """Copies of the sequential libraries in which a held-open clock gate passes both edges"""
    # OpenSTA passes no rising edge through an ICG whose ENA or SE is held at
    # 1, since the condition of its falling-only arc is then true and
    # disables the default arc, so the registers behind it stay unclocked
    # in shift mode. The copies drop that condition, as the sign-off timer
    # does, so the gated registers keep clk_core through the gate.
    folder = os.path.join(out, "liberty")
    os.makedirs(folder, exist_ok=True)
    condition = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
    for corner in corners:
        for vt in ("LVT", "RVT", "SLVT"):
            name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
            with open(os.path.join(NLDM, name)) as handle:
                text = handle.read()
            gates = len(re.findall(r"^\s*cell \(ICG", text, re.M))
            text, count = condition.subn(r"\1", text)
            if gates == 0 or count != gates:
                raise CheckError(f"{name}: {count} clock gate arcs to mend in {gates} clock gates")
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
    say(f"clock gate arcs mended in {folder}")
    return folder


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
    untimed = []
    notes = []
    with open(log) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        match = RESULT.match(line)
        if match:
            found[match.group(3)] = (float(match.group(4)), float(match.group(5)))
            continue
        match = FINDING.match(line)
        if match and UNTIMED.search(match.group(2)):
            # The spare flops' clocks are tied low until a metal fix uses one.
            names = []
            for name in lines[number + 1:]:
                if not name.startswith("  "):
                    break
                names.append(name.strip())
            spares = [name for name in names if SPARE.search(name)]
            rest = [name for name in names if not SPARE.search(name)]
            if spares:
                notes.append(f"{len(spares)} {match.group(2)} on spare flops, whose clocks are tied low")
            if rest or not names:
                untimed.append(f"{match.group(1)} {match.group(2)} (first: {', '.join(rest[:3] or names[:3])})")
        elif match:
            notes.append(line[len("Warning: "):])
        elif line.startswith("flat_timing: FAIL"):
            problems.append(line)
        elif line.startswith("Error"):
            problems.append(line)
        else:
            match = NOT_FOUND.search(line)
            if match and not PHYSICAL_ONLY.match(match.group(1)):
                problems.append(f"unlinked cell {match.group(1)}")
    session = {"mode": mode, "corner": corner, "found": found, "problems": problems, "untimed": untimed,
               "notes": notes, "log": log}
    if problems:
        return session
    if code != 0:
        problems.append(f"sta exit {code}")
    if "flat_timing: done" not in lines:
        problems.append("the session did not finish")
    for check in CHECKS[corner]:
        if check not in found:
            problems.append(f"no {check} result")
    return session


def session_environment(top, corners, out, no_parasitics=False):
    """The settings of flat_timing.tcl for TOP, with the partition linked under every instance"""
    top_netlist, top_stage = level_netlist(top, out)
    say(f"{top}: {top_netlist} ({top_stage})")
    environment = dict(os.environ, FLAT_TOP=top, FLAT_TOP_NETLIST=top_netlist, FLAT_NLDM=NLDM,
                       FLAT_GATE_LIBS=mend_clock_gates(corners, out),
                       FLAT_NO_PARASITICS="1" if no_parasitics else "0",
                       FLAT_TOP_SPEF=os.path.join(results(top), "6_final.spef"))
    macros = ["fakeram_256x64"]
    if top == "txenc":
        block_netlist, block_stage = level_netlist("line_pair", out)
        say(f"line_pair: {block_netlist} ({block_stage}), linked under {' '.join(INSTANCES)}")
        environment.update(FLAT_BLOCK="line_pair", FLAT_BLOCK_NETLIST=block_netlist,
                           FLAT_BLOCK_INSTANCES=" ".join(INSTANCES),
                           FLAT_BLOCK_SPEF=os.path.join(results("line_pair"), "6_final.spef"))
        macros.append("fakeram7_2048x39")
    environment["FLAT_MACRO_LIBS"] = " ".join(os.path.join(KIT_LIB, f"{name}.lib") for name in macros)

    # parasitics of every level, unless the caller waives them
    spefs = [environment["FLAT_TOP_SPEF"]] + ([environment["FLAT_BLOCK_SPEF"]] if top == "txenc" else [])
    missing = [path for path in spefs if not os.path.isfile(path)]
    if missing and not no_parasitics:
        raise CheckError(f"no SPEF {' '.join(missing)}; --no-parasitics times without parasitics")
    if no_parasitics:
        environment.update(FLAT_TOP_SPEF="none", FLAT_BLOCK_SPEF="none")
        say("note: --no-parasitics, so no SPEF is read")
    return environment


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
    sessions = [(mode, corner) for mode, corner in SESSIONS if mode in (args.mode or ["func", "shift"])]
    try:
        environment = session_environment(args.top, sorted({corner for _, corner in sessions}), out,
                                          args.no_parasitics)
    except (CheckError, OSError, subprocess.TimeoutExpired) as error:
        say(f"FAIL: could not run: {error}")
        sys.exit(2)

    # one sta session for each mode and corner
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = []
        for mode, corner in sessions:
            sdc = os.path.abspath(args.sdc) if args.sdc else os.path.join(ROOT, "constraints", f"{args.top}.{mode}.sdc")
            say(f"starting {mode} at {corner} with {sdc}")
            futures.append(pool.submit(run_session, mode, corner, sdc, environment, out))
        outcomes = [future.result() for future in futures]

    negative = []
    untimed = []
    problems = []
    say(f"{'mode':<6} {'corner':<6} {'check':<6} {'WNS ps':>9} {'TNS ps':>11}")
    for session in outcomes:
        mode, corner, log = session["mode"], session["corner"], session["log"]
        for check, (wns, tns) in sorted(session["found"].items()):
            say(f"{mode:<6} {corner:<6} {check:<6} {wns:9.1f} {tns:11.1f}")
            if wns < 0:
                negative.append(f"{check} {mode} {corner} {wns:.1f} ps")
        for note in session["notes"]:
            say(f"note: {mode} {corner}: {note}")
        untimed += [f"{mode} {corner}: {finding} (see {log})" for finding in session["untimed"]]
        problems += [f"{mode} {corner}: {problem} (see {log})" for problem in session["problems"]]

    if args.no_parasitics:
        say("note: judged without parasitics and with ideal clocks, so these are not sign-off figures")
    if negative:
        say(f"FAIL: negative slack: {', '.join(negative)}")
    for finding in untimed:
        say(f"FAIL: unconstrained: {finding}")
    for problem in problems:
        say(f"FAIL: could not run: {problem}")
    if negative or untimed:
        sys.exit(1)
    if problems:
        sys.exit(2)
    say("PASS" + (" without parasitics" if args.no_parasitics else ""))


if __name__ == "__main__":
    main()

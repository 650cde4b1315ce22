#!/usr/bin/env python3
"""Table read and swap latency check"""

import argparse
import json
import os
import re
import subprocess
import sys

import fourstate
import scan_shift

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BENCH = os.path.join(ROOT, "tb", "latency")
LEVELS = {
    "line_pair": ("designs/line_pair.json", "latency_line_pair_tb", ["dut"]),
    "txenc": ("design.json", "latency_txenc_tb", [f"dut.u_pair{pair}" for pair in range(4)]),
}
TABLE_READ_CYCLES = 3
SWAP_LIMIT = 3

# chosen tones of each line, as in latency_pkg.sv
CHOSEN_TONES = 2

# The top's registers, under every name that synthesis may give them
SYMBOL_REGISTER = ("u_swap.strobe_q",)
SWAP_REGISTER = ("u_swap.swap_q", "u_swap.sym_swap")

# A result names its register path and ends with a count, or with a
# register that never loaded in the run
RESULT = re.compile(r"^latency: (table read|swap), (pair \d, line [AB](?:, tone \d+)?): (.*)$")
MEASURED = re.compile(r", (-?\d+) cycles$")
NEVER = re.compile(r"(no entry within \d+ cycles|select unchanged)$")

# Icarus reports a failed assertion on two lines
ASSERTION = re.compile(r"^ERROR: (\S+:\d+):")
ASSERTION_SCOPE = re.compile(r"^\s+Time: \d+\s+Scope: ")

# simulator lines beyond the bench's own that reach the console
ECHOED_LINES = 20


class CheckError(Exception):
    pass


def say(text):
    print(f"latency: {text}", flush=True)


# Print the borrowed helpers' progress under this check's name
fourstate.say = say
scan_shift.say = say
HELPER_ERRORS = (CheckError, fourstate.CheckError, scan_shift.CheckError, OSError, subprocess.TimeoutExpired)


def partition_bits():
    """(bench net, register) for every probed bit of a partition but the lane"""
    bits = []
    for line in range(2):
        bits.append((f"read_tone[{line}]", f"u_tables.read_tone[{line}]"))
        for bank in range(2):
            bits.append((f"read_bank[{line}][{bank}]", f"u_tables.read_bank[{line}][{bank}]"))
        for index in range(8):
            bits.append((f"read_word[{line}][{index}]", f"u_tables.read_word[{line}][{index}]"))
        bits.append((f"select[{line}]", f"u_tables.select[{line}]"))
    for name in ("entry_valid", "entry_line", "entry_odd"):
        bits.append((name, f"u_tables.{name}"))
    for name, width in (("entry_bits", 4), ("entry_gain", 12)):
        for index in range(width):
            bits.append((f"{name}[{index}]", f"u_tables.{name}[{index}]"))
    bits.append(("swap_in", "swap_in"))
    return bits


class RtlProbes:
    """Hierarchical names of the RTL registers"""

    def bit(self, path, register):
        return f"{path}.{register}"

    def lane(self, path, line):
        return f"{path}.u_tables.read_lane[{line}]"

    def top(self, names):
        return f"dut.{names[0]}"


class NetlistProbes:
    """Flop outputs in the netlists, found by the register names that the
    flop instances keep ahead of their '$' suffix"""

    def __init__(self, top_instances, pair_instances):
        self.top_flops = self.flops(top_instances)
        self.pair_flops = self.flops(pair_instances)
        self.missing = []

    @staticmethod
    def flops(instances):
        found = {}
        for master, name, pins in instances:
            if not (scan_shift.SCAN_FLOP.match(master) or scan_shift.PLAIN_FLOP.match(master)):
                continue
            # Spare flops drive nothing until a metal fix uses one.
            if name.startswith("spare_"):
                continue
            if "QN" in pins:
                output = ("QN", True)
            elif "Q" in pins:
                output = ("Q", False)
            else:
                raise CheckError(f"flop {name} ({master}) has neither Q nor QN connected")
            found.setdefault(name.split("$", 1)[0], []).append((name, output))
        return found

    def reference(self, path, flops, register):
        matches = flops.get(register, [])
        if len(matches) != 1:
            self.missing.append(f"{register} ({len(matches)} flops)")
            return "1'bx"
        name, (pin, inverted) = matches[0]
        return f"{'~' if inverted else ''}{path}.\\{name} .{pin}"

    def bit(self, path, register):
        return self.reference(path, self.pair_flops, register)

    def lane(self, path, line):
        # A line whose lane flops were merged into the other line's reads
        # those, which hold the same value in every cycle.
        groups = {}
        for register in self.pair_flops:
            match = re.match(r"^u_tables\.read_lane\[(\d)\]", register)
            if match:
                groups.setdefault(int(match.group(1)), []).append(register)
        registers = groups.get(line, [])
        if len(registers) != 2 and sum(len(group) for group in groups.values()) == 2:
            registers = [register for group in groups.values() for register in group]
        if len(registers) != 2:
            self.missing.append(f"u_tables.read_lane[{line}] ({len(registers)} flops)")
            return "2'bxx"
        return "{" + ", ".join(self.reference(path, self.pair_flops, name) for name in sorted(registers)) + "}"

    def top(self, names):
        for name in names:
            if len(self.top_flops.get(name, [])) == 1:
                return self.reference("dut", self.top_flops, name)
        self.missing.append(f"{' or '.join(names)}")
        return "1'bx"


def write_probes(level, probes, out):
    """The bench's probe nets and one monitor for each partition"""
    _, _, paths = LEVELS[level]
    lines = [f"// Probes of {level}", ""]
    lines.append(f"wire [{len(paths) - 1}:0] monitors_done;")
    if level == "txenc":
        lines.append(f"wire probe_strobe_register = {probes.top(SYMBOL_REGISTER)};")
        lines.append(f"wire probe_swap_register = {probes.top(SWAP_REGISTER)};")
    else:
        lines.append("wire probe_strobe_register = symbol_register;")
        lines.append("wire probe_swap_register = sym_swap;")
    nets = (("[1:0]", "read_tone"), ("[1:0][1:0]", "read_bank"), ("[1:0][7:0]", "read_word"),
            ("[1:0][1:0]", "read_lane"), ("", "entry_valid"), ("", "entry_line"), ("", "entry_odd"),
            ("[3:0]", "entry_bits"), ("[11:0]", "entry_gain"), ("", "swap_in"), ("[1:0]", "select"))
    for pair, path in enumerate(paths):
        prefix = f"pair{pair}_"
        lines.append("")
        lines += [f"wire {width} {prefix}{name};" for width, name in nets]
        lines += [f"assign {prefix}{net} = {probes.bit(path, register)};" for net, register in partition_bits()]
        lines += [f"assign {prefix}read_lane[{line}] = {probes.lane(path, line)};" for line in range(2)]
        connections = [f".{name}({prefix}{name})" for _, name in nets]
        lines.append(f"latency_monitor #(.PAIR({pair})) u_monitor_pair{pair} (.clk(clk_core), "
                     ".edge_number(edge_number), .measuring(measuring), .strobe_register(probe_strobe_register), "
                     f".swap_register(probe_swap_register), {', '.join(connections)}, .stop(stop), "
                     f".done(monitors_done[{pair}]));")
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "latency_probes.svh"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(level, sources, out, timeout, netlist):
    """Compile and run one bench, and return its printed lines"""
    _, bench, _ = LEVELS[level]
    image = os.path.join(out, f"{bench}.vvp")
    benches = [os.path.join(BENCH, name) for name in ("latency_pkg.sv", "latency_monitor.sv", f"{bench}.sv")]
    command = ["iverilog", "-g2012", "-o", image, "-s", bench, "-I", out, "-I", BENCH, *sources, *benches]
    say(f"{level}: compiling {len(sources)} files")
    result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    log = result.stdout + result.stderr
    with open(os.path.join(out, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n" + log)
    unknown = [line for line in log.splitlines() if line.strip() and not fourstate.KNOWN_COMPILE.search(line)]

    # Netlists may draw warnings from the cell models, which stop nothing
    if netlist:
        warnings = [line for line in unknown if re.search(r"\bwarning:", line)]
        unknown = [line for line in unknown if line not in warnings]
        if warnings:
            say(f"{level}: {len(warnings)} compiler warnings, see {out}/compile.log")
    if result.returncode != 0 or unknown:
        for line in unknown[:20]:
            print(line)
        raise CheckError(f"{level}: iverilog exit {result.returncode}, {len(unknown)} unexpected lines, "
                         f"see {out}/compile.log")

    say(f"{level}: simulating")
    result = subprocess.run(["vvp", "-n", image], capture_output=True, text=True, timeout=timeout)
    log = result.stdout + result.stderr
    with open(os.path.join(out, "sim.log"), "w") as handle:
        handle.write(log)

    # Echo the bench's own lines, and only the first few others
    others = 0
    for line in log.splitlines():
        if line.startswith("latency: "):
            print(line, flush=True)
        else:
            others += 1
            if others <= ECHOED_LINES:
                print(line, flush=True)
    if others > ECHOED_LINES:
        say(f"{level}: {others - ECHOED_LINES} more simulator lines in {out}/sim.log")
    if result.returncode != 0:
        raise CheckError(f"{level}: vvp exit {result.returncode}")
    return log.splitlines()


def judge(level, lines, source):
    """Measured counts as (failures, problems, summary)"""
    pairs = len(LEVELS[level][2])
    reads_wanted = 2 * CHOSEN_TONES * pairs
    swaps_wanted = 2 * pairs
    failures = []
    problems = []
    reads = []
    swaps = []
    finished = False
    assertions = {}
    for line in lines:
        result = RESULT.match(line)
        if result:
            kind, text = result.group(1), result.group(3)
            where = f"{level}: {kind}, {result.group(2)}"
            counts = reads if kind == "table read" else swaps
            wanted = TABLE_READ_CYCLES if kind == "table read" else SWAP_LIMIT
            measured = MEASURED.search(text)
            if "edge -1" in text or not (measured or NEVER.search(text)):
                problems.append(f"{where}: {text}")
            elif not measured:
                counts.append(None)
                failures.append(f"{where}: {text}")
            else:
                cycles = int(measured.group(1))
                counts.append(cycles)
                if cycles > wanted:
                    failures.append(f"{where}: {cycles} cycles, above {wanted}")
                elif kind == "table read" and cycles != wanted:
                    failures.append(f"{where}: {cycles} cycles, not the fixed {wanted}")
        elif line == f"latency: {level}: bench done":
            finished = True
        elif line.startswith(f"latency: {level}: watchdog"):
            problems.append(f"{level}: the bench hung and its watchdog ended it")
        elif ASSERTION.match(line):
            where = ASSERTION.match(line).group(1)
            assertions[where] = assertions.get(where, 0) + 1
        elif ASSERTION_SCOPE.match(line):
            continue
        elif not line.startswith(f"latency: {level}: "):
            problems.append(f"{level}: unexpected line: {line.strip()}")
    for where, count in assertions.items():
        failures.append(f"{level}: assertion at {where} failed {count} times")
    if not finished:
        problems.append(f"{level}: the bench did not finish")
    if len(reads) != reads_wanted or len(swaps) != swaps_wanted:
        problems.append(f"{level}: {len(reads)} of {reads_wanted} table reads and {len(swaps)} of {swaps_wanted} "
                        "selects reported")

    def spread(kind, counts, total):
        known = [count for count in counts if count is not None]
        if not known:
            return f"{kind} measured in 0 of {total}"
        low, high = min(known), max(known)
        cycles = f"{low}" if low == high else f"{low} to {high}"
        return f"{kind} {cycles} cycles in {len(known)} of {total}"

    summary = (f"{level} {source}: {spread('table read', reads, reads_wanted)} reads "
               f"(exactly {TABLE_READ_CYCLES} wanted), {spread('swap', swaps, swaps_wanted)} selects "
               f"(at most {SWAP_LIMIT})")
    return failures, problems, summary


def rtl_sources(level, rtl):
    design, _, _ = LEVELS[level]
    with open(os.path.join(ROOT, design)) as handle:
        files = json.load(handle)["files"]
    sources = [os.path.join(rtl, os.path.relpath(name, "rtl")) for name in files]
    missing = [name for name in sources if not os.path.isfile(name)]
    if missing:
        raise CheckError(f"missing sources: {' '.join(missing)}")
    return sources


def netlist_sources(level, netlist, pair_netlist, out):
    """Netlists, cell models and SRAM models, with probes into the flops"""
    for path, what in ((netlist, level), (pair_netlist, "line_pair")):
        if path and not os.path.isfile(path):
            raise CheckError(f"no {what} netlist {path}: the flow has not routed that level yet")
    _, instances = scan_shift.read_netlist(netlist, level)
    netlists = [netlist]
    pair_instances = instances
    top_instances = []
    if level == "txenc":
        _, pair_instances = scan_shift.read_netlist(pair_netlist, "line_pair")
        top_instances = instances
        netlists.append(pair_netlist)
    say(f"{level}: {netlist}: {len(instances)} instances")
    probes = NetlistProbes(top_instances, pair_instances)
    write_probes(level, probes, out)
    if probes.missing:
        raise CheckError(f"{level}: no single flop for {len(probes.missing)} probed registers: "
                         f"{', '.join(probes.missing[:6])}")
    masters = {}
    for master, _, pins in top_instances + pair_instances:
        masters[master] = masters.get(master, False) or bool(pins)
    # The top's bench takes its sizes from the RTL package.
    package = [os.path.join(ROOT, "rtl", "txenc_pkg.sv")] if level == "txenc" else []
    return package + netlists + scan_shift.cell_models(masters, out) + fourstate.sram_models(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("variant", choices=("rtl", "line_pair", "txenc"))
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="RTL folder, for rtl")
    parser.add_argument("--level", choices=sorted(LEVELS), action="append", help="for rtl; default: both")
    parser.add_argument("--netlist", help="the level's netlist")
    parser.add_argument("--pair-netlist", help="the partition's netlist, for txenc")
    parser.add_argument("--out", help="work folder")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    out = os.path.abspath(args.out or os.path.join(ROOT, "build", "latency", args.variant))

    failures = []
    problems = []
    summaries = []
    levels = (args.level or ["line_pair", "txenc"]) if args.variant == "rtl" else [args.variant]
    for level in levels:
        work = os.path.join(out, level)
        os.makedirs(work, exist_ok=True)
        try:
            if args.variant == "rtl":
                say(f"{level}: RTL from {os.path.abspath(args.rtl)}")
                write_probes(level, RtlProbes(), work)
                models = [os.path.join(ROOT, "checks", "icg_model.v")] + fourstate.sram_models(work)
                sources = models + rtl_sources(level, args.rtl)
            else:
                if not args.netlist or (level == "txenc" and not args.pair_netlist):
                    raise CheckError(f"{level}: give --netlist" + (" and --pair-netlist" if level == "txenc" else ""))
                sources = netlist_sources(level, os.path.abspath(args.netlist),
                                          args.pair_netlist and os.path.abspath(args.pair_netlist), work)
            lines = simulate(level, sources, work, args.timeout, args.variant != "rtl")
        except HELPER_ERRORS as error:
            problems.append(str(error))
            continue
        source = "RTL" if args.variant == "rtl" else f"netlist {os.path.basename(args.netlist)}"
        level_failures, level_problems, summary = judge(level, lines, source)
        failures += level_failures
        problems += level_problems
        summaries.append(summary)

    for summary in summaries:
        say(summary)
    for failure in failures:
        say(f"FAIL: {failure}")
    for problem in problems:
        say(f"FAIL: could not measure: {problem}")
    if not (failures or problems):
        say("PASS")
    sys.exit(1 if failures else 2 if problems else 0)


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Scan shift check of line_pair and txenc"""

import argparse
import glob
import os
import random
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
RESULTS = {"line_pair": os.path.join(ROOT, "build", "line_pair", "results", "asap7", "line_pair", "eco"),
           "txenc": os.path.join(ROOT, "build", "txenc", "results", "asap7", "txenc", "base")}
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
FLAVOURS = ("LVT", "RVT", "SLVT")
MACROS = ("fakeram_256x64", "fakeram7_2048x39", "line_pair")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
EXTRA_BITS = 256
SEED = 7


class CheckError(Exception):
    pass


class CheckFail(Exception):
    pass


def say(text):
    print(f"scan_shift: {text}", flush=True)


def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd,
                                    env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} exited {result.returncode}, see {log}")


def read_netlist(path, module):
    """Ports as [(direction, width, name)] and instances as (master, name, {pin: net})"""
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    text = open(path).read()
    start = re.search(r"^module " + module + r"\s*\(", text, re.M)
    if not start:
        raise CheckError(f"{path} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*;", body, re.M):
        ports.append((direction, int(msb) - int(lsb) + 1 if msb else 1, name))
    if not ports:
        raise CheckError(f"{path}: module {module} declares no ports")
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for master, name, pins in pattern.findall(body):
        if master in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", pins.strip(), re.S))
        instances.append((master, name.lstrip("\\"), connections))
    return ports, instances


def read_chains(path):
    """[(scan_in, scan_out, members)] from the stitch's listing. A member is a
    flop name, or ("partition", instance, chain) for a partition's chain."""
    if not os.path.isfile(path):
        raise CheckError(f"no chain listing {path}")
    chains = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain":
            if len(words) != 5:
                raise CheckError(f"{path}: unparsed line: {line.strip()}")
            chains.append((words[2], words[3], int(words[4]), []))
        elif len(words) == 1 and chains:
            # the database escapes brackets in names, the netlist does not
            chains[-1][3].append(re.sub(r"\\(.)", r"\1", words[0]))
        elif len(words) == 3 and words[0] == "partition" and words[2].isdigit() and chains:
            chains[-1][3].append(("partition", words[1], int(words[2])))
        else:
            raise CheckError(f"{path}: unparsed line: {line.strip()}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    for scan_in, scan_out, length, members in chains:
        flops = [member for member in members if isinstance(member, str)]
        if length != len(flops):
            raise CheckError(f"{path}: chain {scan_in} states {length} flops and lists {len(flops)}")
    return [(scan_in, scan_out, members) for scan_in, scan_out, _, members in chains]


def cell_models(masters, out):
    """Cell models from the kit's typical Liberty, with the clock gates written here"""
    libraries = []
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            found = glob.glob(os.path.join(FLOW_HOME, "platforms", "asap7", "lib", "NLDM",
                                           f"asap7sc7p5t_{group}_{flavour}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {flavour} TT Liberty file, found {len(found)}")
            libraries.append(found[0])
    script = []
    for library in libraries:
        if library.endswith(".gz"):
            plain = os.path.join(out, os.path.basename(library)[:-3])
            with open(plain, "wb") as handle:
                subprocess.run(["gzip", "-dc", library], stdout=handle, check=True)
            library = plain
        script.append(f"read_liberty -ignore_miss_func {library}")
    path = os.path.join(out, "cells.v")
    script.append(f"write_verilog -noattr {path}")
    run(["yosys", "-q", "-p", "; ".join(script)], os.path.join(out, "cells.log"), 600)

    # Yosys leaves out the clock gates, whose Liberty is a statetable.
    gates = sorted(master for master in masters if re.match(r"^ICGx\w+_ASAP7_75t_(L|R|SL)$", master))
    with open(os.path.join(out, "clock_gates.v"), "w") as handle:
        for gate in gates:
            handle.write(f"module {gate} (input CLK, input ENA, input SE, output GCLK);\n"
                         "  reg enable;\n"
                         "  always @(CLK or ENA or SE)\n"
                         "    if (!CLK)\n"
                         "      enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n\n")
    # Taps and fill have no pins in the netlist and no function.
    defined = set(re.findall(r"^module (\w+)", open(path).read(), re.M)) | set(gates)
    physical = sorted(master for master, pins in masters.items() if master not in defined and not pins
                      and master not in MACROS)
    with open(os.path.join(out, "physical.v"), "w") as handle:
        for master in physical:
            handle.write(f"module {master};\nendmodule\n\n")
    say(f"cell models from {len(libraries)} Liberty files, {len(gates)} clock gate models, "
        f"{len(physical)} empty physical cells")
    return [path, os.path.join(out, "clock_gates.v"), os.path.join(out, "physical.v")]


def sram_model(name, out):
    """The kit's SRAM model without its specify block, which Icarus can't read"""
    source = os.path.join(ROOT, "build", "kit", "verilog", f"{name}.v")
    if not os.path.isfile(source):
        raise CheckError(f"no SRAM model {source}, run make kit")
    text, blocks = re.subn(r"\n\s*specify\b.*?\bendspecify\b", "\n", open(source).read(), flags=re.S)
    if blocks > 1:
        raise CheckError(f"{source}: {blocks} specify blocks")
    path = os.path.join(out, f"{name}.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def testbench(out, module, ports, chains, patterns, cycles):
    """A bench that holds test_mode and scan_en high, runs every clock
    together and prints scan_out every cycle"""
    width = len(chains)
    scan_width = {name: size for _, size, name in ports if name in ("scan_in", "scan_out")}
    if scan_width.get("scan_in") != width or scan_width.get("scan_out") != width:
        raise CheckError(f"{module} has scan ports {scan_width}, and the listing {width} chains")
    clocks = [name for direction, _, name in ports if direction == "input" and name.startswith("clk")]
    if not clocks:
        raise CheckError(f"{module} has no clock port")
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", f"  reg clock = 0;",
             f"  reg [{width - 1}:0] scan_in = 0;", f"  wire [{width - 1}:0] scan_out;", "  integer cycle;"]
    for index in range(width):
        bits = "".join(str(bit) for bit in reversed(patterns[index]))
        lines.append(f"  reg [{cycles - 1}:0] pattern{index} = {cycles}'b{bits};")

    # Clocks run together, resets are released, test controls are high and
    # every other input is low.
    connections = []
    for direction, size, name in ports:
        if name in ("scan_in", "scan_out"):
            value = name
        elif direction == "output":
            value = ""
        elif name in clocks:
            value = "clock"
        elif name.startswith("rst") or name in ("scan_en", "test_mode"):
            value = f"{size}'b" + "1" * size
        else:
            value = f"{size}'d0"
        connections.append(f"    .{name}({value})")
    lines += [f"  {module} dut (", ",\n".join(connections), "  );"]
    lines += [
        "  initial begin",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for index in range(width):
        lines.append(f"      scan_in[{index}] = pattern{index}[cycle];")
    lines += [
        "      #5 clock = 1;",
        "      #1 $display(\"shift %0d %b\", cycle, scan_out);",
        "      #4 clock = 0;",
        "    end",
        "    $display(\"shift done\");",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    path = os.path.join(out, "scan_shift_tb.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def flop_names(instances):
    """Scan flops and other flops of a netlist"""
    scan = {name for master, name, _ in instances if SCAN_FLOP.match(master)}
    plain = {name for master, name, _ in instances if PLAIN_FLOP.match(master)}
    return scan, plain


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("line_pair", "txenc"), default="line_pair")
    parser.add_argument("--netlist")
    parser.add_argument("--chains")
    parser.add_argument("--pair-netlist", help="the partition's final netlist, for txenc")
    parser.add_argument("--pair-chains", help="the partition's chain listing, for txenc")
    parser.add_argument("--keep", default=r"^(u_reset\.u_sync\.clear_stage|spare_)",
                        help="flops that may stay out of the chains: the reset synchronizer's clearing stages "
                             "and the spare flops")
    parser.add_argument("--out")
    args = parser.parse_args()
    results = RESULTS[args.level]
    netlist = args.netlist or os.path.join(results, "6_final.v")
    listing = args.chains or os.path.join(results, "scan_chains.txt")
    out = args.out or os.path.join(ROOT, "build", args.level, "scan_check")
    os.makedirs(out, exist_ok=True)

    # chains as stitched, against the netlist's flops
    chains = read_chains(listing)
    ports, instances = read_netlist(netlist, args.level)
    scan, plain = flop_names(instances)
    kept = {name for name in scan | plain if re.search(args.keep, name)}
    say(f"{netlist}: {len(instances)} instances, {len(scan)} scan flops, {len(plain)} other flops, "
        f"{len(kept)} of them left out as synchronizer stages or spares")
    listed = [member for _, _, members in chains for member in members if isinstance(member, str)]
    unlisted = sorted((scan | plain) - kept - set(listed))
    unknown = sorted(set(listed) - scan - (plain - kept))
    if unlisted or unknown or len(listed) != len(set(listed)):
        raise CheckFail(f"chains list {len(listed)} flops against {len(scan | plain) - len(kept)} in the netlist "
                        f"(unlisted {unlisted[:3]}, not a chain flop of the netlist {unknown[:3]})")

    # partition chains, from the partition's own listing
    netlists = [netlist]
    pair_chains = None
    pair_scan = set()
    masters = {}
    if any(not isinstance(member, str) for _, _, members in chains for member in members):
        if not (args.pair_netlist and args.pair_chains):
            raise CheckError("the chains run through partitions: give --pair-netlist and --pair-chains")
        pair_chains = read_chains(args.pair_chains)
        _, pair_instances = read_netlist(args.pair_netlist, "line_pair")
        pair_scan, _ = flop_names(pair_instances)
        netlists.append(args.pair_netlist)
        for master, _, pins in pair_instances:
            masters[master] = masters.get(master, False) or bool(pins)

    # Each chain's stages in order. Scan flops have only QN and invert, the
    # scan pipeline's plain registers do not.
    expanded = []
    for scan_in, scan_out, members in chains:
        stages = []
        for member in members:
            if isinstance(member, str):
                stages.append((member, member in scan))
                continue
            _, instance, index = member
            if index >= len(pair_chains):
                raise CheckError(f"{listing}: {instance} has no chain {index}")
            stages += [(f"{instance}.{flop}", flop in pair_scan) for flop in pair_chains[index][2]]
        inversion = sum(inverting for _, inverting in stages) % 2
        expanded.append((scan_in, scan_out, len(stages), inversion))
        say(f"chain {scan_in} to {scan_out}: {len(stages)} stages, so scan_out is scan_in "
            f"{len(stages)} cycles later{', inverted' if inversion else ''}")

    # models and bench
    for master, _, pins in instances:
        masters[master] = masters.get(master, False) or bool(pins)
    sources = cell_models(masters, out)
    sources += [sram_model(name, out) for name in MACROS if name in masters and name != "line_pair"]
    longest = max(length for _, _, length, _ in expanded)
    cycles = longest + EXTRA_BITS
    generator = random.Random(SEED)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in chains]
    bench = testbench(out, args.level, ports, chains, patterns, cycles)

    # simulate the shift
    binary = os.path.join(out, "scan_shift.vvp")
    say("compiling the netlist with Icarus")
    run(["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_tb", bench] + netlists + sources,
        os.path.join(out, "compile.log"), 1800)
    say(f"shifting {cycles} cycles with test_mode and scan_en high")
    log = os.path.join(out, "shift.log")
    run(["vvp", "-n", binary], log, 3600)

    # read scan_out, bit 0 last in each printed word
    seen = {}
    done = False
    for line in open(log):
        match = re.match(r"^shift (\d+) ([01xz]+)$", line.strip())
        if match:
            seen[int(match.group(1))] = match.group(2)[::-1]
        elif line.strip() == "shift done":
            done = True
    if not done or len(seen) != cycles:
        raise CheckError(f"the simulation printed {len(seen)} of {cycles} cycles, see {log}")

    # compare every chain with its input, delayed by its length
    failed = 0
    for index, (scan_in, scan_out, length, inversion) in enumerate(expanded):
        errors = []
        for cycle in range(cycles):
            got = seen[cycle][index]
            if cycle < length - 1:
                # still the flops' unknown start, so a shorter chain shows here
                if got in "01":
                    errors.append(f"cycle {cycle}: {got} before the first bit could arrive")
                continue
            want = str(patterns[index][cycle - length + 1] ^ inversion)
            if got != want:
                errors.append(f"cycle {cycle}: {got}, wanted {want}")
        checked = cycles - length + 1
        if errors:
            failed += 1
            say(f"FAIL chain {scan_in} to {scan_out}: {len(errors)} wrong bits, first {errors[:3]}")
        else:
            say(f"ok   chain {scan_in} to {scan_out}: {checked} bits after {length} stages, "
                f"{'inverted' if inversion else 'not inverted'}")
    if failed:
        raise CheckFail(f"{failed} of {len(chains)} chains shift wrongly")
    say(f"PASS: {len(chains)} chains, {sum(length for _, _, length, _ in expanded)} stages")


if __name__ == "__main__":
    try:
        main()
    except CheckFail as failure:
        say(f"FAIL: {failure}")
        sys.exit(1)
    except CheckError as error:
        say(f"ERROR: {error}")
        sys.exit(2)

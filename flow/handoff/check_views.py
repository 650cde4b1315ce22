#!/usr/bin/env python3
"""Hand-off view check"""

import argparse
import os
import re
import subprocess
import sys


def say(text):
    print(f"check_views: {text}", flush=True)


def expected_views(level, corners, modes):
    views = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
    views += [f"{level}_{corner}.lib" for corner in corners]
    views += [f"{level}_{corner}.spef" for corner in corners]
    views += [f"{level}.{mode}.sdc" for mode in modes]
    return views


def metal(layer):
    """The metal level of a layer, a via counting as the metal above it"""
    match = re.fullmatch(r"([MV])(\d+)", layer)
    if not match:
        return None
    return int(match.group(2)) + (1 if match.group(1) == "V" else 0)


def read_lef(path, level):
    """Pins as {name: (use, layers)} and the obstruction layers of the macro"""
    pins = {}
    obstructions = set()
    found = False
    macro = False
    pin = None
    in_obstruction = False
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1] == level
                found = found or macro
            elif not macro:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = ["SIGNAL", set()]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "USE" and pin:
                pins[pin][0] = words[1]
            elif words[0] == "LAYER" and in_obstruction:
                obstructions.add(words[1])
            elif words[0] == "LAYER" and pin:
                pins[pin][1].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) == 1 and in_obstruction:
                in_obstruction = False
    return pins, obstructions, found


def check_lef(path, level, pin_layers, supply_layer, top_layer):
    problems = []
    pins, obstructions, found = read_lef(path, level)
    if not found:
        return [f"{path} has no macro {level}"]
    lowest, highest = (metal(layer) for layer in pin_layers.split(":"))
    signals = {name: layers for name, (use, layers) in pins.items() if use not in ("POWER", "GROUND")}
    supplies = {name: (use, layers) for name, (use, layers) in pins.items() if use in ("POWER", "GROUND")}

    # signal pins
    if not signals:
        problems.append("the LEF has no signal pin")
    bare = sorted(name for name, layers in signals.items() if not layers)
    outside = sorted(name for name, layers in signals.items()
                     if any(not lowest <= (metal(layer) or 0) <= highest for layer in layers))
    if bare:
        problems.append(f"{len(bare)} signal pins have no shape, such as {' '.join(bare[:5])}")
    if outside:
        problems.append(f"{len(outside)} signal pins lie outside {pin_layers}, such as {' '.join(outside[:5])}")

    # supply pins
    for use in ("POWER", "GROUND"):
        if not any(kind == use for kind, _ in supplies.values()):
            problems.append(f"the LEF has no {use.lower()} pin")
    for name, (use, layers) in sorted(supplies.items()):
        if layers != {supply_layer}:
            problems.append(f"supply pin {name} on {' '.join(sorted(layers)) or 'no layer'}, not on {supply_layer} alone")

    # obstructions
    if not obstructions:
        problems.append("the LEF has no obstruction")
    above = [layer for layer in obstructions if (metal(layer) or 0) > metal(top_layer)]
    if above:
        problems.append(f"obstructions on {' '.join(sorted(above))}, above {top_layer}")

    say(f"{os.path.basename(path)}: {len(signals)} signal pins on {pin_layers}, supply pins "
        f"{' '.join(sorted(supplies))} on {supply_layer}, obstructions on {' '.join(sorted(obstructions))}")
    return problems


# first lines that show a view is of its kind and of the level
MARKERS = {
    ".lib": r"^\s*cell\s*\(\s*\"?{level}\"?\s*\)",
    ".lef": r"^\s*MACRO\s+{level}\s*$",
    ".v": r"^\s*module\s+{level}\b",
    ".spef": r"^\*DESIGN\s+\"?{level}\"?",
    ".sdc": r"^\s*create_clock\b",
}


def names_level(path, level):
    if path.endswith(".gds"):
        with open(path, "rb") as handle:
            # a GDSII stream opens with its HEADER record
            return handle.read(4)[2:4] == b"\x00\x02"
    pattern = re.compile(MARKERS[os.path.splitext(path)[1]].format(level=re.escape(level)))
    with open(path, errors="replace") as handle:
        return any(pattern.search(line) for line in handle)


def check_withdrawn(path, script):
    """Run the project's withdrawn-shape check on one view; None when it passes"""
    try:
        result = subprocess.run([sys.executable, script, path], capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"the withdrawn-shape check could not run on {path}: {error}"
    lines = (result.stdout + result.stderr).strip().splitlines()
    if result.returncode == 0 and any(line.startswith("check_withdrawn: PASS") for line in lines):
        return None
    return f"withdrawn-shape check on {os.path.basename(path)}: {lines[-1] if lines else f'exit {result.returncode}'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--views", required=True, help="the level's hand-off folder")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--pin-layers", required=True, help="lowest and highest signal pin layer, such as M1:M6")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--top-layer", required=True, help="highest layer that obstructions may use")
    parser.add_argument("--withdrawn-check", required=True)
    args = parser.parse_args()

    if not os.path.isfile(args.withdrawn_check):
        say(f"FAIL: could not run: no {args.withdrawn_check}")
        sys.exit(2)

    # presence
    problems = []
    present = []
    expected = expected_views(args.level, args.corners, args.modes)
    for name in expected:
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            problems.append(f"missing {path}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty {path}")
        elif not names_level(path, args.level):
            problems.append(f"{path} is not a view of {args.level}")
        else:
            present.append(path)
    say(f"{args.level}: {len(present)} of {len(expected)} views present")

    # abstract layers
    lef = os.path.join(args.views, f"{args.level}.lef")
    if lef in present:
        problems += check_lef(lef, args.level, args.pin_layers, args.supply_layer, args.top_layer)

    # withdrawn shape
    for path in present:
        say(f"withdrawn-shape check on {os.path.basename(path)}")
        problem = check_withdrawn(path, args.withdrawn_check)
        if problem:
            problems.append(problem)

    for problem in problems:
        say(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    say(f"PASS: {args.level}: {len(present)} views, LEF on the planned layers, none names the withdrawn shape")


if __name__ == "__main__":
    main()

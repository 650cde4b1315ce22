#!/usr/bin/env python3
"""Generator of the bad views for the view comparison"""

import argparse
import os
import re
import shutil
import sys

# Cut the slow view's clk_core to out_valid arc, so that the views read the
# setup of out_valid at SS better than flat timing does.
PIN = "out_valid"
FASTER_PS = 150.0
TABLE = re.compile(r'(cell_(?:rise|fall)\(\w+\) \{\s*(?:index_1\("[^"]*"\);\s*)?values\(")([^"]*)(")')


def say(text):
    print(f"faster_arc: {text}", flush=True)


def cut(match):
    delays = [float(value) - FASTER_PS for value in match.group(2).split(",")]
    return match.group(1) + ",".join(f"{value:.5f}" for value in delays) + match.group(3)


def faster(text):
    """The slow view with the rise and fall delays of PIN's clocked arc cut by FASTER_PS"""
    start = text.index("timing_type : rising_edge;", text.index(f'pin("{PIN}") {{'))
    end = text.index("\n    pin(", start)
    arc, count = TABLE.subn(cut, text[start:end], count=2)
    if count != 2:
        raise ValueError(f"found {count} delay tables in {PIN}'s clocked arc, wanted 2")
    return text[:start] + arc + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, help="folder of the partition's Liberty views")
    parser.add_argument("--out", required=True, help="folder for the copy")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # copy every corner, then cut the slow arc
    for corner in ("slow", "typ", "fast"):
        shutil.copy(os.path.join(args.views, f"line_pair_{corner}.lib"), args.out)
    path = os.path.join(args.out, "line_pair_slow.lib")
    with open(path) as handle:
        text = handle.read()
    try:
        text = faster(text)
    except ValueError as error:
        say(f"FAIL: {error}")
        sys.exit(2)
    with open(path, "w") as handle:
        handle.write(text)
    say(f"wrote {path} with clk_core to {PIN} {FASTER_PS:.0f} ps faster")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Withdrawn macro shape check"""

import argparse
import os
import subprocess
import sys
import tempfile

WITHDRAWN = "fakeram_256x128"
NETLISTS = (".v", ".sv")
DEFS = (".def",)
SCRIPTS = (".tcl", ".mk")
VIEWS = (".gds", ".lef", ".lib", ".spef", ".sdc")


def collect(root):
    found = {"netlist": [], "def": [], "odb": [], "script": [], "view": []}
    if os.path.isfile(root):
        walk = [(os.path.dirname(root), [], [os.path.basename(root)])]
    else:
        walk = os.walk(root)
    for folder, _, files in walk:
        for name in sorted(files):
            path = os.path.join(folder, name)
            if name.endswith(NETLISTS):
                found["netlist"].append(path)
            elif name.endswith(DEFS):
                found["def"].append(path)
            elif name.endswith(".odb"):
                found["odb"].append(path)
            elif name.endswith(SCRIPTS):
                found["script"].append(path)
            elif name.endswith(VIEWS):
                found["view"].append(path)
    return found


def names_shape(path):
    with open(path, "rb") as data:
        for number, line in enumerate(data, 1):
            if WITHDRAWN.encode() in line:
                return number
    return 0


def odb_to_def(odb, folder):
    target = os.path.join(folder, os.path.basename(odb) + ".def")
    script = os.path.join(folder, "write_def.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{odb}}}\nwrite_def {{{target}}}\n")
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not os.path.isfile(target):
        print(result.stdout[-2000:] + result.stderr[-2000:])
        raise RuntimeError(f"openroad could not write a DEF from {odb}")
    return target


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("paths", nargs="+", help="build folders of the levels, floorplan script folders, or files")
    args = parser.parse_args()

    checked = 0
    hits = []
    with tempfile.TemporaryDirectory(prefix="check_withdrawn_") as scratch:
        for root in args.paths:
            if not os.path.exists(root):
                print(f"check_withdrawn: {root} does not exist, nothing checked there")
                continue
            found = collect(root)
            print(f"check_withdrawn: {root}: {len(found['netlist'])} netlists, {len(found['def'])} DEFs, "
                  f"{len(found['odb'])} databases, {len(found['script'])} scripts, {len(found['view'])} views")
            for kind in ("netlist", "def", "script", "view"):
                for path in found[kind]:
                    line = names_shape(path)
                    checked += 1
                    if line:
                        hits.append(f"{path}:{line} ({kind})")
            for odb in found["odb"]:
                try:
                    written = odb_to_def(odb, scratch)
                except (RuntimeError, subprocess.TimeoutExpired, FileNotFoundError) as error:
                    print(f"check_withdrawn: FAIL: {error}")
                    sys.exit(1)
                line = names_shape(written)
                checked += 1
                print(f"check_withdrawn: {odb} written as DEF and read")
                if line:
                    hits.append(f"{odb}, DEF line {line} (database)")
                os.remove(written)

    if not checked:
        print("check_withdrawn: FAIL: found no netlist, DEF, database or floorplan script to check")
        sys.exit(1)
    for hit in hits:
        print(f"check_withdrawn: {WITHDRAWN} named in {hit}")
    if hits:
        print(f"check_withdrawn: FAIL: {len(hits)} of {checked} files name {WITHDRAWN}")
        sys.exit(1)
    print(f"check_withdrawn: PASS: {checked} files, none names {WITHDRAWN}")


if __name__ == "__main__":
    main()

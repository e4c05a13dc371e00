#!/usr/bin/env python3
"""Copy of the frozen sources with the patches of revision 2 applied, and its design description."""
import argparse
import json
import os
import shutil
import subprocess
import sys

FOLDERS = ["rtl", "tb", "model"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the patched copy, relative to the project root")
    parser.add_argument("--period", action="append", default=[], metavar="CLOCK=NS",
                        help="another period and target for a clock of the design description")
    parser.add_argument("patches", nargs="+")
    args = parser.parse_args()

    if os.path.isabs(args.out):
        sys.exit("sources: --out must be relative to the project root, since design.json paths are")
    if os.path.isdir(args.out):
        shutil.rmtree(args.out)
    os.makedirs(args.out)
    for folder in FOLDERS:
        shutil.copytree(folder, os.path.join(args.out, folder))
    shutil.copy("design.json", os.path.join(args.out, "design.json"))

    for patch in args.patches:
        with open(patch) as stream:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-d", args.out],
                                    stdin=stream, capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"sources: {patch} does not apply\n{result.stdout}{result.stderr}")
        print(f"applied {patch}")

    # the copy's files, named from the project root
    path = os.path.join(args.out, "design.json")
    with open(path) as stream:
        design = json.load(stream)
    design["files"] = [os.path.join(args.out, name) for name in design["files"]]
    design["bench"]["files"] = [os.path.join(args.out, name) for name in design["bench"]["files"]]
    design["model"] = os.path.join(args.out, design["model"])
    for setting in args.period:
        port, period = setting.split("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if not clocks:
            sys.exit(f"sources: no clock {port} in design.json")
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    for name in design["files"] + design["bench"]["files"] + [design["model"]]:
        if not os.path.isfile(name):
            sys.exit(f"sources: {name} is missing from the patched copy")
    with open(path, "w") as stream:
        json.dump(design, stream, indent=1)
        stream.write("\n")
    print(f"wrote {path}")


if __name__ == "__main__":
    main()

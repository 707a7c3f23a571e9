# Design descriptions of the ECO

import argparse
import json
import os
import sys

COPIED = ("rtl/", "tb/", "constraints/")


def move(path, source):
    if not path.startswith(COPIED):
        raise ValueError("%s is not under %s" % (path, " ".join(COPIED)))
    moved = os.path.join(source, path)
    if not os.path.exists(moved):
        raise FileNotFoundError("%s is missing from %s" % (path, source))
    return moved


def move_bench(bench, source):
    bench = dict(bench)
    bench["files"] = [move(path, source) for path in bench["files"]]
    bench["inc"] = [move(path, source) for path in bench.get("inc") or []]
    return bench


def write(path, design):
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print("write_design: wrote %s (%d RTL files, %d bench files)"
          % (path, len(design["files"]), len(design["bench"]["files"])))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="design.json of the frozen design")
    parser.add_argument("--source", required=True, help="patched copy of rtl/, tb/, constraints/ and design.json")
    parser.add_argument("--eco", required=True, nargs="+", help="descriptions of the patched design")
    parser.add_argument("--frozen-bench", required=True, help="description of the frozen RTL with the patched bench")
    args = parser.parse_args()

    with open(args.frozen) as handle:
        frozen = json.load(handle)
    with open(os.path.join(args.source, "design.json")) as handle:
        patched = json.load(handle)

    # Point the patched design at the copy
    # Bench data, specification and model stay where they are, because the patch does not change them.
    eco = dict(patched)
    eco["files"] = [move(path, args.source) for path in patched["files"]]
    eco["inc"] = [move(path, args.source) for path in patched.get("inc") or []]
    eco["bench"] = move_bench(patched["bench"], args.source)
    eco["flow"] = dict(patched["flow"])
    eco["flow"]["sdc"] = [move(path, args.source) for path in patched["flow"]["sdc"]]
    for path in args.eco:
        write(path, eco)

    # Run the patched bench on the frozen RTL and constraints
    mixed = dict(frozen)
    mixed["bench"] = move_bench(patched["bench"], args.source)
    write(args.frozen_bench, mixed)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("write_design: FAILED: %s" % error, file=sys.stderr)
        sys.exit(1)

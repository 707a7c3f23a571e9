# Stage runner

import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(command, inputs, settings):
    hasher = hashlib.sha256()
    hasher.update(("command " + " ".join(command) + "\n").encode())
    for name in settings:
        hasher.update(("setting %s=%s\n" % (name, os.environ.get(name, ""))).encode())
    for path in inputs:
        hasher.update(("input %s\n" % path).encode())
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
    return hasher.hexdigest()


def record_time(build, name, seconds):
    path = os.path.join(build, "times.tsv")
    rows = {}
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) == 2:
                    rows[fields[0]] = fields[1]
    rows[name] = "%.1f" % seconds
    with open(path, "w") as handle:
        for key, value in rows.items():
            handle.write("%s\t%s\n" % (key, value))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--in", dest="inputs", nargs="*", default=[])
    parser.add_argument("--settings", nargs="*", default=[])
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    command = argv[split + 1:]
    if not command:
        parser.error("no command after --")
    build = os.environ.get("BUILD_DIR", os.path.dirname(args.out) or ".")

    # check the inputs
    missing = [path for path in args.inputs if not os.path.isfile(path)]
    if missing:
        print("%s: missing input %s" % (args.name, " ".join(missing)), file=sys.stderr)
        return 1

    # skip when inputs and settings are unchanged
    stamp = args.out + ".sha256"
    wanted = digest(command, args.inputs, args.settings)
    if os.path.exists(args.out) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == wanted:
                print("%s: up to date (%s)" % (args.name, args.out))
                return 0

    # run the stage with its log
    os.makedirs(os.path.join(build, "logs"), exist_ok=True)
    for path in (args.out, stamp):
        if os.path.exists(path):
            os.remove(path)
    log_path = os.path.join(build, "logs", args.name + ".log")
    print("%s: running, log in %s" % (args.name, log_path), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   errors="replace")
        for line in process.stdout:
            log.write(line)
            log.flush()
            if os.environ.get("FLOW_VERBOSE") == "1" or line.startswith(("STAGE", "[ERROR", "Error", "ERROR")):
                sys.stdout.write(line)
        status = process.wait()
    seconds = time.time() - start

    if status != 0 or not os.path.exists(args.out):
        if os.path.exists(args.out):
            os.remove(args.out)
        print("%s: FAILED after %.1f s (exit %d), see %s" % (args.name, seconds, status, log_path), file=sys.stderr)
        subprocess.run(["tail", "-n", "25", log_path])
        return 1

    # stamp the output
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    record_time(build, args.name, seconds)
    print("%s: done in %.1f s" % (args.name, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())

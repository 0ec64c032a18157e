#!/usr/bin/env python3
# Flow stage runner
"""Run a flow stage again only when the contents of its inputs changed."""

import argparse
import glob
import hashlib
import os
import subprocess
import sys
import time

CHUNK_BYTES = 1 << 20


def expand(patterns):
    """Return the files that the patterns name, failing on one that names none."""
    files = []
    for pattern in patterns:
        found = sorted(glob.glob(pattern))
        if not found:
            sys.exit(f"stage: input {pattern} does not exist")
        files.extend(found)
    return files


def digest(command, files):
    """Hash the command line and each input's path and contents."""
    summary = hashlib.sha256()
    summary.update("\0".join(command).encode())
    for path in files:
        summary.update(b"\0file\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            while block := handle.read(CHUNK_BYTES):
                summary.update(block)
    return summary.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__, usage="%(prog)s NAME --build DIR --in FILE... --out FILE... -- COMMAND...")
    parser.add_argument("name", help="stage name; the stamp is DIR/stamps/NAME.sha, the log DIR/logs/NAME.log")
    parser.add_argument("--build", required=True, help="build folder of the level")
    parser.add_argument("--in", dest="inputs", nargs="+", default=[], help="input files or patterns, hashed by contents")
    parser.add_argument("--out", dest="outputs", nargs="+", default=[], help="files the command must write")
    split = sys.argv.index("--") if "--" in sys.argv else len(sys.argv)
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]
    if not command:
        sys.exit("stage: no command given after --")

    stamp = os.path.join(args.build, "stamps", f"{args.name}.sha")
    log = os.path.join(args.build, "logs", f"{args.name}.log")
    timing = os.path.join(args.build, "logs", f"{args.name}.time")
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    os.makedirs(os.path.dirname(log), exist_ok=True)

    # Compare the inputs with the last good run
    wanted = digest(command, expand(args.inputs))
    previous = open(stamp).read().strip() if os.path.exists(stamp) else ""
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if previous == wanted and not missing:
        print(f"{args.name}: inputs unchanged, outputs present: skipped")
        return 0
    reason = "outputs missing" if missing else ("inputs changed" if previous else "first run")
    print(f"{args.name}: running ({reason}), log {log}", flush=True)

    # Run the stage from a clean slate, keeping its output in the log
    for path in [stamp] + args.outputs:
        if os.path.exists(path):
            os.remove(path)
    start = time.monotonic()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            # Flushed line by line, so that a long stage's log can be read while it runs
            handle.write(line)
            handle.flush()
            sys.stdout.write(line)
            sys.stdout.flush()
        status = process.wait()
    elapsed = time.monotonic() - start
    with open(timing, "w") as handle:
        handle.write(f"{elapsed:.0f} s\n")

    # Accept the run only with every output written
    if status != 0:
        print(f"{args.name}: FAILED with exit status {status} after {elapsed:.0f} s, see {log}")
        return 1
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"{args.name}: FAILED, the command wrote no {' '.join(missing)}")
        return 1
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"{args.name}: done in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())

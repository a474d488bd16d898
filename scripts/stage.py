#!/usr/bin/env python3
"""Runs a flow stage only when the content of its inputs has changed."""

import argparse
import hashlib
import os
import subprocess
import sys


def input_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            for root, dirs, names in os.walk(path):
                dirs.sort()
                files.extend(os.path.join(root, name) for name in sorted(names))
        elif os.path.isfile(path):
            files.append(path)
        else:
            sys.exit(f"stage: input {path} does not exist")
    return files


def digest(command, paths):
    total = hashlib.sha256()
    total.update(command.encode())
    for path in input_files(paths):
        total.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                total.update(chunk)
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True, help="file that keeps the inputs' digest")
    parser.add_argument("--inputs", nargs="*", default=[], help="files or folders the stage reads")
    parser.add_argument("--outputs", nargs="*", default=[], help="files the stage must leave")
    parser.add_argument("--run", required=True, dest="command", help="shell command of the stage")
    args = parser.parse_args()

    name = os.path.basename(args.stamp)
    # The upstream stamps are among the inputs, so a rerun stage reruns
    # everything after it.
    wanted = digest(args.command, args.inputs)
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if os.path.exists(args.stamp) and not missing:
        with open(args.stamp) as stream:
            if stream.read().strip() == wanted:
                print(f"stage {name}: inputs unchanged, kept")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    print(f"stage {name}: running", flush=True)
    result = subprocess.run(args.command, shell=True)
    if result.returncode != 0:
        print(f"stage {name}: failed with exit code {result.returncode}")
        return result.returncode
    missing = [path for path in args.outputs if not os.path.exists(path)]
    if missing:
        print(f"stage {name}: finished without {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.stamp)), exist_ok=True)
    with open(args.stamp, "w") as stream:
        stream.write(wanted + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# stamp.py : rerun a flow step when its input contents change
# =============================================================================

import argparse
import hashlib
import os
import subprocess
import sys


def digest(paths, command, tools, variables):
    hasher = hashlib.sha256()
    hasher.update(command.encode())
    for name in sorted(set(variables)):
        hasher.update(f"{name}={os.environ.get(name, '')}\0".encode())
    for tool in tools:
        try:
            version = subprocess.run([tool, "--version"], capture_output=True, text=True, timeout=60)
        except (OSError, subprocess.TimeoutExpired) as error:
            sys.exit(f"stamp: cannot run {tool} --version: {error}")
        hasher.update((version.stdout + version.stderr).encode())
    for path in sorted(set(paths)):
        try:
            with open(path, "rb") as handle:
                hasher.update(path.encode() + b"\0" + hashlib.sha256(handle.read()).digest())
        except OSError as error:
            sys.exit(f"stamp: missing input {path}: {error}")
    return hasher.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stamp", required=True)
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--list", action="append", default=[], help="file list whose entries are inputs")
    parser.add_argument("--tool", action="append", default=[])
    parser.add_argument("--output", action="append", default=[])
    parser.add_argument("--env", action="append", default=[], help="environment variable the command reads")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("stamp: no command")

    # file lists: plus-options are include paths, the rest are sources
    inputs = list(args.inputs)
    for listing in args.list:
        inputs.append(listing)
        with open(listing) as handle:
            for line in handle:
                entry = line.split("#", 1)[0].split("//", 1)[0].strip()
                if entry and not entry.startswith(("+", "-")):
                    inputs.append(entry)
                elif entry.startswith("+incdir+"):
                    for directory in entry[len("+incdir+"):].split("+"):
                        if directory:
                            inputs.extend(os.path.join(directory, name)
                                          for name in sorted(os.listdir(directory)))

    key = digest(inputs, " ".join(command), args.tool, args.env)
    outputs_present = all(os.path.exists(path) for path in args.output)
    if outputs_present and os.path.exists(args.stamp) and open(args.stamp).read().strip() == key:
        print(f"stamp: {args.stamp} up to date")
        return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    result = subprocess.run(command)
    if result.returncode != 0:
        return result.returncode
    missing = [path for path in args.output if not os.path.exists(path)]
    if missing:
        print(f"stamp: command left no {' '.join(missing)}")
        return 1
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as handle:
        handle.write(key + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# run_tests.py : runs the link unit tests and counts the results
# =============================================================================
import argparse
import pathlib
import re
import subprocess
import sys
import tempfile

HERE = pathlib.Path(__file__).resolve().parent
RESULT = re.compile(r"^(PASS|FAIL) (\S+)")


def run(name, command, timeout):
    """Run one test program; every PASS/FAIL line is one result."""
    print(f"== {name}", flush=True)
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        print(f"FAIL {name}: timed out after {timeout} s")
        return 0, 1
    except OSError as error:
        print(f"FAIL {name}: {error}")
        return 0, 1
    passed = failed = 0
    for line in done.stdout.splitlines():
        print("  " + line)
        match = RESULT.match(line)
        if match:
            if match.group(1) == "PASS":
                passed += 1
            else:
                failed += 1
    for line in done.stderr.splitlines()[-20:]:
        print("  stderr: " + line)
    if done.returncode != 0 and failed == 0:
        print(f"FAIL {name}: exit code {done.returncode} without a failing check")
        failed += 1
    if passed + failed == 0:
        print(f"FAIL {name}: no result lines")
        failed += 1
    return passed, failed


def wire_table_checks(root):
    """The committed tables are current, and a stale one is caught."""
    generator = [sys.executable, str(root / "tools" / "wire_table.py")]
    results = []
    fresh = subprocess.run(generator + ["--check", "--root", str(root)],
                           capture_output=True, text=True)
    results.append(("wire_table_files_current", fresh.returncode == 0, fresh.stdout.strip()))

    with tempfile.TemporaryDirectory() as scratch:
        scratch = pathlib.Path(scratch)
        subprocess.run(generator + ["--root", str(scratch)], capture_output=True, check=True)
        table = scratch / "tools" / "pivot_groups_stereo.csv"
        lines = table.read_text().splitlines(keepends=True)
        lines[3] = lines[3].replace(",", ";", 1)
        table.write_text("".join(lines))
        stale = subprocess.run(generator + ["--check", "--root", str(scratch)],
                               capture_output=True, text=True)
        results.append(("wire_table_check_catches_edit", stale.returncode != 0,
                        stale.stdout.strip().splitlines()[0] if stale.stdout else "no output"))
    passed = failed = 0
    print("== wire_table", flush=True)
    for name, ok, detail in results:
        print(f"  {'PASS' if ok else 'FAIL'} {name}: {detail}")
        passed += ok
        failed += not ok
    return passed, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=pathlib.Path, required=True)
    parser.add_argument("--root", type=pathlib.Path, required=True)
    args = parser.parse_args()

    totals = [0, 0]
    def add(result):
        totals[0] += result[0]
        totals[1] += result[1]

    add(wire_table_checks(args.root))
    add(run("tb_buffer", [str(args.build / "buffer" / "Vtsf_link_buffer")], 120))
    # the relock sweep of the real receiver runs once, about 10 s
    for image, seed, options in (("stereo", 1, ["--relock-sweep"]), ("stereo", 2, []),
                                 ("axial", 3, []), ("stereo_extra2", 4, [])):
        add(run(f"tb_hit_path {image} seed {seed}",
                [str(args.build / image / "Vtsf_hit_path"), "--root", str(args.root),
                 "--seed", str(seed)] + options, 1200))
    print(f"{totals[0]} passed, {totals[1]} failed")
    return 1 if totals[1] else 0


if __name__ == "__main__":
    sys.exit(main())

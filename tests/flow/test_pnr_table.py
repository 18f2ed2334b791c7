#!/usr/bin/env python3
# =============================================================================
# test_pnr_table.py : sign-off rule of the make full summary
# =============================================================================

import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(ROOT, "scripts", "pnr_check.py")


def table(folder, results):
    runs = []
    for name, code in results.items():
        path = os.path.join(folder, f"{name}.rc")
        with open(path, "w") as handle:
            handle.write(f"{code}\n")
        runs += ["--run", f"{name}:{path}"]
    result = subprocess.run([sys.executable, CHECK, "--table", os.path.join(folder, "summary.md"),
                             "--committed", "1", *runs], cwd=folder, capture_output=True, text=True)
    return result.returncode


def main():
    cases = [
        ("every seed passes", {"pnr-stereo-1": 0, "pnr-stereo-2": 0, "pnr-axial-1": 0, "pnr-axial-2": 0}, True),
        ("committed and one other pass", {"pnr-stereo-1": 0, "pnr-stereo-2": 2, "pnr-stereo-3": 0,
                                          "pnr-axial-1": 0, "pnr-axial-2": 0, "pnr-axial-3": 2}, True),
        ("committed seed fails", {"pnr-stereo-1": 2, "pnr-stereo-2": 0, "pnr-axial-1": 0, "pnr-axial-2": 0}, False),
        ("no other seed passes", {"pnr-stereo-1": 0, "pnr-stereo-2": 2, "pnr-axial-1": 0, "pnr-axial-2": 0}, False),
        ("committed seed not run", {"pnr-stereo-2": 0, "pnr-stereo-3": 0, "pnr-axial-1": 0, "pnr-axial-2": 0}, False),
    ]
    faults = 0
    for label, results, wanted in cases:
        with tempfile.TemporaryDirectory() as folder:
            passed = table(folder, results) == 0
        if passed != wanted:
            faults += 1
            print(f"pnr table: {label}: {'passed' if passed else 'failed'}, expected the opposite")
    print(f"pnr table: {len(cases) - faults} of {len(cases)} as expected")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# test_shell_digest.py : shell netlist digests, small cases and a planted change
# =============================================================================

import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DIGEST = os.path.join(ROOT, "scripts", "shell_digest.py")

CREATOR = "Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)"
MODULES = ("tsf_shell", "tsf_io", "tsf_clocks")

# one line of a shell source and its planted form, a longer hold after a tick jump
PLANTED_FILE = "rtl/shell/tsf_shell.sv"
PLANTED_LINE = "  localparam int JUMP_HOLD = 2 * LINK_CYCLES_PER_TICK;\n"
PLANTED_FORM = "  localparam int JUMP_HOLD = 3 * LINK_CYCLES_PER_TICK;\n"


def write(folder, name, content):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(content if isinstance(content, str) else json.dumps(content))
    return path


def netlist(module, creator=CREATOR, cells=1):
    return {"creator": creator, "modules": {module: {"cells": {f"cell{i}": {"type": "LUT4"} for i in range(cells)}}}}


def reference(netlists, creator=CREATOR):
    lines = ["# shell_netlist.sha256 : test reference", f"# yosys: {creator}"]
    for path in netlists:
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        lines.append(f"{digest}  {os.path.basename(path)}")
    return "\n".join(lines) + "\n"


def run(*arguments, cwd=None):
    result = subprocess.run([sys.executable, DIGEST, *arguments], capture_output=True, text=True, cwd=cwd)
    return result.returncode, result.stdout + result.stderr


# -----------------------------------------------------------------------------
# Planted change in a copy of the tree
# -----------------------------------------------------------------------------

def planted_run(folder):
    """Synthesizes the shell of a copy with one changed line and checks its digests."""
    copy = os.path.join(folder, "tree")
    shutil.copytree(ROOT, copy, symlinks=True, ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
    tables = os.path.join(ROOT, "build", "tables")
    if not os.path.isdir(tables):
        return 1, f"test: {tables} is missing, run make tables first"
    shutil.copytree(tables, os.path.join(copy, "build", "tables"))

    source = os.path.join(copy, PLANTED_FILE)
    lines = open(source).readlines()
    if lines.count(PLANTED_LINE) != 1:
        return 1, f"test: the planted line is not found once in {PLANTED_FILE}"
    lines[lines.index(PLANTED_LINE)] = PLANTED_FORM
    with open(source, "w") as handle:
        handle.writelines(lines)

    # The tables of the checkout are taken as they are, and the parent make's
    # job server is not passed on.
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    result = subprocess.run(["make", "--no-print-directory", "-o", "tables", "shell-hash", f"PYTHON={sys.executable}"],
                            cwd=copy, capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


def main():
    faults = []
    checked = []

    def expect(label, code, output, wanted, shown):
        checked.append(label)
        state = "ok" if (code == 0) == wanted and shown else "WRONG"
        print(f"{label:<58} {'pass' if code == 0 else 'fail'} ({state})")
        for line in output.splitlines():
            if state != "ok" or "FAIL" in line or "DIFFERS" in line:
                print(f"    {line}")
        if state != "ok":
            faults.append(label)

    with tempfile.TemporaryDirectory() as folder:
        netlists = [write(folder, f"{module}.json", netlist(module)) for module in MODULES]
        good = write(folder, "good.sha256", reference(netlists))

        # matching netlists
        code, output = run("--check", good, *netlists)
        expect("digest: every netlist as in the reference", code, output, True,
               output.count(" same") == 3 and "shell_digest: PASS" in output)

        # netlists that differ or are missing
        changed = os.path.join(folder, "changed")
        os.makedirs(changed)
        changed_netlists = [write(changed, f"{module}.json", netlist(module, cells=2 if module == "tsf_io" else 1))
                            for module in MODULES]
        code, output = run("--check", good, *changed_netlists)
        expect("digest: one netlist with one more cell", code, output, False,
               "FAIL tsf_io.json: netlist differs from the reference" in output and output.count(" same") == 2)
        other_tool = write(changed, "tsf_shell.json", netlist("tsf_shell", creator="Yosys 0.70"))
        code, output = run("--check", good, other_tool, *netlists[1:])
        expect("digest: netlist from another yosys build", code, output, False,
               "made by 'Yosys 0.70', reference by" in output)
        absent = os.path.join(folder, "absent", "tsf_shell.json")
        code, output = run("--check", good, absent, *netlists[1:])
        expect("digest: netlist missing", code, output, False, f"FAIL {absent}" in output)
        code, output = run("--check", good, *netlists[:2])
        expect("digest: listed netlist not given", code, output, False,
               "FAIL tsf_clocks.json: listed in" in output)
        extra = write(folder, "tsf_extra.json", netlist("tsf_extra"))
        code, output = run("--check", good, *netlists, extra)
        expect("digest: netlist not listed", code, output, False, "FAIL tsf_extra.json: not listed" in output)

        # references that cannot be used
        code, output = run("--check", os.path.join(folder, "absent.sha256"), *netlists)
        expect("digest: reference missing", code, output, False, "absent.sha256" in output and "FAIL" in output)
        empty = write(folder, "empty.sha256", "# shell_netlist.sha256 : comments only\n")
        code, output = run("--check", empty, *netlists)
        expect("digest: reference without digests", code, output, False, "no digests" in output)
        cut = write(folder, "cut.sha256", reference(netlists).replace("  tsf_io.json", " tsf_io.json"))
        code, output = run("--check", cut, *netlists)
        expect("digest: reference line cut", code, output, False, "cannot parse" in output)

        # written reference, read back
        written = os.path.join(folder, "written.sha256")
        code, output = run("--write", written, "--source", "48fa740", *netlists)
        check_code, check_output = run("--check", written, *netlists)
        expect("digest: written reference passes its own netlists", code or check_code, output + check_output, True,
               "commit 48fa740" in open(written).read() if os.path.exists(written) else False)

        # one changed line of a shell source, synthesized with the flow
        code, output = planted_run(folder)
        lines = output.splitlines()
        caught = ("shell_digest: FAIL tsf_shell.json: netlist differs from the reference" in lines
                  and any(line.startswith("shell_digest: tsf_io.json") and line.endswith(" same") for line in lines)
                  and any(line.startswith("shell_digest: tsf_clocks.json") and line.endswith(" same")
                          for line in lines))
        expect(f"digest: planted change in {os.path.basename(PLANTED_FILE)}", code, output, False, caught)

    print(f"shell digest: {len(checked) - len(faults)} of {len(checked)} as expected")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

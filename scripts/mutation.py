#!/usr/bin/env python3
# =============================================================================
# mutation.py : planted-bug draw, relocation and run
# =============================================================================

import argparse
import csv
import difflib
import glob
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TABLE = os.environ.get("MUTATION_TABLE", os.path.join(ROOT, "tests", "mutation", "table.csv"))
WORK = os.environ.get("MUTATION_WORK", os.path.join(ROOT, "build", "mutation"))
COLUMNS = ["row", "file", "line_sha", "line_text", "operator", "seed", "state", "note"]
BASE_SEED = 7411
FUZZY_RATIO = 0.75
STEP_TIMEOUT = 3600

SETUP_FILES = ["constraints/tsf.lpf", "flow/settings.mk", "flow/synth.tcl", "flow/synth_unit.tcl"]

# checks in the order they run on a mutant, the first failure catches it; an RTL
# mutant also runs the unit testbench of its own unit after lint
CHECKS = ["constraints", "lint", "tb-stereo", "tb-axial", "pack-stereo", "pack-axial"]

IDENT = r"[A-Za-z_][A-Za-z_0-9]*(?:\.[A-Za-z_][A-Za-z_0-9]*)*(?:\[[^\]\[]+\])?"


def design_files():
    return sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "**", "*.sv"),
                                                                    recursive=True))


def kind_of(path):
    return "setup" if path in SETUP_FILES else "design"


def sha(text):
    return hashlib.sha1(text.strip().encode()).hexdigest()[:16]


# -----------------------------------------------------------------------------
# Operators
# -----------------------------------------------------------------------------
# Each operator returns the list of mutated versions of one line (empty when it
# does not apply). The row's seed picks one of them.

def strip_comment(line):
    return re.split(r"//|#", line, 1)[0]


def invert_condition(line, kind):
    if kind != "design":
        return []
    code = strip_comment(line)
    results = []
    for match in re.finditer(r"\bif\s*\(", code):
        depth, start = 0, match.end() - 1
        for index in range(start, len(code)):
            depth += {"(": 1, ")": -1}.get(code[index], 0)
            if depth == 0:
                inner = code[start + 1:index]
                results.append(line[:start + 1] + "!(" + inner + ")" + line[index:])
                break
    for match in re.finditer(r"(?<![=!<>])(==|!=)(?!=)", code):
        swapped = "!=" if match.group(1) == "==" else "=="
        results.append(line[:match.start()] + swapped + line[match.end():])
    return results


def swap_operands(line, kind):
    if kind != "design":
        return []
    code = strip_comment(line)
    pattern = re.compile(rf"(?<![\w\]\.'])({IDENT})\s*(-|<|>)\s*({IDENT})(?![\w\[(])")
    results = []
    for match in pattern.finditer(code):
        before = code[:match.start()].rstrip()
        if match.group(2) in "<>" and (before.endswith(("<", ">", "=", "-")) or code[match.end():].lstrip().startswith(("=", ">", "<"))):
            continue
        if match.group(1) == match.group(3):
            continue
        results.append(line[:match.start()] + f"{match.group(3)} {match.group(2)} {match.group(1)}"
                       + line[match.end():])
    return results


def off_by_one(line, kind):
    if kind != "design":
        return []
    code = strip_comment(line)
    results = []
    for match in re.finditer(r"(?<![\w'.])(\d+)'([sS]?[dD])(\d+)\b|(?<![\w'.$])(\d+)(?![\w'.])", code):
        if match.group(3) is not None:
            value = int(match.group(3)) + 1
            if value >= 2 ** int(match.group(1)):
                value = int(match.group(3)) - 1
            text = f"{match.group(1)}'{match.group(2)}{value}"
        else:
            text = str(int(match.group(4)) + 1)
        results.append(line[:match.start()] + text + line[match.end():])
    return results


def drop_term(line, kind):
    if kind != "design":
        return []
    code = strip_comment(line)
    pattern = re.compile(rf"(?<![\w'])({IDENT})\s*(&&|\|\||[&|^+])\s*({IDENT})(?![\w\[(])")
    results = []
    for match in pattern.finditer(code):
        if match.group(2) in "&|" and (code[match.end():match.end() + 1] in "&|"):
            continue
        results.append(line[:match.start()] + match.group(1) + line[match.end():])
    return results


def lpf_frequency(line, kind):
    match = re.search(r"^(\s*FREQUENCY\s+\w+\s+\"[^\"]+\"\s+)([0-9.]+)", line)
    if not match:
        return []
    value = float(match.group(2)) * 0.9
    return [line[:match.start(2)] + f"{value:.1f}" + line[match.end(2):]]


def lpf_io_type(line, kind):
    swaps = {"LVCMOS25": "LVCMOS33", "LVCMOS33": "LVCMOS25", "LVDS": "LVCMOS25"}
    match = re.search(r"IO_TYPE=(\w+)", line)
    if not match or match.group(1) not in swaps:
        return []
    return [line[:match.start(1)] + swaps[match.group(1)] + line[match.end(1):]]


def remove_line(line, kind):
    if kind != "setup" or not line.strip() or line.lstrip().startswith("#"):
        return []
    return [""]


def flow_option(line, kind):
    if kind != "setup":
        return []
    changes = {"static": "heap", "--85k": "--45k", "CABGA554": "CABGA381", "-nowidelut": "-abc9",
               "-noscopeinfo": "", "tsf_top": "tsf_core"}
    results = []
    for word, other in changes.items():
        if re.search(rf"(?<![\w-]){re.escape(word)}(?![\w-])", strip_comment(line)):
            results.append(re.sub(rf"(?<![\w-]){re.escape(word)}(?![\w-])", other, line, count=1))
    match = re.match(r"^(SPEED|SEED)(\s*:=\s*)(\d+)\s*$", line)
    if match:
        results.append(f"{match.group(1)}{match.group(2)}{int(match.group(3)) - 1}\n")
    return results


OPERATORS = {
    "invert_condition": invert_condition,
    "swap_operands": swap_operands,
    "off_by_one": off_by_one,
    "drop_term": drop_term,
    "lpf_frequency": lpf_frequency,
    "lpf_io_type": lpf_io_type,
    "remove_line": remove_line,
    "flow_option": flow_option,
}


def mutate(line, operator, seed, kind):
    versions = [version for version in OPERATORS[operator](line, kind) if version != line]
    if not versions:
        return None
    return random.Random(seed).choice(versions)


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            sys.exit(f"mutation: {TABLE} columns {reader.fieldnames}, expected {COLUMNS}")
        return list(reader)


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def lines_of(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read().splitlines(keepends=True)


def draw(count, seed):
    rows = read_table()
    candidates = {"design": design_files(), "setup": [path for path in SETUP_FILES
                                                      if os.path.exists(os.path.join(ROOT, path))]}
    if not candidates["design"] or not candidates["setup"]:
        sys.exit("mutation: no design or no setup files to draw from")
    taken = {(row["file"], row["line_sha"]) for row in rows}
    for _ in range(count):
        number = len(rows) + 1
        rng = random.Random(seed * 1000 + number)
        setup_rows = sum(1 for row in rows if kind_of(row["file"]) == "setup" and row["state"] == "active")
        kind = "setup" if setup_rows == 0 or rng.random() < 0.3 else "design"
        for _attempt in range(10000):
            path = rng.choice(candidates[kind])
            lines = lines_of(path)
            index = rng.randrange(len(lines))
            line = lines[index]
            if (path, sha(line)) in taken or sum(1 for other in lines if other.strip() == line.strip()) != 1:
                continue
            operators = [name for name in OPERATORS if mutate(line, name, 0, kind) is not None]
            if operators:
                operator = rng.choice(operators)
                break
        else:
            sys.exit(f"mutation: no mutable line found for row {number}")
        rows.append({"row": str(number), "file": path, "line_sha": sha(line), "line_text": line.strip(),
                     "operator": operator, "seed": str(seed * 1000 + number), "state": "active", "note": ""})
        taken.add((path, sha(line)))
        print(f"mutation: row {number} {path}:{index + 1} {operator}: {line.strip()}")
    write_table(rows)


def locate(row):
    """Find the row's line again, by exact content first, then by similarity."""
    kind = kind_of(row["file"])
    files = [row["file"]] if os.path.exists(os.path.join(ROOT, row["file"])) else []
    files += [path for path in (design_files() if kind == "design" else SETUP_FILES)
              if path not in files and os.path.exists(os.path.join(ROOT, path))]
    for path in files:
        for index, line in enumerate(lines_of(path)):
            if sha(line) == row["line_sha"]:
                return path, index, 1.0
    best = None
    for path in files:
        for index, line in enumerate(lines_of(path)):
            if not line.strip():
                continue
            ratio = difflib.SequenceMatcher(None, row["line_text"], line.strip()).ratio()
            if ratio >= FUZZY_RATIO and mutate(line, row["operator"], int(row["seed"]), kind) is not None \
                    and (best is None or ratio > best[2] or (ratio == best[2] and path == row["file"])):
                best = (path, index, ratio)
    return best


# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

def checks_for(path):
    """The fixed checks, with the unit testbench of the mutated unit after lint."""
    parts = path.split(os.sep)
    unit = parts[1] if len(parts) > 2 and parts[0] == "rtl" else None
    if unit and os.path.isdir(os.path.join(ROOT, "tests", "unit", unit)):
        return CHECKS[:2] + [f"unit-{unit}"] + CHECKS[2:]
    return CHECKS


def run_checks(copy, checks=CHECKS):
    for check in checks:
        log = os.path.join(copy, f"check-{check}.log")
        with open(log, "w") as handle:
            try:
                result = subprocess.run(["make", "--no-print-directory", check], cwd=copy,
                                        stdout=handle, stderr=subprocess.STDOUT, timeout=STEP_TIMEOUT)
                code = result.returncode
            except subprocess.TimeoutExpired:
                code = "timeout"
        if code != 0:
            return check
    return None


def fresh_copy(name):
    copy = os.path.join(WORK, name)
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT, copy, symlinks=True, ignore=shutil.ignore_patterns(".git", "build", "__pycache__"))
    os.makedirs(os.path.join(copy, "build"))
    return copy


def run_baseline():
    failed = run_checks(fresh_copy("baseline"))
    return f"baseline fails {failed}, so no mutant can be judged" if failed else None


def run_row(row):
    found = locate(row)
    if found is None:
        return row, "lost", "line not found by content"
    path, index, ratio = found
    lines = lines_of(path)
    mutated = mutate(lines[index], row["operator"], int(row["seed"]), kind_of(path))
    if mutated is None:
        return row, "lost", f"operator no longer applies at {path}:{index + 1}"

    copy = fresh_copy(f"row-{row['row']}")
    original = lines[index]
    lines[index] = mutated
    with open(os.path.join(copy, path), "w") as handle:
        handle.writelines(lines)
    with open(os.path.join(copy, "mutation.txt"), "w") as handle:
        handle.write(f"{path}:{index + 1} (match {ratio:.2f})\n- {original}+ {mutated}")

    failed = run_checks(copy, checks_for(path))
    if failed:
        return row, "caught", f"{failed} at {path}:{index + 1}"
    return row, "missed", f"every check passed at {path}:{index + 1}"


def run(jobs, selected, baseline):
    rows = [row for row in read_table() if row["state"] == "active" and (not selected or row["row"] in selected)]
    all_rows = read_table()
    faults = []
    if len([row for row in all_rows if row["state"] == "active"]) < 3:
        faults.append("fewer than three active rows")
    if not any(kind_of(row["file"]) == "setup" and row["state"] == "active" for row in all_rows):
        faults.append("no active row in constraints or flow settings")
    os.makedirs(WORK, exist_ok=True)
    if baseline:
        fault = run_baseline()
        if fault:
            print(f"mutation: FAIL {fault}")
            return 1
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run_row, rows))
    for row, verdict, detail in results:
        print(f"mutation: row {row['row']:>3} {row['operator']:<17} {verdict:<7} {detail}")
        if verdict != "caught":
            faults.append(f"row {row['row']} {verdict}")
    caught = sum(1 for _, verdict, _ in results if verdict == "caught")
    for fault in faults:
        print(f"mutation: FAIL {fault}")
    print(f"mutation: {caught} passed, {len(results) - caught} failed")
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    draw_parser = commands.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, default=BASE_SEED)
    run_parser = commands.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--row", action="append", default=[])
    run_parser.add_argument("--no-baseline", action="store_true",
                            help="the unmutated tree has just passed every check")
    commands.add_parser("locate")
    args = parser.parse_args()

    if args.command == "draw":
        draw(args.count, args.seed)
        return 0
    if args.command == "locate":
        for row in read_table():
            found = locate(row)
            where = f"{found[0]}:{found[1] + 1} ({found[2]:.2f})" if found else "LOST"
            print(f"row {row['row']:>3} {row['state']:<10} {row['operator']:<17} {where}")
        return 0
    return run(args.jobs, set(args.row), not args.no_baseline)


if __name__ == "__main__":
    sys.exit(main())

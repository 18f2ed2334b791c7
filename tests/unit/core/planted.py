#!/usr/bin/env python3
# =============================================================================
# planted.py : plant faults in copies of the core RTL, require a failing test
# =============================================================================
"""Each fault is one text substitution in a copy of rtl/core. The axial test
bench is built against the copy and must report at least one FAIL line.
A fault that leaves every scenario passing is a miss.
"""

import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

FAULTS = [
    ("weight_latency", "tsf_segment_array.sv",
     "WEIGHT_LATENCY      = 12", "WEIGHT_LATENCY      = 11"),
    ("weight_return_stage", "tsf_weight_tables.sv",
     "RETURN_STAGES = LATENCY - 5", "RETURN_STAGES = LATENCY - 4"),
    ("calibration_capture_residue", "tsf_segment_array.sv",
     "residue == 2'((k / 2 + (c + SAMPLE_DELAY + CALIBRATION_LATENCY - 1)\n"
     "                                                       / CYCLES) % 3)",
     "residue == 2'((k / 2) % 3)"),
    ("late_slot_pattern", "tsf_segment_array.sv",
     ".LATE_SLOT (C + SAMPLE_DELAY >= CYCLES)", ".LATE_SLOT (1'b0)"),
    ("access_sample_cycle", "tsf_segment_array.sv",
     "      if (phase[1])\n        access_history", "      if (phase[2])\n        access_history"),
    ("alignment_expiry", "tsf_segment_engine.sv",
     "last[4:1] == 4'd0", "last[4:2] == 3'd0"),
    ("emit_offset", "tsf_segment_engine.sv",
     "emit_offset <= raise ? 2'd0 : 2'd2 - best_offset;", "emit_offset <= raise ? 2'd0 : best_offset;"),
    ("raise_keeps_records", "tsf_reducer.sv",
     "record[i - 1] && !(raise && window[i - 1])", "record[i - 1]"),
    ("momentum_tie", "tsf_reducer.sv",
     "return high.weight > low.weight ? high : low;", "return high.weight >= low.weight ? high : low;"),
    ("readback_weight_stage", "tsf_weight_tables.sv",
     "9'(return_pipe_b[0])", "9'(return_pipe_b[1])"),
    ("readback_calibration_width", "tsf_calibration_tables.sv",
     "~readback_crc, word_b, 9)", "~readback_crc, word_b, 8)"),
    ("readback_last_word", "tsf_segment_array.sv",
     "!readback_step[16] && access_next", "readback_step < 17'd65535 && access_next"),
    ("readback_not_cut", "tsf_segment_array.sv",
     "phase[1] && !table_access) begin", "phase[1] && 1'b0) begin"),
    ("readback_no_wait", "tsf_segment_array.sv",
     "readback_waiting && access_history[1:0] == 2'b11 && access_next", "readback_waiting"),
    ("crc_start_outside_access", "tsf_config.sv",
     "assign crc_accepted  = crc_start && table_open_q;", "assign crc_accepted  = crc_start;"),
]


def plant(build, name, source, old, new):
    work = os.path.join(build, name)
    shutil.rmtree(work, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl", "core"), os.path.join(work, "rtl"))
    path = os.path.join(work, "rtl", source)
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    if text.count(old) != 1:
        return name, False, f"pattern found {text.count(old)} times in {source}"
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text.replace(old, new))
    target = os.path.join(work, "build", "axial", "Vtb_core")
    built = subprocess.run(["make", "--no-print-directory", f"BUILD={work}/build", f"RTL_DIR={work}/rtl",
                            "JOBS=1", target], cwd=HERE, capture_output=True, text=True)
    if built.returncode != 0:
        return name, False, "does not build"
    run = subprocess.run([target, os.path.join(work, "build", "tables")], capture_output=True, text=True)
    failures = [line for line in run.stdout.splitlines() if line.startswith("FAIL")]
    if failures:
        return name, True, failures[0][:110]
    return name, False, "every scenario passed"


def main():
    build = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "core", "planted")
    jobs = int(os.environ.get("JOBS", "3"))
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(lambda fault: plant(build, *fault), FAULTS))
    caught = 0
    for name, ok, detail in results:
        print(f"{'PASS' if ok else 'FAIL'}: planted {name}: {detail}")
        caught += ok
    print(f"{caught} passed, {len(results) - caught} failed")
    return 0 if caught == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())

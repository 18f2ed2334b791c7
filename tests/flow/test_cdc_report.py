#!/usr/bin/env python3
# =============================================================================
# test_cdc_report.py : crossing check on small routed netlists
# =============================================================================

import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CDC = os.path.join(ROOT, "scripts", "cdc_report.py")
CLASSES = os.path.join(ROOT, "scripts", "cdc_classes.py")
CLOCKS = os.path.join(ROOT, "flow", "clocks.txt")
CASE = os.path.join(ROOT, "tests", "cases", "cdc_through_logic")

TX = "$glbnet$tx_clk"
CORE = "$glbnet$core_clk"

# -----------------------------------------------------------------------------
# Synthetic image: word_q crosses straight into a core flop, record_q through
# a LUT that also takes the core register's own value
# -----------------------------------------------------------------------------
CLOCK_TO_Q = 395
LUT = 180
SETUP_M = 50

NETS = {"$glbnet$tx_clk": 1, "$glbnet$core_clk": 2, "word_q": 3, "record_q": 4, "local_tick": 5,
        "local_tick_next": 6, "ram_read": 7, "ram_address": 8}


def flop(clock, connections):
    bits = {"CLK": [NETS[clock]], "Q": [], "DI": [], "M": [], "CE": [], "LSR": []}
    for port, net in connections.items():
        bits[port] = [NETS[net]]
    return {"type": "TRELLIS_FF", "parameters": {"CLKMUX": "CLK"},
            "port_directions": {"Q": "output", "DI": "input", "M": "input", "CE": "input", "LSR": "input",
                                "CLK": "input"},
            "connections": bits}


def lut(inputs, output, mode="LOGIC", clock=None):
    ports = {"A": "input", "B": "input", "C": "input", "D": "input", "F": "output", "WCK": "input"}
    bits = {port: [] for port in ports}
    for port, net in inputs.items():
        bits[port] = [NETS[net]]
    bits["F"] = [NETS[output]]
    if clock:
        bits["WCK"] = [NETS[clock]]
    return {"type": "TRELLIS_COMB", "parameters": {"MODE": mode}, "port_directions": ports, "connections": bits}


def netlist(ram=False, cell_type=None):
    cells = {
        "word_q_reg": flop(TX, {"Q": "word_q"}),
        "record_q_reg": flop(TX, {"Q": "record_q"}),
        "held_reg": flop(CORE, {"M": "word_q"}),
        "local_tick_reg": flop(CORE, {"DI": "local_tick_next", "Q": "local_tick"}),
        "local_tick_lut": lut({"A": "record_q", "B": "local_tick"}, "local_tick_next"),
    }
    if ram:
        cells["ram_address_reg"] = flop(CORE, {"Q": "ram_address"})
        cells["ram"] = lut({"A": "ram_address"}, "ram_read", mode="DPRAM", clock=TX)
        cells["ram_out_reg"] = flop(CORE, {"DI": "ram_read"})
    if cell_type:
        cells["local_tick_lut"]["type"] = cell_type
    names = {name: {"hide_name": 0, "bits": [bit], "attributes": {}} for name, bit in NETS.items()}
    return {"modules": {"top": {"attributes": {"top": "00000000000000000000000000000001"},
                                "cells": cells, "netnames": names}}}


def wires(late=0):
    return {("word_q_reg", "Q", "held_reg", "M"): 700,
            ("record_q_reg", "Q", "local_tick_lut", "A"): 900 + late,
            ("local_tick_reg", "Q", "local_tick_lut", "B"): 500,
            ("local_tick_lut", "F", "local_tick_reg", "DI"): 120,
            ("ram_address_reg", "Q", "ram", "A"): 300,
            ("ram", "F", "ram_out_reg", "DI"): 200}


def sdf(late=0, ram=False, drop=None):
    def delay(value):
        return f"({value}:{value}:{value}) ({value}:{value}:{value})"

    lines = ["(DELAYFILE", '  (SDFVERSION "3.0")', "  (DIVIDER /)", "  (TIMESCALE 1ps)",
             '  (CELL (CELLTYPE "top") (INSTANCE ) (DELAY (ABSOLUTE']
    for (source, source_port, sink, sink_port), value in wires(late).items():
        if (source.startswith("ram") or sink.startswith("ram")) and not ram:
            continue
        if drop == (sink, sink_port):
            continue
        lines.append(f"    (INTERCONNECT {source}/{source_port} {sink}/{sink_port} {delay(value)})")
    lines.append("  )))")
    flops = ["word_q_reg", "record_q_reg", "held_reg", "local_tick_reg"] + (["ram_address_reg", "ram_out_reg"]
                                                                            if ram else [])
    for name in flops:
        lines.append(f'  (CELL (CELLTYPE "TRELLIS_FF") (INSTANCE {name})')
        lines.append(f"    (DELAY (ABSOLUTE (IOPATH CLK Q {delay(CLOCK_TO_Q)})))")
        lines.append("    (TIMINGCHECK")
        lines.append(f"      (SETUPHOLD (posedge DI) (posedge CLK) (0:0:0) (230:230:230))")
        lines.append(f"      (SETUPHOLD (posedge M) (posedge CLK) ({SETUP_M}:{SETUP_M}:{SETUP_M}) (230:230:230))")
        lines.append("  ))")
    luts = ["local_tick_lut"] + (["ram"] if ram else [])
    for name in luts:
        lines.append(f'  (CELL (CELLTYPE "TRELLIS_COMB") (INSTANCE {name})')
        lines.append(f"    (DELAY (ABSOLUTE (IOPATH A F {delay(LUT)}) (IOPATH B F {delay(LUT)}))))")
    lines.append(")")
    return "\n".join(lines) + "\n"


def step(kind, delay, source, sink):
    entry = {"type": kind, "delay": delay / 1000.0, "from": {"cell": source[0], "port": source[1], "loc": [1, 1]},
             "to": {"cell": sink[0], "port": sink[1], "loc": [1, 2]}}
    if kind == "routing":
        entry["net"] = "net"
    return entry


def report(late=0, ram=False, shift=0, sections=("critical_paths", "detailed_net_timings")):
    """nextpnr report of the synthetic image, arrivals in ps."""
    wire = wires(late)
    held = CLOCK_TO_Q + wire[("word_q_reg", "Q", "held_reg", "M")]
    from_tx = CLOCK_TO_Q + wire[("record_q_reg", "Q", "local_tick_lut", "A")] + LUT + 120
    from_core = CLOCK_TO_Q + wire[("local_tick_reg", "Q", "local_tick_lut", "B")] + LUT + 120

    def endpoint(cell, port, clock, value):
        return {"cell": cell, "port": port, "event": f"posedge {clock}", "delay": [value / 2000.0, value / 1000.0]}

    nets = [
        {"net": "word_q", "driver": "word_q_reg", "port": "Q", "event": f"posedge {TX}",
         "endpoints": [endpoint("held_reg", "M", CORE, held + shift)]},
        {"net": "local_tick_next", "driver": "local_tick_lut", "port": "F", "event": f"posedge {CORE}",
         "endpoints": [endpoint("local_tick_reg", "DI", CORE, from_core),
                       endpoint("local_tick_reg", "DI", CORE, from_tx)]},
    ]
    if ram:
        nets.append({"net": "ram_read", "driver": "ram", "port": "F", "event": f"posedge {CORE}",
                     "endpoints": [endpoint("ram_out_reg", "DI", CORE, CLOCK_TO_Q + 300 + LUT + 200)]})
    worst = max(held + SETUP_M, from_tx)
    if worst == from_tx:
        cross = [step("clk-to-q", CLOCK_TO_Q, ("record_q_reg", "Q"), ("record_q_reg", "Q")),
                 step("routing", from_tx - CLOCK_TO_Q - LUT - 120, ("record_q_reg", "Q"), ("local_tick_lut", "A")),
                 step("logic", LUT, ("local_tick_lut", "A"), ("local_tick_lut", "F")),
                 step("routing", 120, ("local_tick_lut", "F"), ("local_tick_reg", "DI")),
                 step("setup", 0, ("local_tick_reg", "DI"), ("local_tick_reg", "DI"))]
    else:
        cross = [step("clk-to-q", CLOCK_TO_Q, ("word_q_reg", "Q"), ("word_q_reg", "Q")),
                 step("routing", held - CLOCK_TO_Q, ("word_q_reg", "Q"), ("held_reg", "M")),
                 step("setup", SETUP_M, ("held_reg", "M"), ("held_reg", "M"))]
    paths = [{"from": f"posedge {CORE}", "to": f"posedge {CORE}",
              "path": [step("clk-to-q", from_core, ("local_tick_reg", "Q"), ("local_tick_reg", "DI"))]},
             {"from": f"posedge {TX}", "to": f"posedge {CORE}", "path": cross}]
    content = {"fmax": {}, "critical_paths": paths, "detailed_net_timings": nets}
    return {key: value for key, value in content.items() if key == "fmax" or key in sections}


ALLOWED = r"""# launch   capture    net         bound  unit     registers
skew 0.50
tx_clk      core_clk   word_q      1      capture  1
tx_clk      core_clk   record_q    4      tx_clk   1
"""


def write(folder, name, content):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(content if isinstance(content, str) else json.dumps(content))
    return path


def run(*arguments):
    result = subprocess.run([sys.executable, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    faults = []
    checked = []

    def judge(label, code, output, wanted_code, wanted_texts):
        texts = [wanted_texts] if isinstance(wanted_texts, str) else wanted_texts
        ok = code == wanted_code and all(text in output for text in texts)
        checked.append(label)
        print(f"{label:<62} exit {code} ({'ok' if ok else 'WRONG'})")
        if not ok:
            for line in output.splitlines()[-12:]:
                print(f"    {line}")
            faults.append(label)

    def case(label, wanted_code, wanted_texts, allowed=ALLOWED, design=None, timing=None, delays=None,
             options=(), clocks=CLOCKS):
        with tempfile.TemporaryDirectory() as folder:
            paths = [write(folder, "allowed.txt", allowed), write(folder, "routed.json", design or netlist()),
                     write(folder, "routed.sdf", delays or sdf()), write(folder, "report.json", timing or report())]
            code, output = run(CDC, "--allowed", paths[0], "--clocks", clocks, "--routed", paths[1],
                               "--sdf", paths[2], *options, paths[3])
        judge(label, code, output, wanted_code, wanted_texts)

    # a straight crossing and one through a LUT with a core input
    case("straight and through-LUT crossings listed and bounded", 0,
         ["tx_clk         core_clk          1.145   10.393     3 held_reg.M <- word_q  ok",
          "tx_clk         core_clk          1.595   32.180     4 local_tick_reg.DI <- record_q  ok",
          "cdc_report: 2 crossing endpoints (0 from distributed RAM contents), 0 failing, 0 rows short, "
          "0 report mismatches"])
    case("arrival above the bound fails", 1, ["OVER 0.589", "cdc_report: FAIL"],
         allowed=ALLOWED.replace("word_q      1 ", "word_q      0.1 "))
    case("through-LUT crossing late by 31 ns fails its 4 tx bound", 1, "OVER 32.180",
         delays=sdf(late=31000), timing=report(late=31000))
    case("row with fewer registers than its minimum fails", 1, "SHORT",
         allowed=ALLOWED.replace("tx_clk   1", "tx_clk   2"))
    case("crossing without a row is not listed", 1, "NOT LISTED",
         allowed="\n".join(ALLOWED.splitlines()[:3]) + "\n")
    case("unparsed row fails", 1, "expected launch, capture, net, bound, unit and minimum registers",
         allowed=ALLOWED + "core_clk tx_clk .* 7 tx_clk\n")
    case("bound in an unknown clock fails", 1, "unknown clock 'tx'",
         allowed=ALLOWED.replace("4      tx_clk", "4      tx    "))
    case("bound in a launch clock missing from the clock list fails", 1, "is not a ROUTED clock",
         clocks=write(tempfile.mkdtemp(), "clocks.txt", "ROUTED core_clk 91.8\n"),
         allowed=ALLOWED.replace("4      tx_clk", "4      launch"))
    case("row before the skew line fails", 1, "row before the skew line",
         allowed=ALLOWED.replace("skew 0.50\n", ""))
    case("per-image minimum without an image fails", 1, "no minimum for image 'None'",
         allowed=ALLOWED.replace("tx_clk   1", "tx_clk   axial=1,stereo=2"))
    case("per-image minimum of the stereo image applies", 1, "SHORT",
         allowed=ALLOWED.replace("tx_clk   1", "tx_clk   axial=1,stereo=2"), options=("--image", "stereo"))
    case("per-image minimum of the axial image applies", 0, "cdc_report: PASS",
         allowed=ALLOWED.replace("tx_clk   1", "tx_clk   axial=1,stereo=2"), options=("--image", "axial"))
    case("report without net timings fails", 1, "no detailed_net_timings",
         timing=report(sections=("critical_paths",)))
    case("report without critical paths fails", 1, "no critical_paths",
         timing=report(sections=("detailed_net_timings",)))
    case("report arrival that the SDF does not give fails", 1, "report mismatch, held_reg.M",
         timing=report(shift=40))
    case("SDF without the routed delay of a used pin fails", 1, "no routed delay from record_q_reg.Q",
         delays=sdf(drop=("local_tick_lut", "A")))
    case("distributed RAM written in tx and read into core has no arrival", 1,
         ["memory", "NO ARRIVAL", "1 from distributed RAM contents"],
         allowed=ALLOWED + "tx_clk core_clk ram_read 1 capture 1\n",
         design=netlist(ram=True), delays=sdf(ram=True), timing=report(ram=True))
    case("unknown cell type fails", 1, "cell type LUT4 of local_tick_lut is not modelled",
         design=netlist(cell_type="LUT4"))

    # the class summary over two runs
    def classes(label, runs, wanted_code, wanted_texts, allowed=ALLOWED):
        with tempfile.TemporaryDirectory() as folder:
            allowed_path = write(folder, "allowed.txt", allowed)
            options = []
            for index, (design, delays, timing) in enumerate(runs):
                options += ["--run", ":".join([f"run-{index}", write(folder, f"report{index}.json", timing),
                                               write(folder, f"routed{index}.json", design),
                                               write(folder, f"routed{index}.sdf", delays)])]
            code, output = run(CLASSES, "--allowed", allowed_path, "--clocks", CLOCKS, *options)
        judge(label, code, output, wanted_code, wanted_texts)

    classes("classes: worst arrival of each row over two runs",
            [(netlist(), sdf(), report()), (netlist(), sdf(late=200), report(late=200))], 0,
            ["| 4 | `tx_clk` | `core_clk` | 4 tx_clk | 32.180 | 1 | 1 / 1.595 (1 via logic) | "
             "1 / 1.795 (1 via logic) | 1.795 | 30.385 |",
             "cdc_classes: PASS"])
    classes("classes: a late through-LUT crossing fails",
            [(netlist(), sdf(), report()), (netlist(), sdf(late=31000), report(late=31000))], 1,
            "1 rows over their bound")
    classes("classes: a row short in one run fails", [(netlist(), sdf(), report())], 1, "1 rows short",
            allowed=ALLOWED.replace("tx_clk   1", "tx_clk   2"))
    classes("classes: report without net timings fails",
            [(netlist(), sdf(), report(sections=("critical_paths",)))], 1, "no detailed_net_timings")

    # -------------------------------------------------------------------------
    # Routed case from yosys and nextpnr: 16 bits into flops, 16 through
    # local_tick <= fresh ? record : local_tick + 1
    # -------------------------------------------------------------------------
    tools = [tool for tool in ("yosys", "nextpnr-ecp5") if shutil.which(tool) is None]
    if tools:
        judge("routed case: tools present", 1, f"missing {' '.join(tools)}", 0, "")
    else:
        with tempfile.TemporaryDirectory() as folder:
            start = time.time()
            code, output = routed_case(folder)
            checked.append("routed case: synthesis and place and route")
            print(f"{'routed case: synthesis and place and route':<62} exit {code} "
                  f"({'ok' if code == 0 else 'WRONG'}, {time.time() - start:.1f} s)")
            if code:
                print(output[-2000:])
                faults.append("routed case")
            else:
                allowed = os.path.join(CASE, "cdc_through_logic.allowed")
                files = ["--routed", os.path.join(folder, "routed.json"), "--sdf", os.path.join(folder, "routed.sdf"),
                         os.path.join(folder, "report.json")]
                start = time.time()
                code, output = run(CDC, "--allowed", allowed, "--clocks", CLOCKS, *files)
                seconds = time.time() - start
                counts = {int(match.group(1)): int(match.group(2)) for match in
                          re.finditer(r"^ +(\d+) +\S+ +\S+ +[\d.]+ +(\d+) ", output, re.MULTILINE)}
                expected = expected_counts()
                judge(f"routed case: {sum(expected.values())} endpoints in their rows ({seconds:.2f} s)",
                      code if counts == expected else 2, output, 0, "cdc_report: PASS")
                if counts != expected:
                    print(f"    rows found {counts}, expected {expected}")
                text = open(allowed).read()
                short = re.sub(r"(local_tick\S*\s+\S+\s+\S+\s+)16", r"\g<1>17", text)
                tight = re.sub(r"(local_tick\S*\s+)4(\s+tx_clk)", r"\g<1>0.1\2", text)
                for label, content, wanted in (("routed case: local_tick row with minimum 17 fails", short, "SHORT"),
                                               ("routed case: local_tick bound of 0.1 tx fails", tight, "OVER")):
                    code, output = run(CDC, "--allowed", write(folder, "bad.allowed", content), "--clocks", CLOCKS,
                                       *files)
                    judge(label, code, output, 1, wanted)

    print(f"test_cdc_report: {len(checked) - len(faults)} passed, {len(faults)} failed")
    return 1 if faults else 0


def expected_counts():
    """Capture registers per row of the routed case, from its expected list."""
    counts = {}
    for line in open(os.path.join(CASE, "cdc_through_logic.expected")):
        fields = line.split("#", 1)[0].split()
        if fields:
            counts[int(fields[0])] = int(fields[1])
    return counts


def routed_case(folder):
    """Synthesize, place and route the crossing case into folder."""
    source = os.path.join(CASE, "cdc_through_logic.sv")
    steps = [["yosys", "-q", "-p", f"read_verilog -sv {source}; synth_ecp5 -top cdc_through_logic "
                                   f"-json {os.path.join(folder, 'synth.json')}"],
             ["nextpnr-ecp5", "--85k", "--package", "CABGA554", "--speed", "8", "--seed", "1",
              "--json", os.path.join(folder, "synth.json"), "--lpf", os.path.join(CASE, "cdc_through_logic.lpf"),
              "--lpf-allow-unconstrained", "--report", os.path.join(folder, "report.json"),
              "--detailed-timing-report", "--write", os.path.join(folder, "routed.json"),
              "--sdf", os.path.join(folder, "routed.sdf"), "-l", os.path.join(folder, "pnr.log"), "-q"]]
    for command in steps:
        result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        if result.returncode:
            return result.returncode, result.stdout + result.stderr
    return 0, ""


if __name__ == "__main__":
    sys.exit(main())

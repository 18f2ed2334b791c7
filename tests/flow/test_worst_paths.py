#!/usr/bin/env python3
# =============================================================================
# test_worst_paths.py : worst-path table from small nextpnr reports
# =============================================================================

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORST = os.path.join(ROOT, "scripts", "worst_paths.py")

HEADER = "| Run | Clock | MHz | Target | Levels | Routing / path ns | Start | End |"

CORE = "$glbnet$core_clk"
SRAM = "$glbnet$sram_clk"
RGMII = "$glbnet$rgmii_rxc$TRELLIS_IO_IN"
LINK = "link_rx_clk$TRELLIS_IO_IN"

PORTS = {"clk-to-q": ("CLK", "Q"), "logic": ("A", "F"), "routing": ("F", "A"), "setup": ("DI", "CLK")}


def step(kind, delay, source, sink):
    source_port, sink_port = PORTS[kind]
    entry = {"type": kind, "delay": delay,
             "from": {"cell": source, "port": source_port, "loc": [12, 30]},
             "to": {"cell": sink, "port": sink_port, "loc": [14, 31]}}
    if kind == "routing":
        entry["net"] = f"{source}_{source_port}"
    return entry


def critical(launch, capture, steps):
    return {"from": launch, "to": capture, "path": [step(*item) for item in steps]}


def posedge(clock):
    return f"posedge {clock}"


# -----------------------------------------------------------------------------
# Same-clock paths and the rows they give
# -----------------------------------------------------------------------------

# three logic levels, routing 4.034 ns of 5.854 ns
CORE_STEPS = [
    ("clk-to-q", 0.52, "engine[3].count_q", "engine[3].count_q"),
    ("routing", 1.234, "engine[3].count_q", "engine[3].window_lut"),
    ("logic", 0.4, "engine[3].window_lut", "engine[3].window_lut"),
    ("routing", 0.8, "engine[3].window_lut", "tables.request_lut"),
    ("logic", 0.4, "tables.request_lut", "tables.request_lut"),
    ("routing", 1.1, "tables.request_lut", "tables.grant_lut"),
    ("logic", 0.4, "tables.grant_lut", "tables.grant_lut"),
    ("routing", 0.9, "tables.grant_lut", "tables.weight_q[1]"),
    ("setup", 0.1, "tables.weight_q[1]", "tables.weight_q[1]"),
]

# Starts and ends on a routing step, so that the first step's from cell and
# the last step's to cell differ from the other end of those steps.
SRAM_STEPS = [
    ("routing", 0.612, "playback.address_q", "playback.next_lut"),
    ("logic", 0.241, "playback.next_lut", "playback.next_lut"),
    ("routing", 2.345, "playback.next_lut", "sram_a[4]$tr_io$IOL"),
]

RGMII_STEPS = [
    ("clk-to-q", 0.44, "receive.control_q", "receive.control_q"),
    ("routing", 0.9, "receive.control_q", "receive.frame_lut"),
    ("logic", 0.24, "receive.frame_lut", "receive.frame_lut"),
    ("routing", 0.7, "receive.frame_lut", "receive.state_q"),
    ("setup", 0.05, "receive.state_q", "receive.state_q"),
]

LINK_STEPS = [
    ("clk-to-q", 0.5, "link[0].lane_q", "link[0].lane_q"),
    ("routing", 0.3, "link[0].lane_q", "link[0].crc_lut"),
    ("logic", 0.24, "link[0].crc_lut", "link[0].crc_lut"),
    ("routing", 0.45, "link[0].crc_lut", "link[0].crc_next_lut"),
    ("logic", 0.24, "link[0].crc_next_lut", "link[0].crc_next_lut"),
    ("routing", 0.61, "link[0].crc_next_lut", "link[0].crc_q[7]"),
    ("setup", 0.06, "link[0].crc_q[7]", "link[0].crc_q[7]"),
]

# five logic levels, routing 6.3 ns of 11.85 ns
AXIAL_CORE_STEPS = [
    ("clk-to-q", 0.5, "reducer[7].hold_q", "reducer[7].hold_q"),
    *[item for level in range(5) for item in (
        ("routing", 1.26, f"reducer[7].stage{level}", f"reducer[7].stage{level + 1}"),
        ("logic", 1.0, f"reducer[7].stage{level + 1}", f"reducer[7].stage{level + 1}"))],
    ("setup", 0.05, "momentum.sum_q[2]", "momentum.sum_q[2]"),
]

AXIAL_RGMII_STEPS = [
    ("clk-to-q", 0.44, "receive.data_q[3]", "receive.data_q[3]"),
    ("routing", 2.1, "receive.data_q[3]", "receive.crc_lut"),
    ("logic", 0.24, "receive.crc_lut", "receive.crc_lut"),
    ("routing", 1.3, "receive.crc_lut", "receive.crc_q[30]"),
    ("setup", 0.05, "receive.crc_q[30]", "receive.crc_q[30]"),
]

STEREO_ROWS = [
    ["stereo", "core_clk", "93.46", "90.00", "3", "4.03/5.85", "engine[3].count_q", "tables.weight_q[1]"],
    ["stereo", "rgmii_rxc", "141.24", "125.00", "1", "1.60/2.33", "receive.control_q", "receive.state_q"],
    ["stereo", "sram_clk", "132.00", "128.00", "1", "2.96/3.20", "playback.address_q", "sram_a[4]$tr_io$IOL"],
    ["stereo", "link_rx_clk", "163.93", "120.00", "2", "1.36/2.40", "link[0].lane_q", "link[0].crc_q[7]"],
]

AXIAL_ROWS = [
    ["axial", "core_clk", "84.00", "90.00", "5", "6.30/11.85", "reducer[7].hold_q", "momentum.sum_q[2]"],
    ["axial", "rgmii_rxc", "118.00", "125.00", "1", "3.40/4.13", "receive.data_q[3]", "receive.crc_q[30]"],
]


def stereo():
    # Listed out of name order, and the smallest achieved/target ratio
    # (sram_clk) is neither the slowest clock nor the one with least slack.
    fmax = {SRAM: {"achieved": 132.0, "constraint": 128.0},
            LINK: {"achieved": 163.9345, "constraint": 120.0},
            CORE: {"achieved": 93.4567, "constraint": 90.0},
            RGMII: {"achieved": 141.237, "constraint": 125.0}}
    paths = [critical(posedge(SRAM), posedge(SRAM), SRAM_STEPS),
             critical(posedge(CORE), posedge(CORE), CORE_STEPS),
             critical(f"negedge {LINK}", f"negedge {LINK}", LINK_STEPS),
             critical(posedge(RGMII), posedge(RGMII), RGMII_STEPS)]
    return {"fmax": fmax, "critical_paths": paths}


def axial():
    # core_clk has the smaller ratio, rgmii_rxc the larger negative slack
    fmax = {RGMII: {"achieved": 118.0, "constraint": 125.0},
            CORE: {"achieved": 84.0, "constraint": 90.0}}
    paths = [critical(posedge(RGMII), posedge(RGMII), AXIAL_RGMII_STEPS),
             critical(posedge(CORE), posedge(CORE), AXIAL_CORE_STEPS)]
    return {"fmax": fmax, "critical_paths": paths}


# longer than every same-clock path, to show up wherever it is used
DETOUR_STEPS = [
    ("clk-to-q", 0.5, "detour.launch_q", "detour.launch_q"),
    *[item for level in range(8) for item in (
        ("routing", 2.0, f"detour.stage{level}", f"detour.stage{level + 1}"),
        ("logic", 0.5, f"detour.stage{level + 1}", f"detour.stage{level + 1}"))],
    ("setup", 0.1, "detour.capture_q", "detour.capture_q"),
]


# shorter than the same-clock path of every clock
SHORT_STEPS = [
    ("clk-to-q", 0.3, "short.launch_q", "short.launch_q"),
    ("routing", 0.2, "short.launch_q", "short.capture_q"),
    ("setup", 0.05, "short.capture_q", "short.capture_q"),
]


def with_paths(report, extra):
    """Puts the extra paths ahead of the same-clock ones."""
    return {**report, "critical_paths": extra + report["critical_paths"]}


# -----------------------------------------------------------------------------
# Running the script
# -----------------------------------------------------------------------------

def write(folder, name, content):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(content if isinstance(content, str) else json.dumps(content))
    return path


def run(*arguments):
    result = subprocess.run([sys.executable, WORST, *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout, result.stderr


def rows(output):
    table = []
    for line in output.splitlines():
        line = line.strip()
        if not line.startswith("|") or line == HEADER or set(line) <= set("|-: "):
            continue
        cells = [cell.strip() for cell in line.strip("|").split("|")]
        if len(cells) == 8:
            cells[5] = "".join(cells[5].split())
        table.append(cells)
    return table


def main():
    faults = []
    checked = []

    def expect(label, code, stdout, stderr, wanted_code, shown):
        checked.append(label)
        state = "ok" if code == wanted_code and shown else "WRONG"
        print(f"{label:<58} exit {code} ({state})")
        for line in (stdout + stderr).splitlines():
            if state != "ok" or line.startswith("worst_paths:"):
                print(f"    {line}")
        if state != "ok":
            faults.append(label)

    def table(label, arguments, wanted):
        code, stdout, stderr = run(*arguments)
        shown = HEADER in stdout.splitlines() and rows(stdout) == wanted
        expect(label, code, stdout, stderr, 0, shown)

    # A refused run prints one line of error and no part of the table.
    def refused(label, arguments):
        code, stdout, stderr = run(*arguments)
        shown = stdout == "" and len(stderr.splitlines()) == 1 and stderr.startswith("worst_paths:")
        expect(label, code, stdout, stderr, 2, shown)

    def refused_report(label, report):
        name = f"{len(checked)}.json"
        refused(label, ["--run", f"stereo:{stereo_report}", "--run", f"bad:{write(folder, name, report)}"])

    with tempfile.TemporaryDirectory() as folder:
        stereo_report = write(folder, "stereo.json", stereo())
        axial_report = write(folder, "axial.json", axial())
        both = ["--run", f"stereo:{stereo_report}", "--run", f"axial:{axial_report}"]

        # normal table and limiting clock
        table("worst: every clock of two runs", both, STEREO_ROWS + AXIAL_ROWS)
        table("worst: limiting clock of two runs", both + ["--limiting"], [STEREO_ROWS[2], AXIAL_ROWS[0]])

        # paths that must be left out
        crossing = with_paths(stereo(), [
            critical(posedge(CORE), posedge(SRAM), DETOUR_STEPS),
            critical(posedge(RGMII), posedge(CORE), DETOUR_STEPS),
            critical(f"negedge {LINK}", posedge(RGMII), DETOUR_STEPS)])
        table("worst: cross-clock paths skipped",
              ["--run", f"stereo:{write(folder, 'crossing.json', crossing)}"], STEREO_ROWS)
        asynchronous = with_paths(stereo(), [
            critical("<async>", posedge(CORE), DETOUR_STEPS),
            critical(posedge(SRAM), "<async>", DETOUR_STEPS),
            critical("<async>", "<async>", DETOUR_STEPS),
            critical("<async>", f"negedge {LINK}", DETOUR_STEPS)])
        table("worst: async paths skipped",
              ["--run", f"stereo:{write(folder, 'async.json', asynchronous)}"], STEREO_ROWS)

        # reports that cannot be read
        absent = os.path.join(folder, "absent.json")
        refused("worst: report missing", ["--run", f"stereo:{stereo_report}", "--run", f"axial:{absent}"])
        cut = write(folder, "cut.json", json.dumps(stereo())[:200])
        refused("worst: report cut short", ["--run", f"stereo:{cut}"])
        refused("worst: report section fmax missing",
                ["--run", f"stereo:{write(folder, 'no_fmax.json', {'critical_paths': stereo()['critical_paths']})}"])
        refused("worst: report section critical_paths missing",
                ["--run", f"stereo:{write(folder, 'no_paths.json', {'fmax': stereo()['fmax']})}"])

        # clocks and paths that cannot be tabled
        lost = stereo()
        lost["critical_paths"] = [path for path in lost["critical_paths"] if path["from"] != posedge(SRAM)]
        lost["critical_paths"] += [critical(posedge(SRAM), "<async>", DETOUR_STEPS),
                                   critical("<async>", posedge(SRAM), DETOUR_STEPS),
                                   critical(posedge(CORE), posedge(SRAM), DETOUR_STEPS)]
        refused("worst: clock without a same-clock path",
                ["--run", f"stereo:{write(folder, 'lost.json', lost)}"])
        empty = stereo()
        empty["critical_paths"][1]["path"] = []
        refused("worst: empty path", ["--run", f"stereo:{write(folder, 'empty.json', empty)}"])
        edge = stereo()
        edge["critical_paths"][1]["from"] = f"risedge {CORE}"
        refused("worst: unknown clock edge", ["--run", f"stereo:{write(folder, 'edge.json', edge)}"])
        bare = stereo()
        bare["critical_paths"][1]["to"] = CORE
        refused("worst: clock without an edge", ["--run", f"stereo:{write(folder, 'bare.json', bare)}"])

        # several same-clock paths of one clock, the longest tabled
        shorter_last = stereo()
        shorter_last["critical_paths"] += [critical(posedge(CORE), posedge(CORE), SHORT_STEPS),
                                           critical(f"negedge {LINK}", f"negedge {LINK}", SHORT_STEPS)]
        table("worst: longest path kept, shorter ones read after it",
              ["--run", f"stereo:{write(folder, 'shorter_last.json', shorter_last)}"], STEREO_ROWS)
        shorter_first = with_paths(stereo(), [critical(posedge(SRAM), posedge(SRAM), SHORT_STEPS),
                                              critical(posedge(RGMII), posedge(RGMII), SHORT_STEPS)])
        table("worst: longest path kept, shorter ones read before it",
              ["--run", f"stereo:{write(folder, 'shorter_first.json', shorter_first)}"], STEREO_ROWS)

        # empty sections
        refused_report("worst: fmax section empty", {**stereo(), "fmax": {}})
        refused_report("worst: critical_paths section empty", {**stereo(), "critical_paths": []})
        refused_report("worst: fmax and critical_paths sections empty", {"fmax": {}, "critical_paths": []})

        # keys missing at every level, each after a good run
        for key in ("achieved", "constraint"):
            report = stereo()
            del report["fmax"][CORE][key]
            refused_report(f"worst: fmax entry without '{key}'", report)
        for key in ("from", "to", "path"):
            report = stereo()
            del report["critical_paths"][1][key]
            refused_report(f"worst: critical path without '{key}'", report)
        for key in ("type", "delay", "from", "to"):
            report = stereo()
            del report["critical_paths"][1]["path"][0 if key == "from" else -1][key]
            refused_report(f"worst: path step without '{key}'", report)
        report = stereo()
        del report["critical_paths"][1]["path"][0]["from"]["cell"]
        refused_report("worst: path step without a start cell", report)
        report = stereo()
        report["critical_paths"].append(critical(posedge(CORE), "<async>", DETOUR_STEPS))
        del report["critical_paths"][-1]["path"][3]["delay"]
        refused_report("worst: skipped async path without 'delay'", report)

        # sections and figures of the wrong kind
        refused_report("worst: report not an object", [stereo()])
        refused_report("worst: fmax section a list", {**stereo(), "fmax": [stereo()["fmax"]]})
        report = stereo()
        report["fmax"][CORE]["achieved"] = "93.46"
        refused_report("worst: figure not a number", report)
        report = stereo()
        report["fmax"][CORE]["constraint"] = 0
        refused_report("worst: zero target frequency", report)

        # command line
        refused("worst: run without a report", ["--run", "stereo"])

    print(f"worst paths: {len(checked) - len(faults)} of {len(checked)} as expected")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# =============================================================================
# test_cdc_report.py : crossing check against small nextpnr reports
# =============================================================================

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CDC = os.path.join(ROOT, "scripts", "cdc_report.py")
CLASSES = os.path.join(ROOT, "scripts", "cdc_classes.py")

RX = "$glbnet$rx_clk[{}]"
CORE = "$glbnet$core_clk"


def endpoint(cell, port, clock, delay):
    return {"cell": cell, "port": port, "event": f"posedge {clock}", "delay": [delay - 0.3, delay]}


def net(name, clock, endpoints):
    return {"net": name, "driver": "receiver.count_q", "port": "Q", "event": f"posedge {clock}",
            "endpoints": endpoints}


def first_stage(link, bit):
    suffix = "" if bit == 0 else f"_{bit}"
    return f"core.hit_path.g_link[{link}].buffer.count_first.stage_TRELLIS_FF_Q{suffix}"


def report(links=4, delay=1.6, rename=None, late=None):
    """Write counts of every link into their first stages, with one status count."""
    nets = []
    for link in range(links):
        for bit in range(8):
            cell = first_stage(link, bit)
            if rename is not None and (link, bit) == rename:
                cell = cell.replace("count_first", "count_stage")
            arrival = 2.4 if late is not None and (link, bit) == late else delay
            nets.append(net(f"link_count_gray[{8 * link + bit}]", RX.format(link),
                            [endpoint(cell, "M", CORE, arrival)]))
    nets.append(net("core.hit_path.g_link[0].crc_error_gray[3]", RX.format(0),
                    [endpoint("core.hit_path.g_link[0].buffer.core_sync.stage_TRELLIS_FF_Q_9", "M", CORE, 5.2)]))
    # same-clock net, never a crossing
    nets.append(net("core.hit_path.g_link[0].buffer.count_first.sync_out[0]", CORE,
                    [endpoint("core.hit_path.g_link[0].buffer.count_second.stage_TRELLIS_FF_Q", "M", CORE, 0.9)]))
    return {"detailed_net_timings": nets}


ALLOWED = r"""# launch         capture    net                                                          max_ns  min_endpoints
rx_clk\[\d\]     core_clk   core\.hit_path\.g_link\[\d\]\.buffer\.count_first\..*         2.0     32
rx_clk\[\d\]     core_clk   (core\.hit_path\.g_link\[\d\]\.)?(crc_error|lock_loss)_gray\[\d+\]  8.3
"""

# the status count line may stay unused without failing
FALLBACK = ALLOWED + "rx_clk\\[\\d\\]     core_clk   link_count_gray\\[\\d+\\]   8.3\n"


def write(folder, name, content):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(content if isinstance(content, str) else json.dumps(content))
    return path


def run(allowed, report_path):
    result = subprocess.run([sys.executable, CDC, "--allowed", allowed, report_path], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    faults = []
    checked = []

    def judge(label, code, output, wanted_code, wanted_text):
        ok = code == wanted_code and wanted_text in output
        checked.append(label)
        print(f"{label:<58} exit {code} ({'ok' if ok else 'WRONG'})")
        if not ok:
            for line in output.splitlines()[-8:]:
                print(f"    {line}")
            faults.append(label)

    def case(label, allowed, content, wanted_code, wanted_text):
        with tempfile.TemporaryDirectory() as folder:
            allowed_path = write(folder, "allowed.txt", allowed)
            report_path = write(folder, "report.json", content)
            code, output = run(allowed_path, report_path)
        judge(label, code, output, wanted_code, wanted_text)

    case("all first stages within 2 ns", ALLOWED, report(), 0,
         "cdc_report: 33 crossing endpoints, 0 failing, 0 rows short")
    case("one first stage at 2.4 ns fails", ALLOWED, report(late=(2, 5)), 1, "OVER 2.00")
    case("three links only: row short of 32 endpoints", ALLOWED, report(links=3), 1,
         "matched 24 crossing endpoints, at least 32 required  SHORT")
    case("renamed stage falls to a looser line, row short", FALLBACK, report(rename=(1, 4)), 1,
         "matched 31 crossing endpoints, at least 32 required  SHORT")
    case("renamed stage with no other line is not listed", ALLOWED, report(rename=(1, 4)), 1, "NOT LISTED")
    case("minimum count of zero rejected", ALLOWED.replace("2.0     32", "2.0     0"), report(), 1,
         "min_endpoints 0 below 1")
    case("minimum count not a number rejected", ALLOWED.replace("2.0     32", "2.0     all"), report(), 1,
         "cdc_report: FAIL")
    case("six fields rejected", ALLOWED.replace("2.0     32", "2.0     32  extra"), report(), 1,
         "expected launch, capture, net, max_ns and optional min_endpoints")
    case("report without net timings fails", ALLOWED, {"fmax": {}}, 1, "no detailed_net_timings")

    # the class summary over two runs
    def classes(label, runs, wanted_code, wanted_text):
        with tempfile.TemporaryDirectory() as folder:
            allowed_path = write(folder, "allowed.txt", ALLOWED)
            options = []
            for index, content in enumerate(runs):
                options += ["--run", f"run{index}:{write(folder, f'report{index}.json', content)}"]
            result = subprocess.run([sys.executable, CLASSES, "--allowed", allowed_path, *options],
                                    capture_output=True, text=True)
        judge(label, result.returncode, result.stdout + result.stderr, wanted_code, wanted_text)

    classes("classes: worst first stage over two runs", [report(), report(delay=1.7)], 0,
            "| 32 / 1.600 | 32 / 1.700 | 1.700 | 0.300 |")
    classes("classes: a late stage in one run fails", [report(), report(late=(0, 1))], 1,
            "1 rows over their bound")
    classes("classes: unlisted crossing fails", [report(rename=(1, 4))], 1, "matches no row")
    classes("classes: report without net timings fails", [{"fmax": {}}], 1, "no detailed_net_timings")

    print(f"test_cdc_report: {len(checked) - len(faults)} passed, {len(faults)} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

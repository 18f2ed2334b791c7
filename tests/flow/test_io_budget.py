#!/usr/bin/env python3
# =============================================================================
# test_io_budget.py : routed interface figures on small netlists
# =============================================================================

import json
import os
import subprocess
import sys
import tempfile

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BUDGET = os.path.join(ROOT, "scripts", "io_budget.py")

RX_CLOCK = "posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN"
SYSTEM_CLOCK = "posedge $glbnet$osc_125$TRELLIS_IO_IN"
TX_CLOCK = "posedge $glbnet$tx_clk"


def cell(kind, pins, parameters=None):
    """pins maps each pin to its direction and bits."""
    return {"type": kind, "parameters": parameters or {}, "attributes": {},
            "port_directions": {pin: direction for pin, (direction, _) in pins.items()},
            "connections": {pin: bits for pin, (_, bits) in pins.items()}}


def pad(port_bit, **pins):
    directions = {"O": "output", "I": "input", "T": "input", "IOLDO": "input"}
    return cell("TRELLIS_IO", {"B": ("inout", [port_bit]),
                               **{pin: (directions[pin], [bit]) for pin, bit in pins.items()}})


def lut(inputs, output):
    return cell("TRELLIS_COMB", {"A": ("input", inputs), "F": ("output", [output])})


def flop(data, output, clock):
    return cell("TRELLIS_FF", {"DI": ("input", [data]), "CLK": ("input", [clock]),
                               "Q": ("output", [output])})


def buffer(source, output):
    return cell("DCCA", {"CLKI": ("input", [source]), "CLKO": ("output", [output])})


def timed(driver, pin, launch, sink, sink_pin, capture, delay):
    return {"driver": driver, "port": pin, "event": launch, "net": f"{driver}_{pin}", "sources": [],
            "endpoints": [{"cell": sink, "port": sink_pin, "event": capture, "delay": delay}]}


# -----------------------------------------------------------------------------
# Design with one port of every interface
# -----------------------------------------------------------------------------

def design():
    ports = {
        "link_clk":     ("input", [10, 11]),
        "ref_in":       ("input", [12]),
        "linker_clk":   ("output", [13]),
        "sram_cke_n":   ("output", [14]),
        "rgmii_rxc":    ("input", [15]),
        "rgmii_rx_ctl": ("input", [16]),
        "mdc":          ("output", [17]),
    }
    cells = {
        # link clocks
        "link_clk[0]$tr_io": pad(10, O=20),
        "link_clk[1]$tr_io": pad(11, O=21),
        "link_clock_0": buffer(20, 22),
        "link_clock_1": buffer(21, 23),

        # reference input through a LUT
        "ref_in$tr_io": pad(12, O=30),
        "reference.sample_q_DI_pass": lut([30], 31),
        "reference.sample_q": flop(31, 32, 80),

        # forwarded clock with constant data
        "linker_clk$tr_io": pad(13, IOLDO=40),
        "linker_clk$tr_io$IOL": cell("IOLOGIC", {"IOLDO": ("output", [40]), "CLK": ("input", [80])},
                                     {"MODE": "ODDRXN"}),

        # output tied to a constant level
        "sram_cke_n$tr_io": pad(14, I=50),
        "sram_cke_n_tie": cell("TRELLIS_COMB", {"F": ("output", [50])}),

        # RGMII receive through the DDR input register and a LUT
        "rgmii_rxc$tr_io": pad(15, O=60),
        "rgmii_rxc_buffer": buffer(60, 61),
        "rgmii_rx_ctl$tr_io": pad(16, O=62),
        "rgmii_rx_ctl$tr_io$IOL": cell("IOLOGIC", {"PADDI": ("input", [62]), "CLK": ("input", [61]),
                                                   "RXDATA0": ("output", [63])},
                                       {"MODE": "IDDRX1_ODDRX1"}),
        "receive.control_q_DI_pass": lut([63], 64),
        "receive.control_q": flop(64, 65, 61),

        # management clock output
        "management.clock_q": flop(72, 70, 81),
        "mdc$tr_io": pad(17, I=70),
    }
    netlist = {"modules": {"top": {
        "attributes": {"top": "00000000000000000000000000000001"},
        "ports": {name: {"direction": direction, "bits": bits} for name, (direction, bits) in ports.items()},
        "cells": cells, "netnames": {}}}}
    report = {"detailed_net_timings": [
        timed("reference.sample_q_DI_pass", "F", "<async>", "reference.sample_q", "DI", TX_CLOCK, [1.685, 1.712]),
        timed("receive.control_q_DI_pass", "F", RX_CLOCK, "receive.control_q", "DI", RX_CLOCK, [1.354, 1.381]),
        timed("management.clock_q", "Q", SYSTEM_CLOCK, "mdc$tr_io", "I", "<async>", [1.067, 1.135]),
    ]}
    return netlist, report


def write(folder, name, content):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(content if isinstance(content, str) else json.dumps(content))
    return path


def run(routed, report):
    result = subprocess.run([sys.executable, BUDGET, routed, report], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    faults = []

    def expect(label, code, output, wanted, shown):
        state = "ok" if (code == 0) == wanted and shown else "WRONG"
        print(f"{label:<58} {'pass' if code == 0 else 'fail'} ({state})")
        for line in output.splitlines():
            if state != "ok" or "FAIL" in line:
                print(f"    {line}")
        if state != "ok":
            faults.append(label)

    with tempfile.TemporaryDirectory() as folder:
        netlist, report = design()
        routed = write(folder, "routed.json", netlist)

        # good netlist, with the rows that must appear
        code, output = run(routed, write(folder, "report.json", report))
        rows = [line.split() for line in output.splitlines()]
        through = any(row[:3] == ["rgmii", "in", "rgmii_rx_ctl"] and "through logic" in " ".join(row)
                      for row in rows)
        driven = any(row[:5] == ["mdio_qspi", "out", "mdc", "pad", "I"] for row in rows)
        named = all(any(line.endswith(clocks) for line in output.splitlines())
                    for clocks in ("<async> -> posedge tx_clk", "posedge rgmii_rxc -> posedge rgmii_rxc",
                                   "posedge osc_125 -> <async>"))
        expect("budget: one port of every interface", code, output, True, through and driven and named)

        # receive path lost from the report
        lost = {"detailed_net_timings": [net for net in report["detailed_net_timings"]
                                         if net["driver"] != "receive.control_q_DI_pass"]}
        code, output = run(routed, write(folder, "lost.json", lost))
        named = "io_budget: FAIL, no routed input path and no I/O logic for: rgmii_rx_ctl" in output
        expect("budget: receive path missing from the report", code, output, False, named)

        # inputs that cannot be read
        absent = os.path.join(folder, "absent.json")
        code, output = run(absent, write(folder, "report.json", report))
        expect("budget: routed netlist missing", code, output, False, f"io_budget: FAIL, {absent}" in output)
        cut = write(folder, "cut.json", json.dumps(report)[:200])
        code, output = run(routed, cut)
        expect("budget: report cut short", code, output, False, f"io_budget: FAIL, {cut}" in output)

    print(f"io budget: {4 - len(faults)} of 4 as expected")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

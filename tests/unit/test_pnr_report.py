import copy
import importlib.util
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "pnr_report.py"

CORE = "$glbnet$core_clk"
TX = "$glbnet$tx_clk"
RX = "$glbnet$access_rxc[0]$TRELLIS_IO_IN"
QSPI = "$glbnet$qspi_sck$TRELLIS_IO_IN"
OSC = "$glbnet$osc_clk$TRELLIS_IO_IN"


def segment(kind, delay, cell, port):
    return {"type": kind, "delay": delay, "from": {"cell": cell, "port": port}, "to": {"cell": cell, "port": port}}


def path(launch, capture, delay):
    return {
        "from": launch,
        "to": capture,
        "path": [segment("clk-to-q", 0.4, "a", "Q"), segment("routing", delay - 0.4, "b", "M")],
    }


UTILIZATION = {kind: {"used": 1, "available": 2} for kind in
               ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "DCCA", "EHXPLLL", "IOLOGIC", "SIOLOGIC")}


# the delay of an endpoint is its arrival, least and largest, clock-to-output included
def net(name, port, launch, sinks):
    return {"driver": "a", "port": port, "event": launch, "net": name,
            "endpoints": [{"cell": cell, "port": sink_port, "event": capture, "delay": [arrival, arrival + 0.07]}
                          for cell, sink_port, capture, arrival in sinks]}


NETS = [
    net("core_q", "Q", f"posedge {CORE}", [("core_ff", "M", f"posedge {CORE}", 0.639),
                                          ("core_ff3", "CE", f"posedge {CORE}", 0.8)]),
    net("core_f", "F", f"posedge {CORE}", [("core_ff2", "DI", f"posedge {CORE}", 0.773)]),
    net("address", "Q", f"posedge {CORE}", [("fifo.memory", "ADB11", f"posedge {CORE}", 0.413)]),
    net("write_address", "WADO0", f"posedge {CORE}", [("ram$DPRAM_COMB0", "WAD0", f"posedge {CORE}", 0.761)]),
    net("write_data", "WDO1", f"posedge {CORE}", [("ram$DPRAM_COMB1", "WD", f"posedge {CORE}", 0.9)]),
    net("sram_data", "Q", f"posedge {CORE}", [("sram_dq$IOL", "TXDATA0", f"posedge {CORE}", 1.1)]),
    net("rx_q", "Q", f"posedge {RX}", [("rx_ff", "M", f"posedge {RX}", 0.639), ("sync", "M", f"posedge {CORE}", 0.6)]),
    net("rx_data", "RXDATA0", f"posedge {RX}", [("rx_ff2", "M", f"posedge {RX}", 0.7)]),
    net("rx_pad", "INDD", f"posedge {RX}", [("rxd$IOL", "DI", f"posedge {RX}", 0.6)]),
    net("delay_move", "Q", f"posedge {CORE}", [("rxd$IOL", "MOVE", f"posedge {RX}", 2.0)]),
    net("tx_q", "Q", f"posedge {TX}", [("tx_ff", "CE", f"posedge {TX}", 0.5)]),
    net("txd", "Q", f"posedge {TX}", [("txd$IOL", "TXDATA1", f"posedge {TX}", 0.9)]),
    net("qspi_q", "Q", f"posedge {QSPI}", [("qspi_ff", "DI", f"negedge {QSPI}", 0.4),
                                           ("qspi_ff2", "M", f"posedge {QSPI}", 0.7)]),
    net("irq", "Q", f"posedge {CORE}", [("irq$tr_io", "I", "<async>", 1.5)]),
    # a reset reached from two clocks: nextpnr names the first launch for both arrivals
    net("reset", "F", f"posedge {OSC}", [("reset_ff", "LSR", f"posedge {CORE}", 1.2),
                                         ("reset_ff", "LSR", f"posedge {CORE}", 0.9)]),
]

CELLS = {
    "core_ff": "TRELLIS_FF", "core_ff2": "TRELLIS_FF", "core_ff3": "TRELLIS_FF", "fifo.memory": "DP16KD",
    "ram$DPRAM_COMB0": "TRELLIS_COMB", "ram$DPRAM_COMB1": "TRELLIS_COMB", "rx_ff": "TRELLIS_FF",
    "sync": "TRELLIS_FF", "rx_ff2": "TRELLIS_FF", "tx_ff": "TRELLIS_FF", "qspi_ff": "TRELLIS_FF",
    "qspi_ff2": "TRELLIS_FF", "irq$tr_io": "TRELLIS_IO", "reset_ff": "TRELLIS_FF",
}
NETLIST = {"creator": "nextpnr", "modules": {"top": {"cells": {
    **{name: {"type": kind, "parameters": {}} for name, kind in CELLS.items()},
    "sram_dq$IOL": {"type": "SIOLOGIC", "parameters": {"MODE": "IREG_OREG"}},
    "rxd$IOL": {"type": "IOLOGIC", "parameters": {"MODE": "IDDRX1_ODDRX1"}},
    "txd$IOL": {"type": "IOLOGIC", "parameters": {"MODE": "IDDRX1_ODDRX1"}},
}}}}

GOOD_REPORT = {
    "detailed_net_timings": NETS,
    "utilization": UTILIZATION,
    "fmax": {
        CORE: {"achieved": 97.9, "constraint": 90.0},
        TX: {"achieved": 156.6, "constraint": 125.0},
        RX: {"achieved": 164.4, "constraint": 125.0},
        QSPI: {"achieved": 100.4, "constraint": 50.0},
    },
    "critical_paths": [
        path(f"posedge {CORE}", f"posedge {CORE}", 10.2),
        path(f"posedge {RX}", f"posedge {CORE}", 1.33),
        path(f"posedge {CORE}", f"posedge {TX}", 1.13),
        path(f"posedge {QSPI}", f"posedge {CORE}", 3.31),
        path(f"posedge {QSPI}", f"negedge {QSPI}", 4.98),
        path("<async>", f"negedge {QSPI}", 6.33),
        path(f"posedge {CORE}", "<async>", 6.66),
    ],
}

GOOD_LOG = """Info: Max frequency for clock '$glbnet$core_clk': 97.93 MHz (PASS at 90.00 MHz)
Info: Max frequency for clock '$glbnet$tx_clk': 156.59 MHz (PASS at 125.00 MHz)

Info: Program finished normally.
"""

HOLD_LOG = GOOD_LOG.replace("\nInfo: Program", """
Info: 3 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for clock 'posedge $glbnet$core_clk':
Info: Program""")


def run(tmp_path, report, log, netlist=NETLIST, extra=()):
    (tmp_path / "report.json").write_text(json.dumps(report))
    (tmp_path / "pnr.log").write_text(log)
    (tmp_path / "placed.json").write_text(json.dumps(netlist))
    return subprocess.run([sys.executable, str(SCRIPT), "--report", str(tmp_path / "report.json"),
                           "--log", str(tmp_path / "pnr.log"), "--netlist", str(tmp_path / "placed.json"),
                           *map(str, extra)], capture_output=True, text=True)


def arrival(report, cell, port, value):
    for entry in report["detailed_net_timings"]:
        for sink in entry["endpoints"]:
            if (sink["cell"], sink["port"]) == (cell, port):
                sink["delay"] = [value, value + 0.07]
                return report
    raise KeyError((cell, port))


def test_good_run_passes(tmp_path):
    result = run(tmp_path, GOOD_REPORT, GOOD_LOG)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "pnr check: passed, 0 failures" in result.stdout
    assert "crossings within bound: 4 of 4; interface paths listed: 1" in result.stdout
    assert "hold violations listed by nextpnr: 0" in result.stdout
    assert "nextpnr gives no hold slack for any clock" in result.stdout
    assert (f"| posedge {CORE} | 0.327 | fifo.memory.ADB11 | block RAM inputs | 0.086 | 0.3 | yes | 8 | 1 |"
            in result.stdout)
    assert f"| posedge {RX} | 0.407 | rx_ff.M | flip-flop inputs | 0.232 | 0.3 | yes | 2 | 2 |" in result.stdout
    assert f"| posedge {TX} | 0.384 | tx_ff.CE | flip-flop inputs | 0.116 | 0.3 | yes | 2 | 0 |" in result.stdout
    assert f"| negedge {QSPI} | 10.168 | qspi_ff.DI | flip-flop inputs | 0.232 | 0.3 | yes | 1 | 0 |" in result.stdout


def test_every_endpoint_kind_is_counted(tmp_path):
    result = run(tmp_path, GOOD_REPORT, GOOD_LOG)
    rows = [
        "| distributed RAM write ports | one clock | 2 | 2 | 0.489 | timing database |",
        "| block RAM inputs | one clock | 1 | 1 | 0.327 | timing database |",
        "| I/O registers (IREG, OREG, TSREG) | one clock | 1 | 1 | 1.100 | timing database |",
        "| I/O DDR registers (IDDRX1F, ODDRX1F) | one clock | 1 | 1 | 0.640 | assumed (A24) |",
        "| flip-flop inputs | both edges of one clock | 1 | 1 | 10.168 | timing database, half a period added |",
        "| flip-flop inputs | several launching clocks | 1 | 1 | 0.900 | timing database, "
        "every arrival taken as launched by the capturing clock |",
        "| flip-flop inputs | crossing between clocks | 1 | 0 | | not checked: the clocks have no phase relation, "
        "the clock plan bounds the routed delay instead |",
        "| input delay controls (DELAYF) | crossing between clocks | 1 | 0 | |",
        "| I/O DDR registers (IDDRX1F, ODDRX1F) | launched or captured at a pin | 1 | 0 | | not checked: "
        "the interface timing budgets own the pins |",
        "| pin buffers | launched or captured at a pin | 1 | 0 | |",
    ]
    for row in rows:
        assert row in result.stdout, row
    assert ("hold checked at 14 of 18 endpoints, not checked: crossing between clocks: 2, "
            "launched or captured at a pin: 2") in result.stdout


@pytest.mark.parametrize("cell,port,value,slack", [
    ("rx_ff", "M", 0.5, "0.268"),
    ("ram$DPRAM_COMB0", "WAD0", 0.5, "0.228"),
    ("ram$DPRAM_COMB1", "WD", 0.5, "0.276"),
    ("fifo.memory", "ADB11", 0.3, "0.214"),
    ("sram_dq$IOL", "TXDATA0", 0.25, "0.250"),
    ("txd$IOL", "TXDATA1", 0.5, "0.240"),
    ("reset_ff", "LSR", 0.25, "0.250"),
])
def test_hold_slack_below_skew_fails(tmp_path, cell, port, value, slack):
    report = arrival(copy.deepcopy(GOOD_REPORT), cell, port, value)
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 1, result.stdout + result.stderr
    assert f"below the allowed hold skew of 0.3 ns, worst {slack} ns at {cell}.{port}" in result.stdout


def test_several_arrivals_named_as_from_a_pin_are_checked(tmp_path):
    report = copy.deepcopy(GOOD_REPORT)
    report["detailed_net_timings"][14]["event"] = "<async>"
    report = arrival(report, "reset_ff", "LSR", 0.2)
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 1, result.stdout + result.stderr
    assert "| flip-flop inputs | several launching clocks | 1 | 1 | 0.200 |" in result.stdout
    assert "below the allowed hold skew of 0.3 ns, worst 0.200 ns at reset_ff.LSR" in result.stdout


def test_half_period_is_added_between_edges(tmp_path):
    report = arrival(copy.deepcopy(GOOD_REPORT), "qspi_ff", "DI", 0.0)
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"| negedge {QSPI} | 9.768 | qspi_ff.DI |" in result.stdout


def test_crossing_is_not_checked(tmp_path):
    report = arrival(copy.deepcopy(GOOD_REPORT), "sync", "M", 0.0)
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 0, result.stdout + result.stderr


def test_no_path_within_a_clock_cannot_run(tmp_path):
    report = copy.deepcopy(GOOD_REPORT)
    report["detailed_net_timings"] = [NETS[8]]
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 2
    assert "no path within any clock" in result.stdout


@pytest.mark.parametrize("edit,message", [
    (lambda report: report["detailed_net_timings"][0]["endpoints"][0].update(port="XYZ"),
     "no hold rule for port XYZ of cell type TRELLIS_FF"),
    (lambda report: report["detailed_net_timings"][0]["endpoints"][0].update(cell="stray_ff"),
     "endpoint cell stray_ff is not in the routed netlist"),
    (lambda report: report["detailed_net_timings"][0]["endpoints"][0].update(delay=[0.639]),
     "cannot read the net timing of core_q"),
    (lambda report: report["detailed_net_timings"][1]["endpoints"][0].pop("event"),
     "cannot read the net timing of core_f"),
    (lambda report: report["detailed_net_timings"][0]["endpoints"][0].update(event=f"sideways {CORE}"),
     f"cannot read clock event 'sideways {CORE}'"),
    (lambda report: report["fmax"].pop(QSPI), f"clock {QSPI} has no frequency in the report"),
])
def test_unreadable_net_timing_cannot_run(tmp_path, edit, message):
    report = copy.deepcopy(GOOD_REPORT)
    edit(report)
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 2, result.stdout + result.stderr
    assert message in result.stdout


def test_io_logic_mode_without_rule_cannot_run(tmp_path):
    netlist = copy.deepcopy(NETLIST)
    netlist["modules"]["top"]["cells"]["txd$IOL"]["parameters"]["MODE"] = "IDDRX2_ODDRX2"
    result = run(tmp_path, GOOD_REPORT, GOOD_LOG, netlist)
    assert result.returncode == 2
    assert "no hold rule for port TXDATA1 of cell type IOLOGIC IDDRX2_ODDRX2" in result.stdout


@pytest.mark.parametrize("netlist,message", [
    ({"modules": {}}, "expected a routed netlist with one module"),
    ({"modules": {"top": {"cells": {}}}}, "the netlist has no cells"),
    ({"modules": {"top": {"cells": {"core_ff": {"parameters": {}}}}}}, "cell core_ff has no type"),
])
def test_bad_netlist_cannot_run(tmp_path, netlist, message):
    result = run(tmp_path, GOOD_REPORT, GOOD_LOG, netlist)
    assert result.returncode == 2
    assert message in result.stdout


def test_missing_netlist_cannot_run(tmp_path):
    (tmp_path / "report.json").write_text(json.dumps(GOOD_REPORT))
    (tmp_path / "pnr.log").write_text(GOOD_LOG)
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(tmp_path / "report.json"),
                             "--log", str(tmp_path / "pnr.log"), "--netlist", str(tmp_path / "absent.json")],
                            capture_output=True, text=True)
    assert result.returncode == 2
    assert "cannot run" in result.stdout


def test_missing_cell_timing_cannot_run(tmp_path):
    result = run(tmp_path, GOOD_REPORT, GOOD_LOG, extra=("--cell-timing", tmp_path / "cells.json"))
    assert result.returncode == 2
    assert "cannot run" in result.stdout


def test_cell_timing_without_a_figure_cannot_run(tmp_path):
    spec = importlib.util.spec_from_file_location("pnr_report", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    installed = Path(os.environ.get("TRELLIS_CELL_TIMING", module.DEFAULT_CELL_TIMING))
    database = json.loads(installed.read_text())
    del database["SDPRAME"]
    path = tmp_path / "cells.json"
    path.write_text(json.dumps(database))
    result = run(tmp_path, GOOD_REPORT, GOOD_LOG, extra=("--cell-timing", path))
    assert result.returncode == 2
    assert "the timing database has no hold of SDPRAME WAD0" in result.stdout


def test_hold_violation_fails(tmp_path):
    result = run(tmp_path, GOOD_REPORT, HOLD_LOG)
    assert result.returncode == 1
    assert "FAIL: 3 hold violations" in result.stdout


def test_crossing_over_bound_fails(tmp_path):
    report = copy.deepcopy(GOOD_REPORT)
    report["critical_paths"][1] = path(f"posedge {RX}", f"posedge {CORE}", 8.3)
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 1
    assert "over its bound of 8.0 ns" in result.stdout


def test_crossing_not_in_plan_fails(tmp_path):
    report = copy.deepcopy(GOOD_REPORT)
    report["critical_paths"].append(path(f"posedge {TX}", f"posedge {RX}", 1.0))
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 1
    assert "is not a crossing of the clock plan" in result.stdout


def test_missed_clock_fails(tmp_path):
    report = copy.deepcopy(GOOD_REPORT)
    report["fmax"][CORE]["achieved"] = 87.2
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 1
    assert "clock $glbnet$core_clk at 87.20 MHz" in result.stdout


def test_unknown_clock_cannot_run(tmp_path):
    report = copy.deepcopy(GOOD_REPORT)
    report["fmax"]["$glbnet$stray_clk"] = {"achieved": 200.0, "constraint": 100.0}
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 2
    assert "is not a clock of the card" in result.stdout


@pytest.mark.parametrize("section", ["utilization", "fmax", "critical_paths", "detailed_net_timings"])
def test_missing_section_cannot_run(tmp_path, section):
    report = copy.deepcopy(GOOD_REPORT)
    del report[section]
    result = run(tmp_path, report, GOOD_LOG)
    assert result.returncode == 2
    assert f"section '{section}' missing" in result.stdout


def test_unfinished_log_cannot_run(tmp_path):
    result = run(tmp_path, GOOD_REPORT, GOOD_LOG.replace("Info: Program finished normally.\n", ""))
    assert result.returncode == 2


def test_log_without_fmax_cannot_run(tmp_path):
    result = run(tmp_path, GOOD_REPORT, "Info: Program finished normally.\n")
    assert result.returncode == 2
    assert "no 'Max frequency' line" in result.stdout


def test_missing_report_cannot_run(tmp_path):
    (tmp_path / "pnr.log").write_text(GOOD_LOG)
    (tmp_path / "placed.json").write_text(json.dumps(NETLIST))
    result = subprocess.run([sys.executable, str(SCRIPT), "--report", str(tmp_path / "absent.json"),
                             "--log", str(tmp_path / "pnr.log"), "--netlist", str(tmp_path / "placed.json")],
                            capture_output=True, text=True)
    assert result.returncode == 2

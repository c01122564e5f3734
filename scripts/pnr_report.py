#!/usr/bin/env python3
"""Summary and check of a routed nextpnr-ecp5 run.

Reads the report.json of --report and the log. Fails when a section is
missing, a clock misses its constraint, nextpnr lists a hold violation, a
clock name is not one of the card's, or the worst path of a pair of clock
domains is not a crossing of the clock plan or exceeds its routed-delay bound
(Clock and reset plan, Clock-domain crossings). Paths into or out of the pins
(<async>) that are interface paths are listed, not bounded here: the interface
timing budgets own them.
"""
import argparse
import json
import re
import sys

CLOCKS = [
    (re.compile(r"^\$glbnet\$access_rxc\[[0-3]\]\$TRELLIS_IO_IN$"), "access_rx"),
    (re.compile(r"^\$glbnet\$worker_rxc\[[0-3]\]\$TRELLIS_IO_IN$"), "worker_rx"),
    (re.compile(r"^\$glbnet\$core_clk$"), "core"),
    (re.compile(r"^\$glbnet\$tx_clk$"), "tx"),
    (re.compile(r"^\$glbnet\$tx_clk_90$"), "tx_90"),
    (re.compile(r"^\$glbnet\$sram_clk_pll$"), "sram"),
    (re.compile(r"^\$glbnet\$qspi_sck\$TRELLIS_IO_IN$"), "qspi"),
    (re.compile(r"^\$glbnet\$osc_clk\$TRELLIS_IO_IN$"), "osc"),
    (re.compile(r"^<async>$"), "async"),
]

# smallest routed-delay bound in ns of the crossings between two clock kinds
BOUNDS = {
    ("access_rx", "core"): (8.0, "receive FIFO write pointer, clock-loss monitor, receive discards"),
    ("core", "access_rx"): (8.0, "receive FIFO read pointer, pair reset, flush, configuration"),
    ("worker_rx", "core"): (8.0, "clock-loss monitor, receive events"),
    ("core", "worker_rx"): (8.0, "station address, clock-loss hold"),
    ("worker_rx", "tx"): (8.0, "PAUSE request"),
    ("core", "tx"): (8.0, "transmit FIFO pointers"),
    ("tx", "core"): (8.0, "transmit FIFO pointers, sent count, transmit events"),
    ("qspi", "core"): (11.1, "QSPI request"),
    ("core", "qspi"): (20.0, "QSPI response, bus settings, core reset"),
    ("osc", "access_rx"): (8.0, "domain reset"),
    ("osc", "worker_rx"): (8.0, "domain reset"),
    ("osc", "core"): (11.1, "domain reset"),
    ("osc", "tx"): (8.0, "domain reset"),
    ("osc", "qspi"): (20.0, "domain reset"),
    ("async", "osc"): (40.0, "card reset, PLL lock"),
    ("async", "core"): (11.1, "MDIO input, PLL lock into the status register"),
    ("async", "qspi"): (10.0, "QSPI chip select, recovery included"),
}


class CheckError(Exception):
    pass


def clock_kind(name):
    bare = re.sub(r"^(posedge|negedge) ", "", name)
    for pattern, kind in CLOCKS:
        if pattern.match(bare):
            return kind, bare
    raise CheckError(f"clock '{name}' is not a clock of the card")


def path_delay(path):
    if not path.get("path"):
        raise CheckError(f"critical path {path.get('from')} -> {path.get('to')} has no segments")
    return sum(segment["delay"] for segment in path["path"])


def endpoint(path):
    last = path["path"][-1]["to"]
    return f"{last.get('cell', '?')}.{last.get('port', '?')}"


def check(report, log, out):
    failures = []
    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            raise CheckError(f"section '{section}' missing from the report")
    if not report["fmax"]:
        raise CheckError("the report lists no clock")

    final = re.findall(r"^Info: Max frequency for clock +'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$", log, re.M)
    if not final:
        raise CheckError("no 'Max frequency' line in the log")
    if "Program finished normally." not in log:
        raise CheckError("the log does not end with 'Program finished normally.'")

    out.append("| resource | used | available |")
    out.append("|---|---|---|")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "TRELLIS_IO", "DCCA", "EHXPLLL", "IOLOGIC", "SIOLOGIC"):
        entry = report["utilization"].get(kind)
        if entry is None:
            raise CheckError(f"utilization of {kind} missing from the report")
        out.append(f"| {kind} | {entry['used']} | {entry['available']} |")

    out.append("")
    out.append("| clock | achieved MHz | target MHz | met |")
    out.append("|---|---|---|---|")
    for clock, entry in sorted(report["fmax"].items()):
        clock_kind(clock)
        achieved = entry["achieved"]
        target = entry["constraint"]
        met = achieved > target
        if not met:
            failures.append(f"clock {clock} at {achieved:.2f} MHz against {target:.2f} MHz")
        out.append(f"| {clock} | {achieved:.1f} | {target:.1f} | {'yes' if met else 'no'} |")

    hold = re.findall(r"^Info: (\d+) Hold/min time violations", log, re.M)
    hold_count = max((int(count) for count in hold), default=0)
    if hold_count:
        failures.append(f"{hold_count} hold violations")
    out.append("")
    out.append(f"hold violations listed by nextpnr: {hold_count}")

    out.append("")
    out.append("| from | to | worst ns | bound ns | crossing | endpoint |")
    out.append("|---|---|---|---|---|---|")
    crossings = 0
    interface = 0
    for path in report["critical_paths"]:
        launch, launch_name = clock_kind(path["from"])
        capture, capture_name = clock_kind(path["to"])
        delay = path_delay(path)
        if launch_name == capture_name and launch != "async":
            continue
        if capture == "async":
            interface += 1
            out.append(f"| {path['from']} | {path['to']} | {delay:.2f} | | interface path, see the timing budgets | {endpoint(path)} |")
            continue
        if (launch, capture) not in BOUNDS:
            failures.append(f"{path['from']} -> {path['to']} is not a crossing of the clock plan")
            out.append(f"| {path['from']} | {path['to']} | {delay:.2f} | | not in the clock plan | {endpoint(path)} |")
            continue
        bound, what = BOUNDS[(launch, capture)]
        crossings += 1
        if delay > bound:
            failures.append(f"{path['from']} -> {path['to']} {delay:.2f} ns over its bound of {bound} ns")
        out.append(f"| {path['from']} | {path['to']} | {delay:.2f} | {bound} | {what} | {endpoint(path)} |")

    out.append("")
    out.append(f"crossings within bound: {crossings - sum('over its bound' in f for f in failures)} of {crossings}; interface paths listed: {interface}")
    for failure in failures:
        out.append(f"FAIL: {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="summarize and check a routed nextpnr-ecp5 run")
    parser.add_argument("--report", required=True, help="report.json written by nextpnr --report")
    parser.add_argument("--log", required=True, help="nextpnr log")
    args = parser.parse_args()

    out = []
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
        failures = check(report, log, out)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("\n".join(out))
        print(f"pnr check: cannot run: {error}")
        return 2
    print("\n".join(out))
    print(f"pnr check: {'passed' if not failures else 'FAILED'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

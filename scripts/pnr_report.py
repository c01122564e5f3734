#!/usr/bin/env python3
"""Summary and check of a routed nextpnr-ecp5 run.

Reads the report.json of --report, the log and the routed netlist. Fails when
a section is missing or unreadable, a clock misses its constraint, nextpnr lists
a hold violation, the hold slack of an endpoint within one clock falls below the
skew allowed within one primary clock, an endpoint has no hold rule, a clock
name is not one of the card's, or the worst path of a pair of clock
domains is not a crossing of the clock plan or exceeds its routed-delay bound
(Clock and reset plan, Clock-domain crossings). Paths into or out of the pins
(<async>) that are interface paths are listed, not bounded here: the interface
timing budgets own them.
"""
import argparse
import json
import os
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
    ("access_rx", "core"): (8.0, "receive FIFO write pointer, clock-loss monitor, receive discards, receive delay flag"),
    ("core", "access_rx"): (8.0, "receive FIFO read pointer, pair reset, flush, configuration, receive delay control"),
    ("worker_rx", "core"): (8.0, "clock-loss monitor, receive events, receive delay flag"),
    ("core", "worker_rx"): (8.0, "station address, clock-loss hold, receive delay control"),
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


# Hold within one clock. The delay that nextpnr gives for each endpoint is the
# arrival after the launching clock edge, least and largest, with clock-to-output
# and logic included. nextpnr takes the primary clock nets at zero delay and
# prints hold violations only, so the slack is taken here from the least arrival
# and the largest hold of the capturing port in the Trellis database, and is
# compared with the skew allowed within one primary clock (interface timing
# budgets, A22).
PRIMARY_CLOCK_SKEW = 0.30
DEFAULT_CELL_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"

# INDD carries the pad's data past the input delay, which nextpnr times as if
# the I/O logic clock launched it, so a net from INDD belongs to the pin too.
PAD_SOURCES = {"O", "INDD", "PADDI"}

# The database has no hold figure for the ODDRX1F data inputs and the DELAYF
# controls. The largest hold of any I/O logic input in it (IREG data, 0.258 ns)
# is assumed instead (interface timing budgets, A24).
ASSUMED_HOLD = 0.26

FLOP = "flip-flop inputs"
DISTRIBUTED = "distributed RAM write ports"
BLOCK = "block RAM inputs"
IO_REGISTER = "I/O registers (IREG, OREG, TSREG)"
IO_DDR = "I/O DDR registers (IDDRX1F, ODDRX1F)"
IO_DELAY = "input delay controls (DELAYF)"
PAD = "pin buffers"

# cell type, I/O logic mode, port, kind, and the database cells and pins whose
# largest hold applies, or None for the assumed figure
HOLD_RULES = [
    ("TRELLIS_FF", "", r"DI", FLOP, [("SLOGICB", "DI0"), ("SLOGICB", "DI1")]),
    ("TRELLIS_FF", "", r"M", FLOP, [("SLOGICB", "M0"), ("SLOGICB", "M1")]),
    ("TRELLIS_FF", "", r"CE|LSR", FLOP, [("SLOGICB", "{port}")]),
    ("TRELLIS_COMB", "", r"WD", DISTRIBUTED, [("SDPRAME", "WD0"), ("SDPRAME", "WD1")]),
    ("TRELLIS_COMB", "", r"WAD[0-3]|WRE", DISTRIBUTED, [("SDPRAME", "{port}")]),
    ("DP16KD", "", r"(AD|DI)[AB]\d+|CS[AB]\d|(CE|OCE|WE|RST)[AB]", BLOCK, [("DP16KD", "{port}")]),
    ("S?IOLOGIC", "IREG_OREG", r"TXDATA0", IO_REGISTER, [("IOLOGIC:MODE=OREG", "TXDATA0")]),
    ("S?IOLOGIC", "IREG_OREG", r"TSDATA0", IO_REGISTER, [("IOLOGIC:MODE=TSREG", "TSDATA0")]),
    ("S?IOLOGIC", "IREG_OREG", r"DI", IO_REGISTER, [("IOLOGIC:MODE=IREG", "DI")]),
    ("S?IOLOGIC", "IREG_OREG", r"CE|LSR", IO_REGISTER,
     [("IOLOGIC:MODE=IREG", "{port}"), ("IOLOGIC:MODE=OREG", "{port}"), ("IOLOGIC:MODE=TSREG", "{port}")]),
    ("S?IOLOGIC", "IDDRX1_ODDRX1", r"DI", IO_DDR, [("IOLOGIC:MODE=IDDRX1F", "DI")]),
    ("S?IOLOGIC", "IDDRX1_ODDRX1", r"TXDATA[01]", IO_DDR, None),
    ("S?IOLOGIC", "IDDRX1_ODDRX1", r"LOADN|MOVE|DIRECTION", IO_DELAY, None),
    ("TRELLIS_IO", "", r"I|T", PAD, []),
]

ONE_CLOCK = "one clock"
TWO_EDGES = "both edges of one clock"
SEVERAL = "several launching clocks"
CROSSING = "crossing between clocks"
PIN = "launched or captured at a pin"
NOT_CHECKED = {
    CROSSING: "the clocks have no phase relation, the clock plan bounds the routed delay instead",
    PIN: "the interface timing budgets own the pins",
}


def load_cells(path):
    """Type and I/O logic mode of every cell of the routed netlist."""
    with open(path) as handle:
        netlist = json.load(handle)
    modules = netlist.get("modules") if isinstance(netlist, dict) else None
    if not isinstance(modules, dict) or len(modules) != 1:
        raise CheckError(f"{path}: expected a routed netlist with one module")
    module, = modules.values()
    if not isinstance(module.get("cells"), dict) or not module["cells"]:
        raise CheckError(f"{path}: the netlist has no cells")
    cells = {}
    for name, cell in module["cells"].items():
        if "type" not in cell:
            raise CheckError(f"{path}: cell {name} has no type")
        cells[name] = (cell["type"], cell.get("parameters", {}).get("MODE", ""))
    return cells


def load_hold_figures(path):
    """Largest hold in ns of every timing-database cell and pin."""
    with open(path) as handle:
        database = json.load(handle)
    figures = {}
    for cell, entries in database.items():
        for entry in entries:
            if entry.get("type") != "SetupHold":
                continue
            # a pin can carry its edge, as the clock pins of the X2 modes do
            pin = entry.get("pin")
            if isinstance(pin, list) and len(pin) == 2:
                pin = pin[1]
            try:
                hold = max(entry["hold"]) / 1000
                key = (cell, str(pin))
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: cannot read the hold of {cell}: {entry}")
            if not isinstance(pin, str):
                raise CheckError(f"{path}: cannot read the pin of {cell}: {entry}")
            figures[key] = max(figures.get(key, hold), hold)
    if not figures:
        raise CheckError(f"{path}: no hold figure in the timing database")
    return figures


class HoldRules:
    def __init__(self, figures):
        self.figures = figures
        self.rules = [(re.compile(cell), mode, re.compile(port), kind, source)
                      for cell, mode, port, kind, source in HOLD_RULES]
        self.matches = {}
        self.holds = {}

    def match(self, cell_type, mode, port):
        key = (cell_type, mode, port)
        if key not in self.matches:
            self.matches[key] = self.find(*key)
        return self.matches[key]

    def find(self, cell_type, mode, port):
        for cell_pattern, rule_mode, port_pattern, kind, source in self.rules:
            if cell_pattern.fullmatch(cell_type) and rule_mode in ("", mode) and port_pattern.fullmatch(port):
                return kind, source
        raise CheckError(f"no hold rule for port {port} of cell type {cell_type}{' ' + mode if mode else ''}")

    def hold(self, cell_type, mode, port):
        """Largest hold in ns and whether it is assumed."""
        key = (cell_type, mode, port)
        if key not in self.holds:
            self.holds[key] = self.lookup(*key)
        return self.holds[key]

    def lookup(self, cell_type, mode, port):
        _, source = self.match(cell_type, mode, port)
        if source is None:
            return ASSUMED_HOLD, True
        found = []
        for database_cell, pin in source:
            pin = pin.format(port=port)
            values = [hold for (cell, name), hold in self.figures.items()
                      if name == pin and (cell == database_cell or cell.startswith(database_cell + ":"))]
            if not values:
                raise CheckError(f"the timing database has no hold of {database_cell} {pin}")
            found.append(max(values))
        return max(found), False


def clock_edge(event):
    edge, _, clock = event.partition(" ")
    if edge not in ("posedge", "negedge") or not clock:
        raise CheckError(f"cannot read clock event '{event}'")
    clock_kind(event)
    return edge, clock


def arrivals(nets):
    """Least arrivals at each endpoint and capturing event, with the launching event that nextpnr names."""
    found = {}
    for net in nets:
        try:
            launch, driver, sinks = net["event"], net["port"], net["endpoints"]
            for sink in sinks:
                least, _ = sink["delay"]
                key = (sink["cell"], sink["port"], sink["event"])
                found.setdefault(key, []).append((launch, float(least), driver in PAD_SOURCES))
        except (KeyError, TypeError, ValueError):
            raise CheckError(f"cannot read the net timing of {net.get('net', '?') if isinstance(net, dict) else net}")
    return found


def hold_check(nets, cells, rules, periods):
    """Every endpoint with its kind and clock relation, and the slack of those that are checked."""
    endpoints = []
    for (cell, port, capture), entries in sorted(arrivals(nets).items()):
        if cell not in cells:
            raise CheckError(f"endpoint cell {cell} is not in the routed netlist")
        cell_type, mode = cells[cell]
        kind, _ = rules.match(cell_type, mode, port)
        least = min(arrival for _, arrival, _ in entries)
        endpoint = {"name": f"{cell}.{port}", "kind": kind, "capture": capture, "slack": None}
        endpoints.append(endpoint)

        # nextpnr names one launching event for every arrival on a net, so an
        # endpoint reached from several clocks, a pin among them, is checked
        # with every arrival as if the capturing clock had launched it
        pad = any(from_pad for _, _, from_pad in entries)
        if kind == PAD or capture == "<async>" or pad or (len(entries) == 1 and entries[0][0] == "<async>"):
            endpoint["relation"] = PIN
            continue
        capture_edge, capture_clock = clock_edge(capture)
        if len(entries) > 1:
            relation, offset = SEVERAL, 0.0
        else:
            launch_edge, launch_clock = clock_edge(entries[0][0])
            if launch_clock != capture_clock:
                endpoint["relation"] = CROSSING
                continue
            if launch_edge == capture_edge:
                relation, offset = ONE_CLOCK, 0.0
            elif capture_clock in periods:
                relation, offset = TWO_EDGES, periods[capture_clock] / 2
            else:
                raise CheckError(f"clock {capture_clock} has no frequency in the report")
        hold, assumed = rules.hold(cell_type, mode, port)
        endpoint.update(relation=relation, slack=least + offset - hold, hold=hold, assumed=assumed)
    return endpoints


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


def path_end(path):
    last = path["path"][-1]["to"]
    return f"{last.get('cell', '?')}.{last.get('port', '?')}"


def check(report, log, cells, rules, out):
    failures = []
    for section in ("utilization", "fmax", "critical_paths", "detailed_net_timings"):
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
    out.append("nextpnr gives no hold slack for any clock: it prints hold violations only, "
               "with the primary clock nets at zero delay")

    periods = {name: 1000.0 / entry["constraint"] for name, entry in report["fmax"].items()}
    endpoints = hold_check(report["detailed_net_timings"], cells, rules, periods)
    checked = [endpoint for endpoint in endpoints if endpoint["slack"] is not None]
    if not checked:
        raise CheckError("the routed net delays give no path within any clock")

    out.append("")
    out.append("| clock | worst hold slack ns | endpoint | kind | hold ns | skew allowed ns | met "
               "| endpoints checked | endpoints not checked |")
    out.append("|---|---|---|---|---|---|---|---|---|")
    for capture in sorted({endpoint["capture"] for endpoint in endpoints} - {"<async>"}):
        own = [endpoint for endpoint in endpoints if endpoint["capture"] == capture]
        timed = [endpoint for endpoint in own if endpoint["slack"] is not None]
        if not timed:
            out.append(f"| {capture} | | | | | {PRIMARY_CLOCK_SKEW} | | 0 | {len(own)} |")
            continue
        worst = min(timed, key=lambda endpoint: endpoint["slack"])
        below = [endpoint for endpoint in timed if endpoint["slack"] < PRIMARY_CLOCK_SKEW]
        if below:
            failures.append(f"{len(below)} endpoints of {capture} below the allowed hold skew of {PRIMARY_CLOCK_SKEW} ns, "
                            f"worst {worst['slack']:.3f} ns at {worst['name']}")
        hold = f"{worst['hold']:.3f}{' assumed' if worst['assumed'] else ''}"
        out.append(f"| {capture} | {worst['slack']:.3f} | {worst['name']} | {worst['kind']} | {hold} "
                   f"| {PRIMARY_CLOCK_SKEW} | {'no' if below else 'yes'} | {len(timed)} | {len(own) - len(timed)} |")

    out.append("")
    out.append("| endpoints | clock relation | count | checked | worst hold slack ns | hold figure or reason not checked |")
    out.append("|---|---|---|---|---|---|")
    groups = {}
    for endpoint in endpoints:
        groups.setdefault((endpoint["kind"], endpoint["relation"]), []).append(endpoint)
    for (kind, relation), members in sorted(groups.items()):
        timed = [endpoint for endpoint in members if endpoint["slack"] is not None]
        if not timed:
            out.append(f"| {kind} | {relation} | {len(members)} | 0 | | not checked: {NOT_CHECKED[relation]} |")
            continue
        worst = min(endpoint["slack"] for endpoint in timed)
        figure = "assumed (A24)" if any(endpoint["assumed"] for endpoint in timed) else "timing database"
        if relation == SEVERAL:
            figure += ", every arrival taken as launched by the capturing clock"
        elif relation == TWO_EDGES:
            figure += ", half a period added"
        out.append(f"| {kind} | {relation} | {len(members)} | {len(timed)} | {worst:.3f} | {figure} |")
    skipped = ", ".join(f"{relation}: {sum(endpoint['relation'] == relation for endpoint in endpoints)}"
                        for relation in NOT_CHECKED)
    out.append("")
    out.append(f"hold checked at {len(checked)} of {len(endpoints)} endpoints, not checked: {skipped}")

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
            out.append(f"| {path['from']} | {path['to']} | {delay:.2f} | | interface path, see the timing budgets | {path_end(path)} |")
            continue
        if (launch, capture) not in BOUNDS:
            failures.append(f"{path['from']} -> {path['to']} is not a crossing of the clock plan")
            out.append(f"| {path['from']} | {path['to']} | {delay:.2f} | | not in the clock plan | {path_end(path)} |")
            continue
        bound, what = BOUNDS[(launch, capture)]
        crossings += 1
        if delay > bound:
            failures.append(f"{path['from']} -> {path['to']} {delay:.2f} ns over its bound of {bound} ns")
        out.append(f"| {path['from']} | {path['to']} | {delay:.2f} | {bound} | {what} | {path_end(path)} |")

    out.append("")
    out.append(f"crossings within bound: {crossings - sum('over its bound' in f for f in failures)} of {crossings}; interface paths listed: {interface}")
    for failure in failures:
        out.append(f"FAIL: {failure}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="summarize and check a routed nextpnr-ecp5 run")
    parser.add_argument("--report", required=True, help="report.json written by nextpnr --report")
    parser.add_argument("--log", required=True, help="nextpnr log")
    parser.add_argument("--netlist", required=True, help="routed netlist written by nextpnr --write")
    parser.add_argument("--cell-timing", default=os.environ.get("TRELLIS_CELL_TIMING", DEFAULT_CELL_TIMING),
                        help="Trellis cell timing of speed grade 8 (default $TRELLIS_CELL_TIMING or the installed database)")
    args = parser.parse_args()

    out = []
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        with open(args.log) as handle:
            log = handle.read()
        cells = load_cells(args.netlist)
        rules = HoldRules(load_hold_figures(args.cell_timing))
        failures = check(report, log, cells, rules, out)
    except (OSError, ValueError, KeyError, CheckError) as error:
        print("\n".join(out))
        print(f"pnr check: cannot run: {error}")
        return 2
    print("\n".join(out))
    print(f"pnr check: {'passed' if not failures else 'FAILED'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

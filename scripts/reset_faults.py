#!/usr/bin/env python3
"""Plant one fault per bound reset check in a copy of the RTL and show that each
check, and only that check, reports it.

Every fault makes a port transfer while the logic behind it is in reset. It is
compiled into one copy of the RTL and enabled at run time by
+reset_fault=NAME, so a single build serves every fault. A run without a fault
must report no reset check at all.
"""
import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Port connections in card_core whose net is driven high while core_reset is
# asserted: (instance, port, net).
CORE_PORTS = {
    "access_to_parser": [("mac", "word_valid", "rx_valid"), ("parse", "rx_ready", "rx_ready")],
    "tag_request": [("parse", "tag_request_valid", "tag_request_valid"),
                    ("windows", "tag_request_ready", "tag_request_ready")],
    "tag_grant": [("windows", "grant_valid", "grant_valid")],
    "end_report": [("parse", "end_valid", "end_valid"), ("windows", "end_ready", "end_ready")],
    "end_answer": [("windows", "end_answer_valid", "end_answer_valid")],
    "buffer_write": [("parse", "write_valid", "buffer_write_valid"), ("buffer", "write_ready", "buffer_write_ready")],
    "buffer_alloc": [("buffer", "alloc_valid", "alloc_valid"), ("parse", "alloc_take", "alloc_take")],
    "buffer_link": [("parse", "link_valid", "link_valid")],
    "free_request": [("parse", "free_valid", "free_valid"), ("framing", "free_valid", "free_valid"),
                     ("windows", "free_valid", "free_valid"), ("buffer", "free_ready", "free_ready")],
    "lookup_request": [("windows", "lookup_valid", "lookup_valid"), ("lookup", "request_ready", "lookup_ready")],
    "verdict": [("lookup", "verdict_valid", "verdict_valid")],
    "descriptor": [("windows", "descriptor_valid", "descriptor_valid")],
    "epoch_write": [("windows", "epoch_write_valid", "epoch_write_valid")],
    "buffer_read": [("framing", "read_valid", "read_valid"), ("buffer", "read_ready", "read_ready")],
    "buffer_read_data": [("buffer", "read_data_valid", "read_data_valid")],
    "framer_to_mac": [("framing", "tx_valid", "tx_valid"), ("mac", "word_ready", "tx_ready")],
    "map_write": [("registers", "map_write_valid", "map_write_valid")],
    "context_command": [("registers", "ctx_command_valid", "ctx_command_valid"),
                        ("lookup", "ctx_command_ready", "ctx_command_ready")],
    "context_response": [("lookup", "ctx_response_valid", "ctx_response_valid")],
    "injector_arm": [("registers", "injector_arm", "injector_arm")],
}

# Line edits: fault name -> [(file, statement, replacement)]. A statement is
# found wherever it stands, with any spacing, and must occur exactly once. FAULT
# stands for the fault's enable.
LINE_EDITS = {
    # The core reset clears the event vector as its last assignment, so the
    # planted event follows that assignment.
    "count_events": [
        ("rtl/top/card_core.sv", "if (core_reset) count_events = '0;",
         "if (core_reset) count_events = '0;\n    if (FAULT && core_reset) count_events[0] = 1'b1;"),
    ],
    "lookup_request_open": [
        ("rtl/lookup/session_lookup.sv",
         "assign request_ready = !input_valid && (host_state == HOST_IDLE || !table_cleared) && !reset && !core_reset;",
         "assign request_ready = !input_valid && (host_state == HOST_IDLE || !table_cleared) && (!reset || FAULT) "
         "&& !core_reset;"),
        ("rtl/top/card_core.sv", ".request_valid (lookup_valid),",
         ".request_valid (lookup_valid || FAULT && lookup.reset && !core_reset),"),
    ],
    "fifo_write": [
        ("rtl/common/async_fifo.sv", "assign write_ready = !write_hold && !full;",
         "assign write_ready = (!write_hold || FAULT) && !full;"),
        ("rtl/mac/access_mac.sv", ".write_valid (write_valid),", ".write_valid (write_valid || FAULT && write_held),"),
    ],
    "fifo_read": [
        ("rtl/common/async_fifo.sv", "assign read_valid = held_words != 2'd0 && !read_hold;",
         "assign read_valid = held_words != 2'd0 && !read_hold || FAULT && read_hold;"),
    ],
    "toggle_pulse": [
        ("rtl/common/toggle_sync.sv", "destination_pulse <= 1'b0;", "destination_pulse <= FAULT;"),
    ],
    "handshake_update": [
        ("rtl/common/handshake_sync.sv", "destination_update <= 1'b0;", "destination_update <= FAULT;"),
    ],
    "qspi_handover": [
        ("rtl/regbus/qspi_front.sv", "assign issue = issue_point && !bus_reset && !pending;",
         "assign issue = issue_point && (!bus_reset || FAULT) && !pending;"),
    ],
    # capture is also cleared outside the reset branch, which is found by the statement before it
    "register_capture": [
        ("rtl/regbus/register_file.sv", "request_seen <= 1'b0; capture <= 1'b0;",
         "request_seen <= 1'b0;\n      capture      <= FAULT;"),
    ],
}


# Faults that the reset scenarios must catch: fault name -> (line edits, case,
# scenario, extra run arguments, text of the failure that the run must report).
SCENARIO_FAULTS = {
    "receiver_open": (
        [("rtl/mac/rgmii_rx.sv", "if (reset) begin state <= GAP;",
          "if (reset) begin\n      state <= FAULT ? IDLE : GAP;"),
         ("rtl/mac/access_mac.sv", "if (rx_enable && config_valid && !write_held) begin",
          "if (rx_enable && config_valid && !write_held || FAULT) begin")],
        "tests/cases/directed/clock_stop", "receive_reset", [],
        r"FIFO writes from the frame that started with the receive reset end"),
    "probe_late": (
        [], "tests/cases/directed/clock_stop", "receive_reset", ["+probe_shift_ns=8"],
        r"probe frame not placed in the first receive cycle after the receive reset \(late\)"),
    "bridge_short": (
        [("rtl/regbus/qspi_front.sv", "else {bus_reset, reset_meta} <= {reset_meta, 1'b0};",
          "else {bus_reset, reset_meta} <= FAULT ? 2'b00 : {reset_meta, 1'b0};")],
        "tests/cases/directed/restart", "core_reset_host", [],
        r"read handed over at the second edge after the core reset: status"),
    # The write pointer stays at zero while held, so a FIFO that ignores its
    # hold takes and drops every word of the transmit reset and the framers have
    # nothing left to offer when it ends.
    "transmit_ready_held": (
        [("rtl/common/async_fifo.sv", "assign write_ready = (!write_hold || reset_fault_fifo_write) && !full;",
          "assign write_ready = (!write_hold || reset_fault_fifo_write || FAULT) && !full;")],
        "tests/cases/directed/continue", "tx_reset_offer", [],
        r"no framer offers a word in the first core cycle after the transmit reset"),
    "transmit_open_early": (
        [("rtl/common/async_fifo.sv",
          "assign write_ready = (!write_hold || reset_fault_fifo_write || reset_fault_transmit_ready_held) && !full;",
          "assign write_ready = (!write_hold || reset_fault_fifo_write || reset_fault_transmit_ready_held\n"
          "                      || FAULT && !write_reset && !read_reset) && !full;")],
        "tests/cases/directed/continue", "tx_reset_offer", [],
        r"transmit FIFOs ready \d+ in the first core cycle after the transmit reset"),
    "count_kept_when_cut": (
        [("rtl/regbus/qspi_front.sv", "if (qspi_cs_n) begin count <= '0;",
          "if (qspi_cs_n) begin\n      count <= FAULT && count < release_at ? count : '0;")],
        "tests/cases/smoke", "qspi_front_reset", [],
        r"read after a write cut at edge 9"),
}

def enable_name(fault):
    return f"reset_fault_{fault}"


def declare_enables(text, faults):
    """Declare the enable of each fault after the port list of the first module in the file."""
    match = re.search(r"^\);\n", text, re.M)
    if not match:
        raise RuntimeError("no end of port list")
    lines = []
    for fault in faults:
        name = enable_name(fault)
        lines.append(f"  logic {name} = 1'b0;\n")
        lines.append(f"  initial begin\n    string selected;\n"
                     f"    {name} = $value$plusargs(\"reset_fault=%s\", selected) && selected == \"{fault}\";\n"
                     f"  end\n")
    return text[:match.end()] + "\n" + "".join(lines) + text[match.end():]


def statement_pattern(statement):
    """Regular expression of a statement written with single spaces, which matches
    it with any spacing and line breaks and only as whole tokens."""
    pieces = statement.split()
    pattern = re.escape(pieces[0])
    for before, after in zip(pieces, pieces[1:]):
        gap = r"\s+" if re.match(r"\w", before[-1]) and re.match(r"\w", after[0]) else r"\s*"
        pattern += gap + re.escape(after)
    if re.match(r"\w", pieces[0][0]):
        pattern = r"(?<![\w$])" + pattern
    if re.match(r"\w", pieces[-1][-1]):
        pattern += r"(?!\w)"
    return re.compile(pattern)


def force_core_ports(text, fault, ports):
    """Rename each driving connection to NET_unit and drive NET high while core_reset is asserted."""
    instance = None
    renamed = set()
    output = []
    for line in text.splitlines(keepends=True):
        header = (re.match(r"^\s*\w+\s+(?:#\(.*\)\s+)?(\w+)\s*\($", line)
                  or re.match(r"^\s*\)\s*(\w+)\s*\($", line))
        if header:
            instance = header.group(1)
        for owner, port, net in ports:
            pattern = rf"^(\s*\.{port}\s*\(\s*){net}(\[[^\]]*\])?(\s*\),?\s*)$"
            if instance == owner and re.match(pattern, line):
                line = re.sub(pattern, rf"\g<1>{net}_unit\g<2>\g<3>", line)
                renamed.add((owner, port, net))
        output.append(line)
    missing = [entry for entry in ports if entry not in renamed]
    if missing:
        raise RuntimeError(f"{fault}: connections not found: {missing}")
    text = "".join(output)
    for net in sorted({net for _, _, net in ports}):
        declaration = re.search(rf"^(\s*logic\s*(?:\[[^\]]*\]\s*)*){net};\n", text, re.M)
        if not declaration:
            raise RuntimeError(f"{fault}: no declaration of {net}")
        extra = (f"{declaration.group(1)}{net}_unit;\n"
                 f"  assign {net} = {net}_unit | {{$bits({net}){{{enable_name(fault)} && core_reset}}}};\n")
        text = text[:declaration.end()] + extra + text[declaration.end():]
    return text


def plant(rtl_files, work):
    """Copy the RTL into work/rtl and plant every fault. Returns the copied file list."""
    copies = {}
    for path in rtl_files:
        target = work / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(ROOT / path, target)
        copies[path] = target
    by_file = {}
    core = "rtl/top/card_core.sv"
    text = copies[core].read_text()
    for fault, ports in CORE_PORTS.items():
        text = force_core_ports(text, fault, ports)
        by_file.setdefault(core, []).append(fault)
    copies[core].write_text(text)
    edit_lists = list(LINE_EDITS.items()) + [(fault, entry[0]) for fault, entry in SCENARIO_FAULTS.items()]
    for fault, edits in edit_lists:
        for path, statement, replacement in edits:
            text = copies[path].read_text()
            found = list(statement_pattern(statement).finditer(text))
            if len(found) != 1:
                raise RuntimeError(f"{fault}: {path} holds the statement {statement!r} {len(found)} times")
            replacement = replacement.replace("FAULT", enable_name(fault))
            copies[path].write_text(text[:found[0].start()] + replacement + text[found[0].end():])
            if fault not in by_file.setdefault(path, []):
                by_file[path].append(fault)
    for path, faults in by_file.items():
        copies[path].write_text(declare_enables(copies[path].read_text(), faults))
    return [str(copies[path]) for path in rtl_files]


def run(simulator, log, fault, arguments):
    command = [str(simulator)] + arguments + ([f"+reset_fault={fault}"] if fault else [])
    with open(log, "w") as handle:
        subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
    text = Path(log).read_text()
    reported = sorted(set(re.findall(r"FAIL reset assertion (\w+):", text)))
    bound = re.search(r"(\d+) reset checks bound", text)
    closing = re.search(r"^\d+ passed, \d+ failed$", text, re.M)
    return reported, int(bound.group(1)) if bound else 0, closing is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--verilator", required=True, help="verilator command with its options")
    parser.add_argument("--includes", default="")
    parser.add_argument("--models", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--expect-bound", type=int, required=True)
    parser.add_argument("run_arguments", nargs="*")
    args = parser.parse_args()

    work = args.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    try:
        rtl = plant(args.rtl.split(), work)
    except RuntimeError as error:
        print(f"fault not planted: {error}")
        return 1
    faults = list(CORE_PORTS) + list(LINE_EDITS)

    build = work / "verilator"
    command = (f"{args.verilator} {args.includes} --top-module card_tb -Mdir {build} -j {args.jobs} "
               f"{args.models} {' '.join(rtl)} {args.bench}")
    with open(work / "build.log", "w") as handle:
        status = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0:
        print(f"build of the faulted copy failed, see {work / 'build.log'}")
        return 1

    simulator = build / "Vcard_tb"
    names = [None] + faults
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = dict(zip(names, pool.map(
            lambda fault: run(simulator, work / f"{fault or 'none'}.log", fault, args.run_arguments), names)))

    failed = 0
    for fault in names:
        reported, bound, closing = results[fault]
        expected = [fault] if fault else []
        good = reported == expected and bound == args.expect_bound and closing
        failed += not good
        label = fault or "no fault"
        print(f"{label:20s} {'caught' if good and fault else 'clean' if good else 'WRONG'}: "
              f"reported {', '.join(reported) or 'nothing'}, {bound} checks bound"
              f"{'' if closing else ', no closing line'}")

    # scenario faults
    def scenario_run(fault):
        _, case, scenario, extra, _ = SCENARIO_FAULTS[fault]
        log = work / f"{fault}.log"
        run(simulator, log, fault, [f"+case={case}", f"+scenario={scenario}"] + extra)
        return log.read_text()

    scenario_names = list(SCENARIO_FAULTS)
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        texts = dict(zip(scenario_names, pool.map(scenario_run, scenario_names)))
    for fault in scenario_names:
        pattern = SCENARIO_FAULTS[fault][4]
        scenario = SCENARIO_FAULTS[fault][2]
        found = re.search(r"FAIL .*" + pattern, texts[fault])
        closing = re.search(r"^\d+ passed, [1-9]\d* failed$", texts[fault], re.M)
        good = found is not None and closing is not None
        failed += not good
        print(f"{fault:20s} {'caught' if good else 'WRONG'} by {scenario}: "
              f"{found.group(0).split(' FAIL ', 1)[-1] if found else 'expected failure not reported'}")

    total = len(names) + len(scenario_names)
    print(f"{total - failed} of {total} runs as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

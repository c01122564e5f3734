#!/usr/bin/env python3
"""Plant each fault of FAULTS in a copy of one reorder file, build reorder_tb on
the copy and run the cases named. A fault is caught when the run fails and its
log holds the message of the check that the fault is meant for.
"""
import argparse
import concurrent.futures
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

SOURCES = [
    "rtl/common/steer_pkg.sv", "rtl/window/reorder_table.sv", "rtl/window/reorder_entry_ram.sv",
    "rtl/window/reorder_fifo.sv", "rtl/window/reorder_map_writes.sv", "rtl/tagger/reorder_tagger.sv",
    "rtl/window/reorder_windows.sv", "rtl/window/reorder.sv", "tb/unit/reorder_tb.sv",
]

MAP_WRITES = "rtl/window/reorder_map_writes.sv"
WINDOWS = "rtl/window/reorder_windows.sv"

# name, file, line as it stands, planted line, keep the RTL assertions, plusargs, message
FAULTS = [
    ("take_spacing", MAP_WRITES,
     "  localparam int TAKE_SPACING  = 25;",
     "  localparam int TAKE_SPACING  = 20;",
     False, "+test=map_values", r"map values applied \d+ cycles apart"),
    ("queue_spacing", MAP_WRITES,
     "  localparam int QUEUE_SPACING = 900;",
     "  localparam int QUEUE_SPACING = 800;",
     False, "+test=map_values", r"map values of queue \d+ applied \d+ cycles apart"),
    ("port_kept", MAP_WRITES,
     "    if (arrive_valid)",
     "    if (arrive_valid && !arrive_pending)",
     False, "+test=map_values", r"applied as port"),
    ("second_push", MAP_WRITES,
     "  assign arrive_push = arrive_valid && !arrive_pending && !arrive_recent;",
     "  assign arrive_push = arrive_valid && !arrive_recent;",
     False, "+test=map_values", r"applied with none pending"),
    ("count_kept", MAP_WRITES,
     "      pending_count <= pending_count + 9'(arrive_valid && !arrive_pending) - 9'(taken && !taken_same);",
     "      pending_count <= pending_count + 9'(arrive_valid && !arrive_pending);",
     False, "+test=map_values", r"map_pending_count \d+, expected"),
    ("late_expiry", MAP_WRITES,
     "    .write_data  ({head_queue, 11'(now + 11'(QUEUE_SPACING - 1))}),",
     "    .write_data  ({head_queue, 11'(now + 11'(QUEUE_SPACING + 29))}),",
     False, "+test=map_values", r"applied ahead of queue"),
    ("slow_takes", MAP_WRITES,
     "  assign ready         = head_valid && spacing == '0;",
     "  assign ready         = head_valid && spacing == '0 && now[5:0] == '0;",
     False, "+test=held_map_writes", r"cycles after its write, bound"),
    ("same_cycle_write", MAP_WRITES,
     "      taken_same <= take && arrive_valid && arrive_queue == head_queue;",
     "      taken_same <= 1'b0;",
     False, "+test=replaced_map_writes", r"map_pending_count \d+, expected|still pending|last written port"),
    ("map_port", WINDOWS,
     "      map_a_data.port  = sequence_port;",
     "      map_a_data.port  = old_word.port;",
     False, "+test=held_map_writes", r"MAP word holds"),
    ("park_keeps_stage", WINDOWS,
     "      else if (park || (pick && take_urgent))",
     "      else if (pick && take_urgent)",
     True, "+test=stage_passes_held", r"parked over held queue"),
    ("urgent_retry_lost", WINDOWS,
     "    b_held_urgent       <= (hold || a_held) && a_urgent_now;",
     "    b_held_urgent       <= 1'b0;",
     False, "+test=bound_rerun +bound_writes", r"waited \d+ cycles, bound"),
]


def plant(fault, build):
    name, file, original, planted, assertions, plusargs, message = fault
    work = build / name
    work.mkdir(parents=True, exist_ok=True)
    text = (ROOT / file).read_text().split("\n")
    hits = [i for i, line in enumerate(text) if line == original]
    if len(hits) != 1:
        return name, False, f"line found {len(hits)} times in {file}"
    text[hits[0]] = planted
    copy = work / Path(file).name
    copy.write_text("\n".join(text))

    sources = [str(copy) if source == file else str(ROOT / source) for source in SOURCES]
    command = ["verilator", "--binary", "--timing", "-O2", "-Wall", "-Wno-fatal", "-Wno-SYMRSVDWORD",
               "-Wno-UNUSEDSIGNAL", "-Wno-UNUSEDPARAM", "--timescale", "1ns/1ps", "--top-module", "reorder_tb",
               "-Mdir", str(work / "obj"), "-j", "1"]
    if not assertions:
        command.append("+define+SYNTHESIS")
    with open(work / "build.log", "w") as log:
        if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return name, False, "build failed"

    with open(work / "run.log", "w") as log:
        try:
            status = subprocess.run([str(work / "obj" / "Vreorder_tb"), "+errors=1000"] + plusargs.split(), stdout=log,
                                    stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            return name, False, "run timed out"
    lines = (work / "run.log").read_text(errors="replace").split("\n")
    found = [line for line in lines if re.search(message, line)]
    if status != 0 and found:
        return name, True, found[0]
    summary = [line for line in lines if "passed, " in line]
    return name, False, f"exit {status}, {summary[-1] if summary else 'no summary'}, message not found"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/planted")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("faults", nargs="*")
    args = parser.parse_args()
    build = Path(args.build).resolve()
    faults = [fault for fault in FAULTS if not args.faults or fault[0] in args.faults]
    missed = 0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        for name, caught, detail in pool.map(lambda fault: plant(fault, build), faults):
            print(f"{name}: {'caught' if caught else 'missed'}, {detail}", flush=True)
            missed += not caught
    print(f"{len(faults) - missed} of {len(faults)} faults caught")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Board reset or core PLL lock loss stepped through the lookup pipeline, one top-level run per step."""
import argparse
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CORE_PERIOD = 1000.0 / 90.0
OSC_PERIOD = 40.0
SRAM_CLOCK_LAG = 2.500
READ_CYCLE = 3
LAST_CYCLE = 16

RESET_LINE = re.compile(r"(?:board reset|core reset) at ([0-9.]+) ns")
READ_LINE = re.compile(r"lookup of index (\d+), read of word 0 at ([0-9.]+) ns: reset in cycle (-?\d+)")
CLOSING_LINE = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)


# scenario of each kind of reset, and the step that moves its reset by one place
SCENARIOS = {"board": ("lookup_reset", CORE_PERIOD / 2), "lock_loss": ("lookup_lock_loss", OSC_PERIOD)}


def run_point(simulator, case, scenario, work, number, event_ns, extra):
    log = os.path.join(work, f"point{number:03d}.log")
    arguments = [simulator, f"+case={case}", f"+scenario={scenario}", "+no_scrub_wait", f"+event_ns={event_ns:.3f}"]
    with open(log, "w") as handle:
        status = subprocess.run(arguments + extra, stdout=handle, stderr=subprocess.STDOUT).returncode
    return number, event_ns, status, log


def parse(log):
    text = open(log).read()
    reset = RESET_LINE.search(text)
    closing = CLOSING_LINE.findall(text)
    reads = [(int(index), float(time)) for index, time, _ in READ_LINE.findall(text)]
    return (float(reset.group(1)) if reset else None), reads, (closing[-1] if closing else None)


def cycle_of(reset_time, read_time):
    start = read_time - SRAM_CLOCK_LAG - READ_CYCLE * CORE_PERIOD
    return math.floor((reset_time - start) / CORE_PERIOD)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--case", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--start-ns", type=float, default=15000.0)
    parser.add_argument("--steps", type=int, default=81)
    parser.add_argument("--reset", choices=sorted(SCENARIOS), default="board")
    parser.add_argument("--step-ns", type=float, help="half a core cycle for the board reset, one osc_clk cycle for "
                        "the lock loss")
    parser.add_argument("extra", nargs="*", help="further plusargs of every run")
    args = parser.parse_args(argv)

    scenario, step_ns = SCENARIOS[args.reset]
    if args.step_ns is not None:
        step_ns = args.step_ns
    os.makedirs(args.work, exist_ok=True)
    points = [(number, args.start_ns + number * step_ns) for number in range(args.steps)]
    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda point: run_point(args.simulator, args.case, scenario, args.work, point[0],
                                                        point[1], args.extra), points))

    # The traffic is the same in every run up to its reset, so a read logged
    # before the reset of one run places the lookup in every other run.
    runs = []
    lookups = set()
    failures = []
    for number, event_ns, status, log in results:
        reset_time, reads, closing = parse(log)
        good = status == 0 and closing is not None and closing[1] == "0"
        if reset_time is None or closing is None:
            good = False
        if not good:
            failures.append((number, event_ns, status, closing, log))
        runs.append((number, event_ns, reset_time, good, closing))
        if reset_time is not None:
            lookups.update((index, time) for index, time in reads if time < reset_time)

    coverage = {}
    for number, event_ns, reset_time, good, _ in runs:
        if reset_time is None:
            continue
        for lookup in lookups:
            cycle = cycle_of(reset_time, lookup[1])
            if 0 <= cycle <= LAST_CYCLE:
                coverage.setdefault(lookup, {}).setdefault(cycle, []).append((number, good))

    for number, event_ns, reset_time, good, closing in runs:
        hit = sorted(f"{index}:{cycle}" for (index, _), table in coverage.items() for cycle, entries in table.items()
                     if any(entry == number for entry, _ in entries))
        checks = f"{closing[0]} passed, {closing[1]} failed" if closing else "no closing line"
        reset_text = f"{reset_time:.3f}" if reset_time is not None else "none"
        print(f"point {number:3d} event_ns {event_ns:10.3f} reset {reset_text} ns, {checks}, "
              f"lookup:cycle {' '.join(hit) if hit else '-'}")

    complete = [lookup for lookup, table in coverage.items()
                if all(any(good for _, good in table.get(cycle, [])) for cycle in range(LAST_CYCLE + 1))]
    for number, event_ns, status, closing, log in failures:
        print(f"FAIL point {number} (event_ns {event_ns:.3f}): exit {status}, "
              f"{'%s passed, %s failed' % closing if closing else 'no closing line'}, log {log}")

    # A board reset can be placed anywhere, so one lookup must meet it in
    # every cycle. A lock loss reaches the core on the osc_clk grid, which
    # moves 3.6 core cycles a step, so the cycles are covered over all lookups.
    if args.reset == "board":
        for lookup in sorted(complete, key=lambda item: item[1]):
            print(f"lookup of index {lookup[0]} (read of word 0 at {lookup[1]:.3f} ns): reset in every cycle 0 to "
                  f"{LAST_CYCLE} by a passing run")
        covered = bool(complete)
        if not complete:
            best = max(coverage.items(), key=lambda item: len(item[1]), default=None)
            missing = sorted(set(range(LAST_CYCLE + 1)) - set(best[1])) if best else list(range(LAST_CYCLE + 1))
            print(f"FAIL no lookup met the reset in every pipeline cycle, best misses cycles {missing}")
        print(f"{len(runs) - len(failures)} passed, {len(failures)} failed, {len(complete)} lookups fully covered")
    else:
        met = {}
        for lookup, table in coverage.items():
            for cycle, entries in table.items():
                met.setdefault(cycle, set()).update(lookup[0] for _, good in entries if good)
        for cycle in range(LAST_CYCLE + 1):
            print(f"cycle {cycle:2d}: met by {len(met.get(cycle, ()))} lookups in passing runs")
        missing = [cycle for cycle in range(LAST_CYCLE + 1) if not met.get(cycle)]
        covered = not missing
        if missing:
            print(f"FAIL no lookup met the reset in cycles {missing}")
        print(f"{len(runs) - len(failures)} passed, {len(failures)} failed, "
              f"{LAST_CYCLE + 1 - len(missing)} of {LAST_CYCLE + 1} cycles covered by {len(coverage)} lookups")
    return 0 if not failures and covered else 1


if __name__ == "__main__":
    sys.exit(main())

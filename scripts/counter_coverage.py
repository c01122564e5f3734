#!/usr/bin/env python3
"""Check that the top-level regression compares every counter of the register map.

A counter is compared in a run when the counters.txt of the run's case lists it
and the run's scenario does not take it out. The counter list is the table of
the interface specification, section Statistics counters, the runs are RUNS of
tb/top.mk, and the scenarios' exclusions are the counter_listed[...] = 1'b0
lines of the testbench. A counter of the map that no run compares fails unless
the list of uncovered counters names it with a reason, and a counter that list
names but a run compares fails as well.
"""
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

ACCESS_PORTS = 4
WORKER_PORTS = 4

# exclusions of each scenario, as written in the testbench
SCENARIO_EXCLUSIONS = {
    "clock_stop": ["16 * cut_port + 0", "16 * cut_port + 11", "16 * cut_port + 15"],
    "tx_pll": ["64 + 8 * port + 0", "64 + 8 * port + 6"],
}
# the reset of every flag before counters.txt is read
LOADING_EXCLUSION = "n"


class CoverageError(Exception):
    pass


def map_counters(text):
    """Counter numbers and names of the Statistics counters table."""
    section = re.search(r"^Statistics counters\n~+\n(.*?)(?=^\S[^\n]*\n[-~=]+\n)", text, re.M | re.S)
    if not section:
        raise CoverageError("no section 'Statistics counters' in the interface specification")
    rows = re.findall(r"^   \* - (.+)\n     - ``([A-Z0-9_]+)``\n", section.group(1), re.M)
    if not rows:
        raise CoverageError("the Statistics counters section has no counter rows")
    counters = {}
    for number_text, name in rows:
        number_text = number_text.strip()
        if number_text == "Counter":
            continue
        access = re.fullmatch(r"16p \+ (\d+)", number_text)
        worker = re.fullmatch(r"64 \+ 8w \+ (\d+)", number_text)
        ranged = re.fullmatch(r"(\d+) \+ p", number_text)
        if access:
            numbers = [16 * port + int(access.group(1)) for port in range(ACCESS_PORTS)]
        elif worker:
            numbers = [64 + 8 * port + int(worker.group(1)) for port in range(WORKER_PORTS)]
        elif ranged:
            numbers = [int(ranged.group(1)) + port for port in range(ACCESS_PORTS)]
        elif re.fullmatch(r"\d+", number_text):
            numbers = [int(number_text)]
        else:
            raise CoverageError(f"counter row '{number_text}' ({name}) is not understood")
        for number in numbers:
            if number in counters:
                raise CoverageError(f"counter {number} is in the table twice")
            counters[number] = name
    return counters


def regression_runs(text):
    """(name, case directory, scenario) of every run of RUNS in tb/top.mk."""
    match = re.search(r"^RUNS :=((?:[^\n]*\\\n)*[^\n]*)$", text, re.M)
    if not match:
        raise CoverageError("no RUNS in tb/top.mk")
    runs = []
    for entry in match.group(1).replace("\\\n", " ").split():
        fields = entry.split(":")
        if len(fields) < 3:
            raise CoverageError(f"run '{entry}' has no case and scenario")
        runs.append((fields[0], fields[1], fields[2]))
    if not runs:
        raise CoverageError("RUNS in tb/top.mk is empty")
    return runs


def case_counters(path):
    if not path.is_file():
        raise CoverageError(f"{path} is missing")
    counters = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise CoverageError(f"{path}: line '{line}' is not 'number value name'")
        counters[int(fields[0])] = int(fields[1])
    return counters


def cut_port(case_directory):
    path = case_directory / "phases.txt"
    if not path.is_file():
        raise CoverageError(f"{path} is missing, the clock_stop scenario needs its cut line")
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields and fields[0] == "cut":
            return int(fields[1])
    raise CoverageError(f"{path} has no cut line")


def testbench_exclusions(text):
    return set(re.findall(r"counter_listed\[([^\]]+)\]\s*=\s*1'b0\s*;", text))


def excluded(scenario, case_directory):
    numbers = set()
    for expression in SCENARIO_EXCLUSIONS.get(scenario, []):
        names = {"port": None, "cut_port": None}
        if "cut_port" in expression:
            names["cut_port"] = cut_port(case_directory)
            ports = [None]
        else:
            ports = range(max(ACCESS_PORTS, WORKER_PORTS))
        for port in ports:
            names["port"] = port
            numbers.add(eval(expression, {"__builtins__": {}}, names))
    return numbers


def uncovered_list(path):
    if not path.is_file():
        raise CoverageError(f"{path} is missing")
    listed = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        match = re.fullmatch(r"(\d+)\s+(\S.*)", line.strip())
        if not match:
            raise CoverageError(f"{path}: line '{line}' is not 'number reason'")
        listed[int(match.group(1))] = match.group(2)
    return listed


def check(interface, makefile, testbench, uncovered_path, root, out):
    counters = map_counters(interface)
    runs = regression_runs(makefile)

    found = testbench_exclusions(testbench) - {LOADING_EXCLUSION}
    known = {expression for expressions in SCENARIO_EXCLUSIONS.values() for expression in expressions}
    for expression in sorted(found - known):
        raise CoverageError(f"the testbench excludes counter_listed[{expression}], which no scenario of this "
                            "script names")
    for expression in sorted(known - found):
        raise CoverageError(f"this script names the exclusion counter_listed[{expression}], which the testbench "
                            "does not have")

    compared = {}
    for name, case, scenario in runs:
        case_directory = root / case
        listed = case_counters(case_directory / "counters.txt")
        for number in set(listed) - excluded(scenario, case_directory):
            compared.setdefault(number, []).append((name, listed[number]))

    uncovered = uncovered_list(uncovered_path)
    failures = []
    for number in sorted(set(uncovered) - set(counters)):
        failures.append(f"counter {number} of the uncovered list is not in the register map")
    only_zero = []
    for number, name in sorted(counters.items()):
        if number in compared and number in uncovered:
            failures.append(f"counter {number} {name} is listed as uncovered but run "
                            f"{compared[number][0][0]} compares it")
        elif number not in compared and number not in uncovered:
            failures.append(f"counter {number} {name} is compared in no run")
        elif number in compared and all(value == 0 for _, value in compared[number]):
            only_zero.append(f"{number} {name}")

    out.append(f"{len(counters)} counters in the register map, {len(runs)} runs, "
               f"{sum(number in compared for number in counters)} counters compared, "
               f"{len(set(uncovered) & set(counters))} listed as uncovered")
    for number in sorted(set(uncovered) & set(counters)):
        out.append(f"uncovered: {number} {counters[number]}: {uncovered[number]}")
    if only_zero:
        out.append(f"compared only at zero: {', '.join(only_zero)}")
    for failure in failures:
        out.append(f"FAIL: {failure}")
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="check that the regression compares every counter of the map")
    parser.add_argument("--interface", default=ROOT / "doc" / "interface.rst", type=pathlib.Path)
    parser.add_argument("--makefile", default=ROOT / "tb" / "top.mk", type=pathlib.Path)
    parser.add_argument("--testbench", default=ROOT / "tb" / "top" / "card_tb.sv", type=pathlib.Path)
    parser.add_argument("--uncovered", default=ROOT / "tb" / "top" / "uncovered_counters.txt", type=pathlib.Path)
    parser.add_argument("--root", default=ROOT, type=pathlib.Path, help="folder that the case paths of RUNS start from")
    args = parser.parse_args(argv)

    out = []
    try:
        failures = check(args.interface.read_text(), args.makefile.read_text(), args.testbench.read_text(),
                         args.uncovered, args.root, out)
    except (OSError, ValueError, CoverageError) as error:
        print("\n".join(out))
        print(f"counter coverage: cannot run: {error}")
        return 2
    print("\n".join(out))
    print(f"counter coverage: {'passed' if not failures else 'FAILED'}, {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

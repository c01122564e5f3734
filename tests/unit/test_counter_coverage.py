import importlib.util
import pathlib

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
spec = importlib.util.spec_from_file_location("counter_coverage", ROOT / "scripts" / "counter_coverage.py")
counter_coverage = importlib.util.module_from_spec(spec)
spec.loader.exec_module(counter_coverage)

INTERFACE = """Statistics counters
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Counter
     - Name
     - Event
   * - 16p + 0
     - ``RX_FRAMES``
     - A frame
   * - 64 + 8w + 0
     - ``TX_FRAMES``
     - A frame sent
   * - 96
     - ``LOOKUPS``
     - A lookup

Concurrent requests
-------------------
"""

MAKEFILE = """RUNS := \\
  first:cases/one:plain \\
  second:cases/two:clock_stop:+seed=2

RUN_NAMES := x
"""

TESTBENCH = """
    counter_listed[n] = 1'b0;
    counter_listed[16 * cut_port + 0] = 1'b0;
    counter_listed[16 * cut_port + 11] = 1'b0;
    counter_listed[16 * cut_port + 15] = 1'b0;
    counter_listed[64 + 8 * port + 0] = 1'b0;
    counter_listed[64 + 8 * port + 6] = 1'b0;
"""

ALL = [0, 16, 32, 48, 64, 72, 80, 88, 96]


def write_case(root, name, numbers, cut=None):
    directory = root / "cases" / name
    directory.mkdir(parents=True)
    lines = ["# generated"] + [f"{number} {number % 3} counter{number}" for number in numbers]
    (directory / "counters.txt").write_text("\n".join(lines) + "\n")
    if cut is not None:
        (directory / "phases.txt").write_text(f"restart 0\ncut {cut} 3 100\n")


def run(tmp_path, one=ALL, two=ALL, uncovered="", interface=INTERFACE, testbench=TESTBENCH, cut=1):
    write_case(tmp_path, "one", one)
    write_case(tmp_path, "two", two, cut)
    (tmp_path / "interface.rst").write_text(interface)
    (tmp_path / "top.mk").write_text(MAKEFILE)
    (tmp_path / "card_tb.sv").write_text(testbench)
    (tmp_path / "uncovered.txt").write_text("# counter reason\n" + uncovered)
    return counter_coverage.main(["--interface", str(tmp_path / "interface.rst"), "--makefile",
                                  str(tmp_path / "top.mk"), "--testbench", str(tmp_path / "card_tb.sv"),
                                  "--uncovered", str(tmp_path / "uncovered.txt"), "--root", str(tmp_path)])


def test_register_map_of_the_repository_is_covered():
    assert counter_coverage.main([]) == 0


def test_map_rows_expand_per_port():
    counters = counter_coverage.map_counters(INTERFACE.replace("   * - 96\n", "   * - 104 + p\n"))
    assert sorted(counters) == [0, 16, 32, 48, 64, 72, 80, 88, 104, 105, 106, 107]


def test_every_counter_compared_passes(tmp_path, capsys):
    assert run(tmp_path) == 0
    assert "9 counters in the register map, 2 runs, 9 counters compared" in capsys.readouterr().out


def test_counter_in_no_run_fails(tmp_path, capsys):
    assert run(tmp_path, one=[n for n in ALL if n != 96], two=[n for n in ALL if n != 96]) == 1
    assert "FAIL: counter 96 LOOKUPS is compared in no run" in capsys.readouterr().out


def test_scenario_exclusion_takes_a_counter_out(tmp_path, capsys):
    # the clock_stop run leaves out RX_FRAMES of its cut port only
    assert run(tmp_path, one=[n for n in ALL if n not in (16, 72)]) == 1
    out = capsys.readouterr().out
    assert "FAIL: counter 16 RX_FRAMES is compared in no run" in out
    assert "counter 72" not in out.split("FAIL", 1)[1]


def test_uncovered_counter_with_reason_passes(tmp_path, capsys):
    assert run(tmp_path, one=[n for n in ALL if n != 96], two=[n for n in ALL if n != 96],
               uncovered="96 no case has a lookup\n") == 0
    assert "uncovered: 96 LOOKUPS: no case has a lookup" in capsys.readouterr().out


def test_listed_counter_that_is_covered_fails(tmp_path, capsys):
    assert run(tmp_path, uncovered="96 no case has a lookup\n") == 1
    assert "FAIL: counter 96 LOOKUPS is listed as uncovered but run first compares it" in capsys.readouterr().out


def test_listed_counter_outside_the_map_fails(tmp_path, capsys):
    assert run(tmp_path, uncovered="97 not a counter of this map\n") == 1
    assert "FAIL: counter 97 of the uncovered list is not in the register map" in capsys.readouterr().out


@pytest.mark.parametrize("testbench, message", [
    (TESTBENCH + "    counter_listed[96] = 1'b0;\n", "the testbench excludes counter_listed[96]"),
    (TESTBENCH.replace("    counter_listed[64 + 8 * port + 6] = 1'b0;\n", ""), "does not have"),
])
def test_exclusions_must_match_the_testbench(tmp_path, capsys, testbench, message):
    assert run(tmp_path, testbench=testbench) == 2
    assert message in capsys.readouterr().out


@pytest.mark.parametrize("interface, message", [
    (INTERFACE.replace("Statistics counters", "Counters"), "no section 'Statistics counters'"),
    (INTERFACE.replace("   * - 96\n", "   * - 96 to 99\n"), "counter row '96 to 99' (LOOKUPS) is not understood"),
    (INTERFACE.replace("   * - 96\n", "   * - 64\n"), "counter 64 is in the table twice"),
])
def test_bad_register_map_cannot_run(tmp_path, capsys, interface, message):
    assert run(tmp_path, interface=interface) == 2
    assert message in capsys.readouterr().out


def test_missing_or_bad_case_files_cannot_run(tmp_path, capsys):
    (tmp_path / "cases" / "one").mkdir(parents=True)
    (tmp_path / "cases" / "one" / "counters.txt").write_text("0 x RX_FRAMES\n")
    write_case(tmp_path, "two", ALL)
    (tmp_path / "interface.rst").write_text(INTERFACE)
    (tmp_path / "top.mk").write_text(MAKEFILE)
    (tmp_path / "card_tb.sv").write_text(TESTBENCH)
    (tmp_path / "uncovered.txt").write_text("")
    arguments = ["--interface", str(tmp_path / "interface.rst"), "--makefile", str(tmp_path / "top.mk"),
                 "--testbench", str(tmp_path / "card_tb.sv"), "--uncovered", str(tmp_path / "uncovered.txt"),
                 "--root", str(tmp_path)]
    assert counter_coverage.main(arguments) == 2
    assert "is not 'number value name'" in capsys.readouterr().out
    (tmp_path / "cases" / "one" / "counters.txt").unlink()
    assert counter_coverage.main(arguments) == 2
    assert "counters.txt is missing" in capsys.readouterr().out


def test_clock_stop_without_cut_line_cannot_run(tmp_path, capsys):
    assert run(tmp_path, cut=None) == 2
    assert "phases.txt is missing" in capsys.readouterr().out

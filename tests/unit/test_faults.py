import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "faults.py"

HEADER = "id\tfile\toperator\toccurrence\tcheck\tline\n"


def repository(tmp_path, check):
    subprocess.run(["git", "init", "-q"], cwd=tmp_path, check=True)
    (tmp_path / "unit.sv").write_text("module unit;\n  assign a = b + 1'b1;\nendmodule\n")
    table = tmp_path / "table.tsv"
    rows = "".join(f"{number}\tunit.sv\tincrement-by-two\t0\t{check}\tassign a = b + 1'b1;\n" for number in (1, 2, 3))
    table.write_text(HEADER + rows)
    return table


def run(tmp_path, table, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), "run", "--table", str(table), "--work", str(tmp_path / "work"),
                           "--jobs", "1", *extra], cwd=tmp_path, capture_output=True, text=True)


def test_fault_caught_where_the_clean_check_passes(tmp_path):
    table = repository(tmp_path, "grep -q \"b + 1'b1\" unit.sv")
    result = run(tmp_path, table)
    assert result.returncode == 0, result.stdout + result.stderr
    assert "clean run of" in result.stdout and "faults: 3 passed, 0 failed" in result.stdout


def test_failing_clean_check_judges_no_fault(tmp_path):
    table = repository(tmp_path, "false")
    result = run(tmp_path, table)
    assert result.returncode == 1
    assert "clean run of 'false' fails" in result.stdout
    assert "caught" not in result.stdout

import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "scripts"))

import reset_faults  # noqa: E402


def rtl_files():
    return subprocess.run([str(ROOT / "scripts" / "rtl_files.sh")], cwd=ROOT, capture_output=True, text=True,
                          check=True).stdout.split()


def test_every_fault_plants_on_the_rtl(tmp_path):
    copies = reset_faults.plant(rtl_files(), tmp_path)
    planted = "".join(Path(copy).read_text() for copy in copies)
    faults = list(reset_faults.CORE_PORTS) + list(reset_faults.LINE_EDITS) + [
        fault for fault, entry in reset_faults.SCENARIO_FAULTS.items() if entry[0]]
    for fault in faults:
        name = reset_faults.enable_name(fault)
        declared = planted.count(f"logic {name} = 1'b0;")
        assert declared >= 1, fault
        assert planted.count(name) > 2 * declared, fault


def test_statement_found_with_other_spacing():
    pattern = reset_faults.statement_pattern("assign write_ready = !write_hold && !full;")
    assert pattern.search("  assign write_ready      = !write_hold && !full;\n")
    assert pattern.search("  assign write_ready =\n    !write_hold\n    && !full;\n")
    assert pattern.search("assign write_ready=!write_hold&&!full;")


def test_statement_not_found_inside_longer_names():
    pattern = reset_faults.statement_pattern("capture <= 1'b0;")
    assert not pattern.search("      early_capture <= 1'b0;\n")
    assert not pattern.search("      capture <= 1'b01;\n")
    assert not reset_faults.statement_pattern("assign issue = issue_point;").search("assign issue = issue_point2;")


@pytest.mark.parametrize("body, count", [("  assign a = b;\n", 0),
                                         ("  assign x = y;\n  assign x  = y;\n", 2)])
def test_plant_fails_unless_the_statement_is_found_once(tmp_path, monkeypatch, body, count):
    source = tmp_path / "source"
    (source / "rtl" / "top").mkdir(parents=True)
    (source / "rtl" / "top" / "card_core.sv").write_text(f"module card_core (\n  input logic a\n);\n{body}endmodule\n")
    monkeypatch.setattr(reset_faults, "ROOT", source)
    monkeypatch.setattr(reset_faults, "CORE_PORTS", {})
    monkeypatch.setattr(reset_faults, "SCENARIO_FAULTS", {})
    monkeypatch.setattr(reset_faults, "LINE_EDITS", {"stuck": [("rtl/top/card_core.sv", "assign x = y;",
                                                                        "assign x = FAULT;")]})
    with pytest.raises(RuntimeError, match=f"holds the statement 'assign x = y;' {count} times"):
        reset_faults.plant(["rtl/top/card_core.sv"], tmp_path / "work")

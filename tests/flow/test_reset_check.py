# Reset-domain crossing check on crafted netlists

import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "reset_check.py"
CASES = ROOT / "tests" / "cases" / "reset_check"
HEADER = "source_reset,source_pattern,destination_reset,destination_pattern,reason\n"


def run(netlist, *extra):
    command = [sys.executable, str(SCRIPT), str(netlist), *extra]
    if "--waivers" not in extra:
        command += ["--waivers", "none"]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=120)
    return result.returncode, result.stdout + result.stderr


def write_waivers(folder, rows):
    path = folder / "waivers.csv"
    path.write_text(HEADER + "".join(row + "\n" for row in rows))
    return str(path)


def test_netlists_match_generator(report):
    result = subprocess.run([sys.executable, str(ROOT / "tests" / "cases" / "reset_check.py"), "--check"],
                            capture_output=True, text=True, cwd=ROOT)
    report(result.stdout.strip() or "reset_check: committed netlists match the generator")
    assert result.returncode == 0, result.stdout


def test_good_netlist_passes(report):
    code, output = run(CASES / "good.json")
    report(output.splitlines()[-1])
    assert code == 0, output
    assert "0 failures" in output


def test_running_level_as_reset_fails(report):
    code, output = run(CASES / "running_sync.json", "--list")
    report(output.splitlines()[-1])
    assert code == 1, output
    assert "crossings into a destination with another reset" in output
    assert "into u_bridge.write_pointer" in output
    assert "from u_bridge.u_running_sync.stages" in output
    assert "asserted without the destination's by u_control.band_running" in output


def test_destination_without_reset_fails_unless_waived(tmp_path, report):
    netlist = CASES / "unreset.json"
    code, output = run(netlist, "--list")
    report(f"no waiver: exit {code}")
    assert code == 1, output
    assert "crossings into a destination without reset" in output
    assert "into u_unit.data" in output and "into u_unit.memory.0.0 (write)" in output

    data = r"^reset$,^u_unit\.state ,^none$,^u_unit\.data ,Loaded again before any use."
    memory = r"^reset$,.,^none$,^u_unit\.memory\.0\.0 \(write\),Never read after a reset before a write."
    code, output = run(netlist, "--waivers", write_waivers(tmp_path, [data]))
    report(f"register waived, RAM not: exit {code}")
    assert code == 1, output

    code, output = run(netlist, "--waivers", write_waivers(tmp_path, [data, memory]))
    report(f"both waived: exit {code}")
    assert code == 0, output
    assert "2 pairs waived" in output

    stale = r"^reset$,.,^none$,^u_unit\.gone ,Left over from an earlier design."
    code, output = run(netlist, "--waivers", write_waivers(tmp_path, [data, memory, stale]))
    report(f"waiver that matches nothing: exit {code}")
    assert code == 1, output
    assert "0 pairs waived  FAIL" in output

    code, output = run(netlist, "--waivers", write_waivers(tmp_path, [r"^reset$,.,^none$,^u_unit\.data , "]))
    report(f"waiver without a reason: exit {code}")
    assert code == 1, output
    assert "reason" in output


def test_unknown_cell_fails(report):
    code, output = run(CASES / "unknown_cell.json")
    report(output.splitlines()[-1])
    assert code == 1, output
    assert "type 'GSR', which the check does not model" in output


def test_logic_loop_fails(report):
    code, output = run(CASES / "logic_loop.json")
    report(output.splitlines()[-1])
    assert code == 1, output
    assert "combinational loop through u_loop." in output


def test_missing_netlist_fails(tmp_path, report):
    code, output = run(tmp_path / "capraia.json")
    report(output.splitlines()[-1])
    assert code == 1
    assert "cannot read inputs" in output


def test_markdown_table(tmp_path, report):
    table = tmp_path / "findings.md"
    code, output = run(CASES / "running_sync.json", "--markdown", str(table))
    lines = table.read_text().splitlines()
    report(f"{len(lines) - 2} rows in {table.name}")
    assert code == 1
    assert len(lines) == 3
    assert "`u_bridge.write_pointer`" in lines[2]


def test_committed_waivers_load(report):
    sys.path.insert(0, str(ROOT / "flow"))
    import reset_check

    waivers = reset_check.load_waivers(ROOT / "constraints" / "reset_waivers.csv")
    report(f"{len(waivers)} waiver rows")
    assert waivers
    assert all(len(waiver.reason) > 20 for waiver in waivers)


# Synthesize a bridge write side both ways, so the check also reads what Yosys itself writes
@pytest.mark.parametrize("running_reset, expected", [(1, 1), (0, 0)])
def test_synthesized_bridge(tmp_path, report, running_reset, expected):
    if shutil.which("yosys") is None:
        pytest.fail("yosys is not on PATH, so the synthesized case cannot run")
    netlist = tmp_path / "bridge.json"
    script = (f"read_slang -G RUNNING_RESET={running_reset} rtl/wrap/fpga/capraia_reset_sync.sv "
              f"tests/cases/reset_check/bridge.sv --top reset_check_bridge; "
              f"synth_ecp5 -nowidelut -top reset_check_bridge -json {netlist}")
    synthesis = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True, cwd=ROOT, timeout=240)
    assert synthesis.returncode == 0, synthesis.stdout + synthesis.stderr
    code, output = run(netlist, "--list")
    report(f"RUNNING_RESET={running_reset}: {output.splitlines()[-1]}")
    assert code == expected, output
    if expected:
        assert "into write_pointer[*]" in output
        assert "from running_seen" in output

# Epoch capture spread check on crafted routed designs

import json
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "capture_spread.py"
BITS = ["epoch", "early", "marker", "toggle"]


def write_design(folder, route_ns=None, drop_sink=None, no_window=False, logic=None):
    """Four clk_ref registers into the rise and fall capture flops of both receivers."""
    route_ns = route_ns or {}
    wires = []
    cells = []
    crossings = []
    for bit in BITS:
        source = f"u_epoch.{bit}_TRELLIS_FF_Q"
        wires.append(f"(INTERCONNECT clk_ref\\$tr_io/O {source}/CLK (1000:1100:1200) (1000:1100:1200))")
        cells.append(f'(CELL (CELLTYPE "TRELLIS_FF") (INSTANCE {source}) '
                     "(DELAY (ABSOLUTE (IOPATH CLK Q (329:362:395) (329:362:395)))))")
    for band, clock_net in ((0, "fe_l1_clock"), (1, "fe_l2_clock")):
        for edge, line, clock_edge in (("rise", 232, "posedge"), ("fall", 235, "negedge")):
            for index, bit in enumerate(BITS):
                sink = f"g_band[{band}].u_receiver.reference_{edge}_TRELLIS_FF_Q_{index}"
                if sink == drop_sink:
                    continue
                delay = route_ns.get((band, edge, bit), 1.0 + 0.05 * index)
                picoseconds = int(delay * 1000)
                escaped = sink.replace("[", "\\[").replace("]", "\\]")
                source = f"u_epoch.{bit}_TRELLIS_FF_Q"
                wires.append(f"(INTERCONNECT {source}/Q {escaped}/M ({picoseconds}:{picoseconds}:{picoseconds}) "
                             f"({picoseconds}:{picoseconds}:{picoseconds}))")
                wires.append(f"(INTERCONNECT \\$gbuf\\${clock_net}/CLKO {escaped}/CLK (0:0:0) (0:0:0))")
                check = "" if no_window else (f"(TIMINGCHECK (SETUPHOLD (posedge M) ({clock_edge} CLK) (0:0:0) "
                                              "(196:213:231)))")
                cells.append(f'(CELL (CELLTYPE "TRELLIS_FF") (INSTANCE {escaped}) '
                             f"(DELAY (ABSOLUTE (IOPATH CLK Q (329:362:395) (329:362:395)))) {check})")
                crossings.append({
                    "from_clock": "clk_ref_net", "to_clock": f"{clock_net}_net", "source": source,
                    "source_src": "rtl/proto/capraia_epoch_counter.sv:40", "sink": sink,
                    "sink_src": f"rtl/proto/capraia_receiver.sv:{line}", "port": "M",
                    "route_delay_ns": delay, "logic_levels": 1 if sink == logic else 0,
                })
    sdf = ['(DELAYFILE (SDFVERSION "3.0") (TIMESCALE 1 ps)',
           "(CELL (CELLTYPE \"top\") (INSTANCE ) (DELAY (ABSOLUTE " + " ".join(wires) + ")))"]
    sdf += cells + [")"]
    (folder / "routed.sdf").write_text("\n".join(sdf) + "\n")
    dump = {"registers": 40, "crossings": crossings,
            "clock_sources": {"clk_ref_net": "pin:clk_ref_pin", "fe_l1_clock_net": "pin:fe_l1_clock",
                              "fe_l2_clock_net": "pin:fe_l2_clock"}}
    (folder / "crossings.json").write_text(json.dumps(dump))


def run(folder, *extra):
    command = [sys.executable, str(SCRIPT), str(folder / "routed.sdf"), "--crossings", str(folder / "crossings.json"),
               "--markdown", str(folder / "spread.md"), *extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_even_routes_pass(tmp_path):
    write_design(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0
    assert "L1: 8 capture inputs" in result.stdout and "L2: 8 capture inputs" in result.stdout
    assert "| L1 | 8 | 0.416 |" in (tmp_path / "spread.md").read_text()


def test_late_epoch_level_fails(tmp_path):
    # epoch_level 4.5 ns behind reference_toggle passes the one-period bound of the crossing table
    write_design(tmp_path, route_ns={(0, "rise", "epoch"): 5.6})
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL L1: spread" in result.stdout
    assert "L2: 8 capture inputs" in result.stdout and "FAIL L2" not in result.stdout


def test_fall_flop_spread_counts(tmp_path):
    write_design(tmp_path, route_ns={(1, "fall", "toggle"): 5.5})
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL L2: spread" in result.stdout


@pytest.mark.parametrize("fault, expected", [
    ({"drop_sink": "g_band[0].u_receiver.reference_fall_TRELLIS_FF_Q_2"}, "7 capture inputs found"),
    ({"no_window": True}, "no setup or hold check"),
    ({"logic": "g_band[1].u_receiver.reference_rise_TRELLIS_FF_Q_0"}, "has logic before it"),
])
def test_incomplete_design_fails(tmp_path, fault, expected):
    write_design(tmp_path, **fault)
    result = run(tmp_path)
    assert result.returncode == 1
    assert expected in result.stdout


def test_missing_sdf_fails(tmp_path):
    write_design(tmp_path)
    (tmp_path / "routed.sdf").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL cannot read inputs" in result.stdout


def test_table_without_figures_fails(tmp_path):
    write_design(tmp_path)
    table = tmp_path / "table.csv"
    table.write_text("receiver,clock,reference_clock,sink_pattern,inputs,capture_tenths,jitter_ns,duty_ns,clock_skew_ns\n"
                     "L1,clk_fe_l1,clk_ref,reference_rise,8,3,,0.35,0.30\n")
    result = run(tmp_path, "--table", str(table))
    assert result.returncode == 1
    assert "has no jitter_ns" in result.stdout

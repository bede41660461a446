# SLVT share check on bad and good netlists

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_vt_share.py"


def run_check(netlist):
    return subprocess.run([sys.executable, str(CHECK), str(netlist)], capture_output=True, text=True)


def test_half_slvt_fails():
    result = run_check(ROOT / "tests" / "cases" / "vt_share_bad.v")
    print(result.stdout)
    assert result.returncode == 1 and result.stdout.startswith("FAIL")


def test_fillers_do_not_dilute_the_share():
    result = run_check(ROOT / "tests" / "cases" / "vt_share_fill_bad.v")
    print(result.stdout)
    assert result.returncode == 1
    assert "3 logic cells" in result.stdout and "10 taps, fillers and decaps left out" in result.stdout


def test_quarter_slvt_passes(tmp_path):
    cells = ["INVx1_ASAP7_75t_SL u0 (.A(a), .Y(n0));"]
    cells += [f"INVx1_ASAP7_75t_R u{index} (.A(a), .Y(n{index}));" for index in range(1, 4)]
    cells += [f"FILLERxp5_ASAP7_75t_SL fill{index} ();" for index in range(8)]
    netlist = tmp_path / "quarter.v"
    netlist.write_text("module quarter (input a);\n" + "\n".join(f"  {cell}" for cell in cells) + "\nendmodule\n")
    result = run_check(netlist)
    print(result.stdout)
    assert result.returncode == 0 and "SLVT 1 (25.0%" in result.stdout


def test_missing_netlist_fails(tmp_path):
    assert run_check(tmp_path / "absent.v").returncode == 1

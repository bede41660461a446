# QPP coefficient table of the front end against the model's table

import re
from pathlib import Path

from model.codes import QPP_TABLE

ROM = Path(__file__).resolve().parents[2] / "rtl" / "front" / "tdec_front_qpp_rom.sv"
ROW = re.compile(r"8'd(\d+)\s*:\s*coef <= \{9'd(\d+)\s*,\s*10'd(\d+)\s*\};\s*//\s*(\d+)")


def test_every_row_holds_its_size():
    rows = [tuple(int(field) for field in match.groups()) for match in ROW.finditer(ROM.read_text())]
    assert len(rows) == len(QPP_TABLE)
    for index, (row, (k, f1, f2)) in enumerate(zip(rows, QPP_TABLE)):
        assert row == (index, f1, f2, k), f"row {index}"

import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_port_drivers.py"
CASES = ROOT / "tests" / "cases" / "port_drivers"
GOOD = (CASES / "good.v").read_text()

SECOND_BUFFER = """  BUFx2 u_buf1 (
    .Y(scan_out[1]),
    .A(tie)
  );
"""
FIRST_BUFFER = """  BUFx2 u_buf0 (
    .Y(scan_out[0]),
    .A(tie)
  );
"""


def run(text):
    with tempfile.TemporaryDirectory() as folder:
        netlist = pathlib.Path(folder) / "netlist.v"
        netlist.write_text(text)
        return subprocess.run([sys.executable, str(SCRIPT), str(netlist), "--top", "top",
                               "--lef", str(CASES / "cells.lef"), "--own-buffer", r"scan_out\[\d+\]"],
                              capture_output=True, text=True)


def variant(old, new):
    assert old in GOOD
    return GOOD.replace(old, new)


class PortDriversTest(unittest.TestCase):

    def test_own_drivers_pass(self):
        result = run(GOOD)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS, 4 output port bits", result.stdout)

    def test_port_on_tie_cell_fails(self):
        result = run(variant(SECOND_BUFFER, "  TIELOx1 u_tie1 (\n    .L(scan_out[1])\n  );\n"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("scan_out[1]: driven by the tie cell u_tie1", result.stdout)

    def test_assigned_port_fails(self):
        result = run(variant(SECOND_BUFFER, "  assign scan_out[1] = scan_out[0];\n"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("joins a port to another net", result.stdout)

    def test_buffer_with_other_loads_fails(self):
        extra = "  DFF u_extra (\n    .CLK(clk),\n    .D(scan_out[0]),\n    .Q(ram[0])\n  );\n"
        result = run(variant(SECOND_BUFFER, extra + SECOND_BUFFER))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("its buffer u_buf0 also drives 1 cell pins", result.stdout)

    def test_flop_on_scan_port_fails(self):
        flop = "  DFF u_last (\n    .CLK(clk),\n    .D(d),\n    .Q(scan_out[0])\n  );\n"
        result = run(variant(FIRST_BUFFER, flop))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("not a buffer of its own", result.stdout)

    def test_cell_on_two_ports_fails(self):
        result = run(variant(".rd_out({ ram[1], q[1] })", ".rd_out({ q[0], q[1] })").replace(
            "    .Q(q[0])\n", "    .Q(ram[0])\n"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("u_ram drives 2 ports", result.stdout)

    def test_unparsed_line_fails(self):
        result = run(variant("    .Q(q[0])\n", "    .Q(q[0]) garbage\n"))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("unparsed connection", result.stdout)

    def test_cell_missing_from_lef_fails(self):
        result = run(variant("  TIELOx1 u_tie (", "  TIEHIx1 u_tie ("))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("is in no LEF", result.stdout)


if __name__ == "__main__":
    unittest.main()

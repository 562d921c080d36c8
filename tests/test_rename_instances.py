import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "rename_instances.py"

NETLIST = """\
module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  SDFHx1_ASAP7_75t_L spare_r0c00_14 (.CLK(clk),
    .D(d),
    .QN(n1));
  INVx2_ASAP7_75t_L spare_r0c00_0 (.A(n1),
    .Y(q));
endmodule
"""


class RenameTest(unittest.TestCase):
    def run_rename(self, names, netlist=NETLIST):
        with tempfile.TemporaryDirectory() as folder:
            folder = pathlib.Path(folder)
            (folder / "in.v").write_text(netlist)
            (folder / "names.txt").write_text(names)
            result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "in.v"), str(folder / "names.txt"),
                                     str(folder / "out.v")], capture_output=True, text=True)
            output = (folder / "out.v").read_text() if (folder / "out.v").exists() else None
        return result, output

    def test_escaped_register_name(self):
        result, output = self.run_rename("spare_r0c00_14 u_core.origin$_DFF_P_\n")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("SDFHx1_ASAP7_75t_L \\u_core.origin$_DFF_P_  (.CLK(clk),", output)
        self.assertNotIn("spare_r0c00_14", output)
        self.assertIn("spare_r0c00_0 (.A(n1),", output)

    def test_missing_instance_fails(self):
        result, output = self.run_rename("spare_r9c99_14 u_core.origin\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("declared 0 times", result.stderr)
        self.assertIsNone(output)

    def test_taken_name_fails(self):
        result, _ = self.run_rename("spare_r0c00_14 spare_r0c00_0\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("already an instance", result.stderr)

    def test_empty_list_fails(self):
        result, _ = self.run_rename("\n")
        self.assertNotEqual(result.returncode, 0)

    def test_bad_line_fails(self):
        result, _ = self.run_rename("spare_r0c00_14\n")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()

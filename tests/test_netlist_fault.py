import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "netlist_fault.py"

NETLIST = """\
module top (clk, d, q);
  input clk;
  input d;
  output q;
  wire n1;
  wire n2;
  SDFHx1_ASAP7_75t_R \\u_out.data[0]$_DFFE_PP_  (.CLK(clk),
    .QN(n1),
    .D(d),
    .SE(1'b0),
    .SI(n2));
  SDFHx1_ASAP7_75t_R \\u_out.data[1]$_DFFE_PP_  (.CLK(clk),
    .QN(n2),
    .D(d),
    .SE(1'b0),
    .SI(n1));
  INVx2_ASAP7_75t_L out_inverter (.A(n1),
    .Y(q));
endmodule
"""


class NetlistFaultTest(unittest.TestCase):
    def run_fault(self, instance, pin="D", value="0"):
        with tempfile.TemporaryDirectory() as folder:
            folder = pathlib.Path(folder)
            (folder / "in.v").write_text(NETLIST)
            result = subprocess.run([sys.executable, str(SCRIPT), str(folder / "in.v"), "--instance", instance,
                                     "--pin", pin, "--value", value, "--out", str(folder / "out.v")],
                                    capture_output=True, text=True)
            output = (folder / "out.v").read_text() if (folder / "out.v").exists() else None
        return result, output

    def test_register_pin_tied(self):
        result, output = self.run_fault("u_out.data[0]$_DFFE_PP_")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("net d", result.stdout)
        changed = [line for line in output.splitlines() if line not in NETLIST.splitlines()]
        self.assertEqual(changed, ["    .D(1'b0),"])
        self.assertEqual(output.count(".D(d)"), 1)

    def test_plain_name_tied_high(self):
        result, output = self.run_fault("out_inverter", pin="A", value="1")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("out_inverter (.A(1'b1),", output)

    def test_missing_instance_fails(self):
        result, output = self.run_fault("u_out.data[2]$_DFFE_PP_")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("0 instances", result.stderr)
        self.assertIsNone(output)

    def test_missing_pin_fails(self):
        result, output = self.run_fault("out_inverter", pin="B")
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(output)


if __name__ == "__main__":
    unittest.main()

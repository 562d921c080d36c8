import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "power_breakdown.py"
CASES = ROOT / "tests" / "cases" / "power_breakdown"
INPUTS = {
    "instances": "instances.tsv",
    "activity": "activity.tcl",
    "netlist": "final.v",
    "registers": "registers.tsv",
    "limits": "limits.toml",
}


def run(*extra, **changed):
    options = list(extra)
    for option, name in {**INPUTS, **changed}.items():
        options += [f"--{option}", str(CASES / name)]
    return subprocess.run([sys.executable, str(SCRIPT), *options], capture_output=True, text=True)


# A bad input is a good one with a single edit, written to a scratch folder
def variant(folder, source, name, edit):
    text = (CASES / source).read_text()
    changed = edit(text)
    assert changed != text, f"the edit leaves {source} unchanged"
    path = pathlib.Path(folder) / name
    path.write_text(changed)
    return str(path)


def without_column(text, column):
    rows = [line.split("\t") for line in text.splitlines()]
    index = rows[0].index(column)
    return "".join("\t".join(row[:index] + row[index + 1:]) + "\n" for row in rows)


def without_line(text, start):
    return "".join(line for line in text.splitlines(keepends=True) if not line.startswith(start))


class PowerBreakdownTest(unittest.TestCase):

    def test_good_inputs_reconcile(self):
        result = run()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS power reconciles to 18.271 mW within 0.01 mW", result.stdout)
        self.assertIn("power table 16.771 mW plus SRAM estimates 1.500 mW = 18.271 mW", result.stdout)

    # Both clock ports, sram_launch_delay1 and clk_cfg_delay_0
    def test_groups(self):
        result = run()
        self.assertRegex(result.stdout, r"(?m)^clock tree buffers +4 +3\.000 +1\.700 +0\.013 +4\.713 +25\.8$")
        self.assertRegex(result.stdout, r"(?m)^clock gates +2 +1\.000 +0\.500 +0\.004 +1\.504 ")
        self.assertRegex(result.stdout, r"(?m)^register clock pins +7 +5\.100 +0\.000 +0\.000 +5\.100 ")
        self.assertRegex(result.stdout, r"(?m)^register data +7 +1\.500 +1\.500 +0\.034 +3\.034 ")
        self.assertRegex(result.stdout, r"(?m)^combinational logic +5 .* 0\.707 ")
        self.assertRegex(result.stdout, r"(?m)^repair buffers +1 .* 0\.301 ")
        self.assertRegex(result.stdout, r"(?m)^hold buffers +1 .* 0\.071 ")
        self.assertRegex(result.stdout, r"(?m)^port buffers +2 .* 0\.202 ")
        self.assertRegex(result.stdout, r"(?m)^SRAM \(Liberty\) +1 .* 1\.139 ")
        self.assertRegex(result.stdout, r"(?m)^SRAM estimates +1 +- +- +- +1\.500 ")

    # Unnamed cells follow the registers, macros and clock gates they drive,
    # and clock buffers the registers below them
    def test_units(self):
        result = run()
        self.assertRegex(result.stdout, r"(?m)^alpha +5 +2 +3\.300 +0\.015 +0\.000 +3\.315 +75\.0$")
        self.assertRegex(result.stdout, r"(?m)^beta +5 +0 +2\.910 +0\.134 +1\.500 +4\.544 +-$")
        self.assertRegex(result.stdout, r"(?m)^cfg +5 +2 +2\.300 +0\.012 +0\.000 +2\.312 +0\.0$")
        self.assertRegex(result.stdout, r"(?m)^lanes +6 +3 +7\.650 +0\.027 +0\.000 +7\.677 +0\.0$")
        self.assertRegex(result.stdout, r"(?m)^top +2 +0 +0\.420 +0\.003 +0\.000 +0\.423 +-$")

    def test_report_is_written(self):
        with tempfile.TemporaryDirectory() as folder:
            out = pathlib.Path(folder) / "breakdown.rst"
            result = run("--out", str(out))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertEqual(out.read_text(), result.stdout.split("PASS")[0])

    def test_missing_column_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            bad = variant(folder, "instances.tsv", "instances_no_leakage.tsv",
                          lambda text: without_column(text, "leakage_w"))
            result = run(instances=bad)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("no column leakage_w", result.stderr)

    def test_instance_outside_the_netlist_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            bad = variant(folder, "instances.tsv", "instances_extra.tsv",
                          lambda text: text + "u_gamma.spare\tBUFx2_ASAP7_75t_R\t1e-05\t1e-05\t1e-06\t2.1e-05\n")
            result = run(instances=bad)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("u_gamma.spare (BUFx2_ASAP7_75t_R) of the power table is not in the netlist", result.stderr)

    def test_unparsed_activity_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            bad = variant(folder, "activity.tcl", "activity_garbled.tcl",
                          lambda text: text.replace('activity(clk_cfg)" {1e+09 0.5}', 'activity(clk_cfg)" {1e+09}'))
            result = run(activity=bad)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("activity_garbled.tcl:3: unparsed line", result.stderr)

    def test_unknown_cell_kind_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            bad = variant(folder, "final.v", "final_unknown_cell.v",
                          lambda text: text.replace(" INVx1_ASAP7_75t_R _20_ ", " LVLSHIFTx1_ASAP7_75t_R _20_ "))
            result = run(netlist=bad)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("unknown cell kind LVLSHIFTx1_ASAP7_75t_R", result.stderr)

    def test_register_without_clock_part_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            bad = variant(folder, "registers.tsv", "registers_short.tsv",
                          lambda text: without_line(text, "u_cfg.mode$_DFF_P_\t"))
            result = run(registers=bad)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("register u_cfg.mode$_DFF_P_ is not in the register table", result.stderr)

    def test_missing_file_fails(self):
        result = run(activity="absent.tcl")
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("absent.tcl", result.stderr)
        self.assertNotIn("PASS", result.stdout)


if __name__ == "__main__":
    unittest.main()

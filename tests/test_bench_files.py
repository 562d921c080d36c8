import json
import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "bench_files.py"
CELLS = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
NETLIST = ROOT / "tests" / "cases" / "scan_shift" / "good.v"


class BenchFilesTest(unittest.TestCase):
    def run_files(self, *options, design="design.json"):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        out = pathlib.Path(folder.name)
        result = subprocess.run([sys.executable, str(SCRIPT), design, "--out", str(out), *options], cwd=ROOT,
                                capture_output=True, text=True)
        files = (out / "files.f").read_text().split() if (out / "files.f").exists() else None
        runs = (out / "runs.txt").read_text().splitlines() if (out / "runs.txt").exists() else None
        return result, files, runs, out

    def test_rtl_runs(self):
        result, files, runs, out = self.run_files()
        self.assertEqual(result.returncode, 0, result.stderr)
        design = json.loads((ROOT / "design.json").read_text())
        self.assertEqual(files[-1], str(ROOT / "tb" / "kingklip_roi_tb.sv"))
        self.assertIn(str(ROOT / "rtl" / "kingklip_roi.sv"), files)
        self.assertIn(str(ROOT / "tb" / "models" / "fakeram7_256x256.v"), files)
        self.assertEqual(runs, design["bench"]["plusargs"])
        self.assertEqual((out / "period.txt").read_text().strip(), "0.678")

    @unittest.skipUnless(CELLS.is_dir(), "the kit's cell models are not installed")
    def test_netlist_takes_the_rtl_place(self):
        extra = str(ROOT / "tests" / "monitors" / "scan_hold.sv")
        result, files, runs, out = self.run_files("--netlist", str(NETLIST), "--cells", str(CELLS), "--extra", extra,
                                                  "--tests", "workload", "stress")
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertFalse([name for name in files if "/rtl/" in name])
        self.assertIn(str(CELLS / "asap7sc7p5t_SEQ_RVT_TT_220101.v"), files)
        self.assertEqual(files[-3:], [str(NETLIST), str(ROOT / "tb" / "kingklip_roi_tb.sv"), extra])
        self.assertIn("module SDFHx2_ASAP7_75t_L", (out / "cell_flavors.v").read_text())
        self.assertEqual(runs, ["+test=workload", "+test=stress +seed=10", "+test=stress +seed=11"])

    def test_unknown_test_fails(self):
        result, files, _, _ = self.run_files("--tests", "workload", "no_such_run")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no_such_run", result.stderr)
        self.assertIsNone(files)

    def test_missing_netlist_fails(self):
        result, files, _, _ = self.run_files("--netlist", "build/no_such_netlist.v", "--cells", str(CELLS))
        self.assertNotEqual(result.returncode, 0)
        self.assertIsNone(files)


if __name__ == "__main__":
    unittest.main()

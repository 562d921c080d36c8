import os
import pathlib
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_models.py"
CASES = ROOT / "tests" / "cases" / "compare_models"
LIBRARIES = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
GROUPS = ["mv_", "infer_req", "cfg_"]

# The open timer's own models keep one clock-to-output for both early and late
# and scalar checks, so the case's models stand up to 6 ps from its netlist.
# A model of the other corner is 10 to 120 ps away.
TOLERANCE = ["--tolerance-ps", "6"]


def libraries(corner):
    names = [f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
             f"asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz",
             f"asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib"]
    return [str(LIBRARIES / name) for name in names]


def compare(work, *options, sdc=CASES / "func.sdc"):
    return subprocess.run([sys.executable, str(SCRIPT), "--netlist", str(CASES / "tiny.v"), "--top", "tiny",
                           "--sdc", str(sdc), "--work", str(work), "--groups", *GROUPS, "--threads", "1",
                           *options],
                          capture_output=True, text=True, timeout=300)


def compare_reports(work, *options):
    return subprocess.run([sys.executable, str(SCRIPT), "--work", str(work), "--groups", *GROUPS, *options],
                          capture_output=True, text=True, timeout=60)


class CompareModelsTest(unittest.TestCase):

    # Models of the case at SS and FF, written by the open timer from the
    # case's constraints without the clock drivers
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.out = pathlib.Path(cls.folder.name)
        lines = (CASES / "func.sdc").read_text().splitlines()
        model_sdc = cls.out / "model.sdc"
        model_sdc.write_text("\n".join(line for line in lines
                                       if not (line.startswith("set_driving_cell") and "{clk_" in line)) + "\n")
        for corner in ("ss", "ff"):
            (cls.out / f"{corner}.libs").write_text("\n".join(libraries(corner.upper())) + "\n")
            environment = dict(os.environ, MODEL_LIBS=" ".join(libraries(corner.upper())),
                               MODEL_NETLIST=str(CASES / "tiny.v"), MODEL_TOP="tiny",
                               MODEL_SPEF=str(CASES / "tiny.spef"), MODEL_SDC=str(model_sdc),
                               MODEL_CORNER=corner, MODEL_LIB=str(cls.out / f"tiny_{corner}.lib"))
            subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(CASES / "write_model.tcl")],
                           env=environment, capture_output=True, check=True, timeout=120)
        cls.good_work = cls.out / "good"
        cls.good = compare(cls.good_work, *cls.corner("ss", "ss"), *cls.corner("ff", "ff"), *TOLERANCE)

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    @classmethod
    def corner(cls, name, model):
        return ["--corner", name, str(cls.out / f"tiny_{model}.lib"), str(CASES / "tiny.spef"),
                str(cls.out / f"{name}.libs")]

    # A copy of the good run's reports, with one report changed
    def edited_reports(self, name, edit):
        work = self.out / name
        shutil.copytree(self.good_work, work)
        report = work / "ss_block.rpt"
        report.write_text(edit(report.read_text()))
        return work

    def test_models_at_their_own_corners_pass(self):
        self.assertEqual(self.good.returncode, 0, self.good.stdout + self.good.stderr)
        self.assertIn("COMPARE MODELS PASS 20 figures within 6 ps or 1%", self.good.stdout)
        self.assertRegex(self.good.stdout, r"\ncfg_ +ff +clk-to-out max +\d")

    def test_fast_model_at_slow_corner_fails(self):
        result = compare(self.out / "wrong_corner", *self.corner("ss", "ff"), *TOLERANCE)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for group in GROUPS:
            self.assertIn(f"FAIL {group} ss clk-to-out max: model", result.stdout)
        self.assertIn("FAIL mv_ ss hold: model", result.stdout)
        self.assertIn("COMPARE MODELS FAIL", result.stdout)

    def test_group_without_ports_fails(self):
        result = compare(self.out / "no_ports", *self.corner("ss", "ss"), *TOLERANCE, "--groups", "mv_", "roi_")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL roi_ ss: no ports", result.stdout)

    def test_group_without_paths_fails(self):
        def empty_hold(text):
            start = text.index("=== mv_ hold")
            end = text.index("=== mv_ output_max")
            return text[:start] + "=== mv_ hold 2 ports\nNo paths found.\n\n" + text[end:]
        result = compare_reports(self.edited_reports("no_paths", empty_hold), "--reports", "ss", *TOLERANCE)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL mv_ ss hold: no paths in the block", result.stdout)

    def test_cut_report_fails(self):
        result = compare_reports(self.edited_reports("cut", lambda text: text.replace("=== end\n", "")),
                                 "--reports", "ss", *TOLERANCE)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("ss_block.rpt: cut short", result.stdout)

    def test_path_without_slack_fails(self):
        def drop_slack(text):
            lines = text.splitlines(keepends=True)
            first = next(index for index, line in enumerate(lines) if "slack (" in line)
            return "".join(lines[:first] + lines[first + 1:])
        result = compare_reports(self.edited_reports("no_slack", drop_slack), "--reports", "ss", *TOLERANCE)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("mv_ setup: path without slack", result.stdout)

    def test_missing_section_fails(self):
        result = compare_reports(self.edited_reports("no_section",
                                                     lambda text: text.replace("=== cfg_ hold", "=== cfg_ hald")),
                                 "--reports", "ss", *TOLERANCE)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("no section for cfg_ hold", result.stdout)

    def test_unparsed_line_fails(self):
        result = compare_reports(self.edited_reports("unparsed",
                                                     lambda text: "timer stopped early\n" + text),
                                 "--reports", "ss", *TOLERANCE)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("unparsed line 'timer stopped early'", result.stdout)

    def test_missing_report_fails(self):
        empty = self.out / "empty"
        empty.mkdir()
        result = compare_reports(empty, "--reports", "ss")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("ss_block.rpt: missing", result.stdout)

    def test_missing_model_fails(self):
        options = self.corner("ss", "ss")
        options[2] = str(self.out / "absent.lib")
        result = compare(self.out / "absent", *options)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("absent.lib: missing", result.stdout)

    def test_unknown_constraint_fails(self):
        sdc = self.out / "unknown.sdc"
        sdc.write_text((CASES / "func.sdc").read_text() + "set_port_fanout_number 4 [get_ports {cfg_wdata}]\n")
        result = compare(self.out / "unknown", *self.corner("ss", "ss"), sdc=sdc)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("unknown command 'set_port_fanout_number'", result.stdout)


if __name__ == "__main__":
    unittest.main()

import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flow_vs_signoff.py"
CASES = ROOT / "tests" / "cases" / "flow_vs_signoff"


def run(timing, report="report.json"):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / timing), str(CASES / report)],
                          capture_output=True, text=True)


class FlowVsSignoffTest(unittest.TestCase):

    def test_close_figures_pass(self):
        result = run("timing.txt")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS, 4 figures within 1.0 ps", result.stdout)
        self.assertIn("func   FF     hold        4.48         3.82        0.66", result.stdout)

    def test_distant_figures_fail(self):
        result = run("timing_off.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL, 4 beyond 1.0 ps", result.stdout)

    def test_unparsed_line_fails(self):
        result = run("timing_garbled.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("unparsed line", result.stdout)

    def test_missing_figure_fails(self):
        result = run("timing.txt", "timing.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)

    def test_corner_missing_from_report_fails(self):
        result = run("timing_shift.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("hold_slack_shift_SS_ns is not in the sign-off report", result.stdout)


    def test_skipped_check_is_named_with_its_reason(self):
        result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "timing_off.txt"),
                                 str(CASES / "report.json"), "--skip", "func", "hold", "a stated reason",
                                 "--skip", "func", "setup", "another reason"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("func hold not compared: a stated reason", result.stdout)
        self.assertIn("PASS, 0 figures", result.stdout)

    def test_skip_of_an_absent_check_fails(self):
        result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "timing.txt"),
                                 str(CASES / "report.json"), "--skip", "shift", "hold", "no such rows"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("nothing to skip for shift hold", result.stdout)


if __name__ == "__main__":
    unittest.main()

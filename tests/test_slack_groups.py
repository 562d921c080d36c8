import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "slack_groups.py"
CASES = ROOT / "tests" / "cases" / "slack_groups"


def run(case):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case)], capture_output=True, text=True)


class SlackGroupsTest(unittest.TestCase):

    def test_groups_of_a_report(self):
        result = run("good.txt")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("groups: 47 endpoints, worst 20.85 ps, 0 failing", result.stdout)
        self.assertIn("note: the timer said: [WARNING STA-1062]", result.stdout)
        lines = result.stdout.splitlines()
        by_end = lines[lines.index("BY ENDPOINT GROUP") + 2]
        self.assertTrue(by_end.startswith("lane accumulator "), by_end)
        self.assertRegex(result.stdout, r"u_feature_store\.g_bank\[3\] SRAM inputs +32\.17 +2 +0")
        self.assertRegex(result.stdout, r"u_feature_store\.g_bank\[2\] SRAM gate enable +30\.98")
        self.assertRegex(result.stdout, r"port out cfg_\* +269\.65")
        self.assertRegex(result.stdout, r"port in cfg_\* -> u_cfg_regs +71\.28")

    def test_unparsed_line_fails(self):
        result = run("bad.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("bad.txt:5: unparsed line", result.stderr)

    def test_missing_file_fails(self):
        result = run("absent.txt")
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()

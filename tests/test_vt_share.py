import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "vt_share.py"
CASES = ROOT / "tests" / "cases"


def run(case, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case), *options],
                          capture_output=True, text=True)


class VtShareTest(unittest.TestCase):

    def test_netlist_over_limit_fails(self):
        result = run("vt_share_over.v")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"(?m)^SLVT +3 +75.00%$")
        self.assertIn("FAIL SLVT share 75.00%", result.stdout)

    def test_netlist_within_limit_passes(self):
        result = run("vt_share_within.v")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS SLVT share 25.00%", result.stdout)

    def test_lower_limit_fails_the_same_netlist(self):
        result = run("vt_share_within.v", "--max-percent", "20")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)

    # Tap and fill cells and the SRAM macro are left out of the count
    def test_def_over_limit_fails(self):
        result = run("vt_share_over.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"(?m)^total +3$")
        self.assertIn("FAIL SLVT share 66.67%", result.stdout)

    def test_unended_section_cannot_pass(self):
        text = (CASES / "vt_share_over.def").read_text()
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "vt_share_unended.def"
            path.write_text(text.replace("END COMPONENTS\n", "", 1))
            result = run(path)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("section COMPONENTS has no end", result.stderr)
        self.assertNotIn("PASS", result.stdout)

    def test_empty_input_cannot_pass(self):
        result = subprocess.run([sys.executable, str(SCRIPT), "/dev/null"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 2)


if __name__ == "__main__":
    unittest.main()

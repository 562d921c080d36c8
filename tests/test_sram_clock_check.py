import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "sram_clock_check.py"
CASES = ROOT / "tests" / "cases" / "sram_clock"


def run(case, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case), "--macros", "2", *options],
                          capture_output=True, text=True)


class SramClockCheckTest(unittest.TestCase):

    def test_both_early_enough_passes(self):
        result = run("good.log")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS SRAM clock arrival: 2 SRAMs 46.0 to 60.0 ps ahead at FF", result.stdout)

    def test_late_sram_fails(self):
        result = run("late.log")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL u_bank[1].u_macro 39.0 ps ahead at FF, less than 45", result.stdout)

    def test_higher_margin_fails_the_good_report(self):
        result = run("good.log", "--min-ahead", "50")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)

    def test_missing_arrival_fails(self):
        result = run("no_registers.log")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("has no arrival", result.stdout)

    def test_missing_table_fails(self):
        result = run("no_table.log")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("0 SRAM clock tables", result.stdout)

    def test_wrong_macro_count_fails(self):
        result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "good.log")],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("2 SRAMs in the table, expected 14", result.stdout)

    def test_missing_file_fails(self):
        result = run("absent.log")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)

    def test_windows_met_pass(self):
        result = run("windows_good.log", "--windows")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS SRAM clock windows: inputs at least 3.0 ps and read paths at least 140.0 ps", result.stdout)

    def test_inputs_past_window_fail(self):
        result = run("windows_inputs_late.log", "--windows")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL u_bank[1].u_macro inputs miss setup at SS by 4.5 ps, past its window", result.stdout)

    def test_read_path_short_of_window_fails(self):
        result = run("windows_read_short.log", "--windows")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL u_bank[0].u_macro read path misses setup at SS by 2.0 ps", result.stdout)

    def test_windows_asked_without_table_fail(self):
        result = run("good.log", "--windows")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("0 SRAM clock window tables", result.stdout)

    def test_windows_ignored_without_option(self):
        result = run("windows_inputs_late.log")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()

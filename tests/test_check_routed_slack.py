import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_routed_slack.py"

GOOD = "".join(f"routed timing: corner {corner} mode {mode} setup 8.65 hold 8.84\n"
               for corner in ("WC", "TC", "BC") for mode in ("func", "shift"))
PATHS = ("new path: crossing corner BC mode func setup 469.30 hold 34.54\n"
         "new path: request_x_to_offset corner BC mode shift none\n"
         "spare gate: spare_r3c04_5 corner BC mode func setup 388.12 hold 57.43\n")


class RoutedSlackTest(unittest.TestCase):
    def run_check(self, *texts):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for index, text in enumerate(texts):
                path = pathlib.Path(folder) / f"report{index}.txt"
                path.write_text(text)
                paths.append(str(path))
            return subprocess.run([sys.executable, str(SCRIPT), *paths], capture_output=True, text=True)

    def test_good_reports_pass(self):
        result = self.run_check(GOOD, PATHS)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS 9 slacks read", result.stdout)

    def test_negative_hold_fails(self):
        result = self.run_check(GOOD, PATHS.replace("hold 34.54", "hold -17.07"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("crossing hold -17.07 ps at BC in func mode", result.stdout)

    def test_negative_setup_of_a_session_fails(self):
        result = self.run_check(GOOD.replace("corner WC mode func setup 8.65", "corner WC mode func setup -0.01", 1))
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_missing_session_fails(self):
        result = self.run_check(GOOD.replace("routed timing: corner TC mode shift setup 8.65 hold 8.84\n", ""))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no routed timing at TC in shift mode", result.stdout)

    def test_untimed_path_in_func_mode_fails(self):
        result = self.run_check(GOOD, "new path: select corner WC mode func none\n")
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_unreadable_line_fails(self):
        result = self.run_check(GOOD, "new path: crossing corner BC mode func setup 1.0 hold\n")
        self.assertEqual(result.returncode, 2, result.stdout)

    def test_missing_file_fails(self):
        result = subprocess.run([sys.executable, str(SCRIPT), "/nonexistent/report.txt"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main()

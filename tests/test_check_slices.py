import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_slices"
CASES = ROOT / "tests" / "cases"
RECORD = CASES / "slices_record.txt"


def run(case):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case), "--record", str(RECORD)],
                          capture_output=True, text=True)


class CheckSlicesTest(unittest.TestCase):

    def test_slices_in_place_pass(self):
        result = run("slices_good.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS 6 slice registers in 2 lanes", result.stdout)

    def test_moved_register_fails(self):
        result = run("slices_moved.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL g_lane[1].u_lane.product_sum[1][3]$_DFFE_PP_ is at 226.2600 95.3100 FS, "
                      "placed at 226.2060 95.3100 FS", result.stdout)

    def test_flipped_register_fails(self):
        result = run("slices_flipped.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("is at 206.6040 95.3100 N, placed at 206.6040 95.3100 FS", result.stdout)

    def test_unfixed_register_fails(self):
        result = run("slices_unfixed.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("accumulator[0][18]$_DFFE_PP_ is PLACED, not FIXED", result.stdout)

    def test_missing_fence_fails(self):
        result = run("slices_no_fence.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL region lane_1 is missing", result.stdout)

    def test_register_without_slice_position_fails(self):
        result = run("slices_unrecorded.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("bin_valid$_DFF_P_ (SDFHx1_ASAP7_75t_R) has no slice position", result.stdout)

    def test_unended_section_cannot_pass(self):
        text = (CASES / "slices_good.def").read_text()
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "slices_unended.def"
            path.write_text(text.replace("END COMPONENTS\n", "", 1))
            result = run(path)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("section COMPONENTS has no end", result.stderr)
        self.assertNotIn("PASS", result.stdout)

    def test_empty_record_cannot_pass(self):
        result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "slices_good.def"),
                                 "--record", "/dev/null"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 2)


if __name__ == "__main__":
    unittest.main()

import pathlib
import subprocess
import sys
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_chains"
CASES = ROOT / "tests" / "cases"


def run(case, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case), *options],
                          capture_output=True, text=True)


class CheckChainsTest(unittest.TestCase):

    # Chain 0 changes clock behind a lockup latch, chain 1 is clocked through a
    # clock gate and chain 2 passes a hold buffer
    def test_good_chains_pass(self):
        result = run("chains_good.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"(?m)^ +0 +2 +1 +true +u_cfg_regs\.rdata\[0\]\$_DFFE_PP_ ")
        self.assertIn("16 chains, 32 scan flops, lengths 2 to 2", result.stdout)
        self.assertIn("PASS 16 chains", result.stdout)

    def test_fifteen_chains_fail(self):
        result = run("chains_fifteen.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL 15 scan_in ports, 16 chains required", result.stdout)

    def test_unbalanced_lengths_fail(self):
        result = run("chains_unbalanced.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL lengths 2 to 3 differ by 50.00%, more than 5%", result.stdout)

    def test_clock_change_without_lockup_fails(self):
        result = run("chains_no_lockup.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("(clk_cfg) to u_unit.data[0][1]$_DFF_P_ (clk_core) without a lockup latch on clk_cfg",
                      result.stdout)

    def test_latch_of_another_kind_is_no_lockup(self):
        result = run("chains_good.def", "--lockup", "DHL*")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("without a lockup latch on clk_cfg", result.stdout)

    def test_chain_ending_on_first_stage_fails(self):
        result = run("chains_first_stage.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL chain 5: ends on synchronizer first stage u_reset_sync.first_stage$_DFF_P_",
                      result.stdout)

    def test_missing_file_cannot_pass(self):
        result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "no_such.def")],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 2)


if __name__ == "__main__":
    unittest.main()

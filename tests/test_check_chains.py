import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_chains"
CASES = ROOT / "tests" / "cases"


def run(case, *options):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case), *options],
                          capture_output=True, text=True)


def run_text(text, *options):
    with tempfile.TemporaryDirectory() as folder:
        path = pathlib.Path(folder) / "case.def"
        path.write_text(text)
        return run(path, *options)


def data_name(chain, index):
    return f"u_unit.data\\[{chain}\\]\\[{index}\\]$_DFF_P_"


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

    # A spare flop with its inputs on the data tie, outside every chain
    def test_spare_flop_off_the_chains_passes(self):
        text = (CASES / "chains_good.def").read_text()
        spare = "    - spare_r0c00_14 SDFHx1_ASAP7_75t_L + PLACED ( 34000 2000 ) N ;\n"
        edited = text.replace("END COMPONENTS", spare + "END COMPONENTS", 1)
        edited = edited.replace("( data_tie L )", "( data_tie L ) ( spare_r0c00_14 D ) ( spare_r0c00_14 SI )", 1)
        self.assertNotEqual(edited, text)
        result = run_text(edited)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("1 spare flops off the chains", result.stdout)

    def test_spare_flop_on_a_chain_fails(self):
        text = (CASES / "chains_good.def").read_text()
        edited = text.replace(data_name(4, 1), "spare_r0c00_14")
        self.assertNotEqual(edited, text)
        result = run_text(edited)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL spare flop spare_r0c00_14 is on a chain", result.stdout)

    def test_missing_file_cannot_pass(self):
        result = subprocess.run([sys.executable, str(SCRIPT), str(CASES / "no_such.def")],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 2)


if __name__ == "__main__":
    unittest.main()

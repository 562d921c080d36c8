import pathlib
import shutil
import subprocess
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "read_clocks"
LOGS = ("test-workload.log", "test-reload_seed-12.log")

GATE = "kingklip_roi_tb.dut.u_feature_store.g_bank[0].g_half[0].u_sram.u_gate"
ENABLE_NET = "  logic gate_enable;\n"
ENABLE_PIN = "    .ENA  (gate_enable),\n"
STALE_SET = "        if (reset_local || write_here) begin\n"


def read_clocks(rtl, folder):
    return subprocess.run(["make", "--no-print-directory", "-f", "tools/sim.mk", "read-clocks",
                           f"READ_CLOCKS_RTL={rtl}", f"READ_CLOCKS_DIR={folder}"],
                          cwd=ROOT, capture_output=True, text=True)


def fault_copy(name, file, changes):
    folder = WORK / name
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    source = folder / "rtl" / file
    text = source.read_text()
    for old, new in changes:
        if text.count(old) != 1:
            raise AssertionError(f"{file} no longer holds the line that the test changes: {old.strip()}")
        text = text.replace(old, new)
    source.write_text(text)
    return folder


class ReadClocksTest(unittest.TestCase):

    def check_fault(self, folder, failing):
        result = read_clocks((folder / "rtl").relative_to(ROOT), folder.relative_to(ROOT))
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        for name in LOGS:
            log = (folder / name).read_text()
            self.assertIn("\nBENCH PASS\n", log)
            self.assertIn("\nMONITOR FAIL ", log)
            self.assertNotIn("\nMONITOR PASS", log)
            for bank, half in failing:
                self.assertIn(f"\nMONITOR FAIL bank {bank} half {half}: ", log)
            self.assertEqual(log.count("\nMONITOR FAIL bank "), len(failing), log)

    def test_design_passes(self):
        folder = WORK / "design"
        result = read_clocks("rtl", folder.relative_to(ROOT))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        for name in LOGS:
            log = (folder / name).read_text()
            self.assertIn("\nBENCH PASS\n", log)
            self.assertIn("\nMONITOR PASS\n", log)
            self.assertRegex(log, r"MONITOR \d+ of \d+ feature reads served from the held word")

    # The gate wrapper is shared by every macro, so the copy holds the enable
    # only in the instance whose path matches.
    def test_enable_held_open_fails(self):
        held = f'  logic held;\n\n  initial held = $sformatf("%m") == "{GATE}";\n'
        folder = fault_copy("enable_held", "clock_gate.sv",
                            [(ENABLE_NET, ENABLE_NET + held), (ENABLE_PIN, "    .ENA  (held || gate_enable),\n")])
        self.check_fault(folder, [(0, 0)])

    def test_stale_flag_inverted_fails(self):
        folder = fault_copy("stale_inverted", "feature_store.sv",
                            [(STALE_SET, "        if (!reset_local || write_here) begin\n")])
        self.check_fault(folder, [(bank, half) for bank in range(4) for half in range(2)])

    def test_missing_design_fails(self):
        folder = WORK / "missing"
        if folder.exists():
            shutil.rmtree(folder)
        (folder / "rtl").mkdir(parents=True)
        result = read_clocks((folder / "rtl").relative_to(ROOT), folder.relative_to(ROOT))
        self.assertNotEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("read-clocks FAIL", result.stdout)


if __name__ == "__main__":
    unittest.main()

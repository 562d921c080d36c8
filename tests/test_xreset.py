import pathlib
import shutil
import subprocess
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "xreset"

# The read response valid of the AXI4-Lite slave, with its reset line
RESET_LINE = "      rvalid  <= 1'b0;\n"


def xreset(rtl, folder):
    return subprocess.run(["make", "--no-print-directory", "-f", "tools/sim.mk", "xreset", f"XRESET_RTL={rtl}",
                           f"XRESET_DIR={folder}"], cwd=ROOT, capture_output=True, text=True)


class XResetTest(unittest.TestCase):

    def test_design_passes(self):
        folder = WORK / "clean"
        result = xreset("rtl", folder.relative_to(ROOT))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("XRESET PASS", (folder / "xreset.log").read_text())

    def test_missing_handshake_reset_fails(self):
        folder = WORK / "fault"
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(ROOT / "rtl", folder / "rtl")
        source = folder / "rtl" / "cfg_regs.sv"
        text = source.read_text()
        self.assertEqual(text.count(RESET_LINE), 1, "the reset of rvalid is no longer where the test expects it")
        source.write_text(text.replace(RESET_LINE, ""))

        result = xreset((folder / "rtl").relative_to(ROOT), folder.relative_to(ROOT))
        log = (folder / "xreset.log").read_text()
        self.assertNotEqual(result.returncode, 0, log)
        self.assertIn("XRESET FAIL", log)
        self.assertRegex(log, r"cfg aw \S w \S ar \S b \S r x")


if __name__ == "__main__":
    unittest.main()

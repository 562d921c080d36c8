import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "floorplan_check.py"
CASES = ROOT / "tests" / "cases"


def run(case, config="floorplan_config.mk", pending="floorplan_pending", outline=None):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case),
                           "--config", str(CASES / config), "--pending", str(CASES / pending)]
                          + (["--outline", outline] if outline else []),
                          capture_output=True, text=True)


class FloorplanCheckTest(unittest.TestCase):

    def test_good_floorplan_passes_with_pending_utilization(self):
        result = run("floorplan_good.def")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"(?m)^OPEN utilization 16\.8% ")
        for item in ("outline", "placed", "macros_inside", "macro_orientation", "pin_channels",
                     "keepout", "pin_sides", "signal_layers", "supply_layers"):
            self.assertRegex(result.stdout, rf"(?m)^PASS {item} ")

    # Turned macro, a flop in its halo, a port on the east edge and one on M8,
    # supply pins on M5 and no M9 strap on VSS
    def test_bad_floorplan_fails_each_item(self):
        result = run("floorplan_bad.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL macro_orientation 0 of 1 upright u_roi_out.u_buffer.u_macro", result.stdout)
        self.assertIn("FAIL keepout halo 2 x 2 um, 1 cells inside u_roi_out.valid", result.stdout)
        self.assertIn("1 on the east edge roi_tvalid (east for south)", result.stdout)
        self.assertRegex(result.stdout, r"(?m)^FAIL signal_layers above M7: 0 settings, 1 ports, .* mv_tvalid$")
        self.assertIn("FAIL supply_layers straps on M8 M9 for VDD, supply pins on M5", result.stdout)
        self.assertIn("floorplan_check: 4 passed, 5 failed, 1 open", result.stdout)

    def test_routing_layer_above_m7_fails(self):
        result = run("floorplan_good.def", config="floorplan_config_m8.mk")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("MAX_ROUTING_LAYER=M8", result.stdout)

    def test_pending_row_that_passes_fails(self):
        result = run("floorplan_good.def", pending="floorplan_pending_stale")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL macro_orientation passes but is listed as pending", result.stdout)

    # A derived settings file reads its base first, then overrides it
    def test_included_settings_are_overridden(self):
        result = run("floorplan_good.def", config="floorplan_config_derived.mk")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("MAX_ROUTING_LAYER=M8", result.stdout)
        self.assertRegex(result.stdout, r"(?m)^PASS keepout halo 2 x 2 um")

    def test_include_that_cannot_be_followed_fails(self):
        result = run("floorplan_good.def", config="floorplan_config_bad_include.mk")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL floorplan check could not run", result.stdout)

    # Rows of another outline apply to it alone
    def test_pending_rows_by_outline(self):
        result = run("floorplan_good.def", pending="floorplan_pending_outlines")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"(?m)^OPEN utilization ")
        self.assertRegex(result.stdout, r"(?m)^PASS outline ")
        result = run("floorplan_good.def", pending="floorplan_pending_outlines", outline="other")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"(?m)^FAIL utilization ")
        self.assertIn("FAIL outline passes but is listed as pending", result.stdout)

    def test_unreadable_pin_cannot_pass(self):
        text = (CASES / "floorplan_good.def").read_text()
        self.assertIn("+ PLACED ( 50000 49930 ) N ;", text)
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "floorplan_bad_pin.def"
            path.write_text(text.replace("+ PLACED ( 50000 49930 ) N ;", "+ PLACED ( 50000 ) N ;", 1))
            result = run(path)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"^FAIL floorplan check could not run: DefError\('cannot read the place of pin ")

    def test_missing_input_cannot_pass(self):
        result = run("floorplan_missing.def")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL floorplan check could not run", result.stdout)


if __name__ == "__main__":
    unittest.main()

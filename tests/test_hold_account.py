import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "hold_account.py"
CASES = ROOT / "tests" / "cases" / "hold_account"


def groups(*extra, reports_bc="reports_BC.txt", power="instances.tsv", first="BC"):
    corners = {first: (CASES / "paths_BC.tsv", CASES / reports_bc) if first == "BC" else
               (CASES / "paths_WC.tsv", CASES / "reports_WC.txt")}
    if first == "BC":
        corners["WC"] = (CASES / "paths_WC.tsv", CASES / "reports_WC.txt")
    options = []
    for corner, (paths, reports) in corners.items():
        options += ["--corner", f"{corner}={paths},{reports}"]
    options += ["--power", str(power if pathlib.Path(str(power)).is_absolute() else CASES / power),
                "--lef", str(CASES / "cells.lef"), *extra]
    return subprocess.run([sys.executable, str(SCRIPT), "groups", *options], capture_output=True, text=True)


def row(output, title, group):
    lines = output.splitlines()
    start = lines.index(title)
    for line in lines[start + 4:]:
        if line.startswith("="):
            break
        if line.startswith(group + " "):
            return line[len(group):].split()
    raise AssertionError(f"no row {group} under {title}")


# A bad input is a good one with a single edit, written to a scratch folder
def variant(folder, source, edit):
    text = (CASES / source).read_text()
    changed = edit(text)
    assert changed != text, f"the edit leaves {source} unchanged"
    path = pathlib.Path(folder) / source
    path.write_text(changed)
    return path


class HoldAccountTest(unittest.TestCase):

    def test_groups_of_the_case(self):
        result = groups("--stage", f"cts={CASES / 'cts.def'}", "--last", "route",
                        "--removable", f"14={CASES / 'removable_14.txt'}",
                        "--removable", f"8={CASES / 'removable_8.txt'}")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("hold account: 15 hold buffers, 1.24 um2, 0.0024 mW", result.stdout)
        self.assertIn("endpoints reached 1 by 13 buffers, 2 by 2 buffers", result.stdout)
        # The four buffers ahead of remap46124/B serve the worst path through
        # it, from an input port, so input ports hold the five of the
        # det_tdata[39] path and these four
        self.assertEqual(row(result.stdout, "BY ENDPOINT GROUP", "input ports")[:4], ["9", "60.0%", "2", "0.74"])
        self.assertEqual(row(result.stdout, "BY ENDPOINT GROUP", "lane scan inputs")[:4], ["1", "6.7%", "1", "0.10"])
        self.assertEqual(row(result.stdout, "BY STAGE THAT PUT THEM IN", "input ports"), ["3", "6"])
        typical = row(result.stdout, "TYPICAL PATH AT FF, THE GROUP'S MEDIAN IN HOLD BUFFER DELAY (ps)",
                      "lane scan inputs")
        # launch, capture, CRPR, skew, data, required, hold buffers, slack
        self.assertEqual(typical[2:], ["228.9", "264.3", "20.9", "+14.5", "41.5", "14.8", "18.0", "(1)", "30.2"])
        typical = row(result.stdout, "TYPICAL PATH AT FF, THE GROUP'S MEDIAN IN HOLD BUFFER DELAY (ps)",
                      "input ports")
        self.assertEqual(typical[:2], ["u_track_table.beat_data[39]$_DFFE_PP_/D", "det_tdata[39]"])
        self.assertEqual(typical[2:], ["209.8", "234.6", "-0.0", "+24.8", "30.1", "14.7", "47.1", "(4)", "37.7"])
        # The lane scan input's one buffer can go only with 8 ps kept
        title = [line for line in result.stdout.splitlines() if line.startswith("GROUP MEDIANS AT FF")][0]
        medians = row(result.stdout, title, "lane scan inputs")
        self.assertEqual(medians[-6:], ["0", "0.00", "0.0000", "1", "0.10", "0.0009"])
        self.assertEqual(row(result.stdout, title, "all")[-6:], ["8", "0.64", "0.0015", "11", "0.89", "0.0024"])

    def test_typical_reports_are_written(self):
        with tempfile.TemporaryDirectory() as folder:
            typical = pathlib.Path(folder) / "typical.rpt"
            result = groups("--typical", str(typical))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            text = typical.read_text()
        self.assertIn("=== output ports\nStartpoint: u_reset_sync.reset$_DFF_P_", text)
        self.assertIn("75.648   slack (MET)", text)

    def test_unparsed_report_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            reports = variant(folder, "reports_BC.txt", lambda text: text.replace("library hold time",
                                                                                   "library hold time (?)", 1))
            result = groups(reports_bc=reports)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("unparsed line", result.stderr)

    def test_power_of_another_layout_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            power = variant(folder, "instances.tsv", lambda text: text.replace("hold54586\t", "hold54587\t"))
            result = groups(power=power)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("hold buffers differ: 1 only in the power table, 1 only in the timer's", result.stderr)

    def test_removable_buffer_of_another_layout_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            listed = variant(folder, "removable_14.txt", lambda text: text + "hold99999\n")
            result = groups("--removable", f"14={listed}")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("1 names that are no hold buffer of this layout, such as hold99999", result.stderr)

    def test_first_corner_must_be_fast(self):
        result = groups(first="WC")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("the first --corner must be BC", result.stderr)

    def test_cells_by_delay_per_area(self):
        result = subprocess.run(
            [sys.executable, str(SCRIPT), "cells", "--lib", str(CASES / "buffers_LVT_FF_case.lib"),
             str(CASES / "buffers_LVT_SS_case.lib"), "--lef", str(CASES / "cells.lef"),
             "--cells", r"^(BUFx2|HB1xp67)_ASAP7_75t_L$"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        # Tables linear in slew and load: 10 + 0.1 x 8 + 2 x (0.5 + 0.2) rising,
        # 2 more falling, twice the delays at SS
        self.assertRegex(result.stdout, r"BUFx2_ASAP7_75t_L +0\.0729 +0\.500 +13\.20 +24\.20 +8\.0 +181\.1 +1\.83")
        self.assertRegex(result.stdout, r"HB1xp67_ASAP7_75t_L +0\.0583 +0\.300 +21\.80 +41\.80 +8\.0 +373\.8 +1\.92")
        self.assertNotIn("INVx1", result.stdout)

    def test_cells_need_both_corners(self):
        result = subprocess.run(
            [sys.executable, str(SCRIPT), "cells", "--lib", str(CASES / "buffers_LVT_FF_case.lib"),
             "--lef", str(CASES / "cells.lef")], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("needs FF and SS libraries", result.stderr)

    def test_scan_links_by_clock_gate(self):
        result = subprocess.run(
            [sys.executable, str(SCRIPT), "links", "--netlist", str(CASES / "links.v"),
             "--def", str(CASES / "links.def"), "--chains", "2"], capture_output=True, text=True)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("links: 4 scan flops behind 2 clock gates", result.stdout)
        # second[0] to third crosses from gate_one to gate_two through hold7
        self.assertIn("3 from flop to flop, 1 between gates (1 with hold buffers), 2 within a gate "
                      "(0 with hold buffers)", result.stdout)
        self.assertIn("would have 2 gate groups", result.stdout)

    def test_scan_flop_missing_from_the_layout_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            layout = variant(folder, "links.def", lambda text: text.replace("    - fourth", "    - fifth"))
            result = subprocess.run(
                [sys.executable, str(SCRIPT), "links", "--netlist", str(CASES / "links.v"), "--def", str(layout)],
                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("1 scan flops not placed", result.stderr)


if __name__ == "__main__":
    unittest.main()

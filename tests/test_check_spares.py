import gzip
import importlib.util
import pathlib
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "check_spares.py"

specification = importlib.util.spec_from_file_location("check_spares", SCRIPT)
spares = importlib.util.module_from_spec(specification)
specification.loader.exec_module(spares)

SETTINGS = {
    "CORE_AREA": "0 0 120 60",
    "SPARE_PITCH": "20",
    "SPARE_MARGIN": "3",
    "SPARE_CELLS": "INVx2_ASAP7_75t_L:2 NAND2x2_ASAP7_75t_L:1 SDFHx1_ASAP7_75t_L:1",
    "SPARE_TIE_HIGH": "TIEHIx1_ASAP7_75t_L",
    "SPARE_TIE_LOW": "TIELOx1_ASAP7_75t_L",
    "SPARE_CFG_WEST": "30",
    "SPARE_LEGAL_DISTANCE": "10",
    "SPARE_REACH": "30",
    "LANE_BAND_X0": "40",
    "LANE_BAND_Y0": "19",
    "LANE_BAND_X1": "60",
    "LANE_BAND_Y1": "29",
}
INPUTS = {"INVx2_ASAP7_75t_L": ["A"], "NAND2x2_ASAP7_75t_L": ["A", "B"], "SDFHx1_ASAP7_75t_L": ["D", "SE", "SI"]}
WIDTHS = {"INVx2_ASAP7_75t_L": 0.216, "NAND2x2_ASAP7_75t_L": 0.54, "SDFHx1_ASAP7_75t_L": 1.35,
          "TIEHIx1_ASAP7_75t_L": 0.162, "TIELOx1_ASAP7_75t_L": 0.162}

# Rows in DEF units (x, y, sites of 54); the macro at x 78 to 111.25 um cuts each of them
ROWS = [(x, y, sites) for y in (9865, 23865, 29865, 49865) for x, sites in ((0, 1407), (113238, 125))]
REGIONS = {"lane_0": (40000, 19000, 50000, 29000), "lane_1": (50000, 19000, 60000, 29000)}

ORDINARY = """\
- u_ram fakeram7_64x256 + FIXED ( 78000 6600 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 9865 ) N ;
- FILLER_0 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 108 9865 ) N ;
- u_core.state\\[0\\] SDFHx1_ASAP7_75t_L + PLACED ( 20000 9865 ) N ;
- u_core.state\\[1\\] SDFHx1_ASAP7_75t_L + PLACED ( 60000 29865 ) FS ;
- u_core.inv INVx2_ASAP7_75t_L + PLACED ( 40000 9865 ) N ;
- u_core.nand NAND2x2_ASAP7_75t_L + PLACED ( 65000 49865 ) N ;
- g_lane\\[0\\].u_lane.sum NAND2x2_ASAP7_75t_L + PLACED ( 44000 21865 ) N + REGION lane_0 ;
"""
PORTS = """\
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL ;
- clk_cfg + NET clk_cfg + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_enable + NET scan_enable + DIRECTION INPUT + USE SIGNAL ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- lane_out + NET lane_out + DIRECTION OUTPUT + USE SIGNAL ;
"""
LOGIC = """\
- scan_in[0] ( PIN scan_in[0] ) ( u_core.state\\[0\\] SI ) + USE SIGNAL ;
- n_chain ( u_core.state\\[0\\] QN ) ( u_core.state\\[1\\] SI ) ( u_core.inv A ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_core.state\\[1\\] QN ) + USE SIGNAL ;
- scan_enable ( PIN scan_enable ) ( u_core.state\\[0\\] SE ) ( u_core.state\\[1\\] SE ) + USE SIGNAL ;
- data_in ( PIN data_in ) ( u_core.nand A ) ( g_lane\\[0\\].u_lane.sum A ) + USE SIGNAL ;
- n_inv ( u_core.inv Y ) ( u_core.nand B ) ( u_core.state\\[0\\] D ) + USE SIGNAL ;
- n_nand ( u_core.nand Y ) ( u_core.state\\[1\\] D ) ( g_lane\\[0\\].u_lane.sum B ) + USE SIGNAL ;
- lane_out ( PIN lane_out ) ( g_lane\\[0\\].u_lane.sum Y ) + USE SIGNAL ;
"""


def places():
    rows = [(x / 1000, y / 1000, sites * 54 / 1000, 0.27) for x, y, sites in ROWS]
    regions = {name: tuple(value / 1000 for value in box) for name, box in REGIONS.items()}
    return spares.plan(rows, regions, SETTINGS)


def config_text(settings):
    lines = ["# DESIGN", "export DESIGN_NAME = kingklip_roi", "", "# SPARE CELLS"]
    for name, value in settings.items():
        if name == "SPARE_CELLS":
            value = value.replace(" NAND", " \\\n  NAND")
        lines.append(f"export {name} = {value}")
    return "\n".join(lines) + "\n"


# Spares stand in a line across their group's place; gate inputs take the low
# and high ties in turn, flop inputs the low one
def layout_text():
    components = ORDINARY
    clock_loads = {"clk_core": [], "clk_cfg": []}
    tie_nets = ""
    contents = [entry.split(":") for entry in SETTINGS["SPARE_CELLS"].split()]
    contents = [master for master, count in contents for _ in range(int(count))]
    for label, x, y in places():
        cells = [("tie_high", SETTINGS["SPARE_TIE_HIGH"]), ("tie_low", SETTINGS["SPARE_TIE_LOW"])]
        cells += [(str(index), master) for index, master in enumerate(contents)]
        loads = {"high": [], "low": []}
        for position, (suffix, master) in enumerate(cells):
            name = f"spare_{label}_{suffix}"
            left = round((x + (position - 2.5) * 1.2 - WIDTHS[master] / 2) * 1000)
            components += f"- {name} {master} + SOURCE TIMING + PLACED ( {left} {round((y - 0.135) * 1000)} ) N ;\n"
            for turn, pin in enumerate(INPUTS.get(master, [])):
                level = "high" if turn % 2 and not master.startswith("SDF") else "low"
                loads[level].append(f"( {name} {pin} )")
            if master.startswith("SDF"):
                clock = "clk_cfg" if x < float(SETTINGS["SPARE_CFG_WEST"]) else "clk_core"
                clock_loads[clock].append(f"( {name} CLK )")
        tie_nets += f"- spare_{label}_high ( spare_{label}_tie_high H ) {' '.join(loads['high'])} + USE SIGNAL ;\n"
        tie_nets += f"- spare_{label}_low ( spare_{label}_tie_low L ) {' '.join(loads['low'])} + USE SIGNAL ;\n"

    clocks = (f"- clk_core ( PIN clk_core ) ( u_core.state\\[0\\] CLK ) ( u_core.state\\[1\\] CLK ) "
              f"{' '.join(clock_loads['clk_core'])} + USE CLOCK ;\n"
              f"- clk_cfg ( PIN clk_cfg ) {' '.join(clock_loads['clk_cfg'])} + USE CLOCK ;\n")
    nets = clocks + LOGIC + tie_nets
    rows = "".join(f"ROW ROW_{index} asap7sc7p5t {x} {y} {'N' if index % 2 else 'FS'} DO {sites} BY 1 STEP 54 0 ;\n"
                   for index, (x, y, sites) in enumerate(ROWS))
    regions = "".join(f"- {name} ( {x0} {y0} ) ( {x1} {y1} ) + TYPE FENCE ;\n"
                      for name, (x0, y0, x1, y1) in REGIONS.items())
    lane_1 = " ".join(f"spare_lane1_{suffix}" for suffix in ["tie_high", "tie_low", *map(str, range(len(contents)))])
    return (
        "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spares_test ;\n"
        "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 120000 60000 ) ;\n" + rows
        + f"REGIONS {len(REGIONS)} ;\n{regions}END REGIONS\n"
        + f"COMPONENTS {components.count(chr(10))} ;\n{components}END COMPONENTS\n"
        + f"PINS {PORTS.count(chr(10))} ;\n{PORTS}END PINS\n"
        + f"NETS {nets.count(chr(10))} ;\n{nets}END NETS\n"
        + "GROUPS 2 ;\n"
        + "- lane_0 g_lane\\[0\\].u_lane.* spare_lane0_*\n  + REGION lane_0 ;\n"
        + f"- lane_1 {lane_1} + REGION lane_1 ;\n"
        + "END GROUPS\nEND DESIGN\n")


GOOD = layout_text()


def changed(text, old, new, count=1):
    assert old in text, f"{old} is not in the layout"
    result = text.replace(old, new, count)
    assert result != text
    return result


def without_cell(text, name):
    result = re.sub(rf"(?m)^- {re.escape(name)} .*\n", "", text)
    result = re.sub(rf" \( {re.escape(name)} \w+ \)", "", result)
    assert result != text
    return result


def moved(text, prefix, dx):
    def shift(match):
        return f"{match.group(1)}( {int(match.group(2)) + dx} {match.group(3)} )"
    result = re.sub(rf"(?m)^(- {re.escape(prefix)}.*(?:PLACED|FIXED) )\( (\d+) (\d+) \)", shift, text)
    assert result != text
    return result


def add_net(text, line):
    return changed(text, "END NETS", f"{line}\nEND NETS")


# The change takes the inverter of group r2c03 from its tie net and has it
# drive u_core.nand B from n_inv
def with_used_inverter(text):
    text = changed(text, " ( spare_r2c03_0 A )", "")
    text = changed(text, "( u_core.inv Y )", "( u_core.inv Y ) ( spare_r2c03_0 A )")
    text = changed(text, " ( u_core.nand B )", "")
    return add_net(text, "- eco_0 ( spare_r2c03_0 Y ) ( u_core.nand B ) + USE SIGNAL ;")


ECO = with_used_inverter(GOOD)


class CheckSparesTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.config = pathlib.Path(self.folder.name) / "config.mk"
        self.config.write_text(config_text(SETTINGS))

    def run_check(self, text, name="spares.def", used=None):
        layout = pathlib.Path(self.folder.name) / name
        if name.endswith(".gz"):
            layout.write_bytes(gzip.compress(text.encode()))
        else:
            layout.write_text(text)
        options = []
        if used is not None:
            listed = pathlib.Path(self.folder.name) / "used.txt"
            listed.write_text("".join(f"{cell}\n" for cell in used))
            options = ["--used", str(listed)]
        return subprocess.run([sys.executable, str(SCRIPT), str(layout), "--config", str(self.config), *options],
                              capture_output=True, text=True)

    def assert_fails(self, text, *messages, used=None):
        result = self.run_check(text, used=used)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for message in messages:
            self.assertRegex(result.stdout, message)
        self.assertNotIn("PASS", result.stdout)

    # Column 4 falls on the macro and snaps next to column 3, row 1 column 2
    # lands beside the lane groups, and column 5 snaps east of the macro
    def test_good_layout_passes(self):
        result = self.run_check(GOOD)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("16 groups planned (2 in lane regions, 14 on the grid), 16 found", result.stdout)
        self.assertRegex(result.stdout, r"(?m)^lane0 +45\.000 +24\.000 +45\.\d+ +24\.\d+ +6  clk_core$")
        self.assertRegex(result.stdout, r"(?m)^r0c00 +10\.000 +10\.000 .* 6  clk_cfg$")
        self.assertRegex(result.stdout, r"(?m)^r1c05 +116\.238 +30\.000 .* 6  clk_core$")
        self.assertNotRegex(result.stdout, r"(?m)^(r0c04|r1c02|r1c04) ")
        self.assertRegex(result.stdout, r"(?m)^INVx2_ASAP7_75t_L +32 ")
        self.assertRegex(result.stdout, r"(?m)^total +96 +\d+\.\d+$")
        self.assertRegex(result.stdout, r"(?m)^  u_core +\d+\.\d um  u_core\.")
        self.assertIn("PASS 16 spare groups, 96 cells, largest reach", result.stdout)

    def test_gzipped_layout_passes(self):
        result = self.run_check(GOOD, "spares.def.gz")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_macros_and_physical_cells_need_no_spares(self):
        result = self.run_check(moved(moved(GOOD, "TAP_0", 300000), "u_ram", 300000))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    # Core 30 x 20 um at a pitch of 10: r0c02 snaps to x 19 beside r0c01 and is
    # dropped, r1c01 skips the narrow row at 14.6 and snaps to the next row's margin
    def test_plan_by_hand(self):
        settings = dict(SETTINGS, CORE_AREA="0 0 30 20", SPARE_PITCH="10", LANE_BAND_X0="22", LANE_BAND_Y0="4",
                        LANE_BAND_X1="30.5", LANE_BAND_Y1="6")
        rows = [(0, 4.5, 30, 1), (0, 14.5, 10.8, 1), (16, 14.5, 14, 1), (14.6, 14.5, 0.8, 1)]
        planned = spares.plan(rows, {"lane_0": (22, 2.5, 30, 7.5)}, settings)
        expected = [("lane0", 26, 5), ("r0c00", 5, 5), ("r0c01", 15, 5),
                    ("r1c00", 5, 15), ("r1c01", 19, 15), ("r1c02", 25, 15)]
        self.assertEqual([label for label, _, _ in planned], [label for label, _, _ in expected])
        for (_, x, y), (label, want_x, want_y) in zip(planned, expected):
            self.assertAlmostEqual(x, want_x, msg=label)
            self.assertAlmostEqual(y, want_y, msg=label)

    # With rows shorter than 12 um left out, r1c01 can no longer take the
    # 10.8 um row and moves to the next long one
    def test_plan_skips_short_rows(self):
        settings = dict(SETTINGS, CORE_AREA="0 0 30 20", SPARE_PITCH="10", LANE_BAND_X0="22", LANE_BAND_Y0="4",
                        LANE_BAND_X1="30.5", LANE_BAND_Y1="6", SPARE_SHORTEST_ROW="12")
        rows = [(0, 4.5, 30, 1), (0, 14.5, 10.8, 1), (16, 14.5, 14, 1), (14.6, 14.5, 0.8, 1)]
        planned = spares.plan(rows, {"lane_0": (22, 2.5, 30, 7.5)}, settings)
        self.assertEqual([label for label, _, _ in planned], ["lane0", "r0c00", "r0c01", "r1c01", "r1c02"])
        self.assertAlmostEqual(planned[3][1], 19)

    def test_removed_spare_fails(self):
        self.assert_fails(without_cell(GOOD, "spare_r1c03_1"),
                          r"FAIL counts: group r1c03 has 1 INVx2_ASAP7_75t_L, 2 planned")

    def test_input_driven_by_logic_fails(self):
        text = changed(GOOD, " ( spare_r0c01_2 A )", "")
        text = changed(text, "( u_core.inv Y )", "( u_core.inv Y ) ( spare_r0c01_2 A )")
        self.assertIn("( spare_r0c01_2 A )", text)
        self.assert_fails(text, r"FAIL inputs: spare_r0c01_2 A is on net n_inv driven by u_core\.inv Y, "
                                r"not by a tie cell of group r0c01")

    def test_lane_region_without_group_fails(self):
        text = GOOD
        for suffix in ("tie_high", "tie_low", "0", "1", "2", "3"):
            text = without_cell(text, f"spare_lane1_{suffix}")
        self.assert_fails(text, r"FAIL lanes: region lane_1 has no spare group lane1",
                          r"FAIL counts: group lane1 is missing")

    def test_output_loading_logic_fails(self):
        text = changed(GOOD, " ( u_core.nand B )", "")
        text = add_net(text, "- eco_0 ( spare_r2c02_0 Y ) ( u_core.nand B ) + USE SIGNAL ;")
        self.assert_fails(text, r"FAIL outputs: spare_r2c02_0 Y loads u_core\.nand B")

    def test_spare_flop_in_chain_fails(self):
        text = changed(GOOD, " ( spare_r0c03_3 SI )", "")
        text = changed(text, "( u_core.state\\[1\\] SI )", "( spare_r0c03_3 SI )")
        text = add_net(text, "- eco_chain ( spare_r0c03_3 QN ) ( u_core.state\\[1\\] SI ) + USE SIGNAL ;")
        self.assert_fails(text, r"FAIL scan: spare_r0c03_3 is on chain 0")

    def test_moved_group_fails(self):
        self.assert_fails(moved(GOOD, "spare_r1c01_", 15000),
                          r"FAIL place: spare_r1c01_\w+ is 1[5-9]\.\d um from its group's place "
                          r"\(30\.000, 30\.000\), more than 10")

    def test_flop_on_other_clock_fails(self):
        text = changed(GOOD, " ( spare_r0c00_3 CLK )", "")
        text = changed(text, "( PIN clk_core )", "( PIN clk_core ) ( spare_r0c00_3 CLK )")
        self.assert_fails(text, r"FAIL clocks: spare_r0c00_3 CLK traces to clk_core, not clk_cfg")

    def test_tie_net_reaching_logic_fails(self):
        text = changed(GOOD, " ( u_core.nand B )", "")
        text = changed(text, "( spare_r1c05_tie_high H )", "( spare_r1c05_tie_high H ) ( u_core.nand B )")
        self.assert_fails(text, r"FAIL inputs: tie net spare_r1c05_high reaches u_core\.nand B")

    def test_cell_out_of_reach_fails(self):
        self.assert_fails(moved(GOOD, "u_core.nand", 135000),
                          r"FAIL reach: u_core\.nand is 84\.0 um from the nearest spare group, more than 30")

    # Used spares
    def test_used_spare_off_the_list_fails(self):
        self.assert_fails(ECO, r"FAIL inputs: spare_r2c03_0 A is on net n_inv driven by u_core\.inv Y",
                          r"FAIL outputs: spare_r2c03_0 Y loads u_core\.nand B", used=[])

    def test_unlisted_spare_driven_by_logic_fails(self):
        text = changed(ECO, " ( spare_r0c01_2 A )", "")
        text = changed(text, "( u_core.inv Y )", "( u_core.inv Y ) ( spare_r0c01_2 A )")
        result = self.run_check(text, used=["spare_r2c03_0"])
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL inputs: spare_r0c01_2 A is on net n_inv driven by u_core.inv Y", result.stdout)
        self.assertNotRegex(result.stdout, r"FAIL .*spare_r2c03_0")

    def test_listed_unused_spare_fails(self):
        self.assert_fails(ECO, r"FAIL used: spare_r1c03_1 is listed as used but is still tied and unloaded",
                          used=["spare_r2c03_0", "spare_r1c03_1"])

    def test_listed_tie_or_other_cell_fails(self):
        self.assert_fails(ECO, r"FAIL used: spare_r2c03_tie_low is listed as used but is a tie cell",
                          r"FAIL used: u_core\.inv is listed as used but is no spare",
                          r"FAIL used: spare_r9c09_0 is listed as used but is no cell of the layout",
                          used=["spare_r2c03_0", "spare_r2c03_tie_low", "u_core.inv", "spare_r9c09_0"])

    # u_core's cells lie nearest to groups r0c01, r0c02, lane1 and r2c03, with
    # four gates and a flop in each
    def test_used_spares_listed_pass(self):
        result = self.run_check(ECO, used=["# release 1.2.1", "spare_r2c03_0"])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("spares used 1, left 63", result.stdout)
        self.assertRegex(result.stdout, r"(?m)^u_core +4 +16 +1 +15$")
        self.assertRegex(result.stdout, r"(?m)^INVx2_ASAP7_75t_L +32 +1 +31$")
        self.assertRegex(result.stdout, r"(?m)^NAND2x2_ASAP7_75t_L +16 +0 +16$")
        self.assertRegex(result.stdout, r"(?m)^total +96 ")
        self.assertIn("PASS 16 spare groups, 96 cells, 1 used, largest reach", result.stdout)

    def test_missing_used_list_cannot_pass(self):
        layout = pathlib.Path(self.folder.name) / "spares.def"
        layout.write_text(ECO)
        result = subprocess.run([sys.executable, str(SCRIPT), str(layout), "--config", str(self.config),
                                 "--used", str(pathlib.Path(self.folder.name) / "none.txt")],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("none.txt", result.stderr)

    def test_missing_layout_cannot_pass(self):
        result = subprocess.run([sys.executable, str(SCRIPT), str(pathlib.Path(self.folder.name) / "none.def"),
                                 "--config", str(self.config)], capture_output=True, text=True)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)

    def test_layout_without_rows_cannot_pass(self):
        text = re.sub(r"(?m)^ROW .*\n", "", GOOD)
        self.assertNotEqual(text, GOOD)
        result = self.run_check(text)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("no rows", result.stderr)

    def test_missing_setting_cannot_pass(self):
        settings = {name: value for name, value in SETTINGS.items() if name != "SPARE_REACH"}
        self.config.write_text(config_text(settings))
        result = self.run_check(GOOD)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("does not set SPARE_REACH", result.stderr)


if __name__ == "__main__":
    unittest.main()

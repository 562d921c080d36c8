import importlib.util
import json
import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_layers.py"

specification = importlib.util.spec_from_file_location("compare_layers", SCRIPT)
compare = importlib.util.module_from_spec(specification)
specification.loader.exec_module(compare)

COMPONENTS = {
    "u_drive": ("INVx2_ASAP7_75t_L", 1080, 1080, "N"),
    "FILLER_0": ("FILLERxp5_ASAP7_75t_L", 2160, 1080, "N"),
    "u_load": ("NAND2x2_ASAP7_75t_L", 4320, 1080, "N"),
    "spare_r0c00_0": ("INVx2_ASAP7_75t_L", 8640, 1080, "FS"),
}
PINS = """\
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -60 ) ( 12 60 ) + PLACED ( 500 0 ) N ;
- data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -60 ) ( 12 60 ) + PLACED ( 9500 0 ) N ;
"""
SPECIAL = """\
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 )
  NEW M2 0 + SHAPE STRIPE ( 5000 1080 ) VIA12
  NEW M2 0 + SHAPE STRIPE ( 7000 1080 ) VIA12 DO 3 BY 1 STEP 36 0 ;
"""

# Each net's routing as wires (layer, x0, y0, x1, y1) and vias (name, x, y).
# The change takes n_eco, and n_next runs beside it on M3
NETS = {
    "data_in": ("( PIN data_in ) ( u_drive A )",
                [("M4", 500, 60, 500, 600), ("VIA34", 500, 600), ("M3", 500, 600, 1200, 600), ("VIA23", 1200, 600),
                 ("M2", 1200, 600, 1200, 1200), ("VIA12", 1200, 1200)]),
    "n_mid": ("( u_drive Y ) ( u_load A )",
              [("VIA12", 1400, 1300), ("M2", 1400, 1300, 4400, 1300), ("VIA12", 4400, 1300)]),
    "n_eco": ("( spare_r0c00_0 Y ) ( u_load B )",
              [("VIA12", 8700, 1000), ("VIA23", 8700, 1000), ("M3", 8700, 1000, 8700, 2000),
               ("M3", 8700, 2000, 4500, 2000), ("VIA23", 4500, 2000), ("VIA12", 4500, 2000)]),
    "n_next": ("( u_load Y ) ( PIN data_out )",
               [("VIA12", 4600, 1100), ("VIA23", 4600, 1100), ("M3", 4600, 1100, 4600, 2200),
                ("M3", 4600, 2200, 9500, 2200), ("VIA34", 9500, 2200), ("M4", 9500, 2200, 9500, 60)]),
}
ECO_ROUTE = [("VIA12", 8700, 1000), ("VIA23", 8700, 1000), ("M3", 8700, 1000, 8700, 2500),
             ("M3", 8700, 2500, 4500, 2500), ("M3", 4500, 2500, 4500, 2000), ("VIA23", 4500, 2000),
             ("VIA12", 4500, 2000)]


def route_text(route):
    paths = []
    for step in route:
        if len(step) == 5:
            layer, x0, y0, x1, y1 = step
            paths.append(f"{layer} ( {x0} {y0} ) ( {x1 if x1 != x0 else '*'} {y1 if y1 != y0 else '*'} )")
        else:
            via, x, y = step
            layer = compare.read_technology(compare.TECH_LEF)[1][via][0]
            paths.append(f"{layer} ( {x} {y} ) {via}")
    return "\n    + ROUTED " + "\n    NEW ".join(paths) if paths else ""


def layout_text(nets=NETS, components=COMPONENTS):
    placed = "".join(f"- {name} {master} + PLACED ( {x} {y} ) {orientation} ;\n"
                     for name, (master, x, y, orientation) in components.items())
    wired = "".join(f"- {name} {connections} + USE SIGNAL{route_text(route)} ;\n"
                    for name, (connections, route) in nets.items())
    return ("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN layers_test ;\n"
            "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 3000 ) ;\n"
            "VIAS 1 ;\n- VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 )\n"
            "  + RECT V2 ( -9 -9 ) ( 9 9 ) ;\nEND VIAS\n"
            f"COMPONENTS {len(components)} ;\n{placed}END COMPONENTS\n"
            f"PINS 2 ;\n{PINS}END PINS\n"
            f"SPECIALNETS 1 ;\n{SPECIAL}END SPECIALNETS\n"
            f"NETS {len(nets)} ;\n{wired}END NETS\nEND DESIGN\n")


def with_route(name, route):
    nets = dict(NETS)
    nets[name] = (NETS[name][0], route)
    return nets


def changed(text, old, new):
    assert old in text, f"{old} is not in the layout"
    return text.replace(old, new, 1)


GOOD = layout_text()
ECO = layout_text(with_route("n_eco", ECO_ROUTE))

# GDS layouts are drawn from the same routes: wires as boxes half a width
# beyond their ends, vias and cells as instances
BUILDER = """
import json
import sys
import klayout.db as db

spec = json.load(open(sys.argv[1]))
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("layers_test")
cells = {}
for name, boxes in spec["cells"].items():
    cells[name] = layout.create_cell(name)
    for layer, datatype, box in boxes:
        cells[name].shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
for layer, datatype, box in spec["boxes"]:
    top.shapes(layout.layer(layer, datatype)).insert(db.Box(*box))
for name, x, y, rotation, mirror in spec["instances"]:
    top.insert(db.CellInstArray(cells[name].cell_index(), db.Trans(rotation, mirror, x, y)))
layout.write(sys.argv[2])
"""
TURNS = {"N": (0, False), "FS": (0, True)}


def gds_spec(nets=NETS, components=COMPONENTS, extra=()):
    layers, vias = compare.read_technology(compare.TECH_LEF)
    numbers = {name: layer for layer, name in compare.read_layer_names(compare.TECHNOLOGY).items()}
    cells = {f"VIA_{name}": [(*numbers[layer], (-9, -9, 9, 9)) for layer in vias[name]]
             for name in ("VIA12", "VIA23", "VIA34")}
    boxes = []
    instances = []
    for master, x, y, orientation in components.values():
        cells[master] = [(*numbers["M1"], (0, 0, 216, 270))]
        instances.append((master, x, y, *TURNS[orientation]))
    for _, route in nets.values():
        for step in route:
            if len(step) == 5:
                layer, x0, y0, x1, y1 = step
                box = (min(x0, x1) - 9, min(y0, y1) - 9, max(x0, x1) + 9, max(y0, y1) + 9)
                boxes.append((*numbers[layer], box))
            else:
                instances.append((f"VIA_{step[0]}", step[1], step[2], 0, False))
    boxes += [(*numbers[layer], box) for layer, box in extra]
    return {"cells": cells, "boxes": boxes, "instances": instances}


def klayout_python():
    for candidate in (sys.executable, os.environ.get("PYTHON_EXE", "")):
        if candidate and subprocess.run([candidate, "-c", "import klayout.db"], capture_output=True).returncode == 0:
            return candidate
    return None


class CompareLayersTest(unittest.TestCase):

    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = pathlib.Path(folder.name)
        self.listed = self.folder / "changed_nets.txt"
        self.listed.write_text("n_eco\n")

    def write(self, name, text):
        path = self.folder / name
        path.write_text(text)
        return path

    def run_compare(self, base, eco, *options, python=sys.executable, environment=None):
        command = [python, str(SCRIPT), str(self.write("base.def", base)), str(self.write("eco.def", eco)),
                   "--changed-nets", str(self.listed), *options]
        return subprocess.run(command, capture_output=True, text=True, env=environment)

    def assert_passes(self, result, layers):
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn(f"changed layers: {layers}", result.stdout)
        self.assertIn("PASS", result.stdout)

    def assert_fails(self, result, *messages):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        for message in messages:
            self.assertRegex(result.stdout, message)
        self.assertNotIn("PASS", result.stdout)

    # DEF
    def test_identical_layouts_pass(self):
        result = self.run_compare(GOOD, GOOD)
        self.assert_passes(result, "none (0 masks)")
        self.assertRegex(result.stdout, r"(?m)^M3 +0 +0  same$")
        self.assertIn("listed nets 1: 0 changed, 0 new, 0 removed, 1 unchanged", result.stdout)

    def test_changed_net_on_m3_passes(self):
        result = self.run_compare(GOOD, ECO, "--expect-layers", "M3")
        self.assert_passes(result, "M3 (1 mask)")
        self.assertRegex(result.stdout, r"(?m)^M3 +2 +3  changed$")
        self.assertRegex(result.stdout, r"(?m)^V2 +0 +0  same$")
        self.assertIn("listed nets 1: 1 changed", result.stdout)

    def test_other_expected_layers_fail(self):
        self.assert_fails(self.run_compare(GOOD, ECO, "--expect-layers", "M2,V2,M3"),
                          r"FAIL layers: changed layers M3, expected M2 V2 M3")

    def test_changed_net_off_the_list_fails(self):
        self.listed.write_text("")
        self.assert_fails(self.run_compare(GOOD, ECO),
                          r"FAIL nets: net n_eco M3: 2 shapes only in the base layout, 3 only in the ECO layout, "
                          r"first base wire M3 \( 4500 2000 \) \( 8700 2000 \)")

    def test_moved_neighbour_wire_fails(self):
        route = [("VIA12", 4600, 1100), ("VIA23", 4600, 1100), ("M3", 4600, 1100, 4636, 1100),
                 ("M3", 4636, 1100, 4636, 2200), ("M3", 4636, 2200, 9500, 2200), ("VIA34", 9500, 2200),
                 ("M4", 9500, 2200, 9500, 60)]
        eco = layout_text(dict(with_route("n_eco", ECO_ROUTE), n_next=(NETS["n_next"][0], route)))
        self.assert_fails(self.run_compare(GOOD, eco),
                          r"FAIL nets: net n_next M3: 2 shapes only in the base layout, 3 only in the ECO layout, "
                          r"first base wire M3 \( 4600 1100 \) \( 4600 2200 \)")

    def test_moved_component_fails(self):
        components = dict(COMPONENTS, u_load=("NAND2x2_ASAP7_75t_L", 4374, 1080, "N"))
        self.assert_fails(self.run_compare(GOOD, layout_text(with_route("n_eco", ECO_ROUTE), components)),
                          r"FAIL components: component u_load is NAND2x2_ASAP7_75t_L PLACED 4320 1080 N in the "
                          r"base layout and NAND2x2_ASAP7_75t_L PLACED 4374 1080 N in the ECO layout")

    def test_resized_component_fails(self):
        components = dict(COMPONENTS, spare_r0c00_0=("INVx3_ASAP7_75t_L", 8640, 1080, "FS"))
        self.assert_fails(self.run_compare(GOOD, layout_text(with_route("n_eco", ECO_ROUTE), components)),
                          r"FAIL components: component spare_r0c00_0 is INVx2_ASAP7_75t_L .* and INVx3_ASAP7_75t_L")

    def test_fixed_component_fails(self):
        eco = changed(ECO, "- FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED", "- FILLER_0 FILLERxp5_ASAP7_75t_L + FIXED")
        self.assert_fails(self.run_compare(GOOD, eco), r"FAIL components: component FILLER_0 is .* PLACED .* FIXED")

    def test_net_appearing_off_the_list_fails(self):
        nets = dict(with_route("n_eco", ECO_ROUTE), n_extra=("( u_load Y )", [("M2", 4600, 1500, 5000, 1500)]))
        self.assert_fails(self.run_compare(GOOD, layout_text(nets)),
                          r"FAIL nets: net n_extra is only in the ECO layout")

    def test_net_appearing_on_the_list_passes(self):
        self.listed.write_text("# the change\nn_eco\nn_extra\n")
        nets = dict(with_route("n_eco", ECO_ROUTE), n_extra=("( u_load Y )", [("M2", 4600, 1500, 5000, 1500)]))
        result = self.run_compare(GOOD, layout_text(nets))
        self.assert_passes(result, "M2 M3 (2 masks)")
        self.assertIn("listed nets 2: 1 changed, 1 new, 0 removed, 0 unchanged", result.stdout)

    def test_renamed_net_changes_no_mask(self):
        self.listed.write_text("n_eco\nn_renamed\n")
        nets = {("n_renamed" if name == "n_eco" else name): net for name, net in NETS.items()}
        result = self.run_compare(GOOD, layout_text(nets))
        self.assert_passes(result, "none (0 masks)")
        self.assertIn("listed nets 2: 0 changed, 1 new, 1 removed, 0 unchanged", result.stdout)

    def test_other_connections_fail(self):
        eco = changed(ECO, "- n_mid ( u_drive Y ) ( u_load A )", "- n_mid ( u_drive Y ) ( u_load B )")
        self.assert_fails(self.run_compare(GOOD, eco), r"FAIL nets: net n_mid connects other pins")

    def test_changed_pin_and_special_net_fail(self):
        eco = changed(ECO, "PLACED ( 9500 0 )", "PLACED ( 9536 0 )")
        eco = changed(eco, "( 5000 1080 ) VIA12", "( 5036 1080 ) VIA12")
        self.assert_fails(self.run_compare(GOOD, eco), r"FAIL pins: pin data_out differs",
                          r"FAIL specialnets: special net VDD V1: 1 shapes only in the base layout, 1 only in the "
                          r"ECO layout, first base via VIA12 at \( 5000 1080 \) N")

    # One path through its vias is the same routing as separate pieces
    def test_net_written_as_one_path_passes(self):
        old = route_text(NETS["n_next"][1])
        self.assertIn(old, ECO)
        eco = changed(ECO, old, "\n    + ROUTED M2 ( 4600 1100 ) VIA23 ( * 2200 ) ( 9500 * ) VIA34 ( * 60 )"
                                "\n    NEW M1 ( 4600 1100 ) VIA12")
        self.assert_passes(self.run_compare(GOOD, eco), "M3 (1 mask)")

    def test_via_of_the_def_counts_on_its_layers(self):
        eco = changed(ECO, "( 4500 2000 ) VIA23", "( 4500 2000 ) VIA23_1_3_36_36")
        self.assert_passes(self.run_compare(GOOD, eco, "--expect-layers", "M2,V2,M3"), "M2 V2 M3 (3 masks)")

    def test_unreadable_routing_cannot_pass(self):
        result = self.run_compare(GOOD, changed(ECO, "( 9500 2200 ) VIA34", "( 9500 2200 ) VIA99"))
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("cannot read the routing of net n_next", result.stderr)
        result = self.run_compare(GOOD, changed(ECO, "M3 ( 4600 1100 ) ( * 2200 )", "M3 ( 4600 1100 ) ( * )"))
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)

    def test_empty_nets_cannot_pass(self):
        empty = layout_text({})
        self.assertIn("NETS 0 ;\nEND NETS", empty)
        result = self.run_compare(GOOD, empty)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("no nets", result.stderr)

    def test_missing_files_cannot_pass(self):
        command = [sys.executable, str(SCRIPT), str(self.write("base.def", GOOD)), str(self.folder / "none.def"),
                   "--changed-nets", str(self.listed)]
        result = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        command[-1] = str(self.folder / "none.txt")
        command[3] = str(self.write("eco.def", ECO))
        result = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)

    def test_listed_net_in_neither_layout_fails(self):
        self.listed.write_text("n_eco\nn_typo\n")
        self.assert_fails(self.run_compare(GOOD, ECO), r"FAIL nets: listed net n_typo is in neither layout")

    # GDS
    def run_gds(self, base_spec, eco_spec, *options):
        python = klayout_python()
        self.assertIsNotNone(python, "neither this Python nor $PYTHON_EXE imports klayout.db")
        files = []
        for name, spec in (("base", base_spec), ("eco", eco_spec)):
            self.write(f"{name}.json", json.dumps(spec))
            subprocess.run([python, "-c", BUILDER, str(self.folder / f"{name}.json"), str(self.folder / f"{name}.gds")],
                           check=True)
            files.append(str(self.folder / f"{name}.gds"))
        return python, files

    def test_gds_of_identical_layouts_passes(self):
        python, files = self.run_gds(gds_spec(), gds_spec())
        result = self.run_compare(GOOD, GOOD, "--gds", *files, python=python)
        self.assert_passes(result, "none (0 masks)")
        self.assertIn("GDS changed layers: none (0 masks)", result.stdout)

    def test_gds_of_changed_net_on_m3_passes(self):
        python, files = self.run_gds(gds_spec(), gds_spec(with_route("n_eco", ECO_ROUTE)))
        result = self.run_compare(GOOD, ECO, "--gds", *files, "--expect-layers", "M3", python=python)
        self.assert_passes(result, "M3 (1 mask)")
        self.assertRegex(result.stdout, r"(?m)^ *30/0 +M3 +2 +3  base \(\d+,\d+;\d+,\d+\) in cell layers_test$")
        self.assertIn("GDS changed layers: M3 (1 mask)", result.stdout)

    def test_gds_changing_another_layer_fails(self):
        python, files = self.run_gds(gds_spec(), gds_spec(with_route("n_eco", ECO_ROUTE), extra=[("M4", (0, 0, 24, 24))]))
        result = self.run_compare(GOOD, ECO, "--gds", *files, python=python)
        self.assert_fails(result, r"GDS changed layers: M3 M4 \(2 masks\)",
                          r"FAIL gds: the GDS changes M3 M4, the DEF M3")

    def test_gds_moved_via_instance_fails(self):
        route = [("VIA23", 4536, 2000) if step == ("VIA23", 4500, 2000) else step for step in ECO_ROUTE]
        python, files = self.run_gds(gds_spec(), gds_spec(with_route("n_eco", route)))
        result = self.run_compare(GOOD, ECO, "--gds", *files, python=python)
        self.assert_fails(result, r"(?m)^ +25/0 +V2 +1 +1  base instance of VIA_VIA23 r0 4500,2000",
                          r"FAIL gds: the GDS changes M2 V2 M3, the DEF M3")

    def test_gds_moved_cell_fails(self):
        components = dict(COMPONENTS, u_load=("NAND2x2_ASAP7_75t_L", 4374, 1080, "N"))
        python, files = self.run_gds(gds_spec(), gds_spec(with_route("n_eco", ECO_ROUTE), components))
        result = self.run_compare(GOOD, ECO, "--gds", *files, python=python)
        self.assert_fails(result, r"instance of NAND2x2_ASAP7_75t_L r0 4320,1080",
                          r"FAIL gds: the GDS changes M1 M3, the DEF M3")

    def test_gds_without_klayout_cannot_pass(self):
        python, files = self.run_gds(gds_spec(), gds_spec())
        blocker = self.folder / "klayout"
        blocker.mkdir()
        (blocker / "__init__.py").write_text("raise ImportError('blocked for the test')\n")
        environment = dict(os.environ, PYTHONPATH=str(self.folder))
        result = self.run_compare(GOOD, GOOD, "--gds", *files, environment=environment)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)
        self.assertIn("needs the klayout Python module", result.stderr)

    def test_missing_gds_cannot_pass(self):
        python, files = self.run_gds(gds_spec(), gds_spec())
        result = self.run_compare(GOOD, GOOD, "--gds", files[0], str(self.folder / "none.gds"), python=python)
        self.assertEqual(result.returncode, 2, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()

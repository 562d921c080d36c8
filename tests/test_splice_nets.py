import importlib.util
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "splice_nets.py"

specification = importlib.util.spec_from_file_location("splice_nets", SCRIPT)
splice_nets = importlib.util.module_from_spec(specification)
specification.loader.exec_module(splice_nets)

HEAD = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u_drive INVx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - u_load NAND2x2_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - spare_r0c00_0 INVx2_ASAP7_75t_L + PLACED ( 8640 1080 ) FS ;
END COMPONENTS
"""
TAIL = "END DESIGN\n"

# n_keep is held, n_eco is the changed net (spare output to the NAND's B pin)
KEEP = """\
    - n_keep ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 1400 1300 ) ( 4400 * )
      NEW M1 ( 1400 1300 ) VIA12
      NEW M1 ( 4400 1300 ) VIA12 ;
"""
KEEP_MOVED = """\
    - n_keep ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 1400 1336 ) ( 4400 * )
      NEW M1 ( 1400 1336 ) VIA12
      NEW M1 ( 4400 1336 ) VIA12 ;
"""
KEEP_SPECIAL = "    - n_keep ( u_drive Y ) ( u_load A ) + USE SIGNAL ;\n"
ECO_BASE = """\
    - n_eco ( spare_r0c00_0 A ) + USE SIGNAL ;
"""
ECO_PATCHED = """\
    - n_eco ( spare_r0c00_0 Y )
      ( u_load B ) + USE SIGNAL ;
"""
ECO_ROUTED = """\
    - n_eco ( u_load B ) ( spare_r0c00_0 Y ) + USE SIGNAL
      + ROUTED M3 ( 8700 1000 ) ( * 2000 )
      NEW M3 ( 8700 2000 ) ( 4500 * )
      NEW M2 ( 4500 2000 ) RECT ( -9 -9 9 9 )
      NEW M2 ( 8700 1000 ) VIA23
      NEW M2 ( 4500 2000 ) VIA23
      NEW M1 ( 8700 1000 ) VIA12
      NEW M1 ( 4500 2000 ) VIA12 ;
"""
ECO_UNROUTED = "    - n_eco ( u_load B ) ( spare_r0c00_0 Y ) + USE SIGNAL ;\n"
ECO_OTHER_PINS = ECO_ROUTED.replace("( u_load B )", "( u_load A )")
ECO_WIRED = """\
    - n_eco ( spare_r0c00_0 Y ) ( u_load B ) + USE SIGNAL
      + ROUTED M2 ( 4500 1000 ) ( 8700 * ) ;
"""


def layout(*nets):
    return HEAD + f"NETS {len(nets)} ;\n" + "".join(nets) + "END NETS\n" + TAIL


class SpliceNetsTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.path = pathlib.Path(self.folder.name)
        self.write("changed.txt", "n_eco\n")

    def tearDown(self):
        self.folder.cleanup()

    def write(self, name, text):
        (self.path / name).write_text(text)
        return str(self.path / name)

    def run_splice(self, patched, routed, base=None, changed="changed.txt"):
        arguments = [sys.executable, str(SCRIPT), self.write("patched.def", patched), str(self.path / changed),
                     self.write("routed.def", routed), str(self.path / "final.def")]
        if base is not None:
            arguments += ["--base", self.write("base.def", base)]
        return subprocess.run(arguments, capture_output=True, text=True)

    def test_changed_net_takes_the_routed_wiring(self):
        result = self.run_splice(layout(KEEP, ECO_PATCHED), layout(KEEP_SPECIAL, ECO_ROUTED),
                                 base=layout(KEEP, ECO_BASE))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        spliced = (self.path / "final.def").read_text()
        expected = layout(KEEP, "    - n_eco ( spare_r0c00_0 Y )\n      ( u_load B ) + USE SIGNAL\n"
                          + ECO_ROUTED.split("+ USE SIGNAL\n", 1)[1])
        self.assertEqual(spliced, expected)
        self.assertIn("new wiring: 5.200 um (M3 5.200), vias VIA12 2 VIA23 2", result.stdout)

    def test_held_net_keeps_its_line_when_the_router_moved_it(self):
        result = self.run_splice(layout(KEEP, ECO_PATCHED), layout(KEEP_MOVED, ECO_ROUTED))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn(KEEP, (self.path / "final.def").read_text())
        self.assertNotIn("1336", (self.path / "final.def").read_text())

    def test_changed_held_line_is_caught(self):
        patched = layout(KEEP, ECO_PATCHED).splitlines(keepends=True)
        output, _ = splice_nets.splice(patched, "patched", layout(KEEP_SPECIAL, ECO_ROUTED).splitlines(keepends=True),
                                       "routed", ["n_eco"])
        splice_nets.held_lines_equal(patched, output, ["n_eco"], "patched")
        moved = [line.replace("1300", "1336") for line in output]
        with self.assertRaises(splice_nets.SpliceError):
            splice_nets.held_lines_equal(patched, moved, ["n_eco"], "patched")

    def test_held_net_off_the_base_fails(self):
        result = self.run_splice(layout(KEEP, ECO_PATCHED), layout(KEEP_SPECIAL, ECO_ROUTED),
                                 base=layout(KEEP_MOVED, ECO_BASE))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("net n_keep differs", result.stdout)
        self.assertFalse((self.path / "final.def").exists())

    def test_changed_net_with_wiring_in_the_patch_fails(self):
        result = self.run_splice(layout(KEEP, ECO_WIRED), layout(KEEP_SPECIAL, ECO_ROUTED))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("still has wiring", result.stdout)

    def test_unrouted_changed_net_fails(self):
        result = self.run_splice(layout(KEEP, ECO_PATCHED), layout(KEEP_SPECIAL, ECO_UNROUTED))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("is not routed", result.stdout)

    def test_other_pins_in_the_routed_net_fail(self):
        result = self.run_splice(layout(KEEP, ECO_PATCHED), layout(KEEP_SPECIAL, ECO_OTHER_PINS))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("connects other pins", result.stdout)

    def test_changed_net_missing_from_the_route_fails(self):
        result = self.run_splice(layout(KEEP, ECO_PATCHED), layout(KEEP_SPECIAL))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("changed net n_eco is missing", result.stdout)

    def test_wrong_net_count_fails(self):
        patched = layout(KEEP, ECO_PATCHED).replace("NETS 2 ;", "NETS 3 ;")
        result = self.run_splice(patched, layout(KEEP_SPECIAL, ECO_ROUTED))
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("declares 3 nets and holds 2", result.stdout)

    def test_empty_list_fails(self):
        self.write("empty.txt", "\n")
        result = self.run_splice(layout(KEEP, ECO_PATCHED), layout(KEEP_SPECIAL, ECO_ROUTED), changed="empty.txt")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)

    def test_missing_routed_file_fails(self):
        arguments = [sys.executable, str(SCRIPT), self.write("patched.def", layout(KEEP, ECO_PATCHED)),
                     str(self.path / "changed.txt"), str(self.path / "absent.def"), str(self.path / "final.def")]
        result = subprocess.run(arguments, capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)


if __name__ == "__main__":
    unittest.main()

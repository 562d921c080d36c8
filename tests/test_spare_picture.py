import os
import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "spare_picture.py"

LEF = """\
VERSION 5.8 ;
LAYER M1
  TYPE ROUTING ;
END M1
LAYER V1
  TYPE CUT ;
END V1
LAYER M2
  TYPE ROUTING ;
END M2
LAYER V2
  TYPE CUT ;
END V2
LAYER M3
  TYPE ROUTING ;
END M3
VIA VIA12 DEFAULT
  LAYER M1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V1 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA12
VIA VIA23 DEFAULT
  LAYER M2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER V2 ;
    RECT -0.01 -0.01 0.01 0.01 ;
  LAYER M3 ;
    RECT -0.01 -0.01 0.01 0.01 ;
END VIA23
MACRO INVx1
  CLASS CORE ;
  SIZE 0.216 BY 0.27 ;
  PIN A
    DIRECTION INPUT ;
  END A
END INVx1
MACRO RAM
  CLASS BLOCK ;
  SIZE 8 BY 6 ;
END RAM
END LIBRARY
"""

DEF = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 5 ;
- spare_r0c0_0 INVx1 + PLACED ( 5000 5000 ) N ;
- spare_r0c0_1 INVx1 + PLACED ( 5500 5000 ) N ;
- spare_r0c1_0 INVx1 + PLACED ( 30000 5000 ) N ;
- u_logic INVx1 + PLACED ( 15000 12000 ) N ;
- u_ram RAM + FIXED ( 20000 10000 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M2 36 + SHAPE STRIPE ( 0 1000 ) ( 40000 * ) ;
END SPECIALNETS
NETS 3 ;
- eco_net ( spare_r0c0_0 Y ) ( u_logic A ) + USE SIGNAL
  + ROUTED M2 ( 5100 5100 ) ( 15100 * )
  NEW M3 ( 15100 5100 ) ( * 12100 )
  NEW M2 ( 15100 5100 ) VIA23
  NEW M1 ( 5100 5100 ) VIA12
  NEW M2 ( 15100 12100 ) RECT ( -20 -9 20 9 ) ;
- u_logic\\[0\\] ( spare_r0c0_1 Y ) ( u_logic A ) + USE SIGNAL
  + ROUTED M2 ( 5600 5200 ) ( 9000 * ) ;
- unrouted ( spare_r0c1_0 Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

YELLOW, CYAN, GREEN = 0xffe000, 0x00c8ff, 0x30ff30


def find_interpreter():
    for candidate in (sys.executable, os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")):
        found = subprocess.run([candidate, "-c", "import klayout.lay"], capture_output=True)
        if found.returncode == 0:
            return candidate
    raise AssertionError("no python with the klayout module (python3 or $PYTHON_EXE)")


class SparePictureTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.python = find_interpreter()

    def setUp(self):
        self.directory = tempfile.TemporaryDirectory()
        self.folder = pathlib.Path(self.directory.name)
        (self.folder / "cells.lef").write_text(LEF)
        self.png = self.folder / "picture.png"

    def tearDown(self):
        self.directory.cleanup()

    def write(self, name, text):
        path = self.folder / name
        path.write_text(text)
        return str(path)

    def run_script(self, *options, def_text=DEF):
        layout = self.write("tiny.def", def_text)
        command = [self.python, str(SCRIPT), layout, str(self.png), "--lef", str(self.folder / "cells.lef"),
                   "--width", "400", *options]
        return subprocess.run(command, capture_output=True, text=True)

    def colours(self):
        code = ("import sys, klayout.lay as lay\n"
                "image = lay.PixelBuffer.read_png(sys.argv[1])\n"
                "print(image.width(), image.height())\n"
                "print(' '.join(sorted({'%06x' % (image.pixel(x, y) & 0xffffff)"
                " for x in range(image.width()) for y in range(image.height())})))\n")
        result = subprocess.run([self.python, "-c", code, str(self.png)], capture_output=True, text=True, check=True)
        size, colours = result.stdout.splitlines()
        return tuple(map(int, size.split())), {int(colour, 16) for colour in colours.split()}

    def test_groups_only(self):
        result = self.run_script()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("2 spare groups", result.stdout)
        size, colours = self.colours()
        self.assertEqual(size[0], 400)
        self.assertIn(0xff2020, colours)
        self.assertFalse({YELLOW, CYAN, GREEN} & colours)

    def test_used_spares_and_nets(self):
        used = self.write("used.txt", "spare_r0c0_0\nspare_r0c0_1\n")
        nets = self.write("nets.txt", "eco_net\nu_logic\\[0\\]\n")
        result = self.run_script("--used", used, "--nets", nets)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("2 used spare cells, 2 nets with 4 wire shapes", result.stdout)
        size, colours = self.colours()
        self.assertTrue({YELLOW, CYAN, GREEN} <= colours)
        self.assertNotIn(0xff2020, colours)

    def test_window(self):
        nets = self.write("nets.txt", "eco_net\n")
        result = self.run_script("--nets", nets, "--window", "0", "0", "20", "15")
        self.assertEqual(result.returncode, 0, result.stderr)
        size, colours = self.colours()
        self.assertEqual(size, (400, 300))
        self.assertIn(GREEN, colours)
        result = self.run_script("--window", "20", "0", "10", "15")
        self.assertEqual(result.returncode, 2)

    def test_unknown_net_fails(self):
        nets = self.write("nets.txt", "eco_net\nno_such_net\n")
        result = self.run_script("--nets", nets)
        self.assertEqual(result.returncode, 2)
        self.assertIn("no_such_net", result.stderr)
        self.assertFalse(self.png.exists())

    def test_unrouted_net_fails(self):
        nets = self.write("nets.txt", "unrouted\n")
        result = self.run_script("--nets", nets)
        self.assertEqual(result.returncode, 2)
        self.assertIn("no routing", result.stderr)

    def test_bad_routing_fails(self):
        nets = self.write("nets.txt", "eco_net\n")
        changes = {
            "coordinate": ("( 15100 * )", "( 15100 x )"),
            "extension": ("( 15100 * )", "( 15100 * 0 0 )"),
            "layer": ("NEW M3 ( 15100 5100 )", "NEW M7 ( 15100 5100 )"),
            "via": ("VIA23", "VIA99"),
            "diagonal": ("( * 12100 )", "( 15000 12100 )"),
            "star first": ("NEW M3 ( 15100 5100 )", "NEW M3 ( * 5100 )"),
            "rect": ("RECT ( -20 -9 20 9 )", "RECT ( -20 -9 20 )"),
            "unclosed": ("RECT ( -20 -9 20 9 ) ;", "RECT ( -20 -9 20 9 )"),
        }
        for name, (good, bad) in changes.items():
            with self.subTest(name):
                self.assertIn(good, DEF)
                result = self.run_script("--nets", nets, def_text=DEF.replace(good, bad, 1))
                self.assertEqual(result.returncode, 2, result.stdout)
                self.assertIn("eco_net", result.stderr)

    def test_unknown_used_spare_fails(self):
        for names in ("spare_r0c0_7\n", "u_logic\n", "\n"):
            with self.subTest(names.strip()):
                used = self.write("used.txt", names)
                result = self.run_script("--used", used)
                self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main()

import gzip
import pathlib
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import def_reader
from def_reader import DefError

GOOD = """\
VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
VIAS 1 ;
- VIA23_wide + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 )
  + RECT V2 ( -9 -9 ) ( 9 9 ) ;
END VIAS
REGIONS 1 ;
- lane_0 ( 1000 1000 ) ( 5000 3000 ) ( 6000 1000 ) ( 7000 2000 ) + TYPE FENCE ;
END REGIONS
COMPONENTS 3 ;
- u_drive INVx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_load\\[0\\] NAND2x2_ASAP7_75t_L + SOURCE TIMING + FIXED ( 4320 1350 ) FS ;
- u_spare INVx2_ASAP7_75t_L ;
END COMPONENTS
PINS 1 ;
- data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -12 -60 ) ( 12 60 ) + PLACED ( 500 0 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 1080 ) ( 10000 1080 )
  NEW M2 0 + SHAPE STRIPE ( 5000 1080 ) VIA12 DO 3 BY 1 STEP 36 0
  + RECT M3 ( 0 0 ) ( 100 100 ) ;
END SPECIALNETS
NETS 2 ;
- data_in ( PIN data_in ) ( u_drive A ) + USE SIGNAL
  # routed by hand
  + ROUTED M2 ( 500 600 ) ( * 1200 ) MASK 2 ( 1400 * 9 ) VIA23_wide
  NEW M1 TAPER ( 1400 1200 ) RECT ( -9 -9 9 9 )
  NEW M3 ( 1400 1200 ) VIRTUAL ( 2000 1200 ) ( * 1500 ) ;
- n_mid ( u_drive Y )
  ( u_load\\[0\\] A ) + USE SIGNAL ;
END NETS
GROUPS 1 ;
- lane_0 u_load\\[0\\] u_spare*
  + REGION lane_0 ;
END GROUPS
END DESIGN
"""


def parse(text):
    return def_reader.DefFile(text.splitlines(keepends=True), "tiny.def")


def changed(text, old, new):
    assert old in text, f"{old} is not in the DEF"
    return text.replace(old, new, 1)


def line_of(text, start):
    return next(index for index, line in enumerate(text.splitlines()) if line.startswith(start))


def net_text(name):
    return parse(GOOD).entries("NETS")[name].text


class DefReaderTest(unittest.TestCase):

    def test_header_statements(self):
        source = parse(GOOD)
        self.assertEqual(source.units(), 1000)
        self.assertEqual(source.die_area(), [(0, 0), (20000, 10000)])
        rows = source.rows()
        self.assertEqual([row.name for row in rows], ["ROW_0", "ROW_1"])
        self.assertEqual((rows[1].site, rows[1].x, rows[1].y, rows[1].orientation), ("asap7sc7p5t", 1080, 1350, "N"))
        self.assertEqual((rows[1].columns, rows[1].rows, rows[1].step), (100, 1, (54, 0)))

    def test_components(self):
        components = parse(GOOD).components()
        self.assertEqual(list(components), ["u_drive", "u_load\\[0\\]", "u_spare"])
        self.assertEqual(components["u_drive"][1:], ("INVx2_ASAP7_75t_L", "PLACED", 1080, 1080, "N"))
        self.assertEqual(components["u_load\\[0\\]"][2:], ("FIXED", 4320, 1350, "FS"))
        self.assertEqual(components["u_spare"][2:], ("UNPLACED", None, None, None))

    def test_regions_groups_pins_and_vias(self):
        source = parse(GOOD)
        region = source.regions()["lane_0"]
        self.assertEqual(region.boxes, [(1000, 1000, 5000, 3000), (6000, 1000, 7000, 2000)])
        self.assertEqual(region.type, "FENCE")
        group = source.groups()[0]
        self.assertEqual((group.name, group.members, group.region), ("lane_0", ["u_load\\[0\\]", "u_spare*"], "lane_0"))
        pin = source.pins()["data_in"]
        self.assertEqual((pin.net, pin.direction, pin.use), ("data_in", "INPUT", "SIGNAL"))
        self.assertEqual(def_reader.read_via(source.statements("VIAS")[0].text), ("VIA23_wide", ["M2", "M3", "V2"]))

    def test_pin_shapes_by_port(self):
        shapes = def_reader.read_pin_shapes(parse(GOOD).pins()["data_in"].text)
        self.assertEqual(shapes, [("M4", (-12, -60, 12, 60), "PLACED", 500, 0, "N")])
        two_ports = ("- VDD + NET VDD + SPECIAL + USE POWER + PORT + LAYER M9 ( -800 -900 ) ( 800 900 ) "
                     "+ LAYER M9 MASK 1 ( 4000 -900 ) ( 5600 900 ) + FIXED ( 1000 2000 ) N "
                     "+ PORT + LAYER M8 ( -10 -10 ) ( 10 10 ) + COVER ( 0 0 ) FS ;")
        self.assertEqual(def_reader.read_pin_shapes(two_ports),
                         [("M9", (-800, -900, 800, 900), "FIXED", 1000, 2000, "N"),
                          ("M9", (4000, -900, 5600, 900), "FIXED", 1000, 2000, "N"),
                          ("M8", (-10, -10, 10, 10), "COVER", 0, 0, "FS")])
        no_port = "- clk + NET clk + PLACED ( 0 700 ) E + LAYER M3 ( -9 0 ) ( 9 30 ) ;"
        self.assertEqual(def_reader.read_pin_shapes(no_port), [("M3", (-9, 0, 9, 30), "PLACED", 0, 700, "E")])
        unplaced = "- rst_n + NET rst_n + LAYER M3 ( -9 0 ) ( 9 30 ) ;"
        self.assertEqual(def_reader.read_pin_shapes(unplaced), [("M3", (-9, 0, 9, 30), "UNPLACED", None, None, None)])
        self.assertEqual(def_reader.read_pin_shapes("- tie + NET tie + USE SIGNAL ;"), [])

    def test_bad_pin_shapes_fail(self):
        text = parse(GOOD).pins()["data_in"].text
        bad = {
            "short box": ("( 12 60 ) + PLACED", "( 12 ) + PLACED", "cannot read the shape of pin data_in on M4"),
            "no box": ("M4 ( -12 -60 ) ( 12 60 )", "M4", "cannot read the shape of pin data_in on M4"),
            "short place": ("PLACED ( 500 0 ) N", "PLACED ( 500 ) N", "cannot read the place of pin data_in"),
            "no orientation": ("( 500 0 ) N ;", "( 500 0 ) ;", "cannot read the place of pin data_in"),
        }
        for name, (good, bad_text, message) in bad.items():
            with self.subTest(name):
                with self.assertRaisesRegex(DefError, message):
                    def_reader.read_pin_shapes(changed(text, good, bad_text))

    def test_sections_and_their_lines(self):
        source = parse(GOOD)
        for section in source.sections.values():
            section.check_count()
        nets = source.section("NETS")
        self.assertEqual((nets.header, nets.end), (line_of(GOOD, "NETS "), line_of(GOOD, "END NETS")))
        entries = source.entries("NETS")
        self.assertEqual(list(entries), ["data_in", "n_mid"])
        self.assertEqual((entries["n_mid"].first, entries["n_mid"].last),
                         (line_of(GOOD, "- n_mid"), line_of(GOOD, "- n_mid") + 1))
        self.assertEqual(entries["n_mid"].text, "- n_mid ( u_drive Y ) ( u_load\\[0\\] A ) + USE SIGNAL ;")
        self.assertNotIn("hand", entries["data_in"].text)
        self.assertEqual(source.wiring_line(entries["data_in"]), line_of(GOOD, "  + ROUTED M2"))
        self.assertIsNone(source.wiring_line(entries["n_mid"]))
        self.assertEqual(source.statements("BLOCKAGES"), [])

    def test_net_connections_and_wiring(self):
        self.assertEqual(def_reader.net_head(net_text("n_mid")), ("n_mid", [("u_drive", "Y"), ("u_load\\[0\\]", "A")]))
        net = def_reader.read_net(net_text("data_in"), layers={"M1", "M2", "M3"}, vias={"VIA23_wide"})
        self.assertEqual(net.connections, [("PIN", "data_in"), ("u_drive", "A")])
        self.assertEqual(net.attributes, ["USE SIGNAL"])
        self.assertEqual([(path.layer, path.style) for path in net.paths], [("M2", ()), ("M1", ("TAPER",)), ("M3", ())])
        self.assertEqual(net.paths[0].steps, (("point", 500, 600, -1, None), ("point", 500, 1200, -1, None),
                                              ("point", 1400, 1200, 9, "2"), ("via", "VIA23_wide", "N", (), None)))
        self.assertEqual(net.paths[1].steps, (("point", 1400, 1200, -1, None), ("rect", -9, -9, 9, 9, None)))
        self.assertEqual(net.paths[2].steps, (("point", 1400, 1200, -1, None), ("virtual", 2000, 1200, -1),
                                              ("point", 2000, 1500, -1, None)))

    def test_special_wiring_and_shapes(self):
        net = def_reader.read_net(parse(GOOD).statements("SPECIALNETS")[0].text, special=True)
        self.assertEqual(net.connections, [("*", "VDD")])
        self.assertEqual([path.style for path in net.paths], [("18", "SHAPE", "FOLLOWPIN"), ("0", "SHAPE", "STRIPE")])
        self.assertEqual(net.paths[1].steps[-1], ("via", "VIA12", "N", (3, 1, 36, 0), None))
        self.assertEqual(net.shapes, [("rect", "M3", ("0", "0", "100", "100"))])

    def test_gzipped_file(self):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "tiny.def.gz"
            path.write_bytes(gzip.compress(GOOD.encode()))
            self.assertEqual(list(def_reader.read(str(path)).components()), list(parse(GOOD).components()))

    # Bad input
    def test_truncated_components_section_fails(self):
        text = GOOD[:GOOD.index("END COMPONENTS")]
        with self.assertRaisesRegex(DefError, r"^tiny\.def: section COMPONENTS has no end$"):
            parse(text)
        with self.assertRaisesRegex(DefError, r"^tiny\.def: section COMPONENTS has no end$"):
            parse(changed(GOOD, "END COMPONENTS\n", ""))
        with self.assertRaisesRegex(DefError, r"^tiny\.def: section NETS has no end$"):
            parse(changed(GOOD, "END NETS\n", ""))

    def test_count_mismatch_fails(self):
        source = parse(changed(GOOD, "COMPONENTS 3 ;", "COMPONENTS 4 ;"))
        with self.assertRaisesRegex(DefError, r"^tiny\.def: COMPONENTS declares 4 components and holds 3$"):
            source.section("COMPONENTS").check_count()
        with self.assertRaisesRegex(DefError, r"NETS declares x nets and holds 2"):
            parse(changed(GOOD, "NETS 2 ;", "NETS x ;")).section("NETS").check_count()

    def test_missing_units_fails(self):
        source = parse(changed(GOOD, "UNITS DISTANCE MICRONS 1000 ;\n", ""))
        with self.assertRaisesRegex(DefError, r"^tiny\.def: no UNITS DISTANCE MICRONS line$"):
            source.units()
        self.assertEqual(source.units(default=1000), 1000)
        with self.assertRaisesRegex(DefError, r"cannot read UNITS"):
            parse(changed(GOOD, "MICRONS 1000", "MICRONS 1e3")).units()

    def test_unclosed_statement_fails(self):
        text = changed(GOOD, "( u_load\\[0\\] A ) + USE SIGNAL ;", "( u_load\\[0\\] A ) + USE SIGNAL")
        net = line_of(GOOD, "- n_mid") + 1
        with self.assertRaisesRegex(DefError, rf"^tiny\.def:{net}: net n_mid has no closing ';'$"):
            parse(text)
        row = line_of(GOOD, "ROW ROW_1") + 1
        with self.assertRaisesRegex(DefError, rf"^tiny\.def:{row}: statement ROW ROW_1 has no closing ';'$"):
            parse(changed(GOOD, "STEP 54 0 ;\nVIAS", "STEP 54 0\nVIAS"))

    def test_repeated_or_odd_entry_fails(self):
        text = changed(GOOD, "- n_mid ( u_drive Y )", "- data_in ( u_drive Y )")
        with self.assertRaisesRegex(DefError, r"net data_in is given twice"):
            parse(text).entries("NETS")
        with self.assertRaisesRegex(DefError, r"expected a net entry, found 'n_mid"):
            parse(changed(GOOD, "- n_mid ( u_drive Y )", "n_mid ( u_drive Y )")).entries("NETS")
        with self.assertRaisesRegex(DefError, r"^tiny\.def: no SCANCHAINS section$"):
            parse(GOOD).section("SCANCHAINS")

    def test_bad_fields_fail(self):
        bad = {
            "place": ("+ PLACED ( 1080 1080 ) N", "+ PLACED ( 1080 ) N", "components",
                      "cannot read the place of component u_drive"),
            "row": ("DO 100 BY 1 STEP 54 0 ;", "DO 100 BY 1 STEP 54 ;", "rows", "cannot read ROW ROW_0"),
            "region": ("( 7000 2000 ) + TYPE", "( 7000 ) + TYPE", "regions", "cannot read region - lane_0"),
            "pin": ("- data_in + NET", "data_in + NET", "pins", r"cannot read pin data_in \+ NET data_in"),
        }
        for name, (good, bad_text, reader, message) in bad.items():
            with self.subTest(name):
                getattr(parse(GOOD), reader)()
                with self.assertRaisesRegex(DefError, message):
                    getattr(parse(changed(GOOD, good, bad_text)), reader)()

    def test_bad_wiring_fails(self):
        layers, vias = {"M1", "M2", "M3"}, {"VIA23_wide"}
        bad = {
            "unknown via": ("VIA23_wide\n", "VIA99\n", "unexpected VIA99"),
            "unknown layer": ("NEW M3", "NEW M7", "unknown routing layer M7"),
            "star first": ("M2 ( 500 600 )", "M2 ( * 600 )", r"bad point \( \* 600 \)"),
            "long point": ("( 1400 * 9 )", "( 1400 * 9 9 )", r"bad point \( 1400 \* 9 9 \)"),
            "short rect": ("RECT ( -9 -9 9 9 )", "RECT ( -9 -9 9 )", "bad RECT"),
            "dangling mask": ("VIA23_wide\n", "VIA23_wide MASK 1\n", "MASK 1 ends a path"),
        }
        for name, (good, bad_text, detail) in bad.items():
            with self.subTest(name):
                def_reader.read_net(net_text("data_in"), layers=layers, vias=vias)
                text = changed(net_text("data_in"), good.strip(), bad_text.strip())
                with self.assertRaisesRegex(DefError, r"^cannot read the routing of net data_in near '") as caught:
                    def_reader.read_net(text, layers=layers, vias=vias)
                self.assertRegex(caught.exception.detail, detail)

    def test_wiring_inside_a_line_fails(self):
        text = changed(GOOD, "( u_drive A ) + USE SIGNAL\n  # routed by hand\n  + ROUTED",
                       "( u_drive A ) + USE SIGNAL + ROUTED")
        source = parse(text)
        with self.assertRaisesRegex(DefError, r"wiring does not begin a line"):
            source.wiring_line(source.entries("NETS")["data_in"])


if __name__ == "__main__":
    unittest.main()

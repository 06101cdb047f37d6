import random
import re
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

HERE = Path(__file__).parent
SCRIPT = HERE / "rc_fit.py"
sys.path.insert(0, str(HERE))
import compare  # noqa: E402

TECHNOLOGY = """
VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

PROPERTYDEFINITIONS
  LAYER LEF58_TYPE STRING ;
END PROPERTYDEFINITIONS

LAYER Metal1
  TYPE ROUTING ;
  WIDTH 0.16 ;
  PROPERTY LEF58_AREA "AREA 0.09 ; WIDTH 9 ;" ;
  RESISTANCE RPERSQ 0.135 ;
  CAPACITANCE CPERSQDIST 3.5E-05 ;
  EDGECAPACITANCE 3.2E-05 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  RESISTANCE 20 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  WIDTH 0.20 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.8E-05 ;
  EDGECAPACITANCE 4.5E-05 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  RESISTANCE 20 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  WIDTH 0.20 ;
  RESISTANCE RPERSQ 0.103 ;
  CAPACITANCE CPERSQDIST 1.2E-05 ;
  EDGECAPACITANCE 4.5E-05 ;
END Metal3

VIARULE Via1Array GENERATE
  LAYER Metal1 ;
    ENCLOSURE 0.05 0.01 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
END Via1Array

VIA Via1_T DEFAULT
  LAYER Metal1 ;
    RECT -0.1 -0.15 0.1 0.15 ;
  LAYER Via1 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal2 ;
    RECT -0.1 -0.15 0.1 0.15 ;
END Via1_T

VIA Via2_T DEFAULT
  LAYER Metal2 ;
    RECT -0.1 -0.15 0.1 0.15 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal3 ;
    RECT -0.15 -0.1 0.15 0.1 ;
END Via2_T

VIA Via2_2C DEFAULT
  LAYER Metal2 ;
    RECT -0.1 -0.15 0.1 0.56 ;
  LAYER Via2 ;
    RECT -0.095 -0.095 0.095 0.095 ;
    RECT -0.095 0.315 0.095 0.505 ;
  LAYER Metal3 ;
    RECT -0.15 -0.1 0.15 0.51 ;
END Via2_2C

END LIBRARY
"""

PLATFORM = """# reference values
set_layer_rc -layer Metal1 -resistance 8.0E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 2.5E-03 -capacitance 1.7E-04
set_layer_rc -layer Metal3 -resistance 1.5E-03 -capacitance 1.8E-04
set_wire_rc -signal -resistance 2.0E-03 -capacitance 1.7E-04
set_wire_rc -clock -resistance 2.4E-03 -capacitance 1.4E-04
set_layer_rc -via Via1 -resistance 2.0E-3
set_layer_rc -via Via2 -resistance 2.0E-3
"""

RULES = """Extraction Rules for OpenRCX

LayerCount 3

Metal 1 RESOVER 0
DIST count 1 width 0.16
0 0 0 0.0007
END DIST

Metal 2 RESOVER 0
DIST count 1 width 0.2
0 0 0 0.00045
END DIST

Metal 3 RESOVER 0
DIST count 1 width 0.2
0 0 0 0.00045
END DIST
"""

# values the synthetic extraction is made from, kohm/um, pF/um and kohm
TRUE_RESISTANCE = {"Metal2": 4.4e-4, "Metal3": 4.6e-4}
TRUE_CAPACITANCE = {"Metal2": 1.5e-4, "Metal3": 1.9e-4}
TRUE_VIA = {"Via1": 2.0e-2, "Via2": 2.0e-2}
CAP_SCALE = 1.12


def make_layout(count=160, collinear=False, seed=7):
    """A DEF and the SPEF of it. With collinear, every net's via counts are a
    fixed multiple of its Metal2 length, so resistance cannot be split."""
    generator = random.Random(seed)
    nets = []
    for index in range(count):
        clock = index % 8 == 0
        metal2 = generator.randint(2, 60) * 480
        metal3 = generator.randint(0, 80) * 420
        if collinear:
            metal2 = generator.randint(1, 30) * 960
            metal3 = 0
            via1 = metal2 // 960
            via2 = 0
            double = 0
        else:
            via1 = generator.randint(2, 6)
            via2 = generator.randint(0, 6)
            double = generator.randint(0, 2)
        nets.append({"name": f"n{index}\\[{index % 4}\\]", "clock": clock, "metal2": metal2, "metal3": metal3,
                     "via1": via1, "via2": via2, "double": double,
                     "noise": 1.0 + generator.uniform(-0.05, 0.05)})

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN test ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 500000 500000 ) ;",
             "VIAS 1 ;",
             "    - via2_gen + VIARULE via2Array + CUTSIZE 190 190  + LAYERS Metal2 Via2 Metal3  "
             "+ CUTSPACING 220 220  + ENCLOSURE 5 50 50 5  + ROWCOL 1 2  ;",
             "END VIAS",
             f"NETS {count + 1} ;",
             "    - VDD ( PIN VDD ) + USE POWER ;"]
    for net in nets:
        use = "CLOCK + NONDEFAULTRULE NDR_0" if net["clock"] else "SIGNAL"
        lines.append(f"    - {net['name']} ( u_a Y ) ( u_b A )")
        lines.append(f"      ( u_c A ) + USE {use}")
        x = 1000 * (len(lines) % 300)
        y = 2000
        route = [f"      + ROUTED Metal2 ( {x} {y} ) ( * {y + net['metal2']} )"]
        if net["metal3"]:
            route.append(f"      NEW Metal3 ( {x} {y} ) ( {x + net['metal3'] // 2} * ) ( {x + net['metal3']} * 0 )")
        for _ in range(net["via1"]):
            route.append(f"      NEW Metal1 ( {x} {y} ) Via1_T")
        for _ in range(net["via2"]):
            route.append(f"      NEW Metal2 ( {x} {y} ) Via2_T")
        for _ in range(net["double"]):
            route.append(f"      NEW Metal2 ( {x} {y} ) via2_gen")
        route.append(f"      NEW Metal2 ( {x} {y} ) RECT ( -100 -570 100 0 )")
        route[-1] += " ;"
        lines.extend(route)
    lines += ["END NETS", "END DESIGN"]
    layout = "\n".join(lines) + "\n"

    spef = ["*SPEF \"ieee 1481-1999\"", "*DESIGN \"test\"", "*DIVIDER /", "*DELIMITER :",
            "*BUS_DELIMITER []", "*T_UNIT 1 NS", f"*C_UNIT {CAP_SCALE} PF", "*R_UNIT 1 OHM",
            "*L_UNIT 1 HENRY", "", "*NAME_MAP"]
    for index, net in enumerate(nets, 1):
        spef.append(f"*{index} {net['name']}")
    spef += ["", "*PORTS", "clk I", ""]
    for index, net in enumerate(nets, 1):
        lengths = {"Metal2": net["metal2"] / 1000.0, "Metal3": net["metal3"] / 1000.0}
        capacitance = sum(TRUE_CAPACITANCE[name] * length for name, length in lengths.items()) * net["noise"]
        resistance = (sum(TRUE_RESISTANCE[name] * length for name, length in lengths.items())
                      + TRUE_VIA["Via1"] * net["via1"] + TRUE_VIA["Via2"] * (net["via2"] + net["double"] / 2))
        total = capacitance / CAP_SCALE
        ohms = resistance * 1000.0
        spef += [f"*D_NET *{index} {total:.6g}", "*CONN", "*I *u_a:Y O *D buf", "*I *u_b:A I *D buf",
                 "*CAP", f"1 *{index}:1 {total * 0.7:.6g}", f"2 *{index}:1 *9:3 {total * 0.3:.6g}",
                 "*RES", f"1 *u_a:Y *{index}:1 {ohms * 0.6:.6g} ", f"2 *{index}:1 *u_b:A {ohms * 0.4:.6g} ",
                 "*END", ""]
    return layout, "\n".join(spef) + "\n"


def run(folder, layout, spef):
    paths = {name: Path(folder) / name for name in ("tech.lef", "platform.tcl", "rules", "test.def",
                                                     "test.spef", "out.tcl", "report.txt")}
    paths["tech.lef"].write_text(TECHNOLOGY)
    paths["platform.tcl"].write_text(PLATFORM)
    paths["rules"].write_text(RULES)
    paths["test.def"].write_text(layout)
    paths["test.spef"].write_text(spef)
    paths["out.tcl"].unlink(missing_ok=True)
    result = subprocess.run([sys.executable, str(SCRIPT), "--def", str(paths["test.def"]),
                             "--spef", str(paths["test.spef"]), "--tech-lef", str(paths["tech.lef"]),
                             "--rules", str(paths["rules"]), "--platform", str(paths["platform.tcl"]),
                             "--output", str(paths["out.tcl"]), "--report", str(paths["report.txt"]),
                             "--min-length", "100", "--min-vias", "10", "--label", "self-test"],
                            capture_output=True, text=True)
    return result, paths


def layer_values(text):
    values = {}
    for match in re.finditer(r"^set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", text, re.M):
        values[match.group(2)] = (float(match.group(3)), float(match.group(4)) if match.group(4) else None)
    return values


class Generator(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.layout, self.spef = make_layout()

    def tearDown(self):
        self.folder.cleanup()

    def assertFails(self, result, message):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("FAIL", result.stderr)
        self.assertIn(message, result.stderr)

    def test_recovers_synthetic_values(self):
        result, paths = run(self.folder.name, self.layout, self.spef)
        self.assertEqual(result.returncode, 0, result.stderr)
        text = paths["out.tcl"].read_text()
        self.assertTrue(text.startswith("# written by scripts/rc_fit/rc_fit.py"))
        values = layer_values(text)
        for name in ("Metal2", "Metal3"):
            self.assertAlmostEqual(values[name][0] / TRUE_RESISTANCE[name], 1.0, delta=0.005)
            self.assertAlmostEqual(values[name][1] / TRUE_CAPACITANCE[name], 1.0, delta=0.03)
        for name in ("Via1", "Via2"):
            self.assertAlmostEqual(values[name][0] / TRUE_VIA[name], 1.0, delta=0.005)
        # not routed, so the rules file's resistance and the LEF's capacitance
        self.assertAlmostEqual(values["Metal1"][0], 7.0e-4)
        self.assertAlmostEqual(values["Metal1"][1], 3.5e-5 * 0.16 + 2 * 3.2e-5)
        self.assertRegex(text, r"(?m)^set_wire_rc -signal -resistance \S+ -capacitance \S+$")
        self.assertRegex(text, r"(?m)^set_wire_rc -clock -resistance \S+ -capacitance \S+$")
        report = paths["report.txt"].read_text()
        self.assertIn("resistance: least squares on layers and vias", report)
        self.assertRegex(report, r"resistance +signal +fitted layers +\d+ +[+-]0\.0%")

    def test_net_missing_from_spef(self):
        spef = re.sub(r"\*D_NET \*5 .*?\*END\n", "", self.spef, flags=re.S)
        result, _ = run(self.folder.name, self.layout, spef)
        self.assertFails(result, "1 routed nets have no extracted net")

    def test_truncated_def(self):
        lines = self.layout.splitlines(keepends=True)
        result, paths = run(self.folder.name, "".join(lines[:len(lines) // 2]), self.spef)
        self.assertFails(result, "truncated")
        self.assertFalse(paths["out.tcl"].exists())

    def test_truncated_spef(self):
        result, _ = run(self.folder.name, self.layout, self.spef[:len(self.spef) * 2 // 3].rsplit("\n*RES", 1)[0])
        self.assertFails(result, "truncated")

    def test_unparsed_spef_line(self):
        spef = self.spef.replace("*RES\n1 *u_a:Y *3:1", "*RES\n*SHIELD 3\n1 *u_a:Y *3:1", 1)
        result, _ = run(self.folder.name, self.layout, spef)
        self.assertFails(result, "unparsed line in net")

    def test_capacitors_against_total(self):
        spef = re.sub(r"(?m)^(\*D_NET \*4 )(\S+)$", lambda match: f"{match.group(1)}{float(match.group(2)) * 2:.6g}",
                      self.spef)
        self.assertNotEqual(spef, self.spef)
        result, _ = run(self.folder.name, self.layout, spef)
        self.assertFails(result, "capacitors add up to")

    def test_unknown_via(self):
        layout = self.layout.replace("Via2_T", "Via2_X", 1)
        result, _ = run(self.folder.name, layout, self.spef)
        self.assertFails(result, "unparsed routing word 'Via2_X'")

    def test_ill_conditioned_resistance(self):
        layout, spef = make_layout(collinear=True)
        result, paths = run(self.folder.name, layout, spef)
        self.assertEqual(result.returncode, 0, result.stderr)
        report = paths["report.txt"].read_text()
        self.assertIn("ill-conditioned fit", report)
        self.assertIn("layers from the rules file", report)
        values = layer_values(paths["out.tcl"].read_text())
        self.assertAlmostEqual(values["Metal2"][0], 4.5e-4)


class Comparison(unittest.TestCase):
    def test_endpoint_report(self):
        with tempfile.TemporaryDirectory() as folder:
            path = Path(folder) / "good.end"
            path.write_text("max_delay/setup group clk\n\n                 Required  Actual\n"
                            "Endpoint           Delay   Delay   Slack\n------\n"
                            "u_a/D (sg13g2_dfrbpq_1)   10.210   10.359   -0.148 (VIOLATED)\n"
                            "u_b/D (sg13g2_dfrbpq_1)   10.210   10.000    0.210 (MET)\n")
            endpoints = compare.read_endpoints(path)
            self.assertEqual(endpoints["u_a/D"], (-0.148, "clk"))
            path.write_text(path.read_text() + "u_c/D (sg13g2_dfrbpq_1)   10.210   nan\n")
            with self.assertRaises(compare.CannotRun):
                compare.read_endpoints(path)


if __name__ == "__main__":
    unittest.main(verbosity=2)

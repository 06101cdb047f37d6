import json
import struct
import subprocess
import sys
import tempfile
import unittest
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import drop_map

SCRIPT = Path(__file__).with_name("ir_report.py")

TECHNOLOGY = """
LAYER Metal1
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 1 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  DCCURRENTDENSITY AVERAGE 0.4 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DCCURRENTDENSITY AVERAGE 2 ; # mA/um
END Metal2

VIA Via1_test DEFAULT
  LAYER Metal1 ;
    RECT -0.2 -0.2 0.2 0.2 ;
  LAYER Via1 ;
    RECT -0.1 -0.1 0.1 0.1 ;
END Via1_test
"""

HEADER = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current\n"
VOLTAGES = "Instance,Terminal,Layer,X location,Y location,Voltage\n"

# per net: a Metal1 rail 0.44 um high, a Metal2 strap 2 um wide across it
# with a block pin at its south end, a two-cut via where they cross, one cell
# on the rail and cells in the north band (y from 75 um) and beside the pins
OUTLINE = ("die\t0.0000\t0.0000\t100.0000\t100.0000\n"
           "core\t5.0000\t5.0000\t95.0000\t95.0000\n"
           "macro\tu_ram\tTEST_SRAM\t60.0000\t60.0000\t90.0000\t72.0000\n")
SHAPES = {
    "VDD": (0.0, "wire\tVDD\tMetal1\t0.0000\t9.7800\t100.0000\t10.2200\n"
                 "wire\tVDD\tMetal2\t49.0000\t0.0000\t51.0000\t100.0000\n"
                 "pin\tVDD\tMetal2\t49.0000\t0.0000\t51.0000\t2.0000\n"
                 "via\tVDD\tVia1\tMetal1\tMetal2\t49.6000\t9.9000\t50.4000\t10.1000\t2\n"
                 "cell\tVDD\tu_cell\t20.0000\t6.0000\t24.0000\t14.0000\n"
                 "cell\tVDD\tu_north\t28.0000\t80.0000\t32.0000\t84.0000\n"
                 "cell\tVDD\tu_ram\t60.0000\t60.0000\t90.0000\t72.0000\n"),
    "VSS": (40.0, "wire\tVSS\tMetal1\t0.0000\t49.7800\t100.0000\t50.2200\n"
                  "wire\tVSS\tMetal2\t69.0000\t0.0000\t71.0000\t100.0000\n"
                  "pin\tVSS\tMetal2\t69.0000\t0.0000\t71.0000\t2.0000\n"
                  "via\tVSS\tVia1\tMetal1\tMetal2\t69.6000\t49.9000\t70.4000\t50.1000\t2\n"
                  "cell\tVSS\tu_cell\t20.0000\t46.0000\t24.0000\t54.0000\n"
                  "cell\tVSS\tu_north\t28.0000\t80.0000\t32.0000\t84.0000\n"
                  "cell\tVSS\tu_south\t28.0000\t13.0000\t32.0000\t17.0000\n"
                  "cell\tVSS\tu_ram\t60.0000\t60.0000\t90.0000\t72.0000\n"),
}

# the worst cell first, then the north band and a macro pin, then the cell
# beside the pins
def voltages(net, worst):
    if net == "VDD":
        return (VOLTAGES + f"u_cell,VDD,Metal1,22.0000,10.0000,{worst:.6f}\n"
                + "u_north,VDD,Metal1,30.0000,82.0000,1.192000\n"
                + "u_ram,VDD!,Metal1,75.0000,61.0000,1.196000\n")
    return (VOLTAGES + f"u_cell,VSS,Metal1,22.0000,50.0000,{worst:.6f}\n"
            + "u_north,VSS,Metal1,30.0000,82.0000,0.006000\n"
            + "u_ram,VSS!,Metal1,75.0000,61.0000,0.004000\n"
            + "u_south,VSS,Metal1,30.0000,15.0000,0.002000\n")


TECHNOLOGY_STANDIN = "library(cells_typ_1p20V_25C) {\n  cell(inv_1) {\n    area : 1 ;\n  }\n}\n"
SRAM_LIBERTY = """library(TEST_SRAM_typ_1p20V_25C) {
  nom_voltage : 1.20 ;
  cell(TEST_SRAM) {
    pin(A_CLK) {
      internal_power() {
        when : "A_MEN";
        rise_power("scalar") {
          values (0.0100);
        }
        fall_power("scalar") {
          values (0.0047);
        }
      }
    }
  }
}
"""
CORNERS = ("typ_1p20V_25C", "slow_1p08V_125C", "fast_1p32V_m55C")

# 0.25 mW of the 1 mW total is the macro's
RECORD = {
    "checks": {
        "power": {
            "status": "pass",
            "items": [
                {"name": "annotated", "status": "pass", "text": "99.5 % (at least 95), of 1200 pins"},
                {"name": "total", "status": "pass", "text": "1.0 mW on the run test=workload, mode func, corner typ_1p20V_25C"},
            ],
            "figures": {
                "power_mw": {"value": 1.0},
                "internal_power_mw": {"value": 0.7},
                "switching_power_mw": {"value": 0.29},
                "leakage_power_mw": {"value": 0.01},
                "clock_power_mw": {"value": 0.4},
                "sequential_power_mw": {"value": 0.3},
                "combinational_power_mw": {"value": 0.05},
                "macro_power_mw": {"value": 0.25},
                "pad_power_mw": {"value": 0.0},
                "workload_ns": {"value": 20000.0},
            },
            "notes": ["activity comes from a run without cell delays, so glitch power is left out"],
        },
        "ir": {"status": "pass", "items": [], "notes": ["static, with ideal supplies"]},
    },
}
RUN_LOG = ("INFO test workload, seed 1, clk period 8.333 ns\n"
           "CHECK workload: spectrum and batches at full rate: 801 checks, 0 errors\n"
           "BENCH PASS\n"
           "SIGNOFF clock clk 8.333000 2400\n")
ACTIVITY = ('set "::so::activity(clk)" {2.4e+08 0.5}\n'
            'set "::so::activity(u_ram.A_CLK)" {2.4e+08 0.5}\n'
            'set "::so::activity(u_ram.A_MEN)" {1e+06 0.25}\n'
            'set "::so::activity(u_ram.A_WEN)" {5e+05 0.125}\n'
            'foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {\n}\n')


def currents(net, rail=1e-5, via=1e-5):
    y = 10.0 if net == "VDD" else 50.0
    x = 50.0 if net == "VDD" else 70.0
    return (HEADER
            + f"Metal1,10.0000,{y:.4f},Metal1,{x:.4f},{y:.4f},{rail:.3e}\n"
            + f"Metal1,{x:.4f},{y:.4f},Metal2,{x:.4f},{y:.4f},{via:.3e}\n"
            + f"Metal2,{x:.4f},{y:.4f},Metal2,{x:.4f},90.0000,{via:.3e}\n"
            + f"Metal1,21.0000,{y + 0.5:.4f},Metal1,22.0000,{y - 3:.4f},1.000e-03\n")


class Report(unittest.TestCase):

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="ir_report_test_"))
        self.ir = self.folder / "ir"
        self.ir.mkdir()
        self.technology = self.folder / "tech.lef"
        self.technology.write_text(TECHNOLOGY)
        self.shapes = self.folder / "shapes.tsv"
        self.shapes.write_text(OUTLINE + "".join(text for _, text in SHAPES.values()))
        for net in SHAPES:
            self.write(f"{net}.current.csv", currents(net))
        self.write("VDD.voltage.csv", voltages("VDD", 1.19))
        self.write("VSS.voltage.csv", voltages("VSS", 0.01))

        self.signoff = self.folder / "signoff"
        self.liberty = self.folder / "liberty"
        for folder in ("power", "activity"):
            (self.signoff / folder).mkdir(parents=True)
        self.liberty.mkdir()
        self.record = json.loads(json.dumps(RECORD))
        self.write_record()
        (self.signoff / "power" / "cells.lib").write_text(TECHNOLOGY_STANDIN)
        (self.signoff / "power" / "macro0.lib").write_text(SRAM_LIBERTY)
        self.write_libraries(self.signoff / "power" / "cells.lib", self.signoff / "power" / "macro0.lib")
        for corner in CORNERS:
            (self.liberty / f"TEST_SRAM_{corner}.lib").write_text(SRAM_LIBERTY.replace("typ_1p20V_25C", corner))
        self.write_signoff("power/instances.tsv", "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                           "u_cell\tinv_1\t1e-4\t2e-4\t1e-8\t3.0001e-4\n"
                           "u_ram\tTEST_SRAM\t2.4e-4\t5e-6\t5e-6\t2.5e-4\n")
        self.write_signoff("activity/run.log.cmd", "cd /tmp && bench +verilator+seed+1 +test=workload +period_ns=8.333\n")
        self.write_signoff("activity/run.log", RUN_LOG)
        self.write_signoff("activity/activity.tcl", ACTIVITY)
        self.map = self.folder / "out" / "drop_map.png"

    def write(self, name, text):
        (self.ir / name).write_text(text)

    def write_signoff(self, name, text):
        (self.signoff / name).write_text(text)

    def write_record(self):
        self.write_signoff("report.json", json.dumps(self.record))

    def write_libraries(self, *paths):
        listing = " ".join(f'"{path}"' for path in paths)
        self.write_signoff("power/power.tcl", f"set ::so::here \"x\"\nset ::so::libs [list {listing}]\n")

    def power_item(self, name):
        return next(item for item in self.record["checks"]["power"]["items"] if item["name"] == name)

    def run_report(self):
        command = [sys.executable, str(SCRIPT), "--ir", str(self.ir), "--shapes", str(self.shapes),
                   "--signoff", str(self.signoff), "--liberty", str(self.liberty),
                   "--tech-lef", str(self.technology), "--supply", "1.2", "--north-band", "20",
                   "--report", str(self.folder / "report.txt"), "--map", str(self.map)]
        result = subprocess.run(command, capture_output=True, text=True)
        self.assertEqual(result.stdout, (self.folder / "report.txt").read_text())
        return result.returncode, result.stdout

    def cannot_run(self, message):
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn(message, text)
        self.assertTrue(text.endswith("IR report: FAIL\n"))
        self.assertFalse(self.map.exists())
        return text

    def test_clean_grid_passes(self):
        code, text = self.run_report()
        self.assertEqual(code, 0, text)
        self.assertIn("IR report: PASS", text)
        self.assertIn("worst drop 12.50 mV (10.00 mV at the workload), limit 24.0 mV", text)

    def test_cell_segments_are_counted_and_not_judged(self):
        _, text = self.run_report()
        self.assertRegex(text, r"Metal1 +1 +1  0.44 um wide")

    def test_rail_over_its_limit_fails(self):
        # 0.25 mA scaled to 0.3125 mA against 70% of 1 mA/um over 0.44 um (0.308 mA)
        self.write("VDD.current.csv", currents("VDD", rail=2.5e-4))
        code, text = self.run_report()
        self.assertEqual(code, 1, text)
        self.assertRegex(text, r"Metal1 .* 0\.3125 +0\.3080 +1\.015 .*OVER")

    def test_rail_just_within_its_limit_passes(self):
        self.write("VDD.current.csv", currents("VDD", rail=2.46e-4))
        code, text = self.run_report()
        self.assertEqual(code, 0, text)

    def test_strap_width_is_across_the_run(self):
        # 1 mA scaled to 1.25 mA against 70% of 2 mA/um over the strap's 2 um
        self.write("VSS.current.csv", currents("VSS", via=1e-4).replace("90.0000,1.000e-04", "90.0000,1.000e-03"))
        _, text = self.run_report()
        self.assertRegex(text, r"Metal2 +1 +0  2.00 um wide +1\.2500 +2\.8000")

    def test_via_array_is_judged_on_all_its_rows(self):
        # two rows of 0.25 mA into one two-cut array: 0.625 mA against 0.56 mA
        text = currents("VSS") + "Metal1,69.0000,50.0000,Metal2,70.0000,51.0000,2.500e-04\n"
        self.write("VSS.current.csv", text.replace("Metal2,70.0000,50.0000,1.000e-05", "Metal2,70.0000,50.0000,2.500e-04"))
        code, text = self.run_report()
        self.assertEqual(code, 1, text)
        self.assertRegex(text, r"Via1 +2 +0  2 cuts +0\.6250 +0\.5600 +1\.116 .*OVER")

    def test_via_nodes_may_sit_beside_the_cuts(self):
        self.write("VDD.current.csv", currents("VDD") + "Metal1,45.5000,10.0000,Metal2,50.0000,14.5000,1.000e-05\n")
        self.assertEqual(self.run_report()[0], 0)

    def test_via_row_far_from_every_via_cannot_run(self):
        self.write("VDD.current.csv", currents("VDD") + "Metal1,40.0000,10.0000,Metal2,50.0000,30.0000,1.000e-05\n")
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("no Via1 via of VDD within 5 um", text)

    def test_drop_over_two_percent_fails(self):
        # 20 mV at the workload is 25 mV at 1.25 times its power
        self.write("VDD.voltage.csv", voltages("VDD", 1.18))
        code, text = self.run_report()
        self.assertEqual(code, 1, text)
        self.assertIn("worst drop 25.00 mV (20.00 mV at the workload), limit 24.0 mV, at u_cell (22.00, 10.00): OVER",
                      text)

    def test_ground_bounce_is_the_highest_voltage(self):
        self.write("VSS.voltage.csv", voltages("VSS", 0.0195))
        code, text = self.run_report()
        self.assertEqual(code, 1, text)
        self.assertIn("worst drop 24.38 mV (19.50 mV at the workload), limit 24.0 mV, at u_cell (22.00, 50.00)", text)

    def test_supply_below_the_voltages_cannot_run(self):
        self.write("VDD.voltage.csv", voltages("VDD", 1.32))
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("1.32 V is above the 1.2 V supply given", text)

    def test_unknown_column_cannot_run(self):
        self.write("VDD.current.csv", currents("VDD").replace("Current\n", "Current,Width\n", 1))
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("expected ['Node0 Layer'", text)

    def test_unparsed_value_cannot_run(self):
        self.write("VSS.current.csv", currents("VSS") + "Metal1,1.0,50.0,Metal1,2.0,50.0,n/a\n")
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("VSS.current.csv:6: 'n/a' is not a number", text)

    def test_short_line_cannot_run(self):
        self.write("VSS.voltage.csv", VOLTAGES + "u_cell,VSS,Metal1,22.0000,50.0000\n")
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("VSS.voltage.csv:2: 5 fields, expected 6", text)

    def test_segment_off_the_layout_cannot_run(self):
        self.write("VDD.current.csv", currents("VDD") + "Metal2,10.0000,80.0000,Metal2,10.0000,90.0000,1.000e-05\n")
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("lies on no wire, pin or cell of VDD", text)

    def test_layers_without_one_cut_between_cannot_run(self):
        technology = TECHNOLOGY + "LAYER Metal3\n  TYPE ROUTING ;\n  DCCURRENTDENSITY AVERAGE 2 ;\nEND Metal3\n"
        self.technology.write_text(technology)
        self.write("VDD.current.csv", currents("VDD") + "Metal1,50.0000,10.0000,Metal3,50.0000,10.0000,1.000e-05\n")
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("Metal1 and Metal3 are not joined by one cut layer", text)

    def test_density_table_cannot_run(self):
        self.technology.write_text(TECHNOLOGY.replace("DCCURRENTDENSITY AVERAGE 1 ;",
                                                      "DCCURRENTDENSITY AVERAGE\n    WIDTH 0.2 1 ;\n"
                                                      "    TABLEENTRIES 1 1.2 ;"))
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("layer Metal1 has no DCCURRENTDENSITY AVERAGE figure", text)

    def test_missing_input_cannot_run(self):
        (self.ir / "VSS.current.csv").unlink()
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("missing " + str(self.ir / "VSS.current.csv"), text)
        self.assertTrue(text.endswith("IR report: FAIL\n"))

    def test_unknown_shape_line_cannot_run(self):
        self.shapes.write_text(self.shapes.read_text() + "ring\tVDD\tMetal1\t0\t0\t1\t1\n")
        code, text = self.run_report()
        self.assertEqual(code, 2, text)
        self.assertIn("line not understood: ring", text)


    def test_peak_load_is_reported(self):
        code, text = self.run_report()
        self.assertEqual(code, 0, text)
        self.assertIn("workload run    test=workload, mode func, corner typ_1p20V_25C, 20.000 us", text)
        self.assertIn("clock           clk at 8.333 ns for 2400 cycles", text)
        self.assertIn("CHECK workload: spectrum and batches at full rate", text)
        self.assertIn("annotated       99.5 % of 1200 pins (sign-off asks for at least 95 %)", text)
        self.assertRegex(text, r"clock +0\.400 +0\.500\n")
        self.assertRegex(text, r"macro +0\.250 +0\.312\n")
        self.assertRegex(text, r"total +1\.000 +1\.250\n")
        self.assertRegex(text, r"TEST_SRAM +1  typ_1p20V_25C +2  kit Liberty, typ_1p20V_25C of 3 corners +"
                               r"fast_1p32V_m55C slow_1p08V_125C typ_1p20V_25C")
        self.assertRegex(text, r"u_ram +TEST_SRAM +0\.250  25\.00  12\.50 +- +- +- +-")

    def test_failed_power_check_fails(self):
        self.record["checks"]["power"]["status"] = "fail"
        self.write_record()
        code, text = self.run_report()
        self.assertEqual(code, 1, text)
        self.assertIn("power check     fail  OVER", text)

    def test_missing_power_report_cannot_run(self):
        (self.signoff / "report.json").unlink()
        self.cannot_run("missing " + str(self.signoff / "report.json"))

    def test_record_without_power_check_cannot_run(self):
        del self.record["checks"]["power"]
        self.write_record()
        self.cannot_run("no power check")

    def test_missing_power_table_cannot_run(self):
        (self.signoff / "power" / "instances.tsv").unlink()
        self.cannot_run("missing " + str(self.signoff / "power" / "instances.tsv"))

    def test_missing_group_figures_cannot_run(self):
        figures = self.record["checks"]["power"]["figures"]
        for name in ("clock", "sequential", "combinational", "macro", "pad"):
            del figures[f"{name}_power_mw"]
        self.write_record()
        self.cannot_run("the power check gives no power by group")

    def test_unread_group_figure_cannot_run(self):
        self.record["checks"]["power"]["figures"]["clock_power_mw"] = {"value": "n/a"}
        self.write_record()
        self.cannot_run("the power check has no figure clock_power_mw")

    def test_no_annotation_figure_cannot_run(self):
        self.record["checks"]["power"]["items"].remove(self.power_item("annotated"))
        self.write_record()
        self.cannot_run("the power check has no item annotated")

    def test_unread_annotation_cannot_run(self):
        self.power_item("annotated")["text"] = "most pins"
        self.write_record()
        self.cannot_run("power item annotated not read: most pins")

    def test_activity_of_another_run_cannot_run(self):
        self.write_signoff("activity/run.log.cmd", "bench +test=ring +period_ns=8.333\n")
        self.cannot_run("no +test=workload; the activity was not made by the run test=workload")

    def test_failed_activity_run_cannot_run(self):
        self.write_signoff("activity/run.log", RUN_LOG.replace("BENCH PASS\n", "BENCH FAIL\n"))
        self.cannot_run("no BENCH PASS")

    def test_typical_only_model_is_named(self):
        for corner in CORNERS[1:]:
            (self.liberty / f"TEST_SRAM_{corner}.lib").unlink()
        _, text = self.run_report()
        self.assertRegex(text, r"TEST_SRAM .* typ_1p20V_25C only +typ_1p20V_25C\n")

    def test_macro_without_liberty_is_estimated(self):
        self.write_libraries(self.signoff / "power" / "cells.lib")
        _, text = self.run_report()
        self.assertRegex(text, r"TEST_SRAM +1  - +0  estimated, the power check read no Liberty of it")

    def test_liberty_without_power_is_estimated(self):
        (self.signoff / "power" / "macro0.lib").write_text(SRAM_LIBERTY.replace("0.0100", "0").replace("0.0047", "0"))
        _, text = self.run_report()
        self.assertIn("estimated, its Liberty has no internal power", text)

    def test_macro_without_kit_liberty_cannot_run(self):
        for path in self.liberty.iterdir():
            path.unlink()
        self.cannot_run(f"no Liberty of TEST_SRAM in {self.liberty}")

    def test_macro_without_power_row_cannot_run(self):
        self.write_signoff("power/instances.tsv", "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n"
                           "u_cell\tinv_1\t1e-4\t2e-4\t1e-8\t3.0001e-4\n")
        self.cannot_run("no row of the macro u_ram")

    def test_macro_without_enable_activity_cannot_run(self):
        self.write_signoff("activity/activity.tcl", ACTIVITY.replace("u_ram.A_MEN", "u_ram.A_CEN"))
        self.cannot_run("no enable activity of the macro u_ram")

    def test_unread_enable_activity_cannot_run(self):
        self.write_signoff("activity/activity.tcl", ACTIVITY.replace("{1e+06 0.25}", "{1e+06}"))
        self.cannot_run("activity.tcl:3: line not understood")

    def test_voltage_with_bad_number_cannot_run(self):
        self.write("VDD.voltage.csv", voltages("VDD", 1.19).replace("1.192000", "1.19 V"))
        self.cannot_run("VDD.voltage.csv:3: '1.19 V' is not a number")

    def test_voltage_outside_the_die_cannot_run(self):
        self.write("VSS.voltage.csv", voltages("VSS", 0.01).replace("30.0000,82.0000", "30.0000,182.0000"))
        self.cannot_run("VSS.voltage.csv:3: (30, 182) lies outside the die")

    def test_voltage_of_an_unknown_cell_cannot_run(self):
        self.write("VDD.voltage.csv", voltages("VDD", 1.19) + "u_gone,VDD,Metal1,40.0000,40.0000,1.195000\n")
        self.cannot_run("u_gone is no cell of VDD in the layout")

    def test_empty_north_band_cannot_run(self):
        self.write("VDD.voltage.csv", voltages("VDD", 1.19).replace("30.0000,82.0000", "30.0000,42.0000"))
        self.cannot_run("VDD.voltage.csv: no instance voltage in the north band")

    def test_layout_without_outline_cannot_run(self):
        self.shapes.write_text("".join(text for _, text in SHAPES.values()))
        self.cannot_run("no die box")

    def test_north_band_is_set_against_the_worst_point(self):
        _, text = self.run_report()
        # 8 mV in the band at 1.25 times is 10 mV, against the 12.5 mV worst
        self.assertIn("north band, the top 20 um of the core (y from 75.00 um), 73 um north of the supply pins: "
                      "worst 10.00 mV at u_north (30.00, 82.00), 80% of the worst point", text)
        self.assertIn("beside the supply pins (y up to 22.00 um): worst 12.50 mV", text)
        self.assertIn("worst point outside the north band", text)

    def map_image(self):
        data = self.map.read_bytes()
        self.assertEqual(data[:8], b"\x89PNG\r\n\x1a\n")
        self.assertEqual(data[12:16], b"IHDR")
        width, height = struct.unpack(">II", data[16:24])
        chunks = {}
        offset = 8
        while offset < len(data):
            length = struct.unpack(">I", data[offset:offset + 4])[0]
            kind = data[offset + 4:offset + 8]
            body = data[offset + 8:offset + 8 + length]
            self.assertEqual(struct.unpack(">I", data[offset + 8 + length:offset + 12 + length])[0],
                             zlib.crc32(kind + body))
            chunks[kind] = chunks.get(kind, b"") + body
            offset += 12 + length
        pixels = zlib.decompress(chunks[b"IDAT"])
        self.assertEqual(len(pixels), height * (1 + 3 * width))
        return width, pixels

    def map_pixel(self, x, y):
        # the VDD panel, over the 100 um die
        step = 100.0 / drop_map.PANEL_PIXELS
        return self.image_pixel(drop_map.MARGIN + int(x / step), drop_map.MARGIN + drop_map.TITLE + int((100.0 - y) / step))

    def image_pixel(self, column, row):
        width, pixels = self.map_image()
        start = row * (1 + 3 * width) + 1 + 3 * column
        return tuple(pixels[start:start + 3])

    def test_map_shows_the_worst_cell(self):
        # a second pin of u_cell with less drop must not hide the worst
        self.write("VDD.voltage.csv", voltages("VDD", 1.19) + "u_cell,VDD,Metal1,23.0000,10.0000,1.196000\n")
        code, text = self.run_report()
        self.assertEqual(code, 0, text)
        self.assertIn(f"drop map: {self.map}", text)
        # u_cell of VDD spans x 20 to 24 um and y 6 to 14 um
        self.assertEqual(self.map_pixel(21.0, 12.0), drop_map.colour(0.0125, 0.024))
        self.assertEqual(self.map_pixel(40.0, 12.0), drop_map.EMPTY)
        self.assertEqual(self.map_pixel(31.0, 81.0), drop_map.colour(0.010, 0.024))

        # the scale runs from no drop to the limit under the panels
        row = 2 * drop_map.MARGIN + drop_map.TITLE + drop_map.PANEL_PIXELS + 2
        self.assertEqual(self.image_pixel(drop_map.MARGIN, row), drop_map.colour(0.0, 0.024))
        self.assertEqual(self.image_pixel(drop_map.MARGIN + drop_map.BAR_WIDTH - 1, row), drop_map.colour(0.024, 0.024))

    def test_map_over_the_limit_is_red(self):
        self.write("VDD.voltage.csv", voltages("VDD", 1.17))
        code, text = self.run_report()
        self.assertEqual(code, 1, text)
        self.assertEqual(self.map_pixel(21.0, 12.0), drop_map.OVER)

if __name__ == "__main__":
    unittest.main()

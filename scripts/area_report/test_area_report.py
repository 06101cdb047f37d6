#!/usr/bin/env python3
"""Cases for area_report.tcl and area_table.py on a real database.

    test_area_report.py [--odb FILE] [--work FOLDER]
"""

import argparse
import os
import shutil
import subprocess
import sys
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
ROOT = HERE.parents[1]
sys.path.insert(0, str(HERE))
sys.dont_write_bytecode = True
import area_table  # noqa: E402

REPORT = HERE / "area_report.tcl"
FLOW_RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "drogue_spm" / "base"
TIMEOUT = 900

# Three cells that the report must refuse: a name no step of the flow
# gives, a tool-made cell under a synthesized name, and a known prefix on a
# master that is no buffer.
FAULTS = """
read_db $::env(TEST_GOOD)
set block [ord::get_db_block]
set db [ord::get_db]
odb::dbInst_create $block [$db findMaster sg13g2_buf_1] mystery_0
set forged [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] _999999_]
$forged setSourceType TIMING
odb::dbInst_create $block [$db findMaster sg13g2_nand2_1] fanout999999
write_db $::env(TEST_BAD)
"""
FAULT_NAMES = ["mystery_0", "_999999_", "fanout999999"]

settings = {}


def openroad(script, environment, log):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", str(script)]
    with open(log, "w") as stream:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=stream,
                                stderr=subprocess.STDOUT, timeout=TIMEOUT)
    return result.returncode, Path(log).read_text()


def report(odb, name):
    work = settings["work"]
    environment = {"AREA_ODB": str(odb), "AREA_DATA": str(work / f"{name}.tsv"),
                   "AREA_REPORT": str(work / f"{name}.txt")}
    return openroad(REPORT, environment, work / f"{name}.log")


def table(*arguments):
    command = [sys.executable, str(HERE / "area_table.py"), *arguments]
    return subprocess.run(command, capture_output=True, text=True, timeout=60)


class Report(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.work = settings["work"]
        cls.good = settings["odb"]

    def test_good_database(self):
        code, log = report(self.good, "good")
        self.assertEqual(code, 0, log[-2000:])
        data = area_table.read_data(self.work / "good.tsv")
        self.assertGreater(data["total"][0], 0)
        self.assertTrue(data["nets"], "no root net listed")
        self.assertIn("root nets with the most inserted buffers", (self.work / "good.txt").read_text())

    def test_unknown_cells(self):
        bad = self.work / "faults.odb"
        script = self.work / "faults.tcl"
        script.write_text(FAULTS)
        code, log = openroad(script, {"TEST_GOOD": str(self.good), "TEST_BAD": str(bad)},
                             self.work / "faults_make.log")
        self.assertEqual(code, 0, log[-2000:])
        code, log = report(bad, "faults")
        self.assertNotEqual(code, 0, "a database with unknown cells passed")
        self.assertIn(f"FAIL {len(FAULT_NAMES)} instances fit no class", log)
        for name in FAULT_NAMES:
            self.assertIn(f"  {name} (", log)

    def test_missing_database(self):
        stale = self.work / "absent.tsv"
        stale.write_text("database\tstale.odb\n")
        code, log = report(self.work / "absent.odb", "absent")
        self.assertNotEqual(code, 0, "a missing database passed")
        self.assertIn("FAIL missing database", log)
        self.assertFalse(stale.exists(), "the data of an earlier run was left behind")


class Table(unittest.TestCase):

    def setUp(self):
        self.work = settings["work"]
        self.data = self.work / "table.tsv"
        self.data.write_text(
            "database\tsample.odb\n"
            "class\tlogic\t10\t100.000\n"
            "class\thold repair\t2\t30.000\n"
            "total\t12\t130.000\n"
            "excluded\tmacros\t1\t5000.000\n"
            "net\tclear\tu_regs.clear$_DFF_PN0_\tsg13g2_sdfrbpq_1\t2\t30.000\thold repair=2\n")

    def test_consistent_data(self):
        result = table("--stage", f"final={self.data}")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("   * - hold repair\n     - 30 (2)", result.stdout)
        self.assertIn("     - ``u_regs.clear$_DFF_PN0_`` (sg13g2_sdfrbpq_1)", result.stdout)

    def test_class_missing(self):
        lines = self.data.read_text().splitlines()
        self.data.write_text("\n".join(line for line in lines if "hold repair\t2" not in line) + "\n")
        result = table("--stage", f"final={self.data}")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("classes add up to 10 cells", result.stdout)

    def test_unparsed_line(self):
        self.data.write_text(self.data.read_text() + "class\tlogic\tten\t100.000\n")
        result = table("--stage", f"final={self.data}")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed line", result.stdout)

    def test_missing_file(self):
        result = table("--stage", f"final={self.work / 'absent.tsv'}")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL missing", result.stdout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", type=Path, default=FLOW_RESULTS / "3_place.odb")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "area" / "self_test")
    arguments = parser.parse_args()
    if shutil.which("openroad") is None:
        print("FAIL openroad is not on PATH")
        return 1
    if not arguments.odb.is_file():
        print(f"FAIL missing database {arguments.odb}")
        return 1
    settings["odb"] = arguments.odb.resolve()
    settings["work"] = arguments.work.resolve()
    settings["work"].mkdir(parents=True, exist_ok=True)

    suite = unittest.TestSuite()
    for case in (Report, Table):
        suite.addTests(unittest.defaultTestLoader.loadTestsFromTestCase(case))
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    failed = len(result.failures) + len(result.errors) + len(result.skipped)
    print(f"{result.testsRun - failed} passed, {failed} failed")
    return 0 if failed == 0 and result.testsRun > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Cases for clock_tree.tcl and clock_tree_table.py on the dumps of a real run.

    test_clock_tree.py --slow FILE --typical FILE --power FILE --groups FILE --report FILE --work FOLDER
                       --odb FILE --sdc FILE --liberty FILE --sram-liberty FOLDER
"""

import argparse
import os
import re
import subprocess
import sys
import unittest
from pathlib import Path

HERE = Path(__file__).resolve().parent
TABLE = HERE / "clock_tree_table.py"
SESSION = HERE / "clock_tree.tcl"
TIMEOUT = 600

settings = {}


def table(**replaced):
    files = {key: settings[key] for key in ("slow", "typical", "power", "groups", "report")} | replaced
    output = settings["work"] / "table.rst"
    output.unlink(missing_ok=True)
    command = [sys.executable, str(TABLE), *[part for key, path in files.items() for part in (f"--{key}", str(path))],
               "--output", str(output)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT)
    return result, output


def altered(source, name, change):
    """A copy of source, its lines passed through change, under the work folder."""
    target = settings["work"] / name
    with open(source) as reading, open(target, "w") as writing:
        writing.writelines(change(reading.readlines()))
    return target


def rows(text, title):
    block = text.split(f".. list-table:: {title}\n", 1)[1].split("\n\n", 2)[1]
    found, row = [], None
    for line in block.splitlines():
        if match := re.match(r"   ([* ]) - (.*)$", line):
            if match[1] == "*":
                row = []
                found.append(row)
            row.append(match[2])
    return found[1:]


class Table(unittest.TestCase):

    def tearDown(self):
        for path in settings["work"].glob("*.tsv"):
            path.unlink()

    def refused(self, pattern, **replaced):
        result, output = table(**replaced)
        self.assertNotEqual(result.returncode, 0, "the table was made from a bad input")
        self.assertRegex(result.stderr, pattern)
        self.assertFalse(output.exists(), "a table was written from a bad input")

    def test_real_run(self):
        result, output = table()
        self.assertEqual(result.returncode, 0, result.stderr)
        text = output.read_text()
        classes = rows(text, "Clock network by class")
        body = {row[0]: row for row in classes}
        for name in ("root and trunk", "inner levels", "leaves", "all classes"):
            self.assertIn(name, body)
        cells = sum(int(row[1].replace(",", "")) for row in classes if row[0] != "all classes")
        self.assertEqual(cells, int(body["all classes"][1].replace(",", "")))
        power = sum(float(row[9]) for row in classes if row[0] != "all classes")
        self.assertAlmostEqual(power, float(body["all classes"][9]), delta=0.001 * len(classes))
        self.assertGreater(float(body["leaves"][9]), 0)
        levels = rows(text, "Clock network by class and level")
        self.assertEqual(sum(1 for row in levels if row[0] == "leaves"),
                         len({row[1] for row in levels if row[0] == "leaves"}))

    def test_power_file_without_the_tree(self):
        power = altered(settings["power"], "no_tree.tsv",
                        lambda lines: [line for line in lines if not re.match(r"(clkbuf|clkload|delaybuf)", line)])
        self.refused(r"clock-network cells have no line in the power file", power=power)

    def test_power_file_line_cut(self):
        power = altered(settings["power"], "cut.tsv",
                        lambda lines: lines[:2] + [lines[2].rsplit("\t", 1)[0] + "\n"] + lines[3:])
        self.refused(r"cut\.tsv:3: unparsed line", power=power)

    def test_power_file_header(self):
        power = altered(settings["power"], "header.tsv", lambda lines: ["instance\tcell\ttotal_w\n"] + lines[1:])
        self.refused(r"header", power=power)

    def test_missing_power_file(self):
        self.refused(r"missing .*absent\.tsv", power=settings["work"] / "absent.tsv")

    def test_dump_line_unparsed(self):
        typical = altered(settings["typical"], "junk.tsv", lambda lines: lines[:5] + ["cell\tclk\tthree\n"] + lines[5:])
        self.refused(r"junk\.tsv:6: unparsed line", typical=typical)

    def test_dump_cut_short(self):
        typical = altered(settings["typical"], "short.tsv", lambda lines: lines[:-1])
        self.refused(r"no end line", typical=typical)

    def test_foreign_load_on_a_clock_net(self):
        typical = altered(settings["typical"], "other.tsv",
                          lambda lines: lines[:-1] + ["other\tclk\tu_logic/A\tsg13g2_nand2_1\tclkbuf_0_clk\n", lines[-1]])
        slow = altered(settings["slow"], "other_slow.tsv",
                       lambda lines: lines[:-1] + ["other\tclk\tu_logic/A\tsg13g2_nand2_1\tclkbuf_0_clk\n", lines[-1]])
        self.refused(r"no tree cell, clock gate, register or macro: u_logic/A", typical=typical, slow=slow)

    def test_clock_net_without_a_walked_driver(self):
        change = lambda lines: lines[:-1] + ["clock_net\tstray_clock_net\n", lines[-1]]
        typical = altered(settings["typical"], "stray.tsv", change)
        slow = altered(settings["slow"], "stray_slow.tsv", change)
        self.refused(r"have no driver in the walk, among them stray_clock_net", typical=typical, slow=slow)

    def test_leaf_that_also_drives_the_tree(self):
        def change(lines):
            for index, line in enumerate(lines):
                fields = line.split("\t")
                if fields[0] == "cell" and fields[3].startswith("clkbuf_leaf_"):
                    fields[9] = "1"
                    lines[index] = "\t".join(fields)
                    return lines
            raise AssertionError("no leaf line in the dump")
        typical = altered(settings["typical"], "mixed.tsv", change)
        slow = altered(settings["slow"], "mixed_slow.tsv", change)
        self.refused(r"drives tree cells and sinks on one net", typical=typical, slow=slow)

    def test_dummy_load_that_drives_a_net(self):
        def change(lines):
            for index, line in enumerate(lines):
                if line.startswith("cell\t") and "\tdummy\t" in line:
                    lines[index] = line.replace("\tclkload", "\tspare", 1)
                    return lines
            raise AssertionError("no dummy load in the dump")
        typical = altered(settings["typical"], "renamed.tsv", change)
        slow = altered(settings["slow"], "renamed_slow.tsv", change)
        self.refused(r"not named as a dummy load", typical=typical, slow=slow)

    def test_corners_of_different_trees(self):
        def change(lines):
            return [line.replace("\tsg13g2_buf_16\t", "\tsg13g2_buf_8\t", 1) if line.startswith("cell\t") else line
                    for line in lines]
        slow = altered(settings["slow"], "other_tree.tsv", change)
        self.refused(r"different trees", slow=slow)


class Session(unittest.TestCase):

    def test_missing_parasitics(self):
        dump = settings["work"] / "missing_spef.tsv"
        environment = {**os.environ, "CLOCK_TREE_ODB": str(settings["odb"]), "CLOCK_TREE_SDC": str(settings["sdc"]),
                       "CLOCK_TREE_SPEF": str(settings["work"] / "absent.spef"), "CLOCK_TREE_CORNER": "typ_1p20V_25C",
                       "CLOCK_TREE_LIBERTY": str(settings["liberty"]),
                       "CLOCK_TREE_SRAM_LIBERTY": str(settings["sram_liberty"]), "CLOCK_TREE_MODE": "func",
                       "CLOCK_TREE_DUMP": str(dump)}
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", str(SESSION)],
                                env=environment, capture_output=True, text=True, timeout=TIMEOUT)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL missing", result.stdout)
        self.assertFalse(dump.exists())


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    for name in ("slow", "typical", "power", "groups", "report", "work", "odb", "sdc", "liberty", "sram-liberty"):
        parser.add_argument(f"--{name}", type=Path, required=True)
    arguments = parser.parse_args()
    settings.update({key: value.resolve() for key, value in vars(arguments).items()})
    for key in ("slow", "typical", "power", "groups", "report", "odb", "sdc", "liberty"):
        if not settings[key].is_file():
            print(f"FAIL missing {settings[key]}; the cases need the dumps and sign-off files of a real run")
            return 1
    settings["work"].mkdir(parents=True, exist_ok=True)
    suite = unittest.defaultTestLoader.loadTestsFromModule(sys.modules[__name__])
    result = unittest.TextTestRunner(verbosity=2).run(suite)
    return 0 if result.wasSuccessful() and result.testsRun > 0 else 1


if __name__ == "__main__":
    sys.exit(main())

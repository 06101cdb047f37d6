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
sys.path.insert(0, str(HERE))
from clock_tree_table import TRANSITION_LIMITS  # noqa: E402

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


def net_lines(lines):
    """Index and fields of every net line."""
    return [(index, line.rstrip("\n").split("\t")) for index, line in enumerate(lines) if line.startswith("net\t")]


def over(path, corner):
    with open(path) as reading:
        return {fields[2] for _, fields in net_lines(reading.readlines())
                if fields[5] != "-" and float(fields[5]) > TRANSITION_LIMITS[corner]}


def corner_name(path):
    with open(path) as reading:
        return next(line.split("\t")[1] for line in reading if line.startswith("corner\t"))


def within_limits():
    """Copies of both dumps with every net's worst load transition cut to its limit."""
    def change(corner):
        def cut(lines):
            for index, fields in net_lines(lines):
                fields[5] = f"{min(float(fields[5]), TRANSITION_LIMITS[corner]):.6f}"
                lines[index] = "\t".join(fields) + "\n"
            return lines
        return cut
    return {corner: altered(settings[corner], f"within_{corner}.tsv", change(corner)) for corner in ("slow", "typical")}


def net_changed(source, corner, pick, value):
    """A copy of source with the worst load transition of the first net that pick accepts set to value."""
    lines = open(source).readlines()
    for index, fields in net_lines(lines):
        if pick(fields):
            if value is None:
                del lines[index]
            else:
                fields[5] = value
                lines[index] = "\t".join(fields) + "\n"
            target = settings["work"] / f"changed_{corner}.tsv"
            target.write_text("".join(lines))
            return target, fields[2], fields[6]
    raise AssertionError(f"no net line in {source} fits")


def inner_net(fields):
    return fields[6].startswith("clkbuf_") and not fields[3].startswith("tree_sink_buffer_")


def port_net(fields):
    return fields[2] == fields[3]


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

    def failed(self, pattern, **replaced):
        result, output = table(**replaced)
        self.assertNotEqual(result.returncode, 0, "a net over its limit passed")
        self.assertRegex(result.stderr, pattern)
        self.assertTrue(output.exists(), "no table was written beside the failure")
        return result, output.read_text()

    def test_real_run(self):
        result, output = table()
        above = {corner: over(settings[corner], corner) for corner in ("slow", "typical")}
        self.assertTrue(output.exists(), result.stderr)
        text = output.read_text()
        if above["slow"] or above["typical"]:
            self.assertNotEqual(result.returncode, 0, "nets over their limit passed")
            named = {}
            for line in result.stderr.splitlines():
                if match := re.fullmatch(r"FAIL \d+ clock nets? over [0-9.]+ ns at (\S+): (.*)", line):
                    named[match[1]] = {part.split(" ")[0] for part in match[2].split(", ")}
            self.assertEqual(named, {corner_name(settings[corner]): nets for corner, nets in above.items() if nets},
                             result.stderr)
            listed = {row[0] for row in rows(text, "Clock nets over the transition limit")}
            self.assertEqual(listed, above["slow"] | above["typical"])
        else:
            self.assertEqual(result.returncode, 0, result.stderr)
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

    def test_nets_within_the_limits(self):
        result, output = table(**within_limits())
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertNotIn("FAIL", result.stderr)
        text = output.read_text()
        summary = rows(text, "Worst load transition of the clock nets")
        limits = sorted(set(TRANSITION_LIMITS.values()))
        for row, corner in zip(summary, ("slow", "typical"), strict=True):
            self.assertEqual(row[3 + limits.index(TRANSITION_LIMITS[corner])], "0", row)
        self.assertEqual(len(rows(text, "The 20 clock nets nearest the transition limit")), 20)

    def raised(self, corner, pick, value):
        good = within_limits()
        changed, net, pin = net_changed(good[corner], corner, pick, f"{value:.6f}")
        result, text = self.failed(rf"(?m)^FAIL 1 clock net over {TRANSITION_LIMITS[corner]:.3f} ns at "
                                   rf"{re.escape(corner_name(changed))}: {re.escape(net)} {value:.3f} ns at "
                                   rf"{re.escape(pin)}$", **(good | {corner: changed}))
        self.assertEqual(len(re.findall(r"(?m)^FAIL", result.stderr)), 1, result.stderr)
        self.assertEqual([row[0] for row in rows(text, "Clock nets over the transition limit")], [net])

    def test_inner_net_just_over_the_limit_at_slow(self):
        self.raised("slow", inner_net, TRANSITION_LIMITS["slow"] + 1e-6)

    def test_port_net_over_the_limit_at_typical(self):
        self.raised("typical", port_net, TRANSITION_LIMITS["typical"] + 0.001)

    def test_net_value_missing(self):
        good = within_limits()
        typical, net, pin = net_changed(good["typical"], "typical", inner_net, "-")
        self.refused(rf"cannot be read: {re.escape(net)} \(no value at {re.escape(pin)}\)",
                     slow=good["slow"], typical=typical)

    def test_net_line_missing(self):
        good = within_limits()
        slow, net, _ = net_changed(good["slow"], "slow", inner_net, None)
        self.refused(rf"cannot be read: {re.escape(net)} \(no net line\)", slow=slow, typical=good["typical"])

    def test_net_value_zero(self):
        good = within_limits()
        slow, net, _ = net_changed(good["slow"], "slow", port_net, "0.000000")
        self.refused(rf"cannot be read: {re.escape(net)} \(0\.0 ns", slow=slow, typical=good["typical"])

    def test_net_value_unparsed(self):
        good = within_limits()
        typical, _, _ = net_changed(good["typical"], "typical", inner_net, "0.1x")
        self.refused(r"changed_typical\.tsv:\d+: unparsed line", slow=good["slow"], typical=typical)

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

    def test_dummy_load_misnamed(self):
        # A tree built without dummy loads gets a leaf under a dummy load's name.
        def change(lines):
            for index, line in enumerate(lines):
                if line.startswith("cell\t") and "\tdummy\t" in line:
                    lines[index] = line.replace("\tclkload", "\tspare", 1)
                    return lines
            for index, line in enumerate(lines):
                if line.startswith("cell\t") and "\tclkbuf_leaf_" in line:
                    lines[index] = re.sub(r"\tclkbuf_leaf_[^\t]+", "\tclkload99999", line, count=1)
                    return lines
            raise AssertionError("no dummy load or leaf in the dump")
        typical = altered(settings["typical"], "renamed.tsv", change)
        slow = altered(settings["slow"], "renamed_slow.tsv", change)
        self.refused(r"(not named as a dummy load, but drives nothing|named as a dummy load, but drives a net)",
                     typical=typical, slow=slow)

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

#!/usr/bin/env python3
"""Clock tree of a routed run by class and level, as reStructuredText tables.

    clock_tree_table.py --slow FILE --typical FILE --power FILE --groups FILE --report FILE [--output FILE]

--slow and --typical are the dumps of clock_tree.tcl at those corners,
--power the per-instance power of sign-off's power check, --groups the log
in which that check lists its groups, and --report sign-off's report.json.
A clock net over its transition limit fails the run once the tables are
written.
"""

import argparse
import json
import math
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

CLASSES = ["root and trunk", "inner levels", "leaves", "clock gates", "dummy loads", "SRAM branch"]
LOAD_KINDS = ["cell", "dummy", "register", "gate", "macro", "other"]
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Transition limits in ns at every load pin of a clock net (Drogue-SPM
# specification, section Clock tree). Sign-off's 150 ps at typical is held on
# the tree cells' inputs as well as on clock pins, because a buffer's input
# edge sets its delay and its spread. At slow the same edge is 225 ps, as the
# level table's transitions run 1.50 to 1.55 times slower there.
TRANSITION_LIMITS = {"slow": 0.225, "typical": 0.150}
NEAREST = 20


class Failure(Exception):
    pass


def number(text):
    value = float(text)
    if not math.isfinite(value):
        raise ValueError(text)
    return value


def optional(text):
    return None if text == "-" else number(text)


def read_dump(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    dump = {"database": None, "corner": None, "clocks": {}, "ports": {}, "cells": {}, "masters": {}, "sinks": [],
            "others": [], "nets": {}, "clock_nets": set(), "lengths": {}, "end": None}
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        kind, rest = fields[0], fields[1:]
        try:
            if dump["end"] is not None:
                raise ValueError
            if kind == "database" and len(rest) == 3:
                dump["database"] = {"odb": rest[0], "sdc": rest[1], "mode": rest[2]}
            elif kind == "corner" and len(rest) == 3:
                dump["corner"] = {"name": rest[0], "spef": rest[1], "supply": number(rest[2])}
            elif kind == "clock" and len(rest) == 3:
                dump["clocks"][rest[0]] = {"period": number(rest[1]), "source": rest[2]}
            elif kind == "port" and len(rest) == 12:
                dump["ports"][rest[0]] = {"clock": rest[0], "source": rest[1], "net": rest[2],
                                          "loads": dict(zip(LOAD_KINDS, map(int, rest[3:9]))),
                                          "pin_cap": number(rest[9]), "wire_cap": number(rest[10]),
                                          "sink_slew": number(rest[11])}
            elif kind == "cell" and len(rest) == 20:
                name = rest[2]
                if name in dump["cells"]:
                    raise Failure(f"{path}:{line_number}: {name} appears twice")
                dump["cells"][name] = {
                    "clock": rest[0], "level": int(rest[1]), "name": name, "master": rest[3], "kind": rest[4],
                    "area": number(rest[5]), "input": rest[6], "output": None if rest[7] == "-" else rest[7],
                    "loads": dict(zip(LOAD_KINDS, map(int, rest[8:14]))),
                    "pin_cap": number(rest[14]), "wire_cap": number(rest[15]),
                    "early": optional(rest[16]), "late": optional(rest[17]), "slew": optional(rest[18]),
                    "sink_slew": number(rest[19])}
                if rest[4] not in ("buffer", "inverter", "gate", "dummy"):
                    raise ValueError
            elif kind == "sink" and len(rest) == 9:
                dump["sinks"].append({"clock": rest[0], "level": int(rest[1]), "pin": rest[2], "kind": rest[3],
                                      "driver": rest[4], "early": number(rest[5]), "late": number(rest[6]),
                                      "slew": number(rest[7]), "cap": number(rest[8])})
            elif kind == "other" and len(rest) == 4:
                dump["others"].append({"clock": rest[0], "pin": rest[1], "master": rest[2], "driver": rest[3]})
            elif kind == "net" and len(rest) == 6:
                if rest[1] in dump["nets"]:
                    raise Failure(f"{path}:{line_number}: net {rest[1]} appears twice")
                dump["nets"][rest[1]] = {"clock": rest[0], "net": rest[1], "driver": rest[2], "loads": int(rest[3]),
                                         "slew": optional(rest[4]), "pin": None if rest[5] == "-" else rest[5]}
            elif kind == "master" and len(rest) == 5:
                dump["masters"][rest[0]] = {"area": number(rest[1]), "input_cap": number(rest[2]),
                                            "limit": optional(rest[3]), "drive": optional(rest[4])}
            elif kind == "clock_net" and len(rest) == 1:
                dump["clock_nets"].add(rest[0])
            elif kind == "length" and len(rest) == 2:
                dump["lengths"][rest[0]] = number(rest[1])
            elif kind == "end" and len(rest) == 2:
                dump["end"] = (int(rest[0]), int(rest[1]))
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{line_number}: unparsed line: {line!r}")
    if dump["database"] is None or dump["corner"] is None or not dump["clocks"]:
        raise Failure(f"{path}: no database, corner or clock line")
    if dump["end"] is None:
        raise Failure(f"{path}: no end line, so the dump is cut short")
    if unknown := sorted({cell["master"] for cell in dump["cells"].values()} - dump["masters"].keys()):
        raise Failure(f"{path}: no master line for {', '.join(unknown)}")
    if dump["end"] != (len(dump["cells"]), len(dump["sinks"])):
        raise Failure(f"{path}: the end line counts {dump['end'][0]} cells and {dump['end'][1]} sinks, "
                      f"the file holds {len(dump['cells'])} and {len(dump['sinks'])}")
    return dump


def same_tree(slow, typical):
    def shape(dump):
        cells = {name: (cell["clock"], cell["level"], cell["master"], cell["kind"], cell["input"], cell["output"],
                        tuple(cell["loads"].values())) for name, cell in dump["cells"].items()}
        sinks = sorted((sink["pin"], sink["driver"], sink["kind"]) for sink in dump["sinks"])
        return cells, sinks, dump["lengths"], sorted(dump["clocks"]), dump["database"]
    if shape(slow) != shape(typical):
        raise Failure("the slow and typical dumps describe different trees; were they made from one database?")


def read_power(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    power = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Failure(f"{path}: header {header}, expected {POWER_HEADER}")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = map(number, fields[2:])
            except ValueError:
                raise Failure(f"{path}:{line_number}: unparsed line: {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-9):
                raise Failure(f"{path}:{line_number}: internal, switching and leakage do not add up to total")
            if fields[0] in power:
                raise Failure(f"{path}:{line_number}: {fields[0]} appears twice")
            power[fields[0]] = {"cell": fields[1], "internal": internal, "switching": switching,
                                "leakage": leakage, "total": total}
    if not power:
        raise Failure(f"{path}: no instance")
    return power


def read_groups(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    text = path.read_text()
    if not re.search(r"^SCRIPT FINISHED$", text, re.M) or re.search(r"^Error:", text, re.M):
        raise Failure(f"{path}: the session that lists the power groups did not finish")
    group_of = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        group_of[name] = group
    if not group_of:
        raise Failure(f"{path}: no GROUP line")
    return group_of


def read_figures(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError):
        raise Failure(f"{path}: no figures")
    for key in ("clock_power_mw", "sequential_power_mw", "power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"{path}: no figure {key}")
    return figures


def classify(dump):
    """Class of every cell, from the walk's structure; the flow's names are only checked against it."""
    cells = dump["cells"]
    others = dump["others"]
    if others:
        shown = ", ".join(f"{other['pin']} ({other['master']}) on the net of {other['driver']}" for other in others[:3])
        raise Failure(f"{len(others)} loads on clock nets are no tree cell, clock gate, register or macro: {shown}")
    registers = Counter(sink["clock"] for sink in dump["sinks"] if sink["kind"] == "register")
    if not registers:
        raise Failure("no clock reaches a register")
    main = registers.most_common(1)[0][0]

    driver_of = {cell["output"]: cell for cell in cells.values() if cell["output"]}
    children = defaultdict(list)
    for cell in cells.values():
        children[cell["input"]].append(cell)
    roots = {port["net"] for port in dump["ports"].values()}
    roots |= {cell["output"] for cell in cells.values() if cell["kind"] == "gate"}

    # sinks below each cell, leaves first
    cone = {}
    for cell in sorted(cells.values(), key=lambda cell: -cell["level"]):
        below = Counter({kind: cell["loads"][kind] for kind in ("register", "gate", "macro")})
        for child in children.get(cell["output"], []) if cell["output"] else []:
            below += cone[child["name"]]
        cone[cell["name"]] = below

    classes = {}
    for cell in sorted(cells.values(), key=lambda cell: cell["level"]):
        name, loads, below = cell["name"], cell["loads"], cone[cell["name"]]
        if cell["clock"] != main:
            found = f"{cell['clock']} tree"
        elif cell["kind"] == "gate":
            found = "clock gates"
        elif cell["kind"] == "dummy":
            found = "dummy loads"
        elif below["macro"] and not below["register"] and not below["gate"]:
            found = "SRAM branch"
        elif below["macro"]:
            raise Failure(f"{name} drives SRAM clock pins and registers alike, so no SRAM branch can be told apart")
        elif loads["register"] or loads["gate"]:
            if loads["cell"]:
                raise Failure(f"{name} drives tree cells and sinks on one net")
            found = "leaves"
        elif cell["input"] in roots or (classes.get(driver_of.get(cell["input"], {}).get("name")) == "root and trunk"
                                        and driver_of[cell["input"]]["loads"]["cell"] == 1):
            found = "root and trunk"
        elif loads["cell"]:
            found = "inner levels"
        else:
            raise Failure(f"clock-net driver {name} ({cell['master']}) fits no class")
        classes[name] = found

    # the flow's names against the structure
    for name, found in classes.items():
        cell = cells[name]
        dummy_name = re.fullmatch(r"clkload\d+", name) is not None
        if dummy_name != (cell["kind"] == "dummy"):
            raise Failure(f"{name} is {'named' if dummy_name else 'not named'} as a dummy load, "
                          f"but {'drives a net' if dummy_name else 'drives nothing'}")
        branch_name = re.match(rf"{re.escape(cell['clock'])}_macro_", name) is not None
        if branch_name != (found == "SRAM branch"):
            raise Failure(f"{name} is {'named' if branch_name else 'not named'} as an SRAM branch stage, "
                          f"but is in the class {found}")
        if re.fullmatch(r"tree_sink_buffer_\d+", name) and found != "leaves":
            raise Failure(f"{name} is a sink buffer of the flow, but is in the class {found}")
    return main, classes


def spread(values, digits=3):
    values = [value for value in values if value is not None]
    if not values:
        return "–"
    return f"{min(values):.{digits}f} / {numpy.mean(values):.{digits}f} / {max(values):.{digits}f}"


def masters(cells):
    counts = Counter(cell["master"].removeprefix("sg13g2_") for cell in cells)
    return ", ".join(f"{master} ×{count}" for master, count in sorted(counts.items(), key=lambda item: -item[1]))


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, value in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {value if str(value) != '' else '..'}")
    return "\n".join(lines) + "\n"


def transitions(dumps, clock_nets, classes):
    """Worst load transition of every clock net at each corner, its tables and the nets over their limit."""
    for corner, dump in dumps.items():
        unread = []
        for net in sorted(clock_nets):
            found = dump["nets"].get(net)
            if found is None:
                unread.append(f"{net} (no net line)")
            elif found["slew"] is None:
                unread.append(f"{net} (no value at {found['pin']})" if found["pin"] else f"{net} (no load pin)")
            elif found["slew"] <= 0:
                unread.append(f"{net} ({found['slew']} ns at {found['pin']})")
        if unread:
            raise Failure(f"the worst load transition of {len(unread)} clock nets at {dump['corner']['name']} "
                          f"cannot be read: {', '.join(unread[:5])}")
        if stray := sorted(dump["nets"].keys() - clock_nets):
            raise Failure(f"{len(stray)} net lines at {dump['corner']['name']} are no net of the walk, "
                          f"among them {', '.join(stray[:3])}")

    def worst(corner, net):
        return dumps[corner]["nets"][net]["slew"]

    # summary by corner
    limits = sorted(set(TRANSITION_LIMITS.values()))
    rows = []
    failures = []
    for corner, dump in dumps.items():
        nets = dump["nets"]
        name = max(clock_nets, key=lambda net: (nets[net]["slew"], net))
        rows.append([dump["corner"]["name"], f"{len(clock_nets):,}", f"{TRANSITION_LIMITS[corner]:.3f}"]
                    + [sum(1 for net in clock_nets if nets[net]["slew"] > limit) for limit in limits]
                    + [name, nets[name]["pin"], f"{nets[name]['slew']:.3f}"])
        over = sorted((net for net in clock_nets if nets[net]["slew"] > TRANSITION_LIMITS[corner]),
                      key=lambda net: (-nets[net]["slew"], net))
        if over:
            shown = ", ".join(f"{net} {nets[net]['slew']:.3f} ns at {nets[net]['pin']}" for net in over)
            failures.append(f"{len(over)} clock net{'s' if len(over) > 1 else ''} over {TRANSITION_LIMITS[corner]:.3f} ns "
                            f"at {dump['corner']['name']}: {shown}")
    header = ["Corner", "Clock nets", "Limit (ns)"] + [f"Over {limit:.3f} ns" for limit in limits] \
        + ["Worst net", "At pin", "Worst (ns)"]
    out = [list_table("Worst load transition of the clock nets", header, rows)]

    # nets over their limit, or else the nearest
    def share(net):
        return max(worst(corner, net) / TRANSITION_LIMITS[corner] for corner in dumps)
    over = [net for net in clock_nets if share(net) > 1]
    listed = sorted(over or clock_nets, key=lambda net: (-share(net), net))[:len(over) or NEAREST]
    typical = dumps["typical"]
    port_nets = {port["net"] for port in typical["ports"].values()}
    rows = []
    for net in listed:
        facts = typical["nets"][net]
        driver_class = "port" if net in port_nets else classes[facts["driver"]]
        rows.append([net, facts["clock"], facts["driver"], driver_class, facts["loads"], f"{typical['lengths'][net]:,.0f}"]
                    + [part for corner in dumps for part in (f"{worst(corner, net):.3f}", dumps[corner]["nets"][net]["pin"])]
                    + [", ".join(corner for corner in dumps if worst(corner, net) > TRANSITION_LIMITS[corner]) or "–"])
    header = ["Net", "Clock", "Driver", "Driver class", "Load pins", "Wire (µm)"] \
        + [part for corner in dumps for part in (f"{corner.capitalize()} (ns)", f"Worst pin at {corner}")] + ["Over at"]
    title = "Clock nets over the transition limit" if over else f"The {len(listed)} clock nets nearest the transition limit"
    out.append(list_table(title, header, rows))
    return out, failures


def build(slow, typical, power, group_of, figures):
    same_tree(slow, typical)
    main, classes = classify(typical)
    order = CLASSES + sorted({found for found in classes.values() if found not in CLASSES})
    cells = typical["cells"]

    missing = [name for name in cells if name not in power]
    if missing:
        raise Failure(f"{len(missing)} of {len(cells)} clock-network cells have no line in the power file, "
                      f"among them {', '.join(missing[:3])}")
    for name, cell in cells.items():
        if power[name]["cell"] != cell["master"]:
            raise Failure(f"{name} is {cell['master']} in the database and {power[name]['cell']} in the power file")
    clock_nets = {cell["output"] for cell in cells.values() if cell["output"]}
    clock_nets |= {port["net"] for port in typical["ports"].values()}
    if stray := sorted(typical["clock_nets"] - clock_nets):
        raise Failure(f"{len(stray)} nets the database marks as clocks have no driver in the walk, "
                      f"among them {', '.join(stray[:3])}")
    for net in clock_nets:
        if net not in typical["lengths"]:
            raise Failure(f"no routed length of {net}")
    for cell in cells.values():
        if cell["output"] and typical["lengths"][cell["output"]] > 0 and cell["wire_cap"] <= 0:
            raise Failure(f"{cell['output']} is routed but has no wire capacitance in {typical['corner']['spef']}")

    transition_tables, failures = transitions({"slow": slow, "typical": typical}, clock_nets, classes)

    timing = {"slow": slow["cells"], "typical": cells}
    supply = typical["corner"]["supply"]

    def arrival(corner, cell):
        own = timing[corner][cell["name"]]
        return None if own["early"] is None else (own["early"] + own["late"]) / 2

    def totals(group):
        drivers = [cell for cell in group if cell["output"]]
        watts = {part: sum(power[cell["name"]][part] for cell in group)
                 for part in ("internal", "switching", "leakage", "total")}
        toggles = []
        for cell in drivers:
            farads = (cell["pin_cap"] + cell["wire_cap"]) * 1e-12
            hertz = 1e9 / typical["clocks"][cell["clock"]]["period"]
            if farads > 0:
                toggles.append(2 * power[cell["name"]]["switching"] / (farads * supply ** 2 * hertz))
        return {
            "count": len(group), "masters": masters(group), "area": sum(cell["area"] for cell in group),
            "wire": sum(typical["lengths"][cell["output"]] for cell in drivers),
            "pin_cap": sum(cell["pin_cap"] for cell in drivers), "wire_cap": sum(cell["wire_cap"] for cell in drivers),
            "watts": watts,
            "toggles": f"{numpy.mean(toggles):.2f}" if toggles else "–",
            "slow": spread([arrival("slow", cell) for cell in drivers]),
            "typical": spread([arrival("typical", cell) for cell in drivers])}

    by_class = defaultdict(list)
    for name, found in classes.items():
        by_class[found].append(cells[name])

    def mw(value):
        return f"{value * 1e3:.3f}"

    # classes
    rows = []
    for found in order:
        if found not in by_class:
            continue
        total = totals(by_class[found])
        rows.append([found, f"{total['count']:,}", total["masters"], f"{total['area']:,.0f}", f"{total['wire'] / 1e3:.2f}",
                     f"{total['pin_cap']:.3f}", f"{total['wire_cap']:.3f}", mw(total["watts"]["internal"]),
                     mw(total["watts"]["switching"]), mw(total["watts"]["total"]),
                     f"{total['watts']['total'] / total['count'] * 1e6:.1f}", total["toggles"], total["slow"],
                     total["typical"]])
    everything = totals(list(cells.values()))
    rows.append(["all classes", f"{everything['count']:,}", "", f"{everything['area']:,.0f}",
                 f"{everything['wire'] / 1e3:.2f}",
                 f"{everything['pin_cap']:.3f}", f"{everything['wire_cap']:.3f}", mw(everything["watts"]["internal"]),
                 mw(everything["watts"]["switching"]), mw(everything["watts"]["total"]),
                 f"{everything['watts']['total'] / everything['count'] * 1e6:.1f}", everything["toggles"], "", ""])
    header = ["Class", "Cells", "Cells by master", "Area (µm²)", "Wire (mm)", "Pin load (pF)", "Wire cap (pF)",
              "Internal (mW)", "Switching (mW)", "Total (mW)", "Per cell (µW)", "Toggles per cycle",
              "Slow arrival (ns)", "Typical arrival (ns)"]
    out = [list_table("Clock network by class", header, rows)]

    # levels
    rows = []
    for found in order:
        levels = defaultdict(list)
        for cell in by_class.get(found, []):
            levels[cell["level"]].append(cell)
        if found == "root and trunk" or found.endswith(" tree"):
            clock = main if found == "root and trunk" else found.removesuffix(" tree")
            port = typical["ports"][clock]
            rows.append([found, 0, f"port {port['source']}", "", f"{typical['lengths'][port['net']]:,.0f}",
                         f"{port['pin_cap']:.3f}", f"{port['wire_cap']:.3f}", "", "", "", "", ""])
        for level in sorted(levels):
            total = totals(levels[level])
            rows.append([found, level, total["masters"], f"{total['area']:,.0f}", f"{total['wire']:,.0f}",
                         f"{total['pin_cap']:.3f}", f"{total['wire_cap']:.3f}", mw(total["watts"]["internal"]),
                         mw(total["watts"]["switching"]), mw(total["watts"]["total"]), total["slow"], total["typical"]])
    header = ["Class", "Level", "Cells by master", "Area (µm²)", "Wire (µm)", "Pin load (pF)", "Wire cap (pF)",
              "Internal (mW)", "Switching (mW)", "Total (mW)", "Slow arrival (ns)", "Typical arrival (ns)"]
    out.append(list_table("Clock network by class and level", header, rows))

    # power per cell by master, over the cells that run in the workload
    rows = []
    for found in order:
        by_master = defaultdict(list)
        for cell in by_class.get(found, []):
            by_master[cell["master"]].append(cell)
        for master, group in sorted(by_master.items(), key=lambda item: -len(item[1])):
            facts = typical["masters"][master]
            running = [cell for cell in group if power[cell["name"]]["internal"] + power[cell["name"]]["switching"] > 0]
            loads = [(cell["pin_cap"] + cell["wire_cap"]) * 1e3 for cell in group if cell["output"]]

            def each(part):
                return f"{numpy.mean([power[cell['name']][part] for cell in running]) * 1e6:.2f}" if running else "–"
            rows.append([found, master.removeprefix("sg13g2_"), len(group), len(running), f"{facts['input_cap'] * 1e3:.1f}",
                         f"{facts['limit'] * 1e3:,.0f}" if facts["limit"] is not None else "–",
                         f"{facts['drive']:.3f}" if facts["drive"] is not None else "–",
                         f"{numpy.mean(loads):.1f}" if loads else "–", each("internal"), each("switching"), each("total")])
    header = ["Class", "Master", "Cells", "Running", "Clock input (fF)", "Load limit (fF)", "Drive (kΩ)",
              "Mean load (fF)", "Internal (µW)", "Switching (µW)", "Total (µW)"]
    out.append(list_table("Power per running cell by master", header, rows))

    # sinks per leaf
    leaf_classes = ["leaves"] + [found for found in order if found.endswith(" tree")]
    leaf_sets = {}
    for found in leaf_classes:
        group = by_class.get(found, [])
        leaf_sets[found] = [cell for cell in group if cell["loads"]["register"] + cell["loads"]["gate"] > 0]
    counts = {found: Counter(cell["loads"]["register"] + cell["loads"]["gate"] for cell in group)
              for found, group in leaf_sets.items()}
    most = max((max(counter) for counter in counts.values() if counter), default=0)
    rows = [[sinks] + [counts[found].get(sinks, 0) for found in leaf_classes] for sinks in range(1, most + 1)]
    means = {found: numpy.mean([cell["loads"]["register"] + cell["loads"]["gate"] for cell in group])
             for found, group in leaf_sets.items() if group}
    rows.append(["mean"] + [f"{means[found]:.2f}" if found in means else "–" for found in leaf_classes])
    header = ["Sinks"] + [f"{found} ({main})" if found == "leaves" else f"leaves of the {found}" for found in leaf_classes]
    out.append(list_table("Sinks per leaf (register and clock-gate clock pins)", header, rows))

    # leaf slew and load
    rows = []
    for found in leaf_classes:
        group = leaf_sets[found]
        if not group:
            continue
        register_cap = {name: 0.0 for name in (cell["name"] for cell in group)}
        for sink in typical["sinks"]:
            if sink["driver"] in register_cap:
                register_cap[sink["driver"]] += sink["cap"]
        loads = [(cell["pin_cap"] + cell["wire_cap"]) * 1e3 for cell in group]
        pins = [register_cap[cell["name"]] * 1e3 for cell in group]
        for corner in ("slow", "typical"):
            own = [timing[corner][cell["name"]] for cell in group]
            rows.append([found, corner, len(group), spread([cell["slew"] for cell in own]),
                         spread([cell["sink_slew"] for cell in own]),
                         spread(loads, 1) if corner == "typical" else "",
                         spread(pins, 1) if corner == "typical" else ""])
    header = ["Leaves", "Corner", "Count", "Output slew (ns)", "Worst sink slew (ns)", "Load at typical (fF)",
              "Of which sink pins (fF)"]
    out.append(list_table("Slew and load at the leaves, min / mean / max", header, rows))
    out += transition_tables

    # register arrival against sign-off's figure
    rows = []
    for corner, dump in (("slow", slow), ("typical", typical)):
        for clock in sorted(dump["clocks"]):
            times = [(sink["early"] + sink["late"]) / 2 for sink in dump["sinks"]
                     if sink["clock"] == clock and sink["kind"] == "register"]
            if not times:
                continue
            figure = figures.get(f"clock_arrival_{clock}_func_{dump['corner']['name']}_ns")
            rows.append([clock, corner, len(times), f"{min(times):.3f}", f"{numpy.mean(times):.3f}", f"{max(times):.3f}",
                         f"{figure:.3f}" if isinstance(figure, (int, float)) else "–"])
    header = ["Clock", "Corner", "Register clock pins", "Min (ns)", "Mean (ns)", "Max (ns)", "Sign-off mean (ns)"]
    out.append(list_table("Clock arrival at the registers", header, rows))

    # sum against sign-off's clock group
    group = {name for name, found in group_of.items() if found == "clock"}
    unknown = sorted(name for name in group if name not in power)
    if unknown:
        raise Failure(f"{len(unknown)} members of sign-off's clock group have no line in the power file, "
                      f"among them {', '.join(unknown[:3])}")
    group_watts = sum(power[name]["total"] for name in group)
    ours = set(cells)
    only_ours, only_group = sorted(ours - group), sorted(group - ours)
    sink_instances = {sink["pin"].rsplit("/", 1)[0] for sink in typical["sinks"] if sink["kind"] == "register"}
    if lost := sorted(sink_instances - power.keys()):
        raise Failure(f"{len(lost)} registers have no line in the power file, among them {', '.join(lost[:3])}")
    leaf_pin_share = 0.0
    driver_sink_cap = defaultdict(float)
    for sink in typical["sinks"]:
        if sink["kind"] == "register":
            driver_sink_cap[sink["driver"]] += sink["cap"]
    for name, cap in driver_sink_cap.items():
        cell = cells[name]
        load = cell["pin_cap"] + cell["wire_cap"]
        if load > 0:
            leaf_pin_share += power[name]["switching"] * cap / load
    rows = []
    for found in order:
        if found in by_class:
            members = {cell["name"] for cell in by_class[found]}
            rows.append([found, f"{len(members):,}", f"{len(members & group):,}",
                         mw(sum(power[name]["total"] for name in members))])
    rows.append(["all classes", f"{len(ours):,}", f"{len(ours & group):,}", mw(everything["watts"]["total"])])
    rows.append(["sign-off clock group, summed from the power file", f"{len(group):,}", f"{len(group):,}", mw(group_watts)])
    rows.append(["sign-off clock power figure", "", "", f"{figures['clock_power_mw']:.3f}"])
    rows.append(["in the classes, not in the group", f"{len(only_ours):,}", "0",
                 mw(sum(power[name]["total"] for name in only_ours))])
    rows.append(["in the group, not in the classes", f"{len(only_group):,}", f"{len(only_group):,}",
                 mw(sum(power[name]["total"] for name in only_group))])
    rows.append(["leaf switching into register clock pins, by capacitance share", "", "", mw(leaf_pin_share)])
    rows.append(["registers, summed from the power file", f"{len(sink_instances):,}", f"{len(sink_instances & group):,}",
                 mw(sum(power[name]["total"] for name in sink_instances))])
    rows.append(["sign-off sequential power figure", "", "", f"{figures['sequential_power_mw']:.3f}"])
    header = ["Part", "Cells", "In sign-off's clock group", "Total (mW)"]
    out.append(list_table("Classes against sign-off's clock power", header, rows))

    database = typical["database"]
    in_group = Counter(classes[name] for name in ours & group)
    intro = [
        f"Written by scripts/clock_tree/clock_tree_table.py. The tables give the clock network of "
        f"{Path(database['odb']).name}, timed in mode {database['mode']} of {Path(database['sdc']).name} with propagated clocks at {slow['corner']['name']} and {typical['corner']['name']}, "
        f"each with its own extracted parasitics. The walk starts at each clock port and follows buffers, inverters "
        f"and clock gates down to the register and SRAM clock pins. Levels count the cells from the port, whose own "
        f"loads are level 1.",
        "A cell of a clock other than the one with the most registers belongs to that clock's tree. Otherwise clock "
        "gates are the cells with Liberty's clock_gate_clock_pin on the walked net, dummy loads are the cells whose "
        "output drives nothing, and the SRAM branch holds every cell below which only SRAM clock pins lie. Leaves "
        "drive register or clock-gate clock pins. Root and trunk are the chains from the port and from each clock "
        "gate's output down to the first cell whose net branches, that cell included. Every other cell is in the "
        "inner levels.",
        f"Arrivals are those of the port's rising edge at the cells' outputs, midway between early and late as in "
        f"sign-off's clock arrival, and are given as min / mean / max over the cells of a row. Capacitance is at "
        f"{typical['corner']['name']}. Power is sign-off's per-instance power at that corner over the workload. "
        f"The switching power of a cell includes the whole load on its output net, the register clock pins and the "
        f"dummy loads' inputs among them. A running cell is one with internal or switching power in the workload, "
        f"and the power per cell by master is the mean over those. Toggles per cycle are twice the switching power "
        f"over C·V²·f of the driven nets, so a net that runs at the clock's rate shows 2 and one gated off for the "
        f"whole workload shows 0. Masters are named without the sg13g2 prefix.",
        f"Sign-off's clock group, as its power session lists it, holds {len(group):,} cells. Among them are "
        f"{in_group['clock gates']} clock gates and {in_group['dummy loads']:,} dummy loads of {main}, and "
        f"{len(sink_instances & group)} registers.",
        f"The worst load transition of a clock net is the largest slew over every load pin of the net at one "
        f"corner: tree buffers and inverters, dummy loads, clock gates, registers and SRAM clock pins, on the port "
        f"nets as well. It must be at most {TRANSITION_LIMITS['typical']:.3f} ns at {typical['corner']['name']} and "
        f"{TRANSITION_LIMITS['slow']:.3f} ns at {slow['corner']['name']} (Drogue-SPM specification, section Clock "
        f"tree). Every net over its limit at either corner is listed, or the {NEAREST} nearest their limits if none "
        f"is, in order of their transition against the limit."]
    return "\n\n".join(intro) + "\n\n" + "\n".join(out), failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slow", type=Path, required=True)
    parser.add_argument("--typical", type=Path, required=True)
    parser.add_argument("--power", type=Path, required=True)
    parser.add_argument("--groups", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--output", type=Path)
    arguments = parser.parse_args()
    try:
        slow, typical = read_dump(arguments.slow), read_dump(arguments.typical)
        text, failures = build(slow, typical, read_power(arguments.power), read_groups(arguments.groups),
                               read_figures(arguments.report))
    except Failure as failure:
        print(f"FAIL {failure}", file=sys.stderr)
        return 1
    title = "Clock tree by class and level"
    text = f"{title}\n{'=' * len(title)}\n\n{text}"
    if arguments.output:
        arguments.output.write_text(text)
    else:
        sys.stdout.write(text)
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

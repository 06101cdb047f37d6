#!/usr/bin/env python3
import argparse
import csv
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict
from pathlib import Path

import drop_map

NETS = ("VDD", "VSS")

# The grid is judged at 1.25 times the workload's power. A static grid is
# linear, so currents and drops scale with the power.
POWER_SCALE = 1.25
DENSITY_SHARE = 0.70
DROP_SHARE = 0.02

CURRENT_COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                   "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

POWER_KINDS = ("internal", "switching", "leakage")
ENABLE_PINS = ("A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN")

# The solver merges nodes within half of its node pitch (10 um at most), so a
# via's nodes can lie up to 5 um from its cuts.
NODE_SLACK_UM = 5.0
TOUCH_UM = 1e-4
BUCKET_UM = 20.0

PASS = 0
MISS = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


class Grid:
    """Boxes in square buckets, for point queries."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, item):
        for column in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for row in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                self.buckets[column, row].append((box, item))

    def near(self, x, y, reach):
        found = {}
        for column in range(math.floor((x - reach) / BUCKET_UM), math.floor((x + reach) / BUCKET_UM) + 1):
            for row in range(math.floor((y - reach) / BUCKET_UM), math.floor((y + reach) / BUCKET_UM) + 1):
                for box, item in self.buckets.get((column, row), ()):
                    if distance(box, x, y) <= reach:
                        found[id(item)] = (box, item)
        return list(found.values())


def distance(box, x, y):
    return max(box[0] - x, x - box[2], box[1] - y, y - box[3], 0.0)


def read_technology(path):
    if not path.is_file():
        raise CannotRun(f"technology LEF {path} not found")
    found = []
    layer = None
    for line, text in enumerate(path.read_text().splitlines(), 1):
        words = text.split("#", 1)[0].replace(";", " ; ").split()
        if not words:
            continue
        if layer is None:
            if words[0] == "LAYER" and len(words) == 2:
                layer = {"name": words[1], "type": None, "density": None}
            continue
        if words[:2] == ["END", layer["name"]]:
            found.append(layer)
            layer = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DCCURRENTDENSITY":
            # only the single figure is read; a table by width or cut area
            # stops the report when the layer is used
            if len(words) == 4 and words[1] == "AVERAGE" and words[3] == ";":
                layer["density"] = float(words[2])
            else:
                layer["density"] = f"line {line} not read: {text.strip()}"
    if layer is not None:
        raise CannotRun(f"{path}: LAYER {layer['name']} has no END")
    layers = [entry for entry in found if entry["type"] in ("ROUTING", "CUT")]
    if not any(entry["type"] == "ROUTING" for entry in layers):
        raise CannotRun(f"{path}: no routing layer read")
    return layers


def limit_of(technology, name, path):
    entry = next((entry for entry in technology if entry["name"] == name), None)
    if entry is None:
        raise CannotRun(f"layer {name} is not in {path}")
    if not isinstance(entry["density"], float):
        raise CannotRun(f"{path}: layer {name} has no DCCURRENTDENSITY AVERAGE figure ({entry['density']})")
    return entry["density"]


def cut_between(technology, lower, upper):
    names = [entry["name"] for entry in technology]
    if lower not in names or upper not in names:
        return None
    low, high = sorted((names.index(lower), names.index(upper)))
    if high - low != 2 or technology[low + 1]["type"] != "CUT" or technology[low]["type"] != "ROUTING":
        return None
    return technology[low + 1]["name"]


def number(value, where):
    try:
        result = float(value)
    except ValueError:
        raise CannotRun(f"{where}: '{value}' is not a number")
    if not math.isfinite(result):
        raise CannotRun(f"{where}: '{value}' is not a finite number")
    return result


def read_csv(path, columns):
    if not path.is_file():
        raise CannotRun(f"{path} not found")
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != columns:
            raise CannotRun(f"{path}: columns {header}, expected {columns}")
        for line, row in enumerate(rows, 2):
            if len(row) != len(columns):
                raise CannotRun(f"{path}:{line}: {len(row)} fields, expected {len(columns)}: {','.join(row)}")
            yield f"{path}:{line}", row


def read_shapes(path, nets):
    if not path.is_file():
        raise CannotRun(f"supply shapes {path} not found")
    shapes = {net: {"wires": defaultdict(Grid), "vias": defaultdict(Grid), "via list": [], "cells": Grid(),
                    "cell boxes": {}, "pins": []}
              for net in nets}
    layout = {"die": None, "core": None, "macros": []}
    widths = {"wire": 7, "pin": 7, "enclosure": 7, "via": 10, "cell": 7, "die": 5, "core": 5, "macro": 7}
    for line, text in enumerate(path.read_text().splitlines(), 1):
        fields = text.split("\t")
        where = f"{path}:{line}"
        if fields[0] not in widths or len(fields) != widths[fields[0]]:
            raise CannotRun(f"{where}: line not understood: {text}")
        kind = fields[0]
        if kind in ("die", "core"):
            layout[kind] = tuple(number(value, where) for value in fields[1:5])
            continue
        if kind == "macro":
            box = tuple(number(value, where) for value in fields[3:7])
            layout["macros"].append({"instance": fields[1].replace("\\", ""), "cell": fields[2], "box": box})
            continue
        net = fields[1]
        if net not in shapes:
            raise CannotRun(f"{where}: net {net} was not asked for")
        if kind in ("wire", "pin", "enclosure"):
            box = tuple(number(value, where) for value in fields[3:7])
            shapes[net]["wires"][fields[2]].add(box, (box, kind))
            if kind == "pin":
                shapes[net]["pins"].append((fields[2], box))
        elif kind == "via":
            box = tuple(number(value, where) for value in fields[5:9])
            via = {"cut": fields[2], "box": box, "cuts": int(number(fields[9], where)), "current": 0.0, "rows": 0}
            shapes[net]["vias"][fields[2]].add(box, via)
            shapes[net]["via list"].append(via)
        else:
            box = tuple(number(value, where) for value in fields[3:7])
            shapes[net]["cells"].add(box, fields[2])
            shapes[net]["cell boxes"][fields[2]] = box
    for net in nets:
        if not shapes[net]["wires"]:
            raise CannotRun(f"{path}: no wire of {net}")
        if not shapes[net]["pins"]:
            raise CannotRun(f"{path}: no block pin of {net}")
    for kind in ("die", "core"):
        if layout[kind] is None:
            raise CannotRun(f"{path}: no {kind} box; write the shapes with supply_shapes.tcl")
    return shapes, layout


def dump_shapes(odb, target, nets):
    if not odb.is_file():
        raise CannotRun(f"layout {odb} not found")
    script = Path(__file__).with_name("supply_shapes.tcl")
    environment = dict(os.environ, IR_ODB=str(odb), IR_SHAPES=str(target), IR_NETS=" ".join(nets))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=3600)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"openroad could not read the supply shapes of {odb}: {error}")
    if result.returncode != 0 or not target.is_file():
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise CannotRun(f"openroad could not read the supply shapes of {odb} (exit {result.returncode}):\n{tail}")


def judge_currents(path, net, shapes, technology, lef):
    wires = shapes["wires"]
    vias = shapes["vias"]
    cells = shapes["cells"]
    worst = {}
    counts = defaultdict(lambda: {"judged": 0, "in cells": 0})
    rows = 0
    for where, row in read_csv(path, CURRENT_COLUMNS):
        rows += 1
        lower, upper = row[0], row[3]
        x0, y0, x1, y1, amperes = (number(value, where) for value in row[1:3] + row[4:7])
        current = abs(amperes) * POWER_SCALE * 1e3

        if lower == upper:
            density = limit_of(technology, lower, lef)
            on_first = [item for _, item in wires[lower].near(x0, y0, TOUCH_UM)] if lower in wires else []
            on_second = [item for _, item in wires[lower].near(x1, y1, TOUCH_UM)] if lower in wires else []
            if not on_first or not on_second:
                if (on_first or cells.near(x0, y0, TOUCH_UM)) and (on_second or cells.near(x1, y1, TOUCH_UM)):
                    counts[lower]["in cells"] += 1
                    continue
                raise CannotRun(f"{where}: segment on {lower} from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) lies on no "
                                f"wire, pin or cell of {net}; the currents do not belong to this layout")
            # Across the run the solver takes the width of its own rectangle of
            # the merged shapes. The narrowest wire or pin under the segment
            # stands in for it, which can only overstate the density. Via
            # enclosures count only where no wire or pin lies under the segment.
            horizontal = abs(x1 - x0) > abs(y1 - y0)
            both = [item for item in on_first if item in on_second]
            under = both or on_first + on_second
            under = [box for box, kind in under if kind != "enclosure"] or [box for box, _ in under]
            width = min((box[3] - box[1]) if horizontal else (box[2] - box[0]) for box in under)
            limit = DENSITY_SHARE * density * width
            entry = {"layer": lower, "what": f"{width:.2f} um wide", "current": current, "limit": limit,
                     "ratio": current / limit, "where": f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f})"}
            counts[lower]["judged"] += 1
            if lower not in worst or entry["ratio"] > worst[lower]["ratio"]:
                worst[lower] = entry
            continue

        cut = cut_between(technology, lower, upper)
        if cut is None:
            raise CannotRun(f"{where}: {lower} and {upper} are not joined by one cut layer")
        limit_of(technology, cut, lef)
        found = []
        if cut in vias:
            for x, y in ((x0, y0), (x1, y1)):
                found.extend((distance(box, x, y), via) for box, via in vias[cut].near(x, y, NODE_SLACK_UM))
        if not found:
            raise CannotRun(f"{where}: no {cut} via of {net} within {NODE_SLACK_UM:g} um of ({x0:g}, {y0:g}) "
                            f"and ({x1:g}, {y1:g}); the currents do not belong to this layout")
        via = min(found, key=lambda pair: pair[0])[1]
        via["current"] += current
        via["rows"] += 1
        counts[cut]["judged"] += 1

    if rows == 0:
        raise CannotRun(f"{path}: no segment")

    # A via array is judged on the sum of its rows against all of its cuts,
    # that is on an even share among its cuts.
    for via in shapes["via list"]:
        if via["rows"] == 0:
            continue
        cut = via["cut"]
        box = via["box"]
        limit = DENSITY_SHARE * limit_of(technology, cut, lef) * via["cuts"]
        entry = {"layer": cut, "what": f"{via['cuts']} cuts", "current": via["current"], "limit": limit,
                 "ratio": via["current"] / limit,
                 "where": f"({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f})"}
        if cut not in worst or entry["ratio"] > worst[cut]["ratio"]:
            worst[cut] = entry
    return rows, worst, counts


def judge_drop(path, net, supply, die):
    worst = None
    points = []
    for where, row in read_csv(path, VOLTAGE_COLUMNS):
        x, y, volts = (number(value, where) for value in row[3:6])
        if net == "VDD" and volts > supply * 1.001:
            raise CannotRun(f"{where}: {volts:g} V is above the {supply:g} V supply given; "
                            f"give the supply that the ir check used")
        if distance(die, x, y) > TOUCH_UM:
            raise CannotRun(f"{where}: ({x:g}, {y:g}) lies outside the die; the voltages do not belong to this layout")
        drop = supply - volts if net == "VDD" else volts
        points.append((x, y, drop * POWER_SCALE, row[0]))
        if worst is None or drop > worst[0]:
            worst = (drop, row[0], x, y)
    if worst is None:
        raise CannotRun(f"{path}: no instance voltage")
    return worst, points


def band_figures(points, low, high):
    inside = [point for point in points if low <= point[1] <= high]
    if not inside:
        return None
    worst = max(inside, key=lambda point: point[2])
    return {"worst": worst, "mean": sum(point[2] for point in inside) / len(inside), "count": len(inside)}


def read_text(path, what):
    if not path.is_file():
        raise CannotRun(f"{what} {path} not found")
    return path.read_text()


def read_record(path):
    try:
        record = json.loads(read_text(path, "sign-off record"))
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path}: not read: {error}")
    if not isinstance(record, dict) or not isinstance(record.get("checks"), dict):
        raise CannotRun(f"{path}: no checks")
    return record


def check_of(record, name, path):
    check = record["checks"].get(name)
    if not isinstance(check, dict):
        raise CannotRun(f"{path}: no {name} check; run signoff with the {name} check")
    return check


def item_text(check, name, path, check_name):
    for item in check.get("items") or []:
        if isinstance(item, dict) and item.get("name") == name and isinstance(item.get("text"), str):
            return item["text"]
    raise CannotRun(f"{path}: the {check_name} check has no item {name}")


def figure_value(check, name, path, check_name):
    entry = (check.get("figures") or {}).get(name)
    value = entry.get("value") if isinstance(entry, dict) else None
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise CannotRun(f"{path}: the {check_name} check has no figure {name}")
    return float(value)


def read_workload(folder):
    record_path = folder / "report.json"
    record = read_record(record_path)
    power = check_of(record, "power", record_path)
    ir = check_of(record, "ir", record_path)

    total = item_text(power, "total", record_path, "power")
    match = re.fullmatch(r"[\d.]+ mW on the run (\S+), mode (\S+), corner (\S+)", total)
    if match is None:
        raise CannotRun(f"{record_path}: power item total not read: {total}")
    run, mode, corner = match.groups()

    annotated = item_text(power, "annotated", record_path, "power")
    share = re.fullmatch(r"([\d.]+) % \(at least ([\d.]+)\), of (\d+) pins", annotated)
    if share is None:
        raise CannotRun(f"{record_path}: power item annotated not read: {annotated}")

    figures = power.get("figures") or {}
    names = [name[:-len("_power_mw")] for name in figures if name.endswith("_power_mw")]
    for kind in POWER_KINDS:
        if kind not in names:
            raise CannotRun(f"{record_path}: the power check has no figure {kind}_power_mw")
    groups = [(name, figure_value(power, f"{name}_power_mw", record_path, "power"))
              for name in names if name not in POWER_KINDS]
    if not groups:
        raise CannotRun(f"{record_path}: the power check gives no power by group")
    kinds = [(name, figure_value(power, f"{name}_power_mw", record_path, "power")) for name in POWER_KINDS]

    # the activity's own run must be the one that the power check names
    command_path = folder / "activity" / "run.log.cmd"
    command = read_text(command_path, "activity run command").strip()
    arguments = set(re.findall(r"\+(\S+)", command))
    for part in run.split(","):
        if part not in arguments:
            raise CannotRun(f"{command_path}: no +{part}; the activity was not made by the run {run}")
    log_path = folder / "activity" / "run.log"
    log = read_text(log_path, "activity run log").splitlines()
    if "BENCH PASS" not in log:
        raise CannotRun(f"{log_path}: no BENCH PASS")
    clocks = [match.groups() for match in (re.fullmatch(r"SIGNOFF clock (\S+) ([\d.]+) (\d+)", line) for line in log)
              if match]
    if not clocks:
        raise CannotRun(f"{log_path}: no SIGNOFF clock line")
    story = [line for line in log if line.startswith(("INFO ", "CHECK "))]
    if not any(line.startswith("INFO test ") for line in story):
        raise CannotRun(f"{log_path}: no INFO test line")

    return {"run": run, "mode": mode, "corner": corner, "status": power.get("status"),
            "share": float(share.group(1)), "bar": float(share.group(2)), "pins": int(share.group(3)),
            "total": figure_value(power, "power_mw", record_path, "power"),
            "length": figure_value(power, "workload_ns", record_path, "power"),
            "groups": groups, "kinds": kinds, "notes": list(power.get("notes") or []),
            "ir notes": list(ir.get("notes") or []), "command": command, "clocks": clocks, "story": story}


def read_liberty(path):
    text = read_text(path, "Liberty")
    library = re.search(r"^\s*library\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)
    if library is None:
        raise CannotRun(f"{path}: no library group")
    cells = {}
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r"^\s*cell\s*\(\s*\"?([^\")\s]+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        cells[name] = (start, end)
    return library.group(1), text, cells


def power_values(text):
    values = []
    for match in re.finditer(r"(?:rise|fall)_power\s*\([^)]*\)\s*\{\s*values\s*\(([^)]*)\)", text):
        for value in re.split(r"[\s,\"\\]+", match.group(1)):
            if value:
                values.append(float(value))
    return values


def read_sram_models(folder, macros, liberty_folders):
    script_path = folder / "power" / "power.tcl"
    script = read_text(script_path, "power check script")
    listing = re.search(r"^set ::so::libs \[list (.*)\]$", script, re.M)
    if listing is None:
        raise CannotRun(f"{script_path}: no list of the Liberty files read")
    libraries = [Path(name) for name in re.findall(r"\"([^\"]+)\"", listing.group(1))]
    if not libraries:
        raise CannotRun(f"{script_path}: no Liberty file read")
    read = {}
    for path in libraries:
        library, text, cells = read_liberty(path)
        for cell, (start, end) in cells.items():
            read.setdefault(cell, (path, library, text[start:end]))

    models = []
    for cell in sorted({macro["cell"] for macro in macros}):
        corners = set()
        for liberty_folder in liberty_folders:
            if not liberty_folder.is_dir():
                raise CannotRun(f"Liberty folder {liberty_folder} not found")
            corners.update(path.name[len(cell) + 1:-len(".lib")] for path in liberty_folder.glob(f"{cell}_*.lib"))
        if not corners:
            raise CannotRun(f"no Liberty of {cell} in {', '.join(map(str, liberty_folders))}")
        entry = {"cell": cell, "instances": sum(macro["cell"] == cell for macro in macros),
                 "corners": sorted(corners), "corner": None, "powered": 0}
        if cell in read:
            path, library, text = read[cell]
            entry["corner"] = library[len(cell) + 1:] if library.startswith(cell + "_") else library
            try:
                entry["powered"] = sum(value != 0 for value in power_values(text))
            except ValueError as error:
                raise CannotRun(f"{path}: internal power of {cell} not read: {error}")
        if entry["corner"] is None:
            entry["model"] = "estimated, the power check read no Liberty of it"
        elif entry["powered"] == 0:
            entry["model"] = "estimated, its Liberty has no internal power"
        elif entry["corners"] == [entry["corner"]]:
            entry["model"] = f"{entry['corner']} only"
        else:
            entry["model"] = f"kit Liberty, {entry['corner']} of {len(entry['corners'])} corners"
        models.append(entry)
    return models


def read_macro_activity(folder, macros):
    names = {macro["instance"] for macro in macros}
    table_path = folder / "power" / "instances.tsv"
    if not table_path.is_file():
        raise CannotRun(f"power table {table_path} not found")
    power = {}
    with table_path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise CannotRun(f"{table_path}: columns {header}, expected {INSTANCE_COLUMNS}")
        for line, text in enumerate(stream, 2):
            fields = text.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise CannotRun(f"{table_path}:{line}: {len(fields)} fields, expected {len(INSTANCE_COLUMNS)}")
            if fields[0] in names:
                power[fields[0]] = number(fields[5], f"{table_path}:{line}") * 1e3
    missing = sorted(names - set(power))
    if missing:
        raise CannotRun(f"{table_path}: no row of the macro {missing[0]}")

    activity_path = folder / "activity" / "activity.tcl"
    if not activity_path.is_file():
        raise CannotRun(f"activity {activity_path} not found")
    duty = defaultdict(dict)
    opening = 'set "::so::activity('
    with activity_path.open() as stream:
        for line, text in enumerate(stream, 1):
            if not text.startswith(opening):
                continue
            instance, _, pin = text[len(opening):text.find(')"')].rpartition(".")
            if instance not in names or pin not in ENABLE_PINS:
                continue
            match = re.fullmatch(r"set \"::so::activity\(.*\)\" \{(\S+) (\S+)\}", text.strip())
            if match is None:
                raise CannotRun(f"{activity_path}:{line}: line not understood: {text.strip()}")
            duty[instance][pin] = number(match.group(2), f"{activity_path}:{line}")
    for name in sorted(names):
        if not any(pin.endswith("_MEN") for pin in duty[name]):
            raise CannotRun(f"{activity_path}: no enable activity of the macro {name}")
    return power, duty


def report(arguments, lines):
    wanted = [arguments.ir / f"{net}.{kind}.csv" for net in NETS for kind in ("current", "voltage")]
    wanted.append(arguments.shapes or arguments.odb)
    wanted += [arguments.signoff / name for name in ("report.json", "power/power.tcl", "power/instances.tsv",
                                                     "activity/run.log", "activity/run.log.cmd",
                                                     "activity/activity.tcl")]
    missing = [str(path) for path in wanted if not path.is_file()]
    if missing:
        raise CannotRun("missing " + ", ".join(missing) +
                        "; the currents come from signoff's ir check and the power from its power check "
                        "(signoff run CONFIG --only power,ir)")
    technology = read_technology(arguments.tech_lef)
    with tempfile.TemporaryDirectory(prefix="ir_report_") as work:
        shapes_file = arguments.shapes or Path(work) / "supply_shapes.tsv"
        if arguments.shapes is None:
            dump_shapes(arguments.odb, shapes_file, NETS)
        shapes, layout = read_shapes(shapes_file, NETS)
    workload = read_workload(arguments.signoff)
    models = read_sram_models(arguments.signoff, layout["macros"], arguments.liberty)
    macro_power, macro_duty = read_macro_activity(arguments.signoff, layout["macros"])

    layer_order = [entry["name"] for entry in technology]
    lines.append(f"static IR and current density at {POWER_SCALE:g} times the workload power")
    lines.append(f"currents and voltages: {arguments.ir}")
    lines.append(f"power and activity: {arguments.signoff}")
    lines.append(f"layout: {arguments.shapes or arguments.odb}")
    lines.append(f"limits: {DENSITY_SHARE:.0%} of DCCURRENTDENSITY in {arguments.tech_lef} "
                 f"(mA per um of width, mA per cut); drop {DROP_SHARE:.0%} of {arguments.supply:g} V")
    misses = 0

    lines.append("")
    lines.append("peak load")
    lines.append(f"  workload run    {workload['run']}, mode {workload['mode']}, corner {workload['corner']}, "
                 f"{workload['length'] / 1e3:.3f} us")
    for clock, period, cycles in workload["clocks"]:
        lines.append(f"  clock           {clock} at {float(period):g} ns for {cycles} cycles")
    lines.append(f"  activity from   {workload['command']}")
    for index, text in enumerate(workload["story"]):
        lines.append(f"  {'bench log' if index == 0 else '':<15} {text}")
    lines.append(f"  annotated       {workload['share']:g} % of {workload['pins']} pins "
                 f"(sign-off asks for at least {workload['bar']:g} %)")
    verdict = workload["status"] or "no status"
    misses += verdict != "pass"
    lines.append(f"  power check     {verdict}" + ("" if verdict == "pass" else "  OVER"))
    for note in workload["notes"]:
        lines.append(f"  power note      {note}")
    for note in workload["ir notes"]:
        lines.append(f"  ir note         {note}")

    lines.append("")
    lines.append(f"power by group, mW          workload  x{POWER_SCALE:g}")
    for name, value in workload["groups"] + [("total", workload["total"])] + workload["kinds"]:
        lines.append(f"  {name:<24} {value:>9.3f} {value * POWER_SCALE:>9.3f}")

    lines.append("")
    lines.append("SRAM models in the power check")
    lines.append(f"  {'cell':<32} {'count':>5}  {'corner read':<16} {'power values':>12}  {'model':<36} kit corners")
    for entry in models:
        lines.append(f"  {entry['cell']:<32} {entry['instances']:>5}  {entry['corner'] or '-':<16} "
                     f"{entry['powered']:>12}  {entry['model']:<36} {' '.join(entry['corners'])}")
    lines.append("")
    lines.append("macros at the workload, with the share of the run that each enable is high (%)")
    lines.append(f"  {'instance':<28} {'cell':<32} {'mW':>7} " + " ".join(f"{pin:>6}" for pin in ENABLE_PINS))
    for macro in sorted(layout["macros"], key=lambda macro: -macro_power[macro["instance"]]):
        duty = macro_duty[macro["instance"]]
        shares = " ".join(f"{duty[pin] * 100:>6.2f}" if pin in duty else f"{'-':>6}" for pin in ENABLE_PINS)
        lines.append(f"  {macro['instance']:<28} {macro['cell']:<32} {macro_power[macro['instance']]:>7.3f} {shares}")

    die = layout["die"]
    core = layout["core"]
    band_bottom = core[3] - arguments.north_band
    limit = DROP_SHARE * arguments.supply
    panels = []
    for net in NETS:
        rows, worst, counts = judge_currents(arguments.ir / f"{net}.current.csv", net, shapes[net], technology,
                                             arguments.tech_lef)
        lines.append("")
        lines.append(f"{net}: {rows} segments")
        lines.append(f"  {'layer':<10} {'judged':>8} {'in cells':>8}  {'worst':<14} {'mA':>9} {'limit mA':>9} "
                     f"{'ratio':>6}  at")
        for layer in sorted(counts, key=layer_order.index):
            entry = worst.get(layer)
            if entry is None:
                lines.append(f"  {layer:<10} {counts[layer]['judged']:>8} {counts[layer]['in cells']:>8}  -")
                continue
            verdict = "" if entry["ratio"] <= 1 else "  OVER"
            misses += entry["ratio"] > 1
            lines.append(f"  {layer:<10} {counts[layer]['judged']:>8} {counts[layer]['in cells']:>8}  "
                         f"{entry['what']:<14} {entry['current']:>9.4f} {entry['limit']:>9.4f} {entry['ratio']:>6.3f}  "
                         f"{entry['where']}{verdict}")

        (drop, instance, x, y), points = judge_drop(arguments.ir / f"{net}.voltage.csv", net, arguments.supply, die)
        scaled = drop * POWER_SCALE
        verdict = "PASS" if scaled <= limit else "OVER"
        misses += scaled > limit
        lines.append(f"  worst drop {scaled * 1e3:.2f} mV ({drop * 1e3:.2f} mV at the workload), "
                     f"limit {limit * 1e3:.1f} mV, at {instance} ({x:.2f}, {y:.2f}): {verdict}")

        pins = shapes[net]["pins"]
        pin_layers = sorted({layer for layer, _ in pins})
        pins_bottom = min(box[1] for _, box in pins)
        pins_top = max(box[3] for _, box in pins)
        lines.append(f"  supply pins: {len(pins)} on {', '.join(pin_layers)}, y {pins_bottom:.2f} to {pins_top:.2f} um")
        north = band_figures(points, band_bottom, die[3])
        south = band_figures(points, die[1], pins_top + arguments.north_band)
        if north is None or south is None:
            raise CannotRun(f"{arguments.ir / f'{net}.voltage.csv'}: no instance voltage in the "
                            f"{'north band' if north is None else 'band beside the supply pins'}")
        point = north["worst"]
        lines.append(f"  north band, the top {arguments.north_band:g} um of the core (y from {band_bottom:.2f} um), "
                     f"{band_bottom - pins_top:.0f} um north of the supply pins: worst {point[2] * 1e3:.2f} mV at "
                     f"{point[3]} ({point[0]:.2f}, {point[1]:.2f}), {point[2] / scaled:.0%} of the worst point, "
                     f"mean {north['mean'] * 1e3:.2f} mV over {north['count']} pins")
        point = south["worst"]
        lines.append(f"  beside the supply pins (y up to {pins_top + arguments.north_band:.2f} um): "
                     f"worst {point[2] * 1e3:.2f} mV, mean {south['mean'] * 1e3:.2f} mV over {south['count']} pins")
        lines.append(f"  worst point {'inside' if y >= band_bottom else 'outside'} the north band")

        # cells are painted over their outline, macros only at their supply pins
        macro_names = {macro["instance"] for macro in layout["macros"]}
        boxes = shapes[net]["cell boxes"]
        spots = []
        for point in points:
            if point[3].replace("\\", "") in macro_names:
                spots.append((point[0], point[1], point[0], point[1], point[2]))
            elif point[3] in boxes:
                spots.append(boxes[point[3]] + (point[2],))
            else:
                raise CannotRun(f"{arguments.ir / f'{net}.voltage.csv'}: {point[3]} is no cell of {net} in the "
                                f"layout; the voltages do not belong to this layout")
        panels.append((net, spots, (x, y)))

    columns, rows, step = drop_map.draw(arguments.map, die, [macro["box"] for macro in layout["macros"]],
                                        {net: [box for _, box in shapes[net]["pins"]] for net in NETS},
                                        band_bottom, panels, limit)
    lines.append("")
    lines.append(f"drop map: {arguments.map}, {' and '.join(NETS)} side by side, north up, {step:.2f} um per pixel, "
                 f"each pixel the worst cell over it")
    lines.append(f"  scale 0 to {limit * 1e3:.1f} mV at {POWER_SCALE:g} times the workload power, red above; "
                 f"no cells in dark grey; macros outlined and supply pins filled in white; the north band's lower "
                 f"edge dashed; the worst point marked in magenta")

    lines.append("")
    lines.append("segments 'in cells' run on the pins of cells and macros and are not judged; a via array is "
                 "judged on the sum of its segments' currents over all of its cuts")
    lines.append("the activity is the average over the whole bench run, so phases below full rate lower it")
    lines.append(f"IR report: {'FAIL' if misses else 'PASS'}" + (f" ({misses} over)" if misses else ""))
    return MISS if misses else PASS


def main():
    parser = argparse.ArgumentParser(
        description=f"static IR and current density at {POWER_SCALE:g} times the workload power, from signoff's ir check")
    parser.add_argument("--ir", type=Path, required=True, help="signoff's ir folder, with NET.current.csv and NET.voltage.csv")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", type=Path, help="the layout that the ir check read")
    source.add_argument("--shapes", type=Path, help="supply shapes already written by supply_shapes.tcl")
    parser.add_argument("--signoff", type=Path, required=True,
                        help="signoff's folder of the design, with report.json, power/ and activity/")
    parser.add_argument("--liberty", type=Path, action="append", required=True,
                        help="folder of the SRAM Liberty files of every corner (repeat for more)")
    parser.add_argument("--tech-lef", type=Path, required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage that the ir check used, in V")
    parser.add_argument("--north-band", type=float, required=True, help="height of the north band below the core's top, in um")
    parser.add_argument("--report", type=Path, help="hand-off report to write")
    parser.add_argument("--map", type=Path, required=True, help="drop map to write (PNG)")
    arguments = parser.parse_args()

    lines = []
    try:
        result = report(arguments, lines)
    except CannotRun as error:
        # a map left from an earlier run would pass for this one's
        arguments.map.unlink(missing_ok=True)
        lines.append(f"IR report: cannot run: {error}")
        lines.append("IR report: FAIL")
        result = CANNOT_RUN
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text(text)
    return result


if __name__ == "__main__":
    sys.exit(main())

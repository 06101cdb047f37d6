#!/usr/bin/env python3
# hand-off views of drogue_spm from a finished run, with their checks
#
#   scripts/handoff/handoff.py --results DIR --objects DIR --signoff-parasitics DIR --ir-report FILE --run NAME --out DIR
#   scripts/handoff/handoff.py --results DIR --signoff-parasitics DIR --check-views DIR [--check-loads "FF ..."] --out DIR

import argparse
import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "scripts" / "handoff"
sys.path.insert(0, str(ROOT / "scripts" / "scan_shift"))
import run_scan_shift as scan_shift  # noqa: E402

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
TECH_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"
PROJECT_SDC = ROOT / "constraints" / "drogue_spm.sdc"
CORNERS = ("slow", "fast")
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
DESIGN = "drogue_spm"
SESSION_TIMEOUT = 1800

# Slack of a port by its timing view against flat timing of the layout as
# sign-off times it. The view may read up to 50 ps less and never more. The
# slack files keep six digits, so a view that reads 1 fs more is taken as
# equal.
LIBERTY_TOLERANCE = 0.050
SLACK_DIGIT = 0.000001
# The chip level may load each output with 0 to 100 fF (integration notes,
# section Hand-off views). Flat timing is read every 5 fF over that range,
# and each clock-to-output table takes those points.
LOAD_RANGE = 0.100
LOAD_STEP = 0.005
# The views are checked against flat timing at the constraints' load and at
# these, most of them between the points of the tables.
CHECK_LOADS = (0.0, 0.003, 0.027, 0.048, 0.074, 0.091, 0.100)
# The timer keeps times in single precision, which left a view derated to
# exactly flat timing up to 4 fs above it at the 23 ns slack of scan_in[7],
# so each derated arc is written 10 fs to the pessimistic side.
DERATE_MARGIN = 0.00001
# Flat timing of an output steps wherever the timer's effective capacitance
# of the driving cell changes course. Read every 1 fF from 0 to 150 fF on
# run R3's layout, the arrival at rec_data[14] steps by 3.4 ps between 98
# and 99 fF at fast, and that at scan_out[5] jumps by up to 1.6 ps from one
# femtofarad to the next at slow. No table can follow a step at a load that
# it does not sample, so every clock-to-output point is written 4 ps
# further to the pessimistic side.
LOAD_MARGIN = 0.004
# write_sdc keeps six digits
SLACK_TOLERANCE = 0.0005
SUPPLY_PINS = {"VDD": 5, "VSS": 5}
SUPPLY_LAYER = "TopMetal2"
CHAIN_DOMAINS = {index: "clk" for index in range(7)} | {7: "ring_clk"}

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_case_analysis",
    "set_driving_cell", "set_input_transition", "set_load", "set_input_delay", "set_output_delay",
    "set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_timing_derate",
    "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_disable_timing", "group_path",
    "current_design", "set_units",
}
SDC_QUERIES = {"get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "list",
               "all_inputs", "all_outputs", "all_clocks", "get_lib_cells", "get_lib_pins"}


class Failure(Exception):
    pass


def log(message):
    print(f"handoff: {message}", flush=True)


def openroad(script, environment, log_file, timeout=SESSION_TIMEOUT):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "2", "-log", str(log_file), str(script)]
    start = time.time()
    try:
        result = subprocess.run(command, env=dict(os.environ, **{k: str(v) for k, v in environment.items()}),
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"{script.name} timed out after {timeout} s (log {log_file})")
    if result.returncode != 0:
        raise Failure(f"{script.name} exited with {result.returncode} (log {log_file}): {result.stderr.strip()[-400:]}")
    log(f"{script.name} {log_file.stem}: {time.time() - start:.0f} s")


def require(path):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise Failure(f"{path} is missing or empty")
    return path


# timing session results

def slack_value(text):
    return None if text == "-" else float(text)


def read_timing(path, flat=True):
    result = {"ports": {}, "edges": {}, "arcs": {}, "references": {}, "slews": {}}
    for line in require(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "port" and len(fields) == 5:
            name, direction, setup, hold = fields[1:]
            result["ports"][name] = (direction, slack_value(setup), slack_value(hold))
        elif fields[0] == "edge" and len(fields) == 5:
            name, edge, setup, hold = fields[1:]
            result["edges"][name, edge] = (slack_value(setup), slack_value(hold))
        elif fields[0] == "arc" and len(fields) == 6:
            name, clock, edge, setup, hold = fields[1:]
            result["arcs"][name, clock, edge] = (slack_value(setup), slack_value(hold))
        elif fields[0] == "reference" and len(fields) == 4:
            result["references"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "slew" and len(fields) == 4:
            result["slews"][fields[1]] = (float(fields[2]), float(fields[3]))
        elif len(fields) == 2:
            result[fields[0]] = fields[1]
        else:
            raise Failure(f"unreadable line in {path}: {line}")
    for key in ("worst_setup", "worst_hold", "tns_setup", "tns_hold", "sdc_misses") if flat else ():
        if key not in result:
            raise Failure(f"{path} gives no {key}")
    if not result["ports"]:
        raise Failure(f"{path} lists no port")
    return result


# constraints

def sdc_commands(text):
    commands = []
    for line in text.replace("\\\n", " ").splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            commands.append(line)
    return commands


def lint_sdc(path):
    problems = []
    for command in sdc_commands(require(path).read_text()):
        bare = re.sub(r"\{[^{}]*\}", "{}", command)
        word = bare.split()[0]
        if word not in SDC_COMMANDS:
            problems.append(f"command {word}")
        for query in re.findall(r"\[(\S+)", bare):
            if query not in SDC_QUERIES:
                problems.append(f"query {query}")
        for token in ("$", "::", "/"):
            if token in bare:
                problems.append(f"'{token}' in: {command[:80]}")
    if problems:
        raise Failure(f"{path} is not standalone: " + "; ".join(problems[:6]))


def write_standalone_sdc(written, mode, corner, target):
    commands = sdc_commands(require(written).read_text())
    if not any(command.startswith("create_clock") for command in commands):
        raise Failure(f"{written} creates no clock")
    header = [
        f"# {DESIGN} constraints in mode {mode} at the {corner} corner, written by scripts/handoff/handoff.py",
        f"# through OpenSTA's write_sdc after reading {PROJECT_SDC.relative_to(ROOT)} on the routed layout",
        "# Port delays count from the clock arrival at the register clock pin given by -reference_pin,",
        "# the one nearest the mean arrival at the clock's registers at this corner.",
        "set_units -time ns -capacitance pF",
    ]
    Path(target).write_text("\n".join(header + commands) + "\n")
    lint_sdc(target)


# The views are written without the driving cells, whose delay the chip
# level adds again, but each input keeps the slew that its driving cell gives
# in the layout. The clock pins' slew sets the latency inside the block, and
# a sharp edge in its place made the views' clock 60 ps early.
def write_view_sdc(written, timing, target):
    commands = sdc_commands(require(written).read_text())
    kept = [command for command in commands if not command.startswith("set_driving_cell ")]
    if len(kept) == len(commands):
        raise Failure(f"{written} sets no driving cell to leave out")
    slews = read_timing(timing)["slews"]
    if not slews:
        raise Failure(f"{timing} gives no input slews")
    for port, (rise, fall) in sorted(slews.items()):
        kept.append(f"set_input_transition -rise {rise:.6f} [get_ports {{{port}}}]")
        kept.append(f"set_input_transition -fall {fall:.6f} [get_ports {{{port}}}]")
    Path(target).write_text("\n".join(kept) + "\n")


# The view's own session sees the block from outside, so a port delay that
# counts from a register clock pin inside becomes a plain number: the pin's
# derated arrival at this corner is added to an input delay and taken from
# an output delay, late for -max and early for -min, as the flat session
# reads it on either side of a check. Derates are already inside the view.
# A load, where given, replaces the constraints' load on every output.
def write_view_constraints(written, timing, target, load=None):
    references = read_timing(timing)["references"]
    kept, loaded = [], 0
    for command in sdc_commands(require(written).read_text()):
        word = command.split()[0]
        if word in ("current_design", "set_timing_derate"):
            continue
        if word == "set_load" and load is not None:
            match = re.fullmatch(r"set_load -pin_load \S+ (\[get_ports \{[^}]+\}\])", command)
            if not match:
                raise Failure(f"output load of an unexpected form in {written}: {command[:100]}")
            kept.append(f"set_load -pin_load {load:.6f} {match.group(1)}")
            loaded += 1
            continue
        match = re.match(r"(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^}]+)\}\] (.*)$", command)
        if not match:
            if "-reference_pin" in command:
                raise Failure(f"unreadable reference pin in {written}: {command[:100]}")
            kept.append(command)
            continue
        kind, value, options, pin, rest = match.groups()
        flags = set(options.split())
        if "-clock_fall" in flags or ("-max" in flags) == ("-min" in flags):
            raise Failure(f"port delay of an unexpected form in {written}: {command[:100]}")
        if pin not in references:
            raise Failure(f"no arrival of {pin} in {timing}")
        arrival = references[pin][0 if "-max" in flags else 1]
        value = float(value) + (arrival if kind == "set_input_delay" else -arrival)
        kept.append(f"{kind} {value:.6f} {options.strip()} {rest}")
    if load is not None and not loaded:
        raise Failure(f"{written} sets no output load to replace")
    Path(target).write_text("\n".join(kept) + "\n")


# Liberty

def liberty_tree(text):
    text = re.sub(r"/\*.*?\*/", " ", text.replace("\\\n", " "), flags=re.S)
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group_body():
        nonlocal position
        attributes, groups = [], []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                attributes.append((name, tokens[position + 1].strip('"')))
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    inner_attributes, inner_groups = group_body()
                    if position >= len(tokens) or tokens[position] != "}":
                        raise Failure(f"unclosed group {name}")
                    position += 1
                    groups.append((name, arguments, inner_attributes, inner_groups))
                else:
                    attributes.append((name, arguments))
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise Failure(f"unreadable Liberty near '{name}'")
        return attributes, groups

    attributes, groups = group_body()
    if position != len(tokens) or len(groups) != 1 or groups[0][0] != "library":
        raise Failure("not one library group")
    return groups[0]


def liberty_cell(path):
    library = liberty_tree(require(path).read_text())
    _, _, _, groups = library
    types = {}
    for name, arguments, attributes, _ in groups:
        if name == "type":
            values = dict(attributes)
            types[arguments[0]] = (int(values["bit_from"]), int(values["bit_to"]))
    cells = [group for group in groups if group[0] == "cell"]
    if len(cells) != 1 or cells[0][1] != [DESIGN]:
        raise Failure(f"{path} holds no single cell {DESIGN}")
    ports, arcs, capacitances = {}, {}, {}

    def pin(name, attributes, inner, direction=None):
        values = dict(attributes)
        ports[name] = values.get("direction", direction)
        capacitances[name] = (values.get("capacitance"), values.get("max_capacitance"))
        for kind, _, timing_attributes, tables in inner:
            if kind != "timing":
                continue
            timing = dict(timing_attributes)
            arcs.setdefault(name, []).append((timing.get("related_pin"), timing.get("timing_type"),
                                              timing.get("sdf_cond"), tables))

    buses = {}
    for kind, arguments, attributes, inner in cells[0][3]:
        if kind == "pin":
            pin(arguments[0], attributes, inner)
        elif kind == "bus":
            values = dict(attributes)
            if values.get("bus_type") not in types:
                raise Failure(f"bus {arguments[0]} has no type in {path}")
            buses[arguments[0]] = (values.get("direction"), types[values["bus_type"]])
            for inner_kind, inner_arguments, inner_attributes, pin_inner in inner:
                if inner_kind == "pin":
                    pin(inner_arguments[0], inner_attributes, pin_inner, values.get("direction"))
    return ports, buses, arcs, capacitances


# the library's capacitance unit in pF
def capacitance_unit(path, attributes):
    unit = dict(attributes).get("capacitive_load_unit")
    scales = {"ff": 0.001, "pf": 1.0}
    if not isinstance(unit, list) or len(unit) != 2 or unit[1].lower() not in scales:
        raise Failure(f"{path} gives no capacitive_load_unit in fF or pF")
    try:
        return float(unit[0]) * scales[unit[1].lower()]
    except ValueError:
        raise Failure(f"{path}: unreadable capacitive_load_unit {unit}")


# the largest load of the chip level on top of the pin's own capacitance,
# in the library's unit
def load_limit(capacitance, unit):
    return round(float(capacitance) + LOAD_RANGE / unit, 6)


# every output must carry its load limit as max_capacitance
def load_limit_check(path):
    library = liberty_tree(require(path).read_text())
    unit = capacitance_unit(path, library[2])
    ports, _, _, capacitances = liberty_cell(path)
    outputs = sorted(name for name, direction in ports.items() if direction == "output")
    if not outputs:
        raise Failure(f"{path} has no output pin")
    problems = []
    for name in outputs:
        capacitance, limit = capacitances[name]
        try:
            expected = load_limit(capacitance, unit)
        except (TypeError, ValueError):
            problems.append(f"{name} has no readable capacitance")
            continue
        if limit is None:
            problems.append(f"{name} has none, {expected:g} expected")
            continue
        try:
            if not math.isclose(float(limit), expected, rel_tol=1e-6):
                problems.append(f"{name} has {limit}, {expected:g} expected")
        except ValueError:
            problems.append(f"{name} has an unreadable {limit}")
    if problems:
        raise Failure(f"timing view {Path(path).name}: {len(problems)} of {len(outputs)} outputs without a max_capacitance "
                      f"{LOAD_RANGE * 1000:g} fF above their own capacitance, first {problems[0]}")
    return len(outputs)


# linear between the nearest two points, as the timer reads a table, and
# beyond the ends along the end segments
def interpolate(index, values, load):
    if not index or len(index) == 1:
        return values[0]
    for k in range(len(index) - 1):
        if load <= index[k + 1] or k == len(index) - 2:
            share = (load - index[k]) / (index[k + 1] - index[k])
            return values[k] + share * (values[k + 1] - values[k])


def table_value(tables, names, load):
    found = []
    for name, _, attributes, _ in tables:
        if name not in names:
            continue
        values = dict(attributes)
        numbers = [float(x) for x in ",".join(values["values"]).split(",")]
        index = [float(x) for x in ",".join(values["index_1"]).split(",")] if "index_1" in values else None
        found.append(interpolate(index, numbers, load))
    return found


# write_timing_model leaves the cell's area without its semicolon and gives
# the supply pins as plain inputs. Both are mended, so that stricter readers
# take the view and the chip level sees VDD and VSS as its supply.
# Each output is given a max_capacitance, so that a chip-level tool flags a
# load beyond the range that the views are derived and checked over. The
# timer counts the pin's own capacitance, the net inside the block, in the
# load that it holds against the limit, so the limit is the largest load of
# the chip level plus that capacitance. A bare 100 fF would be exceeded on
# scan_out[5] with no load at all.
def finish_liberty(path):
    text = require(path).read_text()
    text = re.sub(r"^(\s*area : [0-9.]+)\s*$", r"\1;", text, flags=re.M)
    voltage = re.search(r"^(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;\n", text, re.M)
    if not voltage:
        raise Failure(f"no nominal voltage in {path}")
    indent = voltage.group(1)
    text = (text[:voltage.end()] + f"{indent}voltage_map (VDD, {voltage.group(2)});\n"
            f"{indent}voltage_map (VSS, 0.0);\n" + text[voltage.end():])
    for net, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
        pattern = rf'pin\("{net}"\) \{{\n(\s*)direction : input;\n\s*capacitance : [0-9.]+;\n'
        text, count = re.subn(pattern, lambda m: f'pg_pin("{net}") {{\n{m.group(1)}pg_type : {kind};\n'
                              f'{m.group(1)}voltage_name : "{net}";\n', text)
        if count != 1:
            raise Failure(f"no plain pin {net} in {path} to make a supply pin")
    unit = capacitance_unit(path, liberty_tree(text)[2])
    text, count = re.subn(r'(pin\("[^"]+"\) \{\n(\s*)direction : output;\n\s*capacitance : ([0-9.]+);\n)',
                          lambda m: f"{m.group(1)}{m.group(2)}max_capacitance : {load_limit(m.group(3), unit):g};\n", text)
    if count == 0:
        raise Failure(f"no output pin in {path} to give a max_capacitance")
    Path(path).write_text(text)


# derated timing model

def derate_factors(sdc):
    factors = {}
    for command in sdc_commands(require(sdc).read_text()):
        if command.split()[0] != "set_timing_derate":
            continue
        match = re.fullmatch(r"set_timing_derate -(early|late) ([0-9.]+)", command)
        if not match:
            raise Failure(f"{sdc}: a derate of a form the views do not follow: {command[:100]}")
        factors[match.group(1)] = float(match.group(2))
    if set(factors) != {"early", "late"}:
        raise Failure(f"{sdc} sets no early and late derate")
    return factors


def output_load(sdc):
    loads = {float(match.group(1)) for command in sdc_commands(require(sdc).read_text())
             for match in [re.match(r"set_load -pin_load (\S+)", command)] if match}
    if len(loads) != 1:
        raise Failure(f"{sdc} sets output loads {sorted(loads)}, not one")
    return loads.pop()


def rounded(value, up):
    return (math.ceil(value * 1e5) if up else math.floor(value * 1e5)) / 1e5


# Each table of a timing group is handed to change(table, index, values),
# which gives its new values, or a new index and its values, or None to keep
# them.
def rewrite_tables(lines, change):
    result, table, index, index_at = [], None, None, None
    for line in lines:
        opening = re.fullmatch(r"\s*(\w+)\((\w+)\) \{", line)
        index_line = re.fullmatch(r'(\s*)index_1\("([^"]*)"\);', line)
        values_line = re.fullmatch(r'(\s*)values\("([^"]*)"\);', line)
        if opening:
            table, index = opening.group(1), None
        elif table and index_line:
            index = [float(x) for x in index_line.group(2).split(",")]
            index_at = len(result)
        elif table and values_line:
            values = [float(x) for x in values_line.group(2).split(",")]
            new = change(table, index, values)
            if isinstance(new, tuple):
                if index is None:
                    raise Failure(f"table {table} without an index to replace")
                new_index, new = new
                indent = re.match(r"\s*", result[index_at]).group(0)
                result[index_at] = f'{indent}index_1("{",".join(f"{point:.6f}" for point in new_index)}");'
            if new is not None:
                line = f'{values_line.group(1)}values("{",".join(f"{value:.5f}" for value in new)}");'
            table = None
        elif table and line.strip() == "}":
            raise Failure(f"table {table} without values of one row")
        result.append(line)
    return result


# write_timing_model times the block without the SDC's derates. Each arc of
# its model is moved by the slack that the model's own session reads beyond
# flat timing for the same port, transition and clock, so the view reads
# what flat timing reads. The resets reach the checks of both clocks and
# take their worst flat slack on both arcs.
# The model's clock-to-output tables follow the driving cell alone and leave
# out the wire to the pin, so their growth with the load is not flat
# timing's. Each is written again with a point at every load of flat_loads,
# placed at that load plus the pin's own capacitance, which stands for the
# net inside and is what the timer adds to the load. A point reads the
# model's value at the constraints' load moved by the slack that the model
# reads there beyond flat timing at the point's load. Beyond the range the
# model's points follow, with its slope derated as the driving cell is. The
# earliest copy, for hold, carries sdf_cond "early", because OpenSTA keeps
# only one of two timing groups that differ in their tables alone.
# The clock pins' insertion delays are scaled by the derates.
def derate_liberty(model, reference, reference_sdc, flat_loads, model_timing, check_sdc, target):
    flat = read_timing(reference)["edges"]
    timed = read_timing(model_timing, flat=False)["arcs"]
    factors = derate_factors(reference_sdc)
    load = output_load(check_sdc)
    counts = {"checks": 0, "clock-to-output": 0, "insertion": 0}

    def offset(pin, clock, edge, check):
        view_slack = timed.get((pin, clock, edge), (None, None))[check]
        flat_slack = flat.get((pin, edge), (None, None))[check]
        if view_slack is None or flat_slack is None:
            raise Failure(f"{model}: {pin} {('setup', 'hold')[check]} {edge} from {clock} has no slack "
                          f"{'by the model' if view_slack is None else 'in flat timing'}")
        return view_slack - flat_slack

    def check_arc(pin, clock, check):
        def change(table, index, values):
            edge = {"rise_constraint": "rise", "fall_constraint": "fall"}.get(table)
            if edge is None or index is not None:
                raise Failure(f"{model}: {pin} has a check table {table} of a kind the derate does not handle")
            shift = offset(pin, clock, edge, check)
            return [rounded(value + shift + DERATE_MARGIN, up=True) for value in values]
        return change

    def output_arc(pin, clock, late):
        def change(table, index, values):
            if table in ("rise_transition", "fall_transition"):
                return None
            edge = {"cell_rise": "rise", "cell_fall": "fall"}.get(table)
            if edge is None or index is None:
                raise Failure(f"{model}: {pin} has a delay table {table} of a kind the derate does not handle")
            check = 0 if late else 1
            sign = 1 if late else -1
            cap = capacitance[pin]
            at_near = interpolate(index, values, load + cap)
            model_slack = offset(pin, clock, edge, check) + flat[pin, edge][check]
            points, moved = [], []
            for point_load, edges in sorted(flat_loads.items()):
                flat_slack = edges.get((pin, edge), (None, None))[check]
                if flat_slack is None:
                    raise Failure(f"{pin} {edge}: no {('setup', 'hold')[check]} slack in flat timing "
                                  f"at {point_load * 1000:g} fF")
                points.append(round(cap + point_load, 7))
                moved.append(at_near + sign * (model_slack - flat_slack + DERATE_MARGIN + LOAD_MARGIN))
            end, at_end = points[-1], interpolate(index, values, points[-1])
            factor = factors["late" if late else "early"]
            for point, value in zip(index, values):
                if point > end + 0.0001:
                    points.append(point)
                    moved.append(moved[len(flat_loads) - 1] + factor * (value - at_end))
            return points, [rounded(value, up=late) for value in moved]
        return change

    def derated(pin, group):
        text = "\n".join(group)
        kind = re.search(r"timing_type : (\w+);", text)
        kind = kind.group(1) if kind else None
        related = re.search(r'related_pin : "([^"]+)";', text)
        if "sdf_cond" in text or "when :" in text:
            raise Failure(f"{model}: {pin} has a conditional timing group")
        if kind in ("setup_rising", "hold_rising") and related:
            counts["checks"] += 1
            return rewrite_tables(group, check_arc(pin, related.group(1), 0 if kind == "setup_rising" else 1))
        if kind == "rising_edge" and related:
            counts["clock-to-output"] += 1
            early = rewrite_tables(group, output_arc(pin, related.group(1), late=False))
            at = next(k for k, line in enumerate(early) if "timing_type : rising_edge;" in line)
            indent = early[at][:len(early[at]) - len(early[at].lstrip())]
            early.insert(at + 1, f'{indent}sdf_cond : "early";')
            return rewrite_tables(group, output_arc(pin, related.group(1), late=True)) + early
        if kind in ("min_clock_tree_path", "max_clock_tree_path"):
            counts["insertion"] += 1
            latest = kind.startswith("max")
            factor = factors["late" if latest else "early"]
            return rewrite_tables(group, lambda table, index, values: [rounded(value * factor, up=latest)
                                                                       for value in values])
        raise Failure(f"{model}: timing group {kind} on {pin}, which the derate does not handle")

    lines, pin, group, depth, capacitance = [], None, None, 0, {}
    for line in require(model).read_text().splitlines():
        if group is not None:
            group.append(line)
            depth += line.count("{") - line.count("}")
            if depth == 0:
                lines += derated(pin, group)
                group = None
            continue
        opening = re.fullmatch(r'\s*pin\("([^"]+)"\) \{', line)
        pin_capacitance = re.fullmatch(r"\s*capacitance : ([0-9.]+);", line)
        if opening:
            pin = opening.group(1)
        elif pin_capacitance and pin:
            capacitance[pin] = float(pin_capacitance.group(1))
        if line.strip() == "timing() {":
            group, depth = [line], 1
            continue
        lines.append(line)
    if group is not None:
        raise Failure(f"{model}: unclosed timing group on {pin}")
    Path(target).write_text("\n".join(lines) + "\n")
    return counts


def write_wrapper(view, target):
    ports, buses, _, _ = liberty_cell(view)
    singles = sorted(name for name in ports if "[" not in name)
    names = singles + sorted(buses)
    lines = [f"module {DESIGN}_view ({', '.join(names)});"]
    for name in singles:
        if ports[name] not in ("input", "output"):
            raise Failure(f"pin {name} of {view} has direction {ports[name]}")
        lines.append(f"  {ports[name]} {name};")
    for name, (direction, (high, low)) in sorted(buses.items()):
        lines.append(f"  {direction} [{high}:{low}] {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {DESIGN} block ({connections});")
    lines.append("endmodule")
    Path(target).write_text("\n".join(lines) + "\n")


def port_group(name):
    return name.split("[")[0]


def compare_liberty(corner, reference_path, view_path, model_path, check_sdc, view_lib, table_path):
    reference = read_timing(reference_path, flat=False)
    view = read_timing(view_path, flat=False)
    model = read_timing(model_path, flat=False) if model_path else {"ports": {}}
    commands = sdc_commands(require(check_sdc).read_text())
    clocked, held = set(), set()
    for command in commands:
        if command.startswith(("set_input_delay", "set_output_delay")):
            clocked.update(re.findall(r"get_ports \{([^}]+)\}", command))
        elif command.startswith("set_case_analysis"):
            held.update(re.findall(r"get_ports \{([^}]+)\}", command))
    load = output_load(check_sdc)
    _, _, arcs, _ = liberty_cell(view_lib)
    clocked.update(name for name, groups in arcs.items()
                   if any(kind not in ("min_clock_tree_path", "max_clock_tree_path") for _, kind, _, _ in groups))

    def judge(label, flat_slack, view_slack):
        if flat_slack is None and view_slack is None:
            return None
        if flat_slack is None or view_slack is None:
            return f"{label}: {'no arc in the view' if view_slack is None else 'timed by the view only'}"
        if -LIBERTY_TOLERANCE <= view_slack - flat_slack <= SLACK_DIGIT:
            return None
        side = "more" if view_slack > flat_slack else "less"
        return f"{label}: view {view_slack:+.6f} ns, flat {flat_slack:+.6f} ns ({side})"

    flat_ports, view_ports = reference["ports"], view["ports"]
    rows, failures, notes, spread = [], [], [], {0: [], 1: [], 2: [], 3: []}
    for name in sorted(set(flat_ports) | set(view_ports)):
        if name not in flat_ports or name not in view_ports:
            failures.append(f"{name}: not in both sessions")
            continue
        if name in held:
            continue
        direction = flat_ports[name][0]
        setup_arcs, hold_arcs = [], []
        for _, kind, condition, tables in arcs.get(name, []):
            if kind in ("setup_rising", "hold_rising"):
                target = setup_arcs if kind == "setup_rising" else hold_arcs
                target += table_value(tables, ("rise_constraint", "fall_constraint"), load)
            elif kind == "rising_edge":
                target = hold_arcs if condition == "early" else setup_arcs
                target += table_value(tables, ("cell_rise", "cell_fall"), load)
        modelled = model["ports"].get(name, (None, None, None))
        rows.append((name, direction, flat_ports[name][1:], modelled[1:], view_ports[name][1:], setup_arcs, hold_arcs))
        found = []
        for check, label in ((0, "setup"), (1, "hold")):
            flat_slack, view_slack = flat_ports[name][1 + check], view_ports[name][1 + check]
            found.append(judge(f"{name} {label}", flat_slack, view_slack))
            if name in clocked and flat_slack is not None and view_slack is not None:
                spread[check].append(view_slack - flat_slack)
                if direction == "output":
                    spread[check + 2].append(view_slack - flat_slack)
            for edge in ("rise", "fall"):
                flat_edge = reference["edges"].get((name, edge), (None, None))[check]
                view_edge = view["edges"].get((name, edge), (None, None))[check]
                if view_edge is not None:
                    found.append(judge(f"{name} {label} {edge}", flat_edge, view_edge))
                if name in clocked and flat_edge is not None and view_edge is not None:
                    spread[check].append(view_edge - flat_edge)
                    if direction == "output":
                        spread[check + 2].append(view_edge - flat_edge)
        for message in filter(None, found):
            (failures if name in clocked else notes).append(message)

    def worst(values):
        values = [value for value in values if value is not None]
        return f"{min(values):+.3f}" if values else "-"

    def largest(pairs):
        differences = [view - flat for flat, view in pairs if flat is not None and view is not None]
        return f"{max(differences):+.3f}" if differences else "-"

    groups = {}
    for row in rows:
        groups.setdefault(port_group(row[0]), []).append(row)
    lines = [f"corner {corner}, outputs at {load * 1000:.0f} fF: worst slack of each port group (ns) in flat",
             "timing of the layout as sign-off times it (layout), by the model that write_timing_model",
             "writes without derates (model) and by the view; each diff is the largest of model or",
             "view minus layout",
             "",
             f"{'':<24}  {'setup':<39}  {'hold':<39}",
             f"{'ports':<15} {'n':>3} {'dir':<4}  {'layout':>7} {'model':>7} {'diff':>7} {'view':>7} {'diff':>7}"
             f"  {'layout':>7} {'model':>7} {'diff':>7} {'view':>7} {'diff':>7}"]
    for group, members in sorted(groups.items()):
        cells = []
        for check in (0, 1):
            cells += [worst(r[2][check] for r in members), worst(r[3][check] for r in members),
                      largest((r[2][check], r[3][check]) for r in members),
                      worst(r[4][check] for r in members),
                      largest((r[2][check], r[4][check]) for r in members)]
        lines.append(f"{group:<15} {len(members):>3} {members[0][1][:3]:<4}  "
                     + " ".join(f"{cell:>7}" for cell in cells[:5]) + "  " + " ".join(f"{cell:>7}" for cell in cells[5:]))
    lines += ["", f"view against flat timing, more slack or over {LIBERTY_TOLERANCE * 1000:.0f} ps less, "
              "by port and by transition, or on one side only:"]
    lines += [f"  {item}" for item in failures] or ["  none"]
    lines += ["", "the same on ports that no arc or port delay binds:"]
    lines += [f"  {item}" for item in notes] or ["  none"]
    lines += ["", f"held by case analysis, not compared: {', '.join(sorted(held)) or 'none'}"]
    lines += ["", "each port:",
              f"{'port':<18} {'setup':>7} {'model':>7} {'view':>7}  {'hold':>7} {'model':>7} {'view':>7}  "
              "setup or latest clock-to-output arcs / hold or earliest clock-to-output arcs (ns)"]

    def show(value):
        return "-" if value is None else f"{value:+.3f}"

    for name, _, flat_slacks, model_slacks, view_slacks, setup_arcs, hold_arcs in rows:
        arcs_text = " ".join(f"{a:.3f}" for a in setup_arcs) + " / " + " ".join(f"{a:.3f}" for a in hold_arcs)
        lines.append(f"{name:<18} " + " ".join(f"{show(v[0]):>7}" for v in (flat_slacks, model_slacks, view_slacks))
                     + "  " + " ".join(f"{show(v[1]):>7}" for v in (flat_slacks, model_slacks, view_slacks))
                     + f"  {arcs_text}")
    Path(table_path).write_text("\n".join(lines) + "\n")
    extremes = {label: (max(spread[check]), min(spread[check]))
                for check, label in ((0, "setup"), (1, "hold"), (2, "outputs setup"), (3, "outputs hold"))
                if spread[check]}
    return failures, lines, extremes, len(clocked - held)


# abstract

def read_pins(path):
    facts = {"pins": {}, "shapes": set(), "obstructions": set(), "uses": set()}
    for line in require(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "pin":
            facts["pins"][fields[1]] = (fields[2], fields[3])
        elif fields[0] == "shape":
            facts["shapes"].add((fields[1], fields[2], *map(int, fields[3:7])))
        elif fields[0] in ("obstruction", "uses"):
            facts[fields[0] + "s" if fields[0] == "obstruction" else "uses"].add(fields[1])
        elif fields[0] in ("units", "class", "size", "origin"):
            facts[fields[0]] = tuple(fields[1:])
        else:
            raise Failure(f"unreadable line in {path}: {line}")
    return facts


def compare_abstract(layout_path, lef_path):
    layout = read_pins(layout_path)
    lef = read_pins(lef_path)
    problems = []
    for key in ("units", "size"):
        if layout.get(key) != lef.get(key):
            problems.append(f"{key}: layout {layout.get(key)}, abstract {lef.get(key)}")
    if lef.get("class") != ("BLOCK",):
        problems.append(f"class {lef.get('class')}, not BLOCK")
    if lef.get("origin") != ("0", "0"):
        problems.append(f"origin {lef.get('origin')}")
    if len(layout["pins"]) != len(lef["pins"]):
        problems.append(f"{len(lef['pins'])} pins in the abstract, {len(layout['pins'])} in the layout")
    for name in sorted(set(layout["pins"]) ^ set(lef["pins"])):
        problems.append(f"pin {name} only in the {'layout' if name in layout['pins'] else 'abstract'}")
    for name in sorted(set(layout["pins"]) & set(lef["pins"])):
        if layout["pins"][name] != lef["pins"][name]:
            problems.append(f"pin {name}: layout {layout['pins'][name]}, abstract {lef['pins'][name]}")
    for shape in sorted(layout["shapes"] - lef["shapes"])[:10]:
        problems.append(f"layout shape {shape} not in the abstract")
    for shape in sorted(lef["shapes"] - layout["shapes"])[:10]:
        problems.append(f"abstract shape {shape} not in the layout")
    for net, count in SUPPLY_PINS.items():
        shapes = [shape for shape in lef["shapes"] if shape[0] == net]
        if len(shapes) != count or any(shape[1] != SUPPLY_LAYER for shape in shapes):
            problems.append(f"{net}: {len(shapes)} shapes on {sorted({s[1] for s in shapes})}, not {count} on {SUPPLY_LAYER}")
    for layer in sorted(layout["uses"] - lef["obstructions"]):
        problems.append(f"no obstruction on {layer}, which the layout uses")
    if not layout["uses"]:
        problems.append("the layout uses no routing layer")
    signal = sum(1 for direction, use in lef["pins"].values() if use == "SIGNAL")
    return problems, (f"{len(lef['pins'])} pins ({signal} signal), {len(lef['shapes'])} shapes, "
                      f"size {lef.get('size')}, obstructions on {', '.join(sorted(lef['obstructions']))}")


# scan chains

def clock_domain(flop, cells, driven):
    net = cells[flop][1].get("CLK")
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        if net not in driven:
            return None if inverted else net
        name, pin = driven[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if re.match(r"sg13g2_s?lgcp_", master):
            net = pins.get("CLK")
        elif re.match(r"sg13g2_(buf|inv)_", master):
            inverted ^= master.startswith("sg13g2_inv_")
            net = pins.get("A")
        else:
            return None
    return None


def check_chains(chain_file, netlist, flow_chains):
    chains = scan_shift.read_chains(chain_file)
    text = require(netlist).read_text()
    outputs = scan_shift.cell_outputs()
    wired = scan_shift.netlist_chains(text, outputs)
    scan_shift.check_order(chains, wired)
    cells, aliases = scan_shift.connections(text)
    driven = scan_shift.drivers(cells, aliases, outputs)
    for index, chain in chains.items():
        for flop, domain in zip(chain["flops"], chain["domains"]):
            if domain is None:
                raise Failure(f"chain {index}: {flop} has no clock domain in {chain_file}")
            traced = clock_domain(scan_shift.verilog_name(flop).strip(), cells, driven)
            if traced != domain:
                raise Failure(f"chain {index}: {flop} is listed in {domain}, the netlist clocks it from {traced}")
            if domain != CHAIN_DOMAINS[index]:
                raise Failure(f"chain {index}: {flop} is in {domain}, the chain belongs to {CHAIN_DOMAINS[index]}")
    placed = scan_shift.read_chains(flow_chains)
    for index in range(scan_shift.CHAINS):
        if placed[index]["flops"] != chains[index]["flops"]:
            raise Failure(f"chain {index} differs from the order stitched at placement ({flow_chains})")
    total = sum(chain["length"] for chain in chains.values())
    return ", ".join(f"{index}:{chains[index]['length']}" for index in range(scan_shift.CHAINS)) + f", {total} flops"


# manifest

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    try:
        commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changes = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        raise Failure(f"no git commit: {error}")
    return commit, "modified" if changes else "clean"


def write_manifest(folder, views, run, layout, target):
    if not run:
        raise Failure("no run named (HANDOFF_RUN)")
    commit, tree = git_commit()
    lines = [f"# {DESIGN} hand-off views, written by scripts/handoff/handoff.py",
             f"run\t{run}", f"commit\t{commit}", f"work_tree\t{tree}",
             f"layout\t{layout}\t{sha256(require(layout))}", "", "view\tfile\tbytes\tsha256"]
    for view, name in views:
        path = Path(folder) / name
        if not path.is_file() or path.stat().st_size == 0:
            raise Failure(f"view {view} ({path}) is missing or empty")
        lines.append(f"{view}\t{name}\t{path.stat().st_size}\t{sha256(path)}")
    Path(target).write_text("\n".join(lines) + "\n")


def view_list():
    views = [("layout", f"{DESIGN}.gds"), ("abstract", f"{DESIGN}.lef"),
             ("netlist", f"{DESIGN}.v"), ("scan chains", f"{DESIGN}_scan_chains.txt")]
    views += [(f"liberty {corner}", f"{DESIGN}_{corner}.lib") for corner in CORNERS]
    views += [(f"parasitics {corner}", f"{DESIGN}_{corner}.spef") for corner in CORNERS]
    views += [(f"constraints {mode} {corner}", f"{DESIGN}_{mode}_{corner}.sdc") for mode in MODES for corner in CORNERS]
    views += [("IR and current density", f"{DESIGN}_ir_report.txt")]
    return views


# bad copies for the self-tests

def moved_pin_lef(source, target):
    text = require(source).read_text()
    match = re.search(r"(PIN (\S+)\n(?:(?!\s*END).*\n)*?\s+LAYER Metal4 ;\n\s+RECT\s+)(\S+) (\S+) (\S+) (\S+) ;", text)
    if not match:
        raise Failure(f"no Metal4 pin to move in {source}")
    x0, y0, x1, y1 = (float(value) for value in match.group(3, 4, 5, 6))
    moved = f"{x0 + 0.48:g} {y0:g} {x1 + 0.48:g} {y1:g} ;"
    Path(target).write_text(text[:match.start(3)] + moved + text[match.end(6) + 2:])
    return match.group(2)


def unobstructed_lef(source, target, layer="Metal5"):
    text = require(source).read_text()
    changed, count = re.subn(rf"(\n\s+OBS\n(?:.*\n)*?)\s+LAYER {layer} ;\n\s+RECT [^\n]*\n", r"\1\n", text, count=1)
    if count != 1:
        raise Failure(f"no {layer} obstruction in {source}")
    Path(target).write_text(changed)


def shifted_liberty(source, target, pin, kind, shift):
    text = require(source).read_text()
    start = text.find(f'pin("{pin}")')
    arc = text.find(f"timing_type : {kind};", start)
    match = re.compile(r'values\("([-0-9.]+)"\)').search(text, arc)
    if start < 0 or arc < 0 or not match:
        raise Failure(f"no {kind} arc of {pin} in {source}")
    value = float(match.group(1)) + shift
    Path(target).write_text(text[:match.start(1)] + f"{value:.5f}" + text[match.end(1):])


# the latest rise table of one output lowered from the constraints' load
# (near) on, by drop at load and in proportion between
def tilted_liberty(source, target, pin, near_load, load, drop):
    text = require(source).read_text()
    start = text.find(f'pin("{pin}")')
    capacitance = re.compile(r"capacitance : ([0-9.]+);").search(text, start)
    table = re.compile(r'cell_rise\(\w+\) \{\s*index_1\("([^"]+)"\);\s*values\("([^"]+)"\);').search(text, start)
    if start < 0 or not capacitance or not table:
        raise Failure(f"no rise table of {pin} in {source}")
    index = [float(x) for x in table.group(1).split(",")]
    values = [float(x) for x in table.group(2).split(",")]
    near = float(capacitance.group(1)) + near_load
    far = float(capacitance.group(1)) + load
    lowered = [value - drop * min(1.0, max(0.0, (point - near) / (far - near))) for point, value in zip(index, values)]
    Path(target).write_text(text[:table.start(2)] + ",".join(f"{value:.5f}" for value in lowered) + text[table.end(2):])


# the max_capacitance of one output set to limit, or removed if limit is
# None
def limited_liberty(source, target, pin, limit):
    text = require(source).read_text()
    match = re.compile(rf'pin\("{re.escape(pin)}"\) \{{\n(?:(?!\s*timing\(\)).*\n)*?(\s*max_capacitance : [0-9.]+;\n)').search(text)
    if not match:
        raise Failure(f"no max_capacitance of {pin} in {source}")
    line = "" if limit is None else re.sub(r"[0-9.]+;", f"{limit:g};", match.group(1))
    Path(target).write_text(text[:match.start(1)] + line + text[match.end(1):])


def short_chain_file(source, target, chain=2, position=9):
    lines = require(source).read_text().splitlines()
    header = next(k for k, line in enumerate(lines) if line.startswith(f"chain {chain} "))
    removed = lines.pop(header + 1 + position)
    lines[header] = re.sub(r"length (\d+)", lambda m: f"length {int(m.group(1)) - 1}", lines[header])
    Path(target).write_text("\n".join(lines) + "\n")
    return removed.split()[0]


def retimed_sdc(source, target):
    text = require(source).read_text()
    changed, count = re.subn(r"(create_clock -name clk -period )(\S+)", lambda m: f"{m.group(1)}{float(m.group(2)) - 0.5:.6f}", text)
    if count != 1:
        raise Failure(f"no clk in {source}")
    Path(target).write_text(changed)


def expect_failure(label, action):
    try:
        action()
    except Failure as failure:
        log(f"self-test {label}: refused as it must be ({str(failure)[:160]})")
        return f"{label}: refused"
    raise Failure(f"self-test {label}: the check passed a broken input")


# timing sessions

def signoff_spef(folder, corner):
    return require(Path(folder) / f"{SIGNOFF_CORNERS[corner]}.spef")


def timing_session(checks, odb, mode, corner, sdc, spef, label):
    openroad(HERE / "timing.tcl", {
        "HANDOFF_CORNER": corner, "HANDOFF_MODE": mode, "HANDOFF_ODB": odb, "HANDOFF_SPEF": spef,
        "HANDOFF_SDC": sdc, "HANDOFF_TIMING": checks / f"{label}_{mode}_{corner}.tsv",
        "HANDOFF_SDC_OUT": checks / f"{label}_{mode}_{corner}.sdc"}, checks / f"{label}_{mode}_{corner}.log")
    result = read_timing(checks / f"{label}_{mode}_{corner}.tsv")
    if int(result["sdc_misses"]):
        raise Failure(f"{sdc} names objects that do not exist in mode {mode} at {corner}")
    return result


def load_name(load):
    return f"{round(load * 1e6) / 1000:g}fF"


def table_loads():
    return [round(step * LOAD_STEP, 6) for step in range(round(LOAD_RANGE / LOAD_STEP) + 1)]


# the nets of the output ports alone, with the extraction's header and the
# names that those nets use
def output_spef(source, target):
    text = require(source).read_text()
    try:
        names_at, ports_at = text.index("*NAME_MAP\n"), text.index("*PORTS\n")
        first = text.index("\n*D_NET ", ports_at) + 1
    except ValueError:
        raise Failure(f"{source} has no name map, ports and nets in that order")
    outputs = set(re.findall(r"^(\S+) O\b", text[ports_at:first], re.M))
    kept, found = [], set()
    for net in text[first:].split("*END\n"):
        ports = set(re.findall(r"^\*P (\S+) O\b", net, re.M)) & outputs
        if ports:
            kept.append(net + "*END\n")
            found |= ports
    if not outputs or found != outputs:
        raise Failure(f"{source}: no net for the outputs {sorted(outputs - found)[:4] or 'at all'}")
    used = set(re.findall(r"\*\d+", "".join(kept)))
    names = [line for line in text[names_at + 10:ports_at].splitlines(keepends=True) if line.split(" ", 1)[0] in used]
    Path(target).write_text(text[:names_at + 10] + "".join(names) + "\n" + text[ports_at:first] + "".join(kept))
    return len(kept)


# flat timing of the layout as sign-off times it: its extraction, the
# project SDC with its derates, the functional mode; at the constraints'
# load, and with every output at each of loads
def reference_timing(checks, odb, parasitics, loads):
    flat_loads = {}
    for corner in CORNERS:
        spef = signoff_spef(parasitics, corner)
        reference = timing_session(checks, odb, "func", corner, PROJECT_SDC, spef, "reference")
        constraints_load = output_load(checks / f"reference_func_{corner}.sdc")
        steps = sorted(set(loads) | {constraints_load})
        output_spef(spef, checks / f"outputs_{corner}.spef")
        openroad(HERE / "loads.tcl", {
            "HANDOFF_CORNER": corner, "HANDOFF_ODB": odb, "HANDOFF_SPEF": spef,
            "HANDOFF_OUTPUT_SPEF": checks / f"outputs_{corner}.spef", "HANDOFF_SDC": PROJECT_SDC,
            "HANDOFF_LOADS": " ".join(f"{load_name(load)} {load:.6f}" for load in steps),
            "HANDOFF_TIMING_STEM": checks / f"flat_{corner}"}, checks / f"flat_{corner}.log")
        flat_loads[corner] = {load: read_timing(checks / f"flat_{corner}_{load_name(load)}.tsv", flat=False)["edges"]
                              for load in steps}

        # the outputs' nets read again must give the reference at its own load
        again = flat_loads[corner][constraints_load]
        differences = [key for key, slacks in reference["edges"].items() if again.get(key) != slacks]
        if differences:
            raise Failure(f"flat timing at {corner} with the outputs' nets read again differs from the reference "
                          f"at {constraints_load * 1000:g} fF on {len(differences)} edges, first {differences[0]}")
    return flat_loads


def time_view(checks, corner, view, label, lef, load=None):
    write_wrapper(view, checks / f"{label}_wrapper.v")
    write_view_constraints(checks / f"reference_func_{corner}.sdc", checks / f"reference_func_{corner}.tsv",
                           checks / f"{label}_{corner}.sdc", load)
    openroad(HERE / "view_timing.tcl", {
        "HANDOFF_CORNER": corner, "HANDOFF_TECH_LEF": TECH_LEF, "HANDOFF_LEF": lef, "HANDOFF_VIEW": view,
        "HANDOFF_WRAPPER": checks / f"{label}_wrapper.v", "HANDOFF_SDC": checks / f"{label}_{corner}.sdc",
        "HANDOFF_TIMING": checks / f"{label}_{corner}.tsv"}, checks / f"{label}_{corner}.log")


def view_failures(checks, corner, view, label, model_label=None, load=None):
    table = checks / f"{label}_{corner}.txt"
    flat = checks / (f"reference_func_{corner}.tsv" if load is None else f"flat_{corner}_{load_name(load)}.tsv")
    failures, lines, extremes, count = compare_liberty(
        corner, flat, checks / f"{label}_{corner}.tsv", checks / f"{model_label}_{corner}.tsv" if model_label else None,
        checks / f"{label}_{corner}.sdc", view, table)

    # no output over its limit within the chip level's range
    over = read_timing(checks / f"{label}_{corner}.tsv", flat=False).get("max_capacitance_violations")
    if over is None or not over.isdigit():
        raise Failure(f"{label}_{corner}.tsv gives no count of outputs over their max_capacitance")
    if int(over) and output_load(checks / f"{label}_{corner}.sdc") <= LOAD_RANGE:
        failures.insert(0, f"over their max_capacitance: {over} pins")
    if failures:
        raise Failure(f"timing view {view.name}: {len(failures)} differences, first {failures[0]} "
                      f"(view minus flat, ps: {spans(extremes)}; table {table})")
    return lines, extremes, count


def spans(extremes):
    return "; ".join(f"{check} {high * 1000:+.3f} to {low * 1000:+.3f}" for check, (high, low) in extremes.items())


def liberty_check(checks, corner, view, label, lef, model_label=None, load=None):
    time_view(checks, corner, view, label, lef, load)
    return view_failures(checks, corner, view, label, model_label, load)


# the view against flat timing at the constraints' load and at each check
# load; every load is checked and reported before a failure is raised
def view_checks(checks, corner, view, label, lef, model_label=None, loads=CHECK_LOADS):
    summary, tables, failed = [], [], []
    try:
        count = load_limit_check(view)
        summary.append(f"timing view {corner}, output load limit: PASS, each of the {count} outputs has a "
                       f"max_capacitance {LOAD_RANGE * 1000:g} fF above its own capacitance")
    except Failure as failure:
        summary.append(f"timing view {corner}, output load limit: FAIL, {failure}")
        failed.append(f"{corner} on max_capacitance")
    for load in (None,) + tuple(loads):
        name = label if load is None else f"{label}_{load_name(load)}"
        try:
            _, extremes, count = liberty_check(checks, corner, view, name, lef, model_label if load is None else None, load)
            at = output_load(checks / f"{name}_{corner}.sdc")
            summary.append(f"timing view {corner}, outputs at {at * 1000:g} fF: PASS, {count} clocked ports never above "
                           f"flat timing as sign-off times it and at most {LIBERTY_TOLERANCE * 1000:.0f} ps below "
                           f"(view minus flat, ps: {spans(extremes)}; table checks/{name}_{corner}.txt)")
        except Failure as failure:
            at = "the constraints' load" if load is None else f"{load * 1000:g} fF"
            summary.append(f"timing view {corner}, outputs at {at}: FAIL, {failure}")
            failed.append(f"{corner} at {at}")
        if (checks / f"{name}_{corner}.txt").is_file():
            tables += group_table((checks / f"{name}_{corner}.txt").read_text().splitlines())
    return summary, tables, failed


def group_table(lines):
    end = next(k for k, line in enumerate(lines) if line.startswith("view against flat timing"))
    return lines[:end - 1]


def recreate(folder):
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)


# another hand-off's timing views against the layout

def check_views(options):
    views, out = Path(options.check_views), Path(options.out)
    if views.resolve() == out.resolve():
        raise Failure("the checks of given views are written to a folder of their own (--out)")
    checks = out / "checks"
    odb = require(Path(options.results) / "6_final.odb")
    lef = require(views / f"{DESIGN}.lef")
    loads = CHECK_LOADS
    if (options.check_loads or "").strip():
        try:
            loads = tuple(sorted({round(float(value) / 1000, 6) for value in options.check_loads.split()}))
        except ValueError:
            raise Failure(f"--check-loads is a list of loads in fF, not '{options.check_loads}'")
    recreate(checks)
    reference_timing(checks, odb, options.signoff_parasitics, loads)

    summary, tables, failed = [], [], []
    for corner in CORNERS:
        lines, table_lines, failures = view_checks(checks, corner, require(views / f"{DESIGN}_{corner}.lib"), "given", lef,
                                                   loads=loads)
        summary += lines
        tables += table_lines
        failed += failures
    (checks / "summary.txt").write_text("\n".join(summary) + "\n")
    (checks / "liberty_differences.txt").write_text("\n".join(tables) + "\n")
    for line in summary:
        log(line)
    log(f"timing views against flat timing, port group by port group: {checks / 'liberty_differences.txt'}")
    if failed:
        raise Failure(f"the timing views in {views} fail at {', '.join(failed)}")


# the whole hand-off

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="the run's results folder (6_final.*, scan_chains.txt)")
    parser.add_argument("--objects", help="the run's objects folder (eco_after_CORNER.spef)")
    parser.add_argument("--signoff-parasitics", required=True,
                        help="sign-off's extraction of the same layout (slow_1p08V_125C.spef, fast_1p32V_m40C.spef)")
    parser.add_argument("--ir-report")
    parser.add_argument("--run", help="name of the run that made the layout")
    parser.add_argument("--check-views", help="check the timing views in this folder instead of writing views")
    parser.add_argument("--check-loads", help="with --check-views, the output loads in fF to check at, in place of "
                        "the hand-off's own")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if shutil.which("openroad") is None:
        raise Failure("openroad not found")
    require(TECH_LEF)
    if options.check_views:
        return check_views(options)
    for name in ("objects", "ir_report", "run"):
        if not (getattr(options, name) or "").strip():
            raise Failure(f"--{name.replace('_', '-')} is needed to write views")

    results, objects, out = Path(options.results), Path(options.objects), Path(options.out)
    checks = out / "checks"
    odb = require(results / "6_final.odb")
    parasitics = Path(options.signoff_parasitics)

    out.mkdir(parents=True, exist_ok=True)
    for stale in out.glob(f"{DESIGN}*"):
        stale.unlink()
    recreate(checks)

    # copies
    shutil.copyfile(require(results / "6_final.gds"), out / f"{DESIGN}.gds")
    shutil.copyfile(require(results / "6_final.v"), out / f"{DESIGN}.v")
    shutil.copyfile(require(options.ir_report), out / f"{DESIGN}_ir_report.txt")
    for corner in CORNERS:
        shutil.copyfile(require(objects / f"eco_after_{corner}.spef"), out / f"{DESIGN}_{corner}.spef")

    # timing with the project's constraints, each mode and corner, and as sign-off times it
    def timing(mode, corner, sdc, label):
        return timing_session(checks, odb, mode, corner, sdc, out / f"{DESIGN}_{corner}.spef", label)

    project = {}
    for mode in MODES:
        for corner in CORNERS:
            project[mode, corner] = timing(mode, corner, PROJECT_SDC, "project")
    sweep = sorted(set(table_loads()) | set(CHECK_LOADS))
    flat_loads = reference_timing(checks, odb, parasitics, sweep)

    # standalone constraints; the reference pins are chosen at each corner
    for mode in MODES:
        for corner in CORNERS:
            write_standalone_sdc(checks / f"project_{mode}_{corner}.sdc", mode, corner, out / f"{DESIGN}_{mode}_{corner}.sdc")
    for corner in CORNERS:
        write_view_sdc(checks / f"reference_func_{corner}.sdc", checks / f"reference_func_{corner}.tsv",
                       checks / f"view_func_{corner}.sdc")

    # timing views, derated from flat timing, and abstract
    summary = []
    for corner in CORNERS:
        model = checks / f"model_{corner}.lib"
        openroad(ROOT / "flow" / "handoff.tcl", {
            "HANDOFF_CORNER": corner, "HANDOFF_ODB": odb, "HANDOFF_SPEF": signoff_spef(parasitics, corner),
            "HANDOFF_VIEW_SDC": checks / f"view_func_{corner}.sdc", "HANDOFF_MODEL": model, "HANDOFF_DIR": out},
            checks / f"views_{corner}.log")
        finish_liberty(model)
        time_view(checks, corner, model, "model", out / f"{DESIGN}.lef")
        points = {load: flat_loads[corner][load] for load in table_loads()}
        counts = derate_liberty(model, checks / f"reference_func_{corner}.tsv", checks / f"reference_func_{corner}.sdc", points,
                                checks / f"model_{corner}.tsv", checks / f"model_{corner}.sdc", out / f"{DESIGN}_{corner}.lib")
        summary.append(f"timing view {corner}: {counts['checks']} check arcs, {counts['clock-to-output']} "
                       f"clock-to-output arcs with points at {len(points)} loads and {counts['insertion']} "
                       "insertion delays derated from flat timing")

    # chain order
    openroad(HERE / "chains.tcl", {"HANDOFF_ODB": odb, "HANDOFF_CHAINS": out / f"{DESIGN}_scan_chains.txt"},
             checks / "chains.log")

    # check: abstract against the layout
    openroad(HERE / "layout_pins.tcl", {"HANDOFF_ODB": odb, "HANDOFF_PINS": checks / "pins_layout.tsv"},
             checks / "pins_layout.log")

    def abstract_check(lef, label):
        openroad(HERE / "lef_pins.tcl", {"HANDOFF_LEF": lef, "HANDOFF_TECH_LEF": TECH_LEF,
                                         "HANDOFF_PINS": checks / f"pins_{label}.tsv"}, checks / f"pins_{label}.log")
        problems, facts = compare_abstract(checks / "pins_layout.tsv", checks / f"pins_{label}.tsv")
        if problems:
            raise Failure(f"abstract {lef.name}: " + "; ".join(problems[:8]))
        return facts

    facts = abstract_check(out / f"{DESIGN}.lef", "lef")
    summary.append(f"abstract: PASS, {facts}, equal to the layout")
    moved = moved_pin_lef(out / f"{DESIGN}.lef", checks / "bad_moved.lef")
    summary.append(expect_failure(f"abstract with {moved} moved by 0.48 um",
                                  lambda: abstract_check(checks / "bad_moved.lef", "bad_moved")))
    unobstructed_lef(out / f"{DESIGN}.lef", checks / "bad_obstruction.lef")
    summary.append(expect_failure("abstract without its Metal5 obstruction",
                                  lambda: abstract_check(checks / "bad_obstruction.lef", "bad_obstruction")))

    # check: each timing view against flat timing of the layout, at each load
    tables, failed = [], []
    lef = out / f"{DESIGN}.lef"
    for corner in CORNERS:
        lines, table_lines, failures = view_checks(checks, corner, out / f"{DESIGN}_{corner}.lib", "liberty", lef, "model")
        summary += lines
        tables += table_lines
        failed += failures
    (checks / "liberty_differences.txt").write_text("\n".join(tables) + "\n")
    if failed:
        for line in summary:
            log(line)
        raise Failure(f"timing views fail at {', '.join(failed)}")
    summary.append(expect_failure("timing view as write_timing_model writes it, without derates",
                                  lambda: view_failures(checks, "slow", checks / "model_slow.lib", "model")))
    shifted_liberty(out / f"{DESIGN}_slow.lib", checks / "bad_setup.lib", "fe_data[0]", "setup_rising", 0.2)
    summary.append(expect_failure("timing view with the setup arc of fe_data[0] 0.2 ns longer",
                                  lambda: liberty_check(checks, "slow", checks / "bad_setup.lib", "bad_setup", lef)))
    shifted_liberty(out / f"{DESIGN}_slow.lib", checks / "bad_hold.lib", "ch_data[20]", "hold_rising", -0.002)
    summary.append(expect_failure("timing view with the hold arc of ch_data[20] 2 ps shorter",
                                  lambda: liberty_check(checks, "slow", checks / "bad_hold.lib", "bad_hold", lef)))
    tilted_liberty(out / f"{DESIGN}_slow.lib", checks / "bad_tilt.lib", "alm_valid",
                   output_load(checks / "reference_func_slow.sdc"), LOAD_RANGE, 0.005)
    summary.append(expect_failure(f"timing view with the latest rise of alm_valid 5 ps short at {LOAD_RANGE * 1000:g} fF",
                                  lambda: liberty_check(checks, "slow", checks / "bad_tilt.lib", "bad_tilt", lef,
                                                        load=LOAD_RANGE)))
    limited_liberty(out / f"{DESIGN}_slow.lib", checks / "bad_no_limit.lib", "rec_valid", None)
    summary.append(expect_failure("timing view without the max_capacitance of rec_valid",
                                  lambda: load_limit_check(checks / "bad_no_limit.lib")))
    limited_liberty(out / f"{DESIGN}_slow.lib", checks / "bad_limit.lib", "scan_out[5]", LOAD_RANGE)
    summary.append(expect_failure(f"timing view with the max_capacitance of scan_out[5] at {LOAD_RANGE * 1000:g} fF, "
                                  "without its own capacitance", lambda: load_limit_check(checks / "bad_limit.lib")))
    summary.append(expect_failure(f"the same view timed with the outputs at {LOAD_RANGE * 1000:g} fF",
                                  lambda: liberty_check(checks, "slow", checks / "bad_limit.lib", "bad_limit", lef,
                                                        load=LOAD_RANGE)))

    # check: chain order against the netlist
    chain_file = out / f"{DESIGN}_scan_chains.txt"
    try:
        lengths = check_chains(chain_file, out / f"{DESIGN}.v", results / "scan_chains.txt")
    except scan_shift.Failure as failure:
        raise Failure(f"scan chains: {failure}")
    summary.append(f"scan chains: PASS, order and clock domains as the netlist wires them ({lengths})")

    def scan_failure(action):
        def run():
            try:
                action()
            except scan_shift.Failure as failure:
                raise Failure(str(failure))
        return run

    removed = short_chain_file(chain_file, checks / "bad_chains.txt")
    summary.append(expect_failure(f"chain order without {removed}", scan_failure(
        lambda: check_chains(checks / "bad_chains.txt", out / f"{DESIGN}.v", results / "scan_chains.txt"))))
    (checks / "bad_domain.txt").write_text(re.sub(r"^(  \S+) clk$", r"\1 ring_clk", chain_file.read_text(), count=1, flags=re.M))
    summary.append(expect_failure("chain order with a clk flop listed in ring_clk", scan_failure(
        lambda: check_chains(checks / "bad_domain.txt", out / f"{DESIGN}.v", results / "scan_chains.txt"))))

    # check: standalone constraints read back
    def standalone_check(mode, corner, sdc, label):
        lint_sdc(sdc)
        read_back = timing(mode, corner, sdc, label)
        reference = project[mode, corner]
        differences = [f"{key} {float(read_back[key]):+.4f} against {float(reference[key]):+.4f}"
                       for key in ("worst_setup", "worst_hold", "tns_setup", "tns_hold")
                       if abs(float(read_back[key]) - float(reference[key])) > SLACK_TOLERANCE]
        if differences:
            raise Failure(f"{sdc.name} at {corner}: " + ", ".join(differences))
        ports = [abs(a[1] - b[1]) for name, a in read_back["ports"].items() for b in [reference["ports"][name]]
                 if a[1] is not None and b[1] is not None] + \
                [abs(a[2] - b[2]) for name, a in read_back["ports"].items() for b in [reference["ports"][name]]
                 if a[2] is not None and b[2] is not None]
        return (f"setup {float(reference['worst_setup']):+.3f}, hold {float(reference['worst_hold']):+.3f} ns, "
                f"ports within {max(ports) * 1000:.1f} ps")

    for mode in MODES:
        for corner in CORNERS:
            result = standalone_check(mode, corner, out / f"{DESIGN}_{mode}_{corner}.sdc", "standalone")
            summary.append(f"constraints {mode} at {corner}: PASS, worst slacks equal to the project SDC's ({result})")
    sourcing = checks / "bad_sourcing.sdc"
    sourcing.write_text(require(out / f"{DESIGN}_func_slow.sdc").read_text() + "source /opt/signoff/sdc.tcl\n")
    summary.append(expect_failure("constraints that source a helper", lambda: lint_sdc(sourcing)))
    retimed_sdc(out / f"{DESIGN}_func_slow.sdc", checks / "bad_period.sdc")
    summary.append(expect_failure("constraints with clk 0.5 ns faster",
                                  lambda: standalone_check("func", "slow", checks / "bad_period.sdc", "bad_period")))

    # manifest
    manifest = out / f"{DESIGN}_manifest.txt"
    partial = checks / "partial"
    partial.mkdir()
    for _, name in view_list()[1:]:
        os.symlink((out / name).resolve(), partial / name)
    summary.append(expect_failure("manifest of a folder without the GDS",
                                  lambda: write_manifest(partial, view_list(), options.run, odb, checks / "bad_manifest.txt")))
    write_manifest(out, view_list(), options.run, odb, manifest)
    summary.append(f"manifest: {manifest}, {len(view_list())} views, run {options.run}")

    (checks / "summary.txt").write_text("\n".join(summary) + "\n")
    for line in summary:
        log(line)
    log(f"timing views against flat timing, port group by port group: {checks / 'liberty_differences.txt'}")


if __name__ == "__main__":
    started = time.time()
    try:
        main()
    except (Failure, scan_shift.Failure) as failure:
        print(f"handoff: FAIL, {failure}")
        print("HANDOFF FAIL")
        sys.exit(1)
    log(f"done in {time.time() - started:.0f} s")
    print("HANDOFF PASS")

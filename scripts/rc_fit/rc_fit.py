#!/usr/bin/env python3
import argparse
import math
import re
import statistics
import sys
from pathlib import Path

CLASSES = ("signal", "clock")

# Column-scaled condition number above which a least-squares fit is taken as
# ill-conditioned.
MAX_CONDITION = 1.0e4


class InputError(Exception):
    pass


def lef_tokens(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    text = "\n".join(line.split("#")[0] if '"' not in line else line for line in text.splitlines())
    for word in re.findall(r'"[^"]*"|\S+', text):
        yield word


# technology LEF

NAMED_BLOCKS = {"VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
KEYWORD_BLOCKS = {"PROPERTYDEFINITIONS", "UNITS", "SPACING"}


def read_technology(path):
    layers = {}
    order = []
    vias = {}
    tokens = lef_tokens(path)
    for word in tokens:
        key = word.upper()
        if key == "LAYER":
            name = lef_next(tokens, path)
            layers[name] = read_layer(tokens, name, path)
            order.append(name)
        elif key == "VIA":
            name = lef_next(tokens, path)
            vias[name] = read_via(tokens, name, layers, path)
        elif key in NAMED_BLOCKS:
            skip_block(tokens, lef_next(tokens, path), path)
        elif key in KEYWORD_BLOCKS:
            skip_block(tokens, word, path)
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    cuts = [name for name in order if layers[name]["type"] == "CUT"]
    if not routing or not cuts:
        raise InputError(f"{path}: no routing or cut layers")
    for name in routing:
        if layers[name]["width"] is None or layers[name]["rpersq"] is None:
            raise InputError(f"{path}: layer {name} has no WIDTH or RESISTANCE RPERSQ")
    return {"layers": layers, "routing": routing, "cuts": cuts, "vias": vias}


def lef_next(tokens, path):
    try:
        return next(tokens)
    except StopIteration:
        raise InputError(f"{path}: file ends inside a block (truncated)")


def skip_block(tokens, name, path):
    previous = None
    for word in tokens:
        if previous == "END" and word == name:
            return
        previous = word.upper()
    raise InputError(f"{path}: block {name} has no END")


def read_layer(tokens, name, path):
    layer = {"name": name, "type": None, "width": None, "rpersq": None,
             "cpersq": None, "edge": None, "resistance": None}
    statement = []
    for word in tokens:
        if word == ";":
            if statement:
                layer_statement(statement, layer)
            statement = []
        elif not statement and word.upper() == "END":
            closing = lef_next(tokens, path)
            if closing != name:
                raise InputError(f"{path}: END {closing} inside layer {name}")
            return layer
        else:
            statement.append(word)
    raise InputError(f"{path}: layer {name} has no END")


def layer_statement(statement, layer):
    key = statement[0].upper()
    try:
        if key == "TYPE":
            layer["type"] = statement[1].upper()
        elif key == "WIDTH" and len(statement) == 2:
            layer["width"] = float(statement[1])
        elif key == "RESISTANCE" and statement[1].upper() == "RPERSQ":
            layer["rpersq"] = float(statement[2])
        elif key == "RESISTANCE" and len(statement) == 2:
            layer["resistance"] = float(statement[1])
        elif key == "CAPACITANCE" and statement[1].upper() == "CPERSQDIST":
            layer["cpersq"] = float(statement[2])
        elif key == "EDGECAPACITANCE":
            layer["edge"] = float(statement[1])
    except (IndexError, ValueError):
        raise InputError(f"layer {layer['name']}: cannot read '{' '.join(statement)}'")


def read_via(tokens, name, layers, path):
    cut_layer = None
    current = None
    cuts = 0
    previous = None
    for word in tokens:
        key = word.upper()
        if previous == "END":
            if word != name:
                raise InputError(f"{path}: END {word} inside via {name}")
            if cut_layer is None or cuts == 0:
                raise InputError(f"{path}: via {name} has no cut shape")
            return {"cut": cut_layer, "cuts": cuts}
        if key == "LAYER":
            current = lef_next(tokens, path)
            if layers.get(current, {}).get("type") == "CUT":
                cut_layer = current
        elif key in ("RECT", "POLYGON") and current is not None and current == cut_layer:
            cuts += 1
        previous = key
    raise InputError(f"{path}: via {name} has no END")


# DEF routing

def read_def(path, technology):
    layers = technology["layers"]
    vias = dict(technology["vias"])
    scale = None
    nets = {}
    declared = None
    state = None
    tokens = def_tokens(path)
    for number, word in tokens:
        if state is None:
            if word == "UNITS":
                statement = take_statement(tokens, path)
                scale = float(statement[-1])
            elif word == "VIAS":
                take_statement(tokens, path)
                read_def_vias(tokens, path, vias, layers)
            elif word == "NETS":
                declared = int(take_statement(tokens, path)[0])
                state = "nets"
            elif word == "END":
                number, section = next_token(tokens, path)
                if section == "DESIGN":
                    state = "done"
                    break
        elif state == "nets":
            if word == "-":
                net = read_net(tokens, path, vias, layers, scale)
                if net["name"] in nets:
                    raise InputError(f"{path}:{number}: net {net['name']} appears twice")
                nets[net["name"]] = net
            elif word == "END":
                number, section = next_token(tokens, path)
                if section != "NETS":
                    raise InputError(f"{path}:{number}: END {section} inside NETS")
                state = None
            else:
                raise InputError(f"{path}:{number}: unexpected '{word}' in NETS")
    if scale is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if declared is None:
        raise InputError(f"{path}: no NETS section")
    if state != "done":
        raise InputError(f"{path}: ends before END DESIGN (truncated)")
    if len(nets) != declared:
        raise InputError(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return nets


def def_tokens(path):
    try:
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                for word in line.split():
                    yield number, word
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")


def take_statement(tokens, path):
    statement = []
    for number, word in tokens:
        if word == ";":
            return statement
        statement.append(word)
    raise InputError(f"{path}: file ends inside a statement (truncated)")


def read_def_vias(tokens, path, vias, layers):
    while True:
        number, word = next_token(tokens, path)
        if word == "END":
            next_token(tokens, path)
            return
        if word != "-":
            raise InputError(f"{path}:{number}: unexpected '{word}' in VIAS")
        statement = take_statement(tokens, path)
        name = statement[0]
        cut_layer = None
        cuts = 0
        position = 1
        while position < len(statement):
            key = statement[position]
            if key == "LAYERS":
                cut_layer = statement[position + 2]
                position += 4
            elif key == "ROWCOL":
                cuts = int(statement[position + 1]) * int(statement[position + 2])
                position += 3
            elif key in ("RECT", "POLYGON") and statement[position + 1] in layers:
                if layers[statement[position + 1]]["type"] == "CUT":
                    cut_layer = statement[position + 1]
                    cuts += 1
                position += 2
            else:
                position += 1
        if cut_layer is None:
            raise InputError(f"{path}: via {name} names no cut layer")
        vias[name] = {"cut": cut_layer, "cuts": max(cuts, 1)}


def next_token(tokens, path):
    try:
        return next(tokens)
    except StopIteration:
        raise InputError(f"{path}: file ends early (truncated)")


NET_KEYWORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "USE", "NONDEFAULTRULE", "SOURCE",
                "WEIGHT", "PATTERN", "ESTCAP", "ORIGINAL", "PROPERTY", "SHIELDNET", "FIXEDBUMP",
                "FREQUENCY", "XTALK", "VPIN", "SUBNET"}


def read_net(tokens, path, vias, layers, scale):
    number, name = next_token(tokens, path)
    net = {"name": name.replace("\\", ""), "use": "SIGNAL", "length": {}, "vias": {}, "cuts": {}}
    # connections
    while True:
        number, word = next_token(tokens, path)
        if word == "(":
            connection = [next_token(tokens, path)[1], next_token(tokens, path)[1]]
            closing = next_token(tokens, path)[1]
            if closing == "+":
                closing = next_token(tokens, path)[1]
                closing = next_token(tokens, path)[1]
            if closing != ")":
                raise InputError(f"{path}:{number}: net {name}: bad connection {connection}")
        elif word in ("+", ";"):
            break
        else:
            raise InputError(f"{path}:{number}: net {name}: unexpected '{word}'")
    while word != ";":
        number, key = next_token(tokens, path)
        if key not in NET_KEYWORDS:
            raise InputError(f"{path}:{number}: net {name}: unknown keyword '+ {key}'")
        if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            word = read_wiring(tokens, path, net, vias, layers, scale)
        else:
            values = []
            while True:
                number, word = next_token(tokens, path)
                if word in ("+", ";"):
                    break
                values.append(word)
            if key == "USE":
                net["use"] = values[0]
    return net


def read_wiring(tokens, path, net, vias, layers, scale):
    layer = None
    point = None
    expect_layer = True
    while True:
        number, word = next_token(tokens, path)
        if word in ("+", ";"):
            return word
        if expect_layer:
            if word not in layers:
                raise InputError(f"{path}:{number}: net {net['name']}: unknown layer '{word}'")
            layer = word
            point = None
            expect_layer = False
            continue
        if word == "NEW":
            expect_layer = True
        elif word == "(":
            values = []
            while True:
                number, word = next_token(tokens, path)
                if word == ")":
                    break
                values.append(word)
            if len(values) not in (2, 3) or point is None and "*" in values:
                raise InputError(f"{path}:{number}: net {net['name']}: bad point {values}")
            x = point[0] if values[0] == "*" else float(values[0])
            y = point[1] if values[1] == "*" else float(values[1])
            if point is not None:
                length = (abs(x - point[0]) + abs(y - point[1])) / scale
                net["length"][layer] = net["length"].get(layer, 0.0) + length
            point = (x, y)
        elif word == "VIRTUAL":
            values = take_point(tokens, path, net)
            if point is None and "*" in values:
                raise InputError(f"{path}:{number}: net {net['name']}: bad point {values}")
            point = (point[0] if values[0] == "*" else float(values[0]),
                     point[1] if values[1] == "*" else float(values[1]))
        elif word == "RECT":
            take_point(tokens, path, net, 4)
        elif word in ("MASK", "STYLE", "TAPERRULE"):
            next_token(tokens, path)
        elif word == "TAPER":
            pass
        elif word in vias:
            via = vias[word]
            cut = via["cut"]
            net["vias"][cut] = net["vias"].get(cut, 0) + 1
            net["cuts"][cut] = net["cuts"].get(cut, 0.0) + 1.0 / via["cuts"]
        else:
            raise InputError(f"{path}:{number}: net {net['name']}: unparsed routing word '{word}'")


def take_point(tokens, path, net, count=2):
    number, word = next_token(tokens, path)
    if word != "(":
        raise InputError(f"{path}:{number}: net {net['name']}: expected '(' not '{word}'")
    values = []
    while True:
        number, word = next_token(tokens, path)
        if word == ")":
            break
        values.append(word)
    if len(values) != count:
        raise InputError(f"{path}:{number}: net {net['name']}: bad coordinates {values}")
    return values


# extracted parasitics

UNIT_SCALE = {"PF": 1.0, "FF": 1.0e-3, "NF": 1.0e3, "OHM": 1.0e-3, "KOHM": 1.0}
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*L_UNIT",
               "*POWER_NETS", "*GROUND_NETS"}


def read_spef(path):
    """Total capacitance (pF, ground and coupling as the *D_NET line gives
    it) and the sum of all resistors (kohm) of every net."""
    name_map = {}
    nets = {}
    units = {}
    section = None
    net = None
    try:
        stream = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            head = fields[0]
            try:
                if net is not None:
                    if head == "*END":
                        if net["sections"] != {"CONN", "CAP", "RES"}:
                            raise InputError(f"{path}:{number}: net {net['name']} lacks *CONN, *CAP or *RES")
                        if abs(net["listed"] - net["total"]) > 1e-3 * net["total"] + 1e-7:
                            raise InputError(f"{path}:{number}: net {net['name']}: capacitors add up to "
                                             f"{net['listed']:.6g}, *D_NET gives {net['total']:.6g}")
                        nets[net["name"]] = {"capacitance": net["total"] * units["C"],
                                             "resistance": net["res"] * units["R"]}
                        net = None
                    elif head in ("*CONN", "*CAP", "*RES"):
                        section = head[1:]
                        net["sections"].add(section)
                    elif section == "CONN" and head in ("*I", "*P"):
                        pass
                    elif section == "CAP" and len(fields) in (3, 4):
                        net["listed"] += float(fields[-1])
                    elif section == "RES" and len(fields) == 4:
                        net["res"] += float(fields[3])
                    else:
                        raise InputError(f"{path}:{number}: unparsed line in net {net['name']}: {line.strip()[:80]}")
                elif head == "*D_NET":
                    name = name_map.get(fields[1], fields[1]).replace("\\", "")
                    if name in nets:
                        raise InputError(f"{path}:{number}: net {name} appears twice")
                    net = {"name": name, "total": float(fields[2]), "listed": 0.0, "res": 0.0,
                           "sections": set()}
                    section = None
                elif head in ("*C_UNIT", "*R_UNIT"):
                    units[head[1]] = float(fields[1]) * UNIT_SCALE[fields[2].upper()]
                elif head in ("*NAME_MAP", "*PORTS"):
                    section = head[1:]
                elif section == "NAME_MAP" and head.startswith("*") and len(fields) == 2:
                    name_map[head] = fields[1]
                elif section == "PORTS" and not head.startswith("*") and len(fields) >= 2:
                    pass
                elif head in HEADER_KEYS:
                    pass
                else:
                    raise InputError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            except (ValueError, IndexError, KeyError):
                raise InputError(f"{path}:{number}: cannot read: {line.strip()[:80]}")
    if net is not None:
        raise InputError(f"{path}: ends inside net {net['name']} (truncated)")
    if set(units) != {"C", "R"}:
        raise InputError(f"{path}: no *C_UNIT or *R_UNIT")
    if not nets:
        raise InputError(f"{path}: no *D_NET")
    return nets


# reference values

def read_rules_resistance(path, routing, technology):
    """Wire resistance in kohm/um per routing layer, from the rules file's
    RESOVER 0 table at the width it was characterized for."""
    values = {}
    current = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for index, line in enumerate(lines):
        match = re.fullmatch(r"Metal (\d+) RESOVER 0", line.strip())
        if match:
            current = int(match.group(1))
            continue
        if current is not None:
            table = re.fullmatch(r"DIST count (\d+) width ([0-9.eE+-]+)", line.strip())
            if table and int(table.group(1)) > 0:
                row = lines[index + 1].split()
                # rules give ohm per nm, which is kohm per um
                values[current] = (float(row[-1]), float(table.group(2)))
            current = None
    result = {}
    for number, name in enumerate(routing, 1):
        if number not in values:
            continue
        resistance, width = values[number]
        routed = technology["layers"][name]["width"]
        if abs(width - routed) > 1e-6:
            raise InputError(f"{path}: Metal {number} resistance given at width {width}, {name} routes at {routed}")
        result[name] = resistance
    if not result:
        raise InputError(f"{path}: no RESOVER tables")
    return result


def technology_rc(technology):
    layers = technology["layers"]
    values = {}
    for name in technology["routing"]:
        layer = layers[name]
        width = layer["width"]
        resistance = layer["rpersq"] / width * 1e-3
        capacitance = None
        if layer["cpersq"] is not None and layer["edge"] is not None:
            capacitance = layer["cpersq"] * width + 2.0 * layer["edge"]
        values[name] = (resistance, capacitance)
    vias = {name: layers[name]["resistance"] * 1e-3 for name in technology["cuts"]
            if layers[name]["resistance"] is not None}
    return values, vias


def read_layer_rc(path, technology):
    """Per-layer and per-via values of a set_layer_rc file; layers that it
    leaves out take the technology LEF values, as OpenROAD does."""
    layer_values, via_values = technology_rc(technology)
    layer_values = {name: list(value) for name, value in layer_values.items()}
    wires = {}
    set_layers = set()
    set_vias = set()
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    for line in text.splitlines():
        line = line.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        options = {}
        flags = set()
        position = 1
        while position < len(fields):
            if fields[position] in ("-signal", "-clock"):
                flags.add(fields[position][1:])
                position += 1
            else:
                options[fields[position][1:]] = fields[position + 1]
                position += 2
        if fields[0] == "set_layer_rc" and "layer" in options:
            if options["layer"] not in layer_values:
                raise InputError(f"{path}: {options['layer']} is no routing layer")
            value = layer_values[options["layer"]]
            set_layers.add(options["layer"])
            if "resistance" in options:
                value[0] = float(options["resistance"])
            if "capacitance" in options:
                value[1] = float(options["capacitance"])
        elif fields[0] == "set_layer_rc" and "via" in options:
            via_values[options["via"]] = float(options["resistance"])
            set_vias.add(options["via"])
        elif fields[0] == "set_wire_rc":
            for flag in flags or {"signal", "clock"}:
                wires[flag] = (float(options["resistance"]), float(options["capacitance"]))
        else:
            raise InputError(f"{path}: unparsed line: {line}")
    if set(wires) != set(CLASSES):
        raise InputError(f"{path}: no set_wire_rc for both signal and clock nets")
    return {"layers": {name: tuple(value) for name, value in layer_values.items()},
            "vias": via_values, "wires": wires, "set_layers": set_layers, "set_vias": set_vias}


# least squares

def solve(rows, targets, columns):
    """Least squares on the normal equations with columns scaled to unit
    norm. Returns the solution, or None when singular, and the condition
    number of the scaled problem."""
    size = len(columns)
    norms = [0.0] * size
    for row in rows:
        for index, value in enumerate(row):
            norms[index] += value * value
    norms = [math.sqrt(value) for value in norms]
    for index, value in enumerate(norms):
        if value == 0.0:
            raise InputError(f"fit column {columns[index]} is empty")
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, target in zip(rows, targets):
        scaled = [value / norms[index] for index, value in enumerate(row)]
        for i in range(size):
            if scaled[i] == 0.0:
                continue
            right[i] += scaled[i] * target
            for j in range(i, size):
                normal[i][j] += scaled[i] * scaled[j]
    for i in range(size):
        for j in range(i):
            normal[i][j] = normal[j][i]
    eigen = symmetric_eigenvalues([row[:] for row in normal])
    if min(eigen) <= max(eigen) * 1e-14:
        return None, math.inf
    condition = math.sqrt(max(eigen) / min(eigen))
    solution = gauss([row[:] for row in normal], right[:])
    return [value / norms[index] for index, value in enumerate(solution)], condition


def gauss(matrix, right):
    size = len(right)
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(matrix[row][column]))
        if matrix[pivot][column] == 0.0:
            raise InputError("singular fit")
        matrix[column], matrix[pivot] = matrix[pivot], matrix[column]
        right[column], right[pivot] = right[pivot], right[column]
        for row in range(column + 1, size):
            factor = matrix[row][column] / matrix[column][column]
            for k in range(column, size):
                matrix[row][k] -= factor * matrix[column][k]
            right[row] -= factor * right[column]
    solution = [0.0] * size
    for row in range(size - 1, -1, -1):
        total = right[row] - sum(matrix[row][k] * solution[k] for k in range(row + 1, size))
        solution[row] = total / matrix[row][row]
    return solution


def symmetric_eigenvalues(matrix):
    size = len(matrix)
    for sweep in range(100):
        off = sum(matrix[i][j] ** 2 for i in range(size) for j in range(size) if i != j)
        if off < 1e-30:
            break
        for p in range(size):
            for q in range(p + 1, size):
                if abs(matrix[p][q]) < 1e-300:
                    continue
                theta = (matrix[q][q] - matrix[p][p]) / (2.0 * matrix[p][q])
                t = math.copysign(1.0, theta) / (abs(theta) + math.sqrt(theta * theta + 1.0))
                c = 1.0 / math.sqrt(t * t + 1.0)
                s = t * c
                for k in range(size):
                    kp, kq = matrix[k][p], matrix[k][q]
                    matrix[k][p] = c * kp - s * kq
                    matrix[k][q] = s * kp + c * kq
                for k in range(size):
                    pk, qk = matrix[p][k], matrix[q][k]
                    matrix[p][k] = c * pk - s * qk
                    matrix[q][k] = s * pk + c * qk
    return [matrix[i][i] for i in range(size)]


# fit

def pair_nets(routes, extracted):
    samples = []
    missing = []
    for name, net in routes.items():
        if net["use"] in ("POWER", "GROUND"):
            continue
        if name not in extracted:
            missing.append(name)
            continue
        samples.append({"name": name, "class": "clock" if net["use"] == "CLOCK" else "signal",
                        "length": net["length"], "vias": net["vias"], "cuts": net["cuts"],
                        "capacitance": extracted[name]["capacitance"],
                        "resistance": extracted[name]["resistance"]})
    unrouted = sorted(set(extracted) - set(routes))
    if missing or unrouted:
        text = []
        if missing:
            text.append(f"{len(missing)} routed nets have no extracted net (first: {', '.join(missing[:3])})")
        if unrouted:
            text.append(f"{len(unrouted)} extracted nets are not in the DEF (first: {', '.join(unrouted[:3])})")
        raise InputError("; ".join(text))
    return samples


def usage(samples, technology):
    table = {}
    for group in ("all",) + CLASSES:
        members = [s for s in samples if group in ("all", s["class"])]
        length = {name: sum(s["length"].get(name, 0.0) for s in members) for name in technology["routing"]}
        nets = {name: sum(1 for s in members if s["length"].get(name, 0.0) > 0.0) for name in technology["routing"]}
        vias = {name: sum(s["vias"].get(name, 0) for s in members) for name in technology["cuts"]}
        table[group] = {"nets": len(members), "length": length, "layer_nets": nets, "vias": vias}
    return table


def eligible_layers(use, technology, limits):
    return [name for name in technology["routing"]
            if use["length"][name] >= limits["length"] and use["layer_nets"][name] >= limits["nets"]]


def fit_capacitance(samples, layers):
    rows = [[s["length"].get(name, 0.0) for name in layers] for s in samples]
    targets = [s["capacitance"] for s in samples]
    solution, condition = solve(rows, targets, layers)
    if solution is None or condition > MAX_CONDITION:
        raise InputError(f"capacitance fit on {', '.join(layers)} is ill-conditioned (condition {condition:.3g})")
    bad = [name for name, value in zip(layers, solution) if value <= 0.0]
    if bad:
        raise InputError(f"capacitance fit gives non-positive values on {', '.join(bad)}")
    return dict(zip(layers, solution)), condition


def fit_resistance(samples, layers, cuts, fixed_layers=None):
    fixed_layers = fixed_layers or {}
    free_layers = [name for name in layers if name not in fixed_layers]
    columns = free_layers + cuts
    rows = []
    targets = []
    for s in samples:
        rows.append([s["length"].get(name, 0.0) for name in free_layers] + [s["cuts"].get(name, 0.0) for name in cuts])
        fixed = sum(value * s["length"].get(name, 0.0) for name, value in fixed_layers.items())
        targets.append(s["resistance"] - fixed)
    solution, condition = solve(rows, targets, columns)
    if solution is None:
        return {}, condition, False
    good = condition <= MAX_CONDITION and all(value > 0.0 for value in solution)
    return dict(zip(columns, solution)), condition, good


def predict(sample, layer_values, via_values, quantity):
    total = 0.0
    for name, length in sample["length"].items():
        total += layer_values[name][quantity] * length
    if quantity == 0:
        for name, count in sample["cuts"].items():
            total += via_values[name] * count
    return total


def error_statistics(samples, estimate, key):
    errors = []
    predicted = 0.0
    extracted = 0.0
    for s in samples:
        if s[key] <= 0.0 or not s["length"]:
            continue
        value = estimate(s)
        errors.append((value - s[key]) / s[key])
        predicted += value
        extracted += s[key]
    if not errors:
        raise InputError(f"no net with routing and extracted {key}")
    magnitudes = sorted(abs(value) for value in errors)
    return {"nets": len(errors), "median": statistics.median(errors),
            "median_abs": statistics.median(magnitudes),
            "p90_abs": magnitudes[min(len(magnitudes) - 1, int(0.9 * len(magnitudes)))],
            "total": predicted / extracted - 1.0}


# output

def write_tcl(path, generator_line, context, technology, corner=""):
    lines = [f"# written by scripts/rc_fit/rc_fit.py: {generator_line}", ""]
    scope = f" -corner {corner}" if corner else ""
    lines.append("# layers, kohm/um and pF/um")
    for name in context["written"]:
        resistance, capacitance = context["layer_values"][name]
        suffix = "" if name in context["cap_layers"] else "  ;# not fitted"
        lines.append(f"set_layer_rc{scope} -layer {name} -resistance {resistance:.5E} -capacitance {capacitance:.5E}{suffix}")
    lines.append("")
    lines.append("# vias, kohm")
    for name in technology["cuts"]:
        if name in context["via_values"]:
            lines.append(f"set_layer_rc{scope} -via {name} -resistance {context['via_values'][name]:.5E}")
    lines.append("")
    lines.append("# placement estimates, over the layers each class uses")
    for group in CLASSES:
        resistance, capacitance = context["wires"][group]
        lines.append(f"set_wire_rc{scope} -{group} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    Path(path).write_text("\n".join(lines) + "\n")


def format_report(context):
    out = []
    out.append(f"nets paired: {context['nets']} ({context['usage']['clock']['nets']} clock)")
    out.append(f"capacitance: least squares on {', '.join(context['cap_layers'])}, "
               f"condition {context['cap_condition']:.1f}")
    for group in CLASSES:
        if context["class_layers"][group]:
            out.append(f"capacitance of {group} nets: least squares on {', '.join(context['class_layers'][group])}, "
                       f"condition {context['class_condition'][group]:.1f}")
    out.append(f"resistance: {context['resistance_method']}")
    for note in context["notes"]:
        out.append(note)
    out.append("")
    out.append("layer      length all (um)  clock (um)  R fit (kohm/um)  R platform   C fit (pF/um)  C clock fit  C platform")
    use = context["usage"]
    for name in context["written"]:
        fit = context["layer_values"][name]
        plat = context["platform"]["layers"][name]
        clock = context["class_values"]["clock"][name] if name in context["class_layers"]["clock"] else None
        out.append(f"{name:<10} {use['all']['length'][name]:>15.0f} {use['clock']['length'][name]:>11.0f}"
                   f"  {fit[0]:>15.4e}  {plat[0]:>10.4e}  {fit[1]:>13.4e}  "
                   f"{(f'{clock:.4e}' if clock else '-'):>11}  {plat[1]:>10.4e}")
    out.append("")
    out.append("via        count all  fit (kohm)  platform (kohm)")
    for name in context["cuts"]:
        if name in context["via_values"]:
            out.append(f"{name:<10} {context['usage']['all']['vias'][name]:>9d}  {context['via_values'][name]:>10.4e}"
                       f"  {context['platform']['vias'].get(name, float('nan')):>15.4e}")
    out.append("")
    out.append("wire       R fit (kohm/um)  R platform   C fit (pF/um)  C platform")
    for group in CLASSES:
        fit = context["wires"][group]
        plat = context["platform"]["wires"][group]
        out.append(f"{group:<10} {fit[0]:>15.4e}  {plat[0]:>10.4e}  {fit[1]:>13.4e}  {plat[1]:>10.4e}")
    out.append("")
    out.append("per-net error against extraction (estimate/extracted - 1)")
    out.append("quantity     class   values              nets   median  |median|   |p90|   total")
    for row in context["residuals"]:
        quantity, group, label, stats = row
        out.append(f"{quantity:<12} {group:<7} {label:<18} {stats['nets']:>6d}  {stats['median']*100:>+6.1f}%"
                   f"  {stats['median_abs']*100:>6.1f}%  {stats['p90_abs']*100:>5.1f}%  {stats['total']*100:>+6.1f}%")
    return "\n".join(out) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Layer RC for pre-route estimates, fitted to extracted parasitics.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted SPEF of that layout")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rules", help="OpenRCX rules file, for wire resistance if the fit is ill-conditioned")
    parser.add_argument("--platform", required=True, help="the platform's set_layer_rc file, for comparison")
    parser.add_argument("--output", required=True, help="Tcl file to write")
    parser.add_argument("--report", help="text report of the fit")
    parser.add_argument("--label", default="", help="name of the run, for the Tcl file's first line")
    parser.add_argument("--corner", default="", help="timing corner that the values are set for (all if empty)")
    parser.add_argument("--min-length", type=float, default=1000.0, help="um of routing a layer needs to be fitted")
    parser.add_argument("--min-nets", type=int, default=20, help="nets a layer needs to be fitted")
    parser.add_argument("--min-vias", type=int, default=100, help="vias a cut layer needs to be fitted")
    args = parser.parse_args(argv)

    try:
        technology = read_technology(args.tech_lef)
        routes = read_def(args.def_file, technology)
        extracted = read_spef(args.spef)
        platform = read_layer_rc(args.platform, technology)
        samples = pair_nets(routes, extracted)
        context = fit(samples, technology, platform, args)
    except InputError as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    source = args.label or f"{Path(args.def_file).name} and {Path(args.spef).name}"
    write_tcl(args.output, f"fitted from {source}", context, technology, args.corner)
    report = format_report(context)
    if args.report:
        Path(args.report).write_text(report)
    print(report, end="")
    return 0


def fit(samples, technology, platform, args):
    limits = {"length": args.min_length, "nets": args.min_nets}
    use = usage(samples, technology)
    notes = []
    lef_layers, lef_vias = technology_rc(technology)

    # capacitance, all nets for the layer table and each class for its wire value
    cap_layers = eligible_layers(use["all"], technology, limits)
    if not cap_layers:
        raise InputError("no layer has enough routing to fit")
    capacitance, cap_condition = fit_capacitance(samples, cap_layers)
    class_values = {}
    class_layers = {}
    class_condition = {}
    for group in CLASSES:
        members = [s for s in samples if s["class"] == group]
        layers = eligible_layers(use[group], technology, limits)
        class_layers[group] = layers
        values = dict(capacitance)
        if layers and members:
            fitted, class_condition[group] = fit_capacitance(members, layers)
            values.update(fitted)
        class_values[group] = values

    # resistance
    rules = read_rules_resistance(args.rules, technology["routing"], technology) if args.rules else {}
    cuts = [name for name in technology["cuts"] if use["all"]["vias"][name] >= args.min_vias]
    res_values, res_condition, good = fit_resistance(samples, cap_layers, cuts)
    if good:
        method = f"least squares on layers and vias, condition {res_condition:.1f}"
        layer_res = {name: res_values[name] for name in cap_layers}
        via_res = {name: res_values[name] for name in cuts}
    else:
        layer_res = {name: rules.get(name, lef_layers[name][0]) for name in cap_layers}
        origin = "the rules file" if rules else "the technology LEF per-square values"
        via_only, via_condition, via_good = fit_resistance(samples, cap_layers, cuts, layer_res)
        if via_good:
            via_res = {name: via_only[name] for name in cuts}
            method = (f"ill-conditioned fit (condition {res_condition:.1f}), so layers from {origin} "
                      f"at the routed width and vias by least squares (condition {via_condition:.1f})")
        else:
            via_res = {name: lef_vias[name] for name in cuts}
            method = (f"ill-conditioned fit (condition {res_condition:.1f}), so layers from {origin} "
                      f"at the routed width and vias from the technology LEF")

    # layers and vias too little used to fit keep technology values
    layer_values = {}
    for name in technology["routing"]:
        if name in cap_layers:
            layer_values[name] = (layer_res[name], capacitance[name])
            continue
        if lef_layers[name][1] is None:
            raise InputError(f"{name} has no capacitance in the technology LEF")
        layer_values[name] = (rules.get(name, lef_layers[name][0]), lef_layers[name][1])
        if name in platform["set_layers"] or use["all"]["length"][name] > 0.0:
            origin = "the rules file" if name in rules else "the technology LEF"
            notes.append(f"{name}: {use['all']['length'][name]:.0f} um routed, so resistance from {origin}"
                         f" and capacitance from the technology LEF")
    via_values = dict(via_res)
    for name in technology["cuts"]:
        if name in via_values or name not in platform["set_vias"] and use["all"]["vias"][name] == 0:
            continue
        if name not in lef_vias:
            raise InputError(f"{name} has no resistance in the technology LEF")
        via_values[name] = lef_vias[name]
        notes.append(f"{name}: {use['all']['vias'][name]} vias, so the technology LEF value")
    written = [name for name in technology["routing"]
               if name in cap_layers or name in platform["set_layers"] or use["all"]["length"][name] > 0.0]

    # wire values, length-weighted over each class's layers
    wires = {}
    for group in CLASSES:
        lengths = use[group]["length"]
        total = sum(lengths[name] for name in cap_layers)
        if total == 0.0:
            raise InputError(f"no {group} net is routed")
        wires[group] = (sum(layer_values[name][0] * lengths[name] for name in cap_layers) / total,
                        sum(class_values[group][name] * lengths[name] for name in cap_layers) / total)

    # residuals
    fitted_layers = {name: (value[0], value[1]) for name, value in layer_values.items()}
    residuals = []
    for group in CLASSES:
        members = [s for s in samples if s["class"] == group]
        if not members:
            continue
        class_layers_values = {name: (layer_values[name][0], class_values[group].get(name, layer_values[name][1]))
                               for name in layer_values}
        wire_plat = platform["wires"][group]
        wire_fit = wires[group]
        residuals.append(("capacitance", group, "platform layers", error_statistics(
            members, lambda s: predict(s, platform["layers"], platform["vias"], 1), "capacitance")))
        residuals.append(("capacitance", group, "fitted layers", error_statistics(
            members, lambda s: predict(s, class_layers_values, via_values, 1), "capacitance")))
        residuals.append(("capacitance", group, "platform wire", error_statistics(
            members, lambda s: wire_plat[1] * sum(s["length"].values()), "capacitance")))
        residuals.append(("capacitance", group, "fitted wire", error_statistics(
            members, lambda s: wire_fit[1] * sum(s["length"].values()), "capacitance")))
        residuals.append(("resistance", group, "platform layers", error_statistics(
            members, lambda s: predict(s, platform["layers"], platform["vias"], 0), "resistance")))
        residuals.append(("resistance", group, "fitted layers", error_statistics(
            members, lambda s: predict(s, fitted_layers, via_values, 0), "resistance")))
        residuals.append(("resistance", group, "platform wire", error_statistics(
            members, lambda s: wire_plat[0] * sum(s["length"].values()), "resistance")))
        residuals.append(("resistance", group, "fitted wire", error_statistics(
            members, lambda s: wire_fit[0] * sum(s["length"].values()), "resistance")))

    return {"nets": len(samples), "usage": use, "routing": technology["routing"], "cuts": technology["cuts"],
            "cap_layers": cap_layers, "cap_condition": cap_condition, "class_layers": class_layers,
            "class_condition": class_condition, "class_values": class_values,
            "resistance_method": method, "notes": notes, "layer_values": layer_values, "written": written,
            "via_values": via_values, "wires": wires, "platform": platform, "residuals": residuals}


if __name__ == "__main__":
    sys.exit(main())

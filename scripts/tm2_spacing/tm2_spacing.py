#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

# TM2.bR as the kit states it
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0

# Facing edges up to twice the rule are reported as checked pairs, so that
# the margin of a clean layout can be seen.
RANGE_UM = 2 * SPACE_UM

SELF_TEST_SPACE_UM = 4.0

# Slt.c (SG13G2 Layout Rules, section 7.3 Metal Slits): TopMetal2 wider than
# 30 um needs slits. Width is the smaller side, so a part fails only where a
# square of more than 30 um fits inside the metal, as in the kit's deck.
SLIT_FREE_UM = 30.0

# the supply pins' former width, for the layout self-test
SELF_TEST_PIN_UM = 40.0

# drawing and pin purposes; fill (134/22) is left to the kit's fill rules
TOP_METAL2 = [(134, 0), (134, 2)]

# the property that carries a DEF wire's net name
NET_PROPERTY = 1

CLEAN = 0
VIOLATIONS = 1
CANNOT_RUN = 2


class CannotRun(Exception):
    pass


def kit_file(variable, relative):
    root = os.environ.get(variable)
    if not root:
        raise CannotRun(f"{variable} is not set")
    path = Path(root) / relative
    if not path.is_file():
        raise CannotRun(f"{path} not found")
    return path


def write_def(odb, work):
    script = Path(__file__).with_name("write_def.tcl")
    target = work / (odb.stem + ".def")
    environment = dict(os.environ, TM2_ODB=str(odb), TM2_DEF=str(target))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(script)]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise CannotRun(f"openroad could not write the DEF of {odb}: {error}")
    if result.returncode != 0 or not target.is_file():
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-20:])
        raise CannotRun(f"openroad could not write the DEF of {odb} (exit {result.returncode}):\n{tail}")
    return target


def read_layout(path, lefs, work):
    if not path.is_file():
        raise CannotRun(f"layout {path} not found")
    if path.suffix == ".odb":
        path = write_def(path, work)
    options = db.LoadLayoutOptions()
    if path.suffix == ".def":
        config = options.lefdef_config
        config.map_file = str(kit_file("PDK_ROOT", "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"))
        technology = kit_file("FLOW_HOME", "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
        config.lef_files = [str(technology)] + [str(lef) for lef in lefs]
        config.read_lef_with_def = False
        config.net_property_name = NET_PROPERTY
    layout = db.Layout()
    try:
        layout.read(str(path), options)
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    if len(layout.top_cells()) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells()) or "none"
        raise CannotRun(f"{path} must have exactly one top cell, found: {names}")
    return layout


def top_metal2_layers(layout):
    found = []
    for layer, datatype in TOP_METAL2:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            found.append(index)
    return found


def top_metal2(layout):
    top = layout.top_cell()
    region = db.Region()
    for index in top_metal2_layers(layout):
        region += db.Region(top.begin_shapes_rec(index))
    # The DEF reader tags shapes with their nets, and tagged shapes do not
    # merge with each other.
    region.remove_properties()
    region.merge()
    return region


def nets_of(layout):
    nets = {}
    top = layout.top_cell()
    for index in top_metal2_layers(layout):
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            name = shape.property(NET_PROPERTY) if shape.has_prop_id() else None
            if name is not None and (shape.is_box() or shape.is_polygon() or shape.is_path()):
                nets.setdefault(str(name), db.Region()).insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()
    return nets


def shorts(nets):
    found = []
    names = sorted(nets)
    for first, name in enumerate(names):
        for other in names[first + 1:]:
            overlap = (nets[name] & nets[other]).merged()
            found.extend((name, other, polygon.bbox()) for polygon in overlap.each())
            touching = (nets[name].edges() & nets[other].edges()).not_interacting(overlap)
            found.extend((name, other, edge.bbox()) for edge in touching.each())
    return found


def measure(region, dbu):
    half = round(WIDE_UM / 2 / dbu)
    wide = region.sized(-half).sized(half)
    wide_edges = wide.edges()
    run = round(RUN_UM / dbu)

    # A separation check of the layer against its own wide part, as the
    # kit's deck has it, finds nothing: each wide edge lies on a layer edge,
    # which shields it. So every space of the layer is measured, and a pair
    # counts where more than 50 um of one of its edges lies on a wide part.
    found = region.space_check(round(RANGE_UM / dbu), False, db.Region.Projection, None, run + 1, None)
    pairs = []
    for pair in found.each():
        wide_run = max((db.Edges([edge]) & wide_edges).length() for edge in (pair.first, pair.second))
        if wide_run > run:
            pairs.append(pair)
    return wide, sorted(pairs, key=lambda pair: (pair.distance(), pair.bbox().left, pair.bbox().bottom))


def over_wide(region, dbu):
    half = round(SLIT_FREE_UM / 2 / dbu)
    core = region.sized(-half)
    parts = (core.sized(half) & region).merged()
    return sorted(parts.each(), key=lambda part: (part.bbox().left, part.bbox().bottom))


def nets_at(nets, part):
    touched = db.Region(part)
    return sorted(name for name, shapes in nets.items() if not (shapes & touched).is_empty())


def describe_part(part, dbu, names):
    box = part.bbox()
    text = (f"{box.width() * dbu:.3f} x {box.height() * dbu:.3f} um at ({box.left * dbu:.3f}, "
            f"{box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f})")
    if not part.is_box():
        text += " (bounding box of a non-rectangular part)"
    if names:
        text += f", {', '.join(names)}"
    return text


def describe(pair, dbu):
    box = pair.bbox()
    run = min(pair.first.length(), pair.second.length())
    return (f"{pair.distance() * dbu:.3f} um over {run * dbu:.1f} um at "
            f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - ({box.right * dbu:.3f}, {box.top * dbu:.3f})")


def check(layout, name):
    dbu = layout.dbu
    region = top_metal2(layout)
    if region.is_empty():
        raise CannotRun(f"no TopMetal2 shape in {name}")
    wide, pairs = measure(region, dbu)
    limit = round(SPACE_UM / dbu)
    violations = [pair for pair in pairs if pair.distance() < limit]
    nets = nets_of(layout)
    touches = shorts(nets)
    too_wide = over_wide(region, dbu)

    lines = [
        f"layout: {name} (top cell {layout.top_cell().name})",
        f"TopMetal2: {region.count()} shapes, {wide.count()} parts wider than {WIDE_UM:g} um",
        f"TM2.bR: {SPACE_UM:g} um between TopMetal2 lines where one is wider than {WIDE_UM:g} um "
        f"and the parallel run is more than {RUN_UM:g} um",
        f"pairs checked: {len(pairs)} (facing edges within {RANGE_UM:g} um of a wide part, "
        f"parallel run over {RUN_UM:g} um)",
    ]
    if pairs:
        lines.append(f"closest: {describe(pairs[0], dbu)}")
    lines.append(f"violations: {len(violations)}")
    lines.extend(f"  violation: {describe(pair, dbu)}" for pair in violations)
    lines.append(f"TM2.bR: {'FAIL' if violations else 'PASS'}")

    lines.append(f"Slt.c.TM2: TopMetal2 at most {SLIT_FREE_UM:g} um wide (smaller side) without slits")
    lines.append(f"parts over {SLIT_FREE_UM:g} um: {len(too_wide)}")
    lines.extend(f"  over {SLIT_FREE_UM:g} um: {describe_part(part, dbu, nets_at(nets, part))}"
                 for part in too_wide)
    lines.append(f"Slt.c.TM2: {'FAIL' if too_wide else 'PASS'}")

    # Shapes of different nets merge into one, and a short then hides
    # every space around it. Only a DEF or odb input names the nets.
    if nets:
        lines.append(f"nets on TopMetal2: {', '.join(sorted(nets))}; shorts: {len(touches)}")
        lines.extend(f"  short: {first} and {second} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) - "
                     f"({box.right * dbu:.3f}, {box.top * dbu:.3f})" for first, second, box in touches)
    else:
        lines.append("nets on TopMetal2: not named in this input, so shorts are not checked")
    failed = violations or too_wide or touches
    lines.append(f"TopMetal2: {'FAIL' if failed else 'PASS'}")
    print("\n".join(lines))
    return VIOLATIONS if failed else CLEAN, lines


def rerun(layout_file):
    command = [sys.executable, str(Path(__file__).resolve()), str(layout_file)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    print("\n".join("  | " + line for line in output.splitlines()))
    print(f"  | exit {result.returncode}")
    return result.returncode, output


def copy_with(layout, region, target):
    copy = layout.dup()
    for index in top_metal2_layers(copy):
        copy.clear_layer(index)
    if not region.is_empty():
        index = copy.layer(*TOP_METAL2[0])
        copy.top_cell().shapes(index).insert(region)
    copy.write(str(target))


# one wide line of the facing pair nearest the centre, moved to 4 um from the other
def moved_strap(layout):
    dbu = layout.dbu
    region = top_metal2(layout)
    if region.is_empty():
        raise CannotRun("the layout has no TopMetal2 shape to move")
    _, pairs = measure(region, dbu)
    target = round(SELF_TEST_SPACE_UM / dbu)
    centre = layout.top_cell().bbox().center()
    candidates = [pair for pair in pairs if pair.distance() > target]
    if not candidates:
        raise CannotRun(f"no facing pair of TopMetal2 lines more than {SELF_TEST_SPACE_UM:g} um apart to move")
    chosen = min(candidates, key=lambda pair: pair.bbox().center().distance(centre))

    moving, standing = chosen.second, chosen.first
    moved = region.interacting(db.Edges([moving]))
    if moved.count() != 1:
        raise CannotRun(f"the line to move is not one shape ({moved.count()} found)")
    shift = chosen.distance() - target
    if moving.dy() == 0:
        step = db.Vector(0, shift if standing.p1.y > moving.p1.y else -shift)
    else:
        step = db.Vector(shift if standing.p1.x > moving.p1.x else -shift, 0)
    result = (region - moved) + moved.moved(step)
    result.merge()
    return result, chosen


# the supply pins on the south edge, each widened about its centre, and those
# of them now over the limit both ways
def widened_pins(layout):
    dbu = layout.dbu
    region = top_metal2(layout)
    bounds = layout.top_cell().bbox()
    half = round(SELF_TEST_PIN_UM / 2 / dbu)
    limit = round(SLIT_FREE_UM / dbu)

    # A pin may have merged with the strap it runs into, so its height is
    # taken from the metal standing on its foot, not from its own shape.
    feet = [edge for edge in region.edges().each() if edge.dy() == 0 and edge.p1.y == bounds.bottom]
    if not feet:
        raise CannotRun("no TopMetal2 on the south edge to widen")
    pins = []
    for foot in sorted(feet, key=lambda edge: min(edge.p1.x, edge.p2.x)):
        left, right = sorted((foot.p1.x, foot.p2.x))
        column = (region & db.Region(db.Box(left, bounds.bottom, right, bounds.top))).merged()
        standing = column.interacting(db.Edges([foot]))
        centre = (left + right) // 2
        pins.append(db.Box(min(left, centre - half), bounds.bottom, max(right, centre + half), standing.bbox().top))

    expected = [pin for pin in pins if pin.width() > limit and pin.height() > limit]
    if not expected:
        raise CannotRun(f"no TopMetal2 on the south edge over {SLIT_FREE_UM:g} um tall, so widening "
                        f"to {SELF_TEST_PIN_UM:g} um cannot make a pin too wide")
    widened = region.dup()
    widened.insert(pins)
    widened.merge()
    return widened, len(pins), expected


def self_test(layout, name):
    dbu = layout.dbu
    region, chosen = moved_strap(layout)
    gap = chosen.bbox().enlarged(round(1.0 / dbu), round(1.0 / dbu))
    print(f"self-test on {name}: one line of the pair at {describe(chosen, dbu)} moved to "
          f"{SELF_TEST_SPACE_UM:g} um")
    failures = []
    with tempfile.TemporaryDirectory(prefix="tm2_self_test_") as folder:
        moved_file = Path(folder) / "moved.gds"
        copy_with(layout, region, moved_file)
        print(f"check of {moved_file} (TopMetal2 flattened into the top cell, other layers as read):")
        code, output = rerun(moved_file)
        caught = False
        for match in re.finditer(r"violation: ([\d.]+) um over [\d.]+ um at \(([-\d.]+), ([-\d.]+)\) - "
                                 r"\(([-\d.]+), ([-\d.]+)\)", output):
            space = float(match[1])
            box = db.Box(*(round(float(value) / dbu) for value in match.groups()[1:]))
            if abs(space - SELF_TEST_SPACE_UM) < dbu and gap.contains(box.center()):
                caught = True
        if code != VIOLATIONS:
            failures.append(f"the moved copy exited {code}, not {VIOLATIONS}")
        if not caught:
            failures.append(f"no {SELF_TEST_SPACE_UM:g} um violation reported at the moved line")

        region, count, expected = widened_pins(layout)
        wide_file = Path(folder) / "wide_pins.gds"
        copy_with(layout, region, wide_file)
        print(f"check of {wide_file} ({count} south-edge pins widened to {SELF_TEST_PIN_UM:g} um, "
              f"{len(expected)} of them now over {SLIT_FREE_UM:g} um both ways):")
        code, output = rerun(wide_file)
        reported = [db.Box(*(round(float(value) / dbu) for value in match.groups()))
                    for match in re.finditer(r"over [\d.]+ um: [\d.]+ x [\d.]+ um at \(([-\d.]+), ([-\d.]+)\) - "
                                             r"\(([-\d.]+), ([-\d.]+)\)", output)]
        missed = [pin for pin in expected if not any(part.contains(pin.center()) for part in reported)]
        if code != VIOLATIONS:
            failures.append(f"the copy with widened pins exited {code}, not {VIOLATIONS}")
        for pin in missed:
            failures.append(f"no Slt.c.TM2 part reported at the widened pin ({pin.left * dbu:.3f}, "
                            f"{pin.bottom * dbu:.3f}) - ({pin.right * dbu:.3f}, {pin.top * dbu:.3f})")

        empty_file = Path(folder) / "no_top_metal2.gds"
        copy_with(layout, db.Region(), empty_file)
        print(f"check of {empty_file} (TopMetal2 removed):")
        code, output = rerun(empty_file)
        if code != CANNOT_RUN or "no TopMetal2 shape" not in output:
            failures.append(f"the copy without TopMetal2 exited {code}, not {CANNOT_RUN} with 'no TopMetal2 shape'")

    for failure in failures:
        print(f"self-test: {failure}")
    print(f"self-test: {'FAIL' if failures else 'PASS'}")
    return VIOLATIONS if failures else CLEAN


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 wide-line spacing (TM2.bR) and slit-free width (Slt.c.TM2) "
                                                 "on a GDS, OASIS, DEF or odb layout")
    parser.add_argument("layout", type=Path, help="layout to check (.gds, .gds.gz, .oas, .def or .odb)")
    parser.add_argument("--lef", type=Path, action="append", default=[],
                        help="cell LEF for a DEF or odb input, after the kit's technology LEF (repeatable)")
    parser.add_argument("--report", type=Path, help="also write the result to this file")
    parser.add_argument("--self-test", action="store_true",
                        help="check copies of the layout with one wide pair moved to 4 um, with the south-edge "
                             "pins widened to 40 um and with no TopMetal2; passes only if all three fail")
    arguments = parser.parse_args()

    try:
        with tempfile.TemporaryDirectory(prefix="tm2_def_") as work:
            layout = read_layout(arguments.layout, arguments.lef, Path(work))
        if arguments.self_test:
            return self_test(layout, arguments.layout)
        result, lines = check(layout, arguments.layout)
    except CannotRun as error:
        lines = [f"TopMetal2: cannot run: {error}", "TopMetal2: FAIL"]
        print("\n".join(lines))
        result = CANNOT_RUN
    if arguments.report:
        arguments.report.parent.mkdir(parents=True, exist_ok=True)
        arguments.report.write_text("\n".join(lines) + "\n")
    return result


if __name__ == "__main__":
    sys.exit(main())

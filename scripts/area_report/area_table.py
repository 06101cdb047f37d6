#!/usr/bin/env python3
"""Tables for a run record from the data files of area_report.tcl.

    area_table.py --stage LABEL=FILE [--stage ...] [--nets LABEL] [--top N]
"""

import argparse
import re
import sys
from pathlib import Path


class Failure(Exception):
    pass


def read_data(path):
    if not path.is_file():
        raise Failure(f"missing {path}")
    data = {"database": None, "classes": [], "total": None, "excluded": [], "nets": []}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "database" and len(fields) == 2:
                data["database"] = fields[1]
            elif fields[0] in ("class", "excluded") and len(fields) == 4:
                data["classes" if fields[0] == "class" else "excluded"].append(
                    (fields[1], int(fields[2]), float(fields[3])))
            elif fields[0] == "total" and len(fields) == 3:
                data["total"] = (int(fields[1]), float(fields[2]))
            elif fields[0] == "net" and len(fields) == 7:
                parts = [part.rsplit("=", 1) for part in fields[6].split(";")]
                data["nets"].append({"net": fields[1], "driver": fields[2], "master": fields[3],
                                     "count": int(fields[4]), "area": float(fields[5]),
                                     "classes": [(name, int(count)) for name, count in parts]})
            else:
                raise ValueError
        except ValueError:
            raise Failure(f"{path}:{number}: unparsed line: {line!r}")
    if data["database"] is None or data["total"] is None or not data["classes"]:
        raise Failure(f"{path}: no database, class or total line")
    count = sum(row[1] for row in data["classes"])
    area = sum(row[2] for row in data["classes"])
    if count != data["total"][0] or abs(area - data["total"][1]) > 0.01 * len(data["classes"]):
        raise Failure(f"{path}: classes add up to {count} cells, {area:.1f} um2, "
                      f"against a total of {data['total'][0]} cells, {data['total'][1]:.1f} um2")
    return data


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def cell(area, count):
    return f"{area:,.0f} ({count:,})" if count else "0"


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" for value in row[1:])
    return lines


def class_table(stages):
    names = [row[0] for row in stages[0][1]["classes"]]
    excluded = [row[0] for row in stages[0][1]["excluded"]]
    for label, data in stages:
        if [row[0] for row in data["classes"]] != names or [row[0] for row in data["excluded"]] != excluded:
            raise Failure(f"stage {label} has other classes than stage {stages[0][0]}")
    rows = []
    for index, name in enumerate(names):
        values = [data["classes"][index] for _, data in stages]
        if any(value[1] for value in values):
            rows.append([name] + [cell(value[2], value[1]) for value in values])
    rows.append(["total"] + [cell(data["total"][1], data["total"][0]) for _, data in stages])
    for index, name in enumerate(excluded):
        values = [data["excluded"][index] for _, data in stages]
        if any(value[1] for value in values):
            rows.append([f"{name} (not in the total)"] + [cell(value[2], value[1]) for value in values])
    header = ["class"] + [label for label, _ in stages]
    return list_table("Standard-cell area in um2 (cells) by class and stage", header, rows)


def net_table(label, data, top):
    if not data["nets"]:
        raise Failure(f"stage {label} lists no root nets")
    rows = []
    for net in data["nets"][:top]:
        driver = plain(net["driver"])
        driver = f"port ``{driver}``" if net["master"] == "port" else f"``{driver}`` ({net['master']})"
        ranked = sorted(net["classes"], key=lambda entry: -entry[1])
        classes = ", ".join(f"{name} {count:,}" for name, count in ranked)
        rows.append([f"``{plain(net['net'])}``", driver, f"{net['count']:,}", f"{net['area']:,.0f}", classes])
    header = ["root net", "driver", "buffers", "area (um2)", "by class"]
    return list_table(f"Root nets with the most inserted buffers, {label}", header, rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, metavar="LABEL=FILE")
    parser.add_argument("--nets", metavar="LABEL")
    parser.add_argument("--top", type=int, default=20)
    arguments = parser.parse_args()
    try:
        stages = []
        for entry in arguments.stage:
            if "=" not in entry:
                raise Failure(f"--stage {entry}: LABEL=FILE expected")
            label, file = entry.split("=", 1)
            stages.append((label, read_data(Path(file))))
        chosen = arguments.nets or stages[-1][0]
        matches = [data for label, data in stages if label == chosen]
        if not matches:
            raise Failure(f"--nets {chosen} is not one of the stages")
        lines = class_table(stages) + [""] + net_table(chosen, matches[0], arguments.top)
    except Failure as failure:
        print(f"FAIL {failure}")
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("compare.tcl")

TITLES = {
    "placement_platform": "placement, platform",
    "placement_fit": "placement, fitted",
    "global_route_platform": "global route, platform",
    "global_route_fit": "global route, fitted",
    "extracted": "extracted",
}

GROUP = re.compile(r"^max_delay/setup group (.+)$")
ENDPOINT = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$")
SUMMARY = re.compile(r"^column (\S+): WNS (-?[0-9.]+) ns, TNS (-?[0-9.]+) ns$")


class CannotRun(Exception):
    pass


def run_column(column, odb, args, out):
    report = out / f"{column}_{Path(odb).stem}.end"
    log = out / f"{column}_{Path(odb).stem}.log"
    if not args.reuse:
        environment = dict(os.environ, RC_COLUMN=column, RC_ODB=str(odb), RC_OUT=str(report),
                           RC_FILE=str(args.rc_file), RC_SPEF=str(args.spef))
        report.unlink(missing_ok=True)
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads",
                                     str(args.threads), str(SCRIPT)], env=environment, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=args.timeout)
        if result.returncode != 0:
            raise CannotRun(f"column {column} on {odb} failed, see {log}")
    if not log.exists() or not report.exists():
        raise CannotRun(f"column {column} on {odb} has no log or report in {out}")
    text = log.read_text()
    summary = [match for match in map(SUMMARY.match, text.splitlines()) if match]
    if len(summary) != 1:
        raise CannotRun(f"column {column} on {odb} printed no slack summary, see {log}")
    unguided = re.search(r"^nets without guides: (\d+)$", text, re.M)
    return {"report": report, "wns": float(summary[0].group(2)), "tns": float(summary[0].group(3)),
            "unguided": int(unguided.group(1)) if unguided else None, "log": log}


def read_endpoints(path):
    endpoints = {}
    group = None
    for line in path.read_text().splitlines():
        line = line.strip()
        match = GROUP.match(line)
        if match:
            group = match.group(1)
            continue
        match = ENDPOINT.match(line)
        if match:
            if group is None:
                raise CannotRun(f"{path}: endpoint before any group")
            name, slack = match.group(1), float(match.group(5))
            if name not in endpoints or slack < endpoints[name][0]:
                endpoints[name] = (slack, group)
        elif line and not line.startswith(("Required", "Endpoint", "---", "Delay", "[WARNING STA-1010]")):
            raise CannotRun(f"{path}: unparsed line: {line[:80]}")
    if not endpoints:
        raise CannotRun(f"{path}: no endpoint")
    return endpoints


def main(argv=None):
    parser = argparse.ArgumentParser(description="Worst setup endpoints on estimated and extracted parasitics.")
    parser.add_argument("--odb", required=True, help="routed database, for every column")
    parser.add_argument("--grt-odb", help="database with global route guides, for the global-route columns")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--rc-file", required=True, help="fitted set_layer_rc file")
    parser.add_argument("--out", required=True, help="folder for logs and reports")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--near", type=float, default=1.0, help="extracted slack (ns) under which endpoints count")
    parser.add_argument("--reuse", action="store_true", help="tabulate the reports already in --out")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args(argv)
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    plan = [(column, args.odb) for column in ("placement_platform", "placement_fit",
                                               "global_route_platform", "global_route_fit", "extracted")]
    if args.grt_odb:
        plan += [("global_route_platform", args.grt_odb), ("global_route_fit", args.grt_odb)]
    results = []
    try:
        for column, odb in plan:
            result = run_column(column, odb, args, out)
            result.update(column=column, odb=odb, endpoints=read_endpoints(result["report"]))
            results.append(result)
    except (CannotRun, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1

    try:
        text = tabulate(results, args)
    except CannotRun as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1
    (out / "compare.txt").write_text(text)
    print(text, end="")
    return 0


def tabulate(results, args):

    reference = next(r for r in results if r["column"] == "extracted")
    ranked = sorted(reference["endpoints"].items(), key=lambda item: item[1][0])
    worst = ranked[:args.count]
    near = [name for name, (slack, group) in ranked if slack < args.near]
    lines = [f"columns; error is column slack minus extracted slack (ns), over the extracted worst "
             f"{args.count} and over the {len(near)} endpoints under {args.near} ns extracted", ""]
    lines.append("  column                                        WNS      TNS  shared   mean  |mean|   most"
                 "   mean  |mean|   most")
    for index, result in enumerate(results, 1):
        own = {name for name, _ in sorted(result["endpoints"].items(), key=lambda item: item[1][0])[:args.count]}
        shared = len(own & {name for name, _ in worst})
        cells = []
        for names in ([name for name, _ in worst], near):
            errors = [result["endpoints"][name][0] - reference["endpoints"][name][0]
                      for name in names if name in result["endpoints"]]
            if len(errors) != len(names):
                raise CannotRun(f"column {result['column']} lacks {len(names) - len(errors)} endpoints")
            cells.append(f"{sum(errors) / len(errors):+7.3f} {sum(map(abs, errors)) / len(errors):7.3f}"
                         f" {max(errors):+7.3f}")
        title = f"{TITLES[result['column']]} on {Path(result['odb']).name}"
        lines.append(f"{index} {title:<40} {result['wns']:+7.3f} {result['tns']:+8.3f} {shared:>7d}"
                     f" {cells[0]} {cells[1]}")
        if result["unguided"]:
            lines.append(f"  {result['unguided']} nets without guides")
        if result["odb"] != reference["odb"]:
            lines.append(f"  against the extraction of {Path(reference['odb']).name}, another netlist")
    lines.append("")
    lines.append(f"worst {args.count} endpoints on extracted parasitics, slack (ns) by column")
    lines.append("endpoint".ljust(52) + "".join(f"{index:>8}" for index in range(1, len(results) + 1)))
    for name, (slack, group) in worst:
        cells = "".join(f"{result['endpoints'][name][0]:>8.3f}" for result in results)
        lines.append(name[:52].ljust(52) + cells)
    return "\n".join(lines) + "\n"


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan shift simulation of the placed, scan-stitched drogue_spm.
#
#   scripts/scan_shift/run_scan_shift.py [--odb FILE] [--chains FILE] [--self-test]
#
# Failure is shown by --self-test: it first gives the order check a copy of
# the chain order with two neighbours of chain 3 swapped and one with a flop
# of chain 5 left out, and passes neither. It then writes a copy of the
# netlist into a temporary folder in which chain 3 skips one flop (the SCD
# of its eleventh flop is taken from the ninth) and the first macro's A_MEN
# is driven by a chain flop, runs the same simulation on it and passes only
# if that run reports chain 3 one flop short and a memory enable during
# shift.
#
# The chain order is the flow's (scan_chains.txt, a flop name a line) or the
# hand-off's, which adds each flop's clock domain after its name. Either is
# checked against the netlist: each flop's SCD must come from the flop
# before it, through buffers and delay cells only, the first from scan_in
# and the last must drive scan_out, so that a file in the wrong order or
# with a flop missing fails before the simulation, which counts lengths
# only.
#
# The netlist is written by OpenROAD from the placed database and simulated
# in Verilator, with cell models that Yosys builds from the kit's Liberty.
# Liberty gives no function for the clock gate, so sg13g2_slgcp_1 has a model
# of its own here. The SRAM macros are replaced by stand-ins that only watch
# their enables, since their contents play no part in shift.

import argparse
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "scripts" / "scan_shift"
CHAINS = 8
BROKEN_CHAIN = 3
FLOW_RESULTS = ROOT / "build" / "flow" / "results" / "ihp-sg13g2" / "drogue_spm" / "base"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
CELL_LEFS = [KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"] + sorted((KIT / "sg13g2_sram" / "lef").glob("*.lef"))
DOMAINS = ("clk", "ring_clk")
SWAPPED_CHAIN = 3
SHORTENED_CHAIN = 5
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
COMPILE_TIMEOUT = 3600
RUN_TIMEOUT = 1800


class Failure(Exception):
    pass


def run(command, log, timeout, env=None):
    start = time.time()
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        raise Failure(f"{command[0]} exited with {result.returncode} (log {log})")
    return time.time() - start


def read_chains(path):
    chains = {}
    current = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"chain (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\] length (\d+)$", line.strip())
        fields = line.split()
        if header:
            index, port_in, port_out, length = (int(value) for value in header.groups())
            if port_in != index or port_out != index:
                raise Failure(f"chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
            if index in chains:
                raise Failure(f"chain {index} is listed twice in {path}")
            current = {"length": length, "flops": [], "domains": []}
            chains[index] = current
        elif line.startswith("  ") and current is not None and len(fields) in (1, 2):
            if len(fields) == 2 and fields[1] not in DOMAINS:
                raise Failure(f"unknown clock domain in {path}: {line}")
            current["flops"].append(fields[0])
            current["domains"].append(fields[1] if len(fields) == 2 else None)
        else:
            raise Failure(f"unreadable line in {path}: {line}")
    if sorted(chains) != list(range(CHAINS)):
        raise Failure(f"{path} lists chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        if len(chain["flops"]) != chain["length"]:
            raise Failure(f"chain {index} gives length {chain['length']} but lists {len(chain['flops'])} flops")
    given = {domain is None for chain in chains.values() for domain in chain["domains"]}
    if len(given) > 1:
        raise Failure(f"{path} gives a clock domain for some flops only")
    return chains


# the database escapes brackets in names (squares\[13\]), the netlist does not
def verilog_name(name):
    name = re.sub(r"\\(.)", r"\1", name)
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def instances(netlist_text):
    found = {}
    pattern = re.compile(r"^ (\w+) (\\\S+ |[\w$]+) \(", re.M)
    for match in pattern.finditer(netlist_text):
        found[match.group(2)] = (match.group(1), match.start())
    return found


def cell_outputs():
    outputs = {}
    for lef in CELL_LEFS:
        master = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                outputs.setdefault(master, set())
            elif len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and words[1] == "OUTPUT" and master and pin:
                outputs[master].add(pin)
    if not outputs:
        raise Failure("no cell found in the kit's LEF")
    return outputs


# cells with their pins' nets, and the net that drives each net, by name as
# the netlist writes it (escaped names keep their backslash)
def connections(text):
    cells = {}
    statement_pattern = re.compile(r"^ (\w+) (\\\S+|[\w$]+)\s+\((.*?)\);$", re.M | re.S)
    pin_pattern = re.compile(r"\.(\w+)\((\\\S+ |[^()]*)\)")
    for match in statement_pattern.finditer(text):
        pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
        cells[match.group(2)] = (match.group(1), pins)
    aliases = dict(re.findall(r"^ assign (\S+) = (\S+)\s*;$", text, re.M))
    return cells, aliases


def drivers(cells, aliases, outputs):
    driven = {}
    for name, (master, pins) in cells.items():
        for pin in outputs.get(master, ()):
            if pins.get(pin):
                driven[pins[pin]] = (name, pin)
    for net, source in aliases.items():
        driven[net] = ("assign", source)
    return driven


def chain_source(net, cells, driven):
    for _ in range(64):
        if net not in driven:
            return ("port", net)
        name, pin = driven[net]
        if name == "assign":
            net = pin
            continue
        master, pins = cells[name]
        if pin == "Q" and "SCD" in pins:
            return ("flop", name)
        if not re.match(r"sg13g2_(buf|dlygate)", master):
            raise Failure(f"scan path through {name} ({master})")
        net = pins["A"]
    raise Failure(f"scan path to {net} longer than 64 buffers")


# each chain as the netlist wires it, from scan_out back to scan_in
def netlist_chains(text, outputs):
    cells, aliases = connections(text)
    driven = drivers(cells, aliases, outputs)
    chains = {}
    for index in range(CHAINS):
        flops = []
        kind, found = chain_source(f"scan_out[{index}]", cells, driven)
        while kind == "flop":
            flops.insert(0, found)
            if len(flops) > len(cells):
                raise Failure(f"chain {index} does not end")
            kind, found = chain_source(cells[found][1]["SCD"], cells, driven)
        if found != f"scan_in[{index}]":
            raise Failure(f"chain {index} starts at {found}")
        chains[index] = flops
    return chains


def check_order(chains, wired):
    for index in range(CHAINS):
        listed = [verilog_name(flop).strip() for flop in chains[index]["flops"]]
        if listed == wired[index]:
            continue
        if len(listed) != len(wired[index]):
            raise Failure(f"chain {index} lists {len(listed)} flops, the netlist wires {len(wired[index])}")
        position = next(k for k, (a, b) in enumerate(zip(listed, wired[index])) if a != b)
        raise Failure(f"chain {index} lists {listed[position]} at position {position}, the netlist wires {wired[index][position]}")


def order_self_test(chains, wired):
    swapped = {index: dict(chain, flops=list(chain["flops"])) for index, chain in chains.items()}
    flops = swapped[SWAPPED_CHAIN]["flops"]
    flops[4], flops[5] = flops[5], flops[4]
    shortened = {index: dict(chain, flops=list(chain["flops"])) for index, chain in chains.items()}
    del shortened[SHORTENED_CHAIN]["flops"][7]
    for label, broken in (("two flops swapped", swapped), ("a flop left out", shortened)):
        try:
            check_order(broken, wired)
        except Failure as failure:
            print(f"scan shift: order check on a copy with {label}: refused ({failure})")
            continue
        raise Failure(f"self-test: the order check passed a copy with {label}")


def statement(text, start):
    end = text.index(");\n", start) + 3
    return start, end


def pin_net(block, pin):
    match = re.search(r"\." + pin + r"\(((?:\\\S+ )|[^()]*)\)", block)
    if not match:
        raise Failure(f"pin {pin} not found in {block[:80]}")
    return match.group(1)


def set_pin(text, start, pin, net):
    begin, end = statement(text, start)
    block = text[begin:end]
    changed = re.sub(r"\." + pin + r"\(((?:\\\S+ )|[^()]*)\)", lambda m: f".{pin}({net})", block, count=1)
    return text[:begin] + changed + text[end:]


def sram_stub(master):
    source = (SRAM_MODELS / f"{master}.v").read_text()
    header = source.split("`ifdef", 1)[0]
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header, re.M)
    if not ports:
        raise Failure(f"no ports found in the kit's model of {master}")
    declarations = [f"  {direction} logic {width} {name}" if width else f"  {direction} logic {name}"
                    for direction, width, name in ports]
    lines = [f"module {master} ("]
    lines.append(",\n".join(declarations))
    lines.append(");")
    lines.append("")
    enables = [name for direction, _, name in ports if direction == "input" and name.endswith("EN")]
    clocks = [name for direction, _, name in ports if direction == "input" and name.endswith("CLK")]
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"  assign {name} = '0;")
    for name in enables:
        lines.append(f"  always @(posedge {name}) begin")
        lines.append("    if (scan_monitor::armed) begin")
        lines.append("      scan_monitor::enable_rises++;")
        lines.append(f"      scan_monitor::enable_seen($sformatf(\"%m.{name}\"));")
        lines.append("    end")
        lines.append("  end")
    for clock in clocks:
        side = clock.split("_")[0]
        own = [name for name in enables if name.startswith(side + "_")]
        lines.append(f"  always @(posedge {clock}) begin")
        lines.append("    if (scan_monitor::armed) begin")
        lines.append("      scan_monitor::macro_edges++;")
        lines.append(f"      if ({' | '.join(own)}) begin")
        lines.append("        scan_monitor::enable_high_edges++;")
        lines.append(f"        scan_monitor::enable_seen($sformatf(\"%m.{clock}\"));")
        lines.append("      end")
        lines.append("    end")
        lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def cell_models(work):
    models = work / "cells.v"
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {LIBERTY}; "
         f"write_verilog -noattr {models}"], work / "cells.log", 600)
    defined = set(re.findall(r"^module (\w+)", models.read_text(), re.M))
    return models, defined


def check_netlist(chains, text, defined):
    placed = instances(text)
    masters = {master for master, _ in placed.values()}
    missing = sorted(m for m in masters if m not in defined and not m.startswith("RM_IHPSG13_"))
    if missing:
        raise Failure(f"no model for {', '.join(missing)}")
    scan_flops = {name for name, (master, _) in placed.items() if master.startswith("sg13g2_sdf")}
    plain_flops = sorted(name for name, (master, _) in placed.items()
                         if re.match(r"sg13g2_(dfrbp|dfrbpq|dlh|dll)", master))
    stitched = set()
    for index, chain in chains.items():
        for flop in chain["flops"]:
            token = verilog_name(flop)
            if token not in placed:
                raise Failure(f"chain {index} flop {flop} is not in the netlist")
            stitched.add(token)
    print(f"scan shift: netlist holds {len(placed)} instances, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} other storage cells; the chains hold {len(stitched)} flops")
    if plain_flops:
        raise Failure(f"storage cells outside scan: {', '.join(plain_flops[:8])}")
    if stitched != scan_flops:
        raise Failure(f"{len(scan_flops - stitched)} scan flops on no chain, {len(stitched - scan_flops)} chain entries not scan flops")
    check_order(chains, netlist_chains(text, cell_outputs()))
    print("scan shift: every chain is wired in the order of the file")
    return placed


def break_netlist(text, chains):
    placed = instances(text)
    chain = chains[BROKEN_CHAIN]["flops"]
    if len(chain) < 12:
        raise Failure(f"chain {BROKEN_CHAIN} is too short to break")
    skipped_from = placed[verilog_name(chain[8])][1]
    begin, end = statement(text, skipped_from)
    q_net = pin_net(text[begin:end], "Q")
    text = set_pin(text, placed[verilog_name(chain[10])][1], "SCD", q_net)

    placed = instances(text)
    begin, end = statement(text, placed[verilog_name(chains[0]["flops"][5])][1])
    toggling = pin_net(text[begin:end], "Q")
    macros = sorted((start, name) for name, (master, start) in placed.items() if master.startswith("RM_IHPSG13_"))
    if not macros:
        raise Failure("no macro to break")
    return set_pin(text, macros[0][0], "A_MEN", toggling)


def simulate(work, netlist, chains, models, label):
    text = netlist.read_text()
    masters = sorted({m for m, _ in instances(text).values() if m.startswith("RM_IHPSG13_")})
    stubs = work / "sram_stubs.sv"
    stubs.write_text("".join(sram_stub(master) for master in masters))
    obj = work / "obj"
    if obj.exists():
        shutil.rmtree(obj)
    command = ["verilator", "--binary", "--timing", "-j", "4", "--Mdir", str(obj),
               "--top-module", "scan_shift_tb", "-o", "scan_shift",
               "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
               "-Wno-TIMESCALEMOD", "-Wno-LATCH", "-Wno-COMBDLY",
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
               str(HERE / "scan_monitor.sv"), str(HERE / "scan_shift_tb.sv"),
               str(models), str(HERE / "sg13g2_slgcp_1.v"), str(stubs), str(netlist)]
    seconds = run(command, work / "verilator.log", COMPILE_TIMEOUT)
    print(f"scan shift: {label} built in {seconds:.0f} s")
    arguments = [str(obj / "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+11"]
    arguments += [f"+length{index}={chains[index]['length']}" for index in range(CHAINS)]
    seconds = run(arguments, work / "sim.log", RUN_TIMEOUT)
    output = (work / "sim.log").read_text()
    print(f"scan shift: {label} simulated in {seconds:.0f} s")
    return output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default=str(FLOW_RESULTS / "3_place.odb"))
    parser.add_argument("--chains", help="chain order file, by default scan_chains.txt beside the database")
    parser.add_argument("--build", default=str(ROOT / "build" / "scansim"))
    parser.add_argument("--self-test", action="store_true")
    options = parser.parse_args()

    odb = Path(options.odb)
    chain_file = Path(options.chains) if options.chains else odb.parent / "scan_chains.txt"
    work = Path(options.build)
    work.mkdir(parents=True, exist_ok=True)

    for tool in ("openroad", "yosys", "verilator"):
        if shutil.which(tool) is None:
            raise Failure(f"{tool} not found")
    for path in (odb, chain_file):
        if not path.is_file():
            raise Failure(f"{path} not found")

    chains = read_chains(chain_file)
    print(f"scan shift: {odb}")
    print(f"scan shift: chain order {chain_file}: " +
          ", ".join(f"{index}:{chains[index]['length']}" for index in range(CHAINS)))

    netlist = work / "drogue_spm_scan.v"
    environment = dict(os.environ, SCAN_ODB=str(odb), SCAN_NETLIST=str(netlist))
    seconds = run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4", str(HERE / "write_netlist.tcl")],
                  work / "write_netlist.log", 900, env=environment)
    print(f"scan shift: netlist written in {seconds:.0f} s")

    models, defined = cell_models(work)
    defined.add("sg13g2_slgcp_1")
    check_netlist(chains, netlist.read_text(), defined)

    if options.self_test:
        order_self_test(chains, netlist_chains(netlist.read_text(), cell_outputs()))
        scratch = Path(tempfile.mkdtemp(prefix="self_test.", dir=work))
        broken = scratch / "drogue_spm_scan.v"
        broken.write_text(break_netlist(netlist.read_text(), chains))
        output = simulate(scratch, broken, chains, models, "broken copy")
        shown = [line for line in output.splitlines() if line.startswith("scan shift:")]
        shown += [line for line in output.splitlines() if line.startswith("ERROR")][:6]
        print("\n".join(shown))
        expected_short = chains[BROKEN_CHAIN]["length"] - 1
        short = re.search(rf"chain {BROKEN_CHAIN} \S+ length \d+ in the order file, {expected_short} measured", output)
        enable = re.search(r"SRAM enables while scan_en was high: [1-9]", output)
        if "SCAN SHIFT FAIL" not in output or not short or not enable:
            raise Failure("self-test: the broken copy was not caught as expected")
        print(f"scan shift: self-test PASS, the broken copy failed (chain {BROKEN_CHAIN} measured {expected_short}, memory enable seen)")
        shutil.rmtree(scratch)
        return

    output = simulate(work, netlist, chains, models, "netlist")
    for line in output.splitlines():
        if line.startswith(("scan shift:", "ERROR")):
            print(line)
    if "SCAN SHIFT PASS" not in output or "SCAN SHIFT FAIL" in output:
        raise Failure(f"shift simulation failed (log {work / 'sim.log'})")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"scan shift: FAIL, {failure}")
        print("SCAN SHIFT FAIL")
        sys.exit(1)
    print("SCAN SHIFT PASS")

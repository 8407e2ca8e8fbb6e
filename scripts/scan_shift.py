#!/usr/bin/env python3
# ==== scan_shift.py: shift a pattern through every scan chain ================

import argparse
import bisect
import glob
import os
import re
import subprocess
import sys
import time

BUFFER_MASTER = re.compile(r"^(BUF|HB)")
INVERTER_MASTER = re.compile(r"^(INV|CKINV)")
SCAN_MASTER = re.compile(r"^SDF[HL]x")
FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(L|SL)$")
IDENTIFIER = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
STATEMENT = re.compile(r"((?:\\\S*\s|[^;\\])*);")
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", re.S)
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^{}]*\}|[^(){}]*?)\s*\)\s*(,|$)", re.S)
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bh][0-9a-fA-FxXzZ]+")


class Failure(Exception):
    pass


# ============================================================================
# Cell models
# ============================================================================
def model_files():
    kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
    library = sorted(glob.glob(os.path.join(kit, "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(library) < 5 or not os.path.isfile(os.path.join(kit, "empty.v")):
        raise Failure(f"the RVT cell models are missing under {kit}")
    project = sorted(glob.glob("tb/cells/*.sv")) + sorted(glob.glob("tb/macros/*.sv"))
    if not project:
        raise Failure("no clock gate or macro models under tb/")
    return project, library + [os.path.join(kit, "empty.v")]


def read_models(paths):
    """Pin directions of every module; the first definition of a name wins."""
    models = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", open(path).read(), flags=re.S)
        for module in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;(.*?)\bendmodule", text, re.S):
            name, header, body = module.group(1), module.group(4) or "", module.group(5)
            pins = {}
            for part in (header, body):
                for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*?)(?=\binput\b|\boutput\b|\binout\b|;|$)",
                                                   part, re.S):
                    for item in names.split(","):
                        words = re.sub(r"\[[^\]]*\]", " ", item).split()
                        words = [word for word in words if word not in ("logic", "wire", "reg", "signed")]
                        if words:
                            pins[words[-1]] = direction
            order = list(pins) if "input" in header else [word.strip() for word in header.split(",") if word.strip()]
            models.setdefault(name, (pins, order))
    return models


def write_flavours(masters, models, path):
    """LVT and SLVT cells as thin wrappers of the RVT model of the same cell."""
    lines = ["`timescale 1ns/10ps", ""]
    for master in sorted(masters):
        match = FLAVOUR.match(master)
        if not match or master in models:
            continue
        regular = match.group(1) + "_ASAP7_75t_R"
        if regular not in models:
            raise Failure(f"no model of {master} or of {regular}")
        pins, order = models[regular]
        lines.append(f"module {master} ({', '.join(order)});")
        for pin in order:
            lines.append(f"  {pins[pin]} {pin};")
        lines.append(f"  {regular} rvt ({', '.join(f'.{pin}({pin})' for pin in order)});")
        lines.append("endmodule")
        lines.append("")
        models[master] = (pins, order)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# ============================================================================
# Netlist
# ============================================================================
def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") else re.sub(r"\s+", "", text)


def read_netlist(path):
    text = open(path).read()
    newlines = [index for index, character in enumerate(text) if character == "\n"]

    def line_of(offset):
        return bisect.bisect_right(newlines, offset) + 1

    module = None
    ports = {}
    cells = {}
    aliases = {}
    position = 0
    while True:
        match = STATEMENT.match(text, position)
        if not match:
            break
        position = match.end()
        body = match.group(1).strip()
        line = line_of(match.end(1) - len(match.group(1).lstrip()))
        if not body:
            continue

        # Module header
        if module is None:
            header = re.match(r"^module\s+(\w+)\s*\((.*)\)$", body, re.S)
            if not header:
                raise Failure(f"{path}:{line}: unparsed statement '{body[:60]}'")
            module = header.group(1)
            continue

        # Ports and wires
        declaration = DECLARATION.match(body)
        if declaration:
            kind = declaration.group(1)
            names = [name.strip() for name in declaration.group(5).split(",")]
            if not all(IDENTIFIER.match(name) for name in names):
                raise Failure(f"{path}:{line}: unparsed declaration '{body[:60]}'")
            if kind == "wire":
                continue
            for name in names:
                if declaration.group(2):
                    high, low = int(declaration.group(3)), int(declaration.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = kind
                    ports[name] = (kind, abs(high - low) + 1)
                else:
                    ports[name] = kind
            continue

        # Assignments
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", body, re.S)
        if assign:
            target, source = net_name(assign.group(1)), net_name(assign.group(2))
            if not NET.fullmatch(target) or not NET.fullmatch(source):
                raise Failure(f"{path}:{line}: unparsed assignment '{body[:60]}'")
            aliases[target] = source
            continue

        # Cells
        instance = INSTANCE.match(body)
        if instance:
            master, name, connections = instance.groups()
            pins = {}
            offset = 0
            while offset < len(connections):
                connection = CONNECTION.match(connections, offset)
                if not connection or connection.end() == offset:
                    raise Failure(f"{path}:{line}: unparsed connection of {name}")
                nets = re.findall(r"\\\S+|[^,\s][^,]*", connection.group(2).strip("{}"))
                pins[connection.group(1)] = [net_name(net) for net in nets]
                offset = connection.end()
            cells[name.lstrip("\\")] = (master, pins, line)
            continue

        raise Failure(f"{path}:{line}: unparsed statement '{body[:60]}'")

    if module is None or text[position:].strip() != "endmodule":
        raise Failure(f"{path}:{line_of(position)}: unparsed text after the last statement")
    return module, ports, cells, aliases


# ============================================================================
# Chain record
# ============================================================================
def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "instance"]:
            raise Failure(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[0].isdigit() or not fields[2].isdigit() or not fields[1] or not fields[3]:
                raise Failure(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            chain, clock, position, instance = int(fields[0]), fields[1], int(fields[2]), fields[3]
            record = chains.setdefault(chain, {"clock": clock, "members": []})
            if clock != record["clock"] or position != len(record["members"]):
                raise Failure(f"{path}:{number}: chain {chain} position {position} is out of order or changes clock")
            record["members"].append(re.sub(r"\\(.)", r"\1", instance))
    if not chains:
        raise Failure(f"{path}: no chains")
    if sorted(chains) != list(range(len(chains))):
        raise Failure(f"{path}: chains are not numbered from 0 without gaps")
    return chains


# ============================================================================
# Chain links
# ============================================================================
def trace_link(net, cells, drivers, aliases):
    """Source of a scan net behind buffers and inverters, and the inverters."""
    inverters = 0
    for _ in range(256):
        while net in aliases:
            net = aliases[net]
        if net not in drivers:
            return ("port", net), inverters
        name, pin = drivers[net]
        master, pins, _ = cells[name]
        if SCAN_MASTER.match(master) and pin == "QN":
            return ("flop", name), inverters
        if BUFFER_MASTER.match(master):
            net = pins["A"][0]
        elif INVERTER_MASTER.match(master):
            net = pins["A"][0]
            inverters += 1
        else:
            return ("cell", f"{name} ({master} {pin})"), inverters
    return ("loop", net), inverters


def check_links(chains, ports, cells, aliases, models):
    drivers = {}
    for name, (master, pins, line) in cells.items():
        if master not in models:
            raise Failure(f"netlist line {line}: no model of {master}")
        directions = models[master][0]
        for pin, nets in pins.items():
            if pin not in directions:
                raise Failure(f"netlist line {line}: {master} has no pin {pin}")
            if directions[pin] == "output":
                for net in nets:
                    drivers[net] = (name, pin)

    # Every scan flop in exactly one chain
    recorded = {}
    for chain, record in chains.items():
        for instance in record["members"]:
            if instance in recorded:
                raise Failure(f"{instance} is in chains {recorded[instance]} and {chain}")
            if instance not in cells or not SCAN_MASTER.match(cells[instance][0]):
                raise Failure(f"chain {chain}: {instance} is not a scan flop of the netlist")
            recorded[instance] = chain
    unchained = [name for name, (master, _, _) in cells.items() if SCAN_MASTER.match(master) and name not in recorded]
    if unchained:
        raise Failure(f"{len(unchained)} scan flops are in no chain, the first is {unchained[0]}")

    # Links in the recorded order
    for chain, record in chains.items():
        problems = []
        inversions = 0
        previous = ("port", f"scan_in[{chain}]")
        for instance in record["members"]:
            source, count = trace_link(cells[instance][1]["SI"][0], cells, drivers, aliases)
            if source != previous:
                problems.append(f"SI of {instance} comes from {source[1]}, not from {previous[1]}")
            inversions += count + 1
            previous = ("flop", instance)
        output = f"scan_out[{chain}]"
        if ports.get(output) != "output":
            raise Failure(f"chain {chain}: the netlist has no port {output}")
        source, count = trace_link(output, cells, drivers, aliases)
        if source != previous:
            problems.append(f"{output} comes from {source[1]}, not from {previous[1]}")
        record["inversions"] = inversions + count
        record["problems"] = problems


# ============================================================================
# Pattern
# ============================================================================
# The marker is the only run of four ones in a pattern, so a chain that is
# longer or shorter than its record by up to the margin cannot match it.
def chain_pattern(chain, index_bits, cycles):
    bits = "11110" + "".join(bit + "0" for bit in format(chain, f"0{index_bits}b"))
    while len(bits) < cycles:
        bits += "1100"
    return bits[:cycles]


def fitting_lengths(pattern, capture, window):
    """Every delay and polarity that explains the capture."""
    fits = []
    for length in range(1, len(capture) - window + 2):
        seen = capture[length - 1:]
        sent = pattern[:len(seen)]
        if seen == sent:
            fits.append((length, 0))
        elif seen == sent.translate(str.maketrans("01", "10")):
            fits.append((length, 1))
    return fits


# ============================================================================
# Simulation
# ============================================================================
def simulate(arguments, width, stimulus, capture, flavours, project, library):
    file_list = os.path.join(arguments.build, "files.f")
    with open(file_list, "w") as handle:
        handle.writelines(f"-v {path}\n" for path in library)
        handle.writelines(f"{path}\n" for path in project + [flavours, arguments.netlist, arguments.testbench])

    command = arguments.simulator.split() + [file_list, os.path.join(arguments.build, "work"),
                                             f"-GWIDTH={width}", f"+stimulus={stimulus}", f"+capture={capture}"]
    log = os.path.join(arguments.build, "simulation.log")
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
        except OSError as error:
            raise Failure(f"the simulator did not start: {error}")
        except subprocess.TimeoutExpired:
            raise Failure(f"the simulation did not end within {arguments.timeout} s, see {log}")
    elapsed = time.time() - start
    lines = open(log).read().splitlines()
    if status != 0 or not any(line.startswith("SHIFT DONE") for line in lines):
        raise Failure(f"the simulation ended with status {status}, see {log}\n" + "\n".join(lines[-15:]))
    return elapsed


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--simulator", required=True, help="command given the file list, a work folder and options")
    parser.add_argument("--build", default="build/scan")
    parser.add_argument("--testbench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()
    start = time.time()

    try:
        for path in (arguments.netlist, arguments.chains, arguments.testbench):
            if not os.path.isfile(path):
                raise Failure(f"missing file {path}")
        os.makedirs(arguments.build, exist_ok=True)

        # Netlist, chain record and models
        module, ports, cells, aliases = read_netlist(arguments.netlist)
        chains = read_chains(arguments.chains)
        project, library = model_files()
        models = read_models(project + library)
        flavours = os.path.join(arguments.build, "flavours.v")
        write_flavours({master for master, _, _ in cells.values()}, models, flavours)
        if not isinstance(ports.get("scan_in"), tuple) or ports.get("scan_en") != "input":
            raise Failure(f"module {module} has no scan_in bus or no scan_en input")
        width = ports["scan_in"][1]
        if len(chains) > width:
            raise Failure(f"{len(chains)} chains recorded for {width} scan ports")
        check_links(chains, ports, cells, aliases, models)

        # Stimulus, one row of all scan inputs a cycle
        cycles = max(len(record["members"]) for record in chains.values()) + arguments.margin
        index_bits = max(1, (width - 1).bit_length())
        patterns = [chain_pattern(chain, index_bits, cycles) if chain in chains else "0" * cycles
                    for chain in range(width)]
        stimulus = os.path.join(arguments.build, "stimulus.txt")
        capture = os.path.join(arguments.build, "capture.txt")
        with open(stimulus, "w") as handle:
            for cycle in range(cycles):
                handle.write("".join(patterns[chain][cycle] for chain in reversed(range(width))) + "\n")
        if os.path.exists(capture):
            os.remove(capture)

        # Shift
        elapsed = simulate(arguments, width, stimulus, capture, flavours, project, library)
        rows = [line.strip() for line in open(capture) if line.strip()]
        if len(rows) != cycles or any(len(row) != width for row in rows):
            raise Failure(f"{capture}: {len(rows)} rows for {cycles} cycles, or a row not {width} bits wide")
        captures = ["".join(row[width - 1 - chain] for row in rows) for chain in range(width)]
    except Failure as failure:
        print(f"scan_shift: {failure}")
        return 1

    # Report
    print(f"{'chain':>5}  {'clock':<9} {'length':>6} {'inversions':>10}  {'links':<6} {'seen':>6}  result")
    passed = failed = 0
    for chain in range(width):
        if chain not in chains:
            good = set(captures[chain]) == {"0"}
            print(f"{chain:>5}  {'-':<9} {'-':>6} {'-':>10}  {'-':<6} {'-':>6}  {'pass' if good else 'FAIL'}, no chain")
        else:
            record = chains[chain]
            length = len(record["members"])
            inverted = record["inversions"] % 2
            fits = fitting_lengths(patterns[chain], captures[chain], arguments.margin)
            good = (length, inverted) in fits and not record["problems"]
            seen = ",".join(str(fit[0]) for fit in fits) or "none"
            print(f"{chain:>5}  {record['clock']:<9} {length:>6} {record['inversions']:>10}  "
                  f"{'broken' if record['problems'] else 'ok':<6} {seen:>6}  {'pass' if good else 'FAIL'}")
            for problem in record["problems"]:
                print(f"       {problem}")
            if (length, 1 - inverted) in fits:
                print("       the output has the wrong polarity")
        passed += good
        failed += not good

    flops = sum(len(record["members"]) for record in chains.values())
    print(f"scan_shift: {len(chains)} chains, {flops} flops, {cycles} cycles, "
          f"simulation {elapsed:.0f} s, total {time.time() - start:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

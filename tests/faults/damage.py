#!/usr/bin/env python3
# ============================================================================
# damage.py : deliberate damage to built files for the fault runs
# ============================================================================

import argparse
import re
import sys


def fail(message):
    sys.exit(f"damage: {message}")


def read(path):
    with open(path) as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def die_of(text):
    found = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not found:
        fail("no DIEAREA")
    return [int(value) for value in found.groups()]


# ============================================================================
# Placed DEF
# ============================================================================
# The solution store is moved from the east edge into the northeast corner.
def macro_in_keepout(text):
    _, _, x2, y2 = die_of(text)
    macro = re.search(r"(- u_solution_out\.u_solution_store\.u_macro \S+ \+ FIXED \( )(\d+) (\d+)( \) \w+)", text)
    if not macro:
        fail("no solution store macro")
    spot = f"{x2 - 30000} {y2 - 30000}"
    return text[:macro.start(2)] + spot + text[macro.end(3):], f"solution store moved to ({spot})"


# A west input pin is moved to the south edge.
def pin_on_south(text):
    x1, y1, x2, y2 = die_of(text)
    pin = re.search(r"- gate_tdata\[0\] .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.S)
    if not pin:
        fail("no placed pin gate_tdata[0]")
    spot = f"{(x1 + x2) // 3} {y1}"
    return text[:pin.start(1)] + spot + text[pin.end(2):], f"gate_tdata[0] moved to ({spot})"


# The loads of the register with the second largest fanout move onto the
# net of the register with the largest, as if synthesis had merged the two
# registers without buffering their joint fanout.
def merged_registers(text):
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    flops = set(re.findall(r"^\s*- (\S+) (?:DFF|SDF|ASYNC_DFF)\S* ", components, re.M))
    start = text.index("\nNETS ")
    header = text.index("\n", start + 1) + 1
    end = text.index("\nEND NETS", start) + 1
    statements = re.findall(r"^\s*- .*?;\n", text[header:end], re.S | re.M)
    terminal = re.compile(r"\( (\S+) (\S+) \)")
    nets = []
    for index, statement in enumerate(statements):
        terminals = terminal.findall(statement.split("+")[0])
        drivers = [(name, pin) for name, pin in terminals if name in flops and pin in ("Q", "QN")]
        if len(drivers) == 1:
            loads = [entry for entry in terminals if entry != drivers[0] and entry[1] != "SI"]
            nets.append((len(loads), index, loads))
    nets.sort(reverse=True)
    if len(nets) < 2:
        fail("fewer than two register nets")
    (first_count, first, _), (second_count, second, moved) = nets[0], nets[1]

    def net_name(index):
        return statements[index].split()[1]

    head, rest = statements[first].split(" ( ", 1)
    statements[first] = head + "".join(f" ( {name} {pin} )" for name, pin in moved) + " ( " + rest
    for name, pin in moved:
        statements[second] = statements[second].replace(f" ( {name} {pin} )", "", 1)
    note = (f"net {net_name(second)} gave {second_count} loads to net {net_name(first)}, "
            f"which now has {first_count + second_count}")
    return text[:header] + "".join(statements) + text[end:], note


# ============================================================================
# Netlists and the chain record
# ============================================================================
# Every eighth standard cell of the synthesized netlist is repeated under a
# new name with its pins open, about 12% more cell area.
def grown_netlist(text):
    cell = re.compile(r"^  (\w+_ASAP7_75t_\w+) (\S+) +\((.*?)\n  \);\n", re.S | re.M)
    copies = []
    for index, match in enumerate(cell.finditer(text)):
        if index % 8 == 0:
            pins = re.sub(r"\.(\w+)\([^()]*\)", r".\1()", match.group(3))
            name = match.group(2).rstrip() + "_grown"
            copies.append(f"  {match.group(1)} {name} ({pins}\n  );\n")
    if not copies:
        fail("no standard cell in the netlist")
    at = text.rindex("endmodule")
    return text[:at] + "".join(copies) + text[at:], f"{len(copies)} cells repeated"


def chain_members(record):
    members = {}
    for line in read(record).splitlines()[1:]:
        chain, _, _, instance = line.split("\t")
        members.setdefault(int(chain), []).append(re.sub(r"\\(.)", r"\1", instance))
    if not members:
        fail(f"no chains in {record}")
    return members


def scan_statement(text, name):
    spelled = re.escape(name) + r"\s" if re.fullmatch(r"[A-Za-z_][\w$]*", name) else re.escape("\\" + name + " ")
    match = re.search(r"^\s*SDF\w+\s+" + spelled + r".*?;", text, re.S | re.M)
    if not match:
        fail(f"no scan flop {name}")
    return match


# The middle flop of the middle chain takes its scan input from the net
# that feeds the flop before it, so the chain skips one flop.
def cut_chain(text, record):
    members = chain_members(record)
    chain = len(members) // 2
    middle = len(members[chain]) // 2
    skipped, victim = members[chain][middle - 1], members[chain][middle]
    source = re.search(r"\.SI\(([^()]*)\)", scan_statement(text, skipped).group(0)).group(1)
    cell = scan_statement(text, victim)
    pin = re.search(r"\.SI\(([^()]*)\)", cell.group(0))
    begin, end = cell.start() + pin.start(1), cell.start() + pin.end(1)
    return text[:begin] + source + text[end:], f"chain {chain}: {victim} skips {skipped}"


# Two neighbouring flops of the last chain trade places in the record.
def reordered_record(text):
    lines = text.splitlines(keepends=True)
    last = lines[-1].split("\t")[0]
    rows = [index for index, line in enumerate(lines) if line.split("\t")[0] == last]
    first = rows[len(rows) // 2]
    head, tail = lines[first].rsplit("\t", 1), lines[first + 1].rsplit("\t", 1)
    lines[first], lines[first + 1] = f"{head[0]}\t{tail[1]}", f"{tail[0]}\t{head[1]}"
    positions = lines[first].split("\t")[2], lines[first + 1].split("\t")[2]
    return "".join(lines), f"chain {last}: positions {positions[0]} and {positions[1]} of the record swapped"


# ============================================================================
# Main
# ============================================================================
DAMAGES = {
    "macro-in-keepout": macro_in_keepout,
    "pin-on-south": pin_on_south,
    "merged-registers": merged_registers,
    "grown-netlist": grown_netlist,
    "reordered-record": reordered_record,
}


def main():
    parser = argparse.ArgumentParser(description="Writes a damaged copy of a built file.")
    parser.add_argument("damage", choices=sorted(DAMAGES) + ["cut-chain"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--chains", help="chain record, for cut-chain")
    arguments = parser.parse_args()

    text = read(arguments.source)
    if arguments.damage == "cut-chain":
        if not arguments.chains:
            fail("cut-chain needs --chains")
        damaged, note = cut_chain(text, arguments.chains)
    else:
        damaged, note = DAMAGES[arguments.damage](text)
    if damaged == text:
        fail(f"{arguments.damage} changed nothing")
    write(arguments.target, damaged)
    print(f"damage {arguments.damage}: {note}")


if __name__ == "__main__":
    main()

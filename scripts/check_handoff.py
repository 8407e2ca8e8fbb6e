#!/usr/bin/env python3
# ==== check_handoff.py: the hand-off timing views, slow against fast =========
#
# Reads the Liberty views of the block at the slow and the fast corner and
# holds them to the rules below. Each view must come from a timing session
# with its corner alone: with both corners loaded, the fast view takes the
# slow clock-to-output times, which hides hold misses at the top level.
#
#   1. Both views parse, hold one cell of the block's name, and give the
#      same pins, directions and timing arcs.
#   2. Every output has a clock-to-output arc, and every input other than a
#      clock has a setup and a hold arc or is listed as untimed.
#   3. Every clock-to-output and clock insertion time of the fast view is
#      below FAST_RATIO of the slow one. Setup and hold times are not
#      compared: they are differences of the data and the clock path, and
#      on a short input path the fast corner's setup can be the larger.
#
# Anything the parser does not understand, a missing view or a missing
# table fails the check. The exit status is 0 only when every rule holds.

import argparse
import re
import sys

FAST_RATIO = 0.95
CLOCKS = {"clk", "ring_clk"}

TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([A-Za-z0-9_.+\-\[\]!$]+)|(\\\n)|([(){}:;,]))', re.S)


class ParseError(Exception):
    pass


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                return
            line = text.count("\n", 0, position) + 1
            raise ParseError(f"line {line}: cannot read {text[position:position + 30]!r}")
        position = match.end()
        comment, string, word, continuation, mark = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield ("string", string[1:-1])
        elif word is not None:
            yield ("word", word)
        elif mark is not None:
            yield ("mark", mark)


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse(text):
    stream = list(tokens(text))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            raise ParseError("unexpected end of file")
        token = stream[index]
        if expected is not None and token != ("mark", expected):
            raise ParseError(f"expected {expected!r}, found {token[1]!r} at token {index}")
        index += 1
        return token

    def arguments():
        values = []
        take("(")
        while stream[index] != ("mark", ")"):
            token = take()
            if token == ("mark", ","):
                continue
            if token[0] == "mark":
                raise ParseError(f"unexpected {token[1]!r} in an argument list at token {index}")
            values.append(token[1])
        take(")")
        return values

    def body(group):
        take("{")
        while stream[index] != ("mark", "}"):
            kind, name = take()
            if kind != "word":
                raise ParseError(f"expected a name, found {name!r} at token {index}")
            if stream[index] == ("mark", ":"):
                take(":")
                value = []
                while stream[index] != ("mark", ";"):
                    value.append(take()[1])
                take(";")
                group.attributes[name] = " ".join(value)
            elif stream[index] == ("mark", "("):
                values = arguments()
                if stream[index] == ("mark", "{"):
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index] == ("mark", ";"):
                        take(";")
                    group.complex.setdefault(name, []).append(values)
            else:
                raise ParseError(f"unexpected {stream[index][1]!r} after {name!r}")
        take("}")

    kind, name = take()
    if name != "library":
        raise ParseError("the file does not start with a library group")
    library = Group("library", arguments())
    try:
        body(library)
    except IndexError:
        raise ParseError("unexpected end of file") from None
    if index != len(stream):
        raise ParseError("text after the library group")
    return library


def table_values(group):
    values = group.complex.get("values")
    if not values:
        raise ParseError(f"table {group.kind} without values")
    numbers = []
    for row in values[0]:
        for item in row.split(","):
            item = item.strip()
            if item:
                numbers.append(float(item))
    return numbers


# Arcs of one view: (pin, related pin, timing type, early) -> largest value
def arcs(library, cell_name):
    cells = [cell for cell in library.find("cell") if cell.args and cell.args[0] == cell_name]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {cell_name}")
    pins = {}
    result = {}

    def add_pin(pin):
        name = pin.args[0]
        direction = pin.attributes.get("direction")
        if direction is None:
            raise ParseError(f"pin {name} without a direction")
        pins[name] = direction
        for timing in pin.find("timing"):
            related = timing.attributes.get("related_pin", "").strip('"')
            kind = timing.attributes.get("timing_type", "combinational")
            early = "sdf_cond" in timing.attributes
            tables = [group for group in timing.groups
                      if group.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
            if not tables:
                raise ParseError(f"arc {related} to {name} ({kind}) without a table")
            value = max(max(table_values(table)) for table in tables)
            key = (name, related, kind, early)
            result[key] = max(value, result.get(key, value))

    for group in cells[0].groups:
        if group.kind == "pin":
            add_pin(group)
        elif group.kind == "bus":
            for pin in group.find("pin"):
                add_pin(pin)
    return pins, result


def expand(name):
    match = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if not match:
        return [name]
    base, high, low = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if high >= low else 1
    return [f"{base}[{bit}]" for bit in range(high, low + step, step)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slow", required=True)
    parser.add_argument("--fast", required=True)
    parser.add_argument("--cell", default="nsv")
    parser.add_argument("--untimed", nargs="*", default=[],
                        help="inputs that need no setup or hold arc, with the reason in the caller")
    arguments = parser.parse_args()

    failures = []
    views = {}
    for corner, path in (("slow", arguments.slow), ("fast", arguments.fast)):
        try:
            with open(path) as handle:
                library = parse(handle.read())
            views[corner] = arcs(library, arguments.cell)
        except (OSError, ParseError, ValueError) as error:
            print(f"FAIL {corner} view {path}: {error}")
            return 1
        pins, timing = views[corner]
        print(f"{corner}: {path}: {len(pins)} pins, {len(timing)} arcs")

    slow_pins, slow_arcs = views["slow"]
    fast_pins, fast_arcs = views["fast"]
    if slow_pins != fast_pins:
        failures.append("the views give different pins or directions")
    if set(slow_arcs) != set(fast_arcs):
        only = sorted(set(slow_arcs) ^ set(fast_arcs))[:5]
        failures.append(f"the views give different arcs, for example {only}")

    untimed = {bit for name in arguments.untimed for bit in expand(name)}
    for pin, direction in sorted(slow_pins.items()):
        kinds = {kind for (name, _, kind, _) in slow_arcs if name == pin}
        if direction == "output":
            if "rising_edge" not in kinds:
                failures.append(f"output {pin} has no clock-to-output arc")
        elif direction == "input" and pin not in CLOCKS and pin not in untimed:
            if not {"setup_rising", "hold_rising"} <= kinds:
                failures.append(f"input {pin} lacks a setup or hold arc")

    worst = 0.0
    checked = 0
    for key, slow_value in sorted(slow_arcs.items()):
        if key not in fast_arcs:
            continue
        fast_value = fast_arcs[key]
        _, _, kind, early = key
        if kind in ("rising_edge", "max_clock_tree_path", "min_clock_tree_path") and not early:
            checked += 1
            ratio = fast_value / slow_value if slow_value > 0 else float("inf")
            worst = max(worst, ratio)
            if ratio >= FAST_RATIO:
                failures.append(f"{key[1]} to {key[0]} ({kind}): fast {fast_value:.1f} against slow "
                                f"{slow_value:.1f} ps")
    if checked == 0:
        failures.append("no clock-to-output or insertion arc to compare")
    print(f"compared {checked} clock-to-output and insertion arcs, worst fast/slow ratio {worst:.2f} "
          f"(limit {FAST_RATIO})")

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL ... and {len(failures) - 20} more")
    print("HANDOFF VIEWS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

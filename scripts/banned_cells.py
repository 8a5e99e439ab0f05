#!/usr/bin/env python3
# ============================================================================
# banned_cells.py : banned cells at every level around the ECO
# ============================================================================
import argparse
import collections
import os
import re
import sys

PARTITION = "erb_bank"

# The derived list may hold more cells, never fewer than the release bans.
RELEASE_BANS = ("sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1",
                "sg13g2_inv_1", "sg13g2_buf_1")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<name>\\\S+|[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},;.:=])
  | (?P<other>.)
""", re.X | re.S)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
KEYWORDS = DECLARATIONS | {"module", "reg", "always", "initial", "parameter", "localparam",
                           "defparam", "generate", "specify", "function", "task"}
CELL_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


class Arguments(argparse.ArgumentParser):
    def error(self, message):
        fail(message)


# ----------------------------------------------------------------------------
# Banned list
# ----------------------------------------------------------------------------
def read_banned(path):
    if not os.path.isfile(path):
        fail(f"banned list {path} is missing")
    banned = []
    for number, line in enumerate(open(path), 1):
        name = line.strip()
        if not name:
            continue
        if not CELL_NAME.match(name):
            fail(f"{path}:{number}: not a cell name: {line.rstrip()}")
        if name not in banned:
            banned.append(name)
    if not banned:
        fail(f"banned list {path} is empty")
    for name in RELEASE_BANS:
        if name not in banned:
            fail(f"banned list {path} lacks {name}")
    return banned


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def read_netlist(path):
    """Instance count of every cell, by module."""
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    text = open(path).read()

    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            fail(f"{path}:{text.count(chr(10), 0, match.start()) + 1}: unparsed {match.group()!r}")
        tokens.append((kind, match.group(), match.start()))

    def where(index):
        position = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        return f"{path}:{text.count(chr(10), 0, position) + 1}"

    def expect(index, value):
        if index >= len(tokens) or tokens[index][1] != value:
            fail(f"{where(index)}: expected {value!r}")
        return index + 1

    def past_parenthesis(index):
        depth = 0
        while index < len(tokens):
            value = tokens[index][1]
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return index + 1
            index += 1
        fail(f"{where(index)}: no closing ')'")

    def statement_end(index):
        while index < len(tokens) and tokens[index][1] != ";":
            index += 1
        return expect(index, ";")

    modules = {}
    cells = None
    index = 0
    while index < len(tokens):
        kind, value, _ = tokens[index]

        # Module header and end
        if cells is None:
            if value != "module" or index + 1 >= len(tokens) or tokens[index + 1][0] != "name":
                fail(f"{where(index)}: expected a module")
            name = tokens[index + 1][1].lstrip("\\")
            if name in modules:
                fail(f"{where(index)}: module {name} defined twice")
            cells = modules[name] = collections.Counter()
            index = statement_end(index + 2)
        elif value == "endmodule":
            cells = None
            index += 1

        # Ports, nets and assignments
        elif value in DECLARATIONS:
            index = statement_end(index + 1)

        # Instances, one or more to a statement
        elif kind == "name" and value not in KEYWORDS:
            index += 1
            while True:
                if index >= len(tokens) or tokens[index][0] != "name":
                    fail(f"{where(index)}: expected an instance name after {value}")
                index += 1
                if index < len(tokens) and tokens[index][1] == "[":
                    fail(f"{where(index)}: instance array of {value}")
                expect(index, "(")
                index = past_parenthesis(index)
                cells[value.lstrip("\\")] += 1
                if index < len(tokens) and tokens[index][1] == ",":
                    index += 1
                    continue
                index = expect(index, ";")
                break
        else:
            fail(f"{where(index)}: unparsed {value!r}")

    if cells is not None:
        fail(f"{path}: no endmodule")
    if not modules:
        fail(f"{path}: no module")
    return modules


def leaf_cells(name, modules, seen=()):
    """Leaf cells under a module, the partition taken as a leaf."""
    leaves = collections.Counter()
    for cell, number in modules[name].items():
        if cell in seen or cell == name:
            fail(f"module {cell} instantiates itself")
        if cell in modules and cell != PARTITION:
            inner = leaf_cells(cell, modules, seen + (name,))
        else:
            inner = {cell: 1}
        for leaf, count in inner.items():
            leaves[leaf] += number * count
    return leaves


# ----------------------------------------------------------------------------
# Counts by side and level
# ----------------------------------------------------------------------------
def parse_levels(pairs, side):
    levels = {}
    for pair in pairs:
        level, equals, path = pair.partition("=")
        if not equals or not CELL_NAME.match(level) or not path:
            fail(f"--{side} {pair}: expected LEVEL=NETLIST")
        if level in levels:
            fail(f"--{side} names {level} twice")
        levels[level] = path
    return levels


def count_side(levels, banned, side):
    counts = {}
    copies = {}

    # Partition first, since every other level holds its copies
    order = sorted(levels, key=lambda level: level != PARTITION)
    for level in order:
        path = levels[level]
        modules = read_netlist(path)
        if level not in modules:
            fail(f"{path} has no module {level}")
        leaves = leaf_cells(level, modules)
        if not leaves:
            fail(f"{path}: module {level} has no instance")

        own = {cell: leaves[cell] for cell in banned}
        if level == PARTITION:
            counts[level] = own
            continue
        copies[level] = leaves[PARTITION]
        if copies[level] == 0:
            fail(f"{path}: {level} holds no {PARTITION} instance")
        if PARTITION not in counts:
            fail(f"--{side} gives {level} without {PARTITION}")
        counts[level] = {cell: own[cell] + copies[level] * counts[PARTITION][cell] for cell in banned}
    return counts, copies


def main():
    parser = Arguments(description="Count banned cells in the netlists of every level.")
    parser.add_argument("--banned", required=True, help="banned cell list, one name a line")
    parser.add_argument("--before", action="append", default=[], metavar="LEVEL=NETLIST")
    parser.add_argument("--after", action="append", default=[], metavar="LEVEL=NETLIST")
    arguments = parser.parse_args()

    banned = read_banned(arguments.banned)
    before_levels = parse_levels(arguments.before, "before")
    after_levels = parse_levels(arguments.after, "after")
    if not after_levels:
        fail("no --after netlist")
    for level in before_levels:
        if level not in after_levels:
            fail(f"{level} has a before netlist and no after netlist")

    before, before_copies = count_side(before_levels, banned, "before")
    after, after_copies = count_side(after_levels, banned, "after")

    # Table
    for level, number in after_copies.items():
        earlier = before_copies.get(level, "-")
        print(f"{level} holds {earlier} copies of {PARTITION} before the ECO and {number} after")
    if after_copies:
        print()
    levels = sorted(after_levels, key=lambda level: level != PARTITION)
    width = max(len(cell) for cell in banned + ["total"])
    print(f"{'Level':<10} {'Cell':<{width}} {'Before':>8} {'After':>8}")
    failures = []
    for level in levels:
        rows = [(cell, before.get(level, {}).get(cell, "-"), after[level][cell]) for cell in banned]
        before_total = sum(row[1] for row in rows) if level in before else "-"
        rows.append(("total", before_total, sum(row[2] for row in rows)))
        for cell, earlier, later in rows:
            print(f"{level:<10} {cell:<{width}} {earlier:>8} {later:>8}")
            if cell != "total" and later:
                failures.append(f"{level} holds {later} {cell} after the ECO")
    print()

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(1)
    print("PASS no banned cell at any level after the ECO")


if __name__ == "__main__":
    main()

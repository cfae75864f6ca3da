"""Standard cells, area and registers of each unit of a flat netlist.

Synthesis keeps hierarchical names on registers and instantiated cells only,
so every other cell is shared evenly among the units whose registers, macros
or pads it feeds. A unit is an instance below u_core, and the pads are one.
"""
import argparse
import collections
import re
import sys

GROUP = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*"?([^;"{}\n]*?)"?\s*;')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(")
CONSTANT = re.compile(r"^\d*'[bdh][0-9a-fxz_]+$|^\d+$", re.I)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
        stack = []
        for match in GROUP.finditer(text):
            if match.group(1):
                stack.append((match.group(1), match.group(2).strip().strip('"')))
                kind, name = stack[-1]
                if kind == "cell":
                    cells[name] = {"area": 0.0, "sequential": False, "outputs": set()}
                elif kind in ("ff", "ff_bank") and len(stack) > 1 and stack[-2][0] == "cell":
                    cells[stack[-2][1]]["sequential"] = True
            elif match.group(0) == "}":
                if not stack:
                    sys.exit(f"{path}: unbalanced braces")
                stack.pop()
            elif len(stack) >= 1 and stack[0][0] == "library":
                key, value = match.group(3), match.group(4).strip()
                cell = next((name for kind, name in stack if kind == "cell"), None)
                if cell is None:
                    continue
                if key == "area" and stack[-1][0] == "cell":
                    cells[cell]["area"] = float(value)
                elif key == "direction" and value in ("output", "inout") and stack[-1][0] in ("pin", "bus") \
                        and stack[-2][0] == "cell":
                    cells[cell]["outputs"].add(stack[-1][1])
        if stack:
            sys.exit(f"{path}: unbalanced braces")
    if not cells:
        sys.exit(f"no cells in {' '.join(paths)}")
    return cells


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            sys.exit(f"bad concatenation {expression[:60]}")
        parts = expression[1:-1].split(",")
    else:
        parts = [expression]
    nets = []
    for part in parts:
        part = part.strip()
        if not part or CONSTANT.match(part):
            continue
        nets.append(part[1:].strip() if part.startswith("\\") else part)
    return nets


def read_netlist(path, cells):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", handle.read(), flags=re.S)
    modules = re.findall(r"\bmodule\b", text)
    if len(modules) != 1:
        sys.exit(f"{path}: {len(modules)} modules, a flat netlist has one")
    body = text.split(";", 1)[1]
    instances = {}
    for statement in body.split(";"):
        match = INSTANCE.match(statement)
        if match is None or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name, connections = match.group(1), match.group(2).lstrip("\\").strip(), match.group(3)
        if master not in cells:
            sys.exit(f"{path}: {name} is a {master}, which no Liberty file holds")
        pins = {}
        starts = [(pin.group(1), pin.end()) for pin in PIN.finditer(connections)]
        for index, (pin, start) in enumerate(starts):
            end = starts[index + 1][1] if index + 1 < len(starts) else len(connections) + 1
            chunk = connections[start:end]
            chunk = chunk[:chunk.rfind(")")]
            pins[pin] = split_nets(chunk)
        instances[name] = (master, pins)
    if not instances:
        sys.exit(f"{path}: no instances")
    return instances


def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "pads" if name.startswith("u_pad") else None
    if parts[0] == "u_core":
        return parts[1] if len(parts) > 2 else "u_core"
    return parts[0]


def attribute(instances, cells):
    sinks = collections.defaultdict(list)
    drivers = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        outputs = cells[master]["outputs"]
        for pin, nets in pins.items():
            for net in nets:
                (drivers if pin in outputs else sinks)[net].append(name)

    fixed = {}
    for name, (master, _) in instances.items():
        unit = unit_of(name)
        if unit is not None:
            fixed[name] = unit

    reached = {}
    for start in instances:
        if start in fixed or start in reached:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if name in reached:
                continue
            master, pins = instances[name]
            loads = [load for pin, nets in pins.items() if pin in cells[master]["outputs"]
                     for net in nets for load in sinks[net]]
            if not expanded:
                stack.append((name, True))
                stack.extend((load, False) for load in loads if load not in fixed and load not in reached)
                continue
            units = set()
            for load in loads:
                if load in fixed:
                    units.add(fixed[load])
                else:
                    units |= reached.get(load, set())
            reached[name] = units
    return fixed, reached


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--band", action="append", default=[], help="NAME=UNIT,UNIT")
    args = parser.parse_args()

    cells = read_liberty(args.lib)
    instances = read_netlist(args.netlist, cells)
    fixed, reached = attribute(instances, cells)

    figures = collections.defaultdict(lambda: {"registers": 0, "cells": 0.0, "area": 0.0})
    standard_cells = 0
    standard_area = 0.0
    for name, (master, _) in instances.items():
        if master.startswith(("RM_", "sg13g2_IOPad")):
            continue
        area = cells[master]["area"]
        standard_cells += 1
        standard_area += area
        if name in fixed:
            units = [fixed[name]]
        else:
            units = sorted(reached[name]) or ["(no load)"]
        for unit in units:
            figures[unit]["cells"] += 1.0 / len(units)
            figures[unit]["area"] += area / len(units)
        if cells[master]["sequential"]:
            figures[units[0]]["registers"] += 1

    registers = sum(entry["registers"] for entry in figures.values())
    if registers == 0:
        sys.exit(f"{args.netlist}: no registers")
    print(f"{'unit':<28} {'registers':>9} {'cells':>9} {'area um2':>11}")
    for unit, entry in sorted(figures.items(), key=lambda item: -item[1]["area"]):
        print(f"{unit:<28} {entry['registers']:>9} {entry['cells']:>9.0f} {entry['area']:>11.0f}")
    print(f"{'standard cells':<28} {registers:>9} {standard_cells:>9} {standard_area:>11.0f}")

    for band in args.band:
        label, _, names = band.partition("=")
        units = [name for name in names.split(",") if name]
        if not label or not units:
            sys.exit(f"bad band {band!r}, give NAME=UNIT,UNIT")
        missing = [unit for unit in units if unit not in figures]
        if missing:
            sys.exit(f"band {label}: no unit {', '.join(missing)} in {args.netlist}")
        print(f"band {label:<23} {sum(figures[u]['registers'] for u in units):>9} "
              f"{sum(figures[u]['cells'] for u in units):>9.0f} {sum(figures[u]['area'] for u in units):>11.0f}")


if __name__ == "__main__":
    main()

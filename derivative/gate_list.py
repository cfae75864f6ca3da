"""Gate list of the clock-gated part, a hand-off view.

One row for each clock gate of a flat netlist: the gate, its bank (the
instance that holds the gate, in the RTL's terms), its enable as the RTL
writes it, the flip-flops behind it (through the clock tree's buffers) and
the share of clock edges that it passed on a simulated workload (the per-pin
SAIF of that workload: GCLK's toggles over CLK's). Every gate of the netlist
must find its enable in the RTL and its toggles in the SAIF, or the script
fails.
"""
import argparse
import collections
import csv
import glob
import os
import re
import sys

GATE_CELL = "sg13g2_slgcp_1"
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
SAIF_INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)")
TOGGLES = re.compile(r"\((\w+)\s+\(T0 \d+\)\s+\(T1 \d+\)\s+\(TX \d+\)\s+\(TC (\d+)\)")


def unescape(name):
    return name.lstrip("\\").strip()


def read_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2 :]
    instances = {}
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
            continue
        instances[unescape(name)] = (cell, {pin: unescape(net) for pin, net in PIN.findall(pins)})
    return instances


def rtl_enables(rtl_dir):
    """Gate instance name -> (module, enable signal, enable expression)."""
    enables = {}
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        text = open(path).read()
        module = os.path.basename(path)[: -len(".sv")]
        assigns = {}
        for signal, expression in re.findall(r"assign\s+(\w+)(?:\[\w+\])?\s*=\s*(.*?);", text, re.S):
            assigns.setdefault(signal, " ".join(expression.split()))
        for gate, ports in re.findall(r"clock_gate\s+(\w+)\s*\((.*?)\);", text, re.S):
            match = re.search(r"\.en\s*\(\s*([^()]*?)\s*\)", ports)
            if not match:
                sys.exit(f"{path}: {gate} has no enable")
            signal = re.sub(r"\[\w+\]$", "", match.group(1).strip())
            if signal not in assigns:
                sys.exit(f"{path}: no assign for {gate}'s enable {signal}")
            if gate in enables and enables[gate][0] != module:
                sys.exit(f"gate name {gate} stands in {enables[gate][0]} and {module}")
            enables[gate] = (module, match.group(1).strip(), assigns[signal])
    return enables


def read_activity(path):
    """Gate cell instance -> GCLK toggles over CLK toggles."""
    activity = {}
    name = None
    with open(path) as handle:
        for line in handle:
            match = SAIF_INSTANCE.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1)).replace("\\", "")
                continue
            if name is None or "GCLK" not in line:
                continue
            toggles = dict((pin, int(count)) for pin, count in TOGGLES.findall(line))
            if "CLK" in toggles and "GCLK" in toggles and toggles["CLK"] > 0:
                activity[name] = toggles["GCLK"] / toggles["CLK"]
                name = None
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True, help="folder of the gated copy's RTL")
    parser.add_argument("--saif", required=True, help="per-pin SAIF of the workload")
    parser.add_argument("--output", required=True)
    parser.add_argument("--expect", type=int, required=True, help="number of gates the netlist must hold")
    args = parser.parse_args()

    instances = read_netlist(args.netlist)
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, cell, pin))
    enables = rtl_enables(args.rtl)
    activity = read_activity(args.saif)

    rows = []
    failures = []
    for name, (cell, pins) in sorted(instances.items()):
        if cell != GATE_CELL:
            continue
        # Flip-flops behind the gate, through buffers and inverters.
        flops = 0
        nets = [pins["GCLK"]]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, load_cell, pin in loads[net]:
                if load == name:
                    continue
                if re.match(r"sg13g2_(buf|inv)_", load_cell) and pin == "A":
                    nets.append(instances[load][1]["X" if "buf" in load_cell else "Y"])
                elif pin == "CLK" and load_cell != GATE_CELL:
                    flops += 1
        bank = name[: -len("/u_cell")] if name.endswith("/u_cell") else name
        gate_name = re.sub(r"\[\d+\]", "", bank.split("/")[-1].split(".")[-1])
        if gate_name not in enables:
            failures.append(f"{name}: no clock_gate {gate_name} in the RTL")
            continue
        module, signal, expression = enables[gate_name]
        if name not in activity:
            failures.append(f"{name}: no GCLK and CLK toggles in the SAIF")
            continue
        if flops == 0:
            failures.append(f"{name}: no flip-flop behind the gate")
        rows.append([name, bank, module, signal, expression, flops, f"{100.0 * activity[name]:.3f}"])

    if len(rows) + len(failures) != args.expect:
        failures.append(f"{len(rows) + len(failures)} gates in the netlist, {args.expect} expected")
    if failures:
        print("\n".join(failures))
        sys.exit(f"gate list: {len(failures)} faults")
    with open(args.output, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "bank", "module", "enable", "enable_expression", "flip_flops", "edges_passed_pct"])
        writer.writerows(rows)
    total = sum(row[5] for row in rows)
    print(f"gate list: {len(rows)} gates over {total} flip-flops, written to {args.output}")


if __name__ == "__main__":
    main()

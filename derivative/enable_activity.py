"""Share of clock edges that each bank's gates pass on a simulated workload.

Reads the per-pin SAIF of the placed power run. A gate passes an edge of
its clock for every rising edge of its output, so its share is the toggle
count of GCLK over that of CLK. Gates are grouped into banks by their name
with the indexes left out.
"""
import argparse
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*\(INSTANCE\s+(\S+)")
TOGGLES = re.compile(r"\((\w+)\s+\(T0 \d+\)\s+\(T1 \d+\)\s+\(TX \d+\)\s+\(TC (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--saif", required=True)
    parser.add_argument("--cell", default="u_cell", help="name of the gate cell inside its wrapper")
    parser.add_argument("--expect", type=int, required=True, help="number of gates the netlist holds")
    args = parser.parse_args()

    banks = collections.defaultdict(list)
    name = None
    with open(args.saif) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match:
                name = re.sub(r"\\(.)", r"\1", match.group(1)).replace("\\", "")
                continue
            if name is None or not name.endswith("/" + args.cell) or "GCLK" not in line:
                continue
            toggles = dict((pin, int(count)) for pin, count in TOGGLES.findall(line))
            if "CLK" not in toggles or "GCLK" not in toggles or toggles["CLK"] == 0:
                sys.exit(f"{name}: no clock toggles in {args.saif}")
            bank = re.sub(r"\[\d+\]", "[*]", name[: -len(args.cell) - 1])
            banks[bank].append(toggles["GCLK"] / toggles["CLK"])
            name = None

    gates = sum(len(shares) for shares in banks.values())
    if gates != args.expect:
        sys.exit(f"{gates} gates in {args.saif}, {args.expect} expected")
    print(f"{'bank':<64} {'gates':>5} {'mean %':>7} {'max %':>7}")
    for bank, shares in sorted(banks.items(), key=lambda item: -max(item[1])):
        print(f"{bank:<64} {len(shares):>5} {100 * sum(shares) / len(shares):>7.2f} {100 * max(shares):>7.2f}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path


def read_chains(path):
    chains = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain":
            header = re.fullmatch(r"chain (\d+) in (\S+) out (\S+) length (\d+)", " ".join(fields))
            if not header or int(header.group(1)) != len(chains):
                sys.exit(f"{path}:{number}: bad chain header")
            chains.append({"in": header.group(2), "out": header.group(3),
                           "length": int(header.group(4)), "flops": []})
            continue
        chain, position, name = int(fields[0]), int(fields[1]), fields[2]
        roles = fields[6].split(",") if len(fields) > 6 else []
        if chain != len(chains) - 1 or position != len(chains[-1]["flops"]):
            sys.exit(f"{path}:{number}: flop out of order")
        chains[-1]["flops"].append({"name": name, "reset_source": "reset_source" in roles})
    if not chains:
        sys.exit(f"{path}: no chains")
    for index, chain in enumerate(chains):
        if len(chain["flops"]) != chain["length"]:
            sys.exit(f"{path}: chain {index} lists {len(chain['flops'])} flops, header says {chain['length']}")
    return chains


def make_patterns(chains, seed):
    generator = random.Random(seed)
    patterns = [
        ("zeros", lambda flop, i: 0),
        ("ones", lambda flop, i: 1),
        ("alternate", lambda flop, i: i % 2),
        ("pairs", lambda flop, i: (i // 2) % 2),
        ("random_1", lambda flop, i: generator.getrandbits(1)),
        ("random_2", lambda flop, i: generator.getrandbits(1)),
        # Every other flop holds 1, so a reset that fires clears it visibly.
        ("reset_sources_low", lambda flop, i: 0 if flop["reset_source"] else 1),
        ("reset_sources_high", lambda flop, i: 1),
    ]
    result = []
    for name, value in patterns:
        result.append((name, [[value(flop, i) for i, flop in enumerate(chain["flops"])] for chain in chains]))
    return result


def escaped(name):
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    chains = read_chains(arguments.chains)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    longest = max(chain["length"] for chain in chains)
    patterns = make_patterns(chains, arguments.seed)

    ports = {"in": [], "out": []}
    for chain in chains:
        for side in ("in", "out"):
            port = re.fullmatch(r"(\w+)\[(\d+)\]", chain[side])
            if not port:
                sys.exit(f"scan port {chain[side]} is not a bus bit")
            ports[side].append(port.groups())

    params = [
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int LENGTH_MAX = {longest};",
        f"localparam int PATTERNS = {len(patterns)};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(c["length"]) for c in chains) + "};",
        "localparam string PATTERN_NAMES [PATTERNS] = '{" + ", ".join(f'"{n}"' for n, _ in patterns) + "};",
        f"localparam int PATTERN_ONES = {sum(sum(vector) for _, vectors in patterns for vector in vectors)};",
    ]
    (out / "scan_params.svh").write_text("\n".join(params) + "\n")

    lines = ["task automatic drive_heads(input logic [CHAINS-1:0] bits);"]
    for index, (bus, bit) in enumerate(ports["in"]):
        lines.append(f"  {bus}[{bit}] = bits[{index}];")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic logic [CHAINS-1:0] tails();")
    lines.append("  logic [CHAINS-1:0] bits;")
    for index, (bus, bit) in enumerate(ports["out"]):
        lines.append(f"  bits[{index}] = {bus}[{bit}];")
    lines.append("  return bits;")
    lines.append("endfunction")
    lines.append("")
    lines.append("task automatic sample_state();")
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"  state[{index}][{position}] = dut.{escaped(flop['name'])}.Q;")
    lines.append("endtask")
    lines.append("")
    lines.append("function automatic string flop_name(int chain, int position);")
    lines.append("  case ({chain[7:0], position[23:0]})")
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain["flops"]):
            lines.append(f"    {{8'd{index}, 24'd{position}}}: return \"{flop['name']}\";")
    lines.append("    default: return \"?\";")
    lines.append("  endcase")
    lines.append("endfunction")
    (out / "scan_access.svh").write_text("\n".join(lines) + "\n")

    with open(out / "patterns.mem", "w") as memory:
        for name, vectors in patterns:
            for vector in vectors:
                bits = vector + [0] * (longest - len(vector))
                memory.write("".join(str(b) for b in reversed(bits)) + "\n")

    sources = sum(flop["reset_source"] for chain in chains for flop in chain["flops"])
    print(f"scan patterns: {len(chains)} chains of {[c['length'] for c in chains]} flops, "
          f"{len(patterns)} patterns, {sources} reset sources")


if __name__ == "__main__":
    main()

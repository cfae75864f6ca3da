"""Scales the resistance, coupling and ground capacitance of a SPEF file.

Usage: spef_scale.py INPUT OUTPUT RES_FACTOR COUPLING_FACTOR GROUND_FACTOR

Each net's total capacitance is summed again from its scaled entries. A net
section that cannot be read stops the script.
"""
import sys


def scale(source, target, res_factor, coupling_factor, ground_factor):
    section = None
    net_lines = []
    nets = 0

    def flush():
        if not net_lines:
            return
        header = net_lines[0].split()
        total = 0.0
        body = []
        part = None
        for line in net_lines[1:]:
            fields = line.split()
            if fields and fields[0].startswith("*"):
                part = fields[0]
                body.append(line)
                continue
            if part == "*CAP" and len(fields) == 3:
                value = float(fields[2]) * ground_factor
                total += value
                body.append(f"{fields[0]} {fields[1]} {value:.6g}\n")
            elif part == "*CAP" and len(fields) == 4:
                value = float(fields[3]) * coupling_factor
                total += value
                body.append(f"{fields[0]} {fields[1]} {fields[2]} {value:.6g}\n")
            elif part == "*RES" and len(fields) == 4:
                value = float(fields[3]) * res_factor
                body.append(f"{fields[0]} {fields[1]} {fields[2]} {value:.6g}\n")
            elif part in ("*CONN", None) or not fields:
                body.append(line)
            else:
                sys.exit(f"unread line in net {header[1]}: {line.rstrip()}")
        target.write(f"*D_NET {header[1]} {total:.6g}\n")
        target.writelines(body)
        net_lines.clear()

    for line in source:
        if line.startswith("*D_NET"):
            section = "net"
            nets += 1
            net_lines.append(line)
        elif section == "net":
            net_lines.append(line)
            if line.startswith("*END"):
                flush()
                section = None
        else:
            target.write(line)
    if net_lines:
        sys.exit("the last net has no *END")
    return nets


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    factors = [float(value) for value in sys.argv[3:6]]
    with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
        nets = scale(source, target, *factors)
    if nets == 0:
        sys.exit(f"{sys.argv[1]}: no nets")
    print(f"scaled {nets} nets by resistance {factors[0]}, coupling {factors[1]}, ground {factors[2]}")


if __name__ == "__main__":
    main()

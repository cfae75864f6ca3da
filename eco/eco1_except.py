"""Writes the [frozen] exceptions of ECO 1 into its sign-off configuration.

Usage: eco1_except.py REMOVED CONES CONFIG

REMOVED lists the cells that the ECO stage swept (one name a line), CONES is
the report of eco/eco1_cones.py, whose 'register' lines name the new
registers, and CONFIG the sign-off configuration, whose lines between the two marker
lines are replaced. New registers join the clock tree; swept cells leave the
placement. Names are written as the frozen check prints them.
"""
import sys

BEGIN = "# BEGIN exceptions written by eco/eco1_except.py"
END = "# END exceptions"


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    removed_path, cones_path, config_path = sys.argv[1:]
    removed = sorted({line.strip().replace("\\", "") for line in open(removed_path) if line.strip()})
    new_registers = [line.split()[1] for line in open(cones_path) if line.startswith("register ")]
    with open(config_path) as handle:
        text = handle.read()
    if BEGIN not in text or END not in text:
        sys.exit(f"{config_path}: the marker lines are missing")
    lines = [BEGIN, "except = ["]
    lines.append("  # the new registers, added to a clock leaf")
    for name in new_registers:
        lines.append(f'  "{name.replace("/", ".")}",')
    lines.append(f"  # {len(removed)} gates, buffers and antenna diodes of the old cones, swept")
    for name in removed:
        lines.append(f'  "{name}",')
    lines.append("]")
    lines.append(END)
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    with open(config_path, "w") as handle:
        handle.write(head + "\n".join(lines) + tail)
    print(f"{config_path}: {len(new_registers)} registers and {len(removed)} swept cells excepted")


if __name__ == "__main__":
    main()

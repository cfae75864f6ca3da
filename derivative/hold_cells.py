"""Hold repair by unit in a final DEF.

A hold cell is an instance that hold repair inserted (named hold*, or a
delay cell sg13g2_dlygate*). Each is counted against the unit of the first
cell that its output reaches through other buffers and delay cells, and the
frame word flip-flops of link_rx are listed apart: how many of the 544 have
a hold cell in front of D, and how many hold cells those paths hold. The DEF
must hold frame word flip-flops and hold cells, or the script fails.
"""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)", re.M)
NET = re.compile(r"^\s*-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))+)", re.M)
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
OUTPUTS = {"X", "Y", "Q", "GCLK"}


def unescape(name):
    return name.replace("\\", "")


def unit(name):
    match = re.match(r"u_core/([^/]+)/", name)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    masters = {unescape(name): master for name, master in COMPONENT.findall(components)}
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    drives = collections.defaultdict(list)
    for _, pins in NET.findall(nets):
        pins = [(unescape(inst), pin) for inst, pin in PIN.findall(pins) if inst != "PIN"]
        drivers = [inst for inst, pin in pins if pin in OUTPUTS]
        for driver in drivers:
            drives[driver].extend((inst, pin) for inst, pin in pins if inst != driver and pin not in OUTPUTS)

    def is_hold(inst):
        return inst.startswith("hold") or masters.get(inst, "").startswith("sg13g2_dlygate")

    holds = [inst for inst in masters if is_hold(inst)]
    if not holds:
        sys.exit(f"no hold cell in {args.def_file}")
    by_unit = collections.Counter()
    frame_paths = collections.Counter()
    for hold in holds:
        seen = set()
        frontier = [hold]
        ends = set()
        while frontier:
            inst = frontier.pop()
            if inst in seen:
                continue
            seen.add(inst)
            for load, pin in drives.get(inst, []):
                if BUFFER.match(masters.get(load, "")) or is_hold(load):
                    frontier.append(load)
                else:
                    ends.add((load, pin))
        units = {unit(load) for load, _ in ends} or {"none"}
        for name in units:
            by_unit[name] += 1.0 / len(units)
        for load, pin in ends:
            if re.match(r"u_core/u_link_rx/frame_word\[\d+\]", load) and pin == "D":
                frame_paths[load] += 1

    frames = [inst for inst in masters if re.match(r"u_core/u_link_rx/frame_word\[\d+\]", inst)]
    if not frames:
        sys.exit(f"no frame word flip-flop in {args.def_file}")
    print(f"hold cells: {len(holds)}")
    for name, count in sorted(by_unit.items(), key=lambda item: -item[1]):
        print(f"  {name:28s} {count:8.1f}")
    print(f"frame words: {len(frame_paths)} of {len(frames)} flip-flops have hold cells in front of D, "
          f"{sum(frame_paths.values())} hold cells on their paths")


if __name__ == "__main__":
    main()

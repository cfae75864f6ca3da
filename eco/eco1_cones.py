"""Finds the logic that a functional ECO must add to a routed database.

Usage: eco1_cones.py --old OLD.v --new NEW.v --lib LIB [--lib LIB ...]
                     --registers LIST --tcl PATCH.tcl --report REPORT.txt

OLD is the netlist written from the routed database itself and NEW the
synthesized netlist of the patched RTL. Registers, macros, pads and clock
gates carry the same names in both. Layout repair buffers nets and strings
inverters through them, and may leave a net's name on the other polarity,
so only what the database computes is compared, never the name of a gate
or net of synthesis.
Those cells bound the logic. LIST names the registers whose next state the
patch changes, new ones included; their data pins, and every input of a new
register, are the endpoints to build. Synthesis builds the whole netlist
afresh, so the list comes from the patch, not from a comparison of the two
netlists, and the equivalence check of the finished layout against NEW
proves it. Every register that only NEW has must be listed.

Every net has a signature built from the cells that drive it back to a
bounding cell, a port or a constant, without instance names, drive strengths,
buffers, delay cells or inverter pairs.

For each changed endpoint the NEW cone is walked back. A net whose
signature OLD also has already exists in the database and is taken from
there by its name; only the rest is added. Clock and
reset pins of new registers name the OLD sinks of their net instead, so
that the layout can tap the nearest branch of the built tree.

PATCH.tcl sets eco_cells, eco_registers and eco_pins for the ECO stage.
The script fails on anything it cannot place in these terms.
"""
import argparse
import hashlib
import re
import sys

BOUND_PREFIXES = ("sg13g2_IOPad", "RM_IHPSG13_")
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
SINK_PINS = {"CLK", "RESET_B"}
BUFFERS = {"sg13g2_buf", "sg13g2_dlygate4sd1", "sg13g2_dlygate4sd2", "sg13g2_dlygate4sd3"}
INVERTERS = {"sg13g2_inv"}


def family(cell):
    """The cell's function without its drive strength."""
    return re.sub(r"_\d+$", "", cell)


def plain_register(cell):
    """A register kind without its drive strength and scan input."""
    return family(cell).replace("sg13g2_sdf", "sg13g2_df")


def read_liberty(paths):
    """Pin directions of each cell, and whether it stores state."""
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    cells[cell] = {"pins": {}, "state": False}
                    cell_depth = depth
                match_pin = re.match(r'(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)', text)
                if match_pin and cell:
                    pin = re.sub(r"\[.*\]$", "", match_pin.group(2))
                if cell and re.match(r"(ff|latch|ff_bank|latch_bank|statetable)\s*\(", text):
                    cells[cell]["state"] = True
                match_dir = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                if match_dir and cell and pin:
                    cells[cell]["pins"].setdefault(pin, match_dir.group(1))
                depth += text.count("{") - text.count("}")
                if cell is not None and cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return cells


TOKEN = re.compile(r"\\\S+|[\w$.\[\]']+|[(){},;.]")


def split_bits(text):
    """The nets of a connection, most significant first."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:-1]
        parts = []
        for part in re.findall(r"\\\S+\s?|[^,\s]+", inner):
            parts.append(part.strip())
        return [p for p in parts if p and p != ","]
    return [text]


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path, liberty):
    """Instances with their pin nets, port directions and bus widths."""
    with open(path) as handle:
        source = handle.read()
    source = re.sub(r"/\*.*?\*/", "", source, flags=re.S)
    body = source[source.index(";") + 1:source.rindex("endmodule")]
    ports = {}
    widths = {}
    instances = {}
    for statement in re.findall(r"(?:\\\S+\s|[^;\\])+;", body, flags=re.S):
        statement = statement.strip()
        head = re.match(r"(input|output|inout|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*);", statement, flags=re.S)
        if head:
            kind, _, msb, lsb, names = head.groups()
            for name in names.split(","):
                name = net_name(name)
                if kind in ("input", "output", "inout"):
                    if msb is None:
                        ports[name] = kind
                    else:
                        for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                            ports[f"{name}[{bit}]"] = kind
                if msb is not None:
                    widths[name] = (int(msb), int(lsb))
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"{path}: assign statements are not handled: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"{path}: unread statement: {statement[:120]}")
        cell, name, pins_text = match.groups()
        name = net_name(name)
        if cell not in liberty:
            if not pins_text.strip():
                continue
            raise SystemExit(f"{path}: cell {cell} of {name} is in no Liberty file")
        pins = {}
        for pin, conn in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", pins_text, flags=re.S):
            bits = split_bits(conn)
            if len(bits) == 1 and not conn.strip().startswith("{"):
                width = None
                bit_name = net_name(bits[0])
                if bit_name in widths:
                    width = widths[bit_name]
                if width is None:
                    pins[pin] = bit_name
                else:
                    msb, lsb = width
                    order = range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)
                    for offset, bit in enumerate(order):
                        pins[f"{pin}[{len(order) - 1 - offset}]"] = f"{bit_name}[{bit}]"
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = net_name(bit)
        instances[name] = (cell, pins)
    return ports, instances


class Netlist:
    def __init__(self, path, liberty):
        self.path = path
        self.liberty = liberty
        self.ports, self.instances = read_netlist(path, liberty)
        self.driver = {}
        self.loads = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise SystemExit(f"{path}: {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.signature = {}

    def direction(self, cell, pin):
        base = re.sub(r"\[\d+\]$", "", pin)
        pins = self.liberty[cell]["pins"]
        if base not in pins:
            raise SystemExit(f"{self.path}: {cell} has no pin {pin}")
        return pins[base]

    def bound(self, cell):
        return cell.startswith(BOUND_PREFIXES) or self.liberty[cell]["state"]

    def behind_buffers(self, net):
        """The first net back from NET that a cell other than a buffer drives."""
        while net in self.driver:
            inst, _ = self.driver[net]
            cell, pins = self.instances[inst]
            if family(cell) not in BUFFERS:
                break
            net = pins["A"]
        return net

    def sign(self, net):
        """The net's signature, with the cone walked iteratively."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if re.fullmatch(r"1'b[01]", current):
                self.signature[current] = f"const {current[-1]}"
                stack.pop()
                continue
            if current not in self.driver:
                if self.ports.get(current) in ("input", "inout"):
                    self.signature[current] = f"port {current}"
                    stack.pop()
                    continue
                raise SystemExit(f"{self.path}: {current} has no driver")
            inst, pin = self.driver[current]
            cell, pins = self.instances[inst]
            if cell in TIE_CELLS:
                self.signature[current] = f"const {TIE_CELLS[cell]}"
                stack.pop()
                continue
            if self.bound(cell):
                self.signature[current] = f"bound {inst} {pin}"
                stack.pop()
                continue
            inputs = sorted((p, n) for p, n in pins.items() if self.direction(cell, p) != "output")
            if family(cell) in BUFFERS:
                source = inputs[0][1]
                if source not in self.signature:
                    stack.append(source)
                    continue
                self.signature[current] = self.signature[source]
                stack.pop()
                continue
            behind = self.behind_buffers(inputs[0][1]) if family(cell) in INVERTERS else None
            if behind in self.driver:
                inner, _ = self.driver[behind]
                inner_cell, inner_pins = self.instances[inner]
                if family(inner_cell) in INVERTERS:
                    source = inner_pins["A"]
                    if source not in self.signature:
                        stack.append(source)
                        continue
                    self.signature[current] = self.signature[source]
                    stack.pop()
                    continue
            missing = [n for _, n in inputs if n not in self.signature]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit(f"{self.path}: loop behind {current}")
                stack.extend(missing)
                continue
            text = family(cell) + " " + pin + " " + " ".join(f"{p}={self.signature[n]}" for p, n in inputs)
            self.signature[current] = "gate " + hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.signature[net]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    liberty = read_liberty(args.lib)
    old = Netlist(args.old, liberty)
    new = Netlist(args.new, liberty)

    for name, (cell, _) in old.instances.items():
        if old.bound(cell) and name not in new.instances:
            raise SystemExit(f"{name} ({cell}) is in the old netlist only; removing bounding cells is not handled")

    # Old nets by signature; a net driven by a bounding cell or a gate.
    old_by_signature = {}
    for net in old.driver:
        signature = old.sign(net)
        if signature.startswith(("gate", "bound")):
            old_by_signature.setdefault(signature, net)

    listed = []
    with open(args.registers) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                listed.append(line)
    endpoints = []
    registers = []
    for name in listed:
        if name not in new.instances:
            raise SystemExit(f"listed register {name} is not in the new netlist")
        cell, pins = new.instances[name]
        if not new.bound(cell) or cell.startswith(BOUND_PREFIXES):
            raise SystemExit(f"listed {name} ({cell}) is not a register")
        known = name in old.instances
        if known and plain_register(old.instances[name][0]) != plain_register(cell):
            raise SystemExit(f"{name} is {old.instances[name][0]} in the old netlist and {cell} in the new")
        if not known:
            registers.append((name, cell))
        for pin, net in sorted(pins.items()):
            if new.direction(cell, pin) == "output":
                continue
            if known and re.sub(r"\[\d+\]$", "", pin) in SINK_PINS:
                continue
            endpoints.append((name, pin, net, known))
    for name, (cell, _) in new.instances.items():
        if new.bound(cell) and name not in old.instances and name not in listed:
            raise SystemExit(f"new register {name} is not listed")

    cells = []
    pins_out = []
    refs = {}
    created = {}

    def ref_of(net):
        """What the database connects for a NEW net."""
        if net in refs:
            return refs[net]
        signature = new.sign(net)
        if signature.startswith("const"):
            ref = f"const {signature[-1]}"
        elif signature.startswith("port"):
            raise SystemExit(f"a cone reaches port {net} directly; not handled")
        elif signature in old_by_signature:
            ref = f"existing {tcl_word(old_by_signature[signature])}"
        elif signature.startswith("bound"):
            inst, pin = new.driver[net]
            ref = f"net {tcl_word('eco1_' + re.sub(r'[^A-Za-z0-9_]', '_', inst) + '_' + pin)}"
        else:
            inst, pin = new.driver[net]
            cell, cell_pins = new.instances[inst]
            if family(cell) in BUFFERS:
                # Buffers are left to the layout's repair.
                ref = ref_of(cell_pins["A"])
                refs[net] = ref
                return ref
            index = len(cells)
            new_name = f"eco1_cell_{index}"
            ref = f"net eco1_net_{index}"
            refs[net] = ref
            cells.append((new_name, cell, inst))
            created[inst] = new_name
            pins_out.append((new_name, pin, ref))
            for in_pin, in_net in sorted(cell_pins.items()):
                if new.direction(cell, in_pin) == "output":
                    continue
                pins_out.append((new_name, in_pin, ref_of(in_net)))
            return ref
        refs[net] = ref
        return ref

    register_names = {name for name, _ in registers}
    for name, pin, net, known in endpoints:
        if not known and re.sub(r"\[\d+\]$", "", pin) in SINK_PINS:
            sinks = [(i, p) for i, p in new.loads.get(net, []) if i in old.instances and i not in register_names
                     and plain_register(old.instances[i][0]).startswith("sg13g2_df")
                     and old.instances[i][1].get(p) is not None and old.sign(old.instances[i][1][p]) == new.sign(net)]
            if not sinks:
                raise SystemExit(f"no old sink shares the net of {name}/{pin}")
            ref = "sink {" + " ".join("{" + tcl_word(i) + " " + p + "}" for i, p in sinks) + "}"
        else:
            ref = ref_of(net)
        pins_out.append((name, pin, ref))
    for name, cell in registers:
        for pin, net in sorted(new.instances[name][1].items()):
            if new.direction(cell, pin) == "output":
                pins_out.append((name, pin, f"net {tcl_word('eco1_' + re.sub(r'[^A-Za-z0-9_]', '_', name) + '_' + pin)}"))

    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by eco/eco1_cones.py from {args.old} and {args.new}; do not edit.\n")
        handle.write("set eco_cells {\n")
        for name, cell, source in cells:
            handle.write(f"  {{{name} {cell} {tcl_word(source)}}}\n")
        handle.write("}\nset eco_registers {\n")
        for name, cell in registers:
            handle.write(f"  {{{tcl_word(name)} {cell}}}\n")
        handle.write("}\nset eco_pins {\n")
        for inst, pin, ref in pins_out:
            handle.write(f"  {{{tcl_word(inst)} {pin} {{{ref}}}}}\n")
        handle.write("}\n")

    with open(args.report, "w") as handle:
        handle.write(f"old netlist {args.old}: {len(old.instances)} cells\n")
        handle.write(f"new netlist {args.new}: {len(new.instances)} cells\n")
        handle.write(f"changed endpoints {sum(1 for e in endpoints if e[3])}\n")
        handle.write(f"new registers {len(registers)}\n")
        handle.write(f"cells to add {len(cells)}\n")
        for name, pin, net, known in endpoints:
            handle.write(f"endpoint {name}/{pin} {'changed' if known else 'new'}\n")
        for name, cell in registers:
            handle.write(f"register {name} {cell}\n")
        for name, cell, source in cells:
            handle.write(f"cell {name} {cell} from {source}\n")
    with open(args.report) as handle:
        print("".join(handle.readlines()[:5]).strip())


if __name__ == "__main__":
    sys.setrecursionlimit(10000)
    main()

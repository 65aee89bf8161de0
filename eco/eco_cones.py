#!/usr/bin/env python3
import fnmatch
import re
import sys

SEQUENTIAL = re.compile(r"^(s?e?df|s?dlclkp|dl[xr])")
CONTROL_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "RESET_B", "SET_B", "SCD", "SCE"}
PREFIX = "sky130_fd_sc_hd__"
ECO_TAG = "eco11"


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# LIBRARY PINS
def read_lef_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions.setdefault(macro, {})
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";").upper()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return directions


def base_of(master):
    name = master[len(PREFIX):] if master.startswith(PREFIX) else master
    return re.sub(r"_\d+$", "", name)


def is_buffer(master):
    return master.startswith(PREFIX) and bool(re.match(r"(buf|clkbuf|dlygate\w*|dlymetal\w*)$", base_of(master)))


def is_sequential(master):
    return master.startswith(PREFIX) and bool(SEQUENTIAL.match(base_of(master)))


# NAMES
# The layout keeps a register's name with its brackets escaped. Registers
# are paired by the name without the synthesis suffix ($_DFF_...).
def layout_name(verilog_name):
    if verilog_name.startswith("\\"):
        return re.sub(r"([\[\]])", r"\\\1", verilog_name[1:])
    return verilog_name


def register_key(name):
    return re.sub(r"\$_.*$", "", name.replace("\\", ""))


# NETLIST
def split_bits(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in re.findall(r"\\\S+\s|[^,{}\s]+", expression[1:-1]):
            bits.extend(split_bits(part, widths))
        return bits
    if expression.startswith("\\"):
        return [expression.strip()]
    match = re.fullmatch(r"(\d+)'b([01xz]+)", expression)
    if match:
        return [f"1'b{bit}" for bit in match.group(2)]
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+):(\d+)\]", expression)
    if match:
        name, high, low = match.group(1), int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in widths:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    widths = {}
    ports = {}
    for kind, high, low, names in re.findall(
            r"\b(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", text):
        for name in names.split(","):
            name = name.strip()
            if high:
                widths[name] = (int(high), int(low))
            if kind != "wire":
                ports[name] = kind.upper()
    port_bits = {}
    for name, direction in ports.items():
        for bit in split_bits(name, widths):
            port_bits[bit] = direction
    aliases = []
    for left, right in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", text):
        for target, source in zip(split_bits(left, widths), split_bits(right, widths)):
            aliases.append((target, source))
    instances = {}
    body = text[text.index(");", text.index("module")) + 2:]
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, connections in pattern.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign", "endmodule"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\{[^}]*\}|\\\S+\s|[^()])*?)\s*\)", connections):
            if expression:
                pins[pin] = split_bits(expression, widths)
        instances[name.strip()] = (master, pins)
    return port_bits, aliases, instances


# CONES
class Design:
    """Drivers and loads of every net bit, with pin directions."""

    def __init__(self, directions):
        self.directions = directions
        self.cells = {}        # name -> master
        self.pins = {}         # name -> {pin: [net bits]}
        self.driver = {}       # net -> (kind, name, pin): cell, port or constant
        self.loads = {}        # net -> [(cell, pin)]
        self.ports = {}        # port bit -> (direction, net)

    def direction(self, master, pin):
        bare = re.sub(r"\[\d+\]$", "", pin)
        return self.directions.get(master, {}).get(pin) or self.directions.get(master, {}).get(bare)

    def pin_bits(self, master, pin, bits):
        if len(bits) == 1:
            return [(pin, bits[0])]
        return [(f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits)]

    def add_cell(self, name, master, pins):
        self.cells[name] = master
        self.pins[name] = {}
        for pin, bits in pins.items():
            for pin_bit, net in self.pin_bits(master, pin, bits):
                self.pins[name][pin_bit] = net
                direction = self.direction(master, pin_bit)
                if direction is None:
                    fail(f"no direction for {master}/{pin_bit}")
                if direction == "OUTPUT":
                    self.driver[net] = ("cell", name, pin_bit)
                else:
                    self.loads.setdefault(net, []).append((name, pin_bit))

    def add_port(self, bit, direction, net):
        self.ports[bit] = (direction, net)
        if direction == "INPUT":
            self.driver[net] = ("port", bit, None)
        else:
            self.loads.setdefault(net, []).append(("<port>", bit))

    def source(self, net):
        if net.startswith("1'b"):
            return ("constant", net, None)
        return self.driver.get(net, ("undriven", net, None))

    def data_pins(self, name):
        master = self.cells[name]
        return [pin for pin in self.pins[name]
                if pin not in CONTROL_PINS and self.direction(master, pin) == "INPUT"]

    def is_macro(self, name):
        return not self.cells[name].startswith(PREFIX)

    def cone(self, registers, stop):
        """Combinational cells behind the data pins of REGISTERS, up to
        registers, macros, ports and the cells for which STOP holds."""
        return self.net_cone([self.pins[register][pin] for register in registers for pin in self.data_pins(register)], stop)

    def net_cone(self, nets, stop):
        """Combinational cells behind NETS, up to registers, macros, ports
        and the cells for which STOP holds."""
        found = set()
        work = list(nets)
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            kind, name, _ = self.source(net)
            if kind != "cell" or name in found:
                continue
            if is_sequential(self.cells[name]) or self.is_macro(name) or stop(name):
                continue
            found.add(name)
            for pin, input_net in self.pins[name].items():
                if self.direction(self.cells[name], pin) == "INPUT":
                    work.append(input_net)
        return found


def read_layout(path, directions):
    layout = Design(directions)
    cells = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "C":
            _, name, master, pin, net = fields
            cells.setdefault(name, (master, {}))[1][pin] = [net]
        elif fields[0] == "P":
            _, bit, direction, net = fields
            layout.add_port(bit, direction, net)
    for name, (master, pins) in cells.items():
        layout.add_cell(name, master, pins)
    return layout


def main():
    if len(sys.argv) < 7:
        fail("usage: eco_cones.py LAYOUT_PINS NETLIST 'PATTERN ...' OUT_TCL OUT_REPORT LEF ...")
    layout_pins, netlist, changed, out_tcl, out_report = sys.argv[1:6]
    directions = read_lef_directions(sys.argv[6:])
    changed = changed.split()

    # NEW NETLIST
    port_bits, aliases, instances = read_netlist(netlist)
    new = Design(directions)
    alias = {}
    for target, source in aliases:
        alias[target] = source
    def resolve(net):
        while net in alias:
            net = alias[net]
        return layout_name(net) if net.startswith("\\") else net
    for bit, direction in port_bits.items():
        new.add_port(bit, direction, resolve(bit) if direction == "INPUT" else bit)
    for target, source in aliases:
        if target in port_bits and port_bits[target] == "OUTPUT":
            new.loads.setdefault(resolve(source), []).append(("<port>", target))
    for name, (master, pins) in instances.items():
        new.add_cell(layout_name(name), master, {pin: [resolve(bit) for bit in bits] for pin, bits in pins.items()})

    layout = read_layout(layout_pins, directions)

    # REGISTERS
    new_registers = {register_key(name): name for name, master in new.cells.items() if is_sequential(master)}
    old_registers = {register_key(name): name for name, master in layout.cells.items() if is_sequential(master)}
    def is_changed(key):
        return any(fnmatch.fnmatchcase(key, pattern) for pattern in changed)
    eco_keys = sorted(key for key in new_registers if key not in old_registers or is_changed(key))
    dropped = sorted(key for key in old_registers if key not in new_registers)
    unlisted = [key for key in dropped if not is_changed(key)]
    if unlisted:
        fail(f"registers of the layout that the netlist lacks, outside the changed logic: {unlisted[:10]}")
    added_keys = [key for key in eco_keys if key not in old_registers]
    kept_keys = [key for key in eco_keys if key in old_registers]

    # A kept register keeps its flop where synthesis chose another kind: an
    # enable flop whose new logic has no enable loads on every edge, and a
    # plain flop whose new logic has one gets a mux that holds its output.
    # A register whose flop changes in another way, such as losing its
    # reset, is removed and added anew.
    enable_kept = []
    enable_added = []
    replaced_keys = []
    for key in kept_keys:
        old_base = re.sub(r"^s", "", base_of(layout.cells[old_registers[key]]))
        new_base = base_of(new.cells[new_registers[key]])
        if old_base == new_base:
            continue
        if old_base == "e" + new_base:
            enable_kept.append(key)
        elif new_base == "e" + old_base:
            enable_added.append(key)
        else:
            replaced_keys.append(key)
    if replaced_keys:
        if any(new_registers[key] == old_registers[key] for key in replaced_keys):
            fail("a replaced register keeps its instance name")
        kept_keys = [key for key in kept_keys if key not in replaced_keys]
        dropped = sorted(dropped + replaced_keys)
        added_keys = sorted(added_keys + replaced_keys)

    # OLD CONE
    # A buffer on an input port is the port's own and stays.
    def port_buffer(name):
        master = layout.cells[name]
        if not re.match(r"(buf|clkbuf)$", base_of(master)):
            return False
        return any(layout.source(net)[0] == "port" for pin, net in layout.pins[name].items() if pin == "A")
    old_eco_flops = [old_registers[key] for key in kept_keys] + [old_registers[key] for key in dropped]
    old_cone = layout.cone(old_eco_flops, port_buffer)

    # The cells to remove: those of the old cone, and dropped registers, that
    # feed nothing but each other and the changed registers' data pins.
    # A dropped register's place in its scan chain is closed by the ECO
    # stage, so its chain loads do not keep it.
    dropped_flops = {old_registers[key] for key in dropped}
    def chain_load(load):
        name, pin = load
        if name == "<port>":
            return pin.startswith("scan_out")
        return pin == "SCD" or (layout.is_macro(name) and pin.startswith("scan_in"))
    removable = set(old_cone) | dropped_flops
    changed_data = {(old_registers[key], pin) for key in kept_keys for pin in layout.data_pins(old_registers[key])}
    while True:
        keep = set()
        for name in removable:
            for pin, net in layout.pins[name].items():
                if layout.direction(layout.cells[name], pin) != "OUTPUT":
                    continue
                for load in layout.loads.get(net, []):
                    if load[0] not in removable and load not in changed_data \
                            and not (name in dropped_flops and chain_load(load)):
                        keep.add(name)
        if not keep:
            break
        removable -= keep

    # NEW CONE
    new_flops = [new_registers[key] for key in eco_keys]
    new_cone = new.cone(new_flops, lambda name: False)

    # LEAF NETS
    # A register or port far from the changed logic reaches it through a
    # tree of buffers. The new logic takes the net of that tree that fed
    # the most removed cells, and the buffers on the way to it stay.
    def buffer_tree(root):
        parent = {root: None}
        work = [root]
        while work:
            net = work.pop()
            for name, pin in layout.loads.get(net, []):
                if name == "<port>" or not is_buffer(layout.cells[name]):
                    continue
                output = layout.pins[name].get("X")
                if output and output not in parent:
                    parent[output] = (name, net)
                    work.append(output)
        return parent

    replaced = {(old_registers[key], pin) for key in kept_keys for pin in layout.data_pins(old_registers[key])}

    def depth(parent, net):
        count = 0
        while parent[net] is not None:
            net = parent[net][1]
            count += 1
        return count

    # An input port keeps its buffer, so its tree's root is never taken.
    def nearest_tree_net(root):
        parent = buffer_tree(root)
        candidates = [net for net in parent if not (net == root and len(parent) > 1 and layout.source(root)[0] == "port")]
        def score(net):
            return sum(1 for load in layout.loads.get(net, []) if load[0] in removable or load in replaced)
        best = max(candidates, key=lambda net: (score(net), depth(parent, net), net))
        net = best
        while parent[net] is not None:
            name, net = parent[net]
            removable.discard(name)
        return best

    # NET MAP
    # A net of the new cone is new. A leaf maps to the layout's net at the
    # same driver: a register's output pin, a macro pin, or an input port,
    # past the port's buffer.
    def layout_net_of(net):
        kind, name, pin = new.source(net)
        if kind == "port":
            direction, port_net = layout.ports[name]
            return nearest_tree_net(port_net)
        if kind == "cell":
            if is_sequential(new.cells[name]):
                key = register_key(name)
                if key in added_keys:
                    return None
                old = old_registers.get(key)
                if old is None or pin not in layout.pins[old]:
                    fail(f"no layout pin for {name}/{pin}")
                return nearest_tree_net(layout.pins[old][pin])
            if new.is_macro(name):
                if name not in layout.pins or pin not in layout.pins[name]:
                    fail(f"no layout pin for macro {name}/{pin}")
                return nearest_tree_net(layout.pins[name][pin])
        if kind == "constant":
            return net
        fail(f"leaf {net} of the new cone has no layout counterpart ({kind} {name})")

    nets = {}
    def eco_net(net):
        if net not in nets:
            kind, name, pin = new.source(net)
            if kind == "cell" and (name in new_cone or register_key(name) in added_keys):
                nets[net] = f"{ECO_TAG}_net_{len(nets)}"
            else:
                nets[net] = layout_net_of(net)
        return nets[net]

    # An added register whose clock and reset no register of the layout
    # shares, such as a new reset synchronizer, takes the clock of one that
    # shares its clock, and its reset from the new netlist, with the cells
    # behind that reset.
    def siblings_of(name, reset):
        clock = new.pins[name].get("CLK")
        return [old_registers[other] for other in kept_keys + sorted(old_registers)
                if other in new_registers and other in old_registers
                and new.pins[new_registers[other]].get("CLK") == clock
                and all(new.pins[new_registers[other]].get(pin) == new.pins[name][pin] for pin in reset)
                and all(pin in layout.pins[old_registers[other]] for pin in reset)]
    own_reset = {}
    for key in added_keys:
        name = new_registers[key]
        reset = [pin for pin in ("RESET_B", "SET_B") if pin in new.pins[name]]
        if reset and not siblings_of(name, reset):
            own_reset[key] = reset
    if own_reset:
        new_cone |= new.net_cone([new.pins[new_registers[key]][pin] for key, reset in own_reset.items() for pin in reset],
                                 lambda name: False)

    cell_names = {name: f"{ECO_TAG}_{index}" for index, name in enumerate(sorted(new_cone))}
    connections = []
    for name in sorted(new_cone):
        for pin, net in new.pins[name].items():
            connections.append((cell_names[name], pin, eco_net(net)))
    added_flops = []
    muxes = []
    for key in eco_keys:
        name = new_registers[key]
        target = name if key in added_keys else old_registers[key]
        if key in enable_kept:
            connections.append((target, "D", eco_net(new.pins[name]["D"])))
            connections.append((target, "DE", "1'b1"))
            continue
        if key in enable_added:
            mux = f"{ECO_TAG}_hold_{len(muxes)}"
            output = f"{ECO_TAG}_hold_net_{len(muxes)}"
            muxes.append((mux, output))
            connections.append((mux, "A0", layout.pins[target]["Q"]))
            connections.append((mux, "A1", eco_net(new.pins[name]["D"])))
            connections.append((mux, "S", eco_net(new.pins[name]["DE"])))
            connections.append((mux, "X", output))
            connections.append((target, "D", output))
            continue
        for pin in new.data_pins(name):
            connections.append((target, pin, eco_net(new.pins[name][pin])))
        if key in added_keys:
            for pin, net in new.pins[name].items():
                if new.direction(new.cells[name], pin) == "OUTPUT":
                    connections.append((name, pin, eco_net(net)))
            clock = new.pins[name].get("CLK")
            reset = [pin for pin in ("RESET_B", "SET_B") if pin in new.pins[name]]
            # Siblings: kept registers on the same clock and reset nets.
            if key in own_reset:
                for pin in reset:
                    connections.append((name, pin, eco_net(new.pins[name][pin])))
                reset = []
            siblings = siblings_of(name, reset)
            if not siblings:
                fail(f"no register of the layout shares the clock and reset of {name}")
            added_flops.append((name, new.cells[name], new.pins[name].get("CLK"), reset, siblings[:40]))

    constants = sorted({net for _, _, net in connections if net and net.startswith("1'b")})

    # Cells of the start that fed only removed cells and the replaced data
    # pins, and that the new logic does not take, go as well.
    used = {net for _, _, net in connections}
    while True:
        dangling = set()
        for name, master in layout.cells.items():
            if name in removable or is_sequential(master) or layout.is_macro(name):
                continue
            outputs = [net for pin, net in layout.pins[name].items() if layout.direction(master, pin) == "OUTPUT"]
            loads = [load for net in outputs for load in layout.loads.get(net, [])]
            if not loads or any(net in used for net in outputs):
                continue
            if all(load[0] in removable or load in replaced for load in loads):
                dangling.add(name)
        if not dangling:
            break
        removable |= dangling

    # Nets whose pins the plan changes, before scan, clock and repair.
    planned_nets = {net for _, _, net in connections if net and not net.startswith("1'b")}
    for name in removable:
        planned_nets.update(layout.pins[name].values())
    for key in kept_keys:
        planned_nets.update(layout.pins[old_registers[key]][pin] for pin in layout.data_pins(old_registers[key]))

    # TCL
    def tcl(word):
        return "{" + word + "}"
    with open(out_tcl, "w") as out:
        out.write("# Written by eco/eco_cones.py\n")
        out.write("set eco_remove [list " + " ".join(tcl(name) for name in sorted(removable)) + "]\n")
        out.write("set eco_disconnect [list " + " ".join(
            f"[list {tcl(old_registers[key])} {pin}]" for key in kept_keys
            for pin in layout.data_pins(old_registers[key])) + "]\n")
        out.write("set eco_cells [list " + " ".join(
            [f"[list {cell_names[name]} {new.cells[name]}]" for name in sorted(new_cone)]
            + [f"[list {mux} {PREFIX}mux2_1]" for mux, _ in muxes]) + "]\n")
        out.write("set eco_flops [list " + " ".join(
            f"[list {tcl(name)} {master} {tcl(clock)} {tcl(' '.join(reset))} [list " + " ".join(tcl(s) for s in siblings) + "]]"
            for name, master, clock, reset, siblings in added_flops) + "]\n")
        new_nets = {net for net in nets.values() if net and net.startswith(ECO_TAG)} | {output for _, output in muxes}
        out.write("set eco_new_nets [list " + " ".join(sorted(new_nets)) + "]\n")
        out.write("set eco_constants [list " + " ".join(tcl(c) for c in constants) + "]\n")
        out.write("set eco_connections [list " + " ".join(
            f"[list {tcl(inst)} {pin} {tcl(net)}]" for inst, pin, net in connections) + "]\n")

    with open(out_report, "w") as out:
        out.write(f"registers changed: {len(kept_keys)}\n")
        out.write(f"registers added: {len(added_keys)} ({', '.join(added_keys[:8])}{' ...' if len(added_keys) > 8 else ''})\n")
        if own_reset:
            out.write(f"added registers with a reset of their own: {len(own_reset)} ({', '.join(sorted(own_reset))})\n")
        out.write(f"registers removed: {len(dropped)}, of which {len(replaced_keys)} are added anew\n")
        out.write(f"registers whose new logic has no enable, on an enable flop: {len(enable_kept)}\n")
        out.write(f"registers whose new logic has an enable, on a plain flop: {len(enable_added)}\n")
        out.write(f"old cone: {len(old_cone)} cells, of which {len(old_cone & removable)} feed only the changed registers\n")
        out.write(f"cells to remove: {len(removable)}\n")
        out.write(f"new cone: {len(new_cone)} cells\n")
        out.write(f"cells to add: {len(new_cone) + len(added_keys) + len(muxes)} before scan, clock and repair\n")
        out.write(f"constants: {len(constants)}\n")
        out.write(f"nets whose pins change: {len(planned_nets)} before scan, clock and repair\n")
    print(open(out_report).read(), end="")


if __name__ == "__main__":
    main()

import argparse
import math
import random
import re
import sys
from pathlib import Path

# Random vectors per net, as the bits of one integer.
WIDTH = 4096
MASK = (1 << WIDTH) - 1
# Inputs held at 0 in functional mode.
HELD = {"scan_en": 0, "test_mode": 0}


# LIBERTY
def parse_liberty(paths):
    """Cell name -> {pins: {name: direction}, functions: {output: expression}, ff: (next_state, clear, preset) or None}."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = re.compile(r"[{}]").search(text, index)
                depth += 1 if brace.group() == "{" else -1
                index = brace.end()
            body = text[start:index]
            cell = {"pins": {}, "functions": {}, "ff": None}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*{', body):
                pin_start = pin.end()
                depth = 1
                pin_end = pin_start
                while depth:
                    brace = re.compile(r"[{}]").search(body, pin_end)
                    depth += 1 if brace.group() == "{" else -1
                    pin_end = brace.end()
                pin_body = body[pin_start:pin_end]
                # Only the pin's own attributes, not those of its timing groups.
                own = re.sub(r"{[^{}]*}", "", re.sub(r"{[^{}]*}", "", pin_body))
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "input"
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*{', body):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", body[bus.end():bus.end() + 2000])
                cell["pins"][bus.group(1)] = direction.group(1) if direction else "input"
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*{([^{}]*)}", body)
            if ff:
                attributes = dict(re.findall(r'(\w+)\s*:\s*"([^"]*)"', ff.group(3)))
                cell["ff"] = (ff.group(1), ff.group(2), attributes.get("next_state"),
                              attributes.get("clear"), attributes.get("preset"))
            if re.search(r"\b(latch|statetable)\s*\(", body):
                cell["state"] = True
            cells.setdefault(name, cell)
    return cells


def direction(cell, pin):
    return cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])


TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def compile_function(text):
    """A Liberty function as Python code over a dict v of pin values."""
    tokens = []
    for word, symbol in TOKEN.findall(text):
        if word or symbol:
            tokens.append(word or symbol)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token in ("!",):
            return f"(~{primary()})"
        if token == "(":
            value = expression()
            if take() != ")":
                raise ValueError(f"unbalanced '{text}'")
            result = value
        elif token == "0":
            result = "0"
        elif token == "1":
            result = "M"
        elif re.match(r"\w+$", token):
            result = f"v['{token}']"
        else:
            raise ValueError(f"unreadable '{text}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def term():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w+$", peek()))):
            if peek() in ("*", "&"):
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = term()
        while peek() == "^":
            take()
            value = f"({value} ^ {term()})"
        return value

    def expression():
        value = xor()
        while peek() in ("+", "|"):
            take()
            value = f"({value} | {xor()})"
        return value

    code = expression()
    if position != len(tokens):
        raise ValueError(f"unread tail in '{text}'")
    return eval(f"lambda v, M: ({code}) & M")


# NETLIST
class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.widths = {}
        text = Path(path).read_text()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in self.statements(body):
            statement = statement.strip()
            head = re.match(r"(input|output|inout|wire)\b\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)$", statement, re.S)
            if head:
                kind, _, high, low, names = head.groups()
                for name in self.split_names(names):
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind == "wire":
                        continue
                    if high is None:
                        self.ports[name] = kind
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
            if assign:
                targets = self.bits(assign.group(1))
                sources = self.bits(assign.group(2))
                if len(targets) != len(sources):
                    raise ValueError(f"{path}: assignment of {len(sources)} bits to {len(targets)}")
                self.assigns.extend(zip(targets, sources))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: unreadable statement '{statement[:80]}'")
            master, name, connections = instance.groups()
            if master not in library:
                raise ValueError(f"{path}: no Liberty cell {master}")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
                net = net.strip()
                if net.startswith("{"):
                    # A bus, most significant bit first.
                    bits = self.split_names(net.strip("{} \n"))
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = self.net(bit if not bit.startswith("\\") else bit)
                elif net:
                    pins[pin] = self.net(net)
            self.instances[self.plain(name)] = (master, pins)

    @staticmethod
    def statements(body):
        # Escaped names may hold ';', so statements are split outside them.
        current = []
        index = 0
        while index < len(body):
            character = body[index]
            if character == "\\":
                end = index
                while end < len(body) and not body[end].isspace():
                    end += 1
                current.append(body[index:end])
                index = end
                continue
            if character == ";":
                yield "".join(current)
                current = []
            else:
                current.append(character)
            index += 1

    @staticmethod
    def plain(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    @staticmethod
    def split_names(text):
        return [Netlist.plain(name) for name in re.findall(r"\\\S+|[^\s,]+", text)]

    def bits(self, text):
        """Bit nets of an expression, most significant first: a net, a whole bus or a concatenation."""
        text = text.strip()
        parts = self.split_names(text.strip("{} \n")) if text.startswith("{") else [self.plain(text)]
        bits = []
        for part in parts:
            if part in self.widths and "[" not in part:
                high, low = self.widths[part]
                step = -1 if high >= low else 1
                bits.extend(f"{part}[{bit}]" for bit in range(high, low + step, step))
            else:
                bits.append(self.net(part))
        return bits

    def net(self, text):
        text = text.strip()
        if text in ("1'b0", "1'h0"):
            return "<0>"
        if text in ("1'b1", "1'h1"):
            return "<1>"
        if text.startswith("\\"):
            return text[1:].strip()
        return re.sub(r"\s+", "", text)


def register_key(name):
    """RTL register of a flop instance, and its reset value ('0', '1' or None)."""
    match = re.match(r"(.*?)\$_(?:S?DFFE?|ALDFFE?|DFFSRE?)_([NP]+)([01])?([NP]*)_$", name)
    if not match:
        return name, None
    base, _, value, _ = match.groups()
    return base, value


class Simulation:
    """Values of every net for random register values, inputs and macro outputs."""

    def __init__(self, netlist, library, seed, alias=None):
        self.netlist = netlist
        self.library = library
        self.seed = seed
        self.alias = alias or {}
        self.values = {"<0>": 0, "<1>": MASK}
        self.registers = {}
        self.driven = {}
        functions = {}
        self.pending = []
        for name, (master, pins) in netlist.instances.items():
            cell = library[master]
            if cell["ff"] or cell.get("state") or not cell["functions"]:
                continue
            for pin, expression in cell["functions"].items():
                if pin in pins:
                    key = (master, pin)
                    if key not in functions:
                        functions[key] = compile_function(expression)
                    self.pending.append((name, pins, pin, functions[key]))
                    self.driven[pins[pin]] = len(self.pending) - 1

    def free(self, label):
        # The vectors come in segments of 64. In each, every bus (the bits of one name) is drawn either
        # evenly, or with ones at 1/64, or at 63/64, so that wide decodes such as an address compare
        # are met as well as even data.
        group = re.sub(r"\[\d+\]$", "", label)
        bits = random.Random(f"{self.seed}:{label}")
        modes = random.Random(f"{self.seed}:{group}")
        value = 0
        for segment in range(WIDTH // 64):
            mode = modes.randrange(3)
            word = bits.getrandbits(64)
            if mode == 1:
                for _ in range(5):
                    word &= bits.getrandbits(64)
            elif mode == 2:
                for _ in range(5):
                    word |= bits.getrandbits(64)
            value |= word << (64 * segment)
        return value

    def run(self, polarity):
        """polarity: register -> 1 where the flop stores the inverse of the register's value."""
        netlist = self.netlist
        for port, kind in netlist.ports.items():
            if kind == "input":
                self.values[port] = HELD[port] * MASK if port in HELD else self.free(f"port:{port}")
        for name, (master, pins) in netlist.instances.items():
            cell = self.library[master]
            if cell["ff"]:
                key, _ = register_key(name)
                value = self.free(f"reg:{self.alias.get(key, key)}") ^ (MASK if polarity.get(key) else 0)
                self.registers[name] = key
                for pin, net in pins.items():
                    if direction(cell, pin) == "output":
                        function = cell["functions"].get(pin, "")
                        self.values[net] = value if function in ("IQ", cell["ff"][0]) else value ^ MASK
            elif cell.get("state") or not cell["functions"]:
                for pin, net in pins.items():
                    if direction(cell, pin) == "output":
                        self.values[net] = self.free(f"out:{name}/{pin}")
        assigned = dict(netlist.assigns)
        done = set()

        def value_of(net, depth=0):
            if net in self.values:
                return self.values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in self.values:
                    stack.pop()
                    continue
                if current in assigned:
                    source = assigned[current]
                    if source in self.values:
                        self.values[current] = self.values[source]
                        stack.pop()
                    else:
                        stack.append(source)
                    continue
                if current not in self.driven:
                    # An undriven net reads 0, as in the sign-off's equivalence.
                    self.values[current] = 0
                    stack.pop()
                    continue
                name, pins, pin, function = self.pending[self.driven[current]]
                inputs = [net for other, net in pins.items() if other != pin
                          and direction(self.library[netlist.instances[name][0]], other) == "input"]
                missing = [net for net in inputs if net not in self.values]
                if missing:
                    if len(stack) > 200000:
                        raise ValueError("combinational loop")
                    stack.extend(missing)
                    continue
                pin_values = {other: self.values[net] for other, net in pins.items() if net in self.values}
                self.values[current] = function(pin_values, MASK)
                stack.pop()
            return self.values[net]

        self.value_of = value_of
        return self


def flop_next(simulation, name):
    """Next register value of a flop in functional mode (D, with SCE low), in the register's sense."""
    master, pins = simulation.netlist.instances[name]
    return simulation.value_of(pins["D"])


def polarity_of(netlist, library):
    """Registers stored inverted: reset to 1 on a flop that can only clear."""
    polarity = {}
    for name, (master, pins) in netlist.instances.items():
        cell = library[master]
        if not cell["ff"]:
            continue
        key, value = register_key(name)
        clear, preset = cell["ff"][3], cell["ff"][4]
        polarity[key] = 1 if (value == "1" and clear and not preset) else 0
    return polarity


def compare(base, changed, library, seed, spares=(), inverted=()):
    """Registers, outputs, macro inputs and clock-gate enables whose function differs. The base's spare
    flops, which no synthesis has, are left out, and the registers in inverted are stored inverted in
    the base by a patch, with a reset value of 1."""
    base_polarity = polarity_of(base, library)
    for key in inverted:
        base_polarity[key] = 1
    changed_polarity = polarity_of(changed, library)
    base_flops = {register_key(n)[0]: n for n, (m, p) in base.instances.items() if library[m]["ff"] and n not in spares}
    changed_flops = {register_key(n)[0]: n for n, (m, p) in changed.instances.items() if library[m]["ff"]}
    base_sim = Simulation(base, library, seed).run(base_polarity)
    alias = {}
    if set(base_flops) != set(changed_flops):
        # Synthesis merges equal registers and keeps either name, so a register that only one side has
        # is paired with the one of the other side that has its next state and reset value.
        changed_sim = Simulation(changed, library, seed).run(changed_polarity)
        only_base = sorted(set(base_flops) - set(changed_flops))
        for key in sorted(set(changed_flops) - set(base_flops)):
            name = changed_flops[key]
            new = flop_next(changed_sim, name) ^ (MASK if changed_polarity[key] else 0)
            twins = [other for other in only_base
                     if flop_next(base_sim, base_flops[other]) ^ (MASK if base_polarity[other] else 0) == new
                     and register_key(base_flops[other])[1] == register_key(name)[1]]
            if len(twins) != 1:
                raise ValueError(f"registers differ: {key} has {len(twins)} twins among {only_base[:10]}")
            alias[key] = twins[0]
            only_base.remove(twins[0])
        if only_base:
            raise ValueError(f"registers differ: {only_base[:10]}")
        changed_flops = {alias.get(key, key): name for key, name in changed_flops.items()}
        changed_polarity = {alias.get(key, key): value for key, value in changed_polarity.items()}
    changed_sim = Simulation(changed, library, seed, alias).run(
        {key: value for key, value in polarity_of(changed, library).items()})
    differences = []
    for key in sorted(base_flops):
        old_name, new_name = base_flops[key], changed_flops[key]
        old = flop_next(base_sim, old_name) ^ (MASK if base_polarity[key] else 0)
        new = flop_next(changed_sim, new_name) ^ (MASK if changed_polarity[key] else 0)
        old_reset, new_reset = register_key(old_name)[1], register_key(new_name)[1]
        if key in inverted:
            old_reset = "1"
        if old != new or old_reset != new_reset:
            differences.append({"register": key, "base": old_name, "changed": new_name,
                                "old": old, "new": new, "old_reset": old_reset, "new_reset": new_reset})
    for port, kind in base.ports.items():
        if port.startswith("scan_out"):
            continue
        if kind == "output" and base_sim.value_of(port) != changed_sim.value_of(port):
            differences.append({"output": port})
    for name, (master, pins) in base.instances.items():
        cell = library[master]
        if cell["ff"] or cell["functions"] or cell.get("state"):
            continue
        other = changed.instances.get(name)
        for pin, net in pins.items():
            if direction(cell, pin) == "input" and other and pin in other[1]:
                if base_sim.value_of(net) != changed_sim.value_of(other[1][pin]):
                    differences.append({"macro": f"{name}/{pin}"})
    for name, (master, pins) in base.instances.items():
        cell = library[master]
        if not cell.get("state") or cell["ff"]:
            continue
        other = changed.instances.get(name)
        for pin, net in pins.items():
            if cell["pins"].get(pin) == "input" and pin != "CLK" and other:
                if base_sim.value_of(net) != changed_sim.value_of(other[1][pin]):
                    differences.append({"gate": f"{name}/{pin}"})
    return differences, base_sim, changed_sim


# SPARES
def read_spares(path):
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("# spare cells of ") or not lines[-1].startswith("# end "):
        raise ValueError(f"{path}: not a whole spare listing")
    cells = {}
    spares = {}
    for line in lines[1:-1]:
        # The database escapes brackets in names, and the netlist does not.
        fields = line.replace("\\", "").split()
        if fields[0] == "cell":
            cells[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] == "spare":
            spares[fields[1]] = {"master": fields[2], "at": (float(fields[3]), float(fields[4])),
                                 "inputs": {}, "outputs": {}}
        elif fields[0] == "input":
            spares[fields[1]]["inputs"][fields[2]] = fields[3]
        elif fields[0] == "output":
            spares[fields[1]]["outputs"][fields[2]] = (fields[3], int(fields[4]))
    return cells, spares


class Patch:
    def __init__(self, cells, spares, final, tie_fanout):
        self.cells = cells
        self.spares = spares
        self.final = final
        self.tie_fanout = tie_fanout
        self.taken = set()
        self.lines = []
        self.used = []
        self.new_nets = 0
        self.held = 0
        self.tie_loads = {}
        for name, spare in spares.items():
            if spare["master"] == "sg13g2_tiehi":
                for net, loads in spare["outputs"].values():
                    self.tie_loads[net] = [loads, name]

    def spare(self, master, near):
        x, y = self.cells[near]
        free = [(math.hypot(spare["at"][0] - x, spare["at"][1] - y), name)
                for name, spare in self.spares.items()
                if spare["master"] == master and name not in self.taken
                and all(net == "-" or loads == 0 for net, loads in spare["outputs"].values())]
        if not free:
            raise ValueError(f"no free spare {master}")
        distance, name = min(free)
        self.taken.add(name)
        self.used.append((name, master, distance, near))
        return name, distance

    def net(self, label):
        self.new_nets += 1
        return f"new:eco_cr1_{label}"

    def connect(self, instance, pin, net, why):
        old = self.spares.get(instance, {}).get("inputs", {}).get(pin)
        if old in self.tie_loads:
            self.tie_loads[old][0] -= 1
        if net in self.tie_loads:
            self.tie_loads[net][0] += 1
        self.lines.append(f"connect {instance} {pin} {net}  # {why}")

    def tie_high(self, near):
        """The tie-high net of a spare cluster nearest the cell near that has room for one more load."""
        x, y = self.cells[near]
        free = [(math.hypot(self.spares[tie]["at"][0] - x, self.spares[tie]["at"][1] - y), net, tie)
                for net, (loads, tie) in self.tie_loads.items() if loads < self.tie_fanout]
        if not free:
            raise ValueError("no tie-high net with room for a load")
        return min(free)

    def gate(self, master, near, inputs, output, why):
        name, distance = self.spare(master, near)
        self.lines.append(f"# {name} ({master}, {distance:.0f} um from {near}): {why}")
        for pin, net in inputs.items():
            self.connect(name, pin, net, "input")
        out_pin = "Y" if "Y" in self.spares[name]["outputs"] else "X"
        self.connect(name, out_pin, output, "output")
        return name


def loads_of(netlist, library, net):
    found = []
    for name, (master, pins) in netlist.instances.items():
        for pin, other in pins.items():
            if other == net and direction(library[master], pin) == "input":
                found.append((name, pin, master))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base-synth", required=True)
    parser.add_argument("--changed-synth", required=True)
    parser.add_argument("--final", required=True, help="the base's final netlist")
    parser.add_argument("--spares", required=True, help="spare listing of the base's final database")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--tie-fanout", type=int, required=True, help="most loads on a spare tie net")
    parser.add_argument("--reroute", nargs="*", default=[],
                        help="nets of the base routed again, whose held wires leave a patch net no legal way")
    arguments = parser.parse_args()

    library = parse_liberty(arguments.liberty)
    base = Netlist(arguments.base_synth, library)
    changed = Netlist(arguments.changed_synth, library)
    final = Netlist(arguments.final, library)
    report = [f"# cones of {arguments.changed_synth} against {arguments.base_synth}, {WIDTH} random vectors"]

    # CHANGED REGISTERS
    differences, base_sim, changed_sim = compare(base, changed, library, 1)
    registers = [entry for entry in differences if "register" in entry]
    gates = [entry for entry in differences if "gate" in entry]
    others = [entry for entry in differences if "register" not in entry and "gate" not in entry]
    for entry in others:
        report.append(f"differs {entry}")
    if others:
        raise ValueError(f"outputs or macro inputs differ: {others[:5]}")
    report.append(f"registers changed: {len(registers)}")
    report.append(f"clock-gate enables changed: {len(gates)}")

    # PATCH
    cells, spares = read_spares(arguments.spares)
    patch = Patch(cells, spares, final, arguments.tie_fanout)
    final_flops = {register_key(n)[0]: n for n, (m, p) in final.instances.items() if library[m]["ff"]}
    final_polarity = polarity_of(final, library)
    final_sim = Simulation(final, library, 1).run(final_polarity)
    inverted = []
    for entry in registers:
        key = entry["register"]
        flop = final_flops[key]
        master, pins = final.instances[flop]
        if entry["old"] == entry["new"] and entry["old_reset"] != entry["new_reset"]:
            # Same next state, other reset value: the flop keeps its clear and stores the inverse, so an
            # inverter goes before D and one after Q, which takes every functional load of Q.
            report.append(f"{key}: reset value {entry['old_reset']} -> {entry['new_reset']}, next state unchanged;"
                          f" stored inverted in {flop}")
            inverted.append(key)
            q_net = pins["Q"]
            loads = [(name, pin, cell) for name, pin, cell in loads_of(final, library, q_net)
                     if not (pin == "SCD" and cell.startswith("sg13g2_sdf"))]
            label = re.sub(r"\W+", "_", key.replace("u_ahb_regs.", "")).strip("_")
            d_net = patch.net(f"{label}_d")
            q_true = patch.net(f"{label}_q")
            patch.gate("sg13g2_inv_1", flop, {"A": pins["D"]}, d_net, f"D of {key}, inverted")
            patch.connect(flop, "D", d_net, f"{key} stores the inverse")
            patch.gate("sg13g2_inv_1", flop, {"A": q_net}, q_true, f"value of {key} from Q")
            for name, pin, cell in sorted(loads):
                patch.connect(name, pin, q_true, f"functional load of {key}")
            report.append(f"  {len(loads)} functional loads of {q_net} move to the inverter; scan stays on Q")
        elif entry["old_reset"] == entry["new_reset"] and entry["old"] & ~entry["new"] & MASK == 0:
            # The new next state adds terms: new = old | T. T is built as a & b from nets of the base.
            added = entry["new"] & ~entry["old"] & MASK
            report.append(f"{key}: next state gains terms on {bin(added).count('1')} of {WIDTH} vectors, loses none")
            d_net = pins["D"]
            # The added term as a function of the inputs: in the changed synthesis, new & ~old over the
            # same vectors, which the base's final netlist must be able to form.
            for net in final_sim.driven:
                final_sim.value_of(net)
            candidates = []
            for net, value in final_sim.values.items():
                if net.startswith("<") or value is None:
                    continue
                if added & ~value & MASK == 0 and value != MASK:
                    candidates.append((bin(value).count("1"), net, value))
            candidates.sort()
            exact = [net for count, net, value in candidates if value == added]
            # Of the pairs that form it, the one whose drivers lie nearest the flop.
            drivers = {}
            for name, (cell_master, cell_pins) in final.instances.items():
                for pin, net in cell_pins.items():
                    if direction(library[cell_master], pin) == "output":
                        drivers[net] = name
            flop_x, flop_y = cells[flop]

            def reach(net):
                driver = drivers.get(net)
                if driver not in cells:
                    return 1e6
                return math.hypot(cells[driver][0] - flop_x, cells[driver][1] - flop_y)

            pair = None
            pairs = []
            for index, (count_a, net_a, value_a) in enumerate(candidates[:600]):
                for count_b, net_b, value_b in candidates[index + 1:600]:
                    if value_a & value_b == added:
                        pairs.append((reach(net_a) + reach(net_b), net_a, net_b))
            if pairs:
                best = min(pairs)
                pair = (best[1], best[2])
                report.append(f"  {len(pairs)} pairs of base nets form it; the nearest drivers lie "
                              f"{reach(pair[0]):.0f} and {reach(pair[1]):.0f} um from the flop")
            if exact and not pair:
                raise ValueError(f"{key}: the added term is the single net {exact[0]}, a form not mapped")
            if not pair:
                raise ValueError(f"{key}: no pair of base nets forms the added term")
            report.append(f"  the added term is {pair[0]} & {pair[1]}")
            label = re.sub(r"\W+", "_", key.replace("u_ahb_regs.", "")).strip("_")
            nor_net = patch.net(f"{label}_n")
            d_new = patch.net(f"{label}_d")
            patch.gate("sg13g2_a21oi_1", flop, {"A1": pair[0], "A2": pair[1], "B1": d_net}, nor_net,
                       f"not (D of {key} or the added term)")
            patch.gate("sg13g2_inv_1", flop, {"A": nor_net}, d_new, f"new D of {key}")
            patch.connect(flop, "D", d_new, f"{key} takes the new next state")
        else:
            raise ValueError(f"{key}: change not of a mapped form")

    # CLOCK-GATE ENABLES
    # An enable that loses a term: the cell that drives it alone keeps one input at 1 from a spare
    # cluster's tie-high net, where that gives the changed enable. No spare gate is used.
    drivers = {}
    for name, (cell_master, cell_pins) in final.instances.items():
        for pin, net in cell_pins.items():
            if direction(library[cell_master], pin) == "output":
                drivers[net] = name
    polarity = dict(final_polarity)
    for key in inverted:
        polarity[key] = 1
    for entry in gates:
        gate, gate_pin = entry["gate"].rsplit("/", 1)
        target = changed_sim.value_of(changed.instances[gate][1][gate_pin])
        enable = final.instances[gate][1][gate_pin]
        driver = drivers.get(enable)
        if driver is None or len(loads_of(final, library, enable)) != 1:
            raise ValueError(f"{gate}/{gate_pin}: {enable} is not driven by a cell of its own")
        driver_master, driver_pins = final.instances[driver]
        held = None
        for pin in sorted(driver_pins):
            if direction(library[driver_master], pin) != "input":
                continue
            trial = apply(final, patch.lines + [f"connect {driver} {pin} <1>"], library)
            if Simulation(trial, library, 1).run(polarity).value_of(enable) == target:
                held = pin
                break
        if held is None:
            raise ValueError(f"{gate}/{gate_pin}: no input of {driver} held at 1 gives the changed enable")
        distance, tie_net, tie = patch.tie_high(driver)
        report.append(f"{gate}/{gate_pin}: {driver_master} {driver}/{held} from {driver_pins[held]} to "
                      f"{tie_net} ({tie}, {distance:.0f} um)")
        patch.lines.append(f"# {tie} (sg13g2_tiehi, {distance:.0f} um from {driver}): holds {held} of {driver} "
                           f"({driver_master}) at 1, which drives {gate_pin} of {gate} alone")
        patch.used.append((tie, "sg13g2_tiehi", distance, driver))
        patch.connect(driver, held, tie_net, f"was {driver_pins[held]}")
        patch.held += 1

    # SELF-CHECK
    # The patch is applied to the base's final netlist and simulated against the changed synthesis.
    patched = apply(final, patch.lines, library)
    differences, _, _ = compare(patched, changed, library, 2, set(spares), inverted)
    if differences:
        raise ValueError(f"patched netlist differs from the changed synthesis: {differences[:3]}")
    report.append(f"patched final netlist against the changed synthesis: equal on {WIDTH} vectors, seed 2")
    report.append(f"spares used: {len(patch.used)}")
    for name, master, distance, near in patch.used:
        report.append(f"  {name} {master} {distance:.0f} um from {near}")

    for net in arguments.reroute:
        if net not in final_sim.values and not any(net in pins.values() for _, pins in final.instances.values()):
            raise ValueError(f"no net {net} to route again")
        patch.lines.append(f"# {net}: its held wires left a patch net no legal way in an earlier routing")
        patch.lines.append(f"reroute {net}")

    heading = [f"# Metal patch of revision A, written by flow/scripts/metal_patch.py from {arguments.changed_synth}",
               f"# and the base's final netlist {arguments.final}; {len(patch.used)} spares, "
               f"{patch.new_nets} new nets, {patch.held} pins held by tie nets"]
    Path(arguments.patch).write_text("\n".join(heading + patch.lines) + "\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


def apply(netlist, lines, library):
    """A copy of the netlist with the patch's connections made."""
    import copy
    patched = copy.copy(netlist)
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in netlist.instances.items()}
    for line in lines:
        line = line.split("#")[0].strip()
        if not line:
            continue
        if line.startswith("reroute "):
            continue
        op, instance, pin, net = line.split()
        instance = instance.replace("\\", "")
        net = net[4:] if net.startswith("new:") else net.replace("\\", "")
        patched.instances[instance][1][pin] = net
    return patched


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ValueError, KeyError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)

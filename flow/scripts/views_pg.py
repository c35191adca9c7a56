import argparse
import json
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

BIT_NAME = re.compile(r"^(.+)\[(\d+)\]$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE ANTENNACELL", "CORE WELLTAP", "ENDCAP")


def read_lef_macros(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] in macros:
                macro = None
    if not macros:
        sys.exit("views_pg: no MACRO in the LEFs")
    return macros


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return f"\\{name} "


def write_cell_models(macros, path):
    text = []
    for name, macro in sorted(macros.items()):
        ports = {}
        for pin, info in macro["pins"].items():
            match = BIT_NAME.match(pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            port = ports.setdefault(base, {"direction": info["direction"], "bits": []})
            if bit is not None:
                port["bits"].append(bit)
        text.append("(* blackbox *)")
        text.append(f"module {verilog_name(name)}({', '.join(verilog_name(port) for port in ports)});")
        for port, info in ports.items():
            direction = {"INPUT": "input", "OUTPUT": "output"}.get(info["direction"].split()[0], "inout")
            width = f" [{max(info['bits'])}:{min(info['bits'])}]" if info["bits"] else ""
            text.append(f"  {direction}{width} {verilog_name(port)};")
        text.append("endmodule")
    path.write_text("\n".join(text) + "\n")


def read_netlist(netlist, models, top, work, label):
    json_path = work / f"{label}.json"
    log_path = work / f"{label}.yosys.log"
    script = (f"read_verilog -lib {models}; read_verilog {netlist}; "
              f"hierarchy -check -top {top}; write_json {json_path}")
    result = subprocess.run(["yosys", "-q", "-l", str(log_path), "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout + result.stderr)
        sys.exit(f"FAIL yosys does not read {netlist} against the cell models (log {log_path})")
    module = json.loads(json_path.read_text())["modules"].get(top)
    if module is None:
        sys.exit(f"FAIL no module {top} in {netlist}")
    return module


def bit_names(module):
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            names.setdefault(bit, []).append(name if len(net["bits"]) == 1 else f"{name}[{index}]")
    return names


def signal_connections(cell, names, supplies):
    result = {}
    for port, bits in cell["connections"].items():
        if port in supplies:
            continue
        result[port] = tuple(bit if isinstance(bit, str) else min(names.get(bit, ["?"])) for bit in bits)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path, help="the physical netlist with supplies")
    parser.add_argument("--logical", type=Path, required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="kerrera_rdp")
    parser.add_argument("--work", type=Path, required=True)
    args = parser.parse_args()

    # CELL MODELS WITH SUPPLY PINS
    args.work.mkdir(parents=True, exist_ok=True)
    macros = read_lef_macros(args.lef)
    models = args.work / "pg_cells.v"
    write_cell_models(macros, models)

    physical = read_netlist(args.netlist, models, args.top, args.work, "pg")
    logical = read_netlist(args.logical, models, args.top, args.work, "logical")
    problems = []

    # BLOCK SUPPLY PORTS
    rails = {}
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        port = physical["ports"].get(name)
        if port is None or port["direction"] != "inout" or len(port["bits"]) != 1:
            sys.exit(f"FAIL {args.netlist} has no one-bit inout port {name}")
        rails[use] = port["bits"][0]
    rail_name = {bit: name for name, bit in (("VDD", rails["POWER"]), ("VSS", rails["GROUND"]))}

    # SUPPLY PINS OF EVERY INSTANCE
    supply_pins = 0
    masters = Counter()
    for instance, cell in physical["cells"].items():
        macro = macros[cell["type"]]
        masters[cell["type"]] += 1
        for pin, info in macro["pins"].items():
            if info["use"] not in rails:
                continue
            supply_pins += 1
            bits = cell["connections"].get(pin)
            if not bits:
                problems.append(f"{instance} ({cell['type']}): {pin} is unconnected")
            elif bits[0] != rails[info["use"]]:
                where = rail_name.get(bits[0], "a signal net")
                problems.append(f"{instance} ({cell['type']}): {pin} is on {where}, not {rail_name[rails[info['use']]]}")
        for port, bits in cell["connections"].items():
            use = macro["pins"].get(port, {}).get("use", "SIGNAL")
            if use not in rails and any(bit in rail_name for bit in bits):
                problems.append(f"{instance} ({cell['type']}): signal pin {port} is on a supply")

    # AGAINST THE LOGICAL NETLIST
    physical_names = bit_names(physical)
    logical_names = bit_names(logical)
    supply_names = {pin for macro in macros.values() for pin, info in macro["pins"].items() if info["use"] in rails}
    extra = Counter()
    for instance, cell in physical["cells"].items():
        if instance in logical["cells"]:
            continue
        macro = macros[cell["type"]]
        if macro["class"].startswith(PHYSICAL_CLASSES) or "decap" in cell["type"]:
            extra[cell["type"]] += 1
        else:
            problems.append(f"{instance} ({cell['type']}) is in the physical netlist only")
    for instance, cell in logical["cells"].items():
        twin = physical["cells"].get(instance)
        if twin is None:
            problems.append(f"{instance} ({cell['type']}) is in the logical netlist only")
            continue
        if twin["type"] != cell["type"]:
            problems.append(f"{instance} is {cell['type']} in the logical netlist and {twin['type']} in the physical one")
            continue
        if signal_connections(cell, logical_names, supply_names) != signal_connections(twin, physical_names, supply_names):
            problems.append(f"{instance} ({cell['type']}) has other signal nets in the physical netlist")
    physical_nets = set(physical["netnames"]) - {"VDD", "VSS"}
    logical_nets = set(logical["netnames"])
    for name in sorted(physical_nets - logical_nets)[:20]:
        problems.append(f"net {name} is in the physical netlist only")
    for name in sorted(logical_nets - physical_nets)[:20]:
        problems.append(f"net {name} is in the logical netlist only")
    if set(physical["ports"]) - {"VDD", "VSS"} != set(logical["ports"]):
        problems.append("the physical and logical netlists have other ports")

    # REPORT
    for name, count in sorted(extra.items()):
        print(f"VIEWS: {count} {name} in the physical netlist only")
    for problem in problems[:50]:
        print(f"FAIL {problem}")
    if len(problems) > 50:
        print(f"FAIL and {len(problems) - 50} more")
    print(f"VIEWS: {len(physical['cells'])} instances of {len(masters)} cells read by yosys, "
          f"{supply_pins} supply pins, {len(problems)} problems")
    print(f"VIEWS: {len(logical['cells'])} logical instances and {len(logical_nets)} nets, "
          f"{len(physical['cells']) - sum(extra.values())} and {len(physical_nets)} in the physical netlist "
          f"besides VDD and VSS")
    if problems:
        sys.exit(1)
    print("VIEWS: every supply pin is on the block's VDD or VSS port")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==============================================================================
# eco1_cones.py    Fan-in cones of ECO 1's changed registers
# ==============================================================================

import argparse
import glob
import gzip
import os
import random
import re
import sys

# ------------------------------------------------------------------------------
# Changed registers
# ------------------------------------------------------------------------------

# Every register whose next state differs between release 1.0's netlist and
# the resynthesized patched RTL. The comparison below must find exactly
# these, so that no changed cone is left out of the database.
REGISTERS = [
    ("u_cfg.pwc_off_master", "new", "CTRL bit 0, written at word 7"),
    ("u_cfg.config_data[47]", "new", "held transfer bit that carries pwc_off_master"),
    ("u_cfg.pwc_off", "new", "core copy, loaded with every captured transfer"),
    ("u_cfg.reg_rdata[0]", "changed", "word 7 reads pwc_off_master"),
    ("u_cfg.config_wanted", "changed", "a CTRL write starts a transfer"),
    ("u_lookup.read_leaf", "changed", "forced miss at every level while pwc_off is 1"),
]

CLOCK_PORTS = ("core_clk", "cfg_clk")

# ------------------------------------------------------------------------------
# Cell views
# ------------------------------------------------------------------------------


def liberty_cells(platform):
    cells = {}
    files = []
    for flavour in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            files += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{group}_{flavour}VT_SS_nldm_2*.lib.gz")
        files += glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_SEQ_{flavour}VT_SS_nldm_220123.lib")
    if not files:
        sys.exit(f"eco1_cones: no Liberty files under {platform}")
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|statetable)\s*\(", line) or "clock_gating_integrated_cell" in line:
                    cell["sequential"] = True
                match = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and pin in cell["outputs"]:
                    cell["outputs"][pin] = match.group(1)
    return cells


def macro_outputs(platform, masters):
    outputs = {}
    for master in masters:
        path = f"{platform}/lef/{master}.lef"
        if not os.path.exists(path):
            sys.exit(f"eco1_cones: no LEF for macro {master}")
        pins = set()
        pin = None
        for line in open(path):
            match = re.match(r"\s*PIN\s+(\S+)", line)
            if match:
                pin = match.group(1)
            elif pin and re.match(r"\s*DIRECTION\s+OUTPUT", line):
                pins.add(pin)
        outputs[master] = pins
    return outputs


# Liberty's ! * + ^ as Python integer operators, so that one evaluation
# covers as many vectors as the words have bits
def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(expression, text, "eval")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);\s*$", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def constant(text):
    match = re.fullmatch(r"1'[bh]([01])", text)
    return int(match.group(1)) if match else None


def base_name(instance):
    return instance.split("$", 1)[0]


class Netlist:
    def __init__(self, path, cells, macros):
        text = open(path).read()
        module = re.search(r"^module\s+kirkoswald_mmu\b(.*?)^endmodule", text, re.M | re.S)
        if not module:
            sys.exit(f"eco1_cones: no module kirkoswald_mmu in {path}")
        body = module.group(1)
        if re.search(r"^\s*assign\b", body, re.M):
            sys.exit(f"eco1_cones: {path} has assign statements, which this reader does not follow")

        self.inputs = set()
        self.outputs = set()
        for direction, msb, lsb, name in PORT.findall(body):
            name = net_name(name)
            bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in range(int(lsb), int(msb) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)

        self.instances = {}
        self.driver = {}
        for master, name, pins_text in INSTANCE.findall(body):
            if master in ("module", "wire", "input", "output", "reg"):
                continue
            name = net_name(name)
            pins = {}
            for pin, net in PIN.findall(pins_text):
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = net_name(net)
            if master in cells:
                outputs = cells[master]["outputs"]
                kind = "sequential" if cells[master]["sequential"] else "logic"
            elif master in macros:
                outputs = {pin: None for pin in pins if re.sub(r"\[\d+\]$", "", pin) in macros[master] or pin in macros[master]}
                kind = "macro"
            else:
                sys.exit(f"eco1_cones: no view of {master} ({name})")
            self.instances[name] = {"master": master, "pins": pins, "kind": kind}
            for pin in outputs:
                if pin in pins:
                    if pins[pin] in self.driver:
                        sys.exit(f"eco1_cones: {pins[pin]} has several drivers in {path}")
                    self.driver[pins[pin]] = (name, pin)

        self.registers = {}
        for name, instance in self.instances.items():
            if instance["kind"] == "sequential" and instance["master"].startswith("DFF"):
                key = base_name(name)
                if key in self.registers:
                    sys.exit(f"eco1_cones: register {key} appears twice in {path}")
                self.registers[key] = name

    # Every point whose function is compared: register and clock-gate inputs,
    # macro inputs and output ports
    def endpoints(self):
        points = {}
        for name, instance in self.instances.items():
            if instance["kind"] == "logic":
                continue
            key = base_name(name) if instance["master"].startswith("DFF") else name
            for pin, net in instance["pins"].items():
                if self.driver.get(net) == (name, pin) or pin in ("CLK", "clk"):
                    continue
                points[f"{key}/{pin}"] = net
        for port in self.outputs:
            points[port] = port
        return points

    # The value of a net for random vectors. Register outputs, macro outputs
    # and input ports are the free variables, keyed by register and pin so
    # that both netlists see the same values.
    def evaluator(self, cells, programs, variables, mask):
        values = {}

        def leaf(net):
            value = constant(net)
            if value is not None:
                return mask if value else 0
            if net in self.inputs:
                return variables(net)
            if net not in self.driver:
                return 0
            name, pin = self.driver[net]
            instance = self.instances[name]
            if instance["master"].startswith("TIEHI"):
                return mask
            if instance["master"].startswith("TIELO"):
                return 0
            if instance["kind"] == "sequential":
                state = variables(base_name(name) if instance["master"].startswith("DFF") else name)
                return (~state & mask) if pin == "QN" else state
            if instance["kind"] == "macro":
                return variables(f"{name}/{pin}")
            return None

        def value(net):
            if net in values:
                return values[net]
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                result = leaf(current)
                if result is not None:
                    values[current] = result
                    stack.pop()
                    continue
                name, pin = self.driver[current]
                instance = self.instances[name]
                pending = [instance["pins"][input_pin] for input_pin in cells[instance["master"]]["inputs"]
                           if instance["pins"].get(input_pin) not in values]
                pending = [item for item in pending if item is not None]
                if pending:
                    stack.extend(pending)
                    continue
                scope = {input_pin: values.get(instance["pins"].get(input_pin), 0)
                         for input_pin in cells[instance["master"]]["inputs"]}
                values[current] = eval(programs[instance["master"]][pin], {}, scope) & mask
                stack.pop()
            return values[net]

        return value

    # The fan-in of a net back to register and macro outputs, input ports,
    # constants and tie cells. Returns the cells and the boundary nets.
    def cone(self, net):
        cells = []
        boundary = {}
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            value = constant(current)
            if value is not None:
                boundary[current] = ("constant", str(value))
                continue
            if current in self.inputs:
                boundary[current] = ("port", current)
                continue
            if current not in self.driver:
                sys.exit(f"eco1_cones: {current} has no driver")
            name, pin = self.driver[current]
            instance = self.instances[name]
            master = instance["master"]
            if master.startswith("TIEHI") or master.startswith("TIELO"):
                boundary[current] = ("constant", "1" if master.startswith("TIEHI") else "0")
            elif instance["kind"] == "sequential":
                if not master.startswith("DFF"):
                    sys.exit(f"eco1_cones: a cone reaches {name}/{pin} ({master})")
                boundary[current] = ("register", base_name(name), pin)
            elif instance["kind"] == "macro":
                boundary[current] = ("macro", name, pin)
            else:
                cells.append(name)
                for input_pin, input_net in instance["pins"].items():
                    if input_net != current:
                        pending.append(input_net)
        return cells, boundary


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def compare(old, new, cells, programs, rounds, width):
    points_old = old.endpoints()
    points_new = new.endpoints()
    common = sorted(set(points_old) & set(points_new))
    only_new = sorted(set(points_new) - set(points_old))
    only_old = sorted(set(points_old) - set(points_new))
    differs = set()
    mask = (1 << width) - 1
    generator = random.Random(20250101)

    # Biased rounds reach decodes of many address bits that even odds rarely hit
    biases = [("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3)]
    for round_index in range(rounds):
        operator, count = biases[round_index % len(biases)]
        cache = {}

        def variables(key):
            if key not in cache:
                word = generator.getrandbits(width)
                for _ in range(count - 1):
                    other = generator.getrandbits(width)
                    word = word & other if operator == "and" else word | other
                cache[key] = word
            return cache[key]

        value_old = old.evaluator(cells, programs, variables, mask)
        value_new = new.evaluator(cells, programs, variables, mask)
        for point in common:
            if value_old(points_old[point]) != value_new(points_new[point]):
                differs.add(point)
    return common, only_new, only_old, sorted(differs)


# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

def tcl_word(text):
    if re.search(r"[{}\s]", text):
        sys.exit(f"eco1_cones: name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rounds", type=int, default=5)
    parser.add_argument("--width", type=int, default=1 << 14)
    arguments = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    cells = liberty_cells(platform)
    programs = {master: {pin: compile_function(function) for pin, function in view["outputs"].items() if function}
                for master, view in cells.items()}
    macros = macro_outputs(platform, ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x34"])

    old = Netlist(arguments.old, cells, macros)
    new = Netlist(arguments.new, cells, macros)
    print(f"eco1_cones: {arguments.old}: {len(old.instances)} instances, {len(old.registers)} registers")
    print(f"eco1_cones: {arguments.new}: {len(new.instances)} instances, {len(new.registers)} registers")

    # Listed registers against both netlists
    errors = []
    for key, status, reason in REGISTERS:
        if key not in new.registers:
            errors.append(f"{key} is missing from {arguments.new}")
        if status == "changed" and key not in old.registers:
            errors.append(f"{key} is missing from {arguments.old}")
        if status == "new" and key in old.registers:
            errors.append(f"{key} is listed as new but is in {arguments.old}")
    if errors:
        for error in errors:
            print(f"eco1_cones: ERROR {error}")
        sys.exit(1)

    # Next-state comparison of every common endpoint
    common, only_new, only_old, differs = compare(old, new, cells, programs, arguments.rounds, arguments.width)
    print(f"eco1_cones: {len(common)} common endpoints compared over {arguments.rounds} rounds of {arguments.width} vectors")
    listed_new = {key for key, status, _ in REGISTERS if status == "new"}
    listed_changed = {key for key, status, _ in REGISTERS if status == "changed"}
    for point in only_new:
        print(f"eco1_cones: new endpoint {point}")
        if point.split("/")[0] not in listed_new:
            errors.append(f"new endpoint {point} belongs to no listed new register")
    for point in only_old:
        errors.append(f"endpoint {point} is gone from {arguments.new}")
    for point in differs:
        print(f"eco1_cones: changed endpoint {point}")
        if point.split("/")[0] not in listed_changed or not point.endswith("/D"):
            errors.append(f"changed endpoint {point} is not a listed register's D")
    found = {point.split("/")[0] for point in differs}
    for key in sorted(listed_changed - found):
        errors.append(f"{key} is listed as changed, but its next state compares equal")
    for key in sorted(listed_new):
        if not any(point.startswith(key + "/") for point in only_new):
            errors.append(f"{key} is listed as new, but has no new endpoint")
    if errors:
        for error in errors:
            print(f"eco1_cones: ERROR {error}")
        sys.exit(1)

    # Cones in the new netlist
    lines = []
    gates = {}
    boundary = {}
    for key, status, reason in REGISTERS:
        name = new.registers[key]
        instance = new.instances[name]
        cone_cells, cone_boundary = new.cone(instance["pins"]["D"])
        old_size = len(old.cone(old.instances[old.registers[key]]["pins"]["D"])[0]) if status == "changed" else 0
        clock = instance["pins"].get("CLK")
        if clock not in CLOCK_PORTS:
            sys.exit(f"eco1_cones: {name} is clocked by {clock}, not by a clock port")
        print(f"eco1_cones: {key:24s} {status:8s} {clock:9s} cone {len(cone_cells):4d} cells, "
              f"{len(cone_boundary):3d} boundary nets (release 1.0: {old_size} cells)")
        lines.append(f"lappend eco_registers [list {tcl_word(key)} {status} {tcl_word(name)} {instance['master']} "
                     f"{clock} {tcl_word(instance['pins']['D'])} {tcl_word(instance['pins']['QN'])} {len(cone_cells)}]")
        for cell in cone_cells:
            gates[cell] = new.instances[cell]
        boundary.update(cone_boundary)

    for name in sorted(gates):
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(gates[name]["pins"].items()))
        lines.append(f"lappend eco_cells [list {tcl_word(name)} {gates[name]['master']} [list {pins}]]")
    for net in sorted(boundary):
        lines.append(f"lappend eco_boundary [list {tcl_word(net)} {' '.join(tcl_word(part) for part in boundary[net])}]")
    print(f"eco1_cones: {len(gates)} cells in the union of the cones, {len(boundary)} boundary nets")
    kinds = {}
    for item in boundary.values():
        kinds[item[0]] = kinds.get(item[0], 0) + 1
    print("eco1_cones: boundary " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))

    with open(arguments.out, "w") as stream:
        stream.write(f"# Generated by eco/eco1_cones.py from {arguments.new}\n")
        stream.write("set eco_registers {}\nset eco_cells {}\nset eco_boundary {}\n")
        stream.write("\n".join(lines) + "\n")
    print(f"eco1_cones: written {arguments.out}")


if __name__ == "__main__":
    main()

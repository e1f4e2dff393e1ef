#!/usr/bin/env python3
# Netlist tracing for ECOs

import argparse
import glob
import gzip
import random
import re

from layout_data import fail, progress, run

TAG = "eco trace"

# Instances of the netlist, one statement each
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}


def read_liberty(paths, wanted):
    """Directions and functions of the pins and buses of the wanted cells, and the cells that hold state."""
    cells = {}
    stateful = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            cell = pin = None
            depth = cell_depth = pin_depth = 0
            direction = function = None
            for line in stream:
                text = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
                if match:
                    cell = match.group(1) if match.group(1) in wanted else None
                    cell_depth = depth
                elif cell and re.match(r"(ff|latch|statetable)\s*\(", text):
                    stateful.add(cell)
                elif cell and pin is None:
                    match = re.match(r"(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", text)
                    if match:
                        pin, pin_depth, direction, function = match.group(1), depth, None, None
                elif cell and pin:
                    match = re.match(r"direction\s*:\s*(\w+)", text)
                    if match:
                        direction = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", text)
                    if match:
                        function = match.group(1)
                depth += text.count("{") - text.count("}")
                if pin and depth <= pin_depth:
                    cells.setdefault(cell, {})[pin] = (direction, function)
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    return cells, stateful


def python_function(text):
    """A Liberty function as a Python expression over pin names, to be masked by the caller."""
    if re.search(r"[\^']|\w\s+[\w(]|\)\s*[\w(]", text):
        fail(f"unsupported Liberty function {text}")
    expression = text.replace("*", " & ").replace("+", " | ").replace("!", " ~")
    return re.sub(r"\b([01])\b", lambda match: "M" if match.group(1) == "1" else "0", expression)


def read_netlist(path):
    """Instances of a flat structural netlist, with their pin connections."""
    with open(path) as stream:
        text = re.sub(r"//[^\n]*", "", stream.read())
    instances = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] in KEYWORDS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f"unparsed statement in {path}: {statement.strip()[:120]}")
        cell, name, body = match.groups()
        instances[name.lstrip("\\")] = (cell, dict(CONNECTION.findall(body)))
    return instances


class Netlist:
    def __init__(self, netlist_path, liberty_paths, width, seed):
        self.instances = read_netlist(netlist_path)
        used = {cell for cell, pins in self.instances.values() if pins}
        library, self.stateful = read_liberty(liberty_paths, used)
        missing = sorted(used - set(library))
        if missing:
            fail(f"no Liberty cell for {', '.join(missing)}")
        self.width = width
        self.mask = (1 << width) - 1
        self.drivers = {}
        self.loads = {}
        self.gates = []
        self.sources = []
        self.gate_nets = set()
        for name, (cell, pins) in self.instances.items():
            if not pins:
                continue
            directions = library[cell]
            outputs = {pin for pin, (direction, _) in directions.items() if direction == "output"}
            for pin, text in pins.items():
                if pin not in directions:
                    fail(f"{cell} has no pin {pin} ({name})")
                for net in (word.strip() for word in text.strip("{}").split(",")):
                    if not net:
                        continue
                    if pin in outputs:
                        self.drivers[net] = (name, pin)
                        functional = directions[pin][1] is not None and cell not in self.stateful
                        if not functional:
                            self.sources.append(net)
                        else:
                            code = compile(python_function(directions[pin][1]).strip(), f"{cell}.{pin}", "eval")
                            self.gates.append((net, code, {p: n for p, n in pins.items() if p not in outputs}))
                            self.gate_nets.add(net)
                    else:
                        self.loads.setdefault(net, []).append((name, pin))
        # Take every net without a driver as an input
        constants = {"1'b0", "1'b1", "1'h0", "1'h1"}
        self.inputs = sorted(set(self.loads) - set(self.drivers) - constants)
        progress(TAG, f"{len(self.instances)} instances, {len(self.gates)} gate outputs, "
                      f"{len(self.sources)} state and macro outputs, {len(self.inputs)} inputs")
        self.values = {}
        generator = random.Random(seed)
        for net in list(self.inputs) + self.sources:
            self.values[net] = generator.getrandbits(width)
        self._evaluate()

    def _evaluate(self):
        """Evaluate every gate output in an order that puts each after its inputs."""
        pending = list(self.gates)
        while pending:
            waiting = []
            for net, code, pins in pending:
                arguments = {}
                for pin, source in pins.items():
                    if source in self.values:
                        arguments[pin] = self.values[source]
                    elif source in ("1'b0", "1'h0"):
                        arguments[pin] = 0
                    elif source in ("1'b1", "1'h1"):
                        arguments[pin] = self.mask
                    else:
                        break
                else:
                    arguments["M"] = self.mask
                    self.values[net] = eval(code, {}, arguments) & self.mask
                    continue
                waiting.append((net, code, pins))
            if len(waiting) == len(pending):
                fail(f"{len(waiting)} gate outputs are in a combinational loop, e.g. {waiting[0][0]}")
            pending = waiting

    def flop(self, name):
        """The only flop named by a register name, as synthesis writes it (NAME$... or NAME_reg...)."""
        found = [instance for instance in self.instances
                 if instance == name or instance.startswith(name + "$") or instance.startswith(name + "_reg")]
        if len(found) != 1:
            fail(f"register {name} matches {len(found)} flops")
        return found[0]

    def register(self, name):
        """The true value of a register: its Q, or its QN inverted."""
        pins = self.instances[self.flop(name)][1]
        if "Q" in pins:
            return self.values[pins["Q"]]
        return self.values[pins["QN"]] ^ self.mask

    def flop_pin(self, name, pin):
        return self.instances[self.flop(name)][1][pin]

    def value(self, expression):
        scope = {
            "r": self.register,
            "p": lambda name: self.values[name],
            "n": lambda name: self.values[name],
            "M": self.mask,
        }
        return eval(expression, {}, scope) & self.mask

    def matches(self, value):
        inverse = value ^ self.mask
        return [(net, "true" if self.values[net] == value else "inverted")
                for net in self.values if self.values[net] in (value, inverse)]

    def fanout(self, instance, pin):
        """The state and macro pins that a gate input reaches through gates."""
        reached = set()
        seen = set()
        stack = [(instance, pin)]
        while stack:
            name, pin = stack.pop()
            outputs = [net for net in self.instances[name][1].values()
                       if net in self.gate_nets and self.drivers[net][0] == name]
            if not outputs:
                reached.add(f"{name}/{pin}")
                continue
            for net in outputs:
                if net not in seen:
                    seen.add(net)
                    stack.extend(self.loads.get(net, []))
        return sorted(reached)

    def describe(self, net):
        driver = self.drivers.get(net, ("port", net))
        driver_text = f"{self.instances[driver[0]][0]} {driver[0]}/{driver[1]}" if driver[0] in self.instances \
            else f"input {net}"
        loads = self.loads.get(net, [])
        load_text = ", ".join(f"{instance}/{pin}" for instance, pin in loads[:6])
        if len(loads) > 6:
            load_text += f", ... ({len(loads)} loads)"
        return f"{net}: driven by {driver_text}; loads {load_text or 'none'}"


def main():
    parser = argparse.ArgumentParser(
        description="Find the nets of a flat netlist that carry given functions of its registers and inputs. "
                    "Register and macro outputs and inputs take random values, and the gates are evaluated "
                    "on them with the Liberty functions. In an expression, r('NAME') is a register's true "
                    "value (its QN inverted), p('PORT') an input, n('NET') a net, and ~ & | ^ combine them.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, action="append", help="file or glob, repeatable")
    parser.add_argument("--want", action="append", default=[], metavar="LABEL=EXPRESSION",
                        help="list the nets equal to the expression or to its inverse")
    parser.add_argument("--flop", action="append", default=[], metavar="REGISTER=EXPRESSION",
                        help="check that a register's D net equals its expected next state")
    parser.add_argument("--show", action="append", default=[], metavar="NET")
    parser.add_argument("--fanout", action="append", default=[], metavar="NET",
                        help="list the state and macro pins that each load of the net reaches")
    parser.add_argument("--width", type=int, default=2048, help="random patterns")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    paths = sorted({path for pattern in arguments.liberty for path in glob.glob(pattern)})
    if not paths:
        fail("no Liberty file matches")
    netlist = Netlist(arguments.netlist, paths, arguments.width, arguments.seed)

    # Check the next state of each named flop
    failures = 0
    for entry in arguments.flop:
        register, expression = entry.split("=", 1)
        d_net = netlist.flop_pin(register, "D")
        same = netlist.values[d_net] == netlist.value(expression)
        failures += not same
        progress(TAG, f"flop {register}: D net {d_net} {'equals' if same else 'DIFFERS FROM'} {expression}")

    # List the nets of each wanted function
    for entry in arguments.want:
        label, expression = entry.split("=", 1)
        value = netlist.value(expression)
        if value in (0, netlist.mask):
            progress(TAG, f"want {label}: the expression is constant on the random patterns")
        found = netlist.matches(value)
        progress(TAG, f"want {label} = {expression}: {len(found)} nets")
        for net, polarity in found:
            print(f"    {polarity:8s} {netlist.describe(net)}", flush=True)

    for net in arguments.show:
        print(f"    {netlist.describe(net)}", flush=True)
    for net in arguments.fanout:
        progress(TAG, f"fanout of {net}")
        for instance, pin in netlist.loads.get(net, []):
            reached = netlist.fanout(instance, pin)
            print(f"    {instance}/{pin} ({netlist.instances[instance][0]}): {' '.join(reached)}", flush=True)
    if failures:
        fail(f"{failures} flops differ from their expected next state")
    return 0


if __name__ == "__main__":
    run(main)

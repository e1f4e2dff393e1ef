#!/usr/bin/env python3
"""Hold repair by cause"""

import argparse
import collections
import fnmatch
import gzip
import re
import sys

HOLD_NAME = re.compile(r"hold\d+$")

DEFINITIONS = """\
Gate group of a flop: the instance name of the first clock gate whose GCLK output is reached
walking back from the flop's CLK pin through buffers and inverters, or "free PORT" where that
walk reaches the clock port PORT first.

Each hold buffer (an instance named hold<N>) is traced forward through buffers, inverters and
combinational cells to its endpoints (flop D or SI pins, macro input pins, output ports,
partition input pins) and backward to its startpoints (flop outputs, macro outputs, input
ports, partition output pins). Each mode's case analysis is applied: a constant net is no
startpoint, a pin that cannot change its cell's output is not passed, and a scan flop's D pin
is an endpoint only where scan_en may be 0 and its SI pin only where scan_en may be 1. The
cones of all modes are joined. The classes that the cone fits are:
  1  scan link inside one gate group: an SI endpoint, flop startpoints, all in one group
  2  scan link between gate groups, or between a gated and a free branch: as 1, groups differ
  3  bank or register-file input: a macro input pin among the endpoints
  4  port or partition pin: an input port or partition output pin among the startpoints, or an
     output port or partition input pin among the endpoints
  5  register-to-register functional path: a D endpoint with flop or macro startpoints
Where the cone fits more than one class, the first of 4, 3, 1 or 2, 5 is taken ("decided by
precedence"). A boundary pin decides class 4 even when the cone also reaches a register,
because its budget is set outside the level. A clock gate's ENA pin is an endpoint of no class:
a cone that also reaches one counts as decided by precedence, and a buffer that reaches only
gate enables, or that fits no class for any other reason, stops the script. A scan enable pin
(SE of a scan flop or a clock gate) is an endpoint of no class as well. Its tree starts at the
scan_en port, so its hold buffers fall in class 4. No sixth class remains.

Repaired delay is the buffer's own A to Y delay in the min analysis at FF on the routed
database with its SPEF, the mean of the rising and the falling arc. Power is the buffer's
total power from sign-off's power instance table.
"""

CLASS_NAMES = {
    1: "scan link inside one gate group",
    2: "scan link between gate groups",
    3: "bank or register-file input",
    4: "port or partition pin",
    5: "register-to-register functional",
}
PRECEDENCE = [4, 3, 1, 2, 5]


class NetlistError(Exception):
    pass


# LEF reading

def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        macro = None
        pin = None
        skip = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if skip:
                if words[0] == "END" and len(words) > 1 and words[1] == skip:
                    skip = None
                continue
            if words[0] == "PROPERTYDEFINITIONS":
                skip = "PROPERTYDEFINITIONS"
            elif words[0] == "MACRO" and len(words) > 1 and macro is None:
                macro = {"name": words[1], "pins": {}, "area": None, "class": None}
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                masters[macro["name"]] = macro
                macro = None
            elif words[0] == "CLASS" and pin is None and macro["class"] is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                macro["area"] = float(words[1]) * float(words[3])
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"].setdefault(pin, {"direction": None, "use": "SIGNAL"})
            elif pin and words[0] == "DIRECTION":
                macro["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                macro["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


# Cell functions from Liberty

def read_functions(paths):
    functions = collections.defaultdict(dict)
    pattern = re.compile(r'\bcell\s*\(\s*"?([\w]+)"?\s*\)|\bpin\s*\(\s*"?([\w]+)"?\s*\)|\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        try:
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as stream:
                text = stream.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        cell = pin = None
        for match in pattern.finditer(text):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin:
                functions[cell][pin] = compile_function(match.group(3), cell)
    return functions


def compile_function(text, cell):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    expression = text.replace("!", "1-").replace("*", "&").replace("+", "|")
    if not re.fullmatch(r"[\w\s()&|^1-]*", expression):
        raise NetlistError(f"cannot read the function {text} of cell {cell}")
    return names, eval(f"lambda {', '.join(names) or '_=0'}: ({expression}) & 1")


def read_case_analysis(path):
    """Constant ports of one mode, as glob patterns with their values."""
    constants = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"\s*set_case_analysis\s+([01])\s+\[get_ports\s+(.+)\]\s*$", line)
        if match:
            for pattern in match.group(2).strip("{} ").split():
                constants.append((pattern, int(match.group(1))))
    return constants


# Netlist reading

TOKEN = re.compile(r"""
    (?P<space>[ \t\r]+) | (?P<newline>\n) | (?P<comment>//[^\n]*) |
    (?P<escaped>\\\S+) | (?P<const>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+) | (?P<number>\d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) | (?P<punct>[(){}\[\],;.:])
""", re.VERBOSE)


class Netlist:
    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.module = None
        self.ports = {}
        self.port_order = []
        self.widths = {}
        self.instances = {}
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self._read()

    def _tokens(self, text):
        tokens = []
        line = 1
        position = 0
        while position < len(text):
            match = TOKEN.match(text, position)
            if not match:
                self._fail(line, "cannot parse")
            kind = match.lastgroup
            value = match.group()
            if kind == "newline":
                line += 1
            elif kind not in ("space", "comment"):
                if kind == "escaped":
                    value = value[1:]
                    kind = "name"
                tokens.append((kind, value, line))
            position = match.end()
        return tokens

    def _fail(self, line, message):
        text = self.lines[line - 1].strip() if 0 < line <= len(self.lines) else ""
        raise NetlistError(f"{self.path} line {line}: {message}: {text}")

    def _read(self):
        try:
            text = open(self.path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {self.path}: {error}")
        self.lines = text.split("\n")
        self.tokens = self._tokens(text)
        self.position = 0
        self._module()
        self._connect()

    def _peek(self):
        if self.position >= len(self.tokens):
            return ("end", "", len(self.lines))
        return self.tokens[self.position]

    def _take(self, value=None, kind=None):
        token = self._peek()
        if token[0] == "end" or (value is not None and token[1] != value) or (kind is not None and token[0] != kind):
            self._fail(token[2], "cannot parse")
        self.position += 1
        return token

    def _module(self):
        self._take("module")
        self.module = self._take(kind="name")[1]
        self._take("(")
        while self._peek()[1] != ")":
            self.port_order.append(self._take(kind="name")[1])
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        while True:
            kind, value, line = self._peek()
            if value == "endmodule":
                self._take()
                break
            if value in ("input", "output", "inout", "wire"):
                self._declaration()
            elif kind == "name" and value not in ("assign", "module", "reg"):
                self._instance()
            else:
                self._fail(line, "cannot parse")
        if self._peek()[0] != "end":
            self._fail(self._peek()[2], "cannot parse (one flat module expected)")

    def _range(self):
        self._take("[")
        high = int(self._take(kind="number")[1])
        self._take(":")
        low = int(self._take(kind="number")[1])
        self._take("]")
        return high, low

    def _declaration(self):
        direction = self._take()[1]
        width = self._range() if self._peek()[1] == "[" else None
        while True:
            name = self._take(kind="name")[1]
            self.widths[name] = width
            if direction != "wire":
                self.ports[name] = direction
            if self._peek()[1] == ",":
                self._take(",")
                continue
            self._take(";")
            break

    def _bits(self, name, line):
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def _expression(self):
        kind, value, line = self._peek()
        if value == "{":
            self._take("{")
            bits = []
            while True:
                bits.extend(self._expression())
                if self._peek()[1] == ",":
                    self._take(",")
                    continue
                self._take("}")
                return bits
        if kind == "const":
            self._take()
            size, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), base)
            return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]
        if kind == "name":
            self._take()
            if self._peek()[1] == "[":
                self._take("[")
                high = int(self._take(kind="number")[1])
                if self._peek()[1] == ":":
                    self._take(":")
                    low = int(self._take(kind="number")[1])
                    self._take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self._take("]")
                return [f"{value}[{high}]"]
            return self._bits(value, line)
        self._fail(line, "cannot parse")

    def _instance(self):
        _, master, line = self._take(kind="name")
        name = self._take(kind="name")[1]
        if master not in self.masters:
            raise NetlistError(f"{self.path} line {line}: no LEF for master {master} of instance {name}, "
                               "so its pin directions are unknown")
        pins = self.masters[master]["pins"]
        connections = {}
        self._take("(")
        while self._peek()[1] != ")":
            self._take(".")
            pin = self._take(kind="name")[1]
            self._take("(")
            bits = [] if self._peek()[1] == ")" else self._expression()
            self._take(")")
            if pin in pins:
                names = [pin]
            else:
                indices = sorted((int(bit[len(pin) + 1:-1]) for bit in pins
                                  if bit.startswith(pin + "[") and bit.endswith("]")), reverse=True)
                names = [f"{pin}[{index}]" for index in indices]
            if not names:
                raise NetlistError(f"{self.path} line {line}: master {master} has no pin {pin} (instance {name})")
            if bits and len(bits) != len(names):
                raise NetlistError(f"{self.path} line {line}: pin {pin} of {name} is {len(names)} bits wide "
                                   f"but is given {len(bits)}")
            for bit_pin, net in zip(names, bits):
                if pins[bit_pin]["direction"] not in ("INPUT", "OUTPUT", "INOUT"):
                    raise NetlistError(f"{self.path} line {line}: pin {bit_pin} of master {master} has no direction")
                connections[bit_pin] = net
            if self._peek()[1] == ",":
                self._take(",")
        self._take(")")
        self._take(";")
        if name in self.instances:
            raise NetlistError(f"{self.path} line {line}: instance {name} appears twice")
        self.instances[name] = (master, connections)

    def _connect(self):
        for port, direction in self.ports.items():
            for bit in self._bits(port, 0):
                if direction == "input":
                    self.drivers[bit] = ("port", bit)
                else:
                    self.sinks[bit].append(("port", bit))
        for name, (master, connections) in self.instances.items():
            pins = self.masters[master]["pins"]
            for pin, net in connections.items():
                if net.startswith("1'b"):
                    continue
                if pins[pin]["direction"] == "OUTPUT":
                    if net in self.drivers:
                        raise NetlistError(f"{self.path}: net {net} has two drivers, {self.drivers[net]} and {name}/{pin}")
                    self.drivers[net] = (name, pin)
                else:
                    self.sinks[net].append((name, pin))

    def nets(self, instance, direction):
        master, connections = self.instances[instance]
        pins = self.masters[master]["pins"]
        return [(pin, net) for pin, net in connections.items() if pins[pin]["direction"] == direction]

    def net(self, instance, pin):
        return self.instances[instance][1].get(pin)


# Cell kinds

def cell_kind(masters, master, partition_masters):
    if master in partition_masters:
        return "partition"
    if masters[master]["class"] == "BLOCK":
        return "macro"
    stem = master.split("_ASAP7")[0]
    if stem.startswith("ICG"):
        return "gate"
    if stem.startswith(("SDFH", "SDFL")):
        return "scan"
    if stem.startswith(("DFF", "ASYNC_DFF", "DHL", "DLL")):
        return "register"
    if stem.startswith(("BUF", "HB")):
        return "buffer"
    if stem.startswith(("INV", "CKINV")):
        return "inverter"
    if stem.startswith(("TIEHI", "TIELO")):
        return "tie"
    if stem.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


class Level:
    def __init__(self, name, netlist, masters, partition_masters, functions, modes):
        self.name = name
        self.netlist = netlist
        self.masters = masters
        self.functions = functions
        self.kinds = {instance: cell_kind(masters, master, partition_masters)
                      for instance, (master, _) in netlist.instances.items()}
        self.groups = {}
        self.modes = {}
        for mode, constants in modes.items():
            ports = {}
            for pattern, value in constants:
                for port, direction in netlist.ports.items():
                    for bit in netlist._bits(port, 0):
                        if direction == "input" and (fnmatch.fnmatchcase(bit, pattern) or fnmatch.fnmatchcase(port, pattern)):
                            ports[bit] = value
            self.modes[mode] = self._propagate(ports)
        self.mode = None
        self.forward_memo = {mode: {} for mode in self.modes}
        self.backward_memo = {mode: {} for mode in self.modes}
        self.live_memo = {}

    def function(self, instance, pin):
        master = self.netlist.instances[instance][0]
        function = self.functions.get(master, {}).get(pin)
        if function is None:
            raise NetlistError(f"{self.name}: no Liberty function for {master} pin {pin} (instance {instance})")
        return function

    # Constant nets of one mode from its constant ports
    def _propagate(self, ports):
        constants = {bit: value for bit, value in ports.items()}
        queue = list(constants)
        while queue:
            net = queue.pop()
            for instance, pin in self.netlist.sinks.get(net, []):
                if instance == "port" or self.kinds[instance] not in ("buffer", "inverter", "logic"):
                    continue
                for output, out_net in self.netlist.nets(instance, "OUTPUT"):
                    if out_net in constants:
                        continue
                    names, evaluate = self.function(instance, output)
                    known = {}
                    free = []
                    for name in names:
                        value = constants.get(self.netlist.net(instance, name))
                        if value is None:
                            free.append(name)
                        else:
                            known[name] = value
                    values = set()
                    for combination in range(1 << len(free)):
                        known.update({name: (combination >> index) & 1 for index, name in enumerate(free)})
                        values.add(evaluate(**known))
                        if len(values) > 1:
                            break
                    if len(values) == 1:
                        constants[out_net] = values.pop()
                        queue.append(out_net)
        return constants

    # Whether an input pin reaches an output of its cell in the current mode
    def live(self, instance, pin, output):
        constants = self.modes[self.mode]
        names, evaluate = self.function(instance, output)
        if pin not in names:
            return False
        fixed = tuple((name, constants[self.netlist.net(instance, name)]) for name in names
                      if name != pin and self.netlist.net(instance, name) in constants)
        if not fixed:
            return True
        key = (self.netlist.instances[instance][0], output, pin, fixed)
        if key not in self.live_memo:
            known = dict(fixed)
            free = [name for name in names if name != pin and name not in known]
            result = False
            for combination in range(1 << len(free)):
                known.update({name: (combination >> index) & 1 for index, name in enumerate(free)})
                if evaluate(**known, **{pin: 0}) != evaluate(**known, **{pin: 1}):
                    result = True
                    break
            self.live_memo[key] = result
        return self.live_memo[key]

    def scan_enable(self, instance):
        return self.modes[self.mode].get(self.netlist.net(instance, "SE"))

    # Gate group of a flop
    def group(self, instance):
        if instance in self.groups:
            return self.groups[instance]
        net = self.netlist.net(instance, "CLK")
        seen = set()
        while True:
            if net is None or net in seen:
                raise NetlistError(f"{self.name}: the clock of {instance} cannot be walked back at net {net}")
            seen.add(net)
            driver = self.netlist.drivers.get(net)
            if driver is None:
                raise NetlistError(f"{self.name}: clock net {net} of {instance} has no driver")
            if driver[0] == "port":
                group = f"free {driver[1]}"
                break
            kind = self.kinds[driver[0]]
            if kind == "gate" and driver[1] == "GCLK":
                group = driver[0]
                break
            if kind in ("buffer", "inverter"):
                inputs = self.netlist.nets(driver[0], "INPUT")
                net = inputs[0][1] if len(inputs) == 1 else None
                continue
            raise NetlistError(f"{self.name}: the clock of {instance} passes {driver[0]} "
                               f"({self.netlist.instances[driver[0]][0]}), neither a repeater nor a clock gate")
        self.groups[instance] = group
        return group

    # Cone tracing
    def _forward_step(self, net):
        leaves = set()
        children = []
        for sink in self.netlist.sinks.get(net, []):
            instance, pin = sink
            if instance == "port":
                leaves.add(("output port", pin))
                continue
            kind = self.kinds[instance]
            if kind in ("buffer", "inverter", "logic"):
                children.extend(out for output, out in self.netlist.nets(instance, "OUTPUT")
                                if not out.startswith("1'b") and self.live(instance, pin, output))
            elif kind == "scan" and pin == "SI":
                if self.scan_enable(instance) != 0:
                    leaves.add(("SI", self.group(instance)))
            elif kind == "scan" and pin == "D":
                if self.scan_enable(instance) != 1:
                    leaves.add(("D",))
            elif kind == "register" and pin == "D":
                leaves.add(("D",))
            elif kind == "macro":
                leaves.add(("macro input", instance))
            elif kind == "partition":
                leaves.add(("partition input", instance, pin))
            elif kind == "gate" and pin == "ENA":
                leaves.add(("gate enable", instance))
            elif kind in ("scan", "gate") and pin == "SE":
                leaves.add(("scan enable", instance))
            else:
                leaves.add(("other", f"{instance}/{pin} ({self.netlist.instances[instance][0]})"))
        return leaves, children

    def _backward_step(self, net):
        if net.startswith("1'b") or net in self.modes[self.mode]:
            return {("constant",)}, []
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return {("undriven", net)}, []
        instance, pin = driver
        if instance == "port":
            return {("input port", pin)}, []
        kind = self.kinds[instance]
        if kind in ("buffer", "inverter", "logic"):
            return set(), [source for input_pin, source in self.netlist.nets(instance, "INPUT")
                           if self.live(instance, input_pin, pin)]
        if kind in ("scan", "register"):
            return {("flop", self.group(instance))}, []
        if kind == "macro":
            return {("macro output", instance)}, []
        if kind == "partition":
            return {("partition output", instance, pin)}, []
        if kind == "tie":
            return {("constant",)}, []
        return {("other", f"{instance}/{pin} ({self.netlist.instances[instance][0]})")}, []

    def cone(self, net, forward):
        result = set()
        for mode in self.modes:
            self.mode = mode
            result |= self._cone(net, forward)
        return frozenset(result)

    def _cone(self, net, forward):
        memo = (self.forward_memo if forward else self.backward_memo)[self.mode]
        step = self._forward_step if forward else self._backward_step
        if net in memo:
            return memo[net]
        open_nets = set()
        stack = [(net, None)]
        while stack:
            current, state = stack.pop()
            if current in memo:
                continue
            if state is None:
                if current in open_nets:
                    raise NetlistError(f"{self.name}: combinational loop through net {current}")
                leaves, children = step(current)
                open_nets.add(current)
                stack.append((current, (leaves, children)))
                for child in children:
                    if child not in memo:
                        if child in open_nets:
                            raise NetlistError(f"{self.name}: combinational loop through net {child}")
                        stack.append((child, None))
            else:
                leaves, children = state
                result = set(leaves)
                for child in children:
                    result |= memo[child]
                memo[current] = frozenset(result)
                open_nets.discard(current)
        return memo[net]

    # Classes of one hold buffer
    def classify(self, instance):
        inputs = self.netlist.nets(instance, "INPUT")
        outputs = self.netlist.nets(instance, "OUTPUT")
        master = self.netlist.instances[instance][0]
        if self.kinds[instance] != "buffer" or len(inputs) != 1 or len(outputs) != 1:
            raise NetlistError(f"{self.name}: hold buffer {instance} ({master}) is not a one-input buffer")
        ends = self.cone(outputs[0][1], True)
        starts = self.cone(inputs[0][1], False)
        end_kinds = {leaf[0] for leaf in ends}
        start_kinds = {leaf[0] for leaf in starts}
        others = [leaf for leaf in ends | starts if leaf[0] in ("other", "undriven")]
        if others:
            raise NetlistError(f"{self.name}: hold buffer {instance} fits no class: it reaches "
                               f"{others[0][0]} {others[0][1]}")
        if not ends:
            raise NetlistError(f"{self.name}: hold buffer {instance} fits no class: it reaches no endpoint")
        boundary = sorted(" ".join(leaf[1:]) for leaf in ends | starts
                          if leaf[0] in ("input port", "output port", "partition input", "partition output"))
        candidates = set()
        if boundary:
            candidates.add(4)
        if "macro input" in end_kinds:
            candidates.add(3)
        start_groups = {leaf[1] for leaf in starts if leaf[0] == "flop"}
        end_groups = {leaf[1] for leaf in ends if leaf[0] == "SI"}
        if end_groups and start_groups:
            candidates.add(1 if len(start_groups | end_groups) == 1 else 2)
        if "D" in end_kinds and ("flop" in start_kinds or "macro output" in start_kinds):
            candidates.add(5)
        if not candidates:
            raise NetlistError(f"{self.name}: hold buffer {instance} fits no class: endpoints "
                               f"{sorted(end_kinds)}, startpoints {sorted(start_kinds) or 'none'}")
        chosen = next(number for number in PRECEDENCE if number in candidates)
        also = [kind for kind in ("gate enable", "scan enable") if kind in end_kinds]
        return {
            "instance": instance,
            "master": master,
            "class": chosen,
            "candidates": sorted(candidates) + also,
            "by_precedence": len(candidates) + len(also) > 1,
            "ends": ends,
            "starts": starts,
            "boundary": boundary,
            "groups": sorted(start_groups | end_groups),
        }

    # Scan chains
    def _chain_targets(self, net):
        targets = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.netlist.sinks.get(current, []):
                if instance == "port":
                    if pin.startswith("scan_out["):
                        targets.append(("port", pin, inversions))
                    continue
                kind = self.kinds[instance]
                if kind in ("buffer", "inverter"):
                    for _, out in self.netlist.nets(instance, "OUTPUT"):
                        queue.append((out, inversions + (kind == "inverter")))
                elif kind == "scan" and pin == "SI":
                    targets.append(("flop", instance, inversions))
                elif kind == "partition" and pin.startswith("scan_in["):
                    targets.append(("partition", f"{instance} {pin}", inversions))
        return targets

    def chains(self, partition_chains=None):
        result = []
        width = self.netlist.widths.get("scan_in")
        if "scan_in" not in self.netlist.ports:
            raise NetlistError(f"{self.name}: no scan_in port")
        placed = {}
        for port in self.netlist._bits("scan_in", 0):
            index = int(port[len("scan_in["):-1]) if width else 0
            members = []
            net = port
            polarity = 0
            end = None
            while end is None:
                targets = self._chain_targets(net)
                if len(targets) != 1:
                    where = members[-1]["name"] if members else port
                    state = "stops" if not targets else "branches to " + ", ".join(t[1] for t in targets)
                    raise NetlistError(f"{self.name}: chain {index} {state} after {where} (net {net})")
                kind, name, inversions = targets[0]
                polarity += inversions
                if kind == "port":
                    end = name
                    break
                if kind == "flop":
                    if name in placed:
                        raise NetlistError(f"{self.name}: flop {name} is on chain {placed[name]} and chain {index}")
                    placed[name] = index
                    outputs = [(pin, out) for pin, out in self.netlist.nets(name, "OUTPUT") if pin in ("Q", "QN")]
                    if len(outputs) != 1:
                        raise NetlistError(f"{self.name}: scan flop {name} has {len(outputs)} connected outputs")
                    members.append({"kind": "flop", "name": name, "group": self.group(name),
                                    "inversions": polarity})
                    polarity += outputs[0][0] == "QN"
                    net = outputs[0][1]
                else:
                    instance, pin = name.split()
                    entered = int(pin[len("scan_in["):-1])
                    out = self.netlist.net(instance, f"scan_out[{entered}]")
                    if out is None:
                        raise NetlistError(f"{self.name}: {instance} scan_out[{entered}] is not connected")
                    through = None
                    if partition_chains is not None:
                        through = partition_chains[entered]["inversions"]
                    members.append({"kind": "partition", "name": instance, "chain": entered,
                                    "inversions": polarity})
                    if through is None:
                        polarity = None
                        break
                    polarity += through
                    net = out
            if polarity is None:
                raise NetlistError(f"{self.name}: chain {index} passes a partition whose chains were not read")
            flops = [member for member in members if member["kind"] == "flop"]
            links = sum(1 for first, second in zip(members, members[1:])
                        if first["kind"] == second["kind"] == "flop" and first["group"] != second["group"])
            result.append({"index": index, "input": port, "output": end, "members": members,
                           "flops": len(flops), "links": links, "inversions": polarity,
                           "groups": len({member["group"] for member in flops})})
        result.sort(key=lambda chain: chain["index"])
        scan_flops = [instance for instance, kind in self.kinds.items() if kind == "scan"]
        unplaced = sorted(set(scan_flops) - set(placed))
        return result, unplaced


# Measured inputs

def read_table(path, key, columns, label):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {label} {path}: {error}")
    if not lines:
        raise NetlistError(f"{label} {path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in [key] + columns if column not in header]
    if missing:
        raise NetlistError(f"{label} {path} has no column {missing[0]}")
    table = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise NetlistError(f"{label} {path} line {number}: {len(fields)} fields, {len(header)} expected")
        row = dict(zip(header, fields))
        table[row[key]] = row
    return table


def attach_measures(level, records, delays_path, power_path):
    delays = read_table(delays_path, "instance", ["master", "rise_ps", "fall_ps"], "delay table")
    power = None
    if power_path != "none":
        power = read_table(power_path, "instance", ["cell", "total_w"], "power instance table")
    for record in records:
        name = record["instance"]
        row = delays.get(name)
        if row is None:
            raise NetlistError(f"{level.name}: delay table {delays_path} has no row for {name}")
        if row["master"] != record["master"]:
            raise NetlistError(f"{level.name}: {name} is {record['master']} in the netlist and {row['master']} "
                               f"in the delay table")
        record["delay"] = (float(row["rise_ps"]) + float(row["fall_ps"])) / 2
        record["area"] = level.masters[record["master"]]["area"]
        if power is not None:
            row = power.get(name)
            if row is None:
                raise NetlistError(f"{level.name}: power table {power_path} has no row for {name}")
            if row["cell"] != record["master"]:
                raise NetlistError(f"{level.name}: {name} is {record['master']} in the netlist and {row['cell']} "
                                   f"in the power table, so the table is of another layout")
            record["power"] = float(row["total_w"]) * 1e6
        else:
            record["power"] = None
    extra = sorted(set(delays) - {record["instance"] for record in records})
    if extra:
        raise NetlistError(f"{level.name}: delay table lists {extra[0]}, which is no hold buffer of the netlist")


# Reports

def other_side(levels, records):
    """Mark each class 4 buffer whose boundary pin is also repaired on the other side."""
    partition = levels.get("partition")
    top = levels.get("top")
    if not partition or not top:
        for record in records.get("partition", []) + records.get("top", []):
            record["other_side"] = "not read"
        return
    partition_pins = collections.defaultdict(int)
    for record in records["partition"]:
        if record["class"] == 4:
            for pin in record["boundary"]:
                partition_pins[pin.split()[0]] += 1
    top_pins = collections.defaultdict(int)
    for record in records["top"]:
        if record["class"] == 4:
            for pin in record["boundary"]:
                words = pin.split()
                if len(words) == 2:
                    top_pins[words[1]] += 1
    for record in records["partition"]:
        if record["class"] == 4:
            both = [pin.split()[0] for pin in record["boundary"] if top_pins.get(pin.split()[0])]
            record["other_side"] = "both sides: " + " ".join(both) if both else "this side only"
    for record in records["top"]:
        if record["class"] == 4:
            partition_boundary = [pin.split()[1] for pin in record["boundary"] if len(pin.split()) == 2]
            both = [pin for pin in partition_boundary if partition_pins.get(pin)]
            if both:
                record["other_side"] = "both sides: " + " ".join(both)
            elif partition_boundary:
                record["other_side"] = "this side only"
            else:
                record["other_side"] = "top port"
    return partition_pins, top_pins


def class_rows(records):
    rows = []
    for number in sorted(CLASS_NAMES):
        chosen = [record for record in records if record["class"] == number]
        power = [record["power"] for record in chosen]
        rows.append({
            "class": number,
            "name": CLASS_NAMES[number],
            "cells": len(chosen),
            "area": sum(record["area"] for record in chosen),
            "delay": sum(record["delay"] for record in chosen),
            "power": None if any(value is None for value in power) else sum(power),
            "precedence": sum(record["by_precedence"] for record in chosen),
        })
    return rows


def write_reports(level, records, chains, unplaced, out_base, header_lines, power_path):
    rows = class_rows(records)
    total_power = None if power_path == "none" else sum(record["power"] for record in records)
    with open(out_base + ".tsv", "w") as stream:
        stream.write("instance\tmaster\tclass\tcandidates\tby_precedence\tarea_um2\tdelay_ps\tpower_uw\t"
                     "groups\tboundary\tother_side\n")
        for record in sorted(records, key=lambda record: int(record["instance"][4:])):
            power = "" if record["power"] is None else f"{record['power']:.4f}"
            stream.write(f"{record['instance']}\t{record['master']}\t{record['class']}\t"
                         f"{','.join(map(str, record['candidates']))}\t{int(record['by_precedence'])}\t"
                         f"{record['area']:.5f}\t{record['delay']:.2f}\t{power}\t{' | '.join(record['groups'])}\t"
                         f"{' '.join(record['boundary'])}\t{record.get('other_side', '')}\n")
    with open(out_base + ".txt", "w") as stream:
        for line in header_lines:
            stream.write(line + "\n")
        stream.write("\n" + DEFINITIONS + "\n")
        stream.write(f"Hold buffers: {len(records)}, decided by precedence: "
                     f"{sum(record['by_precedence'] for record in records)}\n")
        if power_path == "none":
            stream.write("Power: no sign-off power instance table was given for this level\n")
        else:
            stream.write(f"Power: {power_path}\n")
        stream.write("\n")
        stream.write(f"{'class':<40} {'cells':>6} {'area_um2':>10} {'delay_ps':>11} {'power_uW':>10} {'precedence':>11}\n")
        for row in rows:
            power = "-" if row["power"] is None else f"{row['power']:.2f}"
            stream.write(f"{str(row['class']) + ' ' + row['name']:<40} {row['cells']:>6} {row['area']:>10.2f} "
                         f"{row['delay']:>11.1f} {power:>10} {row['precedence']:>11}\n")
        power = "-" if total_power is None else f"{total_power:.2f}"
        stream.write(f"{'all':<40} {len(records):>6} {sum(r['area'] for r in records):>10.2f} "
                     f"{sum(r['delay'] for r in records):>11.1f} {power:>10}\n\n")
        border = [record for record in records if record["class"] == 4]
        sides = collections.Counter(record.get("other_side", "").split(":")[0] for record in border)
        stream.write("Class 4 by the other side of the partition boundary:\n")
        for side, count in sorted(sides.items()):
            stream.write(f"  {side}: {count}\n")
        buses = collections.defaultdict(lambda: [set(), set()])
        for record in border:
            both = record.get("other_side", "").partition(": ")[2].split()
            for pin in record["boundary"]:
                bus = re.sub(r"\[\d+\]$", "", pin)
                buses[bus][0].add(record["instance"])
                if pin.split()[-1] in both:
                    buses[bus][1].add(record["instance"])
        stream.write("Class 4 by boundary pin bus (buffers reaching it, of them repaired on both sides):\n")
        for bus, (names, both) in sorted(buses.items()):
            stream.write(f"  {bus}: {len(names)}, {len(both)}\n")
        pairs = collections.Counter(" -> ".join(record["groups"]) if len(record["groups"]) > 1 else record["groups"][0]
                                    for record in records if record["class"] in (1, 2))
        stream.write("Scan link buffers by gate groups met:\n")
        for pair, count in pairs.most_common():
            stream.write(f"  {pair}: {count}\n")
        stream.write("\nChains (flops, links between gate groups, gate groups met):\n")
        for chain in chains:
            passes = [f"{member['name']} chain {member['chain']}" for member in chain["members"]
                      if member["kind"] == "partition"]
            through = f", through {', '.join(passes)}" if passes else ""
            stream.write(f"  chain {chain['index']} {chain['input']} -> {chain['output']}: {chain['flops']} flops, "
                         f"{chain['links']} links between groups, {chain['groups']} groups{through}\n")
        stream.write(f"Scan flops on no chain: {len(unplaced)}\n")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Sort the hold buffers of routed netlists by the path they repair.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEF files")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "NETLIST", "DELAYS", "POWER"),
                        help="level name, routed netlist, delay table, power instance table or none")
    parser.add_argument("--partition", default="plane_decoder", help="module name of the partition")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell Liberty files, for the cell functions")
    parser.add_argument("--modes", nargs="+", action="append", required=True, metavar=("NAME", "SDC"),
                        help="level name and the constraints of each mode, whose case analysis is applied")
    parser.add_argument("--report-dir", required=True)
    parser.add_argument("--label", default="", help="build and commit of the layouts, for the report header")
    arguments = parser.parse_args()

    try:
        masters = read_lef(arguments.lef)
        functions = read_functions(arguments.liberty)
        print(f"hold breakdown: read {len(masters)} LEF masters and the functions of {len(functions)} cells")
        modes = {}
        for name, *sdc_files in arguments.modes:
            modes[name] = {sdc: read_case_analysis(sdc) for sdc in sdc_files}
        levels = {}
        for name, netlist_path, delays_path, power_path in arguments.level:
            netlist = Netlist(netlist_path, masters)
            if netlist.module != name:
                raise NetlistError(f"{netlist_path} holds module {netlist.module}, not {name}")
            role = "partition" if name == arguments.partition else "top"
            partition_masters = set() if role == "partition" else {arguments.partition}
            if name not in modes:
                raise NetlistError(f"no constraints given for the modes of {name}")
            level = Level(name, netlist, masters, partition_masters, functions, modes[name])
            for sdc, constants in level.modes.items():
                print(f"hold breakdown: {name}: {len(constants)} constant nets under the case analysis of {sdc}")
            level.paths = (netlist_path, delays_path, power_path)
            levels[role] = level
            print(f"hold breakdown: read {netlist_path}: {len(netlist.instances)} instances")

        records = {}
        for role, level in levels.items():
            holds = sorted(instance for instance in level.netlist.instances if HOLD_NAME.match(instance))
            records[role] = [level.classify(instance) for instance in holds]
            counts = collections.Counter(record["class"] for record in records[role])
            print(f"hold breakdown: {level.name}: {len(holds)} hold buffers, by class "
                  + ", ".join(f"{number}: {counts.get(number, 0)}" for number in sorted(CLASS_NAMES)))

        for role, level in levels.items():
            attach_measures(level, records[role], level.paths[1], level.paths[2])
        other_side(levels, records)

        partition_chains = None
        if "partition" in levels:
            chains, unplaced = levels["partition"].chains()
            partition_chains = {chain["index"]: chain for chain in chains}
            levels["partition"].chain_result = (chains, unplaced)
        if "top" in levels:
            levels["top"].chain_result = levels["top"].chains(partition_chains)

        failed = False
        for role, level in levels.items():
            chains, unplaced = level.chain_result
            header = [f"Hold repair by cause: {level.name}",
                      f"Generated by scripts/hold_breakdown.py from {level.paths[0]}",
                      f"Delays: {level.paths[1]}"]
            if arguments.label:
                header.append(f"Layouts: {arguments.label}")
            base = f"{arguments.report_dir}/hold_breakdown_{level.name}"
            rows = write_reports(level, records[role], chains, unplaced, base, header, level.paths[2])
            for row in rows:
                power = "-" if row["power"] is None else f"{row['power']:.2f}"
                print(f"hold breakdown: {level.name}: FIGURE class {row['class']} cells {row['cells']} "
                      f"area_um2 {row['area']:.2f} delay_ps {row['delay']:.1f} power_uw {power} "
                      f"by_precedence {row['precedence']}")
            for chain in chains:
                print(f"hold breakdown: {level.name}: FIGURE chain {chain['index']} flops {chain['flops']} "
                      f"links_between_groups {chain['links']}")
            if unplaced:
                print(f"hold breakdown: {level.name}: FAIL: {len(unplaced)} scan flops on no chain, first {unplaced[0]}")
                failed = True
            print(f"hold breakdown: wrote {base}.txt and {base}.tsv")
    except NetlistError as error:
        print(f"hold breakdown: FAIL: {error}")
        return 1
    if failed:
        return 1
    print("hold breakdown: PASS: every hold buffer classified")
    return 0


if __name__ == "__main__":
    sys.exit(main())

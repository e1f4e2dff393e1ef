#!/usr/bin/env python3
# C13 change description from a routed base
import glob
import os
import itertools
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from eco_trace import Netlist

# Arguments: the base netlist, its DEF, the partition view at SS and the file to write
netlist_path, def_path, partition_lib, out = sys.argv[1:5]
L = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")
libs = sorted(set(glob.glob(f"{L}/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*")) | {f"{L}/fakeregfile_128x64.lib", partition_lib})
n = Netlist(netlist_path, libs, 2048, 1)
X = "u_crossing_reset"

# Places of the instances
places = {}
with open(def_path) as stream:
    inside = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            m = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if m:
                places[m.group(1).replace("\\", "")] = (int(m.group(2)), int(m.group(3)))
print(f"{len(places)} placed instances")


def fail(message):
    sys.exit(f"make_changes: {message}")


def register_of(reached):
    name = reached.rsplit("/", 1)[0]
    return re.sub(r"(\$.*|_reg.*)$", "", name)


def pin(inst, p):
    return n.instances[inst][1][p]


def nets_of(expr):
    v = n.value(expr)
    if v in (0, n.mask):
        fail(f"{expr} is constant on the random patterns")
    true = [net for net, pol in n.matches(v) if pol == "true"]
    inverted = [net for net, pol in n.matches(v) if pol == "inverted"]
    return true, inverted


def one_net(expr, inverted=False):
    true, inv = nets_of(expr)
    found = inv if inverted else true
    if len(found) != 1:
        fail(f"{'inverted' if inverted else 'true'} {expr}: {len(found)} nets {found}")
    return found[0]


def check_d(flop, expr):
    d = pin(flop, "D")
    if n.values[d] != n.value(expr):
        fail(f"{flop}/D ({d}) is not {expr}")
    return d


r = lambda name: f"r('{X}.{name}')"
CRN, CIR, PPS, PRN, PIR, PC, CRS = (r(s) for s in ["clk_request_n", "clk_in_reset", "u_pclk_phase_sync.q",
                                                   "pclk_request_n", "pclk_in_reset", "pclk_cleared",
                                                   "u_clk_ready_sync.q"])
TM = "p('test_mode')"


def qn(register, expr):
    net = pin(n.flop(f"{X}.{register}"), "QN")
    if n.values[net] != n.value(f"~{expr}"):
        fail(f"{register}/QN is not ~{expr}")
    return net


def derived(net, source):
    """A net that an inverter or buffer drives from source."""
    driver = n.drivers.get(net)
    return driver and set(n.instances[driver[0]][1].values()) == {net, source}


s = {}
s["CIR_N"] = qn("clk_in_reset", CIR)
s["PPS_N"] = qn("u_pclk_phase_sync.q", PPS)
s["CRS_N"] = qn("u_clk_ready_sync.q", CRS)
s["PC_N"] = qn("pclk_cleared", PC)
s["PC"] = one_net(PC)
s["PIR"] = one_net(PIR)
s["CORE_READY"] = one_net(f"{CRS} & ~{PIR} & {PRN}")
s["PIR_FLOP"], s["PC_FLOP"] = n.flop(f"{X}.pclk_in_reset"), n.flop(f"{X}.pclk_cleared")
s["PIR_D"] = check_d(s["PIR_FLOP"], f"~{PRN} | ({PIR} & ~{PC})")
s["PC_D"] = check_d(s["PC_FLOP"], f"{PIR} & (~{CRS} | {PC})")
tm_true, tm_inverted = nets_of(TM)


def upper_nets(names):
    """The nets among names that have wire or vias above M4 in the base DEF."""
    found = set()
    inside = False
    current = None
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("NETS"):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            m = re.match(r"\s*-\s+(\S+)", line)
            if m:
                current = m.group(1).replace("\\", "")
            if current in names and re.search(r"\b(M[5-9]|V[4-8]\w*|VIA[4-8]\w*)\b", line):
                found.add(current)
    return found
# Reuse the inverters that the reset bypasses already have
tm_inverted = [net for net in tm_inverted if n.drivers.get(net, ("", ""))[0].endswith("u_mode")]
# Keep the router off the held layers: a net that has wire there gains no branch
high = upper_nets(set(tm_true) | set(tm_inverted))
print(f"test_mode nets with wire above M4: {sorted(high)}")
# and one that reaches a partition's pin is left alone too, since its pin lies on the held layers.
on_macro = {net for net in set(tm_true) | set(tm_inverted)
            if any("ASAP7" not in n.instances[inst][0] for inst, _ in n.loads.get(net, []))}
print(f"test_mode nets on a macro pin: {sorted(on_macro)}")
high |= on_macro
tm_true = [net for net in tm_true if net not in high and net in n.drivers]
tm_inverted = [net for net in tm_inverted if net not in high]
if not tm_inverted:
    fail("no inverted test_mode net without wire above M4")

# Loads of clk_request_n into the core side, in either polarity
core_side = {f"{X}.clk_in_reset", f"{X}.clk_ready"}
crn_true, crn_inverted = nets_of(CRN)
crn_moves = {}
for polarity, nets in (("true", crn_true), ("inverted", crn_inverted)):
    for net in nets:
        if any(derived(net, other) for other in crn_true + crn_inverted):
            continue
        for inst, p in n.loads.get(net, []):
            regs = {register_of(x) for x in n.fanout(inst, p)}
            if p not in ("SI", "SE") and regs & core_side:
                crn_moves.setdefault((polarity, net), []).append((inst, p))
            else:
                print(f"keep {inst}/{p} on {net}: {sorted(regs)[:4]}")
if len(crn_moves) != 1:
    fail(f"clk_request_n reaches the core side on {len(crn_moves)} nets: {crn_moves}")
(crn_polarity, s["CRN"]), moves_crn = next(iter(crn_moves.items()))

# Loads of the ready flag, and the loads of pclk_in_reset into the APB slave alone
moves_ready = []
for inst, p in n.loads[s["CORE_READY"]]:
    if p in ("SI", "SE"):
        fail(f"core ready drives {inst}/{p}")
    moves_ready.append((inst, p))
moves_access = []
pir_true, pir_inverted = nets_of(PIR)
for net in pir_true + pir_inverted:
    for inst, p in n.loads.get(net, []):
        if p in ("SI", "SE") or inst == n.drivers.get(s["PIR"], ("",))[0]:
            continue
        regs = {register_of(x) for x in n.fanout(inst, p)}
        apb = bool(regs) and all(reg.startswith("u_apb_slave.") for reg in regs)
        if net == s["PIR"] and apb:
            moves_access.append((inst, p))
        elif apb and not derived(net, s["PIR"]):
            fail(f"{inst}/{p} takes pclk_in_reset inverted into the APB slave")
        elif net == s["PIR"]:
            print(f"keep {inst}/{p} on {net}: {sorted(regs)[:4]}")
if not moves_access:
    fail("no load of pclk_in_reset reaches the APB slave alone")

# Spare roles: function, inputs (roles, TM, FM or base nets) and loads of the output
# The clk side's request takes the polarity of the base net whose loads it replaces.
# test_mode itself comes from an inverter on the bypass's inverted net, since the buffered test_mode
# nets run far on the upper layers.
roles = {}
roles["test_mode"] = ("inv", ["FM"], ["not_ready"] + (["phase"] if crn_polarity == "true" else []))
if crn_polarity == "true":
    roles["phase"] = ("nand2", ["test_mode", s["CIR_N"]], ["request"])
    roles["request"] = ("oa21", ["phase", s["PPS_N"], s["CRN"]], moves_crn)
else:
    roles["phase"] = ("nor2", ["FM", s["PPS_N"]], ["request"])
    roles["request"] = ("ao21", ["phase", s["CIR_N"], s["CRN"]], moves_crn)
roles["not_ready"] = ("and2", ["test_mode", s["CRS_N"]], ["access_n", "in_reset", "cleared"])
roles["in_reset"] = ("ao21", ["not_ready", s["PC_N"], s["PIR_D"]], [(s["PIR_FLOP"], "D")])
roles["cleared"] = ("ao21", ["not_ready", s["PC"], s["PC_D"]], [(s["PC_FLOP"], "D")])
roles["ready"] = ("oa21", ["FM", s["PC_N"], s["CORE_READY"]], moves_ready)
roles["access_n"] = ("nor2", [s["PIR"], "not_ready"], ["access"])
roles["access"] = ("inv", ["access_n"], moves_access)

# Cells that serve each function, with their input pins
# An AND-OR spare serves as an AND gate with its other inputs left on the tie net, and the two-pair
# AND-OR as a one-pair one with both B pins on the same net.
CELLS = {
    "nand2": {"nand2": ["A", "B"]},
    "nor2": {"nor2": ["A", "B"]},
    "inv": {"inv0": ["A"], "inv1": ["A"]},
    "oa21": {"oa21": ["A1", "A2", "B"]},
    "ao21": {"ao21": ["A1", "A2", "B"], "ao22": ["A1", "A2", ("B1", "B2")]},
    "and2": {"ao21": ["A1", "A2"], "ao22": ["A1", "A2"]},
}


def place_of_net(net):
    points = []
    if net in n.drivers and n.drivers[net][0] in places:
        points.append(places[n.drivers[net][0]])
    points += [places[inst] for inst, _ in n.loads.get(net, []) if inst in places]
    return points


def hpwl(points):
    xs = [x for x, _ in points]; ys = [y for _, y in points]
    return max(xs) - min(xs) + max(ys) - min(ys) if points else 0


def cost(at):
    """Half perimeter of every net that the change touches, with the spares at their places."""
    extra = {}
    for role, (kind, inputs, loads) in roles.items():
        for net in inputs:
            extra.setdefault(net, []).append(at[role])
        for load in loads:
            extra.setdefault(role, []).append(at[load] if isinstance(load, str) else places[load[0]])
        extra.setdefault(role, []).append(at[role])
    total = 0
    choice = {}
    for net, points in extra.items():
        if net in ("TM", "FM"):
            best = min(tm_true if net == "TM" else tm_inverted, key=lambda c: hpwl(place_of_net(c) + points))
            choice[net] = best
            total += hpwl(place_of_net(best) + points)
        elif net in roles:
            total += hpwl(points)
        else:
            total += hpwl(place_of_net(net) + points)
    return total, choice


# Try every assignment of the roles to free spares of the two clusters
names = list(roles)
best = [None]


def search(index, taken):
    if index == len(names):
        at = {role: places[cell] for role, cell in taken.items()}
        total, choice = cost(at)
        if best[0] is None or total < best[0][0]:
            best[0] = (total, dict(taken), choice)
        return
    role = names[index]
    for cluster in (0, 1):
        for kind in CELLS[roles[role][0]]:
            cell = f"spare_apb{cluster}_{kind}"
            if cell in taken.values() or cell not in places:
                continue
            taken[role] = cell
            search(index + 1, taken)
            del taken[role]


search(0, {})
if best[0] is None:
    fail("the two clusters do not hold the spares that the change needs")
total, spare, choice = best[0]
s["FM"] = choice["FM"]
print(f"clk_request_n taken {crn_polarity} from {s['CRN']}")
print(f"half perimeter of the touched nets {total / 1000:.1f} um")
for role in names:
    print(f"{role:10s} {roles[role][0]:6s} {spare[role]} at {places[spare[role]]}")
for k, v in sorted(s.items()):
    print(f"{k} = {v}")

net = {role: f"eco_c13_{name}" for role, name in [("test_mode", "test_mode"),
    ("phase", "phase_in_test" if crn_polarity != "true" else "func_or_in_reset"),
    ("request", "clk_request_n" if crn_polarity == "true" else "clk_request"),
    ("not_ready", "clk_not_ready_test"), ("access_n", "pclk_cross_reset_n"), ("access", "pclk_cross_reset"),
    ("in_reset", "pclk_in_reset_next"), ("cleared", "pclk_cleared_next"), ("ready", "pclk_core_ready")]}
net["FM"] = s["FM"]
lines = []


def gate(role):
    kind, inputs, loads = roles[role]
    cell = spare[role]
    pins = CELLS[kind][cell.rsplit("_", 1)[1]]
    lines.append(f"create_net {net[role]}")
    for pin_names, source in zip(pins, inputs):
        for p in pin_names if isinstance(pin_names, tuple) else [pin_names]:
            lines.append(f"connect_input {cell} {p} {net.get(source, source)}")
    lines.append(f"connect_output {cell} Y {net[role]}")


def move(role, old):
    for inst, p in roles[role][2]:
        lines.append(f"move_input {inst} {p} {old} {net[role]}")


lines += ["# C13 test-mode crossing reset on spare cells",
          "# Written by eco/c13/make_changes.py from the routed base's netlist and DEF, which finds each net by",
          "# its function with scripts/eco_trace.py. Each gate takes the spare of the two APB clusters that",
          "# keeps the touched nets shortest, and the test-mode terms are built on the polarities that the",
          "# base's flops and gates give.", ""]
lines.append("# Bring test_mode to the clusters")
gate("test_mode")
lines += ["", "# Take the core side into reset on an APB-side phase in test mode"]
gate("phase"); gate("request"); move("request", s["CRN"])
lines += ["", "# Detect the core side not ready in test mode"]
gate("not_ready")
lines += ["", "# Start an APB-side phase on it while no clear is held"]
gate("in_reset"); move("in_reset", s["PIR_D"])
lines += ["", "# Hold the clear until the core side is seen ready"]
gate("cleared"); move("cleared", s["PC_D"])
lines += ["", "# Keep the ready flag low while a test-mode clear is held"]
gate("ready"); move("ready", s["CORE_READY"])
lines += ["", "# End a waiting access once the core side is seen not ready"]
gate("access_n"); gate("access"); move("access", s["PIR"])
open(out, "w").write("\n".join(lines) + "\n")
print(f"wrote {out}")

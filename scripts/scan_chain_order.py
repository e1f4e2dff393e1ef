#!/usr/bin/env python3
# Scan chain order

import argparse
import hashlib
import os
import sys

from hold_breakdown import Level, Netlist, NetlistError, read_lef

TAG = "scan chain order"
SPARE_PREFIX = "spare_"

PARTITION_TEXT = """\
Every chain is listed in shift order from its input port. Position 1 is the flop whose SI pin the
input port drives, and the last position drives the output port. Polarity is the number of
inversions from the input port to the flop's SI pin: the QN output of every flop before it and
every inverter on the links. SDFH cells have only a QN output. A flop of odd polarity holds the
inverse of the bit shifted in at the input port (value "inverted"). The polarity at the output port
also counts the last flop's QN.

A flop's gate group is the clock gate nearest above its CLK pin, found by walking back through
buffers and inverters, or "free PORT" where that walk reaches the clock port first. The group is
the last column of a row and can hold a space. A link between groups is a pair of neighbouring flops
of different groups.
"""

TOP_TEXT = """\
Chains that pass partitions list each partition with the chain of it that they enter. The flops
inside are listed in the partition's own file, scan_chains_{partition}.txt, under that chain. The
flop at position p there stands at position first + p - 1 of the top chain, and its polarity is the
polarity at entry given here plus its polarity there. Inverters before counts the inverters on the
top's link into the partition. The gate groups and links between groups of a chain through
partitions are those of the partition chains that it passes. A join is a top link that starts or
ends at a partition pin. It is a port path of both levels and is not counted as a link between
groups.
"""


def sha256(path):
    value = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            value.update(block)
    return value.hexdigest()


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0


def port_bits(netlist, name):
    if name not in netlist.ports:
        raise NetlistError(f"{netlist.module}: no {name} port")
    return netlist._bits(name, 0)


def partition_master(netlist):
    """The partition as a master of the top, with the pin directions of its own netlist."""
    pins = {}
    for port, direction in netlist.ports.items():
        for bit in netlist._bits(port, 0):
            pins[bit] = {"direction": direction.upper(), "use": "SIGNAL"}
    return {"name": netlist.module, "pins": pins, "area": None, "class": "BLOCK"}


# Plain flops allowed off the chains

def exemption(level, name):
    # Spare flops wait, tied, for an ECO, which must be able to use one without restitching a chain.
    if name.startswith(SPARE_PREFIX):
        return "spare"
    # Reset synchronizers assert asynchronously, which no scan flop of the kit can.
    pins = level.masters[level.netlist.instances[name][0]]["pins"]
    if ("RESETN" in pins or "SETN" in pins) and "_sync." in name:
        return "reset synchronizer"
    return None


# Chain walk

def walk_chain(level, port, partition_chains, owner):
    index = bit_index(port)
    expected = port.replace("scan_in", "scan_out", 1)
    members = []
    net = port
    polarity = 0
    position = 1
    while True:
        targets = level._chain_targets(net)
        where = members[-1]["label"] if members else port
        if not targets:
            raise NetlistError(f"{level.name}: chain {index} does not reach {expected}: it stops after {where} "
                               f"(net {net} reaches no SI pin, partition scan input or scan_out port)")
        if len(targets) > 1:
            raise NetlistError(f"{level.name}: chain {index} branches after {where} (net {net} reaches "
                               + ", ".join(target[1] for target in targets) + ")")
        kind, name, inverters = targets[0]
        polarity += inverters
        if kind == "port":
            if name != expected:
                raise NetlistError(f"{level.name}: chain {index} ends at {name}, not at {expected}")
            return {"index": index, "input": port, "output": name, "members": members,
                    "inverters_after": inverters, "polarity": polarity, "flops": position - 1}

        if kind == "flop":
            label = f"flop {name}"
        else:
            instance, pin = name.split()
            label = f"{instance} chain {bit_index(pin)}"
        if name in owner:
            where = "twice" if owner[name] == index else f"on chain {owner[name]} and chain {index}"
            raise NetlistError(f"{level.name}: {label} is {where}")
        owner[name] = index

        if kind == "flop":
            outputs = [(pin, out) for pin, out in level.netlist.nets(name, "OUTPUT") if pin in ("Q", "QN")]
            if len(outputs) != 1:
                raise NetlistError(f"{level.name}: scan flop {name} has {len(outputs)} connected outputs")
            members.append({"kind": "flop", "name": name, "label": label, "group": level.group(name),
                            "position": position, "polarity": polarity, "inverters": inverters})
            polarity += outputs[0][0] == "QN"
            position += 1
            net = outputs[0][1]
        else:
            entered = bit_index(pin)
            if partition_chains is None or entered not in partition_chains:
                raise NetlistError(f"{level.name}: chain {index} enters {instance} {pin}, "
                                   "but the partition has no such chain")
            inner = partition_chains[entered]
            leaves = pin.replace("scan_in", "scan_out", 1)
            out = level.netlist.net(instance, leaves)
            if out is None:
                raise NetlistError(f"{level.name}: {instance} {leaves} is not connected")
            members.append({"kind": "partition", "name": instance, "label": label, "enters": pin,
                            "leaves": leaves, "chain": entered, "position": position, "polarity": polarity,
                            "inverters": inverters, "inner": inner})
            polarity += inner["polarity"]
            position += inner["flops"]
            net = out


def summarize(chain):
    members = chain["members"]
    passes = [member for member in members if member["kind"] == "partition"]
    runs = []
    previous = None
    for member in members:
        if member["kind"] == "flop":
            if previous and previous["kind"] == "flop" and previous["group"] == member["group"]:
                runs[-1][2] += 1
            else:
                runs.append([member["group"], member["position"], 1])
        previous = member
    pairs = list(zip(members, members[1:]))
    chain["passes"] = passes
    chain["own"] = sum(member["kind"] == "flop" for member in members)
    chain["runs"] = runs
    chain["groups"] = len({run[0] for run in runs}) + sum(member["inner"]["groups"] for member in passes)
    chain["links"] = sum(1 for first, second in pairs if first["kind"] == second["kind"] == "flop"
                         and first["group"] != second["group"]) + sum(member["inner"]["links"] for member in passes)
    chain["joins"] = sum(1 for first, second in pairs if "partition" in (first["kind"], second["kind"]))


def walk_level(level, partition_chains=None):
    owner = {}
    chains = []
    for port in sorted(port_bits(level.netlist, "scan_in"), key=bit_index):
        chain = walk_chain(level, port, partition_chains, owner)
        summarize(chain)
        chains.append(chain)
        joins = f", joins between partitions {chain['joins']}" if chain["passes"] else ""
        print(f"{TAG}: {level.name}: chain {chain['index']} {chain['input']} to {chain['output']}: "
              f"{chain['flops']} flops ({chain['own']} own), gate groups {chain['groups']}, "
              f"links between groups {chain['links']}{joins}", flush=True)

    # Every scan flop and every partition chain must lie on a chain
    scan_flops = sorted(name for name, kind in level.kinds.items() if kind == "scan")
    missing = [name for name in scan_flops if name not in owner]
    if missing:
        raise NetlistError(f"{level.name}: {len(missing)} of {len(scan_flops)} scan flops on no chain, "
                           f"first {missing[0]}")

    # Every plain flop must have an exemption
    exempt = {"spare": 0, "reset synchronizer": 0}
    plain = []
    for name in sorted(name for name, kind in level.kinds.items() if kind == "register"):
        reason = exemption(level, name)
        if reason:
            exempt[reason] += 1
        else:
            plain.append(name)
    print(f"{TAG}: {level.name}: {exempt['spare']} spare flops and {exempt['reset synchronizer']} "
          "reset synchronizer flops exempt from the chains", flush=True)
    if plain:
        raise NetlistError(f"{level.name}: {len(plain)} plain flops off the chains without an exemption, "
                           f"first {plain[0]}")
    if partition_chains is not None:
        for name, kind in sorted(level.kinds.items()):
            if kind != "partition":
                continue
            for entered in sorted(partition_chains):
                if f"{name} scan_in[{entered}]" not in owner:
                    raise NetlistError(f"{level.name}: {name} chain {entered} is on no chain, so its "
                                       f"{partition_chains[entered]['flops']} scan flops are on no chain")
    return chains, len(scan_flops), exempt


# Order file

def table(rows, right, indent=2):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append(" " * indent + "  ".join(cells).rstrip())
    return lines


def order_lines(level, chains, scan_flops, exempt, sources, commit, partition):
    lines = [f"Scan chain order: {level.name}", "Generated by scripts/scan_chain_order.py"]
    for label, path, digest in sources:
        lines.append(f"{label}: {path} (sha256 {digest})")
    lines.append(f"Commit: {commit}")
    total = sum(chain["own"] for chain in chains)
    lines.append(f"Result: PASS, {len(chains)} chains, {scan_flops} scan flops, each on exactly one chain")
    lines.append(f"Off the chains: {exempt['spare']} spare flops ({SPARE_PREFIX}*), "
                 f"{exempt['reset synchronizer']} reset synchronizer flops")
    cells = sorted({level.netlist.instances[name][0] for name, kind in level.kinds.items() if kind == "scan"})
    lines.append(f"Scan flop cells: {', '.join(cells)}")
    lines += ["", PARTITION_TEXT.rstrip()]
    if any(chain["passes"] for chain in chains):
        lines += ["", TOP_TEXT.format(partition=partition).rstrip()]

    # Summary
    lines += ["", "Summary", ""]
    through = [chain for chain in chains if chain["passes"]]
    rows = [["chain", "input", "output", "flops", "own flops", "partitions", "gate groups",
             "links between groups", "joins between partitions", "polarity at output"]]
    for chain in chains:
        rows.append([chain["index"], chain["input"], chain["output"], chain["flops"], chain["own"],
                     len(chain["passes"]), chain["groups"], chain["links"], chain["joins"], chain["polarity"]])
    groups = {run[0] for chain in chains for run in chain["runs"]}
    rows.append(["all", "", "", sum(chain["flops"] for chain in chains), total, "", len(groups),
                 sum(chain["links"] for chain in chains), sum(chain["joins"] for chain in chains), ""])
    if not through:
        rows = [row[:4] + row[6:8] + row[9:] for row in rows]
    lines += table(rows, {0, 3, 4, 5, 6, 7, 8, 9} if through else {0, 3, 4, 5, 6})
    if through:
        lines.append("")
        lines.append("Flops, gate groups and links of the chains through partitions count those inside the partitions.")
        lines.append("The own flops and the gate groups in the row all count the level's own only.")
        for chain in through:
            names = ", ".join(f"{member['name']} chain {member['chain']} ({member['inner']['flops']})"
                              for member in chain["passes"])
            lines.append(f"  chain {chain['index']}: {chain['flops']} flops through {names}")

    # Chains
    for chain in chains:
        lines += ["", f"Chain {chain['index']}: {chain['input']} to {chain['output']}, {chain['flops']} flops", ""]
        if chain["passes"]:
            rows = [["first", "last", "partition", "enters", "leaves", "chain", "flops", "gate groups",
                     "links between groups", "inverters before", "polarity at entry"]]
            for member in chain["passes"]:
                inner = member["inner"]
                rows.append([member["position"], member["position"] + inner["flops"] - 1, member["name"],
                             member["enters"], member["leaves"], member["chain"], inner["flops"], inner["groups"],
                             inner["links"], member["inverters"], member["polarity"]])
            lines += ["  Partitions in shift order"] + table(rows, {0, 1, 5, 6, 7, 8, 9, 10}, 4) + [""]
        if chain["own"]:
            rows = [["first", "flops", "group"]]
            rows += [[first, count, group] for group, first, count in chain["runs"]]
            lines += ["  Gate groups in shift order"] + table(rows, {0, 1}, 4) + [""]
            rows = [["position", "polarity", "value", "flop", "group"]]
            for member in chain["members"]:
                if member["kind"] == "flop":
                    rows.append([member["position"], member["polarity"],
                                 "inverted" if member["polarity"] % 2 else "true", member["name"], member["group"]])
            lines += ["  Flops in shift order"] + table(rows, {0, 1}, 4) + [""]
        if chain["members"]:
            last = chain["members"][-1]
            source = f"{last['name']} {last['leaves']}" if last["kind"] == "partition" else last["name"]
            lines.append(f"  Inverters from {source} to {chain['output']}: {chain['inverters_after']}")
        lines.append(f"  Polarity at {chain['output']}: {chain['polarity']}")
    return lines


def write_order(path, lines):
    with open(path + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)
    print(f"{TAG}: wrote {path}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write every scan chain of the routed netlists in shift order.")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--partition", required=True, help="routed netlist of the partition")
    parser.add_argument("--top", help="routed netlist of the top, whose partitions are read from --partition")
    parser.add_argument("--commit", required=True, help="commit of the layouts")
    parser.add_argument("--report-dir", required=True)
    arguments = parser.parse_args()

    # Remove old files first, so that a failed run leaves none behind
    os.makedirs(arguments.report_dir, exist_ok=True)
    for name in os.listdir(arguments.report_dir):
        if name.startswith("scan_chains_") and name.endswith((".txt", ".txt.new")):
            os.remove(os.path.join(arguments.report_dir, name))

    try:
        masters = read_lef(arguments.lef)
        print(f"{TAG}: read {len(masters)} LEF masters", flush=True)

        # Read and walk the partition
        partition = Netlist(arguments.partition, masters)
        print(f"{TAG}: read {arguments.partition}: module {partition.module}, "
              f"{len(partition.instances)} instances", flush=True)
        level = Level(partition.module, partition, masters, set(), {}, {})
        chains, scan_flops, exempt = walk_level(level)
        partition_chains = {chain["index"]: chain for chain in chains}
        sources = [("Netlist", arguments.partition, sha256(arguments.partition))]
        outputs = [(level, chains, scan_flops, exempt, sources)]

        # Read and walk the top, with the partition as a master of its own pins
        if arguments.top:
            top_masters = dict(masters)
            top_masters[partition.module] = partition_master(partition)
            top = Netlist(arguments.top, top_masters)
            print(f"{TAG}: read {arguments.top}: module {top.module}, {len(top.instances)} instances", flush=True)
            top_level = Level(top.module, top, top_masters, {partition.module}, {}, {})
            top_chains, top_flops, top_exempt = walk_level(top_level, partition_chains)
            top_sources = [("Netlist", arguments.top, sha256(arguments.top))] + \
                [("Partition netlist", arguments.partition, sources[0][2])]
            outputs.append((top_level, top_chains, top_flops, top_exempt, top_sources))
    except NetlistError as error:
        print(f"{TAG}: FAIL: {error}", flush=True)
        return 1

    for level, chains, scan_flops, exempt, sources in outputs:
        for chain in chains:
            print(f"{TAG}: {level.name}: FIGURE chain {chain['index']} flops {chain['flops']} "
                  f"links_between_groups {chain['links']}", flush=True)
        lines = order_lines(level, chains, scan_flops, exempt, sources, arguments.commit, partition.module)
        write_order(os.path.join(arguments.report_dir, f"scan_chains_{level.name}.txt"), lines)
    print(f"{TAG}: PASS: every scan flop lies on exactly one chain that reaches its output port, "
          "and every plain flop is a spare or a reset synchronizer", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())

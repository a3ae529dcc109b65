import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(
    description="Rewrite a SPEF with each coupling capacitor between two signal nets "
    "put to ground at its own node, times a factor.")
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--factor", type=float, required=True,
                    help="2 for the setup bound, 0 for the hold bound")
parser.add_argument("--nets", help="file of the routed nets, one a line, that must each have a *D_NET")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"crosstalk_spef: FAIL {arguments.source}: {message}")


# names compared without their escapes, which the SPEF and the DEF set apart
def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def net_of(node, pins, nets):
    if node in pins:
        return pins[node]
    prefix = node.rpartition(":")[0]
    if prefix in nets:
        return prefix
    return None


# NETS AND PINS
# Every node of a coupling capacitor must belong to a net of the file. The
# extraction leaves supply wires out and writes their capacitance to
# ground, so a node of no net is an error and is never taken for a supply.
nets = set()
pins = {}
names = {}
section = None
net = None
with open(arguments.source) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if line.startswith("*NAME_MAP"):
            section = "names"
        elif section == "names" and len(fields) == 2 and fields[0].startswith("*"):
            names[fields[0]] = plain(fields[1])
        elif line.startswith("*D_NET"):
            if len(fields) != 3:
                fail(f"line {number}: cannot read {line.strip()}")
            net = fields[1]
            nets.add(net)
            section = None
        elif line.startswith("*END"):
            net = None
            section = None
        elif line.startswith("*CONN"):
            section = "conn"
        elif line.startswith("*CAP") or line.startswith("*RES"):
            section = None
        elif section == "conn" and fields and fields[0] in ("*I", "*P"):
            pins[fields[1]] = net
if not nets:
    fail("no net")
if arguments.nets:
    present = {plain(names.get(name, name)) for name in nets}
    with open(arguments.nets) as listed:
        missing = [name for name in listed.read().split() if plain(name) not in present]
    if missing:
        fail(f"{len(missing)} routed nets have no *D_NET, the first {' '.join(missing[:5])}")

# REWRITE
# A net's coupling capacitors go to ground at its own node, times the
# factor, merged into that node's ground capacitor. The other net holds the
# same capacitor in its own section, so each side is rewritten there.
# Clock nets are rewritten like any other: a clock wire is a victim of its
# neighbours and an aggressor of them, and the bound has no timing windows
# that could tell a quiet neighbour from a switching one.
pair_totals = defaultdict(float)
changed = 0
coupling_total = 0.0


def write_net(out, header, conn, ground, coupling):
    name, total = header
    own_coupling = sum(coupling.values())
    total = float(total) + (arguments.factor - 1.0) * own_coupling
    out.write(f"*D_NET {name} {total:.6g}\n")
    out.writelines(conn)
    for node, value in coupling.items():
        ground[node] = ground.get(node, 0.0) + arguments.factor * value
    out.write("*CAP\n")
    for index, (node, value) in enumerate(ground.items(), 1):
        out.write(f"{index} {node} {value:.6g}\n")


section = None
with open(arguments.source) as lines, open(arguments.target, "w") as out:
    header = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if line.startswith("*D_NET"):
            header = fields[1:3]
            conn = []
            ground = {}
            coupling = {}
            section = "head"
            continue
        if header is None:
            out.write(line)
            continue
        if line.startswith("*CONN"):
            section = "conn"
            conn.append(line)
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*END"):
            if section in ("head", "conn", "cap"):
                write_net(out, header, conn, ground, coupling)
            section = "res" if line.startswith("*RES") else None
            out.write(line)
            if line.startswith("*END"):
                header = None
        elif section == "conn":
            conn.append(line)
        elif section == "cap" and fields:
            try:
                value = float(fields[-1])
            except ValueError:
                fail(f"line {number}: cannot read {line.strip()}")
            if len(fields) == 3:
                if net_of(fields[1], pins, nets) != header[0]:
                    fail(f"line {number}: {fields[1]} is not a node of {header[0]}")
                ground[fields[1]] = ground.get(fields[1], 0.0) + value
            elif len(fields) == 4:
                # the net's own node may stand first or second
                owners = [net_of(node, pins, nets) for node in fields[1:3]]
                if owners.count(header[0]) != 1:
                    fail(f"line {number}: not exactly one node of {header[0]} in {line.strip()}")
                own = owners.index(header[0])
                other = owners[1 - own]
                if other is None:
                    fail(f"line {number}: {fields[2 - own]} belongs to no net")
                node = fields[1 + own]
                coupling[node] = coupling.get(node, 0.0) + value
                pair_totals[(header[0], other)] += value
                coupling_total += value
                changed += 1
            else:
                fail(f"line {number}: cannot read {line.strip()}")
        elif section == "res" or not fields:
            out.write(line)
        else:
            fail(f"line {number}: cannot read {line.strip()}")
    if header is not None:
        fail(f"net {header[0]} has no *END")

if changed == 0:
    fail("no coupling capacitor, so the extraction did not keep coupling apart")

# Each capacitor must stand in both of its nets, or one side would keep it.
worst = 0.0
for (first, second), value in pair_totals.items():
    mirror = pair_totals.get((second, first), 0.0)
    worst = max(worst, abs(value - mirror) / max(value, mirror, 1e-12))
if worst > 1e-3:
    fail(f"coupling between two nets differs by {worst:.1%} between their sections")

print(f"crosstalk_spef: {len(nets)} nets, {changed} coupling capacitors of {coupling_total:.4g} pF "
      f"put to ground at {arguments.factor:g} times, into {arguments.target}")

"""Bad input for the pinout check: a copy of a DEF with two pads swapped.

    python3 tests/cases/pinout_bad_def.py GOOD.def BAD.def PORT_A PORT_B

The pads of the two ports (u_pad_<port without brackets>) trade places, each
with its bond pad (IO_BOND_<pad>), so that every pad still has a bond pad of
its own but one side no longer holds the order that the floorplan places.
scripts/write_pinout.tcl must fail on the copy and name both ports.
"""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    good, bad, port_a, port_b = sys.argv[1:]
    if port_a == port_b:
        sys.exit(f"pinout_bad_def: {port_a} cannot be swapped with itself")
    pads = ["u_pad_" + re.sub(r"[\[\]]", "", port) for port in (port_a, port_b)]
    swaps = {}
    for inst_a, inst_b in [pads, ["IO_BOND_" + pad for pad in pads]]:
        swaps[inst_a] = inst_b
        swaps[inst_b] = inst_a

    # a placed component: "- NAME CELL + FIXED ( X Y ) ORIENT ;"
    component = re.compile(r"^(\s+- (\S+) \S+ \+ (?:FIXED|PLACED) )(\( -?\d+ -?\d+ \) \S+)(.*)$")
    with open(good) as handle:
        lines = handle.read().split("\n")
    found = {}
    in_components = False
    for number, line in enumerate(lines):
        if line.startswith("COMPONENTS "):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
            match = component.match(line)
            if match and match.group(2) in swaps:
                found.setdefault(match.group(2), []).append((number, match))
    for name in swaps:
        if len(found.get(name, [])) != 1:
            sys.exit(f"pinout_bad_def: {name} is placed {len(found.get(name, []))} times in {good}, not once")
    for name, partner in swaps.items():
        number, match = found[name][0]
        place = found[partner][0][1].group(3)
        lines[number] = match.group(1) + place + match.group(4)
    with open(bad, "w") as handle:
        handle.write("\n".join(lines))
    print(f"pinout_bad_def: {bad} has {pads[0]} and {pads[1]} swapped, with their bond pads")


if __name__ == "__main__":
    main()

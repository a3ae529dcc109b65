#!/usr/bin/env python3
import sys

USAGE = """usage: eco_bad_records.py KIND GOOD BAD
  signature  unit record with the function of one net that the unit reads changed
  clock      unit record without the clock pin of one flop
  chain      chain record whose second slot leaves by the first slot's exit,
             so that the first slot's chain ends there"""


def read(path):
    with open(path) as handle:
        return handle.read().split("\n")


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# the first net, by name, that the unit only reads, that has pins outside
# it and that carries neither constant
def spoil_signature(lines):
    driven = set()
    outside = set()
    for line in lines:
        fields = line.split()
        if fields[:1] == ["pin"] and fields[4] == "out":
            driven.add(fields[3])
        elif fields[:1] == ["outside"]:
            outside.add(fields[1])
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] != ["signature"] or fields[1] in driven or fields[1] not in outside:
            continue
        word = int(fields[2], 16)
        if word in (0, (1 << 256) - 1):
            continue
        lines[index] = f"signature {fields[1]} {word ^ ((1 << 64) - 1):x}"
        return fields[1]
    sys.exit("eco_bad_records: no net that the unit only reads")


def spoil_clock(lines):
    cells = {}
    for line in lines:
        fields = line.split()
        if fields[:1] == ["cell"]:
            cells[fields[1]] = fields[2]
    for index, line in enumerate(lines):
        fields = line.split()
        if fields[:1] == ["pin"] and fields[2] == "CLK" and cells.get(fields[1], "").startswith("sg13g2_df"):
            del lines[index]
            return fields[1]
    sys.exit("eco_bad_records: no flop clock pin in the unit record")


def spoil_chain(lines):
    slots = [index for index, line in enumerate(lines) if line.startswith("slot ")]
    if len(slots) < 2:
        sys.exit("eco_bad_records: fewer than two slots")
    first = lines[slots[0]].split()
    second = lines[slots[1]].split()
    lines[slots[1]] = " ".join(second[:5] + first[5:7])
    return f"slot {first[1]} of chain {first[2]}"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("signature", "clock", "chain"):
        sys.exit(USAGE)
    kind, good, bad = sys.argv[1:]
    lines = read(good)
    fault = {"signature": spoil_signature, "clock": spoil_clock, "chain": spoil_chain}[kind](lines)
    write(bad, lines)
    print(fault)


if __name__ == "__main__":
    main()

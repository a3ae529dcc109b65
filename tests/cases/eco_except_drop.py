#!/usr/bin/env python3
import re
import sys

USAGE = "usage: eco_except_drop.py GOOD.toml BAD.toml NAME"


def main():
    if len(sys.argv) != 4:
        sys.exit(USAGE)
    good, bad, name = sys.argv[1:]
    with open(good) as handle:
        text = handle.read()

    # one quoted entry of the frozen except list, with the comma after it
    entry = re.compile(r'"' + re.escape(name) + r'",\s*')
    start = text.index("[frozen]")
    end = text.index("\n[", start + 1) if "\n[" in text[start + 1:] else len(text)
    section, count = entry.subn("", text[start:end], count=1)
    if count != 1:
        sys.exit(f"eco_except_drop: {name} is not in the except list of {good}")
    with open(bad, "w") as handle:
        handle.write(text[:start] + section + text[end:])
    print(f"eco_except_drop: {bad} is {good} without {name}")


if __name__ == "__main__":
    main()

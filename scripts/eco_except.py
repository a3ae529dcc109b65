#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib


def fail(message):
    print(f"eco except: FAIL {message}")
    return 1


def read_removed(path):
    names = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] != "removed" or len(fields) != 5:
                raise ValueError(f"{path} line {number} is not a removed record: {line.strip()}")
            names.append(fields[1].replace("\\", ""))
    return names


# placed cell names of the DEF's COMPONENTS section
def read_components(path):
    names = []
    start = re.compile(r"^COMPONENTS (\d+) ;")
    component = re.compile(r"^\s*- (\S+) \S+")
    expected = None
    with open(path) as handle:
        for line in handle:
            if expected is None:
                match = start.match(line)
                if match:
                    expected = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = component.match(line)
            if match:
                names.append(match.group(1).replace("\\", ""))
    if expected is None or len(names) != expected:
        raise ValueError(f"{path}: COMPONENTS gives {expected} cells, {len(names)} read")
    return names


def main():
    parser = argparse.ArgumentParser(description="ECO records against the frozen check's except list")
    parser.add_argument("--config", required=True, help="sign-off configuration with a [frozen] except list")
    parser.add_argument("--removed", required=True, help="the ECO's list of removed start cells")
    parser.add_argument("--def", dest="def_file", required=True, help="the ECO's final DEF")
    parser.add_argument("--unit", required=True, help="instance path of the replaced unit")
    parser.add_argument("--clock-leaf", required=True, help="name prefix of the ECO's new clock leaves")
    args = parser.parse_args()

    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
        entries = config["frozen"]["except"]
        removed = read_removed(args.removed)
        components = read_components(args.def_file)
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"eco except: FAIL cannot read the inputs: {error!r}")
        return 1

    names = [entry for entry in entries if not any(char in entry for char in "*?[")]
    patterns = [entry for entry in entries if entry not in names]
    leaves = [name for name in components if name.startswith(args.clock_leaf)]
    unit_cells = [name for name in components if name.startswith(args.unit + ".")]
    status = 0

    # every removed cell is named, or inside the unit
    covered = set(names)
    unit_pattern = args.unit + ".*"
    missing = [name for name in removed if name not in covered and not fnmatch.fnmatchcase(name, unit_pattern)]
    if missing:
        status = fail(f"{len(missing)} removed cells are not in the except list of {args.config}: {', '.join(missing)}")

    # every named cell was removed
    stale = sorted(set(names) - set(removed))
    if stale:
        status = fail(f"{len(stale)} names of the except list of {args.config} were not removed: {', '.join(stale)}")

    duplicates = sorted({name for name in names if names.count(name) > 1})
    if duplicates:
        status = fail(f"names listed twice in {args.config}: {', '.join(duplicates)}")

    # the unit and the new clock leaves by pattern, each pattern matching a cell
    if unit_pattern not in patterns:
        status = fail(f"the except list of {args.config} lacks {unit_pattern}")
    unmatched_leaves = [leaf for leaf in leaves if not any(fnmatch.fnmatchcase(leaf, pattern) for pattern in patterns)]
    if unmatched_leaves:
        status = fail(f"{len(unmatched_leaves)} new clock leaves match no pattern of {args.config}: {', '.join(unmatched_leaves)}")
    for pattern in patterns:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in components + removed):
            status = fail(f"the pattern {pattern} of {args.config} matches no cell of the ECO")

    print(f"eco except: {len(removed)} cells removed, {len(leaves)} new clock leaves, {len(unit_cells)} unit cells; "
          f"{len(names)} names and {len(patterns)} patterns in {args.config}: {'FAIL' if status else 'pass'}")
    return status


if __name__ == "__main__":
    sys.exit(main())

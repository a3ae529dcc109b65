import re
import sys

source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Capacitances are scaled, in the net totals and the CAP sections;
# resistances, names and connections stay as they are.
section = None
number = re.compile(r"^(.*\s)([-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)(\s*)$")
scaled = 0
with open(source) as lines, open(target, "w") as out:
    for line in lines:
        if line.startswith("*D_NET"):
            name, total = line.split()[1:3]
            line = f"*D_NET {name} {float(total) * factor:.6g}\n"
            scaled += 1
        elif line.startswith("*CAP"):
            section = line[:4]
        elif line.startswith("*") :
            section = None
        elif section and line.strip():
            match = number.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"scale_spef: cannot read {line.strip()}")
            line = f"{match.group(1)}{float(match.group(2)) * factor:.6g}\n"
        out.write(line)
if scaled == 0:
    sys.exit(f"scale_spef: no net in {source}")
print(f"scale_spef: {scaled} nets of {source} scaled by {factor} into {target}")

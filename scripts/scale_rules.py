#!/usr/bin/env python3
"""Writes a copy of an extraction rules file whose capacitances are scaled by one factor.

  scale_rules.py RULES OUT FACTOR

Each distance row of the rules holds a spacing, a coupling and a ground capacitance, and a
resistance. Both capacitances are scaled in every table; the resistance tables (RESOVER), whose
rows hold spacings and resistance only, are copied as they are. The copy is made at run time in the
build folder for the layout stages, which time the slow corner with the capacitance scale that sign-off's
extraction reads there (see the specification, Timing closure). A file with no row scaled, or a row
that is not four numbers, stops the script."""
import re
import sys

HEADER = re.compile(r"^Metal \d+ (\w+)")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    kind = None
    in_table = False
    scaled = 0
    lines = []
    with open(source) as rules:
        for number, line in enumerate(rules, 1):
            match = HEADER.match(line)
            if match:
                kind = match.group(1)
            if line.startswith("DIST count"):
                in_table = True
                lines.append(line)
                continue
            if line.startswith("END DIST"):
                in_table = False
                lines.append(line)
                continue
            if in_table and kind != "RESOVER":
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"error: {source}:{number} is not a row of four numbers")
                spacing, coupling, ground, resistance = fields
                lines.append(f"{spacing} {float(coupling) * factor:.6g} {float(ground) * factor:.6g} {resistance}\n")
                scaled += 1
                continue
            lines.append(line)
    if not scaled:
        sys.exit(f"error: no capacitance row in {source}")
    with open(target, "w") as out:
        out.writelines(lines)
    print(f"{target}: {scaled} rows scaled by {factor}")


if __name__ == "__main__":
    main()

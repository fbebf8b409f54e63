#!/usr/bin/env python3
"""Groups the late endpoints of scripts/path_list.tcl by cause and gives each class its count and
worst path.

  path_classes.py LIST [LIST ...]

A line that is not a path stops the script with an error."""
import re
import sys

CLASSES = [
    ("crossing", lambda s, e, sc, ec: sc != ec),
    ("port", lambda s, e, sc, ec: "/" not in s or "/" not in e),
    ("memory read", lambda s, e, sc, ec: ".u_mem/" in s),
    ("memory input", lambda s, e, sc, ec: ".u_mem/" in e),
    ("clock gate enable", lambda s, e, sc, ec: re.search(r"_gate\b|\.u_gate|/GATE$", e) is not None),
    ("combiner multiply", lambda s, e, sc, ec: e.startswith("u_combiner.")),
    ("twiddle product", lambda s, e, sc, ec: re.match(r"u_engine\.g_leg\[\d+\]\.u_product\.", e) is not None),
    ("derotator", lambda s, e, sc, ec: e.startswith("u_output.u_derotator.")),
    ("weight unit", lambda s, e, sc, ec: e.startswith("u_weight_unit.")),
]


def classify(start, end, start_clock, end_clock):
    for name, test in CLASSES:
        if test(start, end, start_clock, end_clock):
            return name
    return "other (" + end.split(".")[0] + ")"


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        classes = {}
        with open(path) as rows:
            for number, line in enumerate(rows, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 6:
                    sys.exit(f"error: {path}:{number} is not a path line")
                slack, start, end, start_clock, end_clock, _ = fields
                name = classify(start, end, start_clock, end_clock)
                entry = classes.setdefault(name, [0, None])
                entry[0] += 1
                if entry[1] is None or float(slack) < entry[1][0]:
                    entry[1] = (float(slack), start, end)
        print(path)
        for name, (count, (slack, start, end)) in sorted(classes.items(), key=lambda item: item[1][1][0]):
            print(f"  {name:18} {count:4} endpoints, worst {slack:+.3f} ns  {start} -> {end}")


if __name__ == "__main__":
    main()

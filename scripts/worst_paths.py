#!/usr/bin/env python3
"""Lists the five worst setup paths at the slow corner and the five worst hold paths at the fast
corner of each mode, from the path reports that sign-off writes, with what limits each path."""
import glob
import os
import re
import sys

COUNT = 5
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")


class Path:
    def __init__(self, text):
        self.start = re.search(r"^Startpoint: (\S+)", text, re.M).group(1)
        self.end = re.search(r"^Endpoint: (\S+)", text, re.M).group(1)
        self.group = re.search(r"^Path Group: (.+)$", text, re.M).group(1).strip()
        self.slack = float(re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", text, re.M).group(1))
        self.asynchronous = bool(re.search(r"\((recovery|removal) check", text))
        self.start_port = "(input port" in text.split("Endpoint:")[0]
        self.end_port = re.search(r"^Endpoint: \S+\s*\n\s*\(output port", text, re.M) is not None
        self.external = 0.0
        self.stages = []
        self.launch = None
        self.capture = None
        self.arrival = None
        self.read_lines(text)

    def read_lines(self, text):
        launch_side, capture_side = text.split("data arrival time", 1)
        rows = [row for row in map(split_row, launch_side.splitlines()) if row]
        clock_pin = None
        for index, (numbers, description) in enumerate(rows):
            if "external delay" in description:
                self.external = numbers[-2]
            if is_clock_pin(description) and clock_pin is None and index + 1 < len(rows):
                clock_pin = index
        data = rows[clock_pin:] if clock_pin is not None else rows
        if clock_pin is not None:
            self.launch = data[0][0][-1]
        origin = data[0][0][-1]
        self.arrival = data[-1][0][-1]
        for numbers, description in data[1:]:
            fanout, cap = (numbers[0], numbers[1]) if len(numbers) >= 5 else (None, None)
            self.stages.append((numbers[-2], cap, description))
        self.data_delay = self.arrival - origin
        self.library = 0.0
        edge = None
        for numbers, description in filter(None, map(split_row, capture_side.splitlines())):
            if description.startswith("library "):
                self.library = numbers[-2]
            if description.startswith("clock ") and "edge" in description and edge is None:
                edge = numbers[-1]
            if edge is not None and is_clock_pin(description) and self.capture is None:
                self.capture = numbers[-1] - edge

    @property
    def skew(self):
        if self.launch is None or self.capture is None:
            return None
        return self.capture - self.launch

    def limit(self, side):
        first = self.stages[0] if self.stages else (0.0, None, "")
        rest = self.stages[1:] if ".u_mem/" in first[2] else self.stages
        worst = max(rest, key=lambda stage: stage[0]) if rest else (0.0, None, "")
        skew = self.skew
        if self.start_port:
            return f"input port, {self.external:.2f} ns outside and {self.data_delay - self.external:.2f} ns inside"
        if self.end_port:
            return f"output port, {self.data_delay:.2f} ns inside"
        if side == "hold":
            if ".u_mem" in self.end and "/" not in self.end:
                return f"memory hold time {self.library:.2f} ns against {self.data_delay:.2f} ns of path"
            if skew is not None and skew > 0.2:
                return f"clock skew {skew:+.2f} ns"
            return f"short path, {len(self.stages)} stages in {self.data_delay:.2f} ns"
        if ".u_mem/" in first[2] and first[0] > 0.4 * self.data_delay:
            text = f"memory read clock-to-output {first[0]:.2f} of {self.data_delay:.2f} ns"
            if worst[0] >= 0.3:
                text += f", then {worst[0]:.2f} ns at {cell_of(worst[2])} ({worst[1]:.0f} fF)"
            return text
        if skew is not None and skew < -0.2:
            return f"clock skew {skew:+.2f} ns"
        if worst[1] is not None and worst[1] > 50.0 and worst[0] >= 0.3:
            return f"load of {worst[1]:.0f} fF at {cell_of(worst[2])}, {worst[0]:.2f} ns"
        return f"logic depth, {len(self.stages)} stages in {self.data_delay:.2f} ns"


def split_row(line):
    tokens = line.split()
    numbers = []
    while tokens and NUMBER.match(tokens[0]):
        numbers.append(float(tokens.pop(0)))
    if len(numbers) < 2 or not tokens:
        return None
    if tokens[0] in ("^", "v"):
        tokens.pop(0)
    return numbers, " ".join(tokens)


def is_clock_pin(description):
    return re.search(r"/(CLK|[AB]_CLK) \(", description) is not None


def cell_of(description):
    return description.split()[0].rsplit("/", 1)[0]


def short(name):
    return name.split("$")[0]


def read_paths(path):
    if not os.path.isfile(path):
        sys.exit(f"FAIL: no path report {path}")
    text = open(path).read()
    blocks = re.split(r"(?m)^(?=Startpoint: )", text)
    paths = [Path(block) for block in blocks if block.startswith("Startpoint: ")]
    if not paths:
        sys.exit(f"FAIL: no path in {path}")
    return [path for path in paths if not path.asynchronous]


def corner_folder(root, mode, prefix):
    found = sorted(glob.glob(os.path.join(root, "timing", mode, prefix + "_*")))
    if len(found) != 1:
        sys.exit(f"FAIL: no single {prefix} corner under {root}/timing/{mode}")
    return found[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: worst_paths.py SIGNOFF_OUT")
    root = sys.argv[1]
    modes = sorted(os.path.basename(folder) for folder in glob.glob(os.path.join(root, "timing", "*")))
    if not modes:
        sys.exit(f"FAIL: no timing reports under {root}")
    for mode in modes:
        for side, prefix in (("setup", "slow"), ("hold", "fast")):
            folder = corner_folder(root, mode, prefix)
            paths = sorted(read_paths(os.path.join(folder, side + ".rpt")), key=lambda path: path.slack)[:COUNT]
            print(f"{mode} {side}, {os.path.basename(folder)}")
            print()
            rows = [("slack (ns)", "start point", "end point", "group", "skew (ns)", "limited by")]
            for path in paths:
                skew = "" if path.skew is None else f"{path.skew:+.3f}"
                rows.append((f"{path.slack:+.3f}", short(path.start), short(path.end), path.group, skew, path.limit(side)))
            widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
            rule = "  ".join("=" * width for width in widths)
            print(rule)
            for index, row in enumerate(rows):
                print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
                if index == 0:
                    print(rule)
            print(rule)
            print()


if __name__ == "__main__":
    main()

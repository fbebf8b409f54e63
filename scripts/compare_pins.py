#!/usr/bin/env python3
import collections
import re
import sys


def read_pin_list(path):
    pins = {}
    units = None
    name = None
    design = path
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "design" and len(words) == 2:
            design = words[1]
        elif words[0] == "units":
            units = int(words[1])
        elif words[0] == "pin" and len(words) == 5:
            name = words[1]
            if name in pins:
                raise ValueError(f"{path}:{number}: {name} is listed twice")
            pins[name] = {"direction": words[2], "use": words[3], "shapes": []}
        elif words[0] == "rect" and len(words) == 6 and name is not None:
            pins[name]["shapes"].append((words[1], *map(int, words[2:])))
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line.rstrip()}'")
    if units is None:
        raise ValueError(f"{path} gives no units")
    return {"units": units, "pins": pins, "design": design}


def nanometres(text):
    return round(float(text) * 1000)


def read_lef(path):
    text = re.sub(r"#[^\n]*", "", open(path).read())
    macros = re.findall(r"\bMACRO\s+(\S+)(.*?)\bEND\s+\1(?=\s)", text, re.S)
    if len(macros) != 1:
        raise ValueError(f"{path} holds {len(macros)} macros, not one")
    macro_name, body = macros[0]
    size = re.search(r"\bSIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body)
    if not size:
        raise ValueError(f"{path} gives no SIZE for {macro_name}")
    pins = {}
    for name, pin_body in re.findall(r"\bPIN\s+(\S+)(.*?)\bEND\s+\1(?=\s)", body, re.S):
        if re.search(r"\bPOLYGON\b", pin_body):
            raise ValueError(f"{path}: {name} has a polygon, which this comparison does not read")
        direction = re.search(r"\bDIRECTION\s+(\w+)", pin_body)
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        pins[name] = {
            "direction": direction[1] if direction else "NONE",
            "use": use[1] if use else "SIGNAL",
            "shapes": layer_rectangles(" ".join(re.findall(r"\bPORT\b(.*?)\bEND\b", pin_body, re.S))),
        }
    body_outside_pins = re.sub(r"\bPIN\s+(\S+).*?\bEND\s+\1(?=\s)", "", body, flags=re.S)
    obstruction = re.search(r"\bOBS\b(.*?)\bEND\b", body_outside_pins, re.S)
    width, height = nanometres(size[1]), nanometres(size[2])
    edge = [shape for shape in layer_rectangles(obstruction[1] if obstruction else "")
            if shape[1] <= 0 or shape[2] <= 0 or shape[3] >= width or shape[4] >= height]
    return {"units": 1000, "pins": pins, "design": path, "macro": macro_name, "size": (width, height), "edge_obstructions": edge}


def layer_rectangles(text):
    shapes = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [word for word in words[1:] if word not in ("MASK",)]
            shapes.append((layer, *map(nanometres, numbers[-4:])))
    return shapes


def describe(shape, units):
    layer, *corners = shape
    return f"{layer} ({', '.join(f'{value / units:.3f}' for value in corners)})"


def compare(first, second, first_name, second_name):
    differences = []
    if first["units"] != second["units"]:
        return [f"units differ: {first['units']} in {first_name}, {second['units']} in {second_name}"]
    units = first["units"]
    for key in ("macro", "size"):
        if first.get(key) != second.get(key):
            differences.append(f"{key} differs: {first.get(key)} in {first_name}, {second.get(key)} in {second_name}")
    for name in sorted(first["pins"].keys() - second["pins"].keys()):
        differences.append(f"{name} is missing from {second_name}")
    for name in sorted(second["pins"].keys() - first["pins"].keys()):
        differences.append(f"{name} is missing from {first_name}")
    for name in sorted(first["pins"].keys() & second["pins"].keys()):
        one, other = first["pins"][name], second["pins"][name]
        for key in ("direction", "use"):
            if one[key] != other[key]:
                differences.append(f"{name}: {key} {one[key]} in {first_name}, {other[key]} in {second_name}")
        only_first = collections.Counter(one["shapes"]) - collections.Counter(other["shapes"])
        only_second = collections.Counter(other["shapes"]) - collections.Counter(one["shapes"])
        for shape in sorted(only_first.elements()):
            differences.append(f"{name}: {describe(shape, units)} only in {first_name}")
        for shape in sorted(only_second.elements()):
            differences.append(f"{name}: {describe(shape, units)} only in {second_name}")
        if not one["shapes"]:
            differences.append(f"{name} has no shape in {first_name}")
        if not other["shapes"]:
            differences.append(f"{name} has no shape in {second_name}")
    if "edge_obstructions" in first or "edge_obstructions" in second:
        only_first = collections.Counter(first.get("edge_obstructions", [])) - collections.Counter(second.get("edge_obstructions", []))
        only_second = collections.Counter(second.get("edge_obstructions", [])) - collections.Counter(first.get("edge_obstructions", []))
        for shape in sorted(only_first.elements()):
            differences.append(f"obstruction {describe(shape, units)} at the outline only in {first_name}")
        for shape in sorted(only_second.elements()):
            differences.append(f"obstruction {describe(shape, units)} at the outline only in {second_name}")
    return differences


def read(path):
    return read_lef(path) if path.endswith(".lef") else read_pin_list(path)


def main():
    if len(sys.argv) != 3:
        print("FAIL: usage: compare_pins.py FIRST SECOND (pin lists or LEF abstracts)")
        return 2
    try:
        first, second = read(sys.argv[1]), read(sys.argv[2])
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 2
    first_name, second_name = first["design"], second["design"]
    if not first["pins"] or not second["pins"]:
        print("FAIL: no pins were read")
        return 2
    differences = compare(first, second, first_name, second_name)
    for difference in differences:
        print(f"FAIL  {difference}")
    shapes = sum(len(pin["shapes"]) for pin in first["pins"].values())
    extra = ""
    if "size" in first:
        extra = f", size {first['size'][0] / 1000:.3f} x {first['size'][1] / 1000:.3f} um, {len(first['edge_obstructions'])} obstructions at the outline"
    if differences:
        print(f"FAIL: {len(differences)} differences between {first_name} and {second_name}")
        return 1
    print(f"pass  {len(first['pins'])} pins with {shapes} rectangles{extra}")
    print(f"PASS: the pins of {first_name} and {second_name} are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())

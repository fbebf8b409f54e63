#!/usr/bin/env python3
"""The scan shift check's guard: the chain file and the netlist come from one layout.

Every register that the chain file lists must be a scan flip-flop of the netlist, once in all chains,
and every scan flip-flop of the netlist but the unused spares (SPARE_*) must be listed. The simulation then checks each chain's
length and its shift. Exit 0 with a PASS line, 1 with FAIL lines.
"""
import re
import sys

SCAN_CELL = re.compile(r"sg13g2_sdf\w*")


def tcl_name(text):
    """A name as the chain file writes it, with Tcl's backslashes before brackets."""
    return re.sub(r"\\(.)", r"\1", text)


def netlist_registers(path):
    found = {}
    cell = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$.]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = cell.match(line)
            if match and SCAN_CELL.fullmatch(match.group(1)):
                name = match.group(2)
                found[name[1:] if name.startswith("\\") else name] = match.group(1)
    return found


def main():
    if len(sys.argv) != 3:
        print("FAIL: usage: chain_names.py CHAIN_FILE NETLIST")
        return 1
    chain_path, netlist_path = sys.argv[1:]
    try:
        registers = netlist_registers(netlist_path)
        with open(chain_path) as chains:
            lines = chains.read().splitlines()
    except OSError as error:
        print(f"FAIL: {error}")
        return 1
    failures = []
    listed = {}
    chain = None
    for number, line in enumerate(lines, 1):
        if line.startswith("chain "):
            chain = line.split()[1]
        elif line.startswith("  ") and line.strip() and chain is not None:
            name = tcl_name(line.strip())
            if name in listed:
                failures.append(f"{name} is listed in chain {listed[name]} and chain {chain}")
            listed[name] = chain
            if name not in registers:
                failures.append(f"line {number}: {name} of chain {chain} is no scan flip-flop of {netlist_path}")
        elif line.strip():
            failures.append(f"line {number} of {chain_path} is not read: {line}")
    if not registers:
        failures.append(f"{netlist_path} has no scan flip-flop")
    spares = sorted(name for name in set(registers) - set(listed) if name.startswith("SPARE_"))
    unlisted = sorted(set(registers) - set(listed) - set(spares))
    for name in unlisted[:20]:
        failures.append(f"{name} ({registers[name]}) is on no chain of {chain_path}")
    if len(unlisted) > 20:
        failures.append(f"{len(unlisted) - 20} more scan flip-flops are on no chain")
    for text in failures:
        print(f"FAIL  {text}")
    if failures:
        return 1
    print(f"note  {len(spares)} spare flip-flops are on no chain")
    print(f"PASS: the {len(listed)} registers of {chain_path} are the scan flip-flops of {netlist_path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

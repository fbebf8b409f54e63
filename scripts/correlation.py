#!/usr/bin/env python3
"""Correlation of the flow's routed timing with sign-off's.

  correlation.py endpoints TIMING COUNT > ENDPOINTS
      the COUNT worst setup endpoints at the slow corner and the COUNT worst hold endpoints at the
      fast corner of one mode, from the endpoint slacks that sign-off writes (TIMING is sign-off's
      timing/MODE folder)
  correlation.py table TIMING FLOW
      each endpoint's slack by sign-off beside the flow's at each capacitance scale pair (FLOW is
      the table of flow/correlate.tcl), and for each pair the mean, worst and spread of the
      difference, flow less sign-off, by check

Any endpoint that a table lacks, and any line that is not read, stops the script with an error."""
import collections
import glob
import os
import statistics
import sys

CORNERS = {"slow": "slow_*", "fast": "fast_*"}
CHECKS = {"setup": ("slow", "max", "setup"), "hold": ("fast", "min", "hold")}


def signoff_slacks(timing, corner, kind, check):
    paths = glob.glob(os.path.join(timing, CORNERS[corner], "sta.tsv"))
    if len(paths) != 1:
        sys.exit(f"error: no single sta.tsv for the {corner} corner under {timing}")
    slacks = {}
    with open(paths[0]) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind or fields[2] != check:
                continue
            if len(fields) < 6:
                sys.exit(f"error: {paths[0]}:{number} is not an endpoint slack line")
            slack = float(fields[4])
            end = fields[5]
            slacks[end] = min(slack, slacks.get(end, slack))
    if not slacks:
        sys.exit(f"error: {paths[0]} has no {check} slacks")
    return slacks


def endpoints(timing, count):
    for check, (corner, kind, name) in CHECKS.items():
        slacks = signoff_slacks(timing, corner, kind, name)
        for end in sorted(slacks, key=slacks.get)[:count]:
            print(check, corner, "{" + end + "}")


def table(timing, flow):
    signoff = {check: signoff_slacks(timing, *spec) for check, spec in CHECKS.items()}
    flow_slacks = collections.OrderedDict()
    with open(flow) as rows:
        for number, line in enumerate(rows, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit(f"error: {flow}:{number} is not a flow slack line")
            pair, check, corner, end, slack = fields
            flow_slacks.setdefault(pair, {})[(check, end)] = float(slack)
    pairs = list(flow_slacks)
    keys = list(flow_slacks[pairs[0]])
    print("check  endpoint" + " " * 52 + "sign-off  " + "  ".join(f"{pair:>11}" for pair in pairs))
    for check, end in keys:
        if end not in signoff[check]:
            sys.exit(f"error: sign-off has no {check} slack for {end}")
        reference = signoff[check][end]
        cells = []
        for pair in pairs:
            if (check, end) not in flow_slacks[pair]:
                sys.exit(f"error: the flow table has no {check} slack for {end} at {pair}")
            cells.append(f"{flow_slacks[pair][(check, end)]:+.3f}")
        print(f"{check:5}  {end[:58]:58}  {reference:+.3f}    " + "  ".join(f"{cell:>11}" for cell in cells))
    print()
    print("difference, flow less sign-off (ns)")
    for check in CHECKS:
        for pair in pairs:
            gaps = [flow_slacks[pair][(c, e)] - signoff[c][e] for c, e in keys if c == check]
            worst_flow = min(flow_slacks[pair][(c, e)] for c, e in keys if c == check)
            worst_signoff = min(signoff[c][e] for c, e in keys if c == check)
            print(f"{check:5} {pair:>11}: mean {statistics.mean(gaps):+.3f}, from {min(gaps):+.3f} to {max(gaps):+.3f}, "
                  f"worst endpoint {worst_flow:+.3f} against {worst_signoff:+.3f}, {len(gaps)} endpoints")


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "endpoints":
        endpoints(sys.argv[2], int(sys.argv[3]))
    elif len(sys.argv) == 4 and sys.argv[1] == "table":
        table(sys.argv[2], sys.argv[3])
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()

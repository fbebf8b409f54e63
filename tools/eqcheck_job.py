#!/usr/bin/env python3
"""Lays out an equivalence job in its own folder: the reference, a copy of the netlist without the
scan outputs, the synthesis stages as hints, and the job file."""
import os
import re
import shutil
import sys


def strip_scan_outputs(source, target):
    text = open(source).read()
    text = re.sub(r"\boutput\s+(\[7:0\]\s*)scan_out\s*;", r"wire \1scan_out;", text)
    header_end = text.index(");")
    header = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", text[:header_end])
    open(target, "w").write(header + text[header_end:])


def main():
    folder, reference, netlist, stages, top = sys.argv[1:6]
    libraries = sys.argv[6:]
    work = os.path.join(folder, "work")
    os.makedirs(work, exist_ok=True)
    strip_scan_outputs(netlist, os.path.join(work, "candidate.v"))
    shutil.rmtree(os.path.join(work, "stages"), ignore_errors=True)
    shutil.copytree(stages, os.path.join(work, "stages"))
    boxes = os.path.relpath(reference, folder) + ".boxes"
    findings = os.path.join(os.path.dirname(reference), "findings.txt")
    kinds = {line.split()[0] for line in open(findings) if line.strip()} if os.path.exists(findings) else set()
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    lines = [
        "input_paths:",
        f"  - ['{os.path.relpath(reference, folder)}', '{boxes}']",
        f"  - ['work/candidate.v', '{boxes}']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        "liberty_files: [" + ", ".join(f"'{path}'" for path in libraries) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: ['core_clk', 'fab_clk']",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {core_rst_n: 0, fab_rst_n: 0}",
        "reset_cycles: 4",
        "hints: ['work/stages']",
        "budget_wall_s: 3600",
        f"threads: {os.environ.get('NUM_CORES', '4')}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    open(os.path.join(folder, "job.yaml"), "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

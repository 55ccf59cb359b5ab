#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

SCAN_OUTPUTS = "scan_out"
PHYSICAL_CELLS = re.compile(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", re.M)


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", default="gatesyn")
    parser.add_argument("--equiv", default="eqcheck")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--params", default="")
    parser.add_argument("--blackbox", default="")
    parser.add_argument("--libs", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hints", default="")
    parser.add_argument("--scan", type=int, default=0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=3600)
    parser.add_argument("--dir", required=True)
    return parser.parse_args()


def strip_output(text, top, port):
    """Turn an output port of the top module into a plain wire."""
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"equiv: module {top} not found in the netlist")
    ports = [name.strip() for name in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"equiv: the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[: header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"\boutput(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"equiv: no declaration of output {port} in the netlist")
    return text


def yaml_list(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    args = parse_args()
    work = os.path.realpath(args.dir)
    inputs = os.path.join(work, "in")
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(inputs)

    # REFERENCE
    reference = [args.synth, "ref", "--top", args.top, "-o", "in/ref.v", "--findings", "in/findings.txt",
                 "--threads", str(args.threads)]
    for param in args.params.split():
        reference += ["-G", param]
    for box in args.blackbox.split():
        reference += ["--blackbox", box]
    libs = [os.path.realpath(lib) for lib in args.libs.split()]
    for lib in libs:
        reference += ["--lib", lib]
    if args.scan:
        reference += ["--remove-port", SCAN_OUTPUTS]
    reference += [os.path.realpath(source) for source in args.rtl.split()]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(reference, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"equiv: the reference was not written, see {work}/ref.log")

    # An x, an undriven net or a full_case in the RTL needs golden_x: dont_care,
    # which lets more pass, so the job takes it only where the findings ask.
    with open(os.path.join(inputs, "findings.txt")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}

    # NETLIST
    with open(args.netlist) as source:
        netlist = source.read()
    if args.scan:
        netlist = strip_output(netlist, args.top, SCAN_OUTPUTS)
    with open(os.path.join(inputs, "net.v"), "w") as target:
        target.write(netlist)

    # Taps, fill and decap have no Liberty view and no function.
    physical = sorted(set(PHYSICAL_CELLS.findall(netlist)))
    hints = []
    if args.hints and os.path.isdir(args.hints):
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        hints = ["in/stages"]

    # JOB
    clocks = args.clocks.split()
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {yaml_list(libs)}",
        "mode: replace",
        f"golden_x: {'dont_care' if loose else 'free'}",
        "coarse_cells: true",
        f"clock: {yaml_list(clocks)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'equiv.log'",
    ]
    if len(clocks) > 1:
        lines.append("control_rule: off")
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    if hints:
        lines.append(f"hints: {yaml_list(hints)}")
    if physical:
        lines.append(f"ignored_cells: {yaml_list(physical)}")
    with open(os.path.join(work, "job.yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")

    # CHECK
    start = time.time()
    with open(os.path.join(work, "run.log"), "w") as log:
        result = subprocess.run([args.equiv, "--config", "job.yaml"], cwd=work, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    verdict = "no verdict line"
    with open(os.path.join(work, "run.log")) as log:
        for line in log:
            if "Verdict:" in line:
                verdict = line.split("Verdict:", 1)[1].strip()
    if loose:
        print(f"equiv: golden_x dont_care for RTL findings {sorted(loose)}")
    print(f"equiv: {args.netlist} against the RTL of {args.top}, {seconds:.0f} s, exit {result.returncode}")
    print(f"equiv: {verdict}")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())

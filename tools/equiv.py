#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys


def read_list(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def drop_output_ports(text, top, ports):
    """Turn the named outputs of the top module into plain wires."""
    start = re.search(r"^module\s+%s\s*\(" % re.escape(top), text, re.M)
    if not start:
        sys.exit("equiv: module %s not found in the netlist" % top)
    header_end = text.index(";", start.end())
    header = text[start.start():header_end]
    for port in ports:
        header, count = re.subn(r",\s*%s\b|\b%s\s*,\s*" % (port, port), "", header, count=1)
        if not count:
            sys.exit("equiv: port %s not in the header of %s" % (port, top))
    body = text[header_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % port, r"\1wire\2", body, count=1, flags=re.M)
        if not count:
            sys.exit("equiv: no output declaration of %s" % port)
    return text[:start.start()] + header + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--rtl-list", action="append", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--wall", type=int, default=1800)
    args = parser.parse_args()

    # FOLDERS
    # eqcheck refuses links and inputs in its own folder, so it runs in the
    # real folder with every input one level below.
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # REFERENCE
    command = ["gatesyn", "ref", "--top", args.top, "-o", os.path.join(inputs, "ref.v"),
               "--findings", os.path.join(inputs, "ref.findings"), "--threads", str(args.threads)]
    for lib in args.lib:
        command += ["--lib", lib]
    for box in args.blackbox:
        command += ["--blackbox", box]
    for port in args.remove_port:
        command += ["--remove-port", port]
    files = []
    for rtl_list in args.rtl_list:
        files += [name for name in read_list(rtl_list) if name not in files]
    command += files
    subprocess.run(command, check=True)

    # NETLIST WITHOUT SCAN OUTPUTS
    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(drop_output_ports(netlist, args.top, args.remove_port))
    shutil.copytree(os.path.realpath(args.stages), os.path.join(inputs, "stages"))

    # JOB
    # Where the reference holds an x (or an undriven net or a full or
    # parallel case), that x may take any value in the netlist.
    with open(os.path.join(inputs, "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"
    holds = ", ".join("%s: %s" % tuple(item.split("=", 1)) for item in args.hold)
    libs = ", ".join("'%s'" % os.path.realpath(lib) for lib in args.lib)
    clocks = ", ".join("'%s'" % clock for clock in args.clock)
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.top,
        "verilog_design2_top: '%s'" % args.top,
        "liberty_files: [%s]" % libs,
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: [%s]" % clocks,
        "hints: ['in/stages']",
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    if holds:
        job.append("constants: {%s}" % holds)
    if len(args.clock) > 1:
        # Several clocks: glitches and crossings are left to the crossing check.
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # PROOF
    # Only exit 0 is a pass; 2 is no answer and fails like a difference.
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    print("equiv: eqcheck exit %d for %s" % (result.returncode, args.top))
    return 0 if result.returncode == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write a scan shift bench for one level's netlist and its file list.

The bench holds test_mode and scan_en at 1, shifts a pseudo-random pattern
into every chain and compares each scan output with the pattern delayed by
the chain's length. Scan flops drive their next stage from QN, so a chain of
odd length inverts.
"""

import argparse
import re
import sys
from pathlib import Path


def read_ports(netlist, top):
    text = netlist.read_text()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"scan_shift: module {top} not found in {netlist}")
    body = match.group(2)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        size = 1
        if width:
            high, low = (int(x) for x in width[1:-1].split(":"))
            size = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = (direction, size)
    if not ports:
        sys.exit(f"scan_shift: no ports read for {top}")
    return ports


def read_chains(spec):
    """spec is FILE or FILE@OFFSET; a chain's port is its index plus OFFSET."""
    path, _, offset = spec.partition("@")
    lengths = {}
    lines = Path(path).read_text().splitlines()
    if not lines:
        sys.exit(f"scan_shift: {path} is empty")
    for line in lines:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"scan_shift: unreadable line in {path}: {line!r}")
        port = int(fields[0]) + int(offset or 0)
        lengths[port] = lengths.get(port, 0) + 1
    return lengths


def masters(netlists):
    used = set()
    for netlist in netlists:
        for name in re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+\S+\s*\(", netlist.read_text(), re.M):
            used.add(name)
    return used


def write_bench(path, top, ports, lengths, period_ns):
    scan_width = ports["scan_in"][1]
    longest = max(lengths.values())
    lines = [
        "// Scan shift bench written by tests/scan_shift.py; do not edit.",
        "`timescale 1ns / 1ps",
        "module scan_shift_tb;",
        "",
        f"  localparam int SHIFT_CYCLES = {longest + 64};",
        "",
    ]
    for name, (direction, size) in sorted(ports.items()):
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{size - 1}:0] {name};")
    lines += ["", "  int length [int];", f"  logic [{scan_width - 1}:0] pattern [0:SHIFT_CYCLES-1];", ""]
    for port, length in sorted(lengths.items()):
        lines.append(f"  initial length[{port}] = {length};")
    connections = ",\n".join(f"    .{name} ({name})" for name in sorted(ports))
    lines += ["", f"  {top} dut (", connections, "  );", ""]

    clocks = [name for name in ports if name.endswith("_clk") and ports[name][0] == "input"]
    others = [name for name, (direction, _) in ports.items()
              if direction == "input" and name not in clocks + ["scan_in", "scan_en", "test_mode"]]
    lines.append("  initial begin")
    for name in clocks:
        lines.append(f"    {name} = 1'b0;")
    for name in others:
        value = "'1" if name.endswith("_rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    test_mode = 1'b1;",
        "    scan_en = 1'b1;",
        "    scan_in = '0;",
        "  end",
        "",
    ]
    half = period_ns / 2
    for name in clocks:
        lines.append(f"  always #{half} {name} = ~{name};")
    clock = "core_clk" if "core_clk" in clocks else clocks[0]
    lines += [
        "",
        "  int errors = 0;",
        "  int checked = 0;",
        f"  logic [31:0] state = 32'h1234_5678;",
        "",
        "  initial begin",
        "    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin",
        f"      @(negedge {clock});",
        "      foreach (length[port]) begin",
        "        if (cycle >= length[port]) begin",
        "          logic expected;",
        "          expected = pattern[cycle - length[port]][port] ^ length[port][0];",
        "          checked++;",
        "          if (scan_out[port] !== expected) begin",
        "            if (errors < 8) begin",
        "              $display(\"chain %0d: cycle %0d scan_out %b, expected %b\", port, cycle, scan_out[port], expected);",
        "            end",
        "            errors++;",
        "          end",
        "        end",
        "      end",
        "      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};",
        "      pattern[cycle] = {(($bits(scan_in) + 31) / 32){state ^ {state[15:0], state[31:16]}}};",
        "      foreach (length[port]) begin",
        "        scan_in[port] = pattern[cycle][port];",
        "      end",
        "    end",
        "    if (errors != 0 || checked == 0) begin",
        "      $error(\"%0d of %0d scan bits wrong\", errors, checked);",
        "      $display(\"SCAN SHIFT FAIL\");",
        "    end else begin",
        f"      $display(\"SCAN SHIFT PASS: {len(lengths)} chains, %0d bits compared\", checked);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    path.write_text("\n".join(lines) + "\n")


def write_gate_models(path, needed, defined):
    lines = ["// Models written by tests/scan_shift.py; do not edit."]
    for name in sorted(needed - defined):
        if name.startswith("ICG"):
            lines += [
                f"module {name} (output GCLK, input ENA, input SE, input CLK);",
                "  reg enable_latch;",
                "  always @(*) if (!CLK) enable_latch = ENA | SE;",
                "  assign GCLK = CLK & enable_latch;",
                "endmodule",
            ]
        elif re.match(r"(TAPCELL|FILLER|DECAP|FILLERxp)", name):
            lines.append(f"module {name} (); endmodule")
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, action="append", type=Path)
    parser.add_argument("--chains", required=True, action="append", help="FILE or FILE@PORT_OFFSET")
    parser.add_argument("--cells", required=True, type=Path, help="cell models read from Liberty")
    parser.add_argument("--model", action="append", default=[], type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--period-ns", type=float, default=10.0)
    args = parser.parse_args()

    for path in args.netlist + [args.cells] + args.model:
        if not path.is_file():
            sys.exit(f"scan_shift: missing {path}")

    ports = read_ports(args.netlist[0], args.top)
    for name in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if name not in ports:
            sys.exit(f"scan_shift: {args.top} has no port {name}")
    lengths = {}
    for spec in args.chains:
        for port, length in read_chains(spec).items():
            if port in lengths:
                sys.exit(f"scan_shift: chain {port} given twice")
            lengths[port] = length
    missing = set(range(ports["scan_in"][1])) - set(lengths)
    if missing:
        sys.exit(f"scan_shift: no chain listed for scan ports {sorted(missing)}")

    args.out.mkdir(parents=True, exist_ok=True)
    bench = args.out / "scan_shift_tb.sv"
    write_bench(bench, args.top, ports, lengths, args.period_ns)

    defined = set(re.findall(r"^module\s+(\w+)", args.cells.read_text(), re.M))
    for path in args.model:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    for netlist in args.netlist:
        defined |= set(re.findall(r"^\s*module\s+(\w+)", netlist.read_text(), re.M))
    gates = args.out / "gate_models.v"
    write_gate_models(gates, masters(args.netlist), defined)

    files = [args.cells, gates] + args.model + args.netlist + [bench]
    (args.out / "files.f").write_text("\n".join(str(path) for path in files) + "\n")
    print(f"scan_shift: {len(lengths)} chains, longest {max(lengths.values())} flops")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Four-state simulation of a level's RTL: no control output unknown after reset."""

import argparse
import fnmatch
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

PORT = re.compile(r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:signed\s*)?(?:\[[^\]]*\]\s*)?([A-Za-z_]\w*)")


def top_ports(files, top):
    """Directions of the top's ports, from its ANSI header"""
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\)\s*;", text, re.S)
        if not match:
            continue
        header = match.group(1)
        if header.lstrip().startswith("#"):
            depth = 0
            for position, character in enumerate(header):
                depth += character == "("
                depth -= character == ")"
                if depth == 0 and character == ")":
                    header = header[position + 1:]
                    break
        return {name: direction for direction, name in PORT.findall(header)}
    raise SystemExit(f"reset_check: module {top} not found in the RTL")


def drop_reset(files, fault, work):
    """Copies the RTL and removes the first assignment to a register in one file,
    which in this RTL is the one under its reset"""
    file_name, _, register = fault.partition(":")
    copies = []
    removed = None
    folder = work / "rtl"
    folder.mkdir(exist_ok=True)
    for path in files:
        text = Path(path).read_text()
        if Path(path).name == file_name:
            lines = text.splitlines(keepends=True)
            for number, line in enumerate(lines):
                if re.match(r"\s*" + re.escape(register) + r"\s*<=", line):
                    removed = f"{os.path.relpath(path)}:{number + 1}: {line.strip()}"
                    del lines[number]
                    break
            text = "".join(lines)
        copy = folder / Path(path).name
        copy.write_text(text)
        copies.append(str(copy))
    # Headers that the RTL includes stand beside the copies, as beside the sources.
    for source_folder in {Path(path).parent for path in files}:
        for header in source_folder.glob("*.vh"):
            shutil.copy(header, folder / header.name)
    if removed is None:
        raise SystemExit(f"reset_check: no assignment to {register} in {file_name}")
    print(f"reset_check: planted fault, removed {removed}")
    return copies


def write_bench(args, ports, controls, work):
    clocks = dict(clock.split("=") for clock in args.clock)
    resets = dict(reset.split("=") for reset in args.reset)
    holds = dict(hold.split("=") for hold in args.hold)
    main_clock = next(iter(clocks))
    reset_ps = args.reset_cycles * max(int(period) for period in clocks.values())

    lines = ["`timescale 1ps/1ps", "module reset_check_tb;", ""]
    for clock, period in clocks.items():
        period = int(period)
        lines.append(f"  reg {clock} = 1'b0;")
        lines.append(f"  always begin #{period // 2} {clock} = 1'b1; #{period - period // 2} {clock} = 1'b0; end")
    for reset, active in resets.items():
        lines.append(f"  reg {reset} = 1'b{active};")
    apb = {name: f"apb_{name}" for name in ("psel", "penable", "pwrite", "paddr", "pready", "pslverr")}
    if args.apb_read:
        for name in ("psel", "penable", "pwrite"):
            lines.append(f"  reg {apb[name]} = 1'b0;")
        lines.append(f"  reg [31:0] {apb['paddr']} = 32'd0;")
    lines.append("  integer cycle = 0;")
    lines.append("  reg running = 1'b0;")
    lines.append("  reg window = 1'b0;")
    lines.append("  integer window_start = 0;")
    lines.append("")

    connections = []
    for port, direction in ports.items():
        if direction == "output":
            connections.append(f".{port}()")
        elif port in clocks or port in resets or (args.apb_read and port in apb.values()):
            connections.append(f".{port}({port})")
        else:
            value = holds.get(port, "'0")
            connections.append(f".{port}({value})")
    lines.append(f"  {args.top} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    lines.append("")

    # One record per control output: the last cycle it was unknown, and
    # whether that was inside the window
    lines.append(f"  always @(negedge {main_clock}) if (running) cycle = cycle + 1;")
    for index, name in enumerate(controls):
        lines.append(f"  integer last_unknown_{index} = -1;")
        lines.append(f"  reg unknown_in_window_{index} = 1'b0;")
        lines.append(f"  always @(negedge {main_clock}) if (running && $isunknown(dut.{name})) begin")
        lines.append(f"    last_unknown_{index} = cycle;")
        lines.append(f"    if (window) unknown_in_window_{index} = 1'b1;")
        lines.append("  end")
    lines.append("")

    # Assertions are off until the resets are released, because from the
    # unknown start they fire before the synchronised reset reaches them.
    lines.append("  initial begin")
    lines.append("    $assertoff;")
    lines.append(f"    #{reset_ps};")
    lines.append(f"    @(negedge {main_clock});")
    for reset, active in resets.items():
        lines.append(f"    {reset} = 1'b{1 - int(active)};")
    lines.append("    running = 1'b1;")
    lines.append("    $asserton;")
    if args.ready:
        lines.append(f"    while (dut.{args.ready} !== 1'b1 && cycle < {args.settle}) @(negedge {main_clock});")
        lines.append(f'    $display("READY %0d %b", cycle, dut.{args.ready});')
    else:
        lines.append(f"    while (cycle < {args.settle}) @(negedge {main_clock});")
    lines.append("    window = 1'b1;")
    lines.append("    window_start = cycle;")
    lines.append('    $display("WINDOW %0d", cycle);')
    if args.apb_read:
        pclk = args.apb_clock
        lines.append(f"    @(negedge {pclk});")
        lines.append(f"    {apb['psel']} = 1'b1;")
        lines.append(f"    {apb['paddr']} = {args.apb_read};")
        lines.append(f"    @(negedge {pclk});")
        lines.append(f"    {apb['penable']} = 1'b1;")
        lines.append("    begin : access")
        lines.append("      integer wait_cycles;")
        lines.append(f"      for (wait_cycles = 0; wait_cycles < 64 && dut.{apb['pready']} !== 1'b1; wait_cycles = wait_cycles + 1)")
        lines.append(f"        @(negedge {pclk});")
        lines.append(f'      $display("APB %0d %b %b", wait_cycles, dut.{apb["pready"]}, dut.{apb["pslverr"]});')
        lines.append("    end")
        lines.append(f"    @(posedge {pclk});")
        lines.append(f"    @(negedge {pclk});")
        lines.append(f"    {apb['psel']} = 1'b0;")
        lines.append(f"    {apb['penable']} = 1'b0;")
    lines.append(f"    while (cycle < window_start + {args.window}) @(negedge {main_clock});")
    for index, name in enumerate(controls):
        lines.append(f'    $display("CONTROL {name} %0d %0d %b", last_unknown_{index}, unknown_in_window_{index}, dut.{name});')
    lines.append('    $display("END %0d", cycle);')
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("endmodule")
    (work / "reset_check_tb.sv").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--model", nargs="*", default=[], help="cell and macro simulation models")
    parser.add_argument("--clock", action="append", required=True, help="PORT=PERIOD_PS, the first one counts cycles")
    parser.add_argument("--reset", action="append", required=True, help="PORT=ACTIVE_LEVEL")
    parser.add_argument("--reset-cycles", type=int, default=10, help="reset length in cycles of the slowest clock")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE for an input, others are 0")
    parser.add_argument("--control", action="append", required=True, help="output port or glob")
    parser.add_argument("--ready", help="output that marks the end of clearing")
    parser.add_argument("--settle", type=int, required=True, help="cycles after reset by which clearing is over")
    parser.add_argument("--window", type=int, default=256, help="cycles in which every control must be known")
    parser.add_argument("--apb-read", help="address of an APB read made in the window")
    parser.add_argument("--apb-clock", default="pclk")
    parser.add_argument("--simulator", required=True, help="command that takes the top module's name, then the sources")
    parser.add_argument("--work", required=True)
    parser.add_argument("--drop-reset", help="FILE:REGISTER whose reset is removed in a copy of the RTL")
    args = parser.parse_args()

    for path in args.rtl + args.model:
        if not Path(path).is_file():
            raise SystemExit(f"reset_check: missing input {path}")
    work = Path(args.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    rtl = [str(Path(path).resolve()) for path in args.rtl]
    if args.drop_reset:
        rtl = drop_reset(rtl, args.drop_reset, work)
    ports = top_ports(rtl, args.top)
    outputs = [port for port, direction in ports.items() if direction == "output"]
    controls = []
    for pattern in args.control:
        matched = [port for port in outputs if fnmatch.fnmatchcase(port, pattern)]
        if not matched:
            raise SystemExit(f"reset_check: no output of {args.top} matches {pattern}")
        controls += [port for port in matched if port not in controls]
    write_bench(args, ports, controls, work)

    sources = [str(work / "reset_check_tb.sv")] + rtl + [str(Path(path).resolve()) for path in args.model]
    command = shlex.split(args.simulator) + ["reset_check_tb"] + sources
    (work / "simulate.cmd").write_text(shlex.join(command) + "\n")
    with open(work / "simulate.log", "w") as log:
        status = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    log = (work / "simulate.log").read_text()

    problems = []
    records = {}
    window = None
    end = None
    for line in log.splitlines():
        fields = line.split()
        if fields[:1] == ["CONTROL"] and len(fields) == 5:
            records[fields[1]] = (int(fields[2]), fields[3] == "1", fields[4])
        elif fields[:1] == ["END"]:
            end = int(fields[1])
        elif fields[:1] == ["WINDOW"]:
            window = int(fields[1])
        elif fields[:1] == ["READY"] and fields[2] != "1":
            problems.append(f"{args.ready} not high {fields[1]} cycles after reset")
        elif fields[:1] == ["APB"]:
            if fields[2] != "1":
                problems.append(f"APB read at {args.apb_read} got no PREADY")
            elif "x" in fields[3].lower() or "z" in fields[3].lower():
                problems.append("APB read ended with PSLVERR unknown")
    if window is None or len(records) != len(controls) or status != 0:
        problems.append(f"the simulation failed (exit {status}), see {work / 'simulate.log'}")

    if records:
        print(f"window from cycle {window} to {window + args.window} after reset")
        print(f"{'output':<16} {'known from':>10}  result")
    for name in controls:
        if name not in records:
            continue
        last_unknown, in_window, _ = records[name]
        result = "FAIL unknown in the window" if in_window else "pass"
        known = "never" if last_unknown == end else str(last_unknown + 1)
        print(f"{name:<16} {known:>10}  {result}")
        if in_window:
            problems.append(f"{name} unknown after reset")

    for problem in problems:
        print(f"reset_check: {problem}")
    if problems:
        print(f"reset_check: FAIL, {args.top}")
        return 1
    print(f"reset_check: PASS, {args.top}, {len(controls)} control outputs known after reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())

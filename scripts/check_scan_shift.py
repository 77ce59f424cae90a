#!/usr/bin/env python3
# ============================================================================
# check_scan_shift.py : scan shift simulation of the gate netlists
# ============================================================================

import argparse
import os
import random
import re
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim_models as models
from netsim_models import NetsimError

LANE_CHAINS = 16
TOP_CHAINS = 24
TOP_FIRST = 128
LANES = 8
MARGIN = 64
DOMAINS = {"core_clk", "rx_clk", "tx_clk"}


# ============================================================================
# Chain lists
# ============================================================================

def instance_name(text):
    """A name as the netlist gives it, from a plain, escaped or Tcl-braced form."""
    if text.startswith("{") and text.endswith("}"):
        text = text[1:-1]
    return re.sub(r"\\(.)", r"\1", text)


def read_chains(path):
    if not os.path.exists(path):
        raise NetsimError(f"chain list missing: {path}")
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] != "chain" or len(fields) < 5 or not fields[1].isdigit() or not fields[3].isdigit():
                raise NetsimError(f"{path}:{number}: not a chain line")
            index, domain, length = int(fields[1]), fields[2], int(fields[3])
            flops = [instance_name(name) for name in fields[4:]]
            if length != len(flops):
                raise NetsimError(f"{path}:{number}: chain {index} gives length {length} and lists {len(flops)} flops")
            if index in chains:
                raise NetsimError(f"{path}:{number}: chain {index} listed twice")
            chains[index] = (domain, flops)
    if not chains:
        raise NetsimError(f"{path}: no chains")
    return chains


def top_chains(chains, lane_chains):
    """The top's own chains by scan port, from a list numbered by port or by K."""
    indices = sorted(chains)
    if len(chains) == TOP_CHAINS and indices == list(range(TOP_CHAINS)):
        return {TOP_FIRST + k: chains[k] for k in indices}
    own = {c: v for c, v in chains.items() if c >= TOP_FIRST}
    if sorted(own) != list(range(TOP_FIRST, TOP_FIRST + TOP_CHAINS)):
        raise NetsimError(f"the top's chain list must hold chains {TOP_FIRST} to "
                          f"{TOP_FIRST + TOP_CHAINS - 1} (or 0 to {TOP_CHAINS - 1})")
    for c, (domain, flops) in chains.items():
        if c < TOP_FIRST and len(flops) != len(lane_chains[c % LANE_CHAINS][1]):
            raise NetsimError(f"the top's list gives lane chain {c} a length other than the lane's")
    return own


# ============================================================================
# Structure
# ============================================================================

def scan_flops(module):
    return [i.name for i in module.instances if re.match(r"SDFH", i.cell)]


def compare_lists(level, module, chains, cells, clock_ports, report, modules=None):
    """Problems between the netlist's SDFH flops and the chain list."""
    problems = []
    in_netlist = scan_flops(module)
    listed = {}
    for c, (domain, flops) in chains.items():
        for name in flops:
            listed.setdefault(name, []).append(c)
    missing = sorted(set(in_netlist) - set(listed))
    unknown = sorted(set(listed) - set(in_netlist))
    twice = sorted(n for n, c in listed.items() if len(c) > 1)
    for label, names in (("SDFH flops on no chain", missing),
                         ("listed flops that are not SDFH instances", unknown),
                         ("flops listed more than once", twice)):
        if names:
            problems.append(f"{level}: {len(names)} {label}, first {names[0]}")

    sources = models.clock_sources(module, cells, clock_ports, modules)
    for c, (domain, flops) in sorted(chains.items()):
        if domain not in DOMAINS:
            problems.append(f"{level}: chain {c} has unknown domain {domain}")
            continue
        port = domain if level == "lane" else "core_clk"
        wrong = [n for n in flops if n in sources and sources[n] - {"scan_clk"} != {port}]
        if wrong:
            problems.append(f"{level}: chain {c} ({domain}) holds {len(wrong)} flops of another "
                            f"clock, first {wrong[0]}")
        if len(flops) > 600:
            report.append(f"{level}: note, chain {c} holds {len(flops)} flops")

    lengths = [len(f) for d, f in chains.values()]
    report.append(f"{level}: {len(in_netlist)} SDFH flops in the netlist, {sum(lengths)} listed on "
                  f"{len(chains)} chains of {min(lengths)} to {max(lengths)}, {len(missing)} unlisted, "
                  f"{len(unknown)} unknown, {len(twice)} listed twice")
    return problems


def break_chain(modules, chains, case, report):
    """Apply a bad case: one flop takes its scan input from two stages back."""
    settings = {}
    with open(case) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if len(fields) == 2:
                settings[fields[0]] = fields[1]
    try:
        chain = int(settings["chain"])
        position = int(settings["position"])
    except (KeyError, ValueError):
        raise NetsimError(f"{case}: needs a chain and a position")
    if chain not in chains or not 2 <= position <= len(chains[chain][1]):
        raise NetsimError(f"{case}: the lane has no chain {chain} with a flop at position {position}")
    flops = chains[chain][1]
    by_name = {i.name: i for i in modules["lane"].instances}
    if flops[position - 1] not in by_name or flops[position - 2] not in by_name:
        raise NetsimError(f"{case}: the flops at positions {position - 1} and {position} are not in the netlist")
    target = by_name[flops[position - 1]]
    before = by_name[flops[position - 2]]
    target.pins["SI"] = list(before.pins["SI"])
    report.append(f"case {case}: lane chain {chain} flop {position} ({target.name}) "
                  f"takes SI from {before.pins['SI'][0]}, bypassing flop {position - 1}")


# ============================================================================
# Simulation
# ============================================================================

def testbench(module, width, cycles, folder):
    connections = []
    for port in module.ports:
        direction = module.direction[port]
        span = module.ranges.get(port)
        size = abs(span[0] - span[1]) + 1 if span else 1
        if port == "scan_clk":
            value = "scan_clk"
        elif port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif port in ("test_mode", "scan_en"):
            value = "1'b1"
        elif direction != "input":
            value = ""
        elif "rst_n" in port:
            value = f"{{{size}{{1'b1}}}}"
        else:
            value = f"{{{size}{{1'b0}}}}"
        connections.append(f"    .{port}({value})")
    ports = ",\n".join(connections)
    return f"""`timescale 1ns / 1ps
module scan_tb;
  reg              scan_clk = 1'b0;
  reg  [{width - 1}:0] scan_in;
  wire [{width - 1}:0] scan_out;
  reg  [{width - 1}:0] pattern [0:{cycles - 1}];
  integer          cycle;
  integer          file;

  {module.name} dut (
{ports}
  );

  initial begin
    $readmemb("{folder}/patterns.txt", pattern);
    file = $fopen("{folder}/scan_out.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #5 scan_clk = 1'b1;
      #4 $fdisplay(file, "%b", scan_out);
      #1 scan_clk = 1'b0;
    end
    $fclose(file);
    $finish;
  end
endmodule
"""


def simulate(level, netlists, top, lengths, cells_dir, folder, timeout, report):
    os.makedirs(folder, exist_ok=True)
    width = max(lengths) + 1
    cycles = max(lengths.values()) + MARGIN
    generator = random.Random(width * 7919 + cycles)
    patterns = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    with open(os.path.join(folder, "patterns.txt"), "w") as file:
        file.write("\n".join(patterns) + "\n")
    with open(os.path.join(folder, "scan_tb.v"), "w") as file:
        file.write(testbench(top, width, cycles, folder))

    start = time.time()
    binary = os.path.join(folder, "scan_tb.vvp")
    models.run_tool(["iverilog", "-g2005", "-o", binary, "-s", "scan_tb",
                     os.path.join(cells_dir, "cells.v")] + netlists + [os.path.join(folder, "scan_tb.v")],
                    os.path.join(folder, "compile.log"), timeout)
    compiled = time.time()
    output = os.path.join(folder, "scan_out.txt")
    if os.path.exists(output):
        os.remove(output)
    models.run_tool(["vvp", "-n", binary], os.path.join(folder, "run.log"), timeout)
    finished = time.time()

    if not os.path.exists(output):
        raise NetsimError(f"{level}: the simulation wrote no output")
    with open(output) as file:
        lines = [line.strip() for line in file if line.strip()]
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise NetsimError(f"{level}: {len(lines)} output lines of {cycles} expected, or wrong width")

    # Every SDFH stage inverts, so a chain of odd length returns the pattern
    # inverted. Bit i of a line is character width - 1 - i.
    failures = {}
    compared = 0
    for chain, length in sorted(lengths.items()):
        column = width - 1 - chain
        invert = length % 2
        for cycle in range(length - 1, cycles):
            sent = patterns[cycle - length + 1][column]
            expected = str(int(sent) ^ invert)
            seen = lines[cycle][column]
            compared += 1
            if seen != expected:
                failures.setdefault(chain, (cycle, expected, seen, 0))
                first = failures[chain]
                failures[chain] = (first[0], first[1], first[2], first[3] + 1)
    report.append(f"{level}: {len(lengths)} chains, {cycles} shift cycles, {compared} bits compared, "
                  f"compile {compiled - start:.0f} s, run {finished - compiled:.0f} s")
    for chain, (cycle, expected, seen, count) in sorted(failures.items()):
        report.append(f"{level}: chain {chain} (length {lengths[chain]}) wrong in {count} cycles, "
                      f"first at cycle {cycle}: expected {expected}, got {seen}")
    return failures, finished - start


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the netlists")
    parser.add_argument("--level", choices=("lane", "relay", "both"), default="both")
    parser.add_argument("--lane-netlist", default="build/lane/final/lane.v")
    parser.add_argument("--relay-netlist", default="build/relay/final/relay.v")
    parser.add_argument("--lane-chains", default="build/lane/reports/scan_chains.txt")
    parser.add_argument("--relay-chains", default="build/relay/reports/scan_chains.txt")
    parser.add_argument("--cells", default="build/netsim/cells")
    parser.add_argument("--work", default="build/netsim/scan_shift")
    parser.add_argument("--report", default="build/netsim/scan_shift.txt")
    parser.add_argument("--case", help="bad case: a lane chain with one flop bypassed")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    report = []
    problems = []
    figures = []
    start = time.time()
    try:
        cells = models.load_cells(args.cells)
        lane_chains = read_chains(args.lane_chains)
        if sorted(lane_chains) != list(range(LANE_CHAINS)):
            raise NetsimError(f"the lane's chain list must hold chains 0 to {LANE_CHAINS - 1}")
        lane_modules = models.read_netlist(args.lane_netlist)
        lane = models.flat_module(lane_modules, "lane", args.lane_netlist)
        problems += compare_lists("lane", lane, lane_chains, cells, {"core_clk", "rx_clk", "tx_clk", "scan_clk"}, report)

        os.makedirs(args.work, exist_ok=True)
        lane_file = os.path.abspath(args.lane_netlist)
        if args.case:
            break_chain(lane_modules, lane_chains, args.case, report)
            lane_file = os.path.abspath(os.path.join(args.work, "lane_case.v"))
            models.write_netlist(lane_modules, lane_file)

        lane_lengths = {c: len(f) for c, (d, f) in lane_chains.items()}
        failed_chains = 0
        if args.level in ("lane", "both"):
            failures, seconds = simulate("lane", [lane_file], lane, lane_lengths, os.path.abspath(args.cells),
                                         os.path.abspath(os.path.join(args.work, "lane")), args.timeout, report)
            failed_chains += len(failures)
            figures.append(f"lane {LANE_CHAINS - len(failures)}/{LANE_CHAINS} chains in {seconds:.0f} s")

        if args.level in ("relay", "both"):
            relay_modules = models.read_netlist(args.relay_netlist)
            if "lane" in relay_modules:
                raise NetsimError(f"{args.relay_netlist} defines module lane, which must come from the lane netlist")
            relay = models.flat_module(relay_modules, "relay", args.relay_netlist)
            own = top_chains(read_chains(args.relay_chains), lane_chains)
            problems += compare_lists("relay", relay, own, cells, {"core_clk", "scan_clk"}, report,
                                      {"lane": lane})
            lengths = {LANE_CHAINS * n + c: l for n in range(LANES) for c, l in lane_lengths.items()}
            lengths.update({c: len(f) for c, (d, f) in own.items()})
            failures, seconds = simulate("relay", [lane_file, os.path.abspath(args.relay_netlist)], relay, lengths,
                                         os.path.abspath(args.cells), os.path.abspath(os.path.join(args.work, "relay")),
                                         args.timeout, report)
            failed_chains += len(failures)
            figures.append(f"relay {len(lengths) - len(failures)}/{len(lengths)} chains in {seconds:.0f} s")
        if failed_chains:
            problems.append(f"{failed_chains} chains shift wrongly")
    except NetsimError as error:
        problems.append(str(error))
    except Exception as error:
        problems.append(f"the check stopped: {error!r}")

    verdict = "FAIL" if problems or not figures else "PASS"
    summary = f"check_scan_shift: {verdict} " + ", ".join(figures + problems[:3])
    summary += f", {time.time() - start:.0f} s total"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write(summary + "\n\n" + "\n".join(report + problems) + "\n")
    print(summary)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

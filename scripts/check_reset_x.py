#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py : four-state reset simulation of RTL and netlists
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim_models as models
from netsim_models import NetsimError

LANES = 8

# Cycles of every clock after a reset release before the outputs are
# sampled. The reset reaches the registers through reset_sync and two more
# flops, and the status through two register stages, so 32 leaves margin.
SETTLE_CYCLES = 32

# Clock half periods (ps). The lane clocks are 1204.7 ps, rounded to a
# whole picosecond, with a different phase per lane.
CORE_HALF = 444
SCAN_HALF = 5000
RX_HALF = 602
TX_HALF = 603

# Data ports are not sampled: their value means something only with the
# valid that goes with it, and bits of storage without reset may pass
# through them. rx_word_type is the tag of rx_word_data, stored with it in
# the deskew FIFO and read only with rx_word_valid, so it counts as data.
# scan_out is a test port, defined only while shifting.
RELAY_DATA = [f"phy_tx_data{n}" for n in range(LANES)] + ["fec_h2c_out_data", "fec_c2h_out_data", "scan_out"]
RELAY_CONTROL = [("fec_h2c_out_valid", 1), ("fec_h2c_in_ready", 1), ("fec_c2h_out_valid", 1),
                 ("fec_c2h_in_ready", 1)]
LANE_DATA = ["phy_tx_data", "rx_word_data", "rx_word_type", "log_entry", "scan_out"]
LANE_CONTROL = [("rx_word_valid", 1), ("sts_marker", 1), ("sts_held", 5),
                ("sts_tx_level", 5), ("sts_rx_ready", 1), ("sts_tx_ready", 1), ("sts_state", 3),
                ("sts_speed", 1), ("sts_path", 1), ("sts_errors", 4), ("log_valid", 1)]

# Reset sequence (ps): power-up with every reset low, then each reset alone
CORE_PULSE = 2_500_000
RX_PULSE = (3_500_000, 2)
TX_PULSE = (4_500_000, 5)
END = 5_500_000


# ============================================================================
# RTL conversion
# ============================================================================

BLACK_BOXES = """\
(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in,
                                      input [63:0] wd_in, input clk, input ce_in);
endmodule
(* blackbox *) module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
endmodule
"""


def convert_rtl(design, top, replacement, folder, timeout, report):
    """RTL through read_slang and proc into plain Verilog that Icarus reads."""
    with open(design) as file:
        files = json.load(file)["files"]
    if replacement:
        with open(replacement) as file:
            names = re.findall(r"^\s*module\s+(\w+)", file.read(), re.M)
        if len(names) != 1:
            raise NetsimError(f"{replacement}: must hold exactly one module")
        swapped = [f for f in files if os.path.basename(f) == names[0] + ".sv"]
        if len(swapped) != 1:
            raise NetsimError(f"{replacement}: module {names[0]} is not in {design}")
        files = [replacement if f == swapped[0] else f for f in files]
        report.append(f"case {replacement}: replaces {swapped[0]}")
    for path in files:
        if not os.path.exists(path):
            raise NetsimError(f"RTL file missing: {path}")

    stubs = os.path.join(folder, "black_boxes.v")
    with open(stubs, "w") as file:
        file.write(BLACK_BOXES)
    output = os.path.join(folder, f"{top}_rtl.v")
    script = "; ".join([f"read_verilog {stubs}",
                        f"read_slang {' '.join(files)} --top {top}",
                        "proc", "chformal -remove",
                        f"write_verilog -noattr {output}"])
    env = dict(os.environ, TMPDIR=os.environ.get("TMPDIR", "/tmp"))
    log = os.path.join(folder, "yosys.log")
    with open(log, "w") as file:
        try:
            result = subprocess.run(["yosys", "-p", script], stdout=file, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            raise NetsimError(f"yosys timed out after {timeout} s")
    if result.returncode != 0:
        raise NetsimError(f"yosys could not convert the RTL (log {log})")
    return output


# ============================================================================
# Testbench
# ============================================================================

def monitors(level, source):
    """Sampled signals: the top's control ports, and in the relay every lane's."""
    if level == "lane":
        return [(name, f"dut.{name}", width) for name, width in LANE_CONTROL]
    result = [(name, f"dut.{name}", width) for name, width in RELAY_CONTROL]
    for n in range(LANES):
        for name, width in LANE_CONTROL:
            path = f"dut.u_lane{n}.{name}" if source == "netlist" else f"dut.\\u_lane{n}.{name} "
            result.append((f"u_lane{n}/{name}", path, width))
    return result


def stream_function():
    """Receive words: idle, an AM every 48 words, TS1 and TS2 phases, data."""
    return """
  function [7:0] ts_crc(input [127:0] word);
    integer b, i;
    reg [7:0] crc;
    reg       feedback;
    begin
      crc = 8'h00;
      for (b = 4; b <= 14; b = b + 1)
        for (i = 7; i >= 0; i = i - 1) begin
          feedback = crc[7] ^ word[8 * b + i];
          crc = {crc[6:0], 1'b0};
          if (feedback)
            crc = crc ^ 8'h07;
        end
      ts_crc = crc;
    end
  endfunction

  function [127:0] rx_word(input integer index, input integer lane);
    reg [127:0] word;
    integer phase;
    begin
      phase = (index / 64) % 16;
      word  = {120'd0, 8'h7C};
      if (index % 48 == 0)
        word = {88'd0, 8'h04, 32'hA55A_0FBC};
      else if ((phase == 1 || phase == 2) && index % 4 == 1) begin
        word = {8'd0, 32'd0, 8'd0, 8'd0, 8'd0, 8'h05, 8'h03, lane[7:0], (phase == 1 ? 8'h01 : 8'h02),
                32'hA55A_0FBC};
        word[127:120] = ts_crc(word);
      end else if (phase >= 3 && lane == 0 && index % 1024 == 700)
        word = {64'd0, 32'd0, 8'h11, 8'h00, 8'h02, 8'h5C};
      else if (phase >= 3 && lane == 0 && index % 1024 == 800)
        word = {64'd0, 32'h3, 8'h12, 8'h01, 8'h01, 8'h5C};
      else if (phase >= 3 && lane == 0 && index % 1024 == 900)
        word = {64'd0, 32'h1, 8'h13, 8'h01, 8'h01, 8'h5C};
      else if (phase >= 3 && index % 3 != 0)
        word = {$random, $random, $random, $random} & {{120{1'b1}}, 8'h00} | 128'h3C;
      rx_word = word;
    end
  endfunction
"""


def testbench(level, source):
    lanes = LANES if level == "relay" else 1
    suffix = (lambda n: str(n)) if level == "relay" else (lambda n: "")
    lines = ["`timescale 1ps / 1ps", "module reset_tb;", ""]

    # Clocks
    lines += ["  reg core_clk = 1'b0;", "  reg scan_clk = 1'b0;", "  reg core_rst_n = 1'b0;",
              f"  always #{CORE_HALF} core_clk = ~core_clk;", f"  always #{SCAN_HALF} scan_clk = ~scan_clk;"]
    for n in range(lanes):
        s = suffix(n)
        lines += [f"  reg rx_clk{s} = 1'b0;", f"  reg tx_clk{s} = 1'b0;",
                  f"  reg rx_rst_n{s} = 1'b0;", f"  reg tx_rst_n{s} = 1'b0;",
                  f"  initial begin #{97 * n}; forever #{RX_HALF} rx_clk{s} = ~rx_clk{s}; end",
                  f"  initial begin #{131 * n + 50}; forever #{TX_HALF} tx_clk{s} = ~tx_clk{s}; end"]
    lines.append(stream_function())

    # Receive streams, driven away from the capturing edge
    for n in range(lanes):
        s = suffix(n)
        lines += [f"  reg [127:0] phy_rx_data{s} = {{120'd0, 8'h7C}};",
                  f"  integer rx_index{s} = 0;",
                  f"  always @(negedge rx_clk{s}) begin",
                  f"    phy_rx_data{s} <= rx_word(rx_index{s}, {n});",
                  f"    rx_index{s} <= rx_index{s} + 1;",
                  "  end"]

    # Core-side inputs
    if level == "relay":
        lines += ["  reg [511:0] fec_h2c_in_data = 512'd0;", "  reg [511:0] fec_c2h_in_data = 512'd0;",
                  "  reg fec_h2c_in_valid = 1'b0;", "  reg fec_c2h_in_valid = 1'b0;",
                  "  reg fec_h2c_out_ready = 1'b1;", "  reg fec_c2h_out_ready = 1'b1;",
                  "  always @(negedge core_clk) begin",
                  "    fec_h2c_in_data   <= {16{$random}};",
                  "    fec_c2h_in_data   <= {16{$random}};",
                  "    fec_h2c_in_valid  <= $random;",
                  "    fec_c2h_in_valid  <= $random;",
                  "    fec_h2c_out_ready <= ($random % 5) != 0;",
                  "    fec_c2h_out_ready <= ($random % 5) != 0;",
                  "  end"]
    else:
        lines += ["  reg [127:0] tx_word_data = 128'd0;", "  reg tx_word_valid = 1'b0;",
                  "  reg ctl_speed = 1'b1;", "  reg ctl_path = 1'b0;",
                  "  reg ctl_release = 1'b0;", "  reg ctl_advance = 1'b0;",
                  "  integer core_cycle = 0;",
                  "  always @(negedge core_clk) begin",
                  "    core_cycle    <= core_cycle + 1;",
                  "    tx_word_data  <= {$random, $random, $random, $random};",
                  "    tx_word_valid <= ($random % 4) != 0;",
                  "    ctl_release   <= (core_cycle % 1000) > 300;",
                  "    ctl_advance   <= ((core_cycle % 1000) > 300) && (($random % 4) == 0);",
                  "    ctl_path      <= (core_cycle % 2000) > 1500;",
                  "    ctl_speed     <= (core_cycle % 1500) < 1200;",
                  "  end"]

    # Design
    ports = [".core_clk(core_clk)", ".scan_clk(scan_clk)", ".core_rst_n(core_rst_n)",
             ".test_mode(1'b0)", ".scan_en(1'b0)"]
    if level == "relay":
        ports += [".scan_in(152'd0)", ".scan_out()"]
        for n in range(lanes):
            ports += [f".rx_clk{n}(rx_clk{n})", f".tx_clk{n}(tx_clk{n})", f".rx_rst_n{n}(rx_rst_n{n})",
                      f".tx_rst_n{n}(tx_rst_n{n})", f".phy_rx_data{n}(phy_rx_data{n})", f".phy_tx_data{n}()"]
        for port in ("fec_h2c_in_data", "fec_c2h_in_data", "fec_h2c_in_valid", "fec_c2h_in_valid",
                     "fec_h2c_out_ready", "fec_c2h_out_ready"):
            ports.append(f".{port}({port})")
        for port in ("fec_h2c_out_data", "fec_c2h_out_data", "fec_h2c_out_valid", "fec_c2h_out_valid",
                     "fec_h2c_in_ready", "fec_c2h_in_ready"):
            ports.append(f".{port}()")
    else:
        ports += [".scan_in(16'd0)", ".scan_out()", ".rx_clk(rx_clk)", ".tx_clk(tx_clk)",
                  ".rx_rst_n(rx_rst_n)", ".tx_rst_n(tx_rst_n)", ".phy_rx_data(phy_rx_data)",
                  ".phy_tx_data()", ".rx_word_data()", ".rx_word_type()", ".rx_word_valid()",
                  ".tx_word_data(tx_word_data)", ".tx_word_valid(tx_word_valid)",
                  ".ctl_speed(ctl_speed)", ".ctl_path(ctl_path)", ".ctl_release(ctl_release)",
                  ".ctl_advance(ctl_advance)", ".ctl_sup_speed(8'h03)", ".ctl_sup_width(8'h05)",
                  ".ctl_lane_id(3'd1)"]
        ports += [f".{name}()" for name, width in LANE_CONTROL if name not in ("rx_word_valid", "rx_word_type")]
        ports.append(".log_entry()")
    lines += [f"  {level} dut (", "    " + ",\n    ".join(ports), "  );", ""]

    # Reset sequence. settle_until marks the end of each reset's grace time:
    # SETTLE_CYCLES of the slowest clock after its release.
    settle = SETTLE_CYCLES * 2 * TX_HALF
    rx_pulse_lane = suffix(RX_PULSE[1] % lanes)
    tx_pulse_lane = suffix(TX_PULSE[1] % lanes)
    lines += ["  time release_time = 0;", "  time settle_until = 0;", "  reg  in_reset = 1'b1;",
              "  task released;", "    begin",
              "      release_time = $time;", f"      settle_until = $time + {settle};",
              "      in_reset = 1'b0;", "    end", "  endtask", "",
              "  initial begin"]
    releases = []
    for n in range(lanes):
        releases.append((20_000 + 1300 * n, f"rx_rst_n{suffix(n)} = 1'b1;"))
        releases.append((24_000 + 1700 * n, f"tx_rst_n{suffix(n)} = 1'b1;"))
    releases.append((30_000, "core_rst_n = 1'b1;"))
    now = 0
    for at, statement in sorted(releases):
        lines.append(f"    #{at - now} {statement}")
        now = at
    lines += ["    released;",
              f"    #{CORE_PULSE - now} in_reset = 1'b1; core_rst_n = 1'b0;",
              f"    #{40 * CORE_HALF} core_rst_n = 1'b1; released;",
              f"    #{RX_PULSE[0] - CORE_PULSE - 40 * CORE_HALF} in_reset = 1'b1; rx_rst_n{rx_pulse_lane} = 1'b0;",
              f"    #{20 * RX_HALF} rx_rst_n{rx_pulse_lane} = 1'b1; released;",
              f"    #{TX_PULSE[0] - RX_PULSE[0] - 20 * RX_HALF} in_reset = 1'b1; tx_rst_n{tx_pulse_lane} = 1'b0;",
              f"    #{20 * TX_HALF} tx_rst_n{tx_pulse_lane} = 1'b1; released;",
              f"    #{END - TX_PULSE[0] - 20 * TX_HALF} report;",
              "    $finish;", "  end", ""]

    # Monitor: sampled mid-cycle on core_clk, where every control port settles
    signals = monitors(level, source)
    lines += [f"  integer unknown [0:{len(signals) - 1}];", f"  time first_unknown [0:{len(signals) - 1}];",
              f"  time last_settling [0:{len(signals) - 1}];", f"  integer high [0:{len(signals) - 1}];",
              "  integer samples = 0;", "  integer s;",
              "  initial for (s = 0; s < " + str(len(signals)) + "; s = s + 1) begin",
              "    unknown[s] = 0; first_unknown[s] = 0; last_settling[s] = 0; high[s] = 0;", "  end", "",
              "  task sample(input integer index, input unknown_now, input any_high);", "    begin",
              "      if (any_high === 1'b1) high[index] = high[index] + 1;",
              "      if (unknown_now && in_reset)",
              "        ;",
              "      else if (unknown_now && $time < settle_until)",
              "        last_settling[index] = $time - release_time;",
              "      else if (unknown_now) begin",
              "        if (unknown[index] == 0) first_unknown[index] = $time;",
              "        unknown[index] = unknown[index] + 1;", "      end", "    end", "  endtask", "",
              "  always @(negedge core_clk) begin", "    samples = samples + 1;"]
    for index, (label, path, width) in enumerate(signals):
        lines.append(f"    sample({index}, ^({path}) === 1'bx, |({path}));")
    lines += ["  end", "", "  task report;", "    begin",
              "      $display(\"samples %0d\", samples);"]
    for index, (label, path, width) in enumerate(signals):
        lines.append(f"      $display(\"signal {label} %0d %0t %0t %0d\", unknown[{index}], "
                     f"first_unknown[{index}], last_settling[{index}], high[{index}]);")
    lines += ["    end", "  endtask", "endmodule", ""]
    return "\n".join(lines)


# ============================================================================
# Run
# ============================================================================

def run(level, source, sources, cells_dir, folder, timeout, report):
    os.makedirs(folder, exist_ok=True)
    bench = os.path.join(folder, "reset_tb.v")
    with open(bench, "w") as file:
        file.write(testbench(level, source))
    start = time.time()
    binary = os.path.join(folder, "reset_tb.vvp")
    models.run_tool(["iverilog", "-g2005", "-o", binary, "-s", "reset_tb",
                     os.path.join(cells_dir, "cells.v")] + sources + [bench],
                    os.path.join(folder, "compile.log"), timeout)
    compiled = time.time()
    log = os.path.join(folder, "run.log")
    models.run_tool(["vvp", "-n", binary], log, timeout)
    finished = time.time()

    samples = None
    signals = {}
    with open(log) as file:
        for line in file:
            fields = line.split()
            if fields[:1] == ["samples"]:
                samples = int(fields[1])
            elif fields[:1] == ["signal"] and len(fields) == 6:
                signals[fields[1]] = tuple(int(f) for f in fields[2:])
    expected = [label for label, path, width in monitors(level, source)]
    if samples is None or sorted(signals) != sorted(expected):
        raise NetsimError(f"{level} {source}: the simulation did not report every signal (log {log})")
    if samples < END // (2 * CORE_HALF) - 10:
        raise NetsimError(f"{level} {source}: only {samples} samples")

    failing = {k: v for k, v in signals.items() if v[0]}
    settling = max(v[2] for v in signals.values())
    report.append(f"{level} {source}: {len(signals)} control ports, {samples} core cycles sampled, "
                  f"last unknown {settling / (2 * CORE_HALF):.0f} core cycles after a release, "
                  f"compile {compiled - start:.0f} s, run {finished - compiled:.0f} s")
    active = [f"{label} {v[3]}" for label, v in signals.items() if "/" not in label or label.startswith("u_lane0/")]
    report.append(f"{level} {source}: samples at 1 or nonzero: " + ", ".join(active))
    late = [f"{label} {v[2] / (2 * CORE_HALF):.0f}" for label, v in signals.items() if v[2]]
    if late:
        report.append(f"{level} {source}: core cycles from a release to the last unknown sample: " + ", ".join(late))
    for label, (count, first, last, high) in sorted(failing.items(), key=lambda item: item[1][1]):
        report.append(f"{level} {source}: {label} unknown in {count} samples, first at {first / 1000:.1f} ns")
    return failing, finished - start


def main():
    parser = argparse.ArgumentParser(description="no unknown control output after reset")
    parser.add_argument("--source", choices=("rtl", "netlist", "both"), default="both")
    parser.add_argument("--level", choices=("lane", "relay", "both"), default="both")
    parser.add_argument("--lane-netlist", default="build/lane/final/lane.v")
    parser.add_argument("--relay-netlist", default="build/relay/final/relay.v")
    parser.add_argument("--relay-design", default="design.json")
    parser.add_argument("--lane-design", default="designs/lane.json")
    parser.add_argument("--cells", default="build/netsim/cells")
    parser.add_argument("--work", default="build/netsim/reset_x")
    parser.add_argument("--report", default="build/netsim/reset_x.txt")
    parser.add_argument("--case", help="bad case: an RTL unit that replaces the one of the same name")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    start = time.time()
    report = [f"data and test ports, not sampled: relay {' '.join(RELAY_DATA)}; lane {' '.join(LANE_DATA)}",
              f"sampling starts {SETTLE_CYCLES} cycles of the slowest clock after each reset release"]
    problems = []
    figures = []
    try:
        models.load_cells(args.cells)
        cells_dir = os.path.abspath(args.cells)
        if args.case and args.source != "rtl":
            raise NetsimError("a bad case replaces an RTL unit, so it needs --source rtl")
        levels = ("lane", "relay") if args.level == "both" else (args.level,)
        kinds = ("rtl", "netlist") if args.source == "both" else (args.source,)
        for source, level in [(s, l) for s in kinds for l in levels]:
            folder = os.path.abspath(os.path.join(args.work, f"{level}_{source}"))
            os.makedirs(folder, exist_ok=True)
            if source == "rtl":
                design = args.lane_design if level == "lane" else args.relay_design
                sources = [convert_rtl(design, level, args.case, folder, args.timeout, report)]
            elif level == "lane":
                sources = [os.path.abspath(args.lane_netlist)]
            else:
                sources = [os.path.abspath(args.lane_netlist), os.path.abspath(args.relay_netlist)]
            for path in sources:
                if not os.path.exists(path):
                    raise NetsimError(f"missing: {path}")
            failing, seconds = run(level, source, sources, cells_dir, folder, args.timeout, report)
            if failing:
                problems.append(f"{level} {source}: {len(failing)} control ports unknown after reset, "
                                f"first {min(failing, key=lambda k: failing[k][1])}")
            figures.append(f"{level} {source} {len(failing)} of {len(monitors(level, source))} ports unknown "
                           f"({seconds:.0f} s)")
    except NetsimError as error:
        problems.append(str(error))
    except Exception as error:
        problems.append(f"the check stopped: {error!r}")

    verdict = "FAIL" if problems or not figures else "PASS"
    summary = (f"check_reset_x: {verdict} " + ", ".join(figures + problems[:3])
               + f", sampled from {SETTLE_CYCLES} cycles after each release, {time.time() - start:.0f} s total")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write(summary + "\n\n" + "\n".join(report + problems) + "\n")
    print(summary)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

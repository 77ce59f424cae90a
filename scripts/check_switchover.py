#!/usr/bin/env python3
# ============================================================================
# check_switchover.py : register stages from the switch register
# ============================================================================

import argparse
import os
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netsim_models as models
from netsim_models import NetsimError

LANES = 8
DEPTH_LIMIT = 6

# Registers by setting bit: the switch register, then the input and apply
# registers of every lane and, for the path, of relay_path, which uses no
# speed. relay_path's input register drives its next_path port alone, and
# synthesis names the flop after the port.
SOURCE = {"speed": "u_switch_seq/setting[0]", "path": "u_switch_seq/setting[1]"}
LANE_REGISTERS = {"speed": ("u_lane_ctl/speed_in", "u_lane_ctl/speed_ndr"),
                  "path": ("u_lane_ctl/path_in", "u_lane_ctl/path_fec")}
PATH_REGISTERS = {"path": ("u_relay_path/next_path", "u_relay_path/applied_path")}


def matches(name, register):
    """A register's flop keeps the RTL name, with the synthesis suffix after $."""
    return name == register or name.startswith(register + "$")


# ============================================================================
# Fanout graph
# ============================================================================

class Graph:
    """Net-bit fanout of one module: cell inputs to outputs, flop and sub-module pins."""

    def __init__(self, module, cells, modules):
        self.module = module
        self.fanout = {}
        self.flop_outputs = {}
        self.instances = {}
        for instance in module.instances:
            self.instances[instance.name] = instance
            entry = cells.get(instance.cell)
            if entry is None:
                if instance.cell not in modules:
                    raise NetsimError(f"{module.name}: no model for cell {instance.cell} ({instance.name})")
                child = modules[instance.cell]
                for port in child.ports:
                    if child.direction.get(port) != "input":
                        continue
                    for pin_bit, net in models.pin_bits(instance, port, child.ranges):
                        self.fanout.setdefault(net, []).append(("enter", instance.name, pin_bit))
                continue
            widths = entry.get("widths", {})
            outputs = [net for pin in entry["outputs"] for _, net in models.pin_bits(instance, pin, widths)]
            if entry["kind"] == "comb":
                for pin in entry["inputs"]:
                    for _, net in models.pin_bits(instance, pin, widths):
                        self.fanout.setdefault(net, []).append(("comb", outputs))
            elif entry["kind"] in ("flop", "memory"):
                # Only the functional data pins: scan inputs, clocks and the
                # reset synchronizers' asynchronous pins carry no setting.
                for pin in entry["data"]:
                    for _, net in models.pin_bits(instance, pin, widths):
                        self.fanout.setdefault(net, []).append(("flop", instance.name))
                self.flop_outputs[instance.name] = outputs
        for left, right in module.assigns:
            self.fanout.setdefault(right, []).append(("comb", [left]))
        self.output_bits = set(module.port_bits("output"))


class Design:
    """The top with its lane instances expanded, one context per instance."""

    def __init__(self, relay, lane, cells):
        modules = {"lane": lane}
        self.top = Graph(relay, cells, modules)
        self.lane = Graph(lane, cells, {})
        self.lane_module = lane
        self.exits = {}
        for instance in relay.instances:
            if instance.cell == "lane":
                for port in lane.ports:
                    if lane.direction.get(port) == "output":
                        for pin_bit, net in models.pin_bits(instance, port, lane.ranges):
                            self.exits[(instance.name, pin_bit)] = net

    def graph(self, context):
        return self.top if context == "" else self.lane

    def flop_exists(self, context, name):
        return name in self.graph(context).flop_outputs

    def reach(self, starts, visited):
        """Flops whose data pins the start nets reach through logic alone."""
        found = set()
        stack = list(starts)
        while stack:
            context, net = stack.pop()
            if (context, net) in visited or net.startswith("1'b"):
                continue
            visited.add((context, net))
            graph = self.graph(context)
            for sink in graph.fanout.get(net, ()):
                if sink[0] == "comb":
                    stack.extend((context, n) for n in sink[1])
                elif sink[0] == "flop":
                    found.add((context, sink[1]))
                else:
                    stack.append((sink[1], sink[2]))
            if context and net in graph.output_bits:
                outside = self.exits.get((context, net))
                if outside:
                    stack.append(("", outside))
        return found

    def depths(self, source):
        """Fewest register stages from the source flop to every flop it reaches."""
        depth = {source: 0}
        frontier = {source}
        visited = set()
        for stage in range(1, DEPTH_LIMIT + 1):
            starts = [(c, n) for c, f in frontier for n in self.graph(c).flop_outputs[f]]
            reached = self.reach(starts, visited)
            frontier = {node for node in reached if node not in depth}
            for node in frontier:
                depth[node] = stage
            if not frontier:
                break
        return depth


# ============================================================================
# Bad case
# ============================================================================

def insert_stage(relay, case, report):
    """One lane's ctl_ pin gets an extra flop on the way from the switch register."""
    settings = {}
    with open(case) as file:
        for line in file:
            fields = line.split("#")[0].split()
            if len(fields) == 2:
                settings[fields[0]] = fields[1]
    if "instance" not in settings or "pin" not in settings:
        raise NetsimError(f"{case}: needs an instance and a pin")
    target = next((i for i in relay.instances if i.name == settings["instance"]), None)
    if target is None or settings["pin"] not in target.pins:
        raise NetsimError(f"{case}: no pin {settings['pin']} on {settings['instance']}")
    source = next((i for i in relay.instances if matches(i.name, SOURCE["speed"])), None)
    if source is None:
        raise NetsimError(f"{case}: the switch register is missing")
    net = target.pins[settings["pin"]][0]
    stored = f"case_stage_{settings['pin']}_qn"
    delayed = f"case_stage_{settings['pin']}"
    relay.instances.append(models.Instance("DFFHQNx1_ASAP7_75t_L", f"case_stage_{settings['pin']}_reg",
                                           {"CLK": list(source.pins["CLK"]), "D": [net], "QN": [stored]}))
    relay.instances.append(models.Instance("INVx1_ASAP7_75t_L", f"case_stage_{settings['pin']}_inv",
                                           {"A": [stored], "Y": [delayed]}))
    target.pins[settings["pin"]] = [delayed]
    report.append(f"case {case}: flop inserted between net {net} and {settings['instance']}/{settings['pin']}")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="trace the switch register to every apply register")
    parser.add_argument("--lane-netlist", default="build/lane/final/lane.v")
    parser.add_argument("--relay-netlist", default="build/relay/final/relay.v")
    parser.add_argument("--cells", default="build/netsim/cells")
    parser.add_argument("--report", default="build/netsim/switchover.txt")
    parser.add_argument("--case", help="bad case: an extra register before one lane pin")
    parser.add_argument("--max-stages", type=int, default=3)
    args = parser.parse_args()

    start = time.time()
    report = []
    problems = []
    figures = []
    try:
        cells = models.load_cells(args.cells)
        lane = models.flat_module(models.read_netlist(args.lane_netlist), "lane", args.lane_netlist)
        relay_modules = models.read_netlist(args.relay_netlist)
        if "lane" in relay_modules:
            raise NetsimError(f"{args.relay_netlist} defines module lane, which must come from the lane netlist")
        relay = models.flat_module(relay_modules, "relay", args.relay_netlist)
        if args.case:
            insert_stage(relay, args.case, report)
        lane_instances = sorted(i.name for i in relay.instances if i.cell == "lane")
        if lane_instances != [f"u_lane{n}" for n in range(LANES)]:
            raise NetsimError(f"expected lane instances u_lane0 to u_lane{LANES - 1}, found {len(lane_instances)}")
        design = Design(relay, lane, cells)

        report.append(f"{'setting':8} {'registers':34} {'flops':>5} {'stages':>7}")
        apply_depths = []
        for setting, register in SOURCE.items():
            sources = [f for f in design.top.flop_outputs if matches(f, register)]
            if len(sources) != 1:
                raise NetsimError(f"switch register {register}: {len(sources)} flops in the netlist")
            depth = design.depths(("", sources[0]))

            groups = []
            for n in range(LANES):
                for stage, name in zip(("input", "apply"), LANE_REGISTERS[setting]):
                    groups.append((f"u_lane{n}", stage, name))
            for stage, name in zip(("input", "apply"), PATH_REGISTERS.get(setting, ())):
                groups.append(("", stage, name))

            found = {}
            for context, stage, name in groups:
                graph = design.graph(context)
                flops = [f for f in graph.flop_outputs if matches(f, name)]
                label = f"{context + '/' if context else ''}{name}"
                if not flops:
                    problems.append(f"{setting}: register {label} not in the netlist")
                    continue
                stages = sorted({depth.get((context, f)) for f in flops}, key=lambda d: -1 if d is None else d)
                shown = ",".join("none" if d is None else str(d) for d in stages)
                report.append(f"{setting:8} {label:34} {len(flops):5} {shown:>7}")
                if None in stages:
                    problems.append(f"{setting}: {label} not reached within {DEPTH_LIMIT} stages")
                    continue
                if len(stages) > 1:
                    problems.append(f"{setting}: the flops of {label} sit at different stages ({shown})")
                found[(context, stage)] = max(stages)

            for stage in ("input", "apply"):
                lanes = {found.get((f"u_lane{n}", stage)) for n in range(LANES)}
                path = found.get(("", stage))
                if len(lanes) != 1 or None in lanes:
                    problems.append(f"{setting}: lane {stage} registers at unequal stages "
                                    + " ".join(str(found.get((f'u_lane{n}', stage))) for n in range(LANES)))
                elif setting in PATH_REGISTERS and path != next(iter(lanes)):
                    problems.append(f"{setting}: relay_path {stage} register at stage {path}, lanes at "
                                    f"{next(iter(lanes))}")
            for key, value in found.items():
                if key[1] == "apply":
                    apply_depths.append(value)
                    if value > args.max_stages:
                        label = key[0] or "relay_path"
                        problems.append(f"{setting}: {label} apply register {value} stages after the switch register")
        if apply_depths:
            figures.append(f"apply registers {min(apply_depths)} to {max(apply_depths)} stages "
                           f"after the switch register in 8 lanes and relay_path (limit {args.max_stages})")
    except NetsimError as error:
        problems.append(str(error))
    except Exception as error:
        problems.append(f"the check stopped: {error!r}")

    verdict = "FAIL" if problems or not figures else "PASS"
    summary = f"check_switchover: {verdict} " + ", ".join(figures + problems[:3])
    summary += f", {time.time() - start:.0f} s"
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as file:
        file.write(summary + "\n\n" + "\n".join(report + problems) + "\n")
    print(summary)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3

import argparse
import os
import random
import re
import sys
from collections import defaultdict

CHAINS = 8

# The kit's cell models have no delay in Icarus, so a flop behind a deeper clock tree takes the value that its
# neighbour launched on the same edge.  The simulations read a copy of the models in which the output buffers of
# every flop and latch get this delay and all other cells keep none, so the clock reaches every flop before any
# data moves.
STORAGE_DELAY_NS = 0.1
STORAGE_CELL = re.compile(r"sg13g2_(s?df|dl[hl])")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class NetlistError(Exception):
    pass


# pin directions of every module in the kit's models
def read_models(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b(?:\s+(?:wire|reg))?\s*(?:\[[^\]]*\])?([^;]*);",
                                           match.group(2)):
                for name in declaration.group(2).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        pins[name] = declaration.group(1)
            directions[match.group(1)] = pins
    return directions


# the net of one connection, or None for a constant or an open pin
def net_name(tokens):
    if not tokens:
        return None
    first = tokens[0]
    if first.startswith("\\"):
        name = first[1:]
    elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", first):
        name = first
    else:
        return None
    rest = "".join(tokens[1:])
    if rest and not re.fullmatch(r"\[\d+\]", rest):
        raise NetlistError(f"unsupported connection {' '.join(tokens)}")
    return name + rest


class Netlist:
    def __init__(self, path, directions):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", handle.read(), flags=re.S)
        modules = re.findall(r"\bmodule\s+(\S+)", text)
        if len(modules) != 1:
            raise NetlistError(f"{path} holds {len(modules)} modules, a flat netlist is expected")
        self.cells = {}
        self.masters = defaultdict(int)
        self.unmodelled = {}
        ports = set()
        passive = []
        self.loads = defaultdict(list)
        self.driver = {}
        alias = {}
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output", "inout"):
                ports.update(token.lstrip("\\") for token in tokens[1:] if re.fullmatch(r"\\?[A-Za-z_]\S*", token))
                continue
            if tokens[0] in ("wire", "supply0", "supply1"):
                continue
            if tokens[0] == "assign":
                left = net_name(tokens[1:tokens.index("=")])
                right = net_name(tokens[tokens.index("=") + 1:])
                if left is None:
                    raise NetlistError(f"unsupported assignment {' '.join(tokens)}")
                alias[left] = right
                continue
            master = tokens[0]
            if tokens[1] == "#":
                raise NetlistError(f"parameterized instance of {master}")
            name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
            if master not in directions:
                pads = self.unmodelled.setdefault(master, set())
                for index in range(3, len(tokens) - 3):
                    if tokens[index] == ".":
                        pads.add(tokens[index + 1])
                        passive.append((name, net_name([tokens[index + 3]])))
                continue
            pins = {}
            index = 3
            while index < len(tokens) and tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 3
                index = start
                while True:
                    if tokens[index] == "(":
                        depth += 1
                    elif tokens[index] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    index += 1
                connection = tokens[start:index]
                pins[pin] = None if "{" in connection else net_name(connection)
                index += 1
                if index < len(tokens) and tokens[index] == ",":
                    index += 1
            self.cells[name] = (master, pins)
            self.masters[master] += 1

        # one name for each net that an assignment joins
        def resolve(net):
            seen = set()
            while net in alias and net not in seen:
                seen.add(net)
                net = alias[net]
            return net

        for name, (master, pins) in self.cells.items():
            pin_directions = directions[master]
            for pin, net in list(pins.items()):
                if net is None:
                    continue
                net = resolve(net)
                pins[pin] = net
                if net is None:
                    continue
                direction = pin_directions.get(pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
                elif direction is None:
                    raise NetlistError(f"{master} has no pin {pin} ({name})")

        # a cell with no model, such as a bond pad, may only touch chip ports and nets that no other cell uses
        for name, net in passive:
            if net is not None and net not in ports and (net in self.driver or net in self.loads):
                raise NetlistError(f"{name} has no model and connects to {net}")

    def pad_net(self, port, pin):
        for name, (master, pins) in self.cells.items():
            if master.startswith("sg13g2_IOPad") and pins.get("pad") == port:
                if pins.get(pin) is None:
                    raise NetlistError(f"pad {name} of {port} has no {pin}")
                return pins[pin]
        raise NetlistError(f"no pad on port {port}")

    # the chip port whose input pad drives a net
    def pad_port(self, net):
        source = self.driver.get(net)
        if source is None:
            return None
        master, pins = self.cells[source[0]]
        if master.startswith("sg13g2_IOPadIn"):
            return pins.get("pad")
        return None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate)", master) is not None


def is_inverter(master):
    return master.startswith("sg13g2_inv_")


def is_latch(master):
    return re.match(r"sg13g2_dl[hl]r?q?_", master) is not None


def is_flop(master):
    return re.match(r"sg13g2_s?df", master) is not None


# combinational cells, through which a cone is followed
def is_logic(master):
    return master.startswith("sg13g2_") and not STORAGE_CELL.match(master) \
        and re.match(r"sg13g2_(s?lgcp|IOPad|tie)", master) is None


def write_models(cell_models, netlist, out_dir):
    with open(cell_models) as handle:
        text = handle.read()
    delayed = {}

    def add_delay(match):
        body, name = match.group(0), match.group(1)
        if STORAGE_CELL.match(name):
            body, count = re.subn(r"\bbuf \((Q|Q_N), ", rf"buf #({STORAGE_DELAY_NS}) (\1, ", body)
            delayed[name] = count
        return body

    text = re.sub(r"^module\s+(\w+).*?^endmodule", add_delay, text, flags=re.S | re.M)
    missing = sorted(master for master in netlist.masters if STORAGE_CELL.match(master) and not delayed.get(master))
    if missing:
        raise NetlistError(f"no output delay could be given to {', '.join(missing)}")
    with open(os.path.join(out_dir, "cells.v"), "w") as handle:
        handle.write(f"// written by tb/gate_netlist.py from {cell_models}\n")
        handle.write(text)

    # cells without a model become passive modules
    with open(os.path.join(out_dir, "physical_cells.v"), "w") as handle:
        handle.write("// written by tb/gate_netlist.py\n")
        for master, pins in sorted(netlist.unmodelled.items()):
            handle.write(f"module {master} ({', '.join(sorted(pins))});\n")
            for pin in sorted(pins):
                handle.write(f"  inout {pin};\n")
            handle.write("endmodule\n")
    return sum(count for master, count in netlist.masters.items() if STORAGE_CELL.match(master))


class ChainTracer:
    def __init__(self, netlist):
        self.netlist = netlist
        self.phases = {}
        # pad values in shift mode
        self.shift_inputs = {"test_mode": 1, "test_scan_en": 1, "core_rst_n": 1}

    # the level that shift mode gives a net through buffers, inverters and ties, or None
    def value(self, net):
        inverted = 0
        for _ in range(64):
            port = self.netlist.pad_port(net)
            if port is not None:
                level = self.shift_inputs.get(port)
                return None if level is None else level ^ inverted
            source = self.netlist.driver.get(net)
            if source is None:
                return None
            master, pins = self.netlist.cells[source[0]]
            if master.startswith("sg13g2_tielo"):
                return inverted
            if master.startswith("sg13g2_tiehi"):
                return 1 ^ inverted
            if is_buffer(master):
                net = pins["A"]
            elif is_inverter(master):
                net = pins["A"]
                inverted ^= 1
            else:
                return None
        return None

    # 0 when a clock pin rises with core_clk in shift mode, 1 when it rises as core_clk falls
    def clock_phase(self, net):
        path = []
        inverted = 0
        while net not in self.phases:
            path.append((net, inverted))
            port = self.netlist.pad_port(net)
            if port is not None:
                if port != "core_clk":
                    raise NetlistError(f"a scan clock comes from the {port} pad in shift mode")
                self.phases[net] = 0
                break
            source = self.netlist.driver.get(net)
            if source is None:
                raise NetlistError(f"clock net {net} has no driver")
            master, pins = self.netlist.cells[source[0]]
            if is_buffer(master):
                net = pins["A"]
            elif is_inverter(master):
                net = pins["A"]
                inverted ^= 1
            elif re.match(r"sg13g2_s?lgcp_", master):
                net = pins["CLK"]
            elif master.startswith("sg13g2_mux2_"):
                select = self.value(pins["S"])
                if select is None:
                    raise NetlistError(f"clock mux {source[0]} has no constant select in shift mode")
                net = pins["A1"] if select else pins["A0"]
            else:
                raise NetlistError(f"clock net {net} is driven by {master} {source[0]}")
        phase = self.phases[net] ^ inverted
        for step, step_inverted in path:
            self.phases[step] = phase ^ step_inverted
        return self.phases[path[0][0]] if path else phase

    # scan inputs that a net reaches through buffers and inverters
    def next_elements(self, net, end_muxes):
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            net, inverted = queue.pop()
            for name, pin in self.netlist.loads.get(net, []):
                master, pins = self.netlist.cells[name]
                if is_buffer(master) or is_inverter(master):
                    output = pins.get("X") or pins.get("Y")
                    if output is not None and output not in seen:
                        seen.add(output)
                        queue.append((output, inverted ^ is_inverter(master)))
                elif master.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", name, inverted))
                elif is_latch(master) and pin == "D":
                    found.append(("latch", name, inverted))
                elif name in end_muxes and pin == "A1":
                    found.append(("end", name, inverted))
        return found

    def output_mux(self, chain):
        net = self.netlist.pad_net(f"sym_data[{chain}]", "c2p")
        for _ in range(64):
            source = self.netlist.driver.get(net)
            if source is None:
                raise NetlistError(f"sym_data[{chain}] has no driver")
            master, pins = self.netlist.cells[source[0]]
            if master.startswith("sg13g2_mux2_"):
                return source[0]
            if not is_buffer(master):
                raise NetlistError(f"sym_data[{chain}] is driven by {master} {source[0]}, not a scan-out mux")
            net = pins["A"]
        raise NetlistError(f"no scan-out mux found for sym_data[{chain}]")

    def trace(self):
        end_muxes = {self.output_mux(chain): chain for chain in range(CHAINS)}
        chains = []
        on_chain = set()
        for chain in range(CHAINS):
            net = self.netlist.pad_net(f"smp_data[{chain}]", "p2c")
            # Time counts half periods of core_clk from the rising edge before the scan input changes.  A flop
            # takes its bit on the next edge of its own phase and a latch passes it once open, and the strobe
            # late in each cycle sees what moved on either edge of that cycle.
            time = 0
            inverted = 0
            flops = 0
            latches = 0
            first = last = None
            elements = []
            while True:
                found = self.next_elements(net, end_muxes)
                if len(found) != 1:
                    where = last or f"smp_data[{chain}]"
                    listed = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                    raise NetlistError(f"chain {chain} after {where} reaches {listed}, expected one scan input")
                kind, name, step_inverted = found[0]
                inverted ^= step_inverted
                if name in on_chain:
                    raise NetlistError(f"chain {chain} loops back to {name}")
                on_chain.add(name)
                master, pins = self.netlist.cells[name]
                if kind == "end":
                    if end_muxes[name] != chain:
                        raise NetlistError(f"chain {chain} ends at sym_data[{end_muxes[name]}]")
                    break
                if kind == "flop":
                    phase = self.clock_phase(pins["CLK"])
                    time += 1 if (time + 1) % 2 == phase else 2
                    flops += 1
                    first = first or name
                    last = name
                    elements.append((name, time, inverted))
                    net = pins.get("Q")
                else:
                    if "GATE_N" in pins:
                        opens = self.clock_phase(pins["GATE_N"]) ^ 1
                    else:
                        opens = self.clock_phase(pins["GATE"])
                    if time % 2 != opens:
                        time += 1
                    latches += 1
                    net = pins.get("Q")
                if net is None:
                    raise NetlistError(f"{name} on chain {chain} has no Q net")
            chains.append({"chain": chain, "flops": flops, "latches": latches, "delay": time // 2,
                           "inverted": inverted, "first": first, "last": last, "elements": elements})
        off_chain = sorted(name for name, (master, _) in self.netlist.cells.items()
                           if master.startswith("sg13g2_sdf") and name not in on_chain)
        return chains, off_chain


# a capture pattern, its unload order, and the tasks that read and set flops by name
class CapturePattern:
    def __init__(self, netlist, chains, reference, seed):
        self.netlist = netlist
        self.chains = chains
        self.reference = reference
        self.seed = seed
        self.random = random.Random(seed)

    def check_names(self):
        scan = [name for entry in self.chains for name, _, _ in entry["elements"]]
        other = sorted(name for name, (master, _) in self.netlist.cells.items()
                       if re.match(r"sg13g2_df", master))
        flops = {name for name, (master, _) in self.reference.cells.items() if re.match(r"sg13g2_s?df", master)}
        missing = sorted(set(scan + other) - flops)
        extra = sorted(flops - set(scan + other))
        if missing or extra:
            listed = ", ".join((missing + extra)[:5])
            raise NetlistError(f"{len(missing)} flops of the netlist are not in the reference, {len(extra)} of the "
                               f"reference are not in the netlist ({listed})")
        masters = {self.reference.cells[name][0] for name in flops}
        if masters != {"sg13g2_dfrbpq_1"}:
            raise NetlistError(f"the reference holds flops of {', '.join(sorted(masters))}, only sg13g2_dfrbpq_1 "
                               "can be set by name")
        memories = {name: master for name, (master, _) in self.netlist.cells.items() if master.startswith("RM_")}
        reference_memories = {name: master for name, (master, _) in self.reference.cells.items()
                               if master.startswith("RM_")}
        if memories != reference_memories:
            raise NetlistError("the SRAMs of the netlist and the reference differ")
        self.memories = memories
        return other

    # flops off the chains that core_clk moves in shift mode; those on jtag_tck keep their reset state in both
    # benches
    def clocked_off_chain(self, other):
        self.tracer = ChainTracer(self.reference)
        clocked = []
        for name in other:
            if self.phase(self.reference.cells[name][1]["CLK"]) is not None:
                clocked.append(name)
        return clocked

    def phase(self, net):
        try:
            return self.tracer.clock_phase(net)
        except NetlistError as error:
            if "from the jtag_tck pad" in str(error):
                return None
            raise

    # Every flop that an unknown on one flop's output reaches in the capture window, through logic, through any
    # flop's reset and through flops that take it on the falling edge before the rising one.  An unknown that
    # reaches a clock, or an SRAM that reads on the falling edge, would let the two simulations differ without an
    # unknown to show it, so that is returned as a hazard.
    def fan_out(self, source):
        loads = set()
        hazard = None
        queue = [self.reference.cells[source][1]["Q"]]
        seen = set(queue)
        while queue:
            for load, pin in self.reference.loads.get(queue.pop(), []):
                master, pins = self.reference.cells[load]
                outputs = []
                if is_flop(master):
                    if pin == "CLK":
                        hazard = hazard or f"the clock of {load}"
                        continue
                    phase = self.phase(pins["CLK"])
                    if pin == "D" and phase is None:
                        continue
                    if load in self.scan:
                        loads.add(load)
                    if pin == "RESET_B" or phase == 1:
                        outputs = [pins["Q"]]
                elif is_logic(master):
                    outputs = [net for output, net in pins.items()
                               if net is not None and self.reference.driver.get(net) == (load, output)]
                elif master.startswith("RM_"):
                    if self.phase(pins["A_CLK"]) != 0:
                        hazard = hazard or f"SRAM {load}"
                    continue
                elif master.startswith("sg13g2_IOPadOut"):
                    continue
                else:
                    hazard = hazard or f"{master} {load}"
                    continue
                for net in outputs:
                    if net not in seen:
                        seen.add(net)
                        queue.append(net)
        return loads, hazard

    def write(self, out_dir):
        other = self.check_names()
        self.scan = {name for entry in self.chains for name, _, _ in entry["elements"]}
        clocked = self.clocked_off_chain(other)
        fan_outs = {name: self.fan_out(name) for name in clocked}

        flops = []
        for entry in self.chains:
            for position, (name, time, inverted) in enumerate(entry["elements"]):
                flops.append({"name": name, "chain": entry["chain"], "position": position, "shift": (time + 1) // 2,
                              "inverted": inverted, "out_inverted": entry["inverted"] ^ inverted,
                              "delay": entry["delay"]})
        load_cycles = max(flop["shift"] for flop in flops) + 1
        unload_cycles = max(entry["delay"] for entry in self.chains) + 1

        streams = [[self.random.getrandbits(1) for _ in range(load_cycles)] for _ in self.chains]
        unload = [[0] * unload_cycles for _ in self.chains]
        for index, flop in enumerate(flops):
            flop["loaded"] = streams[flop["chain"]][load_cycles - flop["shift"]] ^ flop["inverted"]
            cycle = flop["delay"] - flop["shift"]
            if cycle < 0:
                raise NetlistError(f"{flop['name']} shows at scan-out before the unload starts")
            # Of two flops on one unload cycle only the later is seen, because the first unload edge overwrites
            # the earlier one before its bit moves on.
            unload[flop["chain"]][cycle] = (index + 1) * 2 + flop["out_inverted"]
        observed = {value // 2 - 1 for row in unload for value in row if value}

        with open(os.path.join(out_dir, "capture_load.mem"), "w") as handle:
            for cycle in range(load_cycles):
                handle.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
        with open(os.path.join(out_dir, "capture_loaded.mem"), "w") as handle:
            handle.writelines(f"{flop['loaded']}\n" for flop in flops)
        with open(os.path.join(out_dir, "capture_unload.mem"), "w") as handle:
            for row in unload:
                handle.writelines(f"{value:x}\n" for value in row)
        with open(os.path.join(out_dir, "capture_flops.txt"), "w") as handle:
            handle.write("# written by tb/gate_netlist.py\n")
            handle.write(f"{'index':>6} {'chain':>5} {'position':>8} {'unload':>6}  name\n")
            for index, flop in enumerate(flops):
                cycle = flop["delay"] - flop["shift"] if index in observed else "-"
                handle.write(f"{index:>6} {flop['chain']:>5} {flop['position']:>8} {cycle:>6}  {flop['name']}\n")

        presets = []
        for name, master in sorted(self.memories.items()):
            width = int(re.search(r"x(\d+)_", master).group(1))
            presets.append(f"    dut.\\{name} .i_SRAM_1P_behavioral_bm_bist.dr_r = {width}'h"
                           f"{self.random.getrandbits(width):0{(width + 3) // 4}x};\n")
        flop_index = {flop["name"]: index for index, flop in enumerate(flops)}
        header = [f"localparam int FLOPS = {len(flops)};\n",
                  f"localparam int LOAD_CYCLES = {load_cycles};\n",
                  f"localparam int UNLOAD_CYCLES = {unload_cycles};\n",
                  f"localparam int OTHERS = {len(other)};\n",
                  f"localparam int SEED = {self.seed};\n",
                  "string flop_name [FLOPS];\n",
                  "string other_name [OTHERS];\n",
                  "bit other_clocked [OTHERS];\n",
                  "string other_hazard [OTHERS];\n",
                  "initial begin\n"]
        header += [f"  flop_name[{index}] = \"{flop['name']}\";\n" for index, flop in enumerate(flops)]
        header += [f"  other_name[{index}] = \"{name}\";\n" for index, name in enumerate(other)]
        header += [f"  other_clocked[{index}] = 1'b1;\n" for index, name in enumerate(other) if name in fan_outs]
        header += [f"  other_hazard[{index}] = \"{fan_outs[name][1]}\";\n" for index, name in enumerate(other)
                   if name in fan_outs and fan_outs[name][1]]
        header += ["end\n", "task automatic preset_srams();\n"] + presets + ["endtask\n",
                   "task automatic read_flops(output logic [FLOPS-1:0] state);\n"]
        header += [f"    state[{index}] = dut.\\{flop['name']} .Q;\n" for index, flop in enumerate(flops)]
        header += ["endtask\n", "task automatic read_others(output logic [OTHERS-1:0] state);\n"]
        header += [f"    state[{index}] = dut.\\{name} .Q;\n" for index, name in enumerate(other)]
        header += ["endtask\n"]
        with open(os.path.join(out_dir, "capture_netlist.svh"), "w") as handle:
            handle.write("// written by tb/gate_netlist.py\n")
            handle.writelines(header)
            handle.write("task automatic fan_out(input logic [OTHERS-1:0] others, output bit [FLOPS-1:0] mask);\n")
            handle.write("    mask = '0;\n")
            for index, name in enumerate(other):
                if fan_outs.get(name, (set(), None))[0]:
                    handle.write(f"    if ($isunknown(others[{index}])) begin\n")
                    handle.writelines(f"      mask[{flop_index[load]}] = 1'b1;\n"
                                      for load in sorted(fan_outs[name][0], key=flop_index.get))
                    handle.write("    end\n")
            handle.write("endtask\n")
        with open(os.path.join(out_dir, "capture_reference.svh"), "w") as handle:
            handle.write("// written by tb/gate_netlist.py\n")
            handle.writelines(header)
            handle.write("task automatic load_flops(input logic [FLOPS-1:0] state);\n")
            handle.writelines(f"    dut.\\{flop['name']} .int_fwire_IQ_state = state[{index}];\n"
                              for index, flop in enumerate(flops))
            handle.write("endtask\n")
            handle.write("task automatic read_clocks(output logic [FLOPS-1:0] state);\n")
            handle.writelines(f"    state[{index}] = dut.\\{flop['name']} .CLK;\n" for index, flop in enumerate(flops))
            handle.write("endtask\n")
            # a level at rest passes through each flop off the chains on core_clk in one cycle at most
            handle.write(f"localparam int SETTLE_CYCLES = {len(clocked) + 1};\n")
            handle.write("task automatic hold_chains_unknown();\n")
            handle.writelines(f"    force dut.\\{flop['name']} .int_fwire_IQ_state = 1'bx;\n" for flop in flops)
            handle.write("endtask\n")
            handle.write("task automatic release_chains();\n")
            handle.writelines(f"    release dut.\\{flop['name']} .int_fwire_IQ_state;\n" for flop in flops)
            handle.write("endtask\n")

        reached = set().union(*(loads for loads, _ in fan_outs.values()))
        print(f"capture pattern: {len(flops)} scan flops, {len(observed)} seen at scan-out, "
              f"{load_cycles} load and {unload_cycles} unload cycles")
        print(f"capture pattern: {len(other)} flops off the chains, {len(other) - len(clocked)} on jtag_tck and "
              f"{len(clocked)} on core_clk, whose fan-out in the capture cycle holds {len(reached)} scan flops")
        for name in clocked:
            loads, hazard = fan_outs[name]
            print(f"  on core_clk: {name}, fan-out {len(loads)} scan flops"
                  + (f", reaches {hazard}" if hazard else ""))
        hidden = [flop["name"] for index, flop in enumerate(flops) if index not in observed]
        for name in hidden[:20]:
            print(f"  not seen at scan-out: {name}")


def main():
    parser = argparse.ArgumentParser(description="cell models and scan chains for a flat cdm_chip netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True, help="folder for the model copy and the chain report")
    parser.add_argument("--cells", required=True, help="the kit's standard cell models")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's other Verilog models")
    parser.add_argument("--chains", action="store_true", help="trace the scan chains")
    parser.add_argument("--capture", metavar="REFERENCE", help="write a capture pattern for this netlist and the "
                        "synthesized REFERENCE netlist")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    try:
        netlist = Netlist(args.netlist, read_models([args.cells] + args.models))
        storage = write_models(args.cells, netlist, args.out)
        print(f"{args.netlist}: {len(netlist.cells)} cells, {storage} flops and latches")
        if not args.chains:
            return 0
        chains, off_chain = ChainTracer(netlist).trace()
        if args.capture and not off_chain:
            reference = Netlist(args.capture, read_models([args.cells] + args.models))
            CapturePattern(netlist, chains, reference, args.seed).write(args.out)
    except (NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"gate_netlist: {error}", file=sys.stderr)
        return 1

    with open(os.path.join(args.out, "chains.txt"), "w") as report:
        report.write("# written by tb/gate_netlist.py\n")
        report.write(f"# {args.netlist}\n")
        report.write(f"{'chain':<6} {'flops':>6} {'lockups':>8} {'delay':>6} {'inverted':>9}  first / last\n")
        for entry in chains:
            report.write(f"{entry['chain']:<6} {entry['flops']:>6} {entry['latches']:>8} {entry['delay']:>6} "
                         f"{entry['inverted']:>9}  {entry['first']} / {entry['last']}\n")
        report.write(f"scan flops on no chain: {len(off_chain)}\n")
        for name in off_chain[:20]:
            report.write(f"  {name}\n")
    with open(os.path.join(args.out, "chains.args"), "w") as handle:
        for entry in chains:
            handle.write(f"+delay{entry['chain']}={entry['delay']} +inverted{entry['chain']}={entry['inverted']} "
                         f"+flops{entry['chain']}={entry['flops']} +lockups{entry['chain']}={entry['latches']}\n")
    with open(os.path.join(args.out, "chains.txt")) as report:
        sys.stdout.write(report.read())
    if off_chain:
        print(f"gate_netlist: {len(off_chain)} scan flops are on no chain", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan chain tracer and shift testbench writer

import argparse
import glob
import gzip
import json
import os
import random
import re
import sys

CHAINS = 8
CHAIN_CLOCKS = ["clk"] * 7 + ["ring_clk"]
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
MACRO = re.compile(r"^(fakeram|fakeregfile)\w*$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dxp67)_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDFH\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w+_ASAP7_75t_\w+$")

RANDOM_BITS = 256
FLUSH_BITS = 64

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def fail(message):
    print(f"scan shift: ERROR: {message}")
    sys.exit(2)


def tokens_of(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def unescape(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """Flat structural netlist as written by OpenROAD."""

    def __init__(self, path):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.parse(tokens_of(path))

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def parse(self, tokens):
        position = 0
        count = len(tokens)

        def net_at(start):
            # identifier with an optional bit select, a constant or a concatenation
            token = tokens[start]
            if token == "{":
                depth = 0
                end = start
                while True:
                    if tokens[end] == "{":
                        depth += 1
                    elif tokens[end] == "}":
                        depth -= 1
                        if depth == 0:
                            return None, end + 1
                    end += 1
            if "'" in token:
                return "const:" + token, start + 1
            name = unescape(token)
            if start + 3 < count and tokens[start + 1] == "[" and tokens[start + 3] == "]":
                return f"{name}[{tokens[start + 2]}]", start + 4
            return name, start + 1

        while position < count:
            token = tokens[position]
            if token == "module":
                self.module = unescape(tokens[position + 1])
                while tokens[position] != ";":
                    position += 1
                position += 1
            elif token in ("input", "output", "inout", "wire"):
                end = position + 1
                width = None
                if tokens[end] == "[":
                    width = (int(tokens[end + 1]), int(tokens[end + 3]))
                    end += 5
                while tokens[end] != ";":
                    if tokens[end] != ",":
                        name = unescape(tokens[end])
                        if token != "wire":
                            self.ports[name] = (token, width)
                    end += 1
                position = end + 1
            elif token == "assign":
                left, end = net_at(position + 1)
                right, end = net_at(end + 1)
                if left and right:
                    left, right = self.find(left), self.find(right)
                    if left != right:
                        if right.startswith("const:"):
                            left, right = right, left
                        self.alias[right] = left
                while tokens[end] != ";":
                    end += 1
                position = end + 1
            elif token == "endmodule":
                position += 1
            else:
                master = token
                name = unescape(tokens[position + 1])
                if tokens[position + 2] != "(":
                    fail(f"cannot read the netlist near '{master} {name}'")
                connections = {}
                end = position + 3
                while tokens[end] != ")":
                    if tokens[end] == ".":
                        pin = tokens[end + 1]
                        end += 3
                        if tokens[end] != ")":
                            net, end = net_at(end)
                            if net is not None:
                                connections[pin] = net
                        end += 1
                    else:
                        end += 1
                self.instances[name] = (master, connections)
                position = end + 2

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        low, high = min(width), max(width)
        return [f"{name}[{bit}]" for bit in range(low, high + 1)]


def read_directions(paths):
    """Pin directions of every module in the model files."""
    directions = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            body = match.group(2)
            for declaration in re.finditer(r"\b(input|output|inout)\b(.*?)(?=\b(?:input|output|inout)\b|[;)])", body, re.S):
                kind = declaration.group(1)
                rest = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", declaration.group(2))
                for name in re.split(r"[\s,]+", rest.strip()):
                    if re.match(r"^[A-Za-z_]\w*$", name):
                        pins[name] = kind
    return directions


def command_models(arguments):
    netlist = Netlist(arguments.netlist)
    masters = sorted({master for master, _ in netlist.instances.values()})
    library = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lib", "NLDM")
    if not os.path.isdir(library):
        fail(f"no ASAP7 Liberty folder under $FLOW_HOME ({library})")

    # Sort the masters by where their models come from
    flavours = set()
    physical = []
    gates = []
    for master in masters:
        if PHYSICAL.match(master):
            physical.append(master)
        elif MACRO.match(master) or master == "ICGx1_ASAP7_75t_R":
            continue
        elif CLOCK_GATE.match(master):
            gates.append(master)
        else:
            match = re.match(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$", master)
            if not match:
                fail(f"cell {master} is neither an ASAP7 standard cell nor a known macro")
            flavours.add(match.group(1))

    # Unpack the typical-corner Liberty files of each flavour in use
    os.makedirs(arguments.work, exist_ok=True)
    script = []
    for flavour in sorted(flavours):
        for family in FAMILIES:
            found = sorted(glob.glob(os.path.join(library, f"asap7sc7p5t_{family}_{FLAVOURS[flavour]}_TT_nldm_*.lib*")))
            if not found:
                fail(f"no TT Liberty file for {family} {FLAVOURS[flavour]} in {library}")
            source = found[0]
            target = os.path.join(arguments.work, os.path.basename(source).removesuffix(".gz"))
            opener = gzip.open if source.endswith(".gz") else open
            with opener(source, "rt") as reader, open(target, "w") as writer:
                writer.write(reader.read())
            script.append(f"read_liberty -ignore_miss_func -ignore_miss_dir {target}")
    script.append(f"write_verilog -noattr {os.path.join(arguments.work, 'liberty_cells.v')}")
    with open(os.path.join(arguments.work, "cells.ys"), "w") as writer:
        writer.write("\n".join(script) + "\n")

    # Write empty modules for the physical-only cells
    with open(os.path.join(arguments.work, "physical_cells.v"), "w") as writer:
        writer.write("// Physical-only cells and further clock gates, written by scan_chains.py\n")
        for master in physical:
            writer.write(f"module {master}();\nendmodule\n")
        for master in gates:
            writer.write(f"module {master}(input CLK, input ENA, input SE, output GCLK);\n"
                         "  ICGx1_ASAP7_75t_R gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    with open(os.path.join(arguments.work, "masters.json"), "w") as writer:
        json.dump({"top": netlist.module, "masters": masters, "physical": physical}, writer, indent=1)
    print(f"scan shift: {len(netlist.instances)} instances of {len(masters)} masters, "
          f"flavours {' '.join(sorted(flavours))}, {len(physical)} physical-only masters")


def keep_used_models(work, masters):
    """Cut the Liberty models down to the masters in the netlist."""
    text = open(os.path.join(work, "liberty_cells.v")).read()
    models = {}
    for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, re.S | re.M):
        models[match.group(1)] = match.group(0)
    path = os.path.join(work, "used_cells.v")
    with open(path, "w") as writer:
        writer.write("// Standard cell models from the ASAP7 Liberty functions, written by scan_chains.py\n")
        for master in masters:
            if master in models:
                writer.write(models[master] + "\n")
    return models


class Tracer:
    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.directions = directions
        self.loads = {}
        self.drivers = {}
        for name, (master, connections) in netlist.instances.items():
            pins = directions.get(master)
            if pins is None:
                fail(f"no model for {master} ({name})")
            for pin, net in connections.items():
                kind = pins.get(pin)
                if kind is None:
                    fail(f"{master} has no pin {pin} ({name})")
                net = netlist.find(net)
                if kind == "output":
                    self.drivers.setdefault(net, []).append((name, pin))
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.output_ports = {}
        self.input_ports = {}
        for port, (direction, _) in netlist.ports.items():
            for bit in netlist.port_bits(port):
                if direction == "output":
                    self.output_ports.setdefault(netlist.find(bit), []).append(bit)
                else:
                    self.input_ports[netlist.find(bit)] = port

    def net(self, instance, pin):
        connection = self.netlist.instances[instance][1].get(pin)
        return None if connection is None else self.netlist.find(connection)

    def next_stages(self, start):
        """Scan inputs and scan outputs reached from a net through buffers and inverters."""
        found = []
        pending = [(start, 0, [])]
        seen = set()
        while pending:
            net, inversions, path = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append(("port", port, inversions, path))
            for instance, pin in self.loads.get(net, []):
                master = self.netlist.instances[instance][0]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inversions, path))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    output = self.net(instance, "Y")
                    if output is not None:
                        step = 1 if INVERTER.match(master) else 0
                        pending.append((output, inversions + step, path + [instance]))
        return found

    def clock_of(self, instance):
        """Follow a flop's clock pin back through buffers and clock gates to a port."""
        net = self.net(instance, "CLK")
        inversions = 0
        for _ in range(64):
            if net is None:
                return "unconnected"
            if net in self.input_ports:
                port = self.input_ports[net]
                return port if inversions % 2 == 0 else f"~{port}"
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return "undriven" if not drivers else "multiple drivers"
            driver = drivers[0][0]
            master = self.netlist.instances[driver][0]
            if CLOCK_GATE.match(master):
                net = self.net(driver, "CLK")
            elif BUFFER.match(master) or INVERTER.match(master):
                inversions += 1 if INVERTER.match(master) else 0
                net = self.net(driver, "A")
            else:
                return f"logic ({master} {driver})"
        return "too deep"


def command_trace(arguments):
    netlist = Netlist(arguments.netlist)
    info = json.load(open(os.path.join(arguments.work, "masters.json")))
    models = keep_used_models(arguments.work, info["masters"])
    sources = [os.path.join(arguments.work, "used_cells.v"), os.path.join(arguments.work, "physical_cells.v")]
    sources += arguments.models
    directions = read_directions(sources)
    missing = [master for master in info["masters"] if master not in directions]
    if missing:
        fail(f"no model for {len(missing)} masters: {' '.join(missing[:10])}")
    tracer = Tracer(netlist, directions)

    for port in ("scan_in", "scan_out", "scan_en"):
        if port not in netlist.ports:
            fail(f"the netlist has no port {port}")
    scan_in = netlist.port_bits("scan_in")
    if len(scan_in) != CHAINS or len(netlist.port_bits("scan_out")) != CHAINS:
        fail(f"scan_in and scan_out must be {CHAINS} bits wide")

    # Trace each chain from its input to its output
    flops = sorted(name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master))
    print(f"scan shift: {len(flops)} scan flops in {netlist.module}")
    chains = []
    owner = {}
    problems = 0
    for chain in range(CHAINS):
        net = netlist.find(f"scan_in[{chain}]")
        members = []
        inversions = 0
        end = None
        error = None
        while True:
            stages = tracer.next_stages(net)
            if len(stages) != 1:
                where = f"after {members[-1]}" if members else "at scan_in"
                if not stages:
                    error = f"broken {where} (flop {len(members)}): no scan input or scan_out reached"
                else:
                    names = ", ".join(f"{kind} {name}" for kind, name, _, _ in stages[:4])
                    error = f"forks {where} (flop {len(members)}) into {len(stages)} branches: {names}"
                break
            kind, name, path_inversions, _ = stages[0]
            inversions += path_inversions
            if kind == "port":
                end = name
                break
            if name in owner:
                error = f"reaches {name} a second time (already in chain {owner[name]})"
                break
            owner[name] = chain
            members.append(name)
            inversions += 1
            net = tracer.net(name, "QN")
            if net is None:
                error = f"broken at {name}: QN unconnected"
                break
        if error is None and end != f"scan_out[{chain}]":
            error = f"ends at {end}, not scan_out[{chain}]"
        if error is None and not members:
            error = "holds no flop"

        clocks = {}
        for member in members:
            clock = tracer.clock_of(member)
            clocks[clock] = clocks.get(clock, 0) + 1
        if error is None and set(clocks) != {CHAIN_CLOCKS[chain]}:
            error = "clocked by " + ", ".join(f"{clock} ({count})" for clock, count in sorted(clocks.items())) + \
                f", expected {CHAIN_CLOCKS[chain]} alone"
        if error is not None:
            problems += 1
        chains.append({"chain": chain, "length": len(members), "inverted": inversions % 2,
                       "clocks": clocks, "error": error, "flops": members})
        state = "ok" if error is None else f"ERROR: {error}"
        print(f"scan shift: chain {chain}: {len(members)} flops, "
              f"{'inverting' if inversions % 2 else 'non-inverting'}, trace {state}")

    unchained = [flop for flop in flops if flop not in owner]
    if unchained:
        print(f"scan shift: ERROR: {len(unchained)} scan flops are on no chain, for example {unchained[0]}")
        problems += 1
    with open(os.path.join(arguments.work, "chains.json"), "w") as writer:
        json.dump({"netlist": arguments.netlist, "chains": chains, "unchained": len(unchained)}, writer, indent=1)
    write_testbench(arguments.work, netlist, chains)
    return problems


def write_testbench(work, netlist, chains):
    """Shift testbench with the traced lengths and polarities."""
    generator = random.Random(0x5ca11)
    patterns = []
    for chain in range(CHAINS):
        bits = [generator.randint(0, 1) for _ in range(RANDOM_BITS)] + [0] * FLUSH_BITS + [1] * FLUSH_BITS
        patterns.append("".join(str(bit) for bit in reversed(bits)))
    lengths = [entry["length"] for entry in chains]
    pattern_bits = RANDOM_BITS + 2 * FLUSH_BITS
    cycles = max(lengths) + pattern_bits + 2

    inputs = []
    for port, (direction, width) in sorted(netlist.ports.items()):
        if direction != "input" or port in ("clk", "ring_clk", "scan_in", "scan_en"):
            continue
        value = "1'b1" if port in ("rst_n", "ring_rst_n") else "'0"
        inputs.append((port, width, value))

    lines = []
    lines.append("// Scan shift testbench, written by scan_chains.py")
    lines.append("")
    lines.append("module scan_shift_tb;")
    lines.append("")
    lines.append("  timeunit 1ns;")
    lines.append("  timeprecision 1ps;")
    lines.append("")
    lines.append(f"  localparam int CHAINS = {CHAINS};")
    lines.append(f"  localparam int PATTERN = {pattern_bits};")
    lines.append(f"  localparam int CYCLES = {cycles};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in lengths) + "};")
    lines.append("  localparam bit INVERTED [CHAINS] = '{" +
                 ", ".join(f"1'b{entry['inverted']}" for entry in chains) + "};")
    lines.append("  localparam bit [PATTERN-1:0] STREAM [CHAINS] = '{")
    lines.append(",\n".join(f"    {pattern_bits}'b{pattern}" for pattern in patterns))
    lines.append("  };")
    lines.append("")
    lines.append("  logic clk = 1'b0;")
    lines.append("  logic ring_clk = 1'b0;")
    lines.append("  logic scan_en = 1'b1;")
    lines.append("  logic [CHAINS-1:0] scan_in = '0;")
    lines.append("  wire [CHAINS-1:0] scan_out;")
    for port, width, value in inputs:
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"  logic {declared}{port} = {value};")
    connections = ["    .clk(clk)", "    .ring_clk(ring_clk)", "    .scan_en(scan_en)",
                   "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    connections += [f"    .{port}({port})" for port, _, _ in inputs]
    connections += [f"    .{port}()" for port, (direction, _) in sorted(netlist.ports.items())
                    if direction == "output" and port != "scan_out"]
    lines.append("")
    lines.append(f"  {netlist.module} dut (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("""
  // Run both clocks at 10 ns, ring_clk 2 ns after clk
  initial begin
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  // A chain that passes from clk to ring_clk flops then shows one cycle less
  initial begin
    #7;
    forever begin
      ring_clk = 1'b1;
      #5;
      ring_clk = 1'b0;
      #5;
    end
  end

  logic [CYCLES-1:0] observed [CHAINS];
  int failures = 0;

  // Sample scan_out and drive scan_in between the edges
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < PATTERN ? STREAM[chain][cycle] : 1'b0;
      end
      #9;
    end

    // Compare each output at the traced length and find the delay it really has
    for (int chain = 0; chain < CHAINS; chain++) begin
      int errors;
      int first_error;
      int delay;
      errors = 0;
      first_error = -1;
      delay = -1;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (observed[chain][LENGTH[chain] + bit_index] !== (STREAM[chain][bit_index] ^ INVERTED[chain])) begin
          if (first_error < 0)
            first_error = bit_index;
          errors++;
        end
      end
      for (int shift = 0; shift + PATTERN <= CYCLES && delay < 0; shift++) begin
        bit match;
        match = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN && match; bit_index++)
          if (observed[chain][shift + bit_index] !== (STREAM[chain][bit_index] ^ INVERTED[chain]))
            match = 1'b0;
        if (match)
          delay = shift;
      end
      if (errors == 0)
        $display("scan shift: chain %0d: length %0d, pattern of %0d bits seen after %0d cycles: PASS",
                 chain, LENGTH[chain], PATTERN, LENGTH[chain]);
      else begin
        failures++;
        if (delay >= 0)
          $display("scan shift: chain %0d: length %0d, %0d of %0d bits wrong from bit %0d, pattern seen after %0d cycles: FAIL",
                   chain, LENGTH[chain], errors, PATTERN, first_error, delay);
        else
          $display("scan shift: chain %0d: length %0d, %0d of %0d bits wrong from bit %0d, pattern seen at no delay: FAIL",
                   chain, LENGTH[chain], errors, PATTERN, first_error);
      end
    end

    if (failures == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", failures);
    $finish;
  end

endmodule
""")
    with open(os.path.join(work, "scan_shift_tb.sv"), "w") as writer:
        writer.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write the shift testbench")
    parser.add_argument("step", choices=["models", "trace"])
    parser.add_argument("netlist")
    parser.add_argument("work")
    parser.add_argument("models", nargs="*", help="further model files (clock gate, macros)")
    arguments = parser.parse_args()
    if not os.path.isfile(arguments.netlist):
        fail(f"no netlist {arguments.netlist}")
    if arguments.step == "models":
        command_models(arguments)
        return 0
    return 1 if command_trace(arguments) else 0


if __name__ == "__main__":
    sys.exit(main())

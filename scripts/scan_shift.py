#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift simulation of every chain in a netlist
# ============================================================================
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

root = pathlib.Path(__file__).resolve().parent.parent
flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
liberty_dir = flow_home / "platforms/asap7/lib/NLDM"
liberty_groups = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
threshold_flavors = ["LVT", "RVT", "SLVT"]

compared_bits = 256
tool_timeout = 1800

buffer_cell = re.compile(r"^(BUF|HB\d)")
inverter_cell = re.compile(r"^(INV|CKINV)")
clock_gate_cell = re.compile(r"^ICG")
scan_flop_cell = re.compile(r"^SDF[HL]")
plain_sequential_cell = re.compile(r"^(DFF|DHL|DLL)")


class CheckError(Exception):
    pass


def elapsed(start):
    return f"{time.monotonic() - start:.1f} s"


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------
token_pattern = re.compile(
    r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]")
comment_pattern = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
direction_words = {"input", "output", "inout"}
type_words = {"wire", "reg", "logic", "signed", "tri"}


def tokenize(text):
    return token_pattern.findall(comment_pattern.sub(" ", text))


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_bits(token):
    width, value = token.split("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if "x" in digits or "z" in digits:
        return [f"1'b{digits[0]}"] * int(width)
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"1'b{(number >> bit) & 1}" for bit in range(int(width) - 1, -1, -1)]


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.driver_map = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bit(self, name, offset):
        """Net of a port bit, counted from the port's LSB."""
        if name not in self.ranges:
            return name
        msb, lsb = self.ranges[name]
        return f"{name}[{lsb + offset if msb >= lsb else lsb - offset}]"

    def port_offset(self, bit):
        name, index = split_bit(bit)
        if name not in self.ranges:
            return name, 0
        msb, lsb = self.ranges[name]
        return name, index - lsb if msb >= lsb else lsb - index

    def pin_net(self, instance, pin, offset):
        """Net at an instance pin bit, counted from the pin's LSB."""
        connected = instance.pins.get(pin, [])
        if offset >= len(connected):
            return None
        return connected[len(connected) - 1 - offset]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"netlist syntax: expected {expected!r}, found {token!r}")
        self.position += 1
        return token

    def expression(self, module):
        """Bits of an expression, MSB first."""
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        if "'" in token:
            return constant_bits(self.take())
        name = identifier(self.take())
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = lsb = int(self.take())
        if self.peek() == ":":
            self.take(":")
            lsb = int(self.take())
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def declaration(self, module, word):
        bit_range = None
        while self.peek() in type_words:
            self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bit_range = (msb, lsb)
        while True:
            name = identifier(self.take())
            if bit_range is not None:
                module.ranges[name] = bit_range
            if word in direction_words:
                module.direction[name] = word
            if self.take() == ";":
                return

    def instance(self, module, cell):
        if self.peek() == "#":
            raise CheckError(f"netlist: parameterized instance of {cell}")
        name = identifier(self.take())
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.take() == ",":
                continue
            pin = identifier(self.take())
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = Instance(name, cell, pins)

    def module(self):
        self.take("module")
        module = Module(identifier(self.take()))
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(identifier(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in direction_words or token in type_words:
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, identifier(token))


def read_netlist(path):
    parser = Parser(tokenize(pathlib.Path(path).read_text()))
    modules = {}
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


def port_directions(path):
    """Pin directions of every module in a model file, ANSI or not."""
    directions = {}
    tokens = tokenize(pathlib.Path(path).read_text())
    module = None
    current = None
    for position, token in enumerate(tokens):
        if token == "module":
            module = identifier(tokens[position + 1])
            directions[module] = {}
            current = None
        elif token in direction_words:
            current = token
        elif token in (";", ")"):
            current = None
        elif (current and token not in type_words and re.match(r"^\\?[A-Za-z_]", token)
              and tokens[position - 1] not in ("[", ":")):
            directions[module][identifier(token)] = current
    return directions


# ----------------------------------------------------------------------------
# Structural trace
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, modules, directions, top):
        self.modules = modules
        self.directions = directions
        self.top = modules[top]
        self.walks = {}
        self.roots = {}
        self.origins = {}

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].direction.get(pin)
        return self.directions.get(cell, {}).get(pin)

    def drivers(self, module):
        if module.driver_map is not None:
            return module.driver_map
        driver_map = {}
        for name in module.ports:
            if module.direction.get(name) == "input":
                for bit in module.bits(name):
                    driver_map[bit] = ("port", bit)
        for left, right in module.assigns:
            for target, source in zip(left, right):
                driver_map[target] = ("assign", source)
        for instance in module.instances.values():
            for pin, connected in instance.pins.items():
                if self.pin_direction(instance.cell, pin) != "output":
                    continue
                for offset, net in enumerate(reversed(connected)):
                    driver_map[net] = ("cell", instance.name, pin, offset)
        module.driver_map = driver_map
        return driver_map

    def source(self, module, net):
        """Follow buffers, inverters and assigns back from a net."""
        polarity = 0
        for _ in range(100000):
            if net is None:
                return ("open", "pin"), polarity
            if net.startswith("1'b"):
                return ("constant", net), polarity
            driver = self.drivers(module).get(net)
            if driver is None:
                return ("undriven", net), polarity
            if driver[0] == "port":
                return driver, polarity
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance = module.instances[driver[1]]
            if buffer_cell.match(instance.cell) or inverter_cell.match(instance.cell):
                polarity ^= bool(inverter_cell.match(instance.cell))
                net = module.pin_net(instance, "A", 0)
                continue
            return driver, polarity
        return ("loop", net), polarity

    def root(self, module, net, through_gates):
        """Input port behind a clock or enable net, as ('port', bit, polarity)."""
        key = (module.name, net, through_gates)
        if key in self.roots:
            return self.roots[key]
        polarity = 0
        result = None
        while result is None:
            driver, inverted = self.source(module, net)
            polarity ^= inverted
            if driver[0] == "port":
                result = ("port", driver[1], polarity)
            elif driver[0] != "cell":
                result = ("error", f"{driver[0]} {driver[1]}")
            else:
                instance = module.instances[driver[1]]
                if through_gates and clock_gate_cell.match(instance.cell) and driver[2] == "GCLK":
                    net = module.pin_net(instance, "CLK", 0)
                else:
                    result = ("error", f"from {instance.cell} {instance.name}.{driver[2]}")
        self.roots[key] = result
        return result

    def lift(self, module, instance, reference, through_gates):
        """A child's port reference, resolved in the parent."""
        if reference[0] != "port":
            return reference
        child = self.modules[instance.cell]
        name, offset = child.port_offset(reference[1])
        lifted = self.root(module, module.pin_net(instance, name, offset), through_gates)
        if lifted[0] != "port":
            return lifted
        return ("port", lifted[1], lifted[2] ^ reference[2])

    def walk(self, module, net):
        """Scan flops from a net back to an input port of the module.

        Returns (flops, polarity, port, error). Each flop is (path, clock,
        enable), nearest to the output first.
        """
        key = (module.name, net)
        if key in self.walks:
            return self.walks[key]
        flops = []
        polarity = 0
        seen = set()
        result = None
        while result is None:
            driver, inverted = self.source(module, net)
            polarity ^= inverted
            if driver[0] == "port":
                result = (flops, polarity, driver[1], None)
                break
            if driver[0] != "cell":
                result = (flops, polarity, None, f"{driver[0]} {driver[1]}")
                break
            instance = module.instances[driver[1]]
            pin = driver[2]
            if scan_flop_cell.match(instance.cell) and pin == "QN":
                if instance.name in seen:
                    result = (flops, polarity, None, f"loop at {instance.name}")
                    break
                seen.add(instance.name)
                clock = self.root(module, module.pin_net(instance, "CLK", 0), True)
                enable = self.root(module, module.pin_net(instance, "SE", 0), False)
                flops.append((instance.name, clock, enable))
                polarity ^= 1
                net = module.pin_net(instance, "SI", 0)
                if net is None:
                    result = (flops, polarity, None, f"SI of {instance.name} is open")
            elif instance.cell in self.modules:
                child = self.modules[instance.cell]
                child_flops, child_polarity, child_port, error = self.walk(
                    child, child.port_bit(pin, driver[3]))
                for path, clock, enable in child_flops:
                    flops.append((f"{instance.name}/{path}",
                                  self.lift(module, instance, clock, True),
                                  self.lift(module, instance, enable, False)))
                polarity ^= child_polarity
                if error:
                    result = (flops, polarity, None, f"{instance.name}: {error}")
                else:
                    name, offset = child.port_offset(child_port)
                    net = module.pin_net(instance, name, offset)
            else:
                result = (flops, polarity, None, f"driven by {instance.cell} {instance.name}.{pin}")
        self.walks[key] = result
        return result

    def origin(self, module, net):
        """Input port that a scan path reaches going back from a net."""
        visited = []
        result = None
        while result is None:
            key = (module.name, net)
            if key in self.origins:
                result = self.origins[key]
                break
            if key in visited:
                result = ""
                break
            visited.append(key)
            driver, _ = self.source(module, net)
            if driver[0] == "port":
                result = driver[1]
            elif driver[0] != "cell":
                result = ""
            else:
                instance = module.instances[driver[1]]
                if scan_flop_cell.match(instance.cell) and driver[2] == "QN":
                    net = module.pin_net(instance, "SI", 0)
                elif instance.cell in self.modules:
                    child = self.modules[instance.cell]
                    port = self.origin(child, child.port_bit(driver[2], driver[3]))
                    if not port:
                        result = ""
                    else:
                        name, offset = child.port_offset(port)
                        net = module.pin_net(instance, name, offset)
                else:
                    result = ""
        for key in visited:
            self.origins[key] = result
        return result

    def flop_origin(self, path):
        """Top input port that feeds a scan flop, found by its path."""
        names = path.split("/")
        levels = [self.top]
        for name in names[:-1]:
            levels.append(self.modules[levels[-1].instances[name].cell])
        flop = levels[-1].instances[names[-1]]
        port = self.origin(levels[-1], levels[-1].pin_net(flop, "SI", 0))
        for level in range(len(levels) - 2, -1, -1):
            if not port:
                return ""
            instance = levels[level].instances[names[level]]
            name, offset = levels[level + 1].port_offset(port)
            port = self.origin(levels[level], levels[level].pin_net(instance, name, offset))
        return port

    def count(self, pattern, module=None, prefix=""):
        """Paths of the cells below a module whose names match."""
        module = module or self.top
        found = []
        for instance in module.instances.values():
            if instance.cell in self.modules:
                found += self.count(pattern, self.modules[instance.cell], f"{prefix}{instance.name}/")
            elif pattern.match(instance.cell):
                found.append(prefix + instance.name)
        return found


class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.polarity = 0
        self.clock = "?"
        self.blocks = []
        self.errors = []
        self.result = "FAIL"

    def fail(self, message):
        self.errors.append(message)


def trace_chains(design):
    top = design.top
    if "scan_in" not in top.ranges or "scan_out" not in top.ranges:
        raise CheckError(f"{top.name} has no scan_in and scan_out vectors")
    chains = []
    for bit in reversed(top.bits("scan_out")):
        chain = Chain(split_bit(bit)[1])
        flops, polarity, port, error = design.walk(top, bit)
        chain.flops = list(reversed(flops))
        chain.polarity = polarity
        if error:
            chain.fail(f"broken {len(flops)} flops before scan_out: {error}")
        elif port != f"scan_in[{chain.index}]":
            chain.fail(f"starts at {port}, not at scan_in[{chain.index}]")

        # One clock for the chain, and the scan enable at every flop
        clocks = set()
        for path, clock, enable in chain.flops:
            if clock[0] != "port":
                chain.fail(f"clock of {path}: {clock[1]}")
                break
            clocks.add(clock[1])
        if len(clocks) > 1:
            chain.fail(f"mixes clocks {', '.join(sorted(clocks))}")
        chain.clock = "/".join(sorted(clocks)) or "?"
        chain.blocks = sorted({path.split("/")[0] for path, _, _ in chain.flops if "/" in path})
        for path, clock, enable in chain.flops:
            if enable[0] != "port" or enable[1] != "scan_en" or enable[2]:
                reason = enable[1] if enable[0] != "port" else \
                    f"{'inverted ' if enable[2] else ''}{enable[1]}"
                chain.fail(f"SE of {path} is not scan_en: {reason}")
                break
        chains.append(chain)
    return chains


def check_coverage(design, chains):
    """Every scan flop on exactly one chain. Returns failures of no chain."""
    every_flop = design.count(scan_flop_cell)
    owners = {}
    for chain in chains:
        for path, _, _ in chain.flops:
            owners.setdefault(path, []).append(chain.index)
    failures = []
    for path, indices in owners.items():
        if len(indices) > 1:
            failures.append(f"FAIL: {path} is on chains {', '.join(map(str, indices))}")

    # A flop off every chain is charged to the chain whose scan input feeds it
    by_port = {f"scan_in[{chain.index}]": chain for chain in chains}
    strays = {}
    for path in every_flop:
        if path not in owners:
            strays.setdefault(by_port.get(design.flop_origin(path)), []).append(path)
    for chain, paths in strays.items():
        if chain is None:
            failures.append(f"FAIL: scan flops on no chain: {len(paths)} of {len(every_flop)} "
                            f"(first {paths[0]})")
        else:
            chain.fail(f"scan flops fed from scan_in[{chain.index}] that never reach "
                       f"scan_out[{chain.index}]: {len(paths)} (first {paths[0]})")
    return every_flop, owners, failures


# ----------------------------------------------------------------------------
# Models, bench and simulators
# ----------------------------------------------------------------------------
def run(command, log, timeout=tool_timeout):
    with open(log, "w") as handle:
        try:
            completed = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                       timeout=timeout, cwd=root)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
    if completed.returncode != 0:
        tail = log.read_text().splitlines()[-15:]
        raise CheckError(f"{command[0]} stopped with status {completed.returncode}, see {log}:\n  "
                         + "\n  ".join(tail))


def require(*tools):
    for tool in tools:
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")


def liberty_files():
    files = []
    for group in liberty_groups:
        for flavor in threshold_flavors:
            found = sorted(liberty_dir.glob(f"asap7sc7p5t_{group}_{flavor}_TT_nldm_2*.lib*"))
            if not found:
                raise CheckError(f"no Liberty file for {group} {flavor} in {liberty_dir}")
            files.append(found[-1])
    return files


def cell_models(work):
    """Functional models of the kit's cells, read from its Liberty files."""
    models = work / "cells.v"
    if not models.exists():
        require("yosys")
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in liberty_files())
        run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}.part"],
            work / "cells.log", 600)
        os.replace(f"{models}.part", models)
    return models


def clock_gate_models(work, used_cells):
    """The Liberty views give the clock gates no function: wrap the latch."""
    gates = work / "clock_gates.v"
    with open(gates, "w") as handle:
        for cell in sorted(cell for cell in used_cells if clock_gate_cell.match(cell)):
            handle.write(f"module {cell} (input CLK, input ENA, input SE, output GCLK);\n"
                         "    atc_scan_icg gate (.clock(CLK), .enable(ENA), .test_enable(SE), "
                         ".gated_clock(GCLK));\nendmodule\n\n")
    return [gates, root / "tb/scan/scan_icg.sv"]


def load_models(work, modules):
    """Model files for every cell of the netlists, and their pin directions."""
    used = {instance.cell for module in modules.values()
            for instance in module.instances.values() if instance.cell not in modules}
    models = [cell_models(work)] + clock_gate_models(work, used) \
        + sorted((root / "tb/macros").glob("*.v"))
    directions = {}
    for path in models:
        directions.update(port_directions(path))
    missing = sorted(cell for cell in used if cell not in directions)
    if missing:
        raise CheckError(f"no model for {', '.join(missing[:10])}")
    return models, directions


def write_bench(work, top, clock_ports, cycles):
    """Bench that shifts one xorshift sequence into every chain."""
    chains = len(top.bits("scan_in"))
    declarations = ["    logic shift_clock = 1'b0;"]
    connections = []
    for name in top.ports:
        width = f"[{top.ranges[name][0]}:{top.ranges[name][1]}] " if name in top.ranges else ""
        if top.direction.get(name) == "output" or name == "scan_in":
            declarations.append(f"    logic {width}{name};")
        elif name in clock_ports:
            declarations.append(f"    wire  {width}{name} = shift_clock;")
        elif name in ("scan_en", "test_mode") or name.endswith("rst_n"):
            declarations.append(f"    logic {width}{name} = '1;")
        else:
            declarations.append(f"    logic {width}{name} = '0;")
        connections.append(f".{name}({name})")
    bench = work / "scan_shift_tb.sv"
    bench.write_text(f"""\
// ============================================================================
// scan_shift_tb.sv: scan shift bench of {top.name}, written by scan_shift.py
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

{chr(10).join(declarations)}

    {top.name} dut (
        {(',' + chr(10) + '        ').join(connections)}
    );

    logic [31:0] state [{chains}];
    logic [{chains - 1}:0] observed;
    int unsigned cycles;
    int unsigned seed;

    // Sample, then drive the next bit; the rising edge comes 4 ns later
    initial begin
        if (!$value$plusargs("cycles=%d", cycles))
            cycles = {cycles};
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        for (int chain = 0; chain < {chains}; chain++)
            state[chain] = (32'h9e3779b9 * (chain + 1) + seed * 32'h85ebca6b) | 32'h1;
        scan_in = '0;

        for (int cycle = 0; cycle < cycles; cycle++) begin
            #1;
            observed = scan_out;
            for (int chain = 0; chain < {chains}; chain++) begin
                state[chain] ^= state[chain] << 13;
                state[chain] ^= state[chain] >> 17;
                state[chain] ^= state[chain] << 5;
                scan_in[chain] = state[chain][0];
            end
            $display("SHIFT %0d %b %b", cycle, observed, scan_in);
            #4 shift_clock = 1'b1;
            #5 shift_clock = 1'b0;
        end
        $finish;
    end

endmodule
""")
    return bench


def build_verilator(work, sources, blocks, threads):
    """Two-state build. The bench's constant inputs fold away the capture logic."""
    require("verilator")
    config = work / "blocks.vlt"
    config.write_text("`verilator_config\n" + "".join(
        f'no_inline -module "{name}"\n' for name in blocks))
    run(["verilator", "--binary", "--timing", "-j", str(threads), "--top-module", "scan_shift_tb",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-TIMESCALEMOD",
         "--x-assign", "unique", "--x-initial", "unique",
         "-Mdir", str(work / "obj"), "-o", "scan_shift_sim", str(config)]
        + [str(path) for path in sources], work / "build.log")

    # Two random start states stand in for the unknown one
    def shift(cycles, seed):
        return [str(work / "obj/scan_shift_sim"), f"+cycles={cycles}", f"+seed={seed}",
                f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    return shift, [1, 2]


def build_icarus(work, sources):
    """Four-state build; every flop starts unknown."""
    require("iverilog", "vvp")
    image = work / "scan_shift.vvp"
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(image)]
        + [str(path) for path in sources], work / "build.log")

    def shift(cycles, seed):
        return ["vvp", "-n", str(image), f"+cycles={cycles}", f"+seed={seed}"]
    return shift, [1]


# ----------------------------------------------------------------------------
# Judgement
# ----------------------------------------------------------------------------
def shift_record(text, chains):
    """Per chain, the bits entered and the bits seen at scan_out."""
    entered = [[] for _ in chains]
    seen = [[] for _ in chains]
    for line in text.splitlines():
        if not line.startswith("SHIFT "):
            continue
        _, _, outputs, inputs = line.split()
        for position, chain in enumerate(chains):
            seen[position].append(outputs[-1 - chain.index].lower())
            entered[position].append(inputs[-1 - chain.index].lower())
    return entered, seen


def best_latency(entered, seen):
    """Latency and polarity under which scan_out repeats the input best."""
    cycles = len(seen)
    into = int("".join(reversed(entered)), 2)
    out = int("".join(reversed(seen)), 2)
    best = None
    for latency in range(0, cycles - compared_bits // 2):
        window = cycles - latency
        mask = (1 << window) - 1
        difference = ((out >> latency) ^ into) & mask
        for polarity in (0, 1):
            errors = bin(difference ^ (mask if polarity else 0)).count("1")
            if best is None or errors < best[2]:
                best = (latency, polarity, errors, window)
    return best


def judge(chain, entered, seen, seed):
    length = len(chain.flops)
    cycles = len(seen)
    unknown = [cycle for cycle in range(length, cycles) if seen[cycle] not in "01"]
    if unknown:
        return (f"seed {seed}: scan_out is {seen[unknown[0]]} at cycle {unknown[0]}, after "
                f"the flush of {length} cycles ({len(unknown)} unknown bits)")
    mismatches = [cycle for cycle in range(length, cycles)
                  if int(seen[cycle]) != int(entered[cycle - length]) ^ chain.polarity]
    if not mismatches:
        return None
    message = (f"seed {seed}: {len(mismatches)} of {cycles - length} bits wrong at latency "
               f"{length}, first at cycle {mismatches[0]}")
    if any(bit not in "01" for bit in seen):
        return message
    best = best_latency(entered, seen)
    if best[2] == 0:
        inverted = " with the other polarity" if best[1] != chain.polarity else ""
        message += f"; scan_out repeats the input at latency {best[0]}{inverted}"
    else:
        message += f"; no latency fits (closest {best[0]}, {best[2]} of {best[3]} bits wrong)"
    return message


# ----------------------------------------------------------------------------
# Check of one level
# ----------------------------------------------------------------------------
def odb_to_verilog(odb, work):
    """Netlist of a database, physical-only cells left out as the flow does."""
    require("openroad")
    netlist = work / f"{odb.stem}.v"
    script = work / "write_netlist.tcl"
    script.write_text(f"""\
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
    foreach master [$lib getMasters] {{
        set signal 0
        foreach mterm [$master getMTerms] {{
            if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
                set signal 1
            }}
        }}
        set type [$master getType]
        if {{!$signal || [regexp {{^(COVER|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)}} $type]}} {{
            lappend physical [$master getName]
        }}
    }}
}}
write_verilog -remove_cells $physical {netlist}
""")
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
        work / f"{odb.stem}.write.log", 600)
    return netlist


def check_level(top_name, netlists, work, simulator, threads):
    """Returns (chains, failures), failures as printed lines."""
    start = time.monotonic()
    work.mkdir(parents=True, exist_ok=True)

    # Netlists
    sources = []
    for path in map(pathlib.Path, netlists):
        if not path.exists():
            raise CheckError(f"netlist {path} does not exist")
        sources.append(odb_to_verilog(path.resolve(), work) if path.suffix == ".odb" else path)
    modules = {}
    for path in sources:
        modules.update(read_netlist(path))
    if top_name not in modules:
        raise CheckError(f"no module {top_name} in {', '.join(map(str, sources))}")
    print(f"read {', '.join(sorted(modules))} ({elapsed(start)})")

    # Structural trace
    models, directions = load_models(work, modules)
    design = Design(modules, directions, top_name)
    chains = trace_chains(design)
    every_flop, owners, failures = check_coverage(design, chains)
    print(f"traced {len(chains)} chains through {len(owners)} of {len(every_flop)} scan flops, "
          f"{len(design.count(re.compile('')))} cells ({elapsed(start)})")
    plain = design.count(plain_sequential_cell)
    if plain:
        print(f"note: {len(plain)} flops without scan are on no chain (first {plain[0]})")

    # Build
    clock_ports = {split_bit(clock[1])[0] for chain in chains
                   for _, clock, _ in chain.flops if clock[0] == "port"}
    cycles = max(len(chain.flops) for chain in chains) + compared_bits
    bench = write_bench(work, design.top, clock_ports, cycles)
    sources = [bench] + sources + models
    if simulator == "verilator":
        blocks = sorted(name for name in modules if name != top_name)
        shift, seeds = build_verilator(work, sources, blocks, threads)
    else:
        shift, seeds = build_icarus(work, sources)
    print(f"built the {simulator} model ({elapsed(start)})")

    # Shift
    for seed in seeds:
        log = work / f"shift_seed{seed}.log"
        run(shift(cycles, seed), log)
        entered, seen = shift_record(log.read_text(), chains)
        if len(seen[0]) != cycles:
            raise CheckError(f"the simulation printed {len(seen[0])} of {cycles} cycles, see {log}")
        for position, chain in enumerate(chains):
            message = judge(chain, entered[position], seen[position], seed)
            if message:
                chain.fail(message)
    print(f"shifted {cycles} cycles, seed{'s' if len(seeds) > 1 else ''} "
          f"{', '.join(map(str, seeds))} ({elapsed(start)})")

    for chain in chains:
        if not chain.flops and not chain.errors:
            chain.fail("holds no scan flop")
        if not chain.errors:
            chain.result = "PASS"
        for error in chain.errors:
            failures.append(f"FAIL: chain {chain.index} ({chain.clock}, {len(chain.flops)} flops): {error}")
    return chains, failures


def report(top_name, chains, failures):
    print()
    width = max([len(", ".join(chain.blocks)) for chain in chains] + [5])
    print(f"{'chain':<7}{'clock':<10}{'block':<{width + 2}}{'flops':>7}{'latency':>9}  result")
    for chain in chains:
        latency = len(chain.flops) if chain.result == "PASS" else "-"
        blocks = ", ".join(chain.blocks) or "-"
        print(f"{chain.index:<7}{chain.clock:<10}{blocks:<{width + 2}}{len(chain.flops):>7}"
              f"{latency:>9}  {chain.result}")
    print()
    for line in failures:
        print(line)
    passed = sum(chain.result == "PASS" for chain in chains)
    print(f"SCAN SHIFT {'FAIL' if failures else 'PASS'}: {top_name}, {passed} of {len(chains)} chains pass")
    return not failures


# ----------------------------------------------------------------------------
# Self-test on a changed copy of the netlist
# ----------------------------------------------------------------------------
def rewire(text, instance_name, pin, new_net):
    """Copy of a netlist with one pin of an instance connected elsewhere."""
    if re.match(r"^[A-Za-z_][\w$]*$", instance_name):
        name = re.escape(instance_name) + r"\b"
    else:
        name = re.escape("\\" + instance_name) + r"\s"
    match = re.search(r"\s" + name + r"\s*\(", text)
    if match is None:
        raise CheckError(f"self-test: no instance {instance_name} in the netlist text")
    end = text.index(";", match.end())
    statement, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({new_net})", text[match.end():end])
    if count != 1:
        raise CheckError(f"self-test: no pin {pin} on {instance_name}")
    return text[:match.end()] + statement + text[end:]


def verilog_net(name):
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name):
        return name
    return "\\" + name + " "


def self_test(top_name, netlists, work, simulator, threads):
    """The cut shows in the trace and the shift, the shortened chain in the
    trace alone, and the clock gate without its test enable in the shift alone."""
    if len(netlists) != 1:
        raise CheckError("the self-test takes one netlist without hierarchy (the bank's)")
    source = pathlib.Path(netlists[0])
    if not source.exists():
        raise CheckError(f"netlist {source} does not exist")
    work.mkdir(parents=True, exist_ok=True)
    if source.suffix == ".odb":
        source = odb_to_verilog(source.resolve(), work)
    text = source.read_text()
    modules = read_netlist(source)
    module = modules[top_name]
    design = Design(modules, load_models(work, modules)[1], top_name)
    chains = trace_chains(design)
    victim = chains[-1]
    order = [path for path, _, _ in victim.flops]
    if len(order) < 3:
        raise CheckError(f"self-test: chain {victim.index} is too short")
    middle = order[len(order) // 2]
    following = order[len(order) // 2 + 1]
    ahead = module.pin_net(module.instances[middle], "SI", 0)

    # Clock gate of a flop in the second half of the chain, and every chain it clocks
    def gate_of(path):
        driver, _ = design.source(module, module.pin_net(module.instances[path], "CLK", 0))
        if driver[0] == "cell" and clock_gate_cell.match(module.instances[driver[1]].cell):
            return driver[1]
        return None
    gate = next((gate_of(path) for path in order[len(order) // 2:] if gate_of(path)), None)
    if gate is None:
        raise CheckError(f"self-test: no clock gate on chain {victim.index}")
    gated = {chain.index for chain in chains
             if any(gate_of(path) == gate for path, _, _ in chain.flops)}

    cases = [("cut", f"SI of {middle} left open", rewire(text, middle, "SI", ""),
              {victim.index}),
             ("shortened", f"SI of {following} taken from ahead of {middle}",
              rewire(text, following, "SI", verilog_net(ahead)), {victim.index}),
             ("capture", f"SE of {middle} tied low", rewire(text, middle, "SE", "1'b0"),
              {victim.index}),
             ("gate", f"SE of clock gate {gate} tied low", rewire(text, gate, "SE", "1'b0"),
              gated)]
    passed = True
    for name, change, changed, indices in cases:
        expected = tuple(f"FAIL: chain {index} " for index in sorted(indices))
        case_work = work / name
        case_work.mkdir(parents=True, exist_ok=True)
        shutil.copy(work / "cells.v", case_work / "cells.v")
        netlist = case_work / f"{top_name}_{name}.v"
        netlist.write_text(changed)
        print(f"\n== self-test '{name}': {change}")
        results, failures = check_level(top_name, [netlist], case_work, simulator, threads)
        report(top_name, results, failures)
        others = [line for line in failures if not line.startswith(expected)]
        failed = {chain.index for chain in results if chain.result == "FAIL"}
        listed = ", ".join(map(str, sorted(indices)))
        if failed == indices and not others:
            print(f"self-test '{name}': {'chains' if len(indices) > 1 else 'chain'} {listed} "
                  f"{'fail' if len(indices) > 1 else 'fails'}, as must be, and no other")
        else:
            print(f"FAIL: self-test '{name}': expected failures of chain {listed} alone, "
                  f"found chains {sorted(failed)} and {others or 'no other line'}")
            passed = False
    print(f"\nSELF-TEST {'PASS' if passed else 'FAIL'}")
    return passed


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a netlist.")
    parser.add_argument("--top", required=True, help="module under test")
    parser.add_argument("--netlist", action="append", required=True,
                        help="netlist (.v) or database (.odb), the top's first, then its blocks'")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--work", help="scratch folder (default build/scan/TOP)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--self-test", action="store_true",
                        help="cut, shorten and hold one chain in copies of the netlist")
    arguments = parser.parse_args()
    work = root / (arguments.work or f"build/scan/{arguments.top}")
    netlists = [str(root / path) for path in arguments.netlist]

    start = time.monotonic()
    try:
        if arguments.self_test:
            passed = self_test(arguments.top, netlists, work, arguments.simulator, arguments.threads)
        else:
            print(f"Scan shift of {arguments.top} ({arguments.simulator}): "
                  f"{', '.join(arguments.netlist)}")
            chains, failures = check_level(arguments.top, netlists, work, arguments.simulator,
                                           arguments.threads)
            passed = report(arguments.top, chains, failures)
    except CheckError as error:
        print(f"FAIL: {error}")
        print(f"SCAN SHIFT FAIL: {arguments.top}")
        passed = False
    print(f"run time {elapsed(start)}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

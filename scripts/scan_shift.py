import argparse
import csv
import hashlib
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
MACRO_MODEL = os.path.join(ROOT, "tb/models/fakeram7_256x32.v")
PERIOD_NS = 10
CAPTURE_CYCLES = 8

# Top scan ports 4k to 4k+3 are the chains of u_lane_k.
LEVELS = {
    "push_lane": {"chains": 4, "partition_chains": 0},
    "fgp_array": {"chains": 36, "partition_chains": 32},
}


class Failure(Exception):
    pass


# NETLIST
def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}              # name: (direction, msb, lsb)
        self.port_order = []
        self.instances = {}          # name: (master, {pin: net})
        self.aliases = []            # (left, right) of each assign


def read_netlist(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such netlist")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        module = Module(match.group(1))
        module.port_order = [net_name(port) for port in match.group(2).split(",")]
        for statement in match.group(3).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                declaration = re.match(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
                direction, msb, lsb, names = declaration.groups()
                for name in names.split(","):
                    module.ports[net_name(name)] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                module.aliases.append((net_name(left), net_name(right)))
            else:
                instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not instance:
                    raise Failure(f"{path}: cannot read the statement '{statement[:120]}' in {module.name}")
                master, name, body = instance.groups()
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(((?:\\\S+\s*|\{[^}]*\}|[^(){}])*)\)", body):
                    pins[pin.group(1)] = pin.group(2).strip()
                module.instances[net_name(name)] = (master, pins)
        modules[module.name] = module
    if not modules:
        raise Failure(f"{path}: no module read")
    return modules


def scan_flops(module):
    return sorted(name for name, (master, pins) in module.instances.items() if re.match(r"SDF[HL]x\d", master))


# CELL MODELS
# The kit's behavioural files hold the RVT cells only. The LVT and SLVT cells of the
# netlists are wrappers around their RVT twins, written for each run, and cells without
# pins (taps, fillers, decaps) are empty modules. Verilator takes our own models of the
# sequential cells: with the kit's tables it lets some flops of a chain take the new value
# of the flop before them on the same edge.
VERILATOR_CELLS = os.path.join(ROOT, "tests/netlist/verilator_cells.v")
KIT_SEQUENTIAL = "asap7sc7p5t_SEQ_RVT_TT_220101.v"


def kit_cells():
    cells = {}
    for file in KIT_FILES:
        path = os.path.join(KIT_CELLS, file)
        if not os.path.isfile(path):
            raise Failure(f"{path}: cell models missing")
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.S | re.M):
            declarations = [line.strip() for line in match.group(3).splitlines()
                            if re.match(r"\s*(input|output)\b", line)]
            ports = [port.strip() for port in match.group(2).split(",")]
            cells[match.group(1)] = (ports, declarations)
    return cells


def cell_wrappers(masters, path, simulator):
    cells = kit_cells()
    lines = []
    for master in sorted(masters):
        found = re.match(r"(\w+)_ASAP7_75t_(L|SL|R)$", master)
        if not found:
            continue
        base, vt = found.groups()
        if base in cells:
            if vt == "R":
                continue
            ports, declarations = cells[base]
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines += [f"module {master} ({', '.join(ports)});"] + [f"  {line}" for line in declarations]
            lines += [f"  {base}_ASAP7_75t_R twin ({connections});", "endmodule", ""]
        elif re.match(r"(TAPCELL|FILLER|DECAP)", base):
            lines += [f"module {master};", "endmodule", ""]
        else:
            raise Failure(f"no behavioural model for {master}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    if simulator == "verilator":
        return [os.path.join(KIT_CELLS, file) for file in KIT_FILES if file != KIT_SEQUENTIAL] + [VERILATOR_CELLS, path]
    return [os.path.join(KIT_CELLS, file) for file in KIT_FILES] + [path]


def used_masters(modules):
    return {master for module in modules.values() for master, pins in module.instances.values()}


# SIMULATORS
# A failed assertion or $error of the design or a bench, as each simulator prints it. Icarus
# goes on after one, and Verilator stops with a nonzero code.
ASSERTION = re.compile(r"^(?:\[\d+\] )?(?:ERROR: |FATAL: |%Error: |%Fatal: )")


def assertion_lines(text):
    return [line for line in text.splitlines() if ASSERTION.match(line) and "Verilog $stop" not in line]


def build_and_run(simulator, build, top, sources, libraries, log_name, timeout, blocks=(), plusargs=(), run_folder=None):
    started = time.time()
    if simulator == "icarus":
        program = os.path.join(build, f"{top}.vvp")
        command = ["iverilog", "-g2012", "-o", program, "-s", top] + sources
        for library in libraries:
            command += ["-l", library]
        run = ["vvp", "-n", program] + list(plusargs)
    else:
        objects = os.path.join(build, "obj")

        # Each partition netlist is verilated once as a hierarchical block, which keeps the
        # top's build near that of two partitions.
        settings = os.path.join(build, "settings.vlt")
        with open(settings, "w") as handle:
            handle.write("`verilator_config\n" + "".join(f'hier_block -module "{block}"\n' for block in blocks))
        # Unoptimized C++ builds several times faster and runs fast enough.
        command = ["verilator", "--binary", "--timing", "-j", os.environ.get("THREADS", "4"), "--threads", "1", "--x-assign", "unique",
                   "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN",
                   "-Wno-TIMESCALEMOD", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                   "--top-module", top, "--Mdir", objects, "-o", top, settings] + sources
        if blocks:
            command.append("--hierarchical")
        for library in libraries:
            command += ["-v", library]
        run = [os.path.join(objects, top), "+verilator+seed+1", "+verilator+rand+reset+2"] + list(plusargs)

    # A Verilator build is kept while its command and the content of its files are unchanged,
    # so that runs which differ only in plusargs share it.
    stamp = hashlib.sha256(" ".join(command).encode())
    for path in sources + libraries:
        with open(os.path.join(ROOT, path), "rb") as handle:
            stamp.update(handle.read())
    stamp_file = os.path.join(build, "obj.sha256")
    kept = (simulator == "verilator" and os.path.isfile(run[0]) and os.path.isfile(stamp_file)
            and open(stamp_file).read() == stamp.hexdigest())
    if not kept:
        if simulator == "verilator":
            shutil.rmtree(objects, ignore_errors=True)
            if os.path.isfile(stamp_file):
                os.remove(stamp_file)
        built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        with open(os.path.join(build, f"{log_name}_build.log"), "w") as handle:
            handle.write(" ".join(command) + "\n" + built.stdout + built.stderr)
        if built.returncode != 0:
            errors = [line for line in (built.stdout + built.stderr).splitlines() if "rror" in line]
            raise Failure(f"{simulator} build failed: " + "; ".join(errors[:5]))
        if simulator == "verilator":
            with open(stamp_file, "w") as handle:
                handle.write(stamp.hexdigest())
    build_seconds = time.time() - started
    try:
        ran = subprocess.run(run, cwd=run_folder or build, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Failure(f"simulation not finished after {timeout} s")
    with open(os.path.join(build, f"{log_name}_run.log"), "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    if ran.returncode != 0 and not assertion_lines(ran.stdout + ran.stderr):
        raise Failure(f"simulation ended with code {ran.returncode}: {(ran.stdout + ran.stderr)[-600:]}")
    return ran.stdout + ran.stderr, build_seconds, time.time() - started - build_seconds


# CHAIN FILES
def read_rows(path, columns):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no such file")
    with open(path) as handle:
        lines = [line for line in handle if line.strip() and not line.startswith("#")]
    rows = list(csv.DictReader(lines))
    if not rows or any(column not in rows[0] for column in columns):
        raise Failure(f"{path}: expected the columns {', '.join(columns)}")
    return rows


def read_chains(chain_file, order_file):
    chains = {}
    for row in read_rows(chain_file, ["chain", "scan_in", "scan_out", "flops", "lockups", "clocks"]):
        try:
            bit = int(row["chain"])
            chains[bit] = {"flops": int(row["flops"]), "lockups": int(row["lockups"]), "clocks": row["clocks"],
                           "cells": []}
        except ValueError:
            raise Failure(f"{chain_file}: cannot read the line {row}")
        if row["scan_in"] != f"scan_in[{bit}]" or row["scan_out"] != f"scan_out[{bit}]":
            raise Failure(f"{chain_file}: chain {bit} names the ports {row['scan_in']} and {row['scan_out']}")
    for row in read_rows(order_file, ["chain", "position", "instance", "master", "clock_net"]):
        try:
            bit = int(row["chain"])
            position = int(row["position"])
        except ValueError:
            raise Failure(f"{order_file}: cannot read the line {row}")
        if bit not in chains:
            raise Failure(f"{order_file}: chain {bit} is not in {chain_file}")
        chains[bit]["cells"].append((position, net_name(row["instance"].replace("\\", "")), row["master"]))
    for bit, chain in chains.items():
        chain["cells"].sort()
        if [cell[0] for cell in chain["cells"]] != list(range(len(chain["cells"]))):
            raise Failure(f"{order_file}: the positions of chain {bit} are not 0 to {len(chain['cells']) - 1}")
        flops = sum(1 for cell in chain["cells"] if cell[2].startswith("SDF"))
        lockups = sum(1 for cell in chain["cells"] if cell[2].startswith("DLL"))
        if flops != chain["flops"] or lockups != chain["lockups"]:
            raise Failure(f"{order_file}: chain {bit} lists {flops} flops and {lockups} lockups, "
                          f"{chain_file} {chain['flops']} and {chain['lockups']}")
    return chains


# STRUCTURE
# Every scan flop of the module is listed once, and the path from each scan_in port through
# SI pins, lockups and buffers to its scan_out gate passes the listed cells in their order.
def check_order(module, chains, label):
    misses = []
    listed = {}
    for bit, chain in chains.items():
        for position, name, master in chain["cells"]:
            if master.startswith("SDF"):
                listed[name] = listed.get(name, 0) + 1
    flops = scan_flops(module)
    missing = [name for name in flops if name not in listed]
    twice = [name for name, count in listed.items() if count > 1]
    absent = [name for name in listed if name not in module.instances]
    if missing:
        misses.append(f"{label}: {len(missing)} scan flops of the netlist are not in the order file, first {missing[0]}")
    if twice:
        misses.append(f"{label}: {len(twice)} flops are listed more than once, first {twice[0]}")
    if absent:
        misses.append(f"{label}: {len(absent)} listed flops are not in the netlist, first {absent[0]}")
    print(f"{label}: {len(flops)} scan flops in the netlist, {len(listed)} in the order file, "
          f"{len(missing)} unlisted, {len(twice)} listed twice, {len(absent)} absent")
    return misses


def trace_chains(module, chains, label):
    parent = {}

    def find(net):
        parent.setdefault(net, net)
        while parent[net] != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    for left, right in module.aliases:
        parent[find(left)] = find(right)
    loads = {}
    drivers = {}
    for name, (master, pins) in module.instances.items():
        for pin, net in pins.items():
            if net and not net.startswith("{"):
                if pin in ("Y", "QN", "Q", "H", "L", "GCLK"):
                    drivers[find(net_name(net))] = name
                else:
                    loads.setdefault(find(net_name(net)), []).append((name, pin))

    # Scan loads of a net, through buffers and inverters. Hold padding and slew
    # repair put more than 16 buffers on some of the top's scan paths.
    def sinks(net, depth=0):
        found = []
        for name, pin in loads.get(find(net), []):
            master, pins = module.instances[name]
            if re.match(r"SDF[HL]x", master) and pin == "SI":
                found.append((name, "QN"))
            elif master.startswith("DLL") and pin == "D":
                found.append((name, "Q"))
            elif master.startswith("AND2") and name.startswith("scan_out_gate") and pin == "A":
                found.append((name, "Y"))
            elif re.match(r"(BUF|INV|HB)", master) and pin == "A" and depth < 64 and "Y" in pins:
                found += sinks(net_name(pins["Y"]), depth + 1)
        return found

    def driven_from_port(net, port):
        for depth in range(64):
            if find(net) == find(port):
                return True
            driver = drivers.get(find(net))
            if driver is None or not re.match(r"(BUF|HB)", module.instances[driver][0]):
                return False
            net = net_name(module.instances[driver][1].get("A", ""))
        return False

    def reaches_port(net, port, depth=0):
        if find(net) == find(port):
            return True
        for name, pin in loads.get(find(net), []):
            master, pins = module.instances[name]
            if re.match(r"(BUF|INV|HB)", master) and pin == "A" and depth < 64 and "Y" in pins:
                if reaches_port(net_name(pins["Y"]), port, depth + 1):
                    return True
        return False

    misses = []
    for bit in sorted(chains):
        expected = [name for position, name, master in chains[bit]["cells"]]
        seen = []
        net = f"scan_in[{bit}]"
        problem = None
        while True:
            found = sinks(net)
            if len(found) != 1:
                problem = f"{len(found)} scan loads after {seen[-1] if seen else net}"
                break
            name, out = found[0]
            if name.startswith("scan_out_gate"):
                gate_pins = module.instances[name][1]
                if not reaches_port(net_name(gate_pins.get("Y", "")), f"scan_out[{bit}]"):
                    problem = f"{name} does not drive scan_out[{bit}]"
                elif not driven_from_port(net_name(gate_pins.get("B", "")), "scan_en"):
                    problem = f"{name} is not gated by scan_en"
                break
            if name in seen:
                problem = f"loop at {name}"
                break
            seen.append(name)
            net = net_name(module.instances[name][1].get(out, ""))
        if problem is None and seen != expected:
            index = next((i for i, (a, b) in enumerate(zip(seen, expected)) if a != b), min(len(seen), len(expected)))
            problem = (f"cell {index} is {seen[index] if index < len(seen) else 'the chain end'}, the order file "
                       f"has {expected[index] if index < len(expected) else 'the chain end'}")
        if problem:
            misses.append(f"{label} chain {bit}: {problem}")
    print(f"{label}: {len(chains)} chains traced in the netlist, {len(misses)} differ from the order file")
    return misses


# BENCH
PROTOCOL_CHECKER = os.path.join(ROOT, "tb/scan_protocol.sv")
# Every eighth shift cycle is followed by a pause of two boundaries without a clock edge,
# in which scan_out is sampled with scan_en low.
PAUSE_EVERY = 8


def port_declaration(name, port):
    direction, msb, lsb = port
    width = f"[{msb}:{lsb}] " if msb is not None else ""
    return "reg" if direction == "input" else "wire", width


def bench_text(top, module, width, cycles, pattern_file):
    quiet_high = {"tms", "test_mode"}
    resets = [name for name in ("trst_n", "wrstn", "rst_n", "ring_rst_n") if name in module.ports]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    for name in module.port_order:
        kind, size = port_declaration(name, module.ports[name])
        if name == "ring_clk":
            kind = "wire"
        initial = " = 1'b1" if name in resets else ""
        lines.append(f"  {kind} {size}{name}{initial};")
    lines += [
        "",
        f"  reg [{width - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer broken = -1;",
        "",
        f"  {top} dut (",
        ",\n".join(f"    .{name}({name})" for name in module.port_order),
        "  );",
        "",
        "  scan_protocol u_protocol (",
        "    .clk       (clk),",
        "    .scan_en   (scan_en),",
        "    .test_mode (test_mode)",
        "  );",
        "",
    ]
    if "ring_clk" in module.ports:
        lines += ["  assign ring_clk = clk;", ""]

    # QUIET INPUTS
    lines += ["  initial begin"]
    for name in module.port_order:
        direction, msb, lsb = module.ports[name]
        if direction != "input" or name in ("ring_clk",) or name in resets:
            continue
        value = 1 if name in quiet_high else 0
        lines.append(f"    {name} = {value};")
    lines += [f'    $readmemb("{pattern_file}", pattern);',
              '    if (!$value$plusargs("break_protocol=%d", broken))',
              "      broken = -1;",
              "  end", ""]

    # RESETS
    # Each reset falls at time zero, after every process has started, so that the asynchronous
    # clears see the edge. The TAP's reset (the wrapper's, in the partition) is released
    # first, as at power-up, and the others before the first edge of clk.
    if resets:
        lines += ["  initial begin", "    #0;"]
        lines += [f"    {name} = 1'b0;" for name in resets]
        lines += ["    #1;"]
        lines += [f"    {name} = 1'b1;" for name in resets if name in ("trst_n", "wrstn")]
        lines += ["    #1;"]
        lines += [f"    {name} = 1'b1;" for name in resets if name not in ("trst_n", "wrstn")]
        lines += ["  end", ""]

    # CLOCK AND SHIFT
    # Shift-cycle boundaries are the rising edges of clk, every 10 ns from 5 ns. scan_out is
    # sampled at each boundary before its edge, scan_en changes 0.1 ns after a boundary, and
    # scan_in 2 ns after it. The first edge with scan_en high is the boundary after its rise.
    # In a pause the tester holds clk low for two boundaries: scan_en falls after the last
    # edge, scan_out is sampled with it low at the next boundary, and it rises again there.
    # +break_protocol=N pulses scan_en low in the middle of shift cycle N instead.
    half = PERIOD_NS // 2
    lines += [
        "  initial begin",
        f"    #{half};",
        f"    repeat ({CAPTURE_CYCLES}) begin",
        "      u_protocol.strobe();",
        '      $display("CAPTURE %b", scan_out);',
        "      clk = 1; #0.1;",
        f"      #{half - 0.1} clk = 0; #{half};",
        "    end",
        "    u_protocol.strobe();",
        '    $display("CAPTURE %b", scan_out);',
        "    #0.1 scan_en = 1;",
        f"    #{PERIOD_NS - 0.1};",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        "      if (cycle > 0) begin",
        "        u_protocol.strobe();",
        '        $display("SHIFT %b", scan_out);',
        "      end",
        "      clk = 1;",
        f"      if (cycle % {PAUSE_EVERY} == {PAUSE_EVERY - 1}) begin",
        "        #0.1 scan_en = 0;",
        "        #1.9 scan_in = pattern[cycle];",
        f"        #{half - 2} clk = 0; #{half};",
        "        u_protocol.strobe();",
        '        $display("GATED %b", scan_out);',
        "        #0.1 scan_en = 1;",
        f"        #{PERIOD_NS - 0.1};",
        "      end else if (cycle == broken) begin",
        "        #2 scan_in = pattern[cycle];",
        f"        #{half - 2} clk = 0; #3;",
        "        scan_en = 0; #0.5 scan_en = 1;",
        f"        #{half - 3.5};",
        "      end else begin",
        "        #2 scan_in = pattern[cycle];",
        f"        #{half - 2} clk = 0; #{half};",
        "      end",
        "    end",
        "    u_protocol.strobe();",
        '    $display("SHIFT %b", scan_out);',
        '    $display("PROTOCOL %0d %0d %0d", u_protocol.errors, u_protocol.changes, u_protocol.samples);',
        '    $display("END");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(line for line in lines if line != "") + "\n"


# BEHAVIOUR
def measure_chain(sent, seen, latest):
    # Delay and inversion with which the sent bits come out
    cycles = len(sent)
    for delay in range(0, latest + 1):
        window = seen[delay:]
        for inverted in (0, 1):
            expected = sent[:cycles - delay] if not inverted else sent[:cycles - delay].translate(str.maketrans("01", "10"))
            if window == expected:
                return delay, inverted
    return None, None


def simulate(arguments, level, top_module, modules, expected, build):
    chain_count = LEVELS[level]["chains"]
    longest = max(expected.values())
    cycles = 2 * longest + 64
    generator = random.Random(arguments.seed)
    sent = {bit: "".join(generator.choice("01") for _ in range(cycles)) for bit in range(chain_count)}
    pattern_file = os.path.join(build, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(sent[bit][cycle] for bit in reversed(range(chain_count))) + "\n")
    bench = os.path.join(build, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write(bench_text(level, top_module, chain_count, cycles, pattern_file))
    netlists = [arguments.netlist] + ([arguments.partition_netlist] if arguments.partition_netlist else [])
    libraries = cell_wrappers(used_masters(modules), os.path.join(build, "cell_wrappers.v"), arguments.simulator)
    plusargs = []
    if arguments.break_protocol is not None:
        if arguments.break_protocol >= cycles or arguments.break_protocol % PAUSE_EVERY == PAUSE_EVERY - 1:
            raise Failure(f"shift cycle {arguments.break_protocol} is a pause or beyond the {cycles} cycles")
        print(f"BREAK scan_en pulsed low for 0.5 ns in the middle of shift cycle {arguments.break_protocol}")
        plusargs.append(f"+break_protocol={arguments.break_protocol}")
    output, build_seconds, run_seconds = build_and_run(arguments.simulator, build, "scan_shift_tb",
                                                       [bench, PROTOCOL_CHECKER] + netlists + [MACRO_MODEL], libraries,
                                                       "scan_broken" if plusargs else "scan", arguments.timeout,
                                                       ["push_lane"] if arguments.partition_netlist else [], plusargs)
    print(f"{level}: {arguments.simulator} build {build_seconds:.0f} s, {cycles} shift cycles in {run_seconds:.0f} s")

    # Each GATED sample is the chain end of the SHIFT sample that follows it, with scan_en low.
    captured = []
    shifted = []
    paused = []
    for line in output.splitlines():
        words = line.split()
        if words and words[0] == "CAPTURE":
            captured.append(words[1])
        elif words and words[0] == "SHIFT":
            shifted.append(words[1])
        elif words and words[0] == "GATED":
            paused.append((words[1], len(shifted)))
    protocol = [line.split()[1:] for line in output.splitlines() if line.startswith("PROTOCOL ")]
    if (len(captured) != CAPTURE_CYCLES + 1 or len(shifted) != cycles or len(paused) != cycles // PAUSE_EVERY
            or len(protocol) != 1 or "END" not in output):
        raise Failure(f"simulation printed {len(captured)} capture, {len(shifted)} shift and {len(paused)} paused "
                      f"samples, expected {CAPTURE_CYCLES + 1}, {cycles} and {cycles // PAUSE_EVERY}")
    misses = []
    fired = assertion_lines(output)
    if fired:
        misses.append(f"{len(fired)} failed assertions or errors in the simulation, first: {fired[0].strip()}")
        print(f"FAIL assertions: {len(fired)} in the simulation, first: {fired[0].strip()}")

    # SCAN PROTOCOL
    errors, changes, strobes = (int(value) for value in protocol[0])
    violations = [line for line in output.splitlines() if line.startswith("SCAN PROTOCOL FAIL")]
    expected_strobes = len(captured) + len(shifted) + len(paused)
    if errors or strobes != expected_strobes:
        first = violations[0][len("SCAN PROTOCOL FAIL "):] if violations else "none printed"
        misses.append(f"scan protocol: {errors} violations in {changes} changes of scan_en and test_mode and "
                      f"{strobes} scan_out samples ({expected_strobes} expected), first at {first}")
        print(f"FAIL scan protocol: {errors} violations, first at {first}")
    else:
        print(f"PASS scan protocol: {changes} changes of scan_en and test_mode and {strobes} scan_out samples, "
              f"all on shift-cycle boundaries 10 ns apart")

    for bit in range(chain_count):
        column = chain_count - 1 - bit
        seen = "".join(sample[column] for sample in shifted)
        gated = "".join(sample[column] for sample, index in paused) + "".join(sample[column] for sample in captured)
        held_high = sum(1 for sample, index in paused if index < len(shifted) and shifted[index][column] == "1")
        flops = expected[bit]
        delay, inverted = measure_chain(sent[bit], seen, cycles - longest - 1)
        notes = []
        if delay is None:
            unknown = sum(1 for value in seen[flops:] if value not in "01")
            notes.append(f"pattern not seen at any delay, {unknown} unknown samples after {flops} cycles")
        elif delay != flops:
            notes.append(f"length {delay} differs from {flops} in the chain file")
        elif inverted != flops % 2:
            notes.append("inverted with an even length" if inverted else "not inverted with an odd length")
        if gated.count("0") != len(gated):
            notes.append(f"scan_out not 0 in {len(gated) - gated.count('0')} samples with scan_en low")
        if notes:
            misses.append(f"chain {bit}: " + ", ".join(notes))
        shown = "not seen" if delay is None else f"out after {delay} cycles{', inverted' if inverted else ''}"
        print(f"{'FAIL' if notes else 'PASS'} chain {bit:2d}: {flops:4d} flops listed, pattern {shown}, "
              f"scan_out low with scan_en low in {gated.count('0')} of {len(gated)} samples "
              f"({held_high} with the chain end high)" + (f": {', '.join(notes)}" if notes else ""))
    return misses


# DAMAGED COPIES
# skip: the SI pin after the middle flop of a chain takes that flop's SI net, so the flop
# drops out of the chain. lockup: the first lockup of a chain is bypassed.
def damaged_copy(source, target, module_name, chains, kind, bit):
    with open(source) as handle:
        text = handle.read()
    cells = chains[bit]["cells"]
    modules = read_netlist(source)
    module = modules[module_name]
    if kind == "skip":
        flops = [index for index, cell in enumerate(cells) if cell[2].startswith("SDF")]
        index = flops[len(flops) // 2]
        victim = cells[index][1]
        follower = cells[index + 1][1]
        replacement = module.instances[victim][1]["SI"]
        pin = "SI" if cells[index + 1][2].startswith("SDF") else "D"
        description = f"{follower} takes the SI net of {victim}, which leaves chain {bit}"
    else:
        lockups = [index for index, cell in enumerate(cells) if cell[2].startswith("DLL")]
        if not lockups:
            raise Failure(f"chain {bit} has no lockup")
        index = lockups[0]
        victim = cells[index][1]
        replacement = module.instances[victim][1]["D"]
        if index + 1 < len(cells):
            follower = cells[index + 1][1]
            pin = "SI" if cells[index + 1][2].startswith("SDF") else "D"
        else:
            follower = f"scan_out_gate_{bit}"
            pin = "A"
        description = f"{follower} takes the D net of lockup {victim}, which is bypassed"
    if replacement.startswith("\\"):
        replacement += " "
    escaped = re.escape(follower if re.match(r"^\w+$", follower) else "\\" + follower)
    pattern = re.compile(r"(\s" + escaped + r"\s*\((?:[^;])*?\." + pin + r"\()((?:\\\S+\s*|[^()])*)(\))", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + replacement + match.group(3), text, count=1)
    if count != 1:
        raise Failure(f"cannot find pin {pin} of {follower} in {source}")
    with open(target, "w") as handle:
        handle.write(text)
    return description


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("--netlist", help="netlist of the level (default build/LEVEL/6_final.v)")
    parser.add_argument("--partition-netlist", help="push_lane netlist for the top (default build/push_lane/6_final.v)")
    parser.add_argument("--chains", help="directory with scan_chains.csv and scan_order.csv (default build/LEVEL)")
    parser.add_argument("--partition-chains", help="the same for push_lane under the top (default build/push_lane)")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--damage", choices=["skip", "lockup"], help="run on a damaged copy, which must fail")
    parser.add_argument("--damage-chain", type=int, default=1)
    parser.add_argument("--break-protocol", type=int, metavar="CYCLE",
                        help="pulse scan_en low in the middle of this shift cycle, which must fail")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default="build/netsim", help="folder of the run's build folder scan_LEVEL")
    arguments = parser.parse_args()

    level = arguments.level
    arguments.netlist = arguments.netlist or f"build/{level}/6_final.v"
    arguments.chains = arguments.chains or f"build/{level}/"
    if level == "fgp_array":
        arguments.partition_netlist = arguments.partition_netlist or "build/push_lane/6_final.v"
        arguments.partition_chains = arguments.partition_chains or "build/push_lane/"
    else:
        arguments.partition_netlist = None
    suffix = f"_{arguments.damage}" if arguments.damage else ""
    build = os.path.abspath(os.path.join(arguments.out, f"scan_{level}{suffix}"))
    os.makedirs(build, exist_ok=True)

    try:
        for netlist in (arguments.netlist, arguments.partition_netlist):
            if netlist and not os.path.isfile(netlist):
                raise Failure(f"{netlist}: no such netlist")
        chains = read_chains(os.path.join(arguments.chains, "scan_chains.csv"),
                             os.path.join(arguments.chains, "scan_order.csv"))
        partition_chains = None
        if arguments.partition_netlist:
            partition_chains = read_chains(os.path.join(arguments.partition_chains, "scan_chains.csv"),
                                           os.path.join(arguments.partition_chains, "scan_order.csv"))

        # PORTS TO CHAINS
        own = list(range(LEVELS[level]["partition_chains"], LEVELS[level]["chains"]))
        if sorted(chains) != own:
            raise Failure(f"the chain file lists chains {sorted(chains)}, expected {own[0]} to {own[-1]}")
        expected = {bit: chains[bit]["flops"] for bit in own}
        if partition_chains is not None:
            if sorted(partition_chains) != [0, 1, 2, 3]:
                raise Failure(f"the partition's chain file lists chains {sorted(partition_chains)}")
            for bit in range(LEVELS[level]["partition_chains"]):
                expected[bit] = partition_chains[bit % 4]["flops"]

        if arguments.damage:
            copy = os.path.join(build, "damaged_" + os.path.basename(arguments.netlist))
            damaged = arguments.damage_chain
            if level == "fgp_array" and damaged < 32:
                raise Failure("damage a top chain (32 to 35) at the top, or the partition's netlist alone")
            print("DAMAGE " + damaged_copy(arguments.netlist, copy, level, chains, arguments.damage, damaged))
            arguments.netlist = copy

        modules = read_netlist(arguments.netlist)
        if arguments.partition_netlist:
            modules.update(read_netlist(arguments.partition_netlist))
        if level not in modules:
            raise Failure(f"{arguments.netlist} has no module {level}")

        misses = check_order(modules[level], chains, level)
        misses += trace_chains(modules[level], chains, level)
        if partition_chains is not None:
            if "push_lane" not in modules:
                raise Failure(f"{arguments.partition_netlist} has no module push_lane")
            misses += check_order(modules["push_lane"], partition_chains, "push_lane")
            misses += trace_chains(modules["push_lane"], partition_chains, "push_lane")
        misses += simulate(arguments, level, modules[level], modules, expected, build)
    except Failure as failure:
        print(f"ERROR {failure}")
        print(f"{level}: scan shift check could not run")
        sys.exit(2)

    for miss in misses:
        print(f"MISS {miss}")
    lengths = sorted(expected.values())
    print(f"{level}: {len(expected)} chains of {lengths[0]} to {lengths[-1]} flops, "
          f"{'all pass' if not misses else f'{len(misses)} misses'}")
    print(f"SCAN SHIFT {'PASS' if not misses else 'FAIL'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

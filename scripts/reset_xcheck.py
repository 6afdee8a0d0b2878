import argparse
import copy
import glob
import json
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODEL = "tb/models/fakeram7_256x32.v"
RUN_CYCLES = 400

# LEVELS
# A reset is (clock, length, window, after): its length and its settling window count cycles
# of its own clock, and it is released only once the reset named by after has been. The window covers the synchronizer, the reset registers behind it and the output
# register. At the top the core window is set by the result port, the deepest of them with
# 2 synchronizer stages, 4 spine stages, 4 collector columns, the west register and the valid
# register. In the partition the pin reset passes 2 registers before the output registers, and
# the wrapper reset acts on the wrapper registers directly. At the top the TAP's reset is
# released before the core's, as at power-up: the spine stages that carry the partitions'
# credits have no reset, so the wrappers must be in WS_BYPASS before the core leaves reset.
LEVELS = {
    "fgp_array": {
        "clocks": {"clk": 1.25, "ring_clk": 10.0, "tck": 40.0},
        "resets": {
            "rst_n": ("clk", 16, 12, "trst_n"),
            "ring_rst_n": ("ring_clk", 4, 3, None),
            "trst_n": ("tck", 4, 3, None),
        },
        "inputs": {
            "particle_in_tdata": 128,
            "particle_in_tuser": 17,
            "particle_in_tvalid": 1,
            "particle_in_tlast": 1,
            "result_out_tready": 1,
            "tile_in_tdata": 128,
            "tile_in_tuser": 1,
            "tile_in_tvalid": 1,
            "tile_in_tlast": 1,
            "ring_in_data": 8,
            "ring_in_valid": 1,
            "ring_node_id": 4,
            "tms": 1,
            "tdi": 1,
            "test_mode": 1,
            "scan_en": 1,
            "scan_in": 36,
        },
        "high_inputs": [],
        "judged": {
            "particle_in_tready": "rst_n",
            "tile_in_tready": "rst_n",
            "result_out_tvalid": "rst_n",
            "ring_out_valid": "ring_rst_n",
            "tdo_en": "trst_n",
        },
        "reported": {
            "result_out_tdata": (128, "rst_n"),
            "ring_out_data": (8, "ring_rst_n"),
            "tdo": (1, "trst_n"),
            "scan_out": (36, "rst_n"),
        },
    },
    "push_lane": {
        "clocks": {"clk": 1.25, "wrck": 40.0},
        "resets": {
            "rst_n": ("clk", 16, 3, None),
            "wrstn": ("wrck", 4, 1, None),
        },
        "inputs": {
            "lane_in_data": 64,
            "lane_in_valid": 1,
            "lane_in_last": 1,
            "lane_in_marker": 1,
            "lane_out_credit": 1,
            "tile_write_valid": 1,
            "tile_write_header": 1,
            "tile_write_address": 8,
            "tile_write_data": 96,
            "lane_enable": 1,
            "bist_mode": 1,
            "bist_write": 1,
            "bist_read": 1,
            "bist_address": 8,
            "bist_pattern": 2,
            "bist_shift": 1,
            "bist_chain_in": 1,
            "test_mode": 1,
            "scan_en": 1,
            "scan_in": 4,
            "wsi": 1,
            "select_wir": 1,
            "shift_wr": 1,
            "capture_wr": 1,
            "update_wr": 1,
        },
        # Held enabled, as the top's reset mask leaves every partition, so that the enabled
        # paths are the ones checked.
        "high_inputs": ["lane_enable"],
        "judged": {
            "lane_in_credit": "rst_n",
            "lane_out_valid": "rst_n",
            "lane_out_last": "rst_n",
            "tile_buffer_free": "rst_n",
            "lane_busy": "rst_n",
            "bist_chain_out": "rst_n",
            "wso": "wrstn",
        },
        "reported": {
            "lane_out_data": (64, "rst_n"),
            "scan_out": (4, "rst_n"),
        },
    },
}


def bench_text(top, level, held_high=(), held_low=(), stopped=()):
    clocks = level["clocks"]
    resets = level["resets"]
    fastest = min(clocks, key=clocks.get)
    lines = ["`timescale 1ns/1ps", "", "module reset_xcheck_tb;", ""]

    # CLOCKS
    for clock, period in clocks.items():
        lines.append(f"  reg {clock} = 1'b0;")
        if clock not in stopped:
            lines.append(f"  always #{period / 2} {clock} = !{clock};")
    lines.append("")

    # RESETS
    # Each reset falls at time zero, once every process has started, so that the asynchronous
    # clears see the edge, and rises on a falling edge of its clock after its minimum length.
    # A reset in held_high is never asserted and counts as released at time zero. One in
    # held_low is never released, and what it covers is judged from the first edge of the
    # fastest clock.
    for reset in resets:
        release = "0.0" if reset in held_high or reset in held_low else "1.0e9"
        lines += [f"  reg {reset} = 1'b1;", f"  realtime {reset}_release = {release};"]
    lines.append("")
    for reset, (clock, length, window, after) in resets.items():
        if reset in held_high:
            continue
        lines += [
            "  initial begin",
            "    #0;",
            f"    {reset} = 1'b0;",
        ]
        if reset in held_low:
            lines += ["  end", ""]
            continue
        lines.append(f"    repeat ({length}) @(posedge {clock});")
        if after:
            lines.append(f"    wait ({after}_release < 1.0e9);")
        lines += [
            f"    @(negedge {clock});",
            f"    {reset} = 1'b1;",
            f"    {reset}_release = $realtime;",
            "  end",
            "",
        ]

    # HELD INPUTS
    for name, width in level["inputs"].items():
        value = 1 if name in level["high_inputs"] else 0
        lines.append(f"  wire [{width - 1}:0] {name} = {width}'d{value};")

    # OUTPUTS
    outputs = {name: 1 for name in level["judged"]}
    outputs.update({name: width for name, (width, reset) in level["reported"].items()})
    for name, width in outputs.items():
        lines.append(f"  wire [{width - 1}:0] {name};")
    lines.append("")

    ports = list(clocks) + list(resets) + list(level["inputs"]) + list(outputs)
    connections = ",\n".join(f"    .{name} ({name})" for name in ports)
    lines += [f"  {top} dut (", connections, "  );", ""]

    # SAMPLING
    # Outputs are sampled on the falling edge of the fastest clock, which never meets an
    # edge of the slower clocks.
    watched = {name: reset for name, reset in level["judged"].items()}
    watched.update({name: reset for name, (width, reset) in level["reported"].items()})

    def judged_from(reset):
        clock, length, window, after = resets[reset]
        return f"{clocks[fastest]}" if reset in held_low else f"{reset}_release + {window * clocks[clock]}"

    for name, reset in watched.items():
        start = judged_from(reset)
        lines += [
            f"  integer {name}_checked = 0;",
            f"  integer {name}_unknown = 0;",
            f"  realtime {name}_first = 0.0;",
            f"  always @(negedge {fastest})",
            f"    if ($realtime >= {start}) begin",
            f"      {name}_checked = {name}_checked + 1;",
            f"      if (^{name} === 1'bx) begin",
            f"        if ({name}_unknown == 0)",
            f"          {name}_first = $realtime;",
            f"        {name}_unknown = {name}_unknown + 1;",
            "      end",
            "    end",
            "",
        ]
    if "tdo_en" in outputs:
        lines += [
            "  integer tdo_enabled = 0;",
            f"  always @(negedge {fastest})",
            "    if (tdo_en === 1'b1)",
            "      tdo_enabled = tdo_enabled + 1;",
            "",
        ]

    # END OF RUN
    # The run lasts RUN_CYCLES of the fastest clock after the last release.
    def release(reset):
        clock, length, window, after = resets[reset]
        if reset in held_low:
            return 0.0
        own = length * clocks[clock]
        return (max(own, release(after)) if after else own) + clocks[clock]

    last = max(release(reset) for reset in resets)
    lines += ["  initial begin", f"    #{last + RUN_CYCLES * clocks[fastest]};"]
    for name, reset in watched.items():
        lines.append(f'    $display("XCHECK {name} {reset} %0d %0d %0.3f %0.3f %0.3f %b", {name}_checked, '
                     f"{name}_unknown, {name}_first, {reset}_release, {judged_from(reset)}, {name});")
    if "tdo_en" in outputs:
        lines.append('    $display("XCHECK tdo_en_high %0d", tdo_enabled);')
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def patched_copy(patch, build):
    with open(patch) as handle:
        target = re.search(r"^\+\+\+ b/(\S+)", handle.read(), re.M).group(1)
    copy = os.path.join(build, target)
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    if subprocess.run(["patch", "--quiet", "-p1", "-i", patch, "-o", copy], cwd=ROOT).returncode != 0:
        print(f"{patch} does not apply")
        sys.exit(2)
    return target, copy


def looped_copy(netlist, instance, build):
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(ROOT, netlist)) as handle:
        text = handle.read()
    found = re.search(r"\\" + re.escape(instance) + r" \s*\(([^;]*);", text)
    output = re.search(r"\.QN\(([^)]*)\)", found.group(1)) if found else None
    if not output or ".D(" not in found.group(1):
        print(f"{netlist}: no register {instance} with D and QN pins")
        sys.exit(2)
    connections = re.sub(r"\.D\([^)]*\)", f".D({output.group(1)})", found.group(1), count=1)
    text = text[:found.start(1)] + connections + text[found.end(1):]
    copy = os.path.join(build, os.path.basename(netlist))
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def run_level(top, files, build, netlists=False, held_high=(), held_low=(), stopped=()):
    level = copy.deepcopy(LEVELS[top])
    # With the TAP's reset held, the core's reset follows the ring's.
    for reset, (clock, length, window, after) in level["resets"].items():
        if after in held_low:
            level["resets"][reset] = (clock, length, window, "ring_rst_n")
    os.makedirs(build, exist_ok=True)
    bench = os.path.join(build, "reset_xcheck_tb.v")
    with open(bench, "w") as handle:
        handle.write(bench_text(top, level, held_high, held_low, stopped))

    # BUILD
    # The cell files are libraries, so only the cells in use are read. Icarus answers their
    # edge-sensitive ifnone paths with a "sorry" and ignores the path, which does not matter
    # without delays.
    cells = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                          "platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v")))
    # The kit models its R cells alone, so a netlist's L and SL cells get wrappers around them.
    if netlists:
        modules = {}
        for name in files:
            modules.update(scan_shift.read_netlist(os.path.join(ROOT, name)))
        cells = scan_shift.cell_wrappers(scan_shift.used_masters(modules), os.path.join(build, "cell_wrappers.v"), "icarus")
    program = os.path.join(build, "reset_xcheck.vvp")
    command = ["iverilog", "-g2012", "-Wportbind", "-o", program, "-s", "reset_xcheck_tb", bench] + files + [MACRO_MODEL]
    for cell in cells:
        command += ["-l", cell]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(build, "iverilog.log"), "w") as handle:
        handle.write(built.stdout + built.stderr)
    messages = (built.stdout + built.stderr).splitlines()
    sorry = [line for line in messages if "sorry: ifnone with an edge-sensitive path" in line]
    dangling = [line for line in messages if "dangling input port" in line and line.startswith(bench)]
    if sorry:
        print(f"{top}: {len(sorry)} Icarus warnings on ifnone paths of the cell models, ignored")
    if built.returncode != 0 or dangling:
        print("\n".join(line for line in messages if line not in sorry)[-3000:])
        print(f"{top}: build failed")
        return None

    # SIMULATION
    ran = subprocess.run(["vvp", "-n", program], cwd=ROOT, capture_output=True, text=True)
    with open(os.path.join(build, "vvp.log"), "w") as handle:
        handle.write(ran.stdout + ran.stderr)
    records = [line.split()[1:] for line in ran.stdout.splitlines() if line.startswith("XCHECK")]
    assertions = {}
    for line in scan_shift.assertion_lines(ran.stdout + ran.stderr):
        location = line.split(": ")[1].rstrip(":") if ": " in line else line
        assertions[location] = assertions.get(location, 0) + 1
    if ran.returncode != 0 or len(records) < len(level["judged"]):
        print(ran.stdout[-3000:] + ran.stderr[-3000:])
        print(f"{top}: simulation failed")
        return None

    # RESULTS
    passed = 0
    failed = 0
    tdo_high = None
    for record in records:
        if record[0] == "tdo_en_high":
            tdo_high = int(record[1])
            continue
        name, reset, checked, unknown, first, release, start, last = record
        checked = int(checked)
        unknown = int(unknown)
        start = float(start)
        clock, length, window, after = level["resets"][reset]
        if reset in held_low:
            cycles = f"{checked} cycles from {start:.3f} ns ({reset} held low)"
        else:
            cycles = f"{checked} cycles from {start:.3f} ns ({reset} released at {float(release):.3f} ns, {window} {clock} cycles)"
        if name not in level["judged"]:
            print(f"DATA {name}: unknown in {unknown} of {cycles}, not judged")
        elif unknown == 0 and checked > 0:
            passed += 1
            print(f"PASS {name}: known in all {cycles}, ends at {last}")
        else:
            failed += 1
            print(f"FAIL {name}: unknown in {unknown} of {cycles}, first at {float(first):.3f} ns")
    if tdo_high and "trst_n" in held_low:
        failed += 1
        print(f"FAIL tdo_en: high in {tdo_high} cycles while trst_n is low")
    elif tdo_high is not None:
        print(f"DATA tdo_en high in {tdo_high} cycles, so tdo is not judged")
    # Every failed assertion fails the run, each place counted once.
    for location, count in sorted(assertions.items()):
        failed += 1
        print(f"FAIL assertion at {location}: failed {count} times")
    print(f"{top}: {passed} passed, {failed} failed")
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", choices=sorted(LEVELS))
    parser.add_argument("--files", nargs="+", help="design files in place of the design description's, one level only")
    parser.add_argument("--fault", help="patch applied to a copy of one design file")
    parser.add_argument("--netlists", action="store_true", help="the files of --files are gate-level netlists")
    parser.add_argument("--no-trst", action="store_true",
                        help="the top's trst_n is never asserted and the core's reset does not wait for it")
    parser.add_argument("--tck-stopped", action="store_true",
                        help="the top's tck never runs and its trst_n stays asserted")
    parser.add_argument("--out", default="build/reset_xcheck", help="folder of the levels' build folders")
    parser.add_argument("--loop", metavar="INSTANCE",
                        help="feeds this register's QN to its D in a copy of the first netlist, so that it keeps "
                             "its unknown power-up value")
    arguments = parser.parse_args()
    if arguments.files and len(arguments.levels) > 1:
        parser.error("--files takes one level")
    if arguments.netlists and not arguments.files:
        parser.error("--netlists needs --files")
    if arguments.loop and not arguments.netlists:
        parser.error("--loop needs --netlists")
    if arguments.no_trst and arguments.tck_stopped:
        parser.error("--no-trst and --tck-stopped exclude each other")

    failed = 0
    for top in arguments.levels:
        build = os.path.join(ROOT, arguments.out, top + ("-netlist" if arguments.netlists else ""))
        files = arguments.files
        if not files:
            with open(os.path.join(ROOT, "designs", f"{top}.json")) as handle:
                files = json.load(handle)["files"]
        if arguments.loop:
            build += "-looped"
            print(f"{top}: {arguments.loop} fed from its own QN in a copy of {files[0]}")
            files = [looped_copy(files[0], arguments.loop, build)] + files[1:]
        if arguments.fault:
            build += "-" + os.path.splitext(os.path.basename(arguments.fault))[0]
            target, copy = patched_copy(os.path.abspath(arguments.fault), build)
            if target not in files:
                print(f"{target} is not a design file of {top}")
                sys.exit(2)
            files = [copy if name == target else name for name in files]
            print(f"{top}: {target} replaced by a copy with {arguments.fault}")
        held_high = []
        held_low = []
        stopped = []
        if (arguments.no_trst or arguments.tck_stopped) and "trst_n" not in LEVELS[top]["resets"]:
            print(f"{top} has no trst_n")
            sys.exit(2)
        if arguments.no_trst:
            build += "-no_trst"
            held_high = ["trst_n"]
            print(f"{top}: trst_n never asserted, and rst_n released after its own length alone")
        if arguments.tck_stopped:
            build += "-tck_stopped"
            held_low = ["trst_n"]
            stopped = ["tck"]
            print(f"{top}: tck stopped and trst_n held low, and rst_n released after ring_rst_n")
        result = run_level(top, files, build, arguments.netlists, held_high, held_low, stopped)
        if result is None:
            sys.exit(2)
        failed += result
    sys.exit(1 if failed else 0)


main()

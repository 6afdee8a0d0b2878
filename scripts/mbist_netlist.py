import argparse
import json
import os
import re
import sys

from scan_shift import (KIT_CELLS, KIT_FILES, MACRO_MODEL, ROOT, Failure, assertion_lines, build_and_run, cell_wrappers,
                        read_netlist, used_masters)

TOP_BENCH = os.path.join(ROOT, "tests/netlist/mbist_top_tb.sv")
LANE_BENCH = os.path.join(ROOT, "tests/netlist/mbist_lane_tb.v")
BENCH_UNITS = [os.path.join(ROOT, "tb/tap_master.sv"), os.path.join(ROOT, "tb/ring_master.sv")]
STUCK_MODEL = os.path.join(ROOT, "tests/netlist/fakeram7_256x32_stuck.v")
CYCLE_LIMIT = 50000

# The planted fault: macro 5 (bank 2, B) of u_lane_6, fail flag 8 * 6 + 5
STUCK_LANE = 6
STUCK_MACRO = "u_cache.u_bank_2_b.u_ram"
STUCK_INDEX = 5


# STUCK COPIES
# The partition's copy is module push_lane_stuck with one macro on the stuck model, and the
# top's copy instantiates it as u_lane_6 alone.
def replace_once(text, pattern, replacement, what):
    text, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        raise Failure(f"cannot find {what}")
    return text


def stuck_partition(source, target, module_name):
    with open(source) as handle:
        text = handle.read()
    text = replace_once(text, r"\bmodule push_lane\b", f"module {module_name}", f"module push_lane in {source}")
    text = replace_once(text, r"\bfakeram7_256x32(\s+\\" + re.escape(STUCK_MACRO) + r"\s)",
                        r"fakeram7_256x32_stuck\1", f"{STUCK_MACRO} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def stuck_top(source, target):
    with open(source) as handle:
        text = handle.read()
    text = replace_once(text, rf"\bpush_lane(\s+u_lane_{STUCK_LANE}\s*\()", r"push_lane_stuck\1",
                        f"u_lane_{STUCK_LANE} in {source}")
    with open(target, "w") as handle:
        handle.write(text)


def figures(output):
    values = {}
    for line in output.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "FIGURE":
            values[words[1]] = int(words[2])
        elif words[0] in ("FAIL_FLAGS", "LANE_FLAGS", "BENCH_ERRORS"):
            values[words[0]] = words[1]
        elif words[0] == "STATUS_BITS":
            values.update({words[i]: words[i + 1] for i in range(1, len(words) - 1, 2)})
    return values


# TOP
# With --rtl the bench runs on the design description's RTL in Icarus, four-state, where the
# RTL's assertions are live and an unknown credit shows.
def run_top(arguments):
    name = "mbist_top_rtl" if arguments.rtl else "mbist_top"
    build = os.path.join(arguments.out, name + ("_stuck" if arguments.stuck else "") + ("_no_trst" if arguments.no_trst else ""))
    os.makedirs(build, exist_ok=True)
    netlists = [arguments.netlist, arguments.partition_netlist]
    models = [MACRO_MODEL]
    blocks = ["push_lane"]
    simulator = arguments.simulator
    if arguments.stuck:
        partition_copy = os.path.join(build, "push_lane_stuck.v")
        top_copy = os.path.join(build, "fgp_array_stuck.v")
        stuck_partition(arguments.partition_netlist, partition_copy, "push_lane_stuck")
        stuck_top(arguments.netlist, top_copy)
        netlists = [top_copy, arguments.partition_netlist, partition_copy]
        models.append(STUCK_MODEL)
        blocks.append("push_lane_stuck")
    if arguments.rtl:
        with open(os.path.join(ROOT, "designs/fgp_array.json")) as handle:
            netlists = json.load(handle)["files"]
        libraries = [os.path.join(KIT_CELLS, file) for file in KIT_FILES]
        blocks = []
        simulator = "icarus"
    else:
        modules = {}
        for netlist in netlists:
            modules.update(read_netlist(netlist))
        libraries = cell_wrappers(used_masters(modules), os.path.join(build, "cell_wrappers.v"), simulator)
    plusargs = ["+no_trst"] if arguments.no_trst else []
    output, build_seconds, run_seconds = build_and_run(simulator, build, "mbist_top_tb",
                                                       [TOP_BENCH] + BENCH_UNITS + netlists + models, libraries,
                                                       "mbist", arguments.timeout, blocks, plusargs)
    for line in output.splitlines():
        if line.startswith(("ERROR ", "BENCH FAIL")):
            print(f"  {line}")
    label = "top RTL" if arguments.rtl else "top"
    timing = f"{simulator} build {build_seconds:.0f} s, run {run_seconds:.0f} s"

    # ASSERTIONS
    # Every failed assertion of the RTL fails the run, each place counted once.
    fired = assertion_lines(output)
    places = {}
    for line in fired:
        place = line.split(": ")[1].rstrip(":") if ": " in line else line
        places[place] = places.get(place, 0) + 1
    assertion_misses = [f"{count} failed assertions at {place}" for place, count in sorted(places.items())]

    values = figures(output)
    if arguments.no_trst:
        misses = list(assertion_misses)
        if values.get("BENCH_ERRORS", "0") != "0":
            misses.append(f"{values['BENCH_ERRORS']} bench errors")
        print(f"{'FAIL' if misses else 'PASS'} {label}, trst_n never asserted: {timing}"
              + (f": {', '.join(misses)}" if misses else ", no assertion failed"))
        return misses
    try:
        flags = int(values["FAIL_FLAGS"], 16)
        cycles = values["mbist_cycles"]
        bench_errors = int(values["BENCH_ERRORS"])
        done, running, refused = values["done"], values["running"], values["refused"]
    except (KeyError, ValueError):
        if assertion_misses:
            print(f"FAIL {label}: {timing}, figures unreadable: {', '.join(assertion_misses)}")
            return assertion_misses + ["figures unreadable"]
        raise Failure(f"cannot read the top bench's figures, see {build}/mbist_run.log")

    misses = list(assertion_misses)
    if bench_errors:
        misses.append(f"{bench_errors} bench errors")
    if (done, running, refused) != ("1", "0", "0"):
        misses.append(f"running {running}, done {done}, refused {refused}")
    if cycles > CYCLE_LIMIT:
        misses.append(f"{cycles} cycles, more than {CYCLE_LIMIT}")
    failed = [f"u_lane_{bit // 8} macro {bit % 8}" for bit in range(64) if flags >> bit & 1]
    verdict = "FAIL" if misses or failed else "PASS"
    print(f"{verdict} {label}: {timing}, done seen "
          f"{cycles} clk cycles after the start, fail flags {flags:016x}" + (f" ({', '.join(failed)})" if failed else "")
          + (f": {', '.join(misses)}" if misses else ""))
    if failed:
        misses.append(f"fail flags {flags:016x} ({', '.join(failed)})")
    return misses


# PARTITION
def run_lane(arguments):
    build = os.path.join(arguments.out, "mbist_lane_stuck" if arguments.stuck else "mbist_lane")
    os.makedirs(build, exist_ok=True)
    netlist = arguments.partition_netlist
    models = [MACRO_MODEL]
    if arguments.stuck:
        netlist = os.path.join(build, "push_lane_stuck.v")
        stuck_partition(arguments.partition_netlist, netlist, "push_lane")
        models.append(STUCK_MODEL)
    libraries = cell_wrappers(used_masters(read_netlist(netlist)), os.path.join(build, "cell_wrappers.v"),
                              arguments.lane_simulator)
    output, build_seconds, run_seconds = build_and_run(arguments.lane_simulator, build, "mbist_lane_tb",
                                                       [LANE_BENCH, netlist] + models, libraries, "mbist",
                                                       arguments.timeout)
    fired = assertion_lines(output)
    values = figures(output)
    if not re.fullmatch(r"[01]{8}", values.get("LANE_FLAGS", "")) or "lane_cycles" not in values:
        raise Failure(f"cannot read the partition bench's figures, see {build}/mbist_run.log")
    flags = values["LANE_FLAGS"]
    failed = [f"macro {7 - index}" for index, flag in enumerate(flags) if flag == "1"]
    notes = failed + ([f"{len(fired)} failed assertions, first: {fired[0].strip()}"] if fired else [])
    print(f"{'FAIL' if notes else 'PASS'} push_lane alone: {arguments.lane_simulator} build {build_seconds:.0f} s, "
          f"run {run_seconds:.0f} s, {values['lane_cycles']} clk cycles, fail flags {flags} (macro 7 to 0)"
          + (f": {', '.join(notes)}" if notes else ""))
    return ([f"fail flags {flags} ({', '.join(failed)})"] if failed else []) + notes[len(failed):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", choices=["top", "lane"])
    parser.add_argument("--netlist", default="build/fgp_array/6_final.v")
    parser.add_argument("--partition-netlist", default="build/push_lane/6_final.v")
    parser.add_argument("--stuck", action="store_true", help=f"{STUCK_MACRO} of u_lane_{STUCK_LANE} with a stuck bit")
    parser.add_argument("--rtl", action="store_true", help="the top bench on the RTL in Icarus, in place of the netlists")
    parser.add_argument("--no-trst", action="store_true", help="trst_n never asserted in the top bench, which must fail")
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="verilator")
    parser.add_argument("--lane-simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--out", default="build/netsim")
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)
    arguments.netlist = os.path.abspath(arguments.netlist)
    arguments.partition_netlist = os.path.abspath(arguments.partition_netlist)

    if (arguments.rtl or arguments.no_trst) and arguments.runs != ["top"]:
        parser.error("--rtl and --no-trst take the top run alone")
    if arguments.stuck:
        print(f"STUCK {STUCK_MACRO} of u_lane_{STUCK_LANE} (macro {STUCK_INDEX}, fail flag "
              f"{8 * STUCK_LANE + STUCK_INDEX}) on {os.path.relpath(STUCK_MODEL, ROOT)}")
    misses = []
    try:
        for netlist in (arguments.netlist, arguments.partition_netlist):
            if not os.path.isfile(netlist):
                raise Failure(f"{netlist}: no such netlist")
        for run in arguments.runs:
            misses += [f"{run}: {miss}" for miss in (run_top(arguments) if run == "top" else run_lane(arguments))]
    except Failure as failure:
        print(f"ERROR {failure}")
        print("MBIST NETLIST could not run")
        sys.exit(2)
    for miss in misses:
        print(f"MISS {miss}")
    print(f"MBIST NETLIST {'PASS' if not misses else 'FAIL'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

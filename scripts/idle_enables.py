import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, VERILATOR_CELLS, Failure, assertion_lines, build_and_run  # noqa: E402

# SURVIVING MUTANTS
# The top's sign-off mutants that only keep a clock gate or SRAM reads on, each as
# (file, change, lane, module, instance): the change replaces the first text by the second.
# A change in a partition module is confined to one lane by copies of the module and of
# push_lane under new names, which that lane alone instantiates.
MUTANTS = {
    14: ("rtl/top/fgp_array.v",
         ("assign mbist_clock_enable = !rst_core_n | sequencer_clock_request;",
          "assign mbist_clock_enable = 1'b1 | sequencer_clock_request;"),
         None, None, None),
    103: ("rtl/lane/tile_cache.v",
          ("wire        read_a      = issue_read && !issue_buffer;",
           "wire        read_a      = 1'b1 && !issue_buffer;"),
          2, "tile_cache", "u_cache"),
    107: ("rtl/lane/output_port.v",
          ("assign active  = holding || out_valid || reserve || result_valid || credit;",
           "assign active  = 1'b1 || credit;"),
          6, "output_port", "u_output"),
}


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        raise Failure(f"cannot find {what} once")
    return text.replace(old, new)


def mutated_files(number, files, build):
    path, (old, new), lane, module, instance = MUTANTS[number]
    folder = os.path.join(build, "rtl")
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(ROOT, path)) as handle:
        text = replace_once(handle.read(), old, new, f"the text of mutant {number} in {path}")
    if lane is None:
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        return [copy if name == path else name for name in files]

    # COPIES FOR ONE LANE
    text = replace_once(text, f"module {module} ", f"module {module}_mutant ", f"module {module}")
    module_copy = os.path.join(folder, f"{module}_mutant.v")
    with open(module_copy, "w") as handle:
        handle.write(text)
    with open(os.path.join(ROOT, "rtl/lane/push_lane.v")) as handle:
        lane_text = handle.read()
    lane_text = replace_once(lane_text, "module push_lane ", "module push_lane_mutant ", "module push_lane")
    lane_text = replace_once(lane_text, f"  {module} {instance} (", f"  {module}_mutant {instance} (",
                             f"{instance} in push_lane")
    lane_copy = os.path.join(folder, "push_lane_mutant.v")
    with open(lane_copy, "w") as handle:
        handle.write(lane_text)
    with open(os.path.join(ROOT, "rtl/top/fgp_array.v")) as handle:
        top_text = handle.read()
    top_text = replace_once(top_text, f"push_lane u_lane_{lane} (", f"push_lane_mutant u_lane_{lane} (",
                            f"u_lane_{lane} in fgp_array")
    top_copy = os.path.join(folder, "fgp_array.v")
    with open(top_copy, "w") as handle:
        handle.write(top_text)
    return [top_copy if name == "rtl/top/fgp_array.v" else name for name in files] + [module_copy, lane_copy]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", type=int, choices=sorted(MUTANTS), help="run on a copy with this mutant, which must fail")
    parser.add_argument("--out", default="build/idle_enables", help="folder of the build folders")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    build = os.path.abspath(os.path.join(arguments.out, f"mutant_{arguments.mutant}" if arguments.mutant else "design"))
    os.makedirs(build, exist_ok=True)
    label = f"mutant {arguments.mutant}" if arguments.mutant else "design"
    try:
        with open(os.path.join(ROOT, "designs/fgp_array.json")) as handle:
            design = json.load(handle)
        files = design["files"]
        if arguments.mutant:
            path, change, lane, module, instance = MUTANTS[arguments.mutant]
            files = mutated_files(arguments.mutant, files, build)
            where = f" of u_lane_{lane}" if lane is not None else ""
            print(f"MUTANT {arguments.mutant}: {path}{where}: '{change[0]}' becomes '{change[1]}'")

        # The first file opens the check and gives the RTL its time unit, as the sign-off's
        # bench build does. The runs share one Verilator build.
        bench = [os.path.join(build, "defines.sv")] + design["bench"]["files"]
        with open(bench[0], "w") as handle:
            handle.write("`timescale 1ns/1ps\n`define IDLE_ENABLES\n")
        libraries = [VERILATOR_CELLS]
        misses = []
        for number, run in enumerate(design["bench"]["plusargs"]):
            started = time.time()
            output, build_seconds, run_seconds = build_and_run("verilator", build, design["bench"]["top"], bench + files,
                                                               libraries, f"run{number}", arguments.timeout, (),
                                                               run.split() + ["+period_ns=1.25"], ROOT)
            idle = [line for line in output.splitlines() if line.startswith("BENCH FAIL") and "idle:" in line]
            others = [line for line in output.splitlines() if line.startswith("BENCH FAIL") and "idle:" not in line
                      and not re.match(r"BENCH FAIL \d+ errors$", line)]
            fired = assertion_lines(output)
            judged = re.search(r"idle enables: judged in (\d+) cycles", output)
            notes = []
            if idle:
                notes.append(f"{len(idle)} idle errors, first: {idle[0].split(' idle: ')[1]}")
            if others:
                notes.append(f"{len(others)} other bench errors, first: {others[0]}")
            if fired:
                notes.append(f"{len(fired)} failed assertions, first: {fired[0].strip()}")
            if not judged or int(judged.group(1)) == 0:
                notes.append("no idle cycle judged")
            if "BENCH PASS" not in output.splitlines()[-8:] and not notes:
                notes.append("no BENCH PASS")
            cycles = judged.group(1) if judged else "no"
            print(f"{'FAIL' if notes else 'PASS'} {label} {run.replace('+', '')}: verilator {time.time() - started:.0f} s, "
                  f"{cycles} idle cycles judged" + (f": {'; '.join(notes)}" if notes else ""))
            misses += notes
            # A mutant is caught once a run fails.
            if arguments.mutant and notes:
                break
    except Failure as failure:
        print(f"ERROR {failure}")
        print("IDLE ENABLES could not run")
        sys.exit(2)
    print(f"IDLE ENABLES {'PASS' if not misses else 'FAIL'}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()

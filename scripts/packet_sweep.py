import argparse
import json
import os
import re
import sys
import time
from concurrent.futures import ProcessPoolExecutor, ThreadPoolExecutor

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import ROOT, VERILATOR_CELLS, Failure, build_and_run  # noqa: E402

sys.path.insert(0, ROOT)
from model import gen_cases  # noqa: E402

PLUSARGS = ["+test=workload", "+period_ns=1.25"]


def size_list(text):
    sizes = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        sizes += range(int(low), int(high or low) + 1)
    return sorted(set(sizes))


# CASES
# One tile a packet and every packet of one size. The shorter case is the start of the
# longer one, as both come from the same seed.
def make_case(folder, size, packets, lanes_list):
    gen_cases.CASES = os.path.join(folder, "tests/cases")
    gen_cases.DETAIL = folder
    streams = gen_cases.build_consecutive(700 + size, 100, [size] * packets)
    gen_cases.write_case("workload", *streams, lanes_list)
    return folder


# BUILDS
# A copy of push_lane with another default MAC_LANES, which the top never overrides.
def lane_sources(build, lanes):
    with open(os.path.join(ROOT, "designs/fgp_array.json")) as handle:
        design = json.load(handle)
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(ROOT, "rtl/lane/push_lane.v")) as handle:
        text = handle.read()
    if text.count("parameter MAC_LANES = 4") != 1:
        raise Failure("cannot find the MAC_LANES default in rtl/lane/push_lane.v")
    copy = os.path.join(build, "push_lane.v")
    with open(copy, "w") as handle:
        handle.write(text.replace("parameter MAC_LANES = 4", f"parameter MAC_LANES = {lanes}"))
    defines = os.path.join(build, "defines.sv")
    with open(defines, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
    files = [copy if name == "rtl/lane/push_lane.v" else name for name in design["files"]]
    return [defines] + design["bench"]["files"] + files


def simulate(build, sources, case, size, packets, timeout):
    output, _, seconds = build_and_run("verilator", build, "fgp_array_tb", sources, [VERILATOR_CELLS],
                                       f"n{size}_p{packets}", timeout, (), PLUSARGS, case)
    window = re.search(r"^workload: (\d+) particles in (\d+) cycles", output, re.M)
    sizes = re.search(r"^packet sizes seen: smallest (\d+), largest (\d+) particles, (\d+) packets", output, re.M)
    lanes = [int(count) for count in re.findall(r"^LANE_RESULTS\[\d\] (\d+)", output, re.M)]
    passed = "BENCH PASS" in output.splitlines()[-8:] if output else False
    if not (window and sizes and len(lanes) == 8):
        return {"pass": False, "note": "no workload figures", "seconds": seconds}
    if (int(sizes.group(1)), int(sizes.group(2)), int(sizes.group(3))) != (size, size, packets):
        passed = False
    return {"pass": passed, "particles": int(window.group(1)), "window": int(window.group(2)), "lanes": lanes,
            "seconds": seconds}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[4, 3, 2], choices=[2, 3, 4])
    parser.add_argument("--sizes", default="8-64", help="packet sizes, as 8-64 or 12,16,20-24")
    parser.add_argument("--packets", type=int, nargs=2, default=[16, 32], metavar=("SHORT", "LONG"),
                        help="packets in the two cases of each size")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--out", default="build/doc_figures/packet_sweep")
    arguments = parser.parse_args()

    started = time.time()
    os.environ.setdefault("THREADS", str(arguments.jobs))
    out = os.path.abspath(arguments.out)
    sizes = size_list(arguments.sizes)
    short, long = arguments.packets
    if not 0 < short < long or max(sizes) * long > 4096 or long > 1024:
        print("ERROR the bench takes at most 4096 particles and 1024 packets, and SHORT must be below LONG")
        sys.exit(2)

    try:
        cases = {}
        with ProcessPoolExecutor(arguments.jobs) as pool:
            for size in sizes:
                for packets in (short, long):
                    folder = os.path.join(out, "cases", f"n{size}_p{packets}")
                    cases[size, packets] = pool.submit(make_case, folder, size, packets, tuple(arguments.lanes))
            cases = {key: job.result() for key, job in cases.items()}
        print(f"cases: {len(cases)} made in {time.time() - started:.0f} s")

        # The first run of each lane count builds, and the other runs share the build.
        runs = {}
        sources = {}
        for lanes in arguments.lanes:
            build = os.path.join(out, f"lanes_{lanes}")
            sources[lanes] = lane_sources(build, lanes)
            size = sizes[0]
            runs[lanes, size, short] = simulate(build, sources[lanes], cases[size, short], size, short,
                                                arguments.timeout)
            print(f"lanes {lanes}: built and first run in {time.time() - started:.0f} s")
        with ThreadPoolExecutor(arguments.jobs) as pool:
            jobs = {(lanes, size, packets): pool.submit(simulate, os.path.join(out, f"lanes_{lanes}"), sources[lanes],
                                                        cases[size, packets], size, packets, arguments.timeout)
                    for lanes in arguments.lanes for size in sizes for packets in (short, long)
                    if (lanes, size, packets) not in runs}
            runs.update({key: job.result() for key, job in jobs.items()})
    except Failure as failure:
        print(f"ERROR {failure}")
        print("PACKET SWEEP could not run")
        sys.exit(2)

    # STEADY STATE
    # The longer case less the shorter one leaves out the fill and the drain.
    failed = [key for key, run in runs.items() if not run["pass"]]
    print(f"PACKET SWEEP lanes {' '.join(map(str, arguments.lanes))}, sizes {arguments.sizes}, "
          f"{short} and {long} packets a case, {time.time() - started:.0f} s, {len(runs)} runs, "
          f"{len(runs) - len(failed)} passed")
    print("cycles a particle, array / slowest partition")
    print("size  " + "  ".join(f"{f'{lanes} lanes':>15}" for lanes in arguments.lanes))
    for size in sizes:
        cells = []
        for lanes in arguments.lanes:
            first, second = runs[lanes, size, short], runs[lanes, size, long]
            if not (first["pass"] and second["pass"]):
                cells.append(f"{'FAIL':>15}")
                continue
            window = second["window"] - first["window"]
            array = window / (second["particles"] - first["particles"])
            partition = window / min(b - a for a, b in zip(first["lanes"], second["lanes"]))
            cells.append(f"{array:7.3f} / {partition:5.1f}")
        print(f"{size:4d}  " + "  ".join(cells))
    for lanes, size, packets in sorted(failed):
        print(f"FAIL lanes {lanes} size {size} packets {packets}: {runs[lanes, size, packets].get('note', 'no BENCH PASS')}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

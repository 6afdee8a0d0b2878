import argparse
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
from model import fgp  # noqa: E402

# The ends and the middle of the range, and pairs at or near the lowest and highest sums
# found so far.
CHOSEN_PAIRS = [(0, 0), (32768, 32768), (65535, 65535),
                (32773, 27953), (27953, 32773), (65472, 63708), (63708, 65472),
                (27885, 37651), (2653, 63824)]
CHECK_POINTS = [(0, 0, 0), (65535, 65535, 65535), (32768, 32768, 32768),
                (27885, 37651, 26275), (65472, 63708, 46), (1234, 54321, 40000)]


class Failure(Exception):
    pass


def run(program, *words):
    done = subprocess.run([program] + [str(word) for word in words], capture_output=True, text=True)
    if done.returncode != 0:
        raise Failure(f"gather_bias {' '.join(map(str, words))} ended with code {done.returncode}: {done.stderr}")
    return done.stdout.split()


def extremes(words):
    # low S at FX FY FZ high S at FX FY FZ
    return (int(words[1]), tuple(map(int, words[3:6]))), (int(words[7]), tuple(map(int, words[9:12])))


# The model gathers Ex, whose x axis lies on half nodes, from a tile of ones, so that S is
# the sum of the point weights.
def model_sum(fx, fy, fz):
    tile = fgp.Tile(0, [0] * 6)
    tile.words = [1] * fgp.TILE_WORDS
    sums, _, _ = fgp.gather(tile, (fx ^ 0x8000) << 15, fy << 15, fz << 15)
    return sums[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pairs", type=int, default=131072, help="random pairs (Fx, Fy) besides the chosen ones")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", default="build/doc_figures")
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    program = os.path.abspath(os.path.join(arguments.out, "gather_bias"))
    try:
        built = subprocess.run(["gcc", "-O2", "-Wall", "-o", program, os.path.join(ROOT, "scripts/gather_bias.c")],
                               capture_output=True, text=True)
        if built.returncode != 0:
            raise Failure("gcc failed: " + built.stderr)

        # CHECK AGAINST THE MODEL
        for fx, fy, fz in CHECK_POINTS:
            program_sum = int(run(program, "point", fx, fy, fz)[-1])
            reference = model_sum(fx, fy, fz)
            if program_sum != reference:
                raise Failure(f"({fx}, {fy}, {fz}): program {program_sum}, model {reference}")
            print(f"CHECK ({fx}, {fy}, {fz}) sum {program_sum}, model {reference}")

        # CHOSEN PAIRS AND SAMPLE
        jobs = [("pair", fx, fy) for fx, fy in CHOSEN_PAIRS]
        share = -(-arguments.pairs // arguments.jobs)
        for first in range(0, arguments.pairs, share):
            jobs.append(("sample", arguments.seed, first, min(share, arguments.pairs - first)))
        with ThreadPoolExecutor(arguments.jobs) as pool:
            results = list(pool.map(lambda job: extremes(run(program, *job)), jobs))
    except Failure as failure:
        print(f"ERROR {failure}")
        print("GATHER BIAS could not run")
        sys.exit(2)

    for (fx, fy), (low, high) in zip(CHOSEN_PAIRS, results):
        print(f"PAIR ({fx}, {fy}) low {low[0]} at Fz {low[1][2]}, high {high[0]} at Fz {high[1][2]}")
    low = min(result[0] for result in results)
    high = max(result[1] for result in results)
    print(f"GATHER BIAS {arguments.pairs} random pairs (seed {arguments.seed}) and {len(CHOSEN_PAIRS)} chosen, "
          f"every Fz, {time.time() - started:.0f} s")
    for label, (value, where) in (("lowest", low), ("highest", high)):
        print(f"{label} sum {value} of 65536 ({value / 65536:.5f}, {value - 65536:+d}) at Fx {where[0]} Fy {where[1]} "
              f"Fz {where[2]}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from model import arith  # noqa: E402
from check_push_schedule import read_design  # noqa: E402

RTL = [os.path.join(ROOT, "rtl", "lane", name) for name in (
    "push_unit.v", "push_program.v", "push_register_file.v", "push_seed_table.v",
    "push_fma.v", "push_leading_zeros.v", "push_prefix_adder.v")]
FMA_RTL = [os.path.join(ROOT, "rtl", "lane", name) for name in (
    "push_fma.v", "push_leading_zeros.v", "push_prefix_adder.v")]
UNIT = os.path.dirname(os.path.abspath(__file__))


# FMA VECTORS

def fp32(sign, biased, mantissa):
    return (sign << 31) | (biased << 23) | mantissa


def corner_fma_cases(generator, count):
    cases = []
    for _ in range(count):
        kind = generator.randrange(7)
        a = fp32(generator.getrandbits(1), generator.randrange(1, 255), generator.getrandbits(23))
        b = fp32(generator.getrandbits(1), generator.randrange(1, 255), generator.getrandbits(23))
        if kind == 0:
            # massive cancellation: c is the rounded product, a few ulps off
            a = fp32(generator.getrandbits(1), generator.randrange(64, 190), generator.getrandbits(23))
            b = fp32(generator.getrandbits(1), generator.randrange(64, 190), generator.getrandbits(23))
            product = arith.fma(a, b, 0)
            c = (product ^ 0x80000000) + generator.randrange(-3, 4)
            if arith.fields(c)[1] in (0, 255):
                c = product ^ 0x80000000
        elif kind == 1:
            # product far below the addend's rounding bits
            c = fp32(generator.getrandbits(1), generator.randrange(150, 255), generator.getrandbits(23))
            a = fp32(generator.getrandbits(1), generator.randrange(1, 127), generator.getrandbits(23))
            b = fp32(generator.getrandbits(1), generator.randrange(1, 127), generator.getrandbits(23))
        elif kind == 2:
            # addend far below the product, partly shifted out
            exponent = arith.fields(a)[1] + arith.fields(b)[1] - 127
            c = fp32(generator.getrandbits(1), min(254, max(1, exponent - generator.randrange(20, 80))), generator.getrandbits(23))
        elif kind == 3:
            # products around the flush boundary 2^-126
            a = fp32(generator.getrandbits(1), generator.randrange(1, 127), generator.getrandbits(23))
            b = fp32(generator.getrandbits(1), min(254, max(1, 127 - arith.fields(a)[1] + generator.randrange(-2, 3))), generator.getrandbits(23))
            c = generator.choice([0, 0x80000000, fp32(generator.getrandbits(1), generator.randrange(1, 3), generator.getrandbits(23))])
        elif kind == 4:
            # products around the overflow boundary 2^128
            a = fp32(generator.getrandbits(1), generator.randrange(128, 255), generator.getrandbits(23))
            b = fp32(generator.getrandbits(1), min(254, max(1, 254 - arith.fields(a)[1] + generator.randrange(-1, 3))), generator.getrandbits(23))
            c = generator.choice([0, fp32(generator.getrandbits(1), generator.randrange(250, 255), generator.getrandbits(23))])
        elif kind == 5:
            # exact ties: a product with a half-ulp tail
            a = fp32(generator.getrandbits(1), generator.randrange(100, 150), (generator.getrandbits(11) << 12) | 0x800)
            b = fp32(generator.getrandbits(1), generator.randrange(100, 150), generator.getrandbits(11) << 12)
            c = generator.choice([0, fp32(generator.getrandbits(1), arith.fields(a)[1] + arith.fields(b)[1] - 127 - generator.randrange(0, 3), 0)])
        else:
            # special and zero operands mixed with ordinary ones
            specials = [0, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000, 0x7F800001]
            choice = generator.randrange(3)
            c = fp32(generator.getrandbits(1), generator.randrange(1, 255), generator.getrandbits(23))
            if choice == 0:
                a = generator.choice(specials)
            elif choice == 1:
                b = generator.choice(specials)
            else:
                c = generator.choice(specials)
        cases.append((a, b, c & 0xFFFFFFFF, generator.getrandbits(1), generator.getrandbits(1)))
    return cases


def write_fma_vectors(directory, generator, random_count, corner_count):
    cases = arith.directed_fma_cases()
    cases += arith.random_fma_cases(random_count, generator)
    cases += corner_fma_cases(generator, corner_count)
    with open(os.path.join(directory, "fma_vectors.hex"), "w") as vectors, \
            open(os.path.join(directory, "fma_expected.hex"), "w") as expected:
        for a, b, c, neg_product, neg_addend in cases:
            vectors.write("%08x%08x%08x%08x\n" % (a, b, c, (neg_product << 1) | neg_addend))
            expected.write("%08x\n" % arith.fma(a, b, c, neg_product, neg_addend))
    return len(cases)


# PARTICLES

def particle_values(generator):
    kind = generator.randrange(10)
    if kind < 6:
        u = [arith.from_float(generator.uniform(-3.0, 3.0)) for _ in range(3)]
        k = arith.from_float(generator.uniform(0.001, 0.4))
        fields = [arith.from_float(generator.uniform(-5.0, 5.0)) for _ in range(6)]
    elif kind == 6:
        # strong fields, large rotation
        u = [arith.from_float(generator.uniform(-50.0, 50.0)) for _ in range(3)]
        k = arith.from_float(generator.uniform(0.5, 8.0))
        fields = [arith.from_float(generator.uniform(-300.0, 300.0)) for _ in range(6)]
    elif kind == 7:
        # zero fields and momenta
        u = [generator.choice([0, 0x80000000, arith.from_float(generator.uniform(-1.0, 1.0))]) for _ in range(3)]
        k = arith.from_float(generator.uniform(0.001, 0.4))
        fields = [generator.choice([0, arith.from_float(generator.uniform(-1.0, 1.0))]) for _ in range(6)]
    else:
        # arbitrary bit patterns, including infinities and NaN
        u = [generator.getrandbits(32) for _ in range(3)]
        k = generator.getrandbits(32)
        fields = [generator.getrandbits(32) for _ in range(6)]
    return u, k, fields


def write_particles(path, generator, count, cpc, length, first_issue, last_issue):
    gather = 96 * cpc
    overlap = max(gather + 3, last_issue - first_issue + 3)
    with open(path, "w") as output:
        for index in range(count):
            u, k, fields = particle_values(generator)
            result = arith.push(u[0], u[1], u[2], k, fields[:3], fields[3:])
            kind = generator.randrange(6)
            if kind == 0:
                gap = gather
            elif kind == 1:
                gap = gather + 1
            elif kind == 2:
                gap = generator.randrange(gather, overlap)
            elif kind == 3:
                gap = generator.randrange(gather, length + 2)
            elif kind == 4:
                gap = generator.randrange(gather + 1, overlap, 2)
            else:
                gap = generator.randrange(length, length + 120)
            delays = [generator.choice([0, 12, generator.randrange(13)]) for _ in range(6)]
            delay_word = sum(delay << (4 * component) for component, delay in enumerate(delays))
            words = [0x1000 + index] + u + [k] + fields + list(result) + [gap, delay_word]
            output.write(" ".join("%08x" % word for word in words) + "\n")


# BUILD AND RUN

def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def verilate(directory, top, sources, name, parameters, jobs):
    objects = os.path.join(directory, name)
    command = ["verilator", "--binary", "--timing", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--assert", "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0", "--top-module", top, "-Mdir", objects, "-j", str(jobs)] + parameters + sources
    code = run(command, os.path.join(directory, name + ".build.log"))
    return os.path.join(objects, "V" + top) if code == 0 else None


def main():
    parser = argparse.ArgumentParser(description="Unit test of push_fma and push_unit against the reference model.")
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "push_unit", "test"), help="output folder")
    parser.add_argument("--seed", type=int, default=1, help="random seed")
    parser.add_argument("--fma-random", type=int, default=20000, help="random FMA vectors of the model's generator")
    parser.add_argument("--fma-corner", type=int, default=20000, help="random corner FMA vectors")
    parser.add_argument("--particles", type=int, default=400, help="particles for each lane count")
    arguments = parser.parse_args()

    started = time.time()
    os.makedirs(arguments.build, exist_ok=True)
    generator = random.Random(arguments.seed)
    limits = read_design(ROOT)[4]

    # Builds run while the vectors are made, on at most four threads
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        fma_build = pool.submit(verilate, arguments.build, "push_fma_tb", [os.path.join(UNIT, "push_fma_tb.v")] + FMA_RTL, "fma", [], 2)
        unit_sources = [os.path.join(UNIT, "push_unit_tb.v")] + RTL

        def unit_builds():
            first = verilate(arguments.build, "push_unit_tb", unit_sources, "unit4", ["-GMAC_LANES=4"], 2)
            second = verilate(arguments.build, "push_unit_tb", unit_sources, "unit2", ["-GMAC_LANES=2"], 4)
            return {4: first, 2: second}

        units = pool.submit(unit_builds)
        vector_count = write_fma_vectors(arguments.build, generator, arguments.fma_random, arguments.fma_corner)
        runs = {}
        for lanes, cpc in ((4, 1), (2, 2)):
            first_issue = limits[cpc]["FIRST_ISSUE"]
            last_issue = limits[cpc]["LAST_ISSUE"]
            length = last_issue + 4
            path = os.path.join(arguments.build, "particles%d.hex" % lanes)
            write_particles(path, generator, arguments.particles, cpc, length, first_issue, last_issue)
            runs[lanes] = ["+particles=" + path, "+count=%d" % arguments.particles, "+length=%d" % length,
                           "+last_issue=%d" % last_issue, "+first_issue=%d" % first_issue]
        binaries = {"fma": fma_build.result()}
        binaries.update(units.result())

    passed = 0
    failed = 0
    tests = [("push_fma", binaries["fma"], ["+vectors=" + os.path.join(arguments.build, "fma_vectors.hex"),
                                            "+expected=" + os.path.join(arguments.build, "fma_expected.hex"),
                                            "+count=%d" % vector_count], "PUSH_FMA")]
    tests += [("push_unit MAC_LANES=%d" % lanes, binaries[lanes], runs[lanes], "PUSH_UNIT") for lanes in (4, 2)]
    for name, binary, plusargs, marker in tests:
        if binary is None:
            print("%s: build failed, see %s" % (name, arguments.build))
            failed += 1
            continue
        # Verilator stops with a nonzero code on a failed assertion, and prints it on either stream.
        ran = subprocess.run([binary] + plusargs, capture_output=True, text=True)
        output = ran.stdout + ran.stderr
        for line in output.splitlines():
            if line.startswith("push_") or "%Error" in line or "ERROR" in line:
                print(line)
        if ran.returncode == 0 and re.search(marker + r" PASS", output) and "%Error" not in output:
            passed += 1
        else:
            failed += 1
    print("push unit tests in %.1f s" % (time.time() - started))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

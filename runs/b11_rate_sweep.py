#!/usr/bin/env python3

import argparse
import glob
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
import make_cases  # noqa: E402

BUILD = os.path.join(ROOT, "build", "b11")
BENCH = os.path.join(BUILD, "obj", "pca_tb")
RATE = re.compile(r"RATE (\S+) centroids (\d+) real (\d+) perf (\d+) port \d+ macs/cycle ([\d.]+) "
                  r"\([\d.]+% of 96\) bound [\d.]+ \(([\d.]+)% of bound\) overhead (-?[\d.]+)$")


# JOB SHAPES
# B11 swept lengths around 88 centroids on the RTL before the dispatcher's
# change. B12 sweeps 96 to 256 centroids on the changed RTL, then four list
# draws and memory seeds at 112 to 136 centroids with B after 8 to 30 cycles
# (a) or 1 to 10 cycles (b).
def shapes(sweep):
    if sweep == "b12":
        for real in (1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 32):
            for centroids in (96, 104, 112, 120, 128, 136, 144, 160, 192, 256):
                yield "r%d_m%d" % (real, centroids), real, real, centroids
        for low, high in ((1, 8), (6, 12), (1, 32)):
            for centroids in (112, 128, 160):
                yield "r%dto%d_m%d" % (low, high, centroids), low, high, centroids
        for real in (1, 3, 6, 7, 8):
            for centroids in (112, 120, 128, 136):
                for seed in range(4):
                    for traffic in ("a", "b"):
                        yield "r%d_m%d_s%d%s" % (real, centroids, seed, traffic), real, real, centroids
        return
    for real in (2, 4, 5, 6):
        for centroids in (81, 85, 88, 89, 92, 93, 97, 101, 105, 113, 121):
            yield "r%d_m%d" % (real, centroids), real, real, centroids
    for real in (1, 3, 7):
        for centroids in (88, 101, 128, 256):
            yield "r%d_m%d" % (real, centroids), real, real, centroids
    for real in (8, 10, 12, 16, 32):
        for centroids in (88, 89, 101):
            yield "r%d_m%d" % (real, centroids), real, real, centroids
    for low, high in ((6, 12), (8, 16), (6, 32)):
        for centroids in (88, 89, 101):
            yield "r%dto%d_m%d" % (low, high, centroids), low, high, centroids


def apply_patch(patch):
    done = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", BUILD, "-i", os.path.abspath(patch)],
                          capture_output=True, text=True)
    if done.returncode:
        sys.exit("%s does not apply:\n%s" % (patch, done.stdout + done.stderr))


def build_bench(sweep, rtl_patch, jobs):
    shutil.rmtree(BUILD, ignore_errors=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(os.path.join(ROOT, folder), os.path.join(BUILD, folder))
    # Each sweep's rate test fits the bench of the commit that its row names
    apply_patch(os.path.join(ROOT, "runs", "%s_rate_test.patch" % sweep))
    if rtl_patch:
        apply_patch(rtl_patch)

    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    models = sorted(os.path.relpath(path, BUILD) for path in glob.glob(os.path.join(BUILD, "tb", "models", "*.sv")))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique", "--build-jobs", str(jobs),
               "--top-module", design["bench"]["top"], "--Mdir", "obj", "-o", "pca_tb"]
    command += design["files"] + models + design["bench"]["files"]
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        done = subprocess.run(command, cwd=BUILD, stdout=log, stderr=subprocess.STDOUT)
    if done.returncode or not os.path.exists(BENCH):
        sys.exit("the bench does not build, see %s" % os.path.join(BUILD, "build.log"))


# The bench reads its cases from tests/cases below its working folder, so each case runs in a folder of its own.
# A string seed is hashed by SHA-512, not by hash(), so a case draws the same lists on every run.
def run_case(shape):
    name, low, high, centroids = shape
    folder = os.path.join(BUILD, name)
    cases = os.path.join(folder, "tests", "cases")
    os.makedirs(cases)
    rng = random.Random(name)
    case = make_cases.Case(name, make_cases.Allocator())
    lists = make_cases.window_lists(rng, centroids, 32, lambda c: rng.randint(low, high), 2048, 48, 23)
    make_cases.build(case, rng, [], 0, [dict(lists=lists, k=32, c_in=32, c_out=64)])
    case.write(cases)

    # A name ending in _sNa or _sNb sets the memory's seed and the B delay
    plusargs = []
    draw = re.search(r"_s(\d+)([ab])$", name)
    if draw:
        plusargs.append("+seed=%d" % (int(draw.group(1)) * 7919 + 1))
        if draw.group(2) == "b":
            plusargs += ["+wmin=1", "+wmax=10"]
    done = subprocess.run([BENCH, "+test=rate", "+cases=" + name] + plusargs + ["+period_ns=0.888"], cwd=folder,
                          capture_output=True, text=True)
    with open(os.path.join(folder, "rate.log"), "w") as log:
        log.write(done.stdout + done.stderr)
    lines = [line for line in done.stdout.splitlines() if line.startswith("RATE")]
    match = RATE.match(lines[0]) if len(lines) == 1 else None
    if done.returncode or "BENCH PASS" not in done.stdout.splitlines() or not match or match.group(1) != name:
        raise RuntimeError("%s: no passing RATE line, see %s" % (name, os.path.join(folder, "rate.log")))
    return match.groups()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("-j", type=int, default=3, help="cases run at once")
    parser.add_argument("--rtl-patch", help="patch applied to the copy of rtl/")
    parser.add_argument("--sweep", choices=("b11", "b12"), default="b11", help="the set of job shapes")
    options = parser.parse_args()
    start = time.time()
    build_bench(options.sweep, options.rtl_patch, options.j)

    print("%-13s %9s %9s %7s %10s %7s %8s" % ("case", "centroids", "neighbors", "cycles", "MACs/cycle", "% bound",
                                              "overhead"))
    with ThreadPoolExecutor(options.j) as pool:
        for name, centroids, real, cycles, rate, percent, overhead in pool.map(run_case, list(shapes(options.sweep))):
            print("%-13s %9s %9s %7s %10s %7s %8.0f" % (name, centroids, real, cycles, rate, percent, float(overhead)),
                  flush=True)
    print("%d cases in %.0f s with the build" % (len(list(shapes(options.sweep))), time.time() - start))


if __name__ == "__main__":
    main()

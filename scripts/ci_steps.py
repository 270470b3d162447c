#!/usr/bin/env python3
import subprocess
import sys
import time

# CI judges the shipped design, the patched copy. Release 1.2's RTL and bench
# are frozen, so its bench and mutants run in the base sign-off instead.
ECO_BENCH = ["signoff", "run", "signoff/bicm_eco.toml", "--only", "lock,design,bench,coverage,mutants",
             "--out", "build/signoff-eco-bench"]

STEPS = [
    ("model tests", ["make", "model-test"]),
    ("patched copy of the RTL and bench", ["make", "patch-src"]),
    ("ECO sign-off of lock, design, bench, coverage and mutants", ECO_BENCH),
    ("flow through detailed placement", ["make", "placed"]),
    ("early sign-off of the placed database", ["make", "early"]),
    ("floorplan check of the placed database", ["make", "check-floorplan", "PLACED_ODB_STAGE=3_5_place_dp"]),
]

passed = 0
failed = 0
for name, command in STEPS:
    start = time.time()
    print(f"ci: {name}: {' '.join(command)}", flush=True)
    result = subprocess.run(command)
    minutes = (time.time() - start) / 60
    if result.returncode == 0:
        passed += 1
        print(f"ci: {name}: passed in {minutes:.1f} min", flush=True)
    else:
        failed += 1
        print(f"ci: {name}: FAILED with exit code {result.returncode} after {minutes:.1f} min", flush=True)

print(f"ci: {passed} passed, {failed} failed")
sys.exit(1 if failed else 0)

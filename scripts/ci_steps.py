#!/usr/bin/env python3
import subprocess
import sys
import time

STEPS = [
    ("model tests", ["make", "model-test"]),
    ("sign-off of lock, design, bench, coverage and mutants", ["make", "bench"]),
    ("flow through detailed placement", ["make", "placed"]),
    ("early sign-off of the placed database", ["make", "early"]),
    ("floorplan check of the placed database", ["make", "check-floorplan", "PLACED_ODB_STAGE=3_5_place_dp"]),
    ("antenna check on its case", ["make", "check-antenna-case"]),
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

#!/usr/bin/env python3
# ==========================================================================
# ci.py : run the integration checks and count results
# ==========================================================================

import concurrent.futures
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# name, command, time-out in seconds
# Steps in one group run side by side; groups run in order.
GROUPS = [
    [
        ("model", "python3 -m pytest tests -q", 600),
        ("xcheck", "python3 scripts/xcheck.py", 1800),
        ("reset_skew", "python3 scripts/reset_skew.py", 1800),
        ("fit_tile_function",
         "signoff run signoff/fit_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/fit_tile_function", 3600),
        ("localizer_function",
         "signoff run signoff/localizer.toml --only lock,design,bench,coverage,mutants --out build/ci/localizer_function", 3600),
        ("fit_tile_place", "make -C flow/fit_tile place", 3600),
        ("localizer_floorplan", "make -C flow/localizer check-floorplan-ci", 3600),
    ],
    [
        ("fit_tile_early", "make -C flow/fit_tile early", 1800),
        ("localizer_early", "make -C flow/localizer early", 1800),
        ("fit_tile_floorplan", "make -C flow/fit_tile check-floorplan", 900),
    ],
]


def run_step(step):
    name, command, timeout = step
    log = LOGS / f"{name}.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, shell=True, cwd=ROOT, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.time() - start
    return name, status, seconds, log


def tail(log, lines=30):
    text = log.read_text(errors="replace").splitlines()
    return "\n".join(text[-lines:])


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for group in GROUPS:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(group)) as pool:
            results = list(pool.map(run_step, group))
        for name, status, seconds, log in results:
            if status == 0:
                passed += 1
                print(f"PASS {name} ({seconds:.0f} s)")
            else:
                failed += 1
                print(f"FAIL {name} ({seconds:.0f} s, status {status})")
                print(tail(log))
            sys.stdout.flush()
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

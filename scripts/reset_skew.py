#!/usr/bin/env python3
# ==========================================================================
# reset_skew.py : result path core reset with skew, in Verilator
# ==========================================================================

import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
WORK = ROOT / "build" / "reset_skew"
BENCH = "tb/reset_skew_tb.sv"
BENCH_TOP = "reset_skew_tb"
BUILD_TIMEOUT = 900
RUN_TIMEOUT = 300
VERDICT = "RESET SKEW PASS localizer"

# Messages of the kit's models. The stdcell path delays are not used by a
# zero-delay run, and the width message concerns an unused error pattern of
# the two-port SRAM model.
ACCEPTED_MESSAGES = [
    re.compile(r"^%Warning-SPECIFYIGN: \S*sg13g2_stdcell\.v:\d+:\d+: Ignoring unsupported: specify block construct"),
    re.compile(r"^%Warning-WIDTHTRUNC: \S*RM_IHPSG13_2P_core_behavioral_bm_bist_ideal\.v:\d+:\d+: "
               r"Operator VAR 'P_ERROR_PATTERN'"),
]


def fail(message):
    print(f"RESET SKEW FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Sources
# --------------------------------------------------------------------------

def design_sources():
    design = json.loads((ROOT / "design.json").read_text())
    sources = [ROOT / name for name in design["files"]]
    for source in sources:
        if not source.is_file():
            fail(f"design file missing: {source}")
    return sources


def kit_models():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    sram = kit / "sg13g2_sram" / "verilog"
    models = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
        sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    ]
    for model in models:
        if not model.is_file():
            fail(f"kit model missing: {model}")
    return models


# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# Icarus joins an input port to the net that drives it, so a force on the
# packer's reset would reach every load of the top's core reset. Verilator
# keeps the port apart.
def build():
    log = WORK / "build.log"
    command = ["verilator", "--binary", "--timing", "--no-sched-zero-delay",
               "-j", "4", "-Wno-fatal", "-DFUNCTIONAL",
               "--x-assign", "unique", "--x-initial", "unique",
               "--top-module", BENCH_TOP, "--Mdir", str(WORK / "obj"),
               str(ROOT / BENCH)]
    command += [str(source) for source in design_sources()]
    command += [str(model) for model in kit_models()]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=BUILD_TIMEOUT)
    except FileNotFoundError:
        fail("verilator not found")
    except subprocess.TimeoutExpired:
        fail(f"build ran for more than {BUILD_TIMEOUT} s")
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n\n" + output)

    accepted = 0
    rejected = []
    for line in output.splitlines():
        if not line.startswith("%"):
            continue
        if any(pattern.search(line) for pattern in ACCEPTED_MESSAGES):
            accepted += 1
        else:
            rejected.append(line)

    print(f"reset_skew: verilator exit {result.returncode}, {accepted} accepted messages, "
          f"{len(rejected)} other messages, log {log}")
    for line in rejected[:20]:
        print(f"  {line}")
    binary = WORK / "obj" / f"V{BENCH_TOP}"
    return result.returncode == 0 and not rejected and binary.is_file()


# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------

def run():
    log = WORK / "run.log"
    command = [str(WORK / "obj" / f"V{BENCH_TOP}"),
               "+verilator+rand+reset+2", "+verilator+seed+1"]
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                timeout=RUN_TIMEOUT)
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        print(f"reset_skew: simulation ran for more than {RUN_TIMEOUT} s")
        return False
    output = result.stdout + result.stderr
    log.write_text(output)

    for line in output.splitlines():
        if line.startswith(("RESET SKEW", "ERROR")):
            print(f"  {line}")
    print(f"reset_skew: simulation exit {result.returncode}, log {log}")
    return result.returncode == 0 and VERDICT in output.splitlines()


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    start = time.time()
    if WORK.exists():
        shutil.rmtree(WORK)
    WORK.mkdir(parents=True)

    passed = build() and run()
    seconds = time.time() - start
    if passed:
        print(f"RESET SKEW PASS ({seconds:.0f} s)")
        return 0
    print(f"RESET SKEW FAIL ({seconds:.0f} s)")
    return 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==========================================================================
# xcheck.py : four-state reset check in Icarus Verilog
# ==========================================================================

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "xcheck"
RUN_TIMEOUT = 3600

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------

LEVELS = {
    "tile": {
        "design": "fit_tile",
        "bench": "tb/xcheck_tile_tb.sv",
        "bench_top": "xcheck_tile_tb",
        "rtl": ["rtl/common", "rtl/fit_tile"],
        "srams": False,
        "fault": (
            "rtl/fit_tile/fit_control.sv",
            "if (!rst_n) begin\n      queue_valid <= 1'b0;",
            "if (!rst_n) begin\n      queue_valid <= queue_valid;",
        ),
    },
    "top": {
        "design": "localizer",
        "bench": "tb/xcheck_tb.sv",
        "bench_top": "xcheck_tb",
        "rtl": ["rtl/common", "rtl/fit_tile", "rtl/localizer"],
        "srams": True,
        "fault": (
            "rtl/localizer/result_output.sv",
            "if (!rst_n) begin\n      res_tvalid <= 1'b0;",
            "if (!rst_n) begin\n      res_tvalid <= res_tvalid;",
        ),
    },
}

# Messages that Icarus prints for constructs it simulates correctly. The
# sensitivity message only widens an always_comb sensitivity list, and the
# ifnone message concerns path delays of the kit's cell models.
ACCEPTED_MESSAGES = [
    re.compile(r"sorry: constant selects in always_\* processes are not fully supported"),
    re.compile(r"vvp\.tgt sorry: Case unique/unique0 qualities are ignored"),
    re.compile(r"sg13g2_stdcell\.v:\d+: sorry: ifnone with an edge-sensitive path is not supported"),
]


def fail(message):
    print(f"XCHECK FAIL: {message}")
    sys.exit(1)


# --------------------------------------------------------------------------
# Kit models
# --------------------------------------------------------------------------

def kit_models(srams):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    kit = Path(pdk_root) / "ihp-sg13g2" / "libs.ref"
    models = [
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        kit / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    ]
    if srams:
        sram = kit / "sg13g2_sram" / "verilog"
        models += [
            sram / "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
            sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
            sram / "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
            sram / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        ]
    for model in models:
        if not model.is_file():
            fail(f"kit model missing: {model}")
    return [str(model) for model in models]


# --------------------------------------------------------------------------
# Design sources
# --------------------------------------------------------------------------

def rtl_sources(level):
    sources = []
    for folder in LEVELS[level]["rtl"]:
        files = sorted((ROOT / folder).glob("*.sv"))
        if not files:
            fail(f"no RTL in {folder}")
        sources += files
    return sources


def faulty_sources(level, work):
    path, original, replacement = LEVELS[level]["fault"]
    text = (ROOT / path).read_text()
    if text.count(original) != 1:
        fail(f"fault site not found exactly once in {path}")
    copy = work / "fault" / Path(path).name
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(original, replacement))
    print(f"xcheck {level}: fault copy {copy} holds "
          f"'{replacement.splitlines()[-1].strip()}' in the reset branch of {path}")
    sources = rtl_sources(level)
    return [copy if source.name == copy.name else source for source in sources]


# --------------------------------------------------------------------------
# Compile and run
# --------------------------------------------------------------------------

def compile_bench(level, sources, work):
    binary = work / "bench.vvp"
    log = work / "compile.log"
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", str(binary),
               "-s", LEVELS[level]["bench_top"], str(ROOT / LEVELS[level]["bench"])]
    command += [str(source) for source in sources]
    command += kit_models(LEVELS[level]["srams"])
    try:
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except FileNotFoundError:
        fail("iverilog not found")
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n\n" + output)

    accepted = 0
    rejected = []
    for line in output.splitlines():
        if not line.strip():
            continue
        if any(pattern.search(line) for pattern in ACCEPTED_MESSAGES):
            accepted += 1
        else:
            rejected.append(line)

    print(f"xcheck {level}: iverilog exit {result.returncode}, {accepted} accepted messages, "
          f"{len(rejected)} other lines, log {log}")
    for line in rejected[:20]:
        print(f"  {line}")
    return result.returncode == 0 and not rejected and binary.is_file()


def run_bench(level, work):
    log = work / "run.log"
    try:
        result = subprocess.run(["vvp", "-n", str(work / "bench.vvp")], cwd=ROOT,
                                capture_output=True, text=True, timeout=RUN_TIMEOUT)
    except FileNotFoundError:
        fail("vvp not found")
    except subprocess.TimeoutExpired:
        log.write_text("timed out\n")
        print(f"xcheck {level}: simulation timed out after {RUN_TIMEOUT} s")
        return False
    output = result.stdout + result.stderr
    log.write_text(output)

    for line in output.splitlines():
        if line.startswith(("XCHECK", "ERROR")):
            print(f"  {line}")
    verdict = f"XCHECK PASS {LEVELS[level]['design']}"
    passed = result.returncode == 0 and verdict in output.splitlines()
    print(f"xcheck {level}: vvp exit {result.returncode}, log {log}")
    return passed


def check_level(level, mode, netlists):
    work = BUILD / f"{level}_{mode}"
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    if mode == "netlist":
        sources = [Path(netlist).resolve() for netlist in netlists]
        for source in sources:
            if not source.is_file():
                fail(f"netlist missing: {source}")
    elif mode == "fault":
        sources = faulty_sources(level, work)
    else:
        sources = rtl_sources(level)

    if not compile_bench(level, sources, work):
        print(f"xcheck {level} ({mode}): FAIL, the bench did not compile")
        return False
    passed = run_bench(level, work)
    print(f"xcheck {level} ({mode}): {'PASS' if passed else 'FAIL'}")
    return passed


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Four-state reset check in Icarus Verilog.")
    parser.add_argument("--level", choices=["tile", "top", "all"], default="all")
    parser.add_argument("--fault", action="store_true",
                        help="remove one reset in a copy of an RTL file, so the check must fail")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist read instead of the RTL, repeated for the tile netlist at the top")
    arguments = parser.parse_args()

    if arguments.netlist and arguments.level == "all":
        fail("--netlist needs --level tile or --level top")
    if arguments.netlist and arguments.fault:
        fail("--netlist and --fault exclude each other")

    mode = "netlist" if arguments.netlist else "fault" if arguments.fault else "rtl"
    levels = ["tile", "top"] if arguments.level == "all" else [arguments.level]
    results = {level: check_level(level, mode, arguments.netlist) for level in levels}

    if all(results.values()):
        print(f"XCHECK PASS ({mode}: {', '.join(levels)})")
        return 0
    failed = [level for level, passed in results.items() if not passed]
    print(f"XCHECK FAIL ({mode}: {', '.join(failed)})")
    return 1


if __name__ == "__main__":
    sys.exit(main())

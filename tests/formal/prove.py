#!/usr/bin/env python3
# ==========================================================================
# prove.py : formal checks of surviving tile mutants
# ==========================================================================

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TIME_LIMIT = 900
PROVEN = "Equivalence successfully proven!"
UNPROVEN = "unproven $equiv cells in 'equiv_status -assert'"
HOLDS = "Induction step proven: SUCCESS!"
REFUTED = "model found for base case: FAIL!"

SOLVER_FILES = ["rtl/fit_tile/fit_round.sv", "rtl/fit_tile/fit_solver.sv"]
TILE_FILES = json.loads((ROOT / "designs" / "fit_tile.json").read_text())["files"]
TILE_UNITS = ["reset_sync", "clock_gate", "fit_control", "fit_frontend", "fit_lanes",
              "accumulator", "fit_solver"]

# --------------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------------

# Each mutant is one edit of one line of a copy of its module's file. The
# line must occur exactly once, so an edit of the RTL that moves it stops the
# check instead of running on an unchanged copy.
MUTANTS = {
    "inverse_mask_bit10": {
        "top": "fit_solver",
        "files": SOLVER_FILES,
        "file": "rtl/fit_tile/fit_solver.sv",
        "line": "if ((total & ((19'd1 << shift) - 19'd1)) == 19'd0) begin",
        "edit": "if ((total & ((19'd1 << shift) - 19'd1) & ~19'h00400) == 19'd0) begin",
        "equivalent": True,
    },
    # Bit 2 of the same mask is used by shifts of 3 to 7, so this one differs.
    "inverse_mask_bit2": {
        "top": "fit_solver",
        "files": SOLVER_FILES,
        "file": "rtl/fit_tile/fit_solver.sv",
        "line": "if ((total & ((19'd1 << shift) - 19'd1)) == 19'd0) begin",
        "edit": "if ((total & ((19'd1 << shift) - 19'd1) & ~19'h00004) == 19'd0) begin",
        "equivalent": False,
    },
}

# Both designs are flattened and their memories mapped to flip-flops, so
# that every register is matched by name. Asynchronous resets are made
# synchronous, which the induction needs and which changes neither design
# more than the other.
SCRIPT = """\
read_slang --top {top} --single-unit --ignore-assertions -I{root}/rtl/fit_tile {gold}
prep -top {top}
flatten
design -stash gold
read_slang --top {top} --single-unit --ignore-assertions -I{root}/rtl/fit_tile {gate}
prep -top {top}
flatten
design -stash gate
design -copy-from gold -as gold {top}
design -copy-from gate -as gate {top}
async2sync
memory
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
"""


# --------------------------------------------------------------------------
# Properties
# --------------------------------------------------------------------------

# The tile is read with every unit as a black box, so the property holds for
# any behaviour of the flags that the units drive. The kit's gate cell gets an
# empty stub, because only the enable in front of it is checked.
LANES_GATE_SIGNALS = ["rst_n", "waiting_pass", "front_busy", "solver_busy", "lanes_enable"]

PROPERTIES = {
    "lanes_gate_open": {
        "checker": "lanes_gate_check.sv",
        "exposed": LANES_GATE_SIGNALS,
        "holds": True,
    },
    # The solver's wait left out of the lanes' enable must be refuted.
    "lanes_gate_without_wait": {
        "checker": "lanes_gate_check.sv",
        "exposed": LANES_GATE_SIGNALS,
        "file": "rtl/fit_tile/fit_tile.sv",
        "line": "lanes_enable  <= waiting_pass || front_busy || solver_busy;",
        "edit": "lanes_enable  <= front_busy || solver_busy;",
        "holds": False,
    },
}

# The solver's sequencer encodings, which a proof over the whole tile of a
# solver mutant would assume.
SEQUENCE_RULES = {
    "solver_sequence": {
        "holds": True,
    },
    # INIT reaches step 9, so a rule that ends it at step 8 must be refuted.
    "solver_sequence_short_init": {
        "file": "tests/formal/solver_sequence_check.sv",
        "line": "INIT:      steps_allowed = 32'h0000_03ff;",
        "edit": "INIT:      steps_allowed = 32'h0000_01ff;",
        "holds": False,
    },
}

CELL_STUBS = """\
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
endmodule
"""

PROPERTY_SCRIPT = """\
read_slang --top fit_tile --single-unit --ignore-assertions --empty-blackboxes {boxes} -I{root}/rtl/fit_tile {stubs} {files}
hierarchy -top fit_tile
proc
select -assert-count {count} {exposed}
expose {exposed}
read_verilog -sv -formal {checker}
hierarchy -check -top {checker_top}
proc
flatten
delete {units}
async2sync
opt_clean
sat -tempinduct -prove-asserts -set-init-zero -verify
"""


RULES_SCRIPT = """\
read_slang --top fit_solver --single-unit --ignore-assertions -I{root}/rtl/fit_tile {files}
hierarchy -top fit_solver
proc
flatten
select -assert-count {count} {exposed}
expose {exposed}
read_verilog -sv -formal {checker}
hierarchy -check -top solver_sequence_check
proc
flatten
memory
async2sync
opt_clean
sat -tempinduct -prove-asserts -set-init-zero -set-at 1 rst_n 0 -maxsteps 20 -verify
"""

SEQUENCE_SIGNALS = ["phase", "phase_hot", "step_hot", "column_hot", "bounding"]

# --------------------------------------------------------------------------
# Yosys runs
# --------------------------------------------------------------------------

def fail(text):
    print(f"FORMAL FAIL {text}")
    sys.exit(1)


def fresh_folder(out, name):
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    return work


def mutated_copy(name, mutant, work):
    source = (ROOT / mutant["file"]).read_text()
    if source.count(mutant["line"]) != 1:
        fail(f"{name}: the line to edit occurs {source.count(mutant['line'])} times in {mutant['file']}")
    mutated = work / Path(mutant["file"]).name
    mutated.write_text(source.replace(mutant["line"], mutant["edit"]))
    return mutated


def run_yosys(name, script, work):
    log = work / (script.stem + ".log")
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=TIME_LIMIT)
    except FileNotFoundError:
        fail(f"{name}: yosys not found")
    except subprocess.TimeoutExpired:
        fail(f"{name}: no verdict within {TIME_LIMIT} s")
    text = log.read_text() if log.exists() else ""
    return result, text, log


# --------------------------------------------------------------------------
# One proof
# --------------------------------------------------------------------------

def prove(name, mutant, out):
    work = fresh_folder(out, name)

    gold = " ".join(str(ROOT / file) for file in mutant["files"])
    gate = " ".join(str(mutated_copy(name, mutant, work)) if file == mutant["file"] else str(ROOT / file)
                    for file in mutant["files"])
    script = work / "equiv.ys"
    script.write_text(SCRIPT.format(top=mutant["top"], root=ROOT, gold=gold, gate=gate))

    result, text, log = run_yosys(name, script, work)
    if PROVEN in text and result.returncode == 0:
        return True
    if UNPROVEN in text and result.returncode != 0:
        return False
    fail(f"{name}: yosys ended with {result.returncode} and no verdict, see {log}")


# --------------------------------------------------------------------------
# One property
# --------------------------------------------------------------------------

# A property holds when the induction succeeds, and is refuted only by a
# trace from the zero start. An induction that stops without either is no
# verdict.
def check(name, entry, out):
    work = fresh_folder(out, name)

    files = [str(mutated_copy(name, entry, work)) if file == entry.get("file") else str(ROOT / file)
             for file in TILE_FILES]
    stubs = work / "cells.sv"
    stubs.write_text(CELL_STUBS)
    script = work / "property.ys"
    script.write_text(PROPERTY_SCRIPT.format(
        root=ROOT,
        boxes=" ".join(f"--blackboxed-module {unit}" for unit in TILE_UNITS),
        stubs=stubs,
        files=" ".join(files),
        count=len(entry["exposed"]),
        exposed=" ".join(f"fit_tile/w:{signal}" for signal in entry["exposed"]),
        checker=Path(__file__).resolve().parent / entry["checker"],
        checker_top=Path(entry["checker"]).stem,
        units=" ".join(f"t:{unit}" for unit in TILE_UNITS),
    ))

    result, text, log = run_yosys(name, script, work)
    if HOLDS in text and result.returncode == 0:
        return True
    if REFUTED in text and result.returncode != 0:
        return False
    fail(f"{name}: yosys ended with {result.returncode} and no verdict, see {log}")


# --------------------------------------------------------------------------
# Sequencer rules
# --------------------------------------------------------------------------

def check_rules(name, entry, out):
    work = fresh_folder(out, name)

    checker = Path(__file__).resolve().parent / "solver_sequence_check.sv"
    if entry.get("file") == "tests/formal/solver_sequence_check.sv":
        checker = mutated_copy(name, entry, work)
    files = [str(ROOT / file) for file in SOLVER_FILES]
    script = work / "rules.ys"
    script.write_text(RULES_SCRIPT.format(
        root=ROOT,
        files=" ".join(files),
        count=len(SEQUENCE_SIGNALS),
        exposed=" ".join(f"fit_solver/w:{signal}" for signal in SEQUENCE_SIGNALS),
        checker=checker,
    ))

    result, text, log = run_yosys(name, script, work)
    if HOLDS in text and result.returncode == 0:
        return True
    if REFUTED in text and result.returncode != 0:
        return False
    fail(f"{name}: yosys ended with {result.returncode} and no verdict, see {log}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--fault", action="store_true",
                        help="run the checks of changed copies, each of which must fail")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()

    # entries, their runner, the expected key and the words for each verdict
    groups = [
        (MUTANTS, prove, "equivalent", ("equivalent", "not proven equivalent")),
        (PROPERTIES, check, "holds", ("holds", "refuted")),
        (SEQUENCE_RULES, check_rules, "holds", ("holds", "refuted")),
    ]
    failed = 0
    for entries, runner, key, words in groups:
        for name, entry in entries.items():
            if entry[key] == arguments.fault:
                continue
            verdict = runner(name, entry, out)
            print(f"{name}: {words[0] if verdict else words[1]}")
            if verdict != entry[key]:
                failed += 1

    if failed:
        fail(f"{failed} checks gave the wrong verdict")
    print("FORMAL PASS")


if __name__ == "__main__":
    main()

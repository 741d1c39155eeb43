#!/usr/bin/env python3
# ==========================================================================
# prove.py : equivalence proofs of surviving tile mutants
# ==========================================================================

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TIME_LIMIT = 900
PROVEN = "Equivalence successfully proven!"
UNPROVEN = "unproven $equiv cells in 'equiv_status -assert'"

SOLVER_FILES = ["rtl/fit_tile/fit_round.sv", "rtl/fit_tile/fit_solver.sv"]

# --------------------------------------------------------------------------
# Mutants
# --------------------------------------------------------------------------

# Each mutant is one edit of one line of a copy of its module's file. The
# line must occur exactly once, so an edit of the RTL that moves it stops the
# proof instead of proving an unchanged copy.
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


def fail(text):
    print(f"FORMAL FAIL {text}")
    sys.exit(1)


# --------------------------------------------------------------------------
# One proof
# --------------------------------------------------------------------------

def prove(name, mutant, out):
    work = out / name
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # mutated copy
    source = (ROOT / mutant["file"]).read_text()
    if source.count(mutant["line"]) != 1:
        fail(f"{name}: the line to edit occurs {source.count(mutant['line'])} times in {mutant['file']}")
    mutated = work / Path(mutant["file"]).name
    mutated.write_text(source.replace(mutant["line"], mutant["edit"]))

    gold = " ".join(str(ROOT / file) for file in mutant["files"])
    gate = " ".join(str(mutated) if file == mutant["file"] else str(ROOT / file)
                    for file in mutant["files"])
    script = work / "equiv.ys"
    script.write_text(SCRIPT.format(top=mutant["top"], root=ROOT, gold=gold, gate=gate))

    # proof
    log = work / "equiv.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=TIME_LIMIT)
    except FileNotFoundError:
        fail(f"{name}: yosys not found")
    except subprocess.TimeoutExpired:
        fail(f"{name}: no verdict within {TIME_LIMIT} s")
    text = log.read_text() if log.exists() else ""

    if PROVEN in text and result.returncode == 0:
        return True
    if UNPROVEN in text and result.returncode != 0:
        return False
    fail(f"{name}: yosys ended with {result.returncode} and no verdict, see {log}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "formal"))
    parser.add_argument("--fault", action="store_true",
                        help="prove the mutants that are not equivalent, each of which must fail")
    arguments = parser.parse_args()
    out = Path(arguments.out).resolve()

    failed = 0
    for name, mutant in MUTANTS.items():
        if mutant["equivalent"] == arguments.fault:
            continue
        proven = prove(name, mutant, out)
        print(f"{name}: {'equivalent' if proven else 'not proven equivalent'}")
        if proven != mutant["equivalent"]:
            failed += 1

    if failed:
        fail(f"{failed} proofs gave the wrong verdict")
    print("FORMAL PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ==========================================================================
# antenna_strict.py : antenna ratios of a final GDS without diode credit
# ==========================================================================
#
# The kit's KLayout antenna deck decides once, over the whole metal stack,
# whether a gate's net carries a diode, so a diode that only a higher metal
# joins also protects the gate from the wires below it. Sign-off's antenna
# check reads gate areas from the LEFs: the SRAMs' give them, the tile's gives
# none, so a top wire that lands on a tile input goes unjudged there, and an
# SRAM's is judged by its LEF, not by its layout. This check runs a copy
# of the kit's deck, derived at run time from $PDK_ROOT and kept in the work
# folder, that looks for a diode of more than 0.16 um2 at each metal step with
# only the layers up to it joined: a gate whose net has one by then adds no
# ratio at that step, and every other gate is held to the ratio of rule Ant.b.
# It runs on the merged GDS, whose tile and SRAM layouts carry their gates.
# Each gate shape that breaks a rule is listed with its cumulative ratio. The
# check fails on any such shape, unless signoff/pending holds the row
# antenna_strict, which makes it open. A deck that cannot be derived, a run
# that fails or times out, or a missing report fails in any case.

import argparse
import os
import re
import subprocess
import sys
import tomllib
import xml.etree.ElementTree as ElementTree
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PENDING_KEY = "antenna_strict"

# Each edit of the kit's deck and the number of places it must change.
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),                                  # no diode flag
    (r"\{ var =>", '{ "d" => diode, var =>', 1),                               # diode beside each ratio
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : area(#{var})", 1),            # protected nets count 0
    (r"^ *script_dir = .*$", None, 1),                                         # the kit's own folder
]


def derive_deck(work):
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
    source = kit / "antenna.drc"
    if not source.is_file():
        raise RuntimeError(f"the kit's antenna deck {source} does not exist")
    text = source.read_text()
    for pattern, replacement, count in EDITS:
        replacement = replacement if replacement is not None else f"script_dir = '{kit}'"
        text, made = re.subn(pattern, lambda match: replacement, text, flags=re.M)
        if made != count:
            raise RuntimeError(f"the kit's deck changed: '{pattern}' matched {made} times, not {count}")
    deck = work / "strict.drc"
    deck.write_text(text)
    return deck


def gates(report):
    """{(rule family, gate polygon): worst cumulative ratio} from the deck's report."""
    root = ElementTree.parse(report).getroot()
    items = root.find("items")
    if items is None:
        raise RuntimeError(f"{report} has no item list")
    found, categories = {}, {}
    for item in items:
        category = item.find("category").text.strip("'")
        categories[category] = categories.get(category, 0) + 1
        polygon, ratios = None, {}
        for value in item.find("values"):
            text = value.text or ""
            if match := re.match(r"\[#(\w+)\] float: (\S+)", text):
                ratios[match.group(1)] = float(match.group(2))
            elif text.startswith(("polygon", "box")):
                polygon = tuple(float(number) for number in re.findall(r"[-\d.]+", text.split(":", 1)[1])[:2])
        if polygon is None:
            raise RuntimeError(f"an item of {category} in {report} has no shape")
        cumulative = max([value for name, value in ratios.items() if name.startswith("sum_")] or
                         [max(ratios.values(), default=0.0)])
        key = (category.split("_")[0], polygon)
        found[key] = max(found.get(key, 0.0), cumulative)
    return found, categories


def read_pending(path):
    if not path.is_file():
        raise RuntimeError(f"the pending list {path} does not exist")
    return {line.split()[0] for line in path.read_text().splitlines() if line.split() and not line.startswith("#")}


def main():
    parser = argparse.ArgumentParser(description="Antenna ratios of a level's final GDS with the kit's deck, "
                                                 "diode credit only for nets that carry a diode.")
    parser.add_argument("--level", required=True, choices=("fit_tile", "localizer"))
    parser.add_argument("--gds", help="default: the final GDS of the variant that the level's sign-off judges")
    parser.add_argument("--work", help="default: build/own_checks/antenna_strict_LEVEL")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for the deck")
    parser.add_argument("--pending", default=str(ROOT / "signoff/pending"))
    options = parser.parse_args()

    level = options.level
    if options.gds:
        gds = Path(options.gds).resolve()
    else:
        variant = tomllib.loads((ROOT / f"signoff/{level}.toml").read_text())["vars"]["variant"]
        gds = ROOT / f"build/{level}/results/ihp-sg13g2/{level}/{variant}/6_final.gds"
    work = Path(options.work or ROOT / f"build/own_checks/antenna_strict_{level}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    report, log = work / "antenna.lyrdb", work / "klayout.log"
    report.unlink(missing_ok=True)

    faults, found, pending = [], {}, set()
    try:
        pending = read_pending(Path(options.pending))
        if not gds.is_file():
            raise RuntimeError(f"{gds} does not exist")
        deck = derive_deck(work)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={level}",
                   "-rd", f"report={report}", "-rd", f"threads={options.threads}"]
        print(f"antenna_strict: {level} from {gds}")
        with open(log, "w") as handle:
            try:
                result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=work,
                                        timeout=options.timeout)
            except subprocess.TimeoutExpired:
                raise RuntimeError(f"the deck did not end within {options.timeout} s, see {log}")
            except FileNotFoundError:
                raise RuntimeError("klayout is not installed")
        if result.returncode != 0:
            raise RuntimeError(f"klayout failed with status {result.returncode}, see {log}")
        if not report.is_file():
            raise RuntimeError(f"the deck wrote no report, see {log}")
        # A report with no item counts only when the deck read shapes and ran
        # to its last rule.
        text = log.read_text()
        shapes = re.search(r"Total no\. of polygons in the design is (\d+)", text)
        if not shapes or int(shapes.group(1)) == 0:
            raise RuntimeError(f"the deck read no shape of {level}, see {log}")
        if "Executing rule Ant.i" not in text:
            raise RuntimeError(f"the deck did not reach its last rule (Ant.i), see {log}")
        print(f"antenna_strict: the deck read {int(shapes.group(1)):,} shapes")
        found, categories = gates(report)
        for category, count in sorted(categories.items()):
            print(f"antenna_strict: {category}: {count} items")
    except (RuntimeError, ElementTree.ParseError) as error:
        faults.append(str(error))

    for (family, (x, y)), ratio in sorted(found.items(), key=lambda item: -item[1]):
        print(f"GATE {family} {x:.3f} {y:.3f} {ratio:.1f}")
    worst = max(found.values(), default=0.0)
    print(f"FIGURE antenna_strict_gate_shapes {len(found)}")
    print(f"FIGURE antenna_strict_worst_ratio {worst:.1f}")
    held = bool(found) and not faults and PENDING_KEY in pending
    if found:
        line = f"{len(found)} gate shapes break a rule, worst cumulative ratio {worst:.1f}"
        print(f"OPEN {line} (pending {PENDING_KEY})" if held else f"FAIL {line}")
    for fault in faults:
        print(f"FAIL {fault}")
    if not found and not faults and PENDING_KEY in pending:
        print(f"NOTE pending row {PENDING_KEY} has no failure on {level}")
    verdict = "FAIL" if faults or (found and not held) else "OPEN" if found else "PASS"
    print(f"ANTENNA STRICT {verdict}")
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())

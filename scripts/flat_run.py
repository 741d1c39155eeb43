#!/usr/bin/env python3
# ==========================================================================
# flat_run.py : flat timing and clock levels, one corner a session
# ==========================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = ("slow", "fast")
SPEF_NAMES = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
STAGES = ("6_final", "5_route", "4_cts", "3_place")
LEVELS = {
    "tile": {"design": "fit_tile", "results": "build/fit_tile/results/ihp-sg13g2/fit_tile/base_eco2"},
    "top": {"design": "localizer", "results": "build/localizer/results/ihp-sg13g2/localizer/base_eco8"},
}
# Clock targets of the specification, section 5: the tiles' registers about the top's
# mean, and each SRAM port's lead on its registers, by corner
TILES = ("u_tile0", "u_tile1", "u_tile2", "u_tile3")
TILE_OFFSET_NS = 0.25
SRAM_LEAD_NS = {"slow": (0.40, 0.80), "fast": (0.15, 0.80)}
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


class CheckError(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def routed_inputs(options):
    """Netlists and extracted parasitics of both levels from the sign-off runs."""
    inputs = {}
    for level, folder in (("top", options.top_signoff), ("tile", options.tile_signoff)):
        folder = Path(folder)
        netlist = Path(getattr(options, f"{level}_netlist") or folder / "layout/final.v")
        spefs = {corner: folder / f"parasitics/{SPEF_NAMES[corner]}.spef" for corner in CORNERS}
        missing = [str(path) for path in [netlist, *spefs.values()] if not path.is_file()]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}; run sign-off on the routed {level} "
                             f"first, or use --dry on the databases")
        inputs[level] = {"netlist": netlist, "spef": spefs, "source": f"{netlist} with {folder}/parasitics"}
    return inputs, True


def dry_inputs(options, work):
    """Netlists and placement-estimated parasitics written from each level's database."""
    inputs, propagated = {}, True
    for level in ("top", "tile"):
        database = getattr(options, f"{level}_database")
        if database:
            database = Path(database)
        else:
            results = ROOT / LEVELS[level]["results"]
            found = [results / f"{stage}.odb" for stage in STAGES if (results / f"{stage}.odb").is_file()]
            if not found:
                raise CheckError(f"no database of the {level} under {results}")
            database = found[0]
        if not database.is_file():
            raise CheckError(f"database {database} does not exist")
        propagated &= not database.name.startswith(("1_", "2_", "3_"))
        design = LEVELS[level]["design"]
        netlist = work / f"{design}.v"
        spef = work / f"{design}.spef"
        libraries = [FLOW / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
        if level == "top":
            libraries += [PDK / f"{name}_slow_1p08V_125C.lib"
                          for name in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")]
            tile_view = ROOT / "build/fit_tile/views/fit_tile_slow.lib"
            if tile_view.is_file():
                libraries.append(tile_view)
        # files written from this database before are used again
        if all(path.is_file() and path.stat().st_mtime > database.stat().st_mtime for path in (netlist, spef)):
            inputs[level] = {"netlist": netlist, "spef": {corner: spef for corner in CORNERS},
                             "source": f"{database}, estimated parasitics written before"}
            continue
        environment = dict(os.environ, EXPORT_DATABASE=str(database), EXPORT_NETLIST=str(netlist),
                           EXPORT_SPEF=str(spef), EXPORT_LIBERTY=" ".join(map(str, libraries)))
        log = work / f"export_{level}.log"
        run(["openroad", "-exit", "-no_init", "-threads", "1", str(ROOT / "scripts/export_netlist.tcl")],
            log, environment, options.timeout)
        if not netlist.is_file() or not spef.is_file():
            raise CheckError(f"openroad wrote no netlist or parasitics, see {log}")
        inputs[level] = {"netlist": netlist, "spef": {corner: spef for corner in CORNERS},
                         "source": f"{database}, estimated parasitics"}
    return inputs, propagated


def run(command, log, environment, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        raise CheckError(f"{command[0]} failed with status {result.returncode}, see {log}")


# --------------------------------------------------------------------------
# Sessions
# --------------------------------------------------------------------------

def session(script, mode, corner, inputs, propagated, work, timeout):
    environment = dict(os.environ,
                       FLAT_CORNER=corner, FLAT_MODE=mode,
                       FLAT_TOP_NETLIST=str(inputs["top"]["netlist"]),
                       FLAT_TILE_NETLIST=str(inputs["tile"]["netlist"]),
                       FLAT_TOP_SPEF=str(inputs["top"]["spef"][corner]),
                       FLAT_TILE_SPEF=str(inputs["tile"]["spef"][corner]),
                       FLAT_PROPAGATED="1" if propagated else "0")
    log = work / f"{Path(script).stem}_{mode}_{corner}.log"
    try:
        run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / "scripts" / script)],
            log, environment, timeout)
    except CheckError as error:
        lines = log.read_text().splitlines() if log.is_file() else []
        return {}, [f"{mode} {corner}: {line}" for line in lines if line.startswith("FAIL")] + \
            [f"{mode} {corner}: {error}"], []
    text = log.read_text()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\S+) (\S+)$", text, re.M)}
    faults = [f"{mode} {corner}: {line}" for line in text.splitlines() if line.startswith("FAIL")]
    if "flat: done" not in text:
        faults.append(f"{mode} {corner}: the session ended early, see {log}")
    partial = re.search(r"^Found (\d+) partially unannotated drivers", text, re.M)
    notes = [line for line in text.splitlines()
             if line.startswith(("flat:", "clock_levels:")) and line != "flat: done"]
    if script == "flat_timing.tcl":
        if not re.search(r"^Found \d+ unannotated drivers", text, re.M):
            faults.append(f"{mode} {corner}: no annotation report in {log}")
        if partial and int(partial.group(1)) > 0:
            faults.append(f"{mode} {corner}: {partial.group(1)} drivers are partly without parasitics")
    table = [line for line in text.splitlines()
             if re.match(r"^(core_clk|fabric_clk|clock |port |link|u_|RM_)", line)]
    return figures, faults, notes + table


def main():
    parser = argparse.ArgumentParser(description="Flat timing and clock levels across the hierarchy in sta.")
    parser.add_argument("check", choices=("timing", "clocks"))
    parser.add_argument("--dry", action="store_true",
                        help="placed or clock-tree databases with estimated parasitics")
    parser.add_argument("--top-database")
    parser.add_argument("--tile-database")
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-signoff", default=str(ROOT / "build/signoff/localizer"))
    parser.add_argument("--tile-signoff", default=str(ROOT / "build/signoff/fit_tile"))
    parser.add_argument("--work", default=str(ROOT / "build/own_checks/flat"))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    options = parser.parse_args()

    work = Path(options.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    verdict = "FLAT TIMING" if options.check == "timing" else "CLOCK LEVELS"
    label = " (dry run: databases before sign-off, estimated parasitics)" if options.dry else ""
    faults, figures = [], {}
    try:
        inputs, propagated = dry_inputs(options, work) if options.dry else routed_inputs(options)
        for level in ("top", "tile"):
            print(f"{level}: {inputs[level]['source']}")
        print(f"clocks: {'propagated' if propagated else 'ideal, no tree in a database'}")
        if options.check == "timing":
            script, cases = "flat_timing.tcl", [(mode, corner) for mode in MODES for corner in CORNERS]
        else:
            script, cases = "clock_levels.tcl", [("func", corner) for corner in CORNERS]
        with ThreadPoolExecutor(max_workers=max(1, options.jobs)) as pool:
            results = list(pool.map(lambda case: session(script, *case, inputs, propagated, work,
                                                         options.timeout), cases))
        for (mode, corner), (found, session_faults, notes) in zip(cases, results):
            for note in notes:
                print(f"{mode} {corner}: {note}")
            figures.update(found)
            faults += session_faults
        if options.check == "timing":
            for mode, corner in cases:
                for kind in ("setup", "hold"):
                    for scope in ("flat", "flat_boundary"):
                        name = f"{scope}_{kind}_slack_ns_{mode}_{corner}"
                        if name not in figures:
                            faults.append(f"{name} was not measured")
                        elif figures[name] < 0:
                            faults.append(f"{name} is {figures[name]:.3f}, below 0")
        else:
            for corner in CORNERS:
                for tile in TILES:
                    name = f"clock_level_offset_ns_{tile}_{corner}"
                    if name not in figures:
                        faults.append(f"{name} was not measured")
                    elif abs(figures[name]) > TILE_OFFSET_NS:
                        faults.append(f"{name} is {figures[name]:.3f}, beyond +/-{TILE_OFFSET_NS} ns")
                low, high = SRAM_LEAD_NS[corner]
                for bound in ("min", "max"):
                    name = f"sram_clock_lead_{bound}_ns_{corner}"
                    if name not in figures:
                        faults.append(f"{name} was not measured")
                    elif not low <= figures[name] <= high:
                        faults.append(f"{name} is {figures[name]:.3f}, outside {low} to {high} ns")
    except CheckError as error:
        faults.append(str(error))

    for name, value in sorted(figures.items()):
        print(f"FIGURE {name} {value:.3f}")
    for fault in faults:
        print(f"FAIL {fault}")
    if options.dry:
        result = "DRY FAIL" if faults else "DRY, limits met on estimates"
        print(f"{verdict} {result}{label}; not a sign-off result")
        return 1
    print(f"{verdict} {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

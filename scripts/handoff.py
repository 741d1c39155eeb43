#!/usr/bin/env python3
# ==========================================================================
# handoff.py : hand-off views of the tile and the top
# ==========================================================================

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORNERS = {"slow": "1.08", "typ": "1.20", "fast": "1.32"}
MODES = ("func", "shift")


class HandoffError(Exception):
    pass


def final_database(config, design):
    """The final database of the variant that the level's sign-off judges."""
    variant = tomllib.loads((ROOT / config).read_text())["vars"]["variant"]
    return ROOT / f"build/{design}/results/ihp-sg13g2/{design}/{variant}"


def run(command, log, environment=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    env=dict(os.environ, **(environment or {})))
        except FileNotFoundError:
            raise HandoffError(f"{command[0]} is not installed")
    if result.returncode != 0:
        script = next((Path(part).name for part in command if str(part).endswith((".tcl", ".py"))), "")
        raise HandoffError(f"{command[0]} {script} failed with status {result.returncode}, see {log}")


def openroad(script, log, **environment):
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(ROOT / script)], log,
        {name: str(value) for name, value in environment.items()})


# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

def build(options, out):
    logs = out / "logs"
    logs.mkdir(parents=True)
    tile, top = Path(options.tile_results), Path(options.top_results)
    for folder in (tile, top):
        for name in ("6_final.odb", "6_final.gds"):
            if not (folder / name).is_file():
                raise HandoffError(f"{folder / name} does not exist; build it with make gds")
    print(f"tile: {tile / '6_final.odb'}")
    print(f"top:  {top / '6_final.odb'}")

    # netlists, parasitics, abstract and tables
    sessions = [
        ("flow/handoff/write_views.tcl", logs / "fit_tile_views.log",
         {"DESIGN_ODB": tile / "6_final.odb", "HANDOFF_DIR": out}),
        ("flow/handoff/write_views.tcl", logs / "localizer_views.log",
         {"DESIGN_ODB": top / "6_final.odb", "HANDOFF_DIR": out}),
        ("flow/fit_tile/write_lef.tcl", logs / "fit_tile_lef.log",
         {"DESIGN_ODB": tile / "6_final.odb", "VIEW_LEF": out / "fit_tile.lef"}),
        ("flow/handoff/layout_tables.tcl", logs / "localizer_layout.log",
         {"DESIGN_ODB": top / "6_final.odb", "LAYOUT_TABLES": out / "localizer_layout.rst"}),
        ("flow/handoff/layout_tables.tcl", logs / "fit_tile_layout.log",
         {"DESIGN_ODB": tile / "6_final.odb", "LAYOUT_TABLES": out / "fit_tile_layout.rst"}),
    ]
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        list(pool.map(lambda session: openroad(session[0], session[1], **session[2]), sessions))

    # One session a corner, since with several corners loaded every view takes
    # the slow corner's clock-to-output. write_timing_model's scalar views go to
    # logs/scalar, and flow/fit_tile/constraint_view.py writes the hand-off's from
    # them, with setup and hold tables over the input slew, as the top's sign-off
    # reads them. flow/fit_tile/early_view.py then writes the early views, with
    # the earliest clock-to-output, for read_liberty -min.
    scalar = logs / "scalar"
    scalar.mkdir()

    def liberty(corner):
        openroad("flow/fit_tile/write_lib.tcl", logs / f"fit_tile_{corner}_lib.log",
                 DESIGN_ODB=tile / "6_final.odb", DESIGN_SPEF=out / f"fit_tile_{corner}.spef",
                 CORNER=corner, VIEW_LIB=scalar / f"fit_tile_{corner}.lib")

    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        list(pool.map(liberty, CORNERS))
    run(["python3", str(ROOT / "flow/fit_tile/constraint_view.py"), "--odb", str(tile / "6_final.odb"),
         "--spef-dir", str(out), "--views-in", str(scalar), "--out", str(out),
         "--jobs", str(options.jobs)], logs / "fit_tile_constraint_view.log")
    run(["python3", str(ROOT / "flow/fit_tile/early_view.py"), "--odb", str(tile / "6_final.odb"),
         "--spef-dir", str(out), "--views-in", str(out), "--out", str(out),
         "--jobs", str(options.jobs)], logs / "fit_tile_early_view.log")
    for corner in CORNERS:
        (out / f"constraint_tables_{corner}.log").replace(logs / f"constraint_tables_{corner}.log")
        (out / f"fit_tile_tables_{corner}.sdc").replace(logs / f"fit_tile_tables_{corner}.sdc")
        (out / f"output_spread_{corner}.log").replace(logs / f"output_spread_{corner}.log")

    # layouts and constraints
    shutil.copyfile(tile / "6_final.gds", out / "fit_tile.gds")
    shutil.copyfile(top / "6_final.gds", out / "localizer.gds")
    for design in ("fit_tile", "localizer"):
        for mode in MODES:
            shutil.copyfile(ROOT / f"constraints/{design}.{mode}.sdc", out / f"{design}.{mode}.sdc")


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def expected_views():
    views = {"fit_tile.gds": None, "localizer.gds": None, "fit_tile.lef": "MACRO fit_tile"}
    for design in ("fit_tile", "localizer"):
        views[f"{design}.v"] = f"module {design}"
        views[f"{design}_pg.v"] = f"module {design}"
        for corner in CORNERS:
            views[f"{design}_{corner}.spef"] = f'*DESIGN "{design}"'
        for mode in MODES:
            views[f"{design}.{mode}.sdc"] = "create_clock"
    for corner in CORNERS:
        views[f"fit_tile_{corner}.lib"] = 'cell ("fit_tile")'
        views[f"fit_tile_{corner}_early.lib"] = 'cell ("fit_tile")'
    return views


def clock_to_output(text):
    """Worst clock-to-output delay of the view, in ns."""
    worst = 0.0
    for block in re.findall(r'timing_type\s*:\s*rising_edge;(.*?)\n\s*}\n\s*}', text, re.S):
        for values in re.findall(r'cell_(?:rise|fall)\([^)]*\)\s*{[^}]*values\("([^"]*)"\)', block):
            worst = max(worst, max(float(value) for value in values.split(",")))
    return worst


def check(out):
    faults = []
    for name, marker in expected_views().items():
        path = out / name
        if not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name} is missing or empty")
            continue
        if marker is not None:
            with open(path, errors="replace") as handle:
                head = handle.read(1 << 20)
            if marker not in re.sub(r"\s+", " ", head).replace("( ", "("):
                faults.append(f"{name} does not contain '{marker}'")
        if name.endswith(".spef") and "*D_NET" not in path.read_text(errors="replace"):
            faults.append(f"{name} holds no net")
        if name.endswith("_pg.v") and not re.search(r"\.VDD\(", path.read_text()):
            faults.append(f"{name} connects no supply pin")

    # each Liberty view belongs to its own corner
    delays = {}
    for corner, voltage in CORNERS.items():
        path = out / f"fit_tile_{corner}.lib"
        if not path.is_file():
            continue
        text = path.read_text()
        found = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not found or abs(float(found.group(1)) - float(voltage)) > 1e-3:
            faults.append(f"fit_tile_{corner}.lib is not at {voltage} V")
        delays[corner] = clock_to_output(text)
        print(f"liberty: fit_tile_{corner}.lib worst clock-to-output {delays[corner]:.3f} ns")
    if len(delays) == 3 and not delays["fast"] < delays["typ"] < delays["slow"]:
        faults.append("the clock-to-output delays do not fall from slow to typ to fast, "
                      "so a view was written with another corner loaded")

    # each early view is at its own corner and no later than the view
    for corner, voltage in CORNERS.items():
        path = out / f"fit_tile_{corner}_early.lib"
        if not path.is_file() or corner not in delays:
            continue
        text = path.read_text()
        found = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not found or abs(float(found.group(1)) - float(voltage)) > 1e-3:
            faults.append(f"fit_tile_{corner}_early.lib is not at {voltage} V")
        early = clock_to_output(text)
        print(f"liberty: fit_tile_{corner}_early.lib worst clock-to-output {early:.3f} ns")
        if early > delays[corner]:
            faults.append(f"fit_tile_{corner}_early.lib has a later clock-to-output than fit_tile_{corner}.lib")

    # the top layout carries the routed tile
    if (out / "localizer.gds").is_file() and (out / "fit_tile.gds").is_file():
        log = out / "logs/gds_check.log"
        log.parent.mkdir(exist_ok=True)
        try:
            run(["klayout", "-b", "-r", str(ROOT / "flow/handoff/check_gds.py"),
                 "-rd", f"top_gds={out / 'localizer.gds'}", "-rd", f"tile_gds={out / 'fit_tile.gds'}"], log)
        except HandoffError as error:
            faults.append(str(error))
        lines = log.read_text().splitlines() if log.is_file() else []
        for line in lines:
            if line.startswith("gds:"):
                print(line)
        faults += [line[5:] for line in lines if line.startswith("FAIL ")]
        if "gds: done" not in lines and "gds: failed" not in lines:
            faults.append(f"the GDS check did not finish, see {log}")
    return faults


def tool_versions():
    """Versions of the tools that write the views, as they print them."""
    versions = {}
    for name, command in (("openroad", ["openroad", "-version"]), ("klayout", ["klayout", "-v"])):
        try:
            text = subprocess.run(command, capture_output=True, text=True, timeout=60).stdout.strip()
        except (FileNotFoundError, subprocess.TimeoutExpired):
            text = ""
        if not text:
            raise HandoffError(f"{name} does not give its version")
        versions[name] = f"{'OpenROAD' if name == 'openroad' else ''} {text.splitlines()[0]}".strip()
    return versions


def project_commit():
    """The project's commit, marked when tracked files differ from it."""
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short=12", "HEAD"],
                              capture_output=True, text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (FileNotFoundError, subprocess.CalledProcessError):
        raise HandoffError("the project's commit cannot be read with git")
    return head + ("+modified" if changed else "")


def provenance(name, options, versions):
    """Source database and run, and the tool that wrote the file."""
    level = "fit_tile" if name.startswith("fit_tile") else "localizer"
    run_name = options.tile_run if level == "fit_tile" else options.top_run
    folder = Path(os.path.abspath(options.tile_results if level == "fit_tile" else options.top_results))
    if folder.is_relative_to(ROOT):
        folder = folder.relative_to(ROOT)
    source = f"{'tile' if level == 'fit_tile' else 'top'} run {run_name}, {folder}/6_final.odb"
    if name.endswith(".sdc"):
        return f"constraints/{name}", "copied, not generated"
    if name.endswith(".gds"):
        return (f"{source[:-len('6_final.odb')]}6_final.gds",
                f"{versions['klayout']}, the flow's stream-out, copied")
    script = {".lef": "flow/fit_tile/write_lef.tcl", ".lib": "flow/fit_tile/write_lib.tcl and flow/fit_tile/constraint_view.py",
              ".rst": "flow/handoff/layout_tables.tcl"}.get(Path(name).suffix, "flow/handoff/write_views.tcl")
    if name.endswith("_early.lib"):
        script += " and flow/fit_tile/early_view.py"

    return source, f"{versions['openroad']}, {script}"


def manifest(out, options):
    versions = tool_versions()
    commit = project_commit()
    rows = []
    for path in sorted(out.iterdir()):
        if path.is_file() and path.name != "manifest.txt":
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for chunk in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(chunk)
            source, tool = provenance(path.name, options, versions)
            rows.append("\t".join([digest.hexdigest(), str(path.stat().st_size), path.name, source, commit, tool]))
    (out / "manifest.txt").write_text("# sha256\tbytes\tfile\tsource\tcommit\ttool (tab-separated)\n"
                                      + "\n".join(rows) + "\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser(description="Hand-off views of fit_tile and localizer from their final databases.")
    parser.add_argument("--out", default=str(ROOT / "build/handoff"))
    parser.add_argument("--tile-results", default=str(final_database("signoff/fit_tile.toml", "fit_tile")))
    parser.add_argument("--top-results", default=str(final_database("signoff/localizer.toml", "localizer")))
    parser.add_argument("--tile-run", required=True, help="the tile's run name in runs/runs.rst, for the manifest")
    parser.add_argument("--top-run", required=True, help="the top's run name in runs/runs.rst, for the manifest")
    parser.add_argument("--jobs", type=int, default=2, help="openroad sessions at once, one thread each")
    parser.add_argument("--check-only", action="store_true", help="check an existing folder, build nothing")
    options = parser.parse_args()

    out = Path(options.out).resolve()
    faults = []
    try:
        if not options.check_only:
            if out.exists():
                shutil.rmtree(out)
            build(options, out)
        faults = check(out)
    except HandoffError as error:
        faults.append(str(error))
    if not faults and not options.check_only:
        try:
            print(f"manifest: {manifest(out, options)} files in {out / 'manifest.txt'}")
        except HandoffError as error:
            faults.append(str(error))

    for fault in faults:
        print(f"FAIL handoff: {fault}")
    print("HANDOFF FAIL" if faults else f"HANDOFF PASS: {out}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ==========================================================================
# rc_correlation.py : per-layer wire RC fitted to sign-off extraction
# ==========================================================================

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
MEASURE = ROOT / "scripts" / "rc_correlation.tcl"
PLATFORM_RC = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"
CORNERS = ("slow", "fast")
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
CUTS = {"Via1": "Metal2", "Via2": "Metal3", "Via3": "Metal4", "Via4": "Metal5", "TopVia1": "TopMetal1", "TopVia2": "TopMetal2"}


class FitError(Exception):
    pass


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def platform_rc(path):
    layers = {}
    wires = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if words[0] == "set_layer_rc":
            name = options.get("-layer") or options.get("-via")
            layers[name] = (float(options["-resistance"]), float(options.get("-capacitance", "nan")))
        elif words[0] == "set_wire_rc":
            options = dict(zip(words[2::2], words[3::2]))
            wires[words[1].lstrip("-")] = (float(options["-resistance"]), float(options["-capacitance"]))
    return layers, wires


def measure(odb, work):
    table = work / (Path(odb).parent.name + "_" + Path(odb).stem + ".lengths.tsv")
    environment = dict(os.environ, RC_STEP="lengths", RC_ODB=str(odb), RC_OUT=str(table))
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "1", "-exit", str(MEASURE)],
                            env=environment, capture_output=True, text=True)
    if result.returncode != 0 or "routed nets" not in result.stdout:
        raise FitError(f"measuring {odb} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    nets = {}
    seen = set()
    with open(table) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = plain(row["net"])
            if name in nets and row["net"] not in seen:
                raise FitError(f"{odb}: nets {row['net']} and another read alike without escapes")
            seen.add(row["net"])
            entry = nets.setdefault(name, {"type": row["type"]})
            if row["layer"] != "none":
                entry[row["layer"]] = float(row["amount"])
    return nets


# SPEF escapes every hierarchy dot and bracket, the database only some brackets.
def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    scale = None
    design = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                net = names.get(key, plain(key))
                nets[net] = [float(words[2]), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                net = None
                section = None
            elif section == "res" and net is not None:
                words = line.split()
                if len(words) == 4:
                    nets[net][1] += float(words[3])
            elif line.startswith("*") and net is None and " " in line and line[1].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = plain(name.strip())
    if scale is None or design is None:
        raise FitError(f"{path}: no *DESIGN or *C_UNIT line")
    # Capacitances in fF at this corner, resistances in ohm
    return design, {name: (cap * scale, res) for name, (cap, res) in nets.items()}


# --------------------------------------------------------------------------
# Fitting
# --------------------------------------------------------------------------

def matched(nets, spef, label):
    missing = [name for name in spef if name not in nets]
    if missing:
        raise FitError(f"{label}: {len(missing)} SPEF nets are not in the database, for example {missing[:3]}")
    unextracted = [name for name, entry in nets.items() if len(entry) > 1 and name not in spef]
    if unextracted:
        raise FitError(f"{label}: {len(unextracted)} routed nets have no SPEF entry, for example {unextracted[:3]}")
    return [name for name in spef if len(nets[name]) > 1]


def least_squares(matrix, target, columns, quantity):
    for index, column in enumerate(columns):
        if not numpy.any(matrix[:, index]):
            raise FitError(f"{quantity}: layer {column} has no data")
    rank = numpy.linalg.matrix_rank(matrix)
    if rank < len(columns):
        raise FitError(f"{quantity}: singular fit (rank {rank} of {len(columns)} columns)")
    solution, _, _, _ = numpy.linalg.lstsq(matrix, target, rcond=None)
    residual = target - matrix @ solution
    degrees = max(len(target) - len(columns), 1)
    variance = residual @ residual / degrees
    covariance = variance * numpy.linalg.inv(matrix.T @ matrix)
    if numpy.any(solution <= 0):
        bad = [column for column, value in zip(columns, solution) if value <= 0]
        raise FitError(f"{quantity}: non-positive fit for {bad}")
    return solution, numpy.sqrt(numpy.diag(covariance)), residual


def relative_error(fitted, measured, floor):
    keep = measured > floor
    ratio = fitted[keep] / measured[keep] - 1.0
    return float(numpy.sqrt(numpy.mean(ratio ** 2))), float(numpy.sum(fitted) / numpy.sum(measured) - 1.0)


def fit(runs, layers, cuts):
    rows = []
    for label, nets, spefs in runs:
        names = matched(nets, spefs["slow"], label)
        if set(spefs["fast"]) != set(spefs["slow"]):
            raise FitError(f"{label}: the slow and fast SPEF hold different nets")
        for name in names:
            entry = nets[name]
            rows.append((label, name, entry, spefs["slow"][name], spefs["fast"][name]))
    if not rows:
        raise FitError("no routed net to fit")

    lengths = numpy.array([[entry.get(layer, 0.0) for layer in layers] for _, _, entry, _, _ in rows])
    vias = numpy.array([[entry.get(cut, 0.0) for cut in cuts] for _, _, entry, _, _ in rows])
    outside = [layer for layer in METALS if layer not in layers]
    stray = sum(entry.get(layer, 0.0) for _, _, entry, _, _ in rows for layer in outside)
    if stray > 0.001 * lengths.sum():
        raise FitError(f"{stray:.0f} um of wire on layers outside the fit {outside}")

    result = {"layers": layers, "cuts": cuts, "rows": rows, "lengths": lengths, "vias": vias}
    resistance = numpy.array([slow[1] for _, _, _, slow, _ in rows])
    matrix = numpy.hstack([lengths, vias])
    solution, error, _ = least_squares(matrix, resistance, layers + cuts, "resistance")
    result["resistance"] = (solution, error, matrix @ solution, resistance)
    for corner in CORNERS:
        capacitance = numpy.array([(slow if corner == "slow" else fast)[0] for _, _, _, slow, fast in rows])
        solution, error, _ = least_squares(lengths, capacitance, layers, f"capacitance {corner}")
        result[corner] = (solution, error, lengths @ solution, capacitance)
    return result


# --------------------------------------------------------------------------
# Outputs
# --------------------------------------------------------------------------

# A placement estimate has no vias, so the averages are fitted to each net's
# total R and C against its total length, which folds in the vias of long nets.
def wire_mix(result, kind):
    keep = numpy.array([entry["type"] == kind for _, _, entry, _, _ in result["rows"]])
    if not keep.any():
        raise FitError(f"no {kind} net to average")
    total = result["lengths"][keep].sum(axis=1)
    wire = {"resistance": result["resistance"][3][keep] @ total / (total @ total)}
    for corner in CORNERS:
        wire[corner] = result[corner][3][keep] @ total / (total @ total)
    return wire


def write_tcl(result, path, command, platform):
    layers = result["layers"]
    cuts = result["cuts"]
    resistance = result["resistance"][0]
    lines = [
        "# " + "=" * 74,
        f"# {path.name} : per-layer wire RC fitted to sign-off extraction",
        "# " + "=" * 74,
        "",
        "# Generated by scripts/rc_correlation.py, do not edit. Command:",
        "#   " + command,
        "",
        "# Units are kohm and pF per um. The capacitance differs by corner because",
        "# sign-off scales its extracted capacitance by corner and the resistance does not.",
        "",
    ]
    width = max(len(name) for name in METALS + tuple(CUTS))
    for corner in CORNERS:
        lines += ["# " + "-" * 74, f"# {corner} corner", "# " + "-" * 74, ""]
        capacitance = result[corner][0]
        if "Metal1" not in layers and "Metal1" in platform:
            value = platform["Metal1"]
            lines.append(f"set_layer_rc -corner {corner} -layer {'Metal1':<{width}} -resistance {value[0]:.5E} -capacitance {value[1]:.5E}")
        for index, layer in enumerate(layers):
            lines.append(f"set_layer_rc -corner {corner} -layer {layer:<{width}} "
                         f"-resistance {resistance[index] / 1e3:.5E} -capacitance {capacitance[index] / 1e3:.5E}")
        lines.append("")
        for index, cut in enumerate(cuts):
            ohms = resistance[len(layers) + index]
            lines.append(f"set_layer_rc -corner {corner} -via   {cut:<{width}} -resistance {ohms / 1e3:.5E}")
        for cut in CUTS:
            if cut not in cuts and cut in platform:
                lines.append(f"set_layer_rc -corner {corner} -via   {cut:<{width}} -resistance {platform[cut][0]:.5E}")
        lines.append("")
        for kind in ("signal", "clock"):
            wire = wire_mix(result, kind)
            lines.append(f"set_wire_rc -corner {corner} -{kind:<6} -resistance {wire['resistance'] / 1e3:.5E} "
                         f"-capacitance {wire[corner] / 1e3:.5E}")
        lines.append("")
    path.write_text("\n".join(lines))


def write_tables(result, platform, directory):
    layers = result["layers"]
    cuts = result["cuts"]
    rows = result["rows"]
    lengths = result["lengths"]
    vias = result["vias"]

    # Platform estimate of the same routed wire
    # The platform has no TopMetal1 entry, which then counts as zero here.
    missing = (0.0, 0.0)
    platform_r = numpy.array([platform.get(name, missing)[0] * 1e3 for name in layers + cuts])
    platform_c = numpy.array([platform.get(layer, missing)[1] * 1e3 for layer in layers])
    estimate_r = numpy.hstack([lengths, vias]) @ platform_r
    estimate_c = lengths @ platform_c

    summary = []
    with open(directory / "layers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["layer", "length_um", "r_platform_ohm_um", "r_fit_ohm_um", "r_error",
                         "c_platform_ff_um", "c_fit_slow_ff_um", "c_error_slow", "c_fit_fast_ff_um"])
        for index, layer in enumerate(layers):
            resistance, r_error = result["resistance"][0][index], result["resistance"][1][index]
            writer.writerow([layer, f"{lengths[:, index].sum():.0f}", f"{platform_r[index]:.4f}", f"{resistance:.4f}",
                             f"{r_error:.4f}", f"{platform_c[index]:.4f}", f"{result['slow'][0][index]:.4f}",
                             f"{result['slow'][1][index]:.4f}", f"{result['fast'][0][index]:.4f}"])
        for index, cut in enumerate(cuts):
            at = len(layers) + index
            writer.writerow([cut, f"{vias[:, index].sum():.0f}", f"{platform_r[at]:.4f}",
                             f"{result['resistance'][0][at]:.4f}", f"{result['resistance'][1][at]:.4f}", "", "", "", ""])

    with open(directory / "nets.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "net", "length_um", "c_signoff_slow_ff", "c_platform_ff", "c_fit_slow_ff",
                         "r_signoff_ohm", "r_platform_ohm", "r_fit_ohm"])
        labels = [label for label, _, _, _, _ in rows]
        order = numpy.argsort(-result["slow"][3])
        largest = [at for label in dict.fromkeys(labels) for at in [at for at in order if labels[at] == label][:20]]
        for at in largest:
            label, name, _, _, _ = rows[at]
            writer.writerow([label, name, f"{lengths[at].sum():.1f}", f"{result['slow'][3][at]:.2f}",
                             f"{estimate_c[at]:.2f}", f"{result['slow'][2][at]:.2f}",
                             f"{result['resistance'][3][at]:.1f}", f"{estimate_r[at]:.1f}", f"{result['resistance'][2][at]:.1f}"])

    # Errors per run and over all nets, rms over nets above 1 fF or 10 ohm
    labels = numpy.array([label for label, _, _, _, _ in rows])
    for label in sorted(set(labels)) + ["all"]:
        keep = numpy.ones(len(rows), dtype=bool) if label == "all" else labels == label
        for name, fitted, measured, estimate, floor in (
                ("capacitance slow", result["slow"][2], result["slow"][3], estimate_c, 1.0),
                ("capacitance fast", result["fast"][2], result["fast"][3], estimate_c, 1.0),
                ("resistance", result["resistance"][2], result["resistance"][3], estimate_r, 10.0)):
            fit_rms, fit_total = relative_error(fitted[keep], measured[keep], floor)
            platform_rms, platform_total = relative_error(estimate[keep], measured[keep], floor)
            summary.append(f"{label:8} {name:17} nets {keep.sum():6}  platform: total {platform_total:+.1%} "
                           f"rms {platform_rms:.1%}  fitted: total {fit_total:+.1%} rms {fit_rms:.1%}")
    (directory / "summary.txt").write_text("\n".join(summary) + "\n")
    return summary


# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", nargs=4, action="append", required=True, metavar=("NAME", "ODB", "SLOW_SPEF", "FAST_SPEF"))
    parser.add_argument("--layers", default="Metal2,Metal3,Metal4,Metal5,TopMetal1")
    parser.add_argument("--tcl", default="flow/common/layer_parasitics.tcl")
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()

    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)
    layers = arguments.layers.split(",")
    cuts = [cut for cut, metal in CUTS.items() if metal in layers]
    platform, _ = platform_rc(PLATFORM_RC)

    try:
        runs = []
        for name, odb, slow, fast in arguments.run:
            nets = measure(Path(odb).resolve(), work)
            spefs = {}
            for corner, path in (("slow", slow), ("fast", fast)):
                spef_design, spefs[corner] = read_spef(path)
                print(f"{name}: {path}: {len(spefs[corner])} nets of {spef_design}")
            runs.append((name, nets, spefs))
        result = fit(runs, layers, cuts)
        command = "python3 scripts/rc_correlation.py " + " ".join(
            "--run " + " ".join(run) for run in arguments.run) + f" --layers {arguments.layers} --work {arguments.work}"
        write_tcl(result, ROOT / arguments.tcl, command, platform)
        summary = write_tables(result, platform, work)
    except FitError as error:
        sys.exit(f"rc_correlation: {error}")

    for line in summary:
        print(line)
    with open(work / "layers.csv") as handle:
        print(handle.read(), end="")


if __name__ == "__main__":
    main()

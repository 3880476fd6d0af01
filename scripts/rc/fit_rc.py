#!/usr/bin/env python3
# Fit per-layer wire R and C to an OpenRCX extraction, and write the estimate table for the flow.
import argparse
import csv
import re
import sys

import numpy


def read_spef(path):
    """Total capacitance (fF) and summed resistance (kohm) of each net."""
    scale_c = {"FF": 1.0, "PF": 1000.0}
    scale_r = {"OHM": 0.001, "KOHM": 1.0}
    names = {}
    nets = {}
    unit_c = unit_r = None
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                unit_c = float(words[1]) * scale_c[words[2].upper()]
            elif key == "*R_UNIT":
                unit_r = float(words[1]) * scale_r[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif section == "map" and key.startswith("*") and key[1:].isdigit():
                names[key] = words[1].replace("\\", "")
            elif key == "*D_NET":
                section = None
                current = names.get(words[1], words[1].replace("\\", ""))
                nets[current] = [float(words[2]) * unit_c, 0.0]
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*RES":
                section = "res"
            elif key == "*END":
                section = None
                current = None
            elif section == "res" and current is not None:
                nets[current][1] += float(words[-1]) * unit_r
    if unit_c is None or unit_r is None:
        sys.exit(f"{path}: no *C_UNIT or *R_UNIT line")
    if not nets:
        sys.exit(f"{path}: no *D_NET")
    return nets


def nonnegative_least_squares(matrix, target, iterations=200):
    """Lawson and Hanson's active-set method."""
    columns = matrix.shape[1]
    passive = numpy.zeros(columns, dtype=bool)
    solution = numpy.zeros(columns)
    for _ in range(iterations):
        gradient = matrix.T @ (target - matrix @ solution)
        candidates = numpy.where(~passive & (gradient > 1e-12 * numpy.abs(gradient).max()))[0]
        if candidates.size == 0:
            return solution
        passive[candidates[numpy.argmax(gradient[candidates])]] = True
        while True:
            trial = numpy.zeros(columns)
            trial[passive] = numpy.linalg.lstsq(matrix[:, passive], target, rcond=None)[0]
            if (trial[passive] > 0).all():
                solution = trial
                break
            blocked = passive & (trial <= 0)
            step = numpy.min(solution[blocked] / (solution[blocked] - trial[blocked]))
            solution = solution + step * (trial - solution)
            passive &= solution > 1e-15
    sys.exit("least squares did not converge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lengths", help="CSV from net_lengths.py")
    parser.add_argument("spef")
    parser.add_argument("table", help="Tcl estimate table to write")
    parser.add_argument("--run", required=True, help="run name for the table's header")
    parser.add_argument("--minimum-length", type=float, default=10.0)
    arguments = parser.parse_args()

    extracted = read_spef(arguments.spef)
    with open(arguments.lengths) as handle:
        reader = csv.reader(handle)
        header = next(reader)
        rows = list(reader)
    layers = [name for name in header[2:] if name.startswith("M")]
    cuts = [name for name in header[2:] if name.startswith("V")]
    fitted_layers = [name for name in layers if any(float(row[header.index(name)]) > 0 for row in rows)]

    lengths, vias, clock, capacitance, resistance = [], [], [], [], []
    missing = 0
    for row in rows:
        name = row[0].replace("\\", "")
        if name not in extracted:
            missing += 1
            continue
        layer_lengths = [float(row[header.index(layer)]) for layer in fitted_layers]
        if sum(layer_lengths) < arguments.minimum_length:
            continue
        lengths.append(layer_lengths)
        vias.append([int(row[header.index(cut)]) for cut in cuts])
        clock.append(int(row[1]))
        capacitance.append(extracted[name][0])
        resistance.append(extracted[name][1])
    if missing > len(rows) // 100:
        sys.exit(f"{missing} of {len(rows)} routed nets are missing from the SPEF")
    if not fitted_layers or len(lengths) < 10 * len(fitted_layers):
        sys.exit(f"only {len(lengths)} nets of {arguments.minimum_length} um or more")
    lengths = numpy.array(lengths)
    vias = numpy.array(vias, dtype=float)
    clock = numpy.array(clock, dtype=bool)
    capacitance = numpy.array(capacitance)
    resistance = numpy.array(resistance)

    # Each net is weighted by its length's inverse, so the fit holds the relative error of long
    # and short nets alike.
    weight = 1.0 / lengths.sum(axis=1)
    per_um_c = nonnegative_least_squares(lengths * weight[:, None], capacitance * weight)
    resistance_columns = numpy.hstack([lengths, vias])
    per_um_r = nonnegative_least_squares(resistance_columns * weight[:, None], resistance * weight)
    per_cut_r = per_um_r[len(fitted_layers):]
    per_um_r = per_um_r[:len(fitted_layers)]
    if (per_um_c <= 0).any() or (per_um_r <= 0).any():
        sys.exit("a layer's fitted R or C is zero: too few nets use it")

    def error(model, measured):
        relative = numpy.abs(model - measured) / measured
        return 100 * relative.mean(), 100 * numpy.percentile(relative, 95)

    fit_c = error(lengths @ per_um_c, capacitance)
    fit_r = error(resistance_columns @ numpy.concatenate([per_um_r, per_cut_r]), resistance)

    def average(mask):
        total = lengths[mask].sum(axis=0)
        return (total @ per_um_r) / total.sum(), (total @ per_um_c) / total.sum()

    signal_r, signal_c = average(~clock)
    clock_r, clock_c = average(clock) if clock.any() else (signal_r, signal_c)

    with open(arguments.table, "w") as handle:
        handle.write(f"# Generated by scripts/rc/fit_rc.py from the OpenRCX extraction of run {arguments.run}.\n")
        handle.write(f"# {len(lengths)} nets of {arguments.minimum_length:g} um or more; mean and 95th-percentile error "
                     f"{fit_c[0]:.1f}% and {fit_c[1]:.1f}% in C, {fit_r[0]:.1f}% and {fit_r[1]:.1f}% in R.\n")
        handle.write("# Units are kohm and fF per um, and kohm per cut.\n")
        for layer, r, c in zip(fitted_layers, per_um_r, per_um_c):
            handle.write(f"set_layer_rc -layer {layer} -resistance {r:.5e} -capacitance {c:.5e}\n")
        for cut, r in zip(cuts, per_cut_r):
            if r > 0:
                handle.write(f"set_layer_rc -via {cut} -resistance {r:.5e}\n")
        handle.write(f"set_wire_rc -signal -resistance {signal_r:.5e} -capacitance {signal_c:.5e}\n")
        handle.write(f"set_wire_rc -clock -resistance {clock_r:.5e} -capacitance {clock_c:.5e}\n")
    print(f"fitted {len(fitted_layers)} layers on {len(lengths)} nets: C error mean {fit_c[0]:.1f}% "
          f"p95 {fit_c[1]:.1f}%, R error mean {fit_r[0]:.1f}% p95 {fit_r[1]:.1f}%")
    for layer, r, c in zip(fitted_layers, per_um_r, per_um_c):
        print(f"  {layer}: {1000 * r:.1f} ohm/um, {c:.4f} fF/um")


if __name__ == "__main__":
    main()

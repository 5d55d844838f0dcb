#!/usr/bin/env python3
"""Fit the estimate's wire resistance and capacitance per routing layer to
extraction.

Reads the table of wire length per layer and via count per cut of each routed
net (scripts/wire_rc_table.tcl) and the nets' extracted parasitics (SPEF), and
fits, by least squares over all nets, a capacitance and a resistance per
micron of each layer and a resistance per via of each cut, so that the sums
over a net's wires and vias give its extracted total capacitance and the sum
of its resistors. Writes them as set_layer_rc commands for the slow and fast
corners, with the capacitance times the factor that sign-off's extraction
applies at that corner.

usage: fit_layer_rc.py TABLE SPEF OUT.tcl RUN

The fit fails on a missing section, an unparsed line, a net of the table that
the SPEF lacks, a layer with too little wire to fit, or a value that is not
positive.
"""
import re
import sys

import numpy as np

CORNER_SCALE = {"slow": 1.12, "fast": 0.88}
MIN_LAYER_LENGTH = 1000.0   # um of wire below which a layer is not fitted
MIN_VIAS = 100
# the platform's clock wire against its signal wire (setRC.tcl of ihp-sg13g2)
CLOCK_R = 2.48603 / 2.07259
CLOCK_C = 1.44812 / 1.73072


def fail(text):
    print("FAIL: " + text)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    nets = {}
    with open(path) as f:
        header = f.readline().split()
        if header != ["net", "layer", "kind", "amount"]:
            fail(f"{path}: unexpected header {header}")
        for n, line in enumerate(f, 2):
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 4 or parts[2] not in ("wire", "via"):
                fail(f"{path}:{n}: unparsed line {line!r}")
            net, layer, kind, amount = parts
            nets.setdefault(plain(net), {})[(kind, layer)] = float(amount)
    return nets


def read_spef(path):
    units = {}
    names = {}
    cap = {}
    res = {}
    section = None
    net = None
    with open(path) as f:
        for n, line in enumerate(f, 1):
            line = line.strip()
            if not line or line.startswith("//"):
                continue
            m = re.match(r"^\*(C|R)_UNIT\s+([\d.eE+-]+)\s+(\S+)$", line)
            if m:
                scale = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}.get(m.group(3).upper())
                if scale is None:
                    fail(f"{path}:{n}: unknown unit {line}")
                units[m.group(1)] = float(m.group(2)) * scale
                continue
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*D_NET"):
                parts = line.split()
                net = plain(names.get(parts[1], parts[1]))
                cap[net] = float(parts[2])
                res[net] = 0.0
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            if line.startswith("*CONN") or line.startswith("*CAP"):
                section = "other"
                continue
            if section == "names":
                parts = line.split(None, 1)
                if len(parts) != 2 or not parts[0].startswith("*"):
                    section = None
                else:
                    names[parts[0]] = parts[1]
                    continue
            if section == "res":
                parts = line.split()
                if len(parts) != 4:
                    fail(f"{path}:{n}: unparsed resistor {line!r}")
                res[net] += float(parts[3])
    for unit in ("C", "R"):
        if unit not in units:
            fail(f"{path}: no *{unit}_UNIT")
    if not cap:
        fail(f"{path}: no *D_NET")
    return ({k: v * units["C"] for k, v in cap.items()},
            {k: v * units["R"] for k, v in res.items()})


def fit(rows, columns, target, what):
    a = np.array([[row.get(c, 0.0) for c in columns] for row in rows])
    b = np.array(target)
    x, *_ = np.linalg.lstsq(a, b, rcond=None)
    for c, v in zip(columns, x):
        if v <= 0:
            fail(f"{what} of {c[1]} fitted to {v:g}, not positive")
    fitted = a @ x
    error = np.abs(fitted - b) / np.maximum(b, 1e-30)
    return dict(zip(columns, x)), float(np.median(error)), float(np.sum(fitted) / np.sum(b))


def main():
    if len(sys.argv) != 5:
        fail(__doc__)
    table_path, spef_path, out_path, run = sys.argv[1:]
    nets = read_table(table_path)
    cap, res = read_spef(spef_path)
    missing = [n for n in nets if n not in cap]
    if missing:
        fail(f"{len(missing)} nets of the table not in the SPEF, such as {missing[:3]}")
    totals = {}
    for amounts in nets.values():
        for key, value in amounts.items():
            totals[key] = totals.get(key, 0.0) + value
    wires = sorted(k for k, v in totals.items() if k[0] == "wire" and v >= MIN_LAYER_LENGTH)
    vias = sorted(k for k, v in totals.items() if k[0] == "via" and v >= MIN_VIAS)
    small = sorted(k for k in totals if k not in wires and k not in vias)
    # nets with wire on a layer left out of the fit are left out
    rows = [(name, a) for name, a in nets.items()
            if not any(a.get(k, 0) for k in small) and sum(a.get(k, 0) for k in wires) > 0]
    if not rows:
        fail("no net to fit")
    names = [r[0] for r in rows]
    amounts = [r[1] for r in rows]
    c_fit, c_err, c_ratio = fit(amounts, wires, [cap[n] for n in names], "capacitance")
    r_fit, r_err, r_ratio = fit(amounts, wires + vias, [res[n] for n in names], "resistance")
    with open(out_path, "w") as out:
        out.write(
            "# Generated by scripts/fit_layer_rc.py from the routed database of run "
            f"{run}; do not edit.\n"
            f"# Least squares over {len(rows)} routed nets "
            f"({len(nets) - len(rows)} left out for wire on an unfitted layer):\n"
            f"# capacitance per micron of each layer from the extracted total, median error "
            f"{100 * c_err:.1f}%, sum {100 * c_ratio:.1f}% of extraction;\n"
            f"# resistance per micron and per via from the sum of resistors, median error "
            f"{100 * r_err:.1f}%, sum {100 * r_ratio:.1f}% of extraction.\n"
            "# Capacitance is scaled by sign-off's extraction factor at each corner.\n"
            "# Units: kohm and pF per micron, kohm per via.\n")
        if small:
            out.write("# not fitted (too little wire or too few vias): "
                      + ", ".join(f"{k[0]} {k[1]}" for k in small) + "\n")
        for corner, scale in CORNER_SCALE.items():
            for key in wires:
                out.write(f"set_layer_rc -corner {corner} -layer {key[1]} "
                          f"-resistance {r_fit[key] / 1e3:.5e} -capacitance {c_fit[key] * scale * 1e12:.5e}\n")
            for key in vias:
                out.write(f"set_layer_rc -corner {corner} -via {key[1]} -resistance {r_fit[key] / 1e3:.5e}\n")
            # placement's estimate, which knows no layers: the fit's mean over
            # the signal layers above Metal1, weighted by their wire; clocks
            # keep the platform's ratio of clock to signal values
            signal = [k for k in wires if k[1] != "Metal1"]
            weight = sum(totals[k] for k in signal)
            r_mean = sum(r_fit[k] * totals[k] for k in signal) / weight / 1e3
            c_mean = sum(c_fit[k] * totals[k] for k in signal) / weight * scale * 1e12
            out.write(f"set_wire_rc -corner {corner} -signal -resistance {r_mean:.5e} -capacitance {c_mean:.5e}\n")
            out.write(f"set_wire_rc -corner {corner} -clock -resistance {r_mean * CLOCK_R:.5e} "
                      f"-capacitance {c_mean * CLOCK_C:.5e}\n")
    for key in wires:
        print(f"{key[1]}: {c_fit[key] * 1e15:.4f} fF/um, {r_fit[key]:.4f} ohm/um, {totals[key]:.0f} um")
    for key in vias:
        print(f"{key[1]}: {r_fit[key]:.3f} ohm, {totals[key]:.0f} vias")
    print(f"capacitance: median error {100 * c_err:.1f}%, sum {100 * c_ratio:.1f}%; "
          f"resistance: median error {100 * r_err:.1f}%, sum {100 * r_ratio:.1f}%")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Wire RC fit of routed nets against sign-off's extraction"""

import argparse
import hashlib
import os
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
# A via in the routed DEF sits on its lower metal
CUT_ABOVE = {"Metal1": "Via1", "Metal2": "Via2", "Metal3": "Via3", "Metal4": "Via4", "Metal5": "TopVia1"}
# Sign-off's cut resistances in ohms, from the technology LEF
SIGNOFF_CUT_OHMS = {"Via1": 20.0, "Via2": 20.0, "Via3": 20.0, "Via4": 20.0, "TopVia1": 4.0, "TopVia2": 2.2}

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def note(text):
    print(f"rc_calibrate: {text}", flush=True)


def plain_name(name):
    return name.replace("\\", "")


def read_def_routes(path):
    """Routed length per layer (um), via count per cut layer and use of every net in the NETS section"""
    lengths = {}
    vias = {}
    uses = {}
    unit = None
    in_nets = False
    name = None
    statement = []

    def finish(text):
        length = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        use = "SIGNAL"
        match = re.search(r"\+\s*USE\s+(\w+)", text)
        if match:
            use = match.group(1)
        for piece in re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]:
            piece = piece.split("+", 1)[0]
            words = piece.split()
            if not words:
                continue
            layer = words[0]
            rest = piece[piece.index(layer) + len(layer):]
            rest = re.sub(r"RECT\s*\([^)]*\)", " ", rest)
            points = []
            for x_text, y_text in POINT.findall(rest):
                x = points[-1][0] if x_text == "*" else int(x_text)
                y = points[-1][1] if y_text == "*" else int(y_text)
                points.append((x, y))
            if layer in length:
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    length[layer] += (abs(x1 - x0) + abs(y1 - y0)) / unit
            tail = POINT.sub(" ", rest).split()
            for word in tail:
                via = re.match(r"(TopVia\d|Via\d)", word)
                if via and via.group(1) in cuts:
                    cuts[via.group(1)] += 1
                elif via is None and word not in ("VIRTUAL", "MASK") and not word.isdigit() and layer in CUT_ABOVE:
                    cuts[CUT_ABOVE[layer]] += 1
        return length, cuts, use

    with open(path) as stream:
        for line in stream:
            if unit is None and line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
                continue
            if not in_nets:
                if line.startswith("NETS "):
                    in_nets = True
                    if unit is None:
                        raise SystemExit(f"rc_calibrate: {path} has no UNITS line before NETS")
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if name is None:
                if stripped.startswith("- "):
                    name = plain_name(stripped.split()[1])
                    statement = [stripped]
                else:
                    continue
            else:
                statement.append(stripped)
            if stripped.endswith(";"):
                length, cuts, use = finish(" ".join(statement))
                lengths[name] = length
                vias[name] = cuts
                uses[name] = use
                name = None
    if not in_nets:
        raise SystemExit(f"rc_calibrate: {path} has no NETS section")
    return lengths, vias, uses


def read_spef_totals(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net of a SPEF file"""
    names = {}
    capacitance = {}
    resistance = {}
    c_scale = 1.0
    r_scale = 1.0
    units = {"PF": 1.0, "FF": 1e-3, "OHM": 1.0, "KOHM": 1e3}
    net = None
    in_res = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                c_scale = float(value) * units[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                r_scale = float(value) * units[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                for entry in stream:
                    entry = entry.strip()
                    if not entry:
                        continue
                    if not entry.startswith("*") or entry.startswith("*PORTS") or entry.startswith("*D_NET"):
                        line = entry
                        break
                    key, value = entry.split(None, 1)
                    names[key] = plain_name(value)
                if not line.startswith("*D_NET"):
                    continue
            if line.startswith("*D_NET"):
                _, key, total = line.split()[:3]
                net = names.get(key, plain_name(key))
                capacitance[net] = float(total) * c_scale
                resistance[net] = 0.0
                in_res = False
            elif line.startswith("*RES"):
                in_res = True
            elif line.startswith("*END"):
                in_res = False
                net = None
            elif in_res and net is not None:
                fields = line.split()
                if len(fields) == 4:
                    resistance[net] += float(fields[3]) * r_scale
    if not capacitance:
        raise SystemExit(f"rc_calibrate: {path} holds no *D_NET")
    return capacitance, resistance


def held_out(name, share):
    digest = hashlib.sha1(name.encode()).digest()
    return digest[0] < 256 * share


def spread(predicted, actual):
    ratio = predicted / actual
    return {
        "nets": len(ratio),
        "total": predicted.sum() / actual.sum(),
        "median": float(np.median(ratio)),
        "p5": float(np.percentile(ratio, 5)),
        "p95": float(np.percentile(ratio, 95)),
        "rms": float(np.sqrt(np.mean((ratio - 1.0) ** 2))),
    }


def describe(label, figures):
    return (f"{label}: {figures['nets']} nets, predicted/extracted total {figures['total']:.4f}, "
            f"median {figures['median']:.4f}, 5-95% {figures['p5']:.3f}-{figures['p95']:.3f}, "
            f"rms error {100 * figures['rms']:.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire RC of routed nets to an extracted SPEF")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("spef_file", help="sign-off's extracted SPEF of the same layout, at the corner to match")
    parser.add_argument("--out", required=True, help="Tcl file of set_layer_rc and set_wire_rc lines to write")
    parser.add_argument("--run", required=True, help="name of the run that the DEF and SPEF come from")
    parser.add_argument("--min-length", type=float, default=20.0, help="least routed length of a fitted net, um")
    parser.add_argument("--hold-out", type=float, default=0.25, help="share of nets kept out of the fit for checking")
    args = parser.parse_args()

    note(f"reading routes from {args.def_file}")
    lengths, vias, uses = read_def_routes(args.def_file)
    note(f"{len(lengths)} nets in the DEF")
    note(f"reading parasitics from {args.spef_file}")
    capacitance, resistance = read_spef_totals(args.spef_file)
    note(f"{len(capacitance)} nets in the SPEF")

    names = sorted(name for name in lengths
                   if name in capacitance and sum(lengths[name].values()) >= args.min_length
                   and capacitance[name] > 0)
    missing = sum(1 for name in lengths if sum(lengths[name].values()) >= args.min_length and name not in capacitance)
    if len(names) < 1000:
        raise SystemExit(f"rc_calibrate: only {len(names)} routed nets match the SPEF; the DEF and SPEF must be of one layout")
    note(f"{len(names)} nets of {args.min_length:g} um or more match, {missing} routed nets lack parasitics")

    length_matrix = np.array([[lengths[name][layer] for layer in LAYERS] for name in names])
    via_matrix = np.array([[vias[name][cut] for cut in CUTS] for name in names], dtype=float)
    cap = np.array([capacitance[name] for name in names])
    res = np.array([resistance[name] for name in names])
    test = np.array([held_out(name, args.hold_out) for name in names])
    train = ~test
    clock = np.array([uses[name] == "CLOCK" for name in names])

    # Fit capacitance on routed length per layer
    used = [index for index, layer in enumerate(LAYERS) if length_matrix[train, index].sum() > 0]
    cap_fit = np.zeros(len(LAYERS))
    solution, _, _, _ = np.linalg.lstsq(length_matrix[train][:, used], cap[train], rcond=None)
    cap_fit[used] = solution
    if np.any(cap_fit[used] <= 0):
        raise SystemExit(f"rc_calibrate: capacitance fit is not positive on every layer: {cap_fit}")

    # Fit resistance on routed length per layer and vias per cut layer
    design = np.hstack([length_matrix, via_matrix])
    columns = [index for index in range(design.shape[1]) if design[train, index].sum() > 0]
    res_fit = np.zeros(design.shape[1])
    solution, _, _, _ = np.linalg.lstsq(design[train][:, columns], res[train], rcond=None)
    res_fit[columns] = solution

    note("fit per layer (training nets):")
    note(f"  {'layer':8s} {'length um':>12s} {'share':>6s} {'C fF/um':>8s} {'R ohm/um':>9s}")
    total_length = length_matrix[train].sum()
    for index, layer in enumerate(LAYERS):
        layer_length = length_matrix[train, index].sum()
        note(f"  {layer:8s} {layer_length:12.0f} {layer_length / total_length:6.3f} "
             f"{1000 * cap_fit[index]:8.4f} {res_fit[index]:9.4f}")
    for offset, cut in enumerate(CUTS):
        note(f"  {cut:8s} {int(via_matrix[train, offset].sum()):12d} vias, fitted {res_fit[len(LAYERS) + offset]:.2f} ohm "
             f"(sign-off's cut {SIGNOFF_CUT_OHMS[cut]:.1f})")

    # Check the fit on nets it did not see
    predicted_cap = length_matrix @ cap_fit
    predicted_res = design @ res_fit
    long_nets = length_matrix.sum(axis=1) >= 200.0
    checks = [
        ("C, training nets", spread(predicted_cap[train], cap[train])),
        ("C, held-out nets", spread(predicted_cap[test], cap[test])),
        ("C, held-out nets of 200 um or more", spread(predicted_cap[test & long_nets], cap[test & long_nets])),
        ("R, held-out nets of 200 um or more", spread(predicted_res[test & long_nets], res[test & long_nets])),
    ]
    for label, figures in checks:
        note(describe(label, figures))

    # Average over each kind of net for set_wire_rc, weighted by routed length
    def wire_average(mask):
        layer_length = length_matrix[mask].sum(axis=0)
        share = layer_length / layer_length.sum()
        return float(share @ cap_fit), float(share @ res_fit[:len(LAYERS)])

    signal_cap, signal_res = wire_average(~clock)
    clock_cap, clock_res = wire_average(clock) if clock.any() else (signal_cap, signal_res)

    # Write the Tcl file in the session's units: pF and kohm per um
    lines = [
        f"# Generated by scripts/rc_calibrate.py from run {args.run} "
        f"({os.path.basename(args.def_file)}, {os.path.basename(args.spef_file)}); do not edit",
        f"# Least-squares fit of {int(train.sum())} routed nets' extracted capacitance and resistance on their length per layer",
        f"# Held-out check, {describe('capacitance', checks[1][1])}",
        "",
        "# Routing layers",
    ]
    for index, layer in enumerate(LAYERS):
        if index in used:
            lines.append(f"set_layer_rc -layer {layer} -resistance {res_fit[index] / 1000:.5E} "
                         f"-capacitance {cap_fit[index]:.5E}")
    lines += [
        "",
        "# Wires by kind, averaged over the routed length of each layer",
        f"set_wire_rc -signal -resistance {signal_res / 1000:.5E} -capacitance {signal_cap:.5E}",
        f"set_wire_rc -clock -resistance {clock_res / 1000:.5E} -capacitance {clock_cap:.5E}",
        "",
        "# Cuts at sign-off's resistance",
        "# These lines also set the cut layers of the technology, which the extraction reads.",
    ]
    for cut, ohms in SIGNOFF_CUT_OHMS.items():
        if cut != "Cont":
            lines.append(f"set_layer_rc -via {cut} -resistance {ohms / 1000:.2E}")
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    note(f"wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

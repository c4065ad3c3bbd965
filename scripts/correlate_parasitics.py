#!/usr/bin/env python3
import argparse
import sys

import numpy

METALS = ["li1", "met1", "met2", "met3", "met4", "met5"]
VIAS = ["via_li1", "via_met1", "via_met2", "via_met3", "via_met4"]
CLASSES = ["signal_short_bare", "signal_short_diode", "signal_medium_bare", "signal_medium_diode",
           "signal_long_bare", "signal_long_diode", "clock_trunk_bare", "clock_trunk_diode",
           "clock_leaf_bare", "clock_leaf_diode"]


def read_table(path):
    rows = []
    header = None
    with open(path) as file:
        for line in file:
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = fields
            else:
                rows.append(dict(zip(header, fields)))
    if not rows:
        sys.exit(f"{path}: no rows")
    return rows


def by_key(rows, key):
    return {row[key]: row for row in rows}


def read_spef(path, wanted):
    names = {}
    totals = {}
    in_names = False
    current = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*NAME_MAP"):
                in_names = True
                continue
            if in_names:
                if line.startswith("*") and line[1:2].isdigit():
                    index, name = line.split(None, 1)
                    names[index] = name.strip().replace("\\.", ".")
                    continue
                if line.strip():
                    in_names = False
            if line.startswith("*D_NET"):
                _, index, capacitance = line.split()
                name = names.get(index, index)
                current = name if name in wanted else None
                if current:
                    totals[current] = [float(capacitance), 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                current = None
                section = None
            elif current and section == "res" and line.strip():
                totals[current][1] += float(line.split()[3])
    missing = wanted - set(totals)
    if missing:
        sys.exit(f"{path}: {len(missing)} sampled nets have no D_NET, for example {sorted(missing)[0]}")
    return totals


def routed(row):
    lengths = dict.fromkeys(METALS + VIAS, 0.0)
    for item in filter(None, row["routed"].split(",")):
        key, value = item.split("=")
        lengths[key] = lengths.get(key, 0.0) + float(value)
    return lengths


def percentile(values, fraction):
    return float(numpy.percentile(numpy.array(values), 100 * fraction)) if values else float("nan")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--label", default="setrc")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--signal-cap", type=float, required=True, help="pF/um of the placement estimate's signal wire")
    parser.add_argument("--clock-cap", type=float, required=True, help="pF/um of the placement estimate's clock wire")
    parser.add_argument("--compare", required=True, help="LABEL:SIGNAL_CAP:CLOCK_CAP of a placement run at other wire values")
    arguments = parser.parse_args()

    geometry = by_key(read_table(f"{arguments.dir}/nets_geometry_{arguments.label}.tsv"), "net")
    sources = {source: by_key(read_table(f"{arguments.dir}/nets_{arguments.label}_{source}.tsv"), "net")
               for source in ("placement", "global_routing", "extracted")}
    spef = read_spef(arguments.spef, set(geometry))

    # The estimator gives a clock net either the clock or the signal wire
    # values. Which one is told by a second placement run at other values.
    compare_label, compare_signal, compare_clock = arguments.compare.split(":")
    compare = by_key(read_table(f"{arguments.dir}/nets_{compare_label}_placement.tsv"), "net")
    signal_step = arguments.signal_cap / float(compare_signal)
    clock_step = arguments.clock_cap / float(compare_clock)
    if abs(signal_step - clock_step) < 0.02:
        sys.exit(f"--compare {arguments.compare}: signal and clock values change alike, so the clock nets cannot be told apart")
    unit = {}
    for net, row in geometry.items():
        if row["class"].startswith("clock"):
            step = float(sources["placement"][net]["wire_cap_pf"]) / max(float(compare[net]["wire_cap_pf"]), 1e-9)
            trunk = abs(step - clock_step) < abs(step - signal_step)
            row["class"] = row["class"].replace("clock", "clock_trunk" if trunk else "clock_leaf")
            unit[net] = arguments.clock_cap if trunk else arguments.signal_cap
        else:
            unit[net] = arguments.signal_cap

    # ratios per class
    print("class               nets  cap ext/pl  cap spread p90  delay ext/pl  delay spread p90  cap ext/gr  guided  detour"
          "  cap p90 ext/pl  slew p90 ext/pl  cap p90 ext/gr  slew p90 ext/gr")
    for name in CLASSES:
        nets = [net for net, row in geometry.items() if row["class"] == name]
        if not nets:
            sys.exit(f"class {name} is empty")
        placement = sources["placement"]
        extracted = sources["extracted"]
        grouted = sources["global_routing"]
        cap_pl = numpy.array([float(placement[net]["wire_cap_pf"]) for net in nets])
        cap_ex = numpy.array([float(extracted[net]["wire_cap_pf"]) for net in nets])
        delay_pl = numpy.array([float(placement[net]["wire_delay_ps"]) for net in nets])
        delay_ex = numpy.array([float(extracted[net]["wire_delay_ps"]) for net in nets])
        slew_pl = numpy.array([float(placement[net]["load_slew_ns"]) for net in nets])
        slew_ex = numpy.array([float(extracted[net]["load_slew_ns"]) for net in nets])
        guided = [net for net in nets if geometry[net]["guided"] == "1"]
        cap_gr = numpy.array([float(grouted[net]["wire_cap_pf"]) for net in guided])
        cap_ex_guided = numpy.array([float(extracted[net]["wire_cap_pf"]) for net in guided])
        slew_gr = numpy.array([float(grouted[net]["load_slew_ns"]) for net in guided])
        slew_ex_guided = numpy.array([float(extracted[net]["load_slew_ns"]) for net in guided])
        steiner = cap_pl / numpy.array([unit[net] for net in nets])
        length = numpy.array([sum(routed(geometry[net])[layer] for layer in METALS) for net in nets])
        cap_ratio = cap_ex.sum() / cap_pl.sum()
        delay_ratio = delay_ex.sum() / delay_pl.sum() if delay_pl.sum() > 0 else float("nan")
        cap_error = numpy.abs(cap_ex - cap_pl * cap_ratio) / numpy.maximum(cap_ex, 1e-6)
        delay_error = numpy.abs(delay_ex - delay_pl * delay_ratio)
        gr_ratio = cap_ex_guided.sum() / cap_gr.sum() if len(guided) else float("nan")
        print(f"{name:18s} {len(nets):5d}  {cap_ratio:10.3f}  {percentile(list(cap_error), 0.9):14.3f}  "
              f"{delay_ratio:12.3f}  {percentile(list(delay_error), 0.9):13.2f} ps  {gr_ratio:10.3f}  {len(guided):6d}  "
              f"{length.sum() / steiner.sum():6.3f}  {percentile(list(cap_ex / numpy.maximum(cap_pl, 1e-6)), 0.9):14.3f}  "
              f"{percentile(list(slew_ex / slew_pl), 0.9):15.3f}  "
              f"{percentile(list(cap_ex_guided / numpy.maximum(cap_gr, 1e-6)), 0.9):14.3f}  "
              f"{percentile(list(slew_ex_guided / slew_gr), 0.9):15.3f}")

    # Effective layer values from the routed lengths: wire capacitance and
    # resistance of each sampled net against its length on each layer and
    # its via count, least squares without an intercept.
    nets = sorted(geometry)
    lengths = numpy.array([[routed(geometry[net])[layer] for layer in METALS + VIAS] for net in nets])
    capacitance = numpy.array([spef[net][0] for net in nets])
    resistance = numpy.array([spef[net][1] for net in nets])
    used = [index for index, name in enumerate(METALS + VIAS) if lengths[:, index].sum() > 0]
    print("\nlayer fit on", len(nets), "nets (pF/um, ohm/um or ohm per via)")
    cap_columns = [index for index in used if index < len(METALS)]
    cap_fit, *_ = numpy.linalg.lstsq(lengths[:, cap_columns], capacitance, rcond=None)
    res_fit, *_ = numpy.linalg.lstsq(lengths[:, used], resistance, rcond=None)
    residual = capacitance - lengths[:, cap_columns] @ cap_fit
    for index, value in zip(cap_columns, cap_fit):
        share = lengths[:, index].sum() / lengths[:, cap_columns].sum()
        print(f"  {(METALS + VIAS)[index]:9s} cap {value:.4e}  share of length {share:.3f}")
    for index, value in zip(used, res_fit):
        print(f"  {(METALS + VIAS)[index]:9s} res {value:.4e}")
    print(f"  cap residual p90 {percentile(list(numpy.abs(residual) / numpy.maximum(capacitance, 1e-6)), 0.9):.3f}")

    # per-um values for the placement estimate, per routed class
    print("\nper steiner um, from the extraction (sums over the class)")
    for group in ("signal_long", "signal_medium", "signal_short", "clock_trunk", "clock_leaf"):
        members = [net for net in nets if geometry[net]["class"].startswith(group)]
        steiner = sum(float(sources["placement"][net]["wire_cap_pf"]) / unit[net] for net in members)
        delay_ratio = (sum(float(sources["extracted"][net]["wire_delay_ps"]) for net in members)
                       / sum(float(sources["placement"][net]["wire_delay_ps"]) for net in members))
        ext_cap = sum(spef[net][0] for net in members)
        ext_res = sum(spef[net][1] for net in members)
        layer_length = {layer: sum(routed(geometry[net])[layer] for net in members) for layer in METALS}
        total = sum(layer_length.values())
        shares = " ".join(f"{layer} {layer_length[layer] / total:.2f}" for layer in METALS if layer_length[layer] > 0)
        print(f"  {group:14s} {len(members):5d} nets  cap {ext_cap / steiner:.4e} pF/um  res {ext_res / steiner / 1000:.4e} kohm/um  "
              f"delay ext/pl {delay_ratio:.3f}  steiner {steiner:.0f} um  routed {total:.0f} um  {shares}")

    # endpoints and slews
    for kind, key, value, worst in (("endpoints", "endpoint", "slack_ns", min), ("slews", "pin", "slew_ns", max)):
        extracted = by_key(read_table(f"{arguments.dir}/{kind}_{arguments.label}_extracted.tsv"), key)
        order = sorted(extracted, key=lambda name: float(extracted[name][value]), reverse=(worst is max))[:100]
        for source in ("placement", "global_routing"):
            estimate = by_key(read_table(f"{arguments.dir}/{kind}_{arguments.label}_{source}.tsv"), key)
            missing = [name for name in order if name not in estimate]
            if missing:
                sys.exit(f"{kind}: {len(missing)} of the 100 {'worst' if worst is min else 'largest'} extracted "
                         f"are not in the {source} table, for example {missing[0]}")
            differences = [float(estimate[name][value]) - float(extracted[name][value]) for name in order]
            print(f"\n{kind}: the 100 {'worst' if worst is min else 'largest'} extracted, {source} minus extracted")
            print(f"  extracted {float(extracted[order[0]][value]):.3f} to {float(extracted[order[-1]][value]):.3f} ns")
            print(f"  mean {numpy.mean(differences):+.3f}  median {numpy.median(differences):+.3f}  "
                  f"p10 {percentile(differences, 0.1):+.3f}  p90 {percentile(differences, 0.9):+.3f}  "
                  f"min {min(differences):+.3f}  max {max(differences):+.3f} ns")
            if kind == "slews":
                ratios = [float(extracted[name][value]) / float(estimate[name][value]) for name in order]
                print(f"  extracted/{source} median {numpy.median(ratios):.3f}  p90 {percentile(ratios, 0.9):.3f}")
            else:
                ranked = sorted(estimate, key=lambda name: float(estimate[name][value]))
                print(f"  worst {source} {float(estimate[ranked[0]][value]):.3f} ns, worst extracted "
                      f"{float(extracted[order[0]][value]):.3f} ns, "
                      f"{len(set(ranked[:100]) & set(order))} of the 100 worst in common")


main()

#!/usr/bin/env python3

import argparse
import hashlib
import os
import re
import statistics
import subprocess
import sys
import time

LAYERS = [f"M{number}" for number in range(1, 8)]
MIN_LENGTH_UM = 20.0
TOLERANCE = 0.10
REQUIRED_SHARE = 0.90
MIN_NETS = 50
MIN_LAYER_SHARE = 0.01
ROBUST_PASSES = 20
# per-net terms, each a column of the estimate step and a pair of variables in the values file
TERMS = {"coupling": "density", "runs": "runs", "adjacent": "adjacent"}

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}


class Failure(Exception):
    pass


def name_of(text):
    return text.replace("\\", "")


def read_spef(path):
    """{net: (wire capacitance fF, summed resistance kOhm, coupling capacitance fF)}"""
    nets = {}
    names = {}
    cap_scale = res_scale = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or line.startswith("//"):
                continue
            where = f"{path} line {number}"
            keyword = fields[0]
            if keyword in ("*C_UNIT", "*R_UNIT"):
                units = CAP_UNITS if keyword == "*C_UNIT" else RES_UNITS
                try:
                    scale = float(fields[1]) * units[fields[2].upper()]
                except (IndexError, KeyError, ValueError):
                    raise Failure(f"{where}: cannot read {line.strip()}")
                if keyword == "*C_UNIT":
                    cap_scale = scale
                else:
                    res_scale = scale
            elif keyword == "*NAME_MAP":
                section = "names"
            elif keyword == "*D_NET":
                if cap_scale is None or res_scale is None:
                    raise Failure(f"{where}: *D_NET before *C_UNIT and *R_UNIT")
                if len(fields) != 3:
                    raise Failure(f"{where}: cannot read {line.strip()}")
                try:
                    total = float(fields[2]) * cap_scale
                except ValueError:
                    raise Failure(f"{where}: the total capacitance {fields[2]} is not a number")
                net = name_of(names.get(fields[1], fields[1]))
                nets[net] = [total, 0.0, 0.0]
                section = None
            elif keyword == "*CAP":
                if net is None:
                    raise Failure(f"{where}: *CAP outside a *D_NET")
                section = "cap"
            elif keyword == "*RES":
                if net is None:
                    raise Failure(f"{where}: *RES outside a *D_NET")
                section = "res"
            elif keyword == "*END":
                net = None
                section = None
            elif keyword.startswith("*") and not keyword[1:2].isdigit():
                section = None
            elif section == "names":
                if len(fields) != 2:
                    raise Failure(f"{where}: cannot read the name map entry {line.strip()}")
                names[fields[0]] = fields[1]
            elif section == "cap" and len(fields) == 4:
                try:
                    nets[net][2] += float(fields[3]) * cap_scale
                except ValueError:
                    raise Failure(f"{where}: cannot read the coupling capacitor {line.strip()}")
            elif section == "res":
                try:
                    nets[net][1] += float(fields[3]) * res_scale
                except (IndexError, ValueError):
                    raise Failure(f"{where}: cannot read the resistor {line.strip()}")
    if not nets:
        raise Failure(f"{path} holds no *D_NET")
    return {net: tuple(values) for net, values in nets.items()}


def read_table(path):
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        rows = {}
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
            row = dict(zip(header, fields))
            for key in header[1:]:
                if key != "type":
                    row[key] = float(row[key])
            rows[name_of(fields[0])] = row
    return rows


def read_terms(text, variable, path):
    """The per-net terms, zero where the file has none."""
    terms = {"pin_c": 0.0}
    for term in TERMS:
        terms[f"{term}_c"] = {}
        terms[f"{term}_usage"] = {}
    for name in terms:
        match = re.search(rf"^set {re.escape(variable(name))} (\{{.*\}}|\S+)$", text, re.M)
        if not match:
            continue
        try:
            if name == "pin_c":
                terms[name] = float(match[1])
            else:
                fields = match[1].strip("{}").split()
                if len(fields) % 2:
                    raise ValueError
                terms[name] = {fields[index]: float(fields[index + 1]) for index in range(0, len(fields), 2)}
        except ValueError:
            raise Failure(f"{path}: cannot read {match[0]}")
    for term in TERMS:
        if set(terms[f"{term}_c"]) != set(terms[f"{term}_usage"]):
            raise Failure(f"{path}: {variable(term + '_c')} and {variable(term + '_usage')} name different layers")
    return terms


def read_kit(path, level):
    with open(path) as kit:
        text = kit.read()
    layer_match = re.search(rf"^set kit\(layer_rc,{level}\) \{{(.*)\}}$", text, re.M)
    via_match = re.search(r"^set kit\(via_rc\) \{(.*)\}$", text, re.M)
    if not layer_match or not via_match:
        raise Failure(f"{path} has no kit(layer_rc,{level}) or kit(via_rc)")
    layers = {layer: (float(r), float(c)) for layer, r, c in re.findall(r"(\S+) \{(\S+) (\S+)\}", layer_match[1])}
    fields = via_match[1].split()
    vias = {fields[index]: float(fields[index + 1]) for index in range(0, len(fields), 2)}
    terms = read_terms(text, lambda name: f"kit({name})", path)
    return layers, vias, terms


def read_fragment(path):
    layers = {}
    vias = {}
    with open(path) as fragment:
        text = fragment.read()
    names = ["pin_c"] + [f"{term}_{kind}" for term in TERMS for kind in ("c", "usage")]
    for number, line in enumerate(text.splitlines(), 1):
        try:
            if match := re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$", line):
                layers[match[1]] = (float(match[2]), float(match[3]))
            elif match := re.match(r"set_layer_rc -via (\S+) -resistance (\S+)$", line):
                vias[match[1]] = float(match[2])
            elif line.strip() and not line.startswith("#") and line.split()[:2] not in [["set", name] for name in names]:
                raise ValueError
        except ValueError:
            raise Failure(f"{path} line {number}: cannot read {line.strip()}")
    if not layers:
        raise Failure(f"{path} sets no layer rc")
    return layers, vias, read_terms(text, lambda name: name, path)


def solve(matrix, vector):
    """Gaussian elimination with partial pivoting."""
    size = len(vector)
    augmented = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda row: abs(augmented[row][column]))
        augmented[column], augmented[pivot] = augmented[pivot], augmented[column]
        if abs(augmented[column][column]) < 1e-300:
            raise Failure("the fit's normal equations are singular")
        for row in range(column + 1, size):
            factor = augmented[row][column] / augmented[column][column]
            for index in range(column, size + 1):
                augmented[row][index] -= factor * augmented[column][index]
    solution = [0.0] * size
    for row in reversed(range(size)):
        rest = sum(augmented[row][index] * solution[index] for index in range(row + 1, size))
        solution[row] = (augmented[row][size] - rest) / augmented[row][row]
    return solution


def fit(rows, targets, columns, weights=None):
    """Non-negative least squares on the relative error, by Lawson and Hanson's active set on the normal equations."""
    size = len(columns)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for index, (row, target) in enumerate(zip(rows, targets)):
        weight = (weights[index] if weights else 1.0) / target ** 2
        values = [row[column] for column in columns]
        for i in range(size):
            right[i] += weight * values[i] * target
            for j in range(size):
                normal[i][j] += weight * values[i] * values[j]
    present = [i for i in range(size) if normal[i][i] > 0]
    # a column and its negative must never be active together, their system would be singular
    opposite = {i: columns.index(columns[i][:-len(end)] + other) for i in range(size)
                for end, other in (("_up", "_down"), ("_down", "_up"))
                if columns[i].endswith(end) and columns[i][:-len(end)] + other in columns}
    solution = [0.0] * size
    active = []
    for _ in range(10 * size):
        gradient = [right[i] - sum(normal[i][j] * solution[j] for j in range(size)) for i in range(size)]
        candidates = [i for i in present if i not in active and opposite.get(i) not in active
                      and gradient[i] > 1e-12 * max(abs(right[i]), 1e-30)]
        if not candidates:
            break
        active.append(max(candidates, key=lambda i: gradient[i]))
        while True:
            trial = [0.0] * size
            values = solve([[normal[i][j] for j in active] for i in active], [right[i] for i in active])
            for i, value in zip(active, values):
                trial[i] = value
            if all(trial[i] > 0 for i in active):
                solution = trial
                break
            step = min(solution[i] / (solution[i] - trial[i]) for i in active if trial[i] <= 0)
            solution = [solution[i] + step * (trial[i] - solution[i]) for i in range(size)]
            active = [i for i in active if solution[i] > 1e-15]
            for i in range(size):
                if i not in active:
                    solution[i] = 0.0
    return {columns[i]: solution[i] for i in present}


def robust_fit(rows, targets, columns):
    """Least squares reweighted so that a net far outside the tolerance counts little (Cauchy weights)."""
    weights = None
    for _ in range(ROBUST_PASSES):
        solution = fit(rows, targets, columns, weights)
        errors = [sum(solution.get(column, 0.0) * row[column] for column in columns) / target - 1
                  for row, target in zip(rows, targets)]
        weights = [1.0 / (1.0 + (error / TOLERANCE) ** 2) for error in errors]
    return solution


def mean_usage(estimates, nets, layers, column):
    usage = {}
    for layer in layers:
        length = sum(estimates[net][f"grt_{layer}"] for net in nets)
        used = sum(estimates[net][f"grt_{layer}"] * estimates[net][f"{column}_{layer}"] for net in nets)
        usage[layer] = used / length if length > 0 else 0.0
    return usage


# a correction of either sign is fitted as two non-negative columns
def model_rows(estimates, nets, layers, usage):
    rows = []
    for net in nets:
        estimate = estimates[net]
        row = {"pins_up": estimate["pins"], "pins_down": -estimate["pins"]}
        for layer in layers:
            length = estimate[f"grt_{layer}"]
            row[f"grt_{layer}"] = length
            for term, column in TERMS.items():
                excess = length * (estimate[f"{column}_{layer}"] - usage[term][layer])
                row.update({f"{term}_{layer}_up": excess, f"{term}_{layer}_down": -excess})
        rows.append(row)
    return rows


def terms_estimate(estimate, terms):
    total = terms["pin_c"] * estimate["pins"]
    for term, column in TERMS.items():
        total += sum(value * estimate[f"grt_{layer}"] * (estimate[f"{column}_{layer}"] - terms[f"{term}_usage"][layer])
                     for layer, value in terms[f"{term}_c"].items())
    return total


# a fixed half of the nets by name, so that a fit on half 0 can be checked on half 1
def half_of(net):
    return int(hashlib.sha256(net.encode()).hexdigest(), 16) % 2


def share_within(pairs):
    inside = sum(1 for estimate, extracted in pairs if abs(estimate - extracted) <= TOLERANCE * extracted)
    return inside, len(pairs)


def quantiles(values):
    cuts = statistics.quantiles(values, n=10)
    return [cuts[0], statistics.median(values), cuts[-1]]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def run_openroad(step, database, out, log, kit, level, fragment=None):
    env = dict(os.environ, STEP=step, DATABASE=database, OUT=out, KIT_DIR=os.path.dirname(kit), LEVEL=level)
    if fragment:
        env["FRAGMENT"] = fragment
    if os.path.exists(out):
        os.remove(out)
    start = time.monotonic()
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "2", "scripts/rc_fit.tcl"],
                                cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT)
    with open(log) as output:
        text = output.read()
    if result.returncode != 0 or not os.path.exists(out):
        tail = "\n".join(text.splitlines()[-20:])
        raise Failure(f"openroad step {step} on {database} failed, see {log}\n{tail}")
    print(f"rc_fit: {step} step on {database} took {time.monotonic() - start:.0f} s")


def write_fragment(path, source_line, layers, vias, terms, notes):
    lines = [source_line] + notes
    for layer in LAYERS:
        resistance, capacitance = layers[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    for via, resistance in vias.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.3E}")
    lines.append("# per net, fF/um for each unit above the level's mean of the gcells' usage, of other nets' guide runs")
    lines.append("# and of the usage on the layers below and above, all over capacity, and fF per pin")
    for term in TERMS:
        for name in (f"{term}_c", f"{term}_usage"):
            lines.append(f"set {name} {{{' '.join(f'{layer} {value:.5E}' for layer, value in terms[name].items())}}}")
    lines.append(f"set pin_c {terms['pin_c']:.5E}")
    with open(path, "w") as fragment:
        fragment.write("\n".join(lines) + "\n")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Fit the global-route capacitance estimate to extraction and check it per net.")
    parser.add_argument("--level", required=True, choices=["pfe_channel", "pfe_top"])
    parser.add_argument("--routed", help="routed database (default build/LEVEL/5_2_route.odb)")
    parser.add_argument("--spef", help="its extraction (default build/LEVEL/5_2_route.spef)")
    parser.add_argument("--grt", help="global-route database (default build/LEVEL/5_1_grt.odb)")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--rc", help="check these values instead of fitting")
    parser.add_argument("--run", help="name of the run that built the databases, for the generated files")
    parser.add_argument("--out", help="default build/rcfit/LEVEL")
    args = parser.parse_args()
    # paths inside the checkout are given from its root, others in full
    for name in ("routed", "spef", "grt", "kit", "rc", "out"):
        if getattr(args, name):
            path = os.path.abspath(getattr(args, name))
            setattr(args, name, os.path.relpath(path, ROOT) if not os.path.relpath(path, ROOT).startswith("..") else path)
    os.chdir(ROOT)
    routed = args.routed or f"build/{args.level}/5_2_route.odb"
    spef = args.spef or f"build/{args.level}/5_2_route.spef"
    grt = args.grt or f"build/{args.level}/5_1_grt.odb"
    out = args.out or f"build/rcfit/{args.level}"

    # the extraction and the values to check are read first, so that a bad one fails before any tool runs
    if not os.path.isfile(spef):
        raise Failure(f"{spef} does not exist")
    start = time.monotonic()
    extracted = read_spef(spef)
    print(f"rc_fit: {len(extracted)} nets in {spef}, read in {time.monotonic() - start:.0f} s")
    if args.rc:
        if not os.path.isfile(args.rc):
            raise Failure(f"{args.rc} does not exist")
        fitted_layers, fitted_vias, fitted_terms = read_fragment(args.rc)
    for path in [routed, grt, args.kit]:
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
    kit_layers, kit_vias, kit_terms = read_kit(args.kit, args.level)
    os.makedirs(out, exist_ok=True)

    run_openroad("routed", routed, f"{out}/routed_nets.tsv", f"{out}/routed.log", args.kit, args.level)
    routed_nets = read_table(f"{out}/routed_nets.tsv")
    missing = [net for net in routed_nets if net not in extracted]
    if len(missing) > 0.01 * len(routed_nets):
        raise Failure(f"{len(missing)} of {len(routed_nets)} routed nets are not in {spef}, for example {missing[0]}")

    # only the long nets that the check counts take part
    long_nets = [net for net, row in routed_nets.items()
                 if net in extracted and extracted[net][0] > 0 and sum(row[layer] for layer in LAYERS) > MIN_LENGTH_UM]
    if len(long_nets) < MIN_NETS:
        raise Failure(f"{len(long_nets)} routed nets in {routed} are longer than {MIN_LENGTH_UM:g} um, too few to fit")
    wire_rows = [routed_nets[net] for net in long_nets]
    wire_caps = [extracted[net][0] for net in long_nets]
    # a layer with a sliver of the wire would take any value, so it keeps the flow's
    layer_length = {layer: sum(row[layer] for row in wire_rows) for layer in LAYERS}
    used = [layer for layer in LAYERS if layer_length[layer] >= MIN_LAYER_SHARE * sum(layer_length.values())]
    kept = [layer for layer in LAYERS if layer not in used]

    run_openroad("estimate", grt, f"{out}/grt_lengths.tsv", f"{out}/grt_lengths.log", args.kit, args.level)
    grt_table = read_table(f"{out}/grt_lengths.tsv")
    # the route stage renames a net that shares an instance's name (the split clock nets) to NAME_net, and the
    # global-route database still has it under NAME
    grt_names = {net: net if net in grt_table else net[:-len("_net")] for net in long_nets
                 if net in grt_table or (net.endswith("_net") and net[:-len("_net")] in grt_table
                                         and net[:-len("_net")] not in routed_nets)}
    grt_nets = {net: grt_table[name] for net, name in grt_names.items()}
    common = [net for net in long_nets if net in grt_nets]
    if len(common) < 0.95 * len(long_nets):
        raise Failure(f"{len(long_nets) - len(common)} of {len(long_nets)} long nets of {routed} are not in {grt}")
    renamed = sum(1 for net in common if grt_names[net] != net)
    training = [index for index, net in enumerate(common) if half_of(net) == 0]
    if len(training) < MIN_NETS or len(common) - len(training) < MIN_NETS:
        raise Failure(f"{len(training)} and {len(common) - len(training)} nets in the two halves, too few to fit and check")
    targets = [extracted[net][0] for net in common]
    usage = {term: mean_usage(grt_nets, [common[index] for index in training], used, column)
             for term, column in TERMS.items()}
    rows = model_rows(grt_nets, common, used, usage)
    ground_columns = [f"grt_{layer}" for layer in used]
    term_columns = [f"{name}_{sign}" for name in [f"{term}_{layer}" for term in TERMS for layer in used] + ["pins"]
                    for sign in ("up", "down")]
    training_rows = [rows[index] for index in training]
    training_targets = [targets[index] for index in training]

    # per layer alone, as the estimator carries it, for comparison
    alone = robust_fit(training_rows, training_targets, ground_columns)
    alone_estimates = [sum(alone.get(column, 0.0) * row[column] for column in ground_columns) for row in rows]

    if args.rc:
        fragment = args.rc
    else:
        # per layer on the global router's lengths, which the estimator multiplies, then per net the terms by the
        # gcells that the net's guides cover against the level's mean, and a term per pin, all on half 0 of the nets
        capacitance = robust_fit(training_rows, training_targets, ground_columns + term_columns)
        wire_capacitance = fit(wire_rows, wire_caps, used)

        # the extraction gives each via the kit's resistance (17.2 ohm on V1 to V3 on run P21), which this fit per
        # layer of wire takes in with the wire's own, and the vias keep the kit's values
        resistive = [net for net in long_nets if extracted[net][1] > 0]
        resistance = fit([routed_nets[net] for net in resistive], [extracted[net][1] for net in resistive], used)

        fitted_layers = {layer: (resistance.get(layer, kit_layers[layer][0]),
                                 capacitance.get(f"grt_{layer}", kit_layers[layer][1]))
                         if layer in used else kit_layers[layer] for layer in LAYERS}
        fitted_vias = kit_vias
        signed = {name: capacitance.get(f"{name}_up", 0.0) - capacitance.get(f"{name}_down", 0.0)
                  for name in [f"{term}_{layer}" for term in TERMS for layer in used] + ["pins"]}
        fitted_terms = {"pin_c": signed["pins"]}
        for term in TERMS:
            fitted_terms[f"{term}_c"] = {layer: signed[f"{term}_{layer}"] for layer in used}
            fitted_terms[f"{term}_usage"] = usage[term]
        fragment = f"{out}/layer_rc.tcl"
        label = f" (run {args.run})" if args.run else ""
        source_line = (f"# generated by scripts/rc_fit.py from {spef}{label} at global route on {grt},"
                       f" spef sha256 {digest(spef)}, fitted on half 0 of the nets")
        notes = [f"# {' '.join(kept)} carry under {100 * MIN_LAYER_SHARE:g}% of the wire on {args.level}, so they keep the flow's values"] if kept else []
        write_fragment(fragment, source_line, fitted_layers, fitted_vias, fitted_terms, notes)

    # the estimator's own figure with each set of values, and the per-net terms on top
    run_openroad("estimate", grt, f"{out}/grt_estimate.tsv", f"{out}/grt_estimate.log", args.kit, args.level,
                 fragment=os.path.abspath(fragment))
    estimate_table = read_table(f"{out}/grt_estimate.tsv")
    estimates = {net: estimate_table[grt_names[net]] for net in common if grt_names[net] in estimate_table}
    checked = [net for net in common if net in estimates]
    held_out = [net for net in checked if half_of(net) == 1]
    if len(held_out) < MIN_NETS:
        raise Failure(f"{len(held_out)} nets of half 1 have an estimate in {out}/grt_estimate.tsv, too few to check")
    kit_values = {net: estimates[net]["kit_ff"] + terms_estimate(estimates[net], kit_terms) for net in checked}
    fit_values = {net: estimates[net]["fit_ff"] + terms_estimate(estimates[net], fitted_terms) for net in checked}
    alone_values = dict(zip(common, alone_estimates))

    # extraction's own coupling on a ground fit, the most that the global route's lengths allow
    grounds = [extracted[common[index]][0] - extracted[common[index]][2] for index in training]
    bound_columns = ground_columns + ["pins_up", "pins_down"]
    ground = fit(training_rows, grounds, bound_columns,
                 [value ** 2 / target ** 2 for target, value in zip(training_targets, grounds)])
    bound_values = {net: sum(ground.get(column, 0.0) * row[column] for column in bound_columns) + extracted[net][2]
                    for net, row in zip(common, rows)}

    title = "checked" if args.rc else "fitted"
    shares = []
    for name, values in (("flow", kit_values), ("per layer alone", alone_values), (title, fit_values),
                         ("bound, with the extracted coupling", bound_values)):
        inside, total = share_within([(values[net], extracted[net][0]) for net in checked])
        held_inside, held_total = share_within([(values[net], extracted[net][0]) for net in held_out])
        errors = [values[net] / extracted[net][0] - 1 for net in checked]
        low, middle, high = quantiles(errors)
        shares.append((name, inside, total, held_inside / held_total, middle, low, high))

    # per-net diagnosis
    with open(f"{out}/nets.tsv", "w") as table:
        table.write("\t".join(["net", "half", "type", "pins", "routed_um", "grt_um", "vias", "extracted_ff", "coupling_ff",
                               "kit_ff", f"{title}_ff"]) + "\n")
        for net in checked:
            row = routed_nets[net]
            table.write("\t".join([net, f"{half_of(net)}", row["type"], f"{estimates[net]['pins']:.0f}",
                                   f"{sum(row[layer] for layer in LAYERS):.2f}",
                                   f"{sum(estimates[net][f'grt_{layer}'] for layer in LAYERS):.2f}",
                                   f"{sum(row[f'V{number}'] for number in range(1, 8)):.0f}",
                                   f"{extracted[net][0]:.4f}", f"{extracted[net][2]:.4f}",
                                   f"{kit_values[net]:.4f}", f"{fit_values[net]:.4f}"]) + "\n")
    routed_length = {net: sum(routed_nets[net][layer] for layer in LAYERS) for net in checked}
    diagnosis = [
        ("Global-route length / routed length",
         [sum(estimates[net][f"grt_{layer}"] for layer in LAYERS) / routed_length[net] for net in checked], "{:.3f}"),
        ("Vias per routed um",
         [sum(routed_nets[net][f"V{number}"] for number in range(1, 8)) / routed_length[net] for net in checked], "{:.2f}"),
        ("Coupling share of the extracted C", [extracted[net][2] / extracted[net][0] for net in checked], "{:.2f}"),
        ("Extracted C per routed um (fF/um)", [extracted[net][0] / routed_length[net] for net in checked], "{:.3f}"),
    ]

    # tables
    rows_out = []
    for layer in LAYERS:
        kit_r, kit_c = kit_layers[layer]
        new_r, new_c = fitted_layers[layer]
        row = [layer, f"{kit_r * 1e3:.1f}", f"{new_r * 1e3:.1f}", f"{kit_c:.4f}", f"{new_c:.4f}",
               f"{sum(routed_nets[net][layer] for net in checked):.0f}",
               f"{sum(estimates[net][f'grt_{layer}'] for net in checked):.0f}"]
        if not args.rc:
            row.append(f"{wire_capacitance[layer]:.4f}" if layer in wire_capacitance else "-")
        rows_out.append(row)
    header = ["Layer", "R flow (ohm/um)", f"R {title}", "C flow (fF/um)", f"C {title}", "Routed um", "Global-route um"]
    term_rows = [[layer] + [f"{fitted_terms[f'{term}_{kind}'][layer]:{form}}" for term in TERMS
                            for kind, form in (("c", "+.4f"), ("usage", ".3f"))]
                 for layer in LAYERS if all(layer in fitted_terms[f"{term}_c"] for term in TERMS)]
    if not args.rc:
        header.append("C on routed wires")
    heading = f"RC fit of {args.level}"
    lines = [heading, "=" * len(heading), ""]
    lines.append(f"Extraction {spef}, routed database {routed}, estimate at global route on {grt}"
                 f"{f' (run {args.run})' if args.run else ''}. Values from {fragment}.")
    lines.append("")
    lines += list_table(header, rows_out)
    lines.append("")
    if term_rows:
        lines += list_table(["Layer", "Usage (fF/um)", "Mean", "Other runs (fF/um)", "Mean", "Usage below and above (fF/um)",
                             "Mean"], term_rows)
        lines.append("")
    lines.append(f"Each pin adds {fitted_terms['pin_c']:+.4f} fF with the {title} values and {kit_terms['pin_c']:+.4f} fF"
                 f" with the flow's.")
    lines.append("")
    lines += list_table(["Values", f"Nets over {MIN_LENGTH_UM:g} um", f"Within {100 * TOLERANCE:g}%", "Share",
                         "Share of half 1", "Median error", "10% / 90% error"],
                        [[name, f"{total}", f"{inside}", f"{100.0 * inside / total:.1f}%", f"{100 * held:.1f}%",
                          f"{100 * middle:+.1f}%", f"{100 * low:+.1f}% / {100 * high:+.1f}%"]
                         for name, inside, total, held, middle, low, high in shares])
    lines.append("")
    lines += list_table(["Per net", "10%", "Median", "90%"],
                        [[name] + [form.format(value) for value in quantiles(values)] for name, values, form in diagnosis])
    lines.append("")
    lines.append(f"A net's length is its routed length, and its capacitance is the extraction's total to ground and to"
                 f" other nets, without pins. {len(long_nets) - len(checked)} long nets of the routed database are"
                 f" missing at global route, and {renamed} were found there under the name they had before the route"
                 f" stage renamed them. Values are fitted on half 0 of the nets ({len(training)}) and checked on all"
                 f" of them and on half 1 ({len(held_out)}), the halves being fixed by a hash of the net's name.")
    if kept and not args.rc:
        lines.append(f"{', '.join(kept)} carry under {100 * MIN_LAYER_SHARE:g}% of the wire and keep the flow's values.")
    with open(f"{out}/rc_fit.rst", "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # the nets that the values were not fitted on must pass as well as all of them
    inside, total = share_within([(fit_values[net], extracted[net][0]) for net in checked])
    held_inside, held_total = share_within([(fit_values[net], extracted[net][0]) for net in held_out])
    share = min(inside / total, held_inside / held_total)
    verdict = "pass" if share >= REQUIRED_SHARE else "FAIL"
    print(f"{verdict} {100 * inside / total:.1f}% of {total} nets over {MIN_LENGTH_UM:g} um and"
          f" {100 * held_inside / held_total:.1f}% of the {held_total} in half 1 are within {100 * TOLERANCE:g}%"
          f" with the {title} values, {100 * REQUIRED_SHARE:g}% needed")
    return 0 if share >= REQUIRED_SHARE else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)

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

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CAP_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RES_UNITS = {"OHM": 1e-3, "KOHM": 1.0}


class Failure(Exception):
    pass


def name_of(text):
    return text.replace("\\", "")


def read_spef(path):
    """{net: (wire capacitance fF, summed resistance kOhm)}"""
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
                nets[net] = [total, 0.0]
                section = None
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


def read_kit(path):
    with open(path) as kit:
        text = kit.read()
    layer_match = re.search(r"^set kit\(layer_rc\) \{(.*)\}$", text, re.M)
    via_match = re.search(r"^set kit\(via_rc\) \{(.*)\}$", text, re.M)
    if not layer_match or not via_match:
        raise Failure(f"{path} has no kit(layer_rc) or kit(via_rc)")
    layers = {layer: (float(r), float(c)) for layer, r, c in re.findall(r"(\S+) \{(\S+) (\S+)\}", layer_match[1])}
    fields = via_match[1].split()
    vias = {fields[index]: float(fields[index + 1]) for index in range(0, len(fields), 2)}
    return layers, vias


def read_fragment(path):
    layers = {}
    vias = {}
    with open(path) as fragment:
        for line in fragment:
            if match := re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line):
                layers[match[1]] = (float(match[2]), float(match[3]))
            elif match := re.match(r"set_layer_rc -via (\S+) -resistance (\S+)", line):
                vias[match[1]] = float(match[2])
    if not layers:
        raise Failure(f"{path} sets no layer rc")
    return layers, vias


def fit(rows, targets, columns):
    """Non-negative least squares on the relative error, by coordinate descent on the normal equations."""
    size = len(columns)
    normal = [[0.0] * size for _ in range(size)]
    right = [0.0] * size
    for row, target in zip(rows, targets):
        weight = 1.0 / target ** 2
        values = [row[column] for column in columns]
        for i in range(size):
            right[i] += weight * values[i] * target
            for j in range(size):
                normal[i][j] += weight * values[i] * values[j]
    solution = [0.0] * size
    for _ in range(20000):
        largest_step = 0.0
        for i in range(size):
            if normal[i][i] <= 0:
                continue
            rest = sum(normal[i][j] * solution[j] for j in range(size) if j != i)
            value = max(0.0, (right[i] - rest) / normal[i][i])
            largest_step = max(largest_step, abs(value - solution[i]) / max(abs(value), 1e-12))
            solution[i] = value
        if largest_step < 1e-10:
            break
    return {column: solution[index] for index, column in enumerate(columns) if normal[index][index] > 0}


def share_within(pairs):
    inside = sum(1 for estimate, extracted in pairs if abs(estimate - extracted) <= TOLERANCE * extracted)
    return inside, len(pairs)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def run_openroad(step, database, out, log, kit, fragment=None):
    env = dict(os.environ, STEP=step, DATABASE=database, OUT=out, KIT_DIR=os.path.dirname(kit))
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


def write_fragment(path, source_line, layers, vias, notes):
    lines = [source_line] + notes
    for layer in LAYERS:
        resistance, capacitance = layers[layer]
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    for via, resistance in vias.items():
        lines.append(f"set_layer_rc -via {via} -resistance {resistance:.3E}")
    with open(path, "w") as fragment:
        fragment.write("\n".join(lines) + "\n")


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire R and C to extraction and check the global-route estimate.")
    parser.add_argument("--level", required=True, choices=["pfe_channel", "pfe_top"])
    parser.add_argument("--routed", help="routed database (default build/LEVEL/5_2_route.odb)")
    parser.add_argument("--spef", help="its extraction (default build/LEVEL/5_2_route.spef)")
    parser.add_argument("--grt", help="global-route database (default build/LEVEL/5_1_grt.odb)")
    parser.add_argument("--kit", default="build/kit/kit.tcl")
    parser.add_argument("--rc", help="check these set_layer_rc values instead of fitting")
    parser.add_argument("--run", help="name of the run that built the databases, for the generated files")
    parser.add_argument("--out", help="default build/rcfit/LEVEL")
    args = parser.parse_args()
    for name in ("routed", "spef", "grt", "kit", "rc", "out"):
        if getattr(args, name):
            setattr(args, name, os.path.relpath(os.path.abspath(getattr(args, name)), ROOT))
    os.chdir(ROOT)
    routed = args.routed or f"build/{args.level}/5_2_route.odb"
    spef = args.spef or f"build/{args.level}/5_2_route.spef"
    grt = args.grt or f"build/{args.level}/5_1_grt.odb"
    out = args.out or f"build/rcfit/{args.level}"

    # the extraction is read first, so that a bad one fails before any tool runs
    if not os.path.isfile(spef):
        raise Failure(f"{spef} does not exist")
    start = time.monotonic()
    extracted = read_spef(spef)
    print(f"rc_fit: {len(extracted)} nets in {spef}, read in {time.monotonic() - start:.0f} s")
    for path in [routed, grt, args.kit] + ([args.rc] if args.rc else []):
        if not os.path.isfile(path):
            raise Failure(f"{path} does not exist")
    kit_layers, kit_vias = read_kit(args.kit)
    os.makedirs(out, exist_ok=True)

    run_openroad("routed", routed, f"{out}/routed_nets.tsv", f"{out}/routed.log", args.kit)
    routed_nets = read_table(f"{out}/routed_nets.tsv")
    missing = [net for net in routed_nets if net not in extracted]
    if len(missing) > 0.01 * len(routed_nets):
        raise Failure(f"{len(missing)} of {len(routed_nets)} routed nets are not in {spef}, for example {missing[0]}")

    # fit on the long nets that the check counts, on their relative error
    long_nets = [net for net, row in routed_nets.items()
                 if net in extracted and extracted[net][0] > 0 and sum(row[layer] for layer in LAYERS) > MIN_LENGTH_UM]
    if len(long_nets) < MIN_NETS:
        raise Failure(f"{len(long_nets)} routed nets in {routed} are longer than {MIN_LENGTH_UM:g} um, too few to fit")
    wire_rows = [routed_nets[net] for net in long_nets]
    wire_caps = [extracted[net][0] for net in long_nets]
    # a layer with a sliver of the wire would take any value, so it keeps the kit's
    layer_length = {layer: sum(row[layer] for row in wire_rows) for layer in LAYERS}
    used = [layer for layer in LAYERS if layer_length[layer] >= MIN_LAYER_SHARE * sum(layer_length.values())]
    kept = [layer for layer in LAYERS if layer not in used]

    if args.rc:
        fitted_layers, fitted_vias = read_fragment(args.rc)
        fragment = args.rc
    else:
        run_openroad("estimate", grt, f"{out}/grt_lengths.tsv", f"{out}/grt_lengths.log", args.kit)
        grt_nets = read_table(f"{out}/grt_lengths.tsv")
        common = [net for net in long_nets if net in grt_nets]
        grt_rows = [{layer: grt_nets[net][f"grt_{layer}"] for layer in LAYERS} for net in common]
        grt_caps = [extracted[net][0] for net in common]
        # capacitance is fitted on the global router's lengths, which the estimate multiplies and which run
        # longer than the routed wires; the fit on routed wires is only shown
        capacitance = fit(grt_rows, grt_caps, used)
        wire_capacitance = fit(wire_rows, wire_caps, used)

        # OpenRCX gives vias no resistance, so the wire alone is fitted and vias keep the kit's values
        resistive = [net for net in long_nets if extracted[net][1] > 0]
        resistance = fit([routed_nets[net] for net in resistive], [extracted[net][1] for net in resistive], used)

        fitted_layers = {layer: (resistance.get(layer, kit_layers[layer][0]), capacitance.get(layer, kit_layers[layer][1]))
                         if layer in used else kit_layers[layer] for layer in LAYERS}
        fitted_vias = kit_vias
        fragment = f"{out}/layer_rc.tcl"
        label = f" (run {args.run})" if args.run else ""
        source_line = (f"# generated by scripts/rc_fit.py from {spef}{label} at global route on {grt},"
                       f" spef sha256 {digest(spef)}")
        notes = [f"# {' '.join(kept)} carry under {100 * MIN_LAYER_SHARE:g}% of the wire on {args.level}, so they keep the kit's values"] if kept else []
        write_fragment(fragment, source_line, fitted_layers, fitted_vias, notes)

    run_openroad("estimate", grt, f"{out}/grt_estimate.tsv", f"{out}/grt_estimate.log", args.kit,
                 fragment=os.path.abspath(fragment))
    estimates = read_table(f"{out}/grt_estimate.tsv")
    checked = [net for net in long_nets if net in estimates]
    dropped = len(long_nets) - len(checked)
    if len(checked) < 0.95 * len(long_nets):
        raise Failure(f"{dropped} of {len(long_nets)} long nets of {routed} are not in {grt}")
    kit_inside, total = share_within([(estimates[net]["kit_ff"], extracted[net][0]) for net in checked])
    fit_inside, _ = share_within([(estimates[net]["fit_ff"], extracted[net][0]) for net in checked])
    kit_errors = [estimates[net]["kit_ff"] / extracted[net][0] - 1 for net in checked]
    fit_errors = [estimates[net]["fit_ff"] / extracted[net][0] - 1 for net in checked]

    # table
    title = "checked" if args.rc else "fitted"
    rows = []
    for layer in LAYERS:
        kit_r, kit_c = kit_layers[layer]
        new_r, new_c = fitted_layers[layer]
        row = [layer, f"{kit_r * 1e3:.1f}", f"{new_r * 1e3:.1f}", f"{kit_c:.4f}", f"{new_c:.4f}"]
        if not args.rc:
            row.append(f"{wire_capacitance[layer]:.4f}" if layer in wire_capacitance else "-")
        rows.append(row)
    header = ["Layer", "R kit (ohm/um)", f"R {title}", "C kit (fF/um)", f"C {title}"]
    if not args.rc:
        header.append("C on routed wires")
    lines = [f"RC fit of {args.level}", "=" * len(f"RC fit of {args.level}"), ""]
    lines.append(f"Extraction {spef}, routed database {routed}, estimate at global route on {grt}"
                 f"{f' (run {args.run})' if args.run else ''}. Values from {fragment}.")
    lines.append("")
    lines += list_table(header, rows)
    lines.append("")
    share_rows = []
    for name, inside, errors in (("kit", kit_inside, kit_errors), (title, fit_inside, fit_errors)):
        share_rows.append([name, f"{total}", f"{inside}", f"{100.0 * inside / total:.1f}%",
                           f"{100 * statistics.median(errors):+.1f}%",
                           f"{100 * statistics.quantiles(errors, n=20)[0]:+.1f}% / {100 * statistics.quantiles(errors, n=20)[-1]:+.1f}%"])
    lines += list_table(["Values", f"Nets over {MIN_LENGTH_UM:g} um", f"Within {100 * TOLERANCE:g}%", "Share",
                         "Median error", "5% / 95% error"], share_rows)
    lines.append("")
    lines.append(f"A net's length is its routed length, and its capacitance excludes pins. "
                 f"{dropped} long nets of the routed database are missing at global route.")
    if kept and not args.rc:
        lines.append(f"{', '.join(kept)} carry under {100 * MIN_LAYER_SHARE:g}% of the wire and keep the kit's values.")
    with open(f"{out}/rc_fit.rst", "w") as table:
        table.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    share = fit_inside / total
    verdict = "pass" if share >= REQUIRED_SHARE else "FAIL"
    print(f"{verdict} {100 * share:.1f}% of {total} nets over {MIN_LENGTH_UM:g} um are within {100 * TOLERANCE:g}%"
          f" with the {title} values, {100 * REQUIRED_SHARE:g}% needed")
    return 0 if share >= REQUIRED_SHARE else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)

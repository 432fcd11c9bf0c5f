#!/usr/bin/env python3
"""Wire model fit"""

import argparse
import csv
import math
import os
import re
import sys

import numpy


class InputError(Exception):
    pass


CAPACITANCE_SCALE = {"FF": 1.0, "PF": 1e3, "NF": 1e6, "UF": 1e9}
RESISTANCE_SCALE = {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}
NET_SECTIONS = {"*CONN", "*CAP", "*RES", "*INDUC"}


def progress(message):
    print(f"wire_fit: {message}", flush=True)


def parse_value(text, where):
    # Take the typical value of a min:typ:max triple
    parts = text.split(":")
    if len(parts) not in (1, 3):
        raise InputError(f"{where}: cannot read value {text!r}")
    try:
        values = [float(part) for part in parts]
    except ValueError:
        raise InputError(f"{where}: cannot read value {text!r}") from None
    return values[len(values) // 2]


def plain_name(name):
    return name.replace("\\", "")


def read_spef(path):
    """Return total capacitance (fF) and summed resistance (kohm) of each net, by plain name."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    name_map = {}
    capacitance = {}
    resistance = {}
    net = None
    section = None
    header = False
    nets_without_res = 0
    res_sections = 0
    capacitance_scale = None
    resistance_scale = None

    def resolve(token, where):
        if token.startswith("*"):
            if token[1:].isdigit():
                if token not in name_map:
                    raise InputError(f"{where}: {token} is not in the name map")
                return name_map[token]
        return plain_name(token)

    def close_net(where):
        if net is not None:
            raise InputError(f"{where}: net {net} has no *END")

    with open(path, encoding="utf-8") as spef:
        for line_number, line in enumerate(spef, 1):
            where = f"{path}:{line_number}"
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            fields = text.split()
            keyword = fields[0]
            if not header:
                if keyword != "*SPEF":
                    raise InputError(f"{where}: expected *SPEF, found {keyword!r}")
                header = True
                continue
            if keyword == "*D_NET":
                close_net(where)
                if len(fields) != 3:
                    raise InputError(f"{where}: cannot read {text!r}")
                if capacitance_scale is None or resistance_scale is None:
                    raise InputError(f"{where}: *C_UNIT or *R_UNIT missing before the first net")
                net = resolve(fields[1], where)
                capacitance[net] = parse_value(fields[2], where) * capacitance_scale
                resistance[net] = 0.0
                section = None
                has_res = False
                continue
            if keyword == "*END":
                if net is None:
                    raise InputError(f"{where}: *END outside a net")
                if not has_res:
                    del resistance[net]
                    nets_without_res += 1
                net = None
                section = None
                continue
            if net is not None:
                if keyword in NET_SECTIONS:
                    section = keyword
                    if keyword == "*RES":
                        has_res = True
                        res_sections += 1
                    continue
                if section == "*CONN":
                    if keyword not in ("*I", "*P", "*N"):
                        raise InputError(f"{where}: cannot read connection {text!r}")
                    continue
                if section == "*CAP":
                    if len(fields) not in (3, 4) or not keyword.isdigit():
                        raise InputError(f"{where}: cannot read capacitance {text!r}")
                    parse_value(fields[-1], where)
                    continue
                if section == "*RES":
                    if len(fields) != 4 or not keyword.isdigit():
                        raise InputError(f"{where}: cannot read resistance {text!r}")
                    resistance[net] += parse_value(fields[3], where) * resistance_scale
                    continue
                if section == "*INDUC":
                    continue
                raise InputError(f"{where}: unexpected {text!r} in net {net}")
            if section == "*NAME_MAP":
                if re.fullmatch(r"\*\d+", keyword) and len(fields) == 2:
                    name_map[keyword] = plain_name(fields[1])
                    continue
                section = None
            if section == "*PORTS":
                if len(fields) >= 2 and fields[1] in ("I", "O", "B"):
                    continue
                section = None
            if keyword in ("*NAME_MAP", "*PORTS"):
                section = keyword
                continue
            if keyword in ("*C_UNIT", "*R_UNIT", "*T_UNIT", "*L_UNIT"):
                if len(fields) != 3:
                    raise InputError(f"{where}: cannot read {text!r}")
                if keyword == "*C_UNIT":
                    if fields[2].upper() not in CAPACITANCE_SCALE:
                        raise InputError(f"{where}: unknown capacitance unit {fields[2]}")
                    capacitance_scale = float(fields[1]) * CAPACITANCE_SCALE[fields[2].upper()]
                if keyword == "*R_UNIT":
                    if fields[2].upper() not in RESISTANCE_SCALE:
                        raise InputError(f"{where}: unknown resistance unit {fields[2]}")
                    resistance_scale = float(fields[1]) * RESISTANCE_SCALE[fields[2].upper()]
                continue
            # Stop on pin capacitance in the net totals, since the fit takes them as wire capacitance alone
            if keyword == "*DESIGN_FLOW":
                flow = " ".join(fields[1:]).replace('"', "")
                if "PIN_CAP" in flow and "PIN_CAP NONE" not in flow:
                    raise InputError(f"{where}: net totals include pin capacitance ({text})")
                continue
            if keyword in ("*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION",
                           "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*POWER_NETS", "*GROUND_NETS"):
                continue
            raise InputError(f"{where}: cannot read {text!r}")
    close_net(f"{path}: end of file")
    if not header:
        raise InputError(f"{path} is empty")
    if not capacitance:
        raise InputError(f"{path} has no *D_NET section")
    if res_sections == 0:
        raise InputError(f"{path} has no *RES section")
    progress(f"{path}: {len(capacitance)} nets, {len(name_map)} mapped names, {nets_without_res} nets without *RES")
    return capacitance, resistance


def read_csv(path, required):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        if reader.fieldnames is None:
            raise InputError(f"{path} is empty")
        missing = [column for column in required if column not in reader.fieldnames]
        if missing:
            raise InputError(f"{path}: columns {', '.join(missing)} missing")
        rows = list(reader)
    if not rows:
        raise InputError(f"{path} has no rows")
    return reader.fieldnames, rows


def number(row, column, path):
    try:
        return float(row[column])
    except (TypeError, ValueError):
        raise InputError(f"{path}: cannot read {column} = {row.get(column)!r}") from None


def read_platform_rc(path):
    """Return {layer: (resistance kohm/um, capacitance fF/um)} and {cut layer: resistance kohm} from set_layer_rc lines."""
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    layers = {}
    vias = {}
    with open(path) as file:
        for line_number, line in enumerate(file, 1):
            where = f"{path}:{line_number}"
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "set_wire_rc":
                continue
            options = dict(zip(words[1::2], words[2::2]))
            if words[0] != "set_layer_rc" or len(words) % 2 == 0:
                raise InputError(f"{where}: cannot read {text!r}")
            try:
                if "-via" in options and "-resistance" in options:
                    vias[options["-via"]] = float(options["-resistance"])
                elif "-layer" in options and "-resistance" in options and "-capacitance" in options:
                    layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
                else:
                    raise InputError(f"{where}: cannot read {text!r}")
            except ValueError:
                raise InputError(f"{where}: cannot read {text!r}") from None
    if not layers:
        raise InputError(f"{path} has no set_layer_rc line")
    return layers, vias


def fit(columns, values, reference, eligible, weights):
    """Fit one value a column by weighted least squares; the others, and any that fit at or below zero, keep the reference."""
    free = [k for k in range(columns.shape[1]) if eligible[k]]
    while True:
        fixed = [k for k in range(columns.shape[1]) if k not in free]
        known = columns[:, fixed] @ reference[fixed]
        if not free:
            return {}
        solution, *_ = numpy.linalg.lstsq(columns[:, free] * weights[:, None], (values - known) * weights, rcond=None)
        if (solution > 0).all():
            return dict(zip(free, solution))
        free = [k for k, value in zip(free, solution) if value > 0]


def merged(fitted, reference):
    model = reference.copy()
    for k, value in fitted.items():
        model[k] = value
    return model


def error_figures(prediction, values):
    relative = (prediction - values) / values
    return prediction.sum() / values.sum(), math.sqrt(float(numpy.mean(relative ** 2)))


def print_slack_summary(folder):
    summary_path = os.path.join(folder, "timing_summary.csv")
    _, summary = read_csv(summary_path, ["estimate", "wns_ps", "tns_ps", "violating_endpoints"])
    if sorted(row["estimate"] for row in summary) != ["extracted", "global_route", "placement"]:
        raise InputError(f"{summary_path}: expected one row each for placement, global_route and extracted")
    print()
    print(f"{'estimate':<14}{'WNS ps':>10}{'TNS ps':>14}{'violating':>11}")
    for row in summary:
        print(f"{row['estimate']:<14}{number(row, 'wns_ps', summary_path):>10.1f}"
              f"{number(row, 'tns_ps', summary_path):>14.1f}{int(number(row, 'violating_endpoints', summary_path)):>11d}")

    slack_path = os.path.join(folder, "endpoint_slack.csv")
    _, endpoints = read_csv(slack_path, ["endpoint", "placement_ps", "global_route_ps", "extracted_ps"])
    print()
    print(f"Setup slack at the {len(endpoints)} worst extracted endpoints, estimate minus extracted:")
    print(f"{'estimate':<14}{'mean ps':>10}{'mean abs ps':>13}{'worst ps':>10}  worst endpoint")
    for estimate in ("placement", "global_route"):
        differences = []
        for row in endpoints:
            extracted = number(row, "extracted_ps", slack_path)
            estimated = number(row, f"{estimate}_ps", slack_path)
            if math.isfinite(estimated):
                differences.append((estimated - extracted, row["endpoint"]))
        if not differences:
            raise InputError(f"{slack_path}: no finite {estimate} slack")
        worst = max(differences, key=lambda item: abs(item[0]))
        mean = sum(item[0] for item in differences) / len(differences)
        mean_absolute = sum(abs(item[0]) for item in differences) / len(differences)
        print(f"{estimate:<14}{mean:>10.1f}{mean_absolute:>13.1f}{worst[0]:>10.1f}  {worst[1]}")

    paths_path = os.path.join(folder, "worst_paths.csv")
    _, nets = read_csv(paths_path, ["path", "endpoint", "slack_ps", "net", "placement_fF", "global_route_fF", "extracted_fF", "routed_um"])
    print()
    print("Wire capacitance along the worst extracted paths:")
    print(f"{'path':<6}{'slack ps':>10}{'nets':>6}{'placement fF':>14}{'global fF':>11}{'extracted fF':>14}{'routed um':>11}  endpoint")
    paths = {}
    for row in nets:
        entry = paths.setdefault(row["path"], [row["endpoint"], number(row, "slack_ps", paths_path), 0, 0.0, 0.0, 0.0, 0.0])
        entry[2] += 1
        for offset, column in enumerate(("placement_fF", "global_route_fF", "extracted_fF", "routed_um")):
            entry[3 + offset] += number(row, column, paths_path)
    for path, (endpoint, slack, count, placement, global_route, extracted, routed) in paths.items():
        print(f"{path:<6}{slack:>10.1f}{count:>6d}{placement:>14.2f}{global_route:>11.2f}{extracted:>14.2f}{routed:>11.1f}  {endpoint}")

    capacitance_path = os.path.join(folder, "net_capacitance.csv")
    _, rows = read_csv(capacitance_path, ["net", "placement_fF", "global_route_fF", "extracted_fF"])
    totals = [sum(number(row, column, capacitance_path) for row in rows) for column in ("placement_fF", "global_route_fF", "extracted_fF")]
    print()
    print(f"Wire capacitance of all {len(rows)} nets: placement {totals[0]:.1f} fF, global route {totals[1]:.1f} fF, extracted {totals[2]:.1f} fF")


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire resistance and capacitance to an extracted SPEF.")
    parser.add_argument("folder", help="output folder of wire_correlation.tcl; the fitted Tcl file is written there too")
    parser.add_argument("spef", help="extracted SPEF of the same routed database")
    parser.add_argument("--rc", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/setRC.tcl"),
                        help="platform's per-layer RC (set_layer_rc lines)")
    parser.add_argument("--min-length", type=float, default=10.0, help="shortest net in the fit, um")
    parser.add_argument("--min-share", type=float, default=0.01, help="smallest share of the fitted length for a layer to be fitted")
    parser.add_argument("--min-nets", type=int, default=20, help="fewest nets with 1 um or more on a layer for it to be fitted")
    arguments = parser.parse_args()

    # Read the inputs
    platform, platform_vias = read_platform_rc(arguments.rc)
    progress(f"{arguments.rc}: {len(platform)} layers, {len(platform_vias)} vias")
    length_path = os.path.join(arguments.folder, "wire_length.csv")
    columns, rows = read_csv(length_path, ["net", "type", "total_um"])
    layers = [column[:-3] for column in columns if re.fullmatch(r"M\d+_um", column)]
    cuts = [column[:-5] for column in columns if re.fullmatch(r"V\d+_vias", column)]
    if not layers:
        raise InputError(f"{length_path}: no layer column")
    unknown = [name for name in layers if name not in platform] + [name for name in cuts if name not in platform_vias]
    if unknown:
        raise InputError(f"{arguments.rc} has no value for {', '.join(unknown)}")
    progress(f"{length_path}: {len(rows)} nets on {', '.join(layers)}")
    capacitance, resistance = read_spef(arguments.spef)

    # Select signal nets with enough length that the SPEF holds
    selected = []
    missing = 0
    signal_nets = 0
    for row in rows:
        if row["type"] != "signal":
            continue
        signal_nets += 1
        name = plain_name(row["net"])
        if name not in capacitance:
            missing += 1
            continue
        if number(row, "total_um", length_path) < arguments.min_length:
            continue
        selected.append((name, [number(row, f"{layer}_um", length_path) for layer in layers],
                         [number(row, f"{cut}_vias", length_path) for cut in cuts]))
    if missing > signal_nets / 2:
        raise InputError(f"{missing} of {signal_nets} routed signal nets are not in {arguments.spef}; do the names match?")
    if len(selected) < 2 * len(layers):
        raise InputError(f"only {len(selected)} nets of {arguments.min_length:g} um or more, too few to fit {len(layers)} layers")
    progress(f"fitting {len(selected)} signal nets of {arguments.min_length:g} um or more ({missing} routed signal nets not in the SPEF)")

    lengths = numpy.array([entry[1] for entry in selected])
    vias = numpy.array([entry[2] for entry in selected]).reshape(len(selected), len(cuts))
    capacitances = numpy.array([capacitance[entry[0]] for entry in selected])
    platform_capacitance = numpy.array([platform[layer][1] for layer in layers])
    platform_resistance = numpy.array([platform[layer][0] for layer in layers])
    via_resistance = numpy.array([platform_vias[cut] for cut in cuts])

    # Fit only layers that carry enough of the length, weighting each net by one over the square root of its length
    share = lengths.sum(axis=0) / lengths.sum()
    used = numpy.count_nonzero(lengths >= 1.0, axis=0)
    eligible = [share[k] >= arguments.min_share and used[k] >= arguments.min_nets for k in range(len(layers))]
    weights = 1.0 / numpy.sqrt(lengths.sum(axis=1))
    fitted_capacitance = fit(lengths, capacitances, platform_capacitance, eligible, weights)
    capacitance_model = merged(fitted_capacitance, platform_capacitance)

    # Fit resistance with one more column, the vias at the platform's values, to scale them as one
    # The extracted resistance of a net includes its vias, which would otherwise be charged to the wires
    with_resistance = [k for k, entry in enumerate(selected) if resistance.get(entry[0], 0.0) > 0]
    resistances = numpy.array([resistance[selected[k][0]] for k in with_resistance])
    via_column = vias[with_resistance] @ via_resistance
    resistance_columns = numpy.column_stack([lengths[with_resistance], via_column])
    resistance_eligible = eligible + [numpy.count_nonzero(via_column) >= arguments.min_nets]
    fitted_resistance = fit(resistance_columns, resistances, numpy.append(platform_resistance, 1.0),
                            resistance_eligible, weights[with_resistance])
    resistance_model = merged(fitted_resistance, numpy.append(platform_resistance, 1.0))
    via_scale = resistance_model[-1]

    # Print the table
    print()
    print(f"{'layer':<6}{'share':>7}{'setRC C':>11}{'fitted C':>11}{'ratio':>7}{'setRC R':>11}{'fitted R':>11}{'ratio':>7}")
    print(f"{'':<6}{'%':>7}{'fF/um':>11}{'fF/um':>11}{'':>7}{'kohm/um':>11}{'kohm/um':>11}{'':>7}")
    for k, layer in enumerate(layers):
        cells = []
        for fitted, model, reference in ((fitted_capacitance, capacitance_model, platform_capacitance),
                                         (fitted_resistance, resistance_model, platform_resistance)):
            if k in fitted:
                ratio = f"{model[k] / reference[k]:7.2f}" if reference[k] > 1e-6 else f"{'-':>7}"
                cells.append(f"{reference[k]:11.4g}{model[k]:11.4g}{ratio}")
            else:
                cells.append(f"{reference[k]:11.4g}{'not fitted':>11}{'-':>7}")
        print(f"{layer:<6}{100 * share[k]:7.1f}{cells[0]}{cells[1]}")
    via_count = vias.sum(axis=0)
    print(f"vias  {int(via_count.sum())} on the fitted nets ({', '.join(f'{cut} {int(count)}' for cut, count in zip(cuts, via_count))}),"
          f" resistance {'fitted at %.2f times' % via_scale if len(layers) in fitted_resistance else 'not fitted, kept at'} setRC.tcl's")

    # Compare whole-net predictions against the extraction
    print()
    for label, model_c, model_r in (("setRC.tcl", platform_capacitance, numpy.append(platform_resistance, 1.0)),
                                    ("fitted", capacitance_model, resistance_model)):
        ratio_c, rms_c = error_figures(lengths @ model_c, capacitances)
        ratio_r, rms_r = error_figures(resistance_columns @ model_r, resistances)
        print(f"{label:<10} capacitance: total {ratio_c:.3f} of extracted, rms error {100 * rms_c:.1f}% a net;"
              f" resistance: total {ratio_r:.3f}, rms error {100 * rms_r:.1f}% a net")

    print_slack_summary(arguments.folder)

    # Write the fitted values for the flow, with the signal average weighted by every signal net's routed length
    all_lengths = numpy.array([[number(row, f"{layer}_um", length_path) for layer in layers] for row in rows if row["type"] == "signal"])
    layer_totals = all_lengths.sum(axis=0)
    signal_capacitance = float(layer_totals @ capacitance_model / layer_totals.sum())
    signal_resistance = float(layer_totals @ resistance_model[:-1] / layer_totals.sum())
    output = os.path.join(arguments.folder, "fitted_rc.tcl")
    kept = [f"{layer} {quantity}" for k, layer in enumerate(layers)
            for quantity, fitted in (("capacitance", fitted_capacitance), ("resistance", fitted_resistance)) if k not in fitted]
    with open(output, "w") as file:
        file.write("# Fitted wire parasitics\n")
        file.write(f"# Fitted on {len(selected)} nets of {os.path.basename(arguments.spef)}, resistance in kohm/um and capacitance in fF/um\n")
        if kept:
            file.write(f"# Kept from the platform: {', '.join(kept)}\n")
        for k, layer in enumerate(layers):
            if k in fitted_capacitance or k in fitted_resistance:
                file.write(f"set_layer_rc -layer {layer} -resistance {resistance_model[k]:.5e} -capacitance {capacitance_model[k]:.5e}\n")
        if len(layers) in fitted_resistance:
            for cut, value in zip(cuts, via_resistance):
                file.write(f"set_layer_rc -via {cut} -resistance {via_scale * value:.5e}\n")
        file.write(f"set_wire_rc -signal -resistance {signal_resistance:.5e} -capacitance {signal_capacitance:.5e}\n")
    print()
    progress(f"wrote {output}")


if __name__ == "__main__":
    try:
        main()
    except UnicodeDecodeError as error:
        print(f"wire_fit: FAIL, an input is not text ({error})", file=sys.stderr)
        sys.exit(1)
    except InputError as error:
        print(f"wire_fit: FAIL, {error}", file=sys.stderr)
        sys.exit(1)

#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance that make the flow's estimates match sign-off extraction.

The estimates come from rc_dump.tcl, one SPEF per routing layer with unit
values on that layer alone, so each net's estimated capacitance is a sum of
its layer lengths times the layer values. The layer values are fitted to the
extracted totals of the signal nets by non-negative least squares. The
placement capacitance is the extracted total over the Steiner length and
the placement resistance a least-squares slope on it.
"""

import argparse
import math
import os
import re
import sys

import numpy

BUCKETS = ((0.0, 10.0, "<10 um"), (10.0, 50.0, "10-50 um"), (50.0, 150.0, "50-150 um"),
           (150.0, math.inf, ">150 um"))
HEADER_KEYS = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW",
               "*DIVIDER", "*DELIMITER", "*BUS_DELIMITER", "*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"}
CAP_SCALE = {"PF": 1e3, "FF": 1.0}
RES_SCALE = {"OHM": 1e-3, "KOHM": 1.0}


class Unreadable(Exception):
    pass


def plain_name(name, divider):
    if divider != "/":
        name = re.sub(r"(?<!\\)" + re.escape(divider), "/", name)
    return name.replace("\\", "")


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise Unreadable(f"{where}: {token!r} is not a number")


def read_spef(path):
    """Total capacitance (fF) and the sum of resistances (kohm) of every net."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    names = {}
    nets = {}
    divider = "/"
    cap_scale = res_scale = None
    section = "header"
    net = None
    with handle:
        for count, line in enumerate(handle, 1):
            where = f"{path}:{count}"
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            if key == "*D_NET":
                if len(tokens) != 3 or net is not None:
                    raise Unreadable(f"{where}: unparsed line {line.strip()!r}")
                if cap_scale is None or res_scale is None:
                    raise Unreadable(f"{where}: net before the C_UNIT and R_UNIT lines")
                name = names.get(tokens[1], tokens[1])
                net = [plain_name(name, divider), number(tokens[2], where) * cap_scale, 0.0, 0.0]
                section = "conn"
            elif key == "*END":
                if net is None or len(tokens) != 1:
                    raise Unreadable(f"{where}: unparsed line {line.strip()!r}")
                name, total, resistance, caps = net
                # The estimator's writer leaves the pin nodes' capacitance out of the
                # listing and in the total, so the listing may only fall short
                if caps > total * (1 + 1e-3) + 1e-6:
                    raise Unreadable(f"{where}: {name} totals {total:.6g} fF, its capacitors {caps:.6g} fF")
                if name in nets:
                    raise Unreadable(f"{where}: {name} is given twice")
                nets[name] = (total, resistance)
                net = None
                section = "between"
            elif net is not None:
                if key in ("*CONN", "*CAP", "*RES"):
                    if len(tokens) != 1:
                        raise Unreadable(f"{where}: unparsed line {line.strip()!r}")
                    section = key[1:].lower()
                elif section == "conn" and key in ("*P", "*I") and len(tokens) >= 3 and tokens[2] in "IOB":
                    pass
                elif section == "cap" and len(tokens) in (3, 4) and tokens[0].isdigit():
                    net[3] += number(tokens[-1], where) * cap_scale
                elif section == "res" and len(tokens) == 4 and tokens[0].isdigit():
                    net[2] += number(tokens[-1], where) * res_scale
                else:
                    raise Unreadable(f"{where}: unparsed line {line.strip()!r}")
            elif section == "header" and key in HEADER_KEYS:
                if key == "*DIVIDER" and len(tokens) == 2:
                    divider = tokens[1]
                elif key == "*C_UNIT" and len(tokens) == 3 and tokens[2] in CAP_SCALE:
                    cap_scale = number(tokens[1], where) * CAP_SCALE[tokens[2]]
                elif key == "*R_UNIT" and len(tokens) == 3 and tokens[2] in RES_SCALE:
                    res_scale = number(tokens[1], where) * RES_SCALE[tokens[2]]
                elif key in ("*C_UNIT", "*R_UNIT", "*DIVIDER"):
                    raise Unreadable(f"{where}: unparsed line {line.strip()!r}")
            elif key == "*NAME_MAP" and section == "header":
                section = "names"
            elif section == "names" and len(tokens) == 2 and re.fullmatch(r"\*[0-9]+", key):
                names[key] = tokens[1]
            elif key == "*PORTS" and section in ("header", "names"):
                section = "ports"
            elif section == "ports" and len(tokens) >= 2 and tokens[1] in ("I", "O", "B"):
                pass
            else:
                raise Unreadable(f"{where}: unparsed line {line.strip()!r}")
    if net is not None:
        raise Unreadable(f"{path}: {net[0]} has no *END")
    if not nets:
        raise Unreadable(f"{path}: no nets")
    return nets


def read_platform(path):
    layers = {}
    layer_line = re.compile(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")
    via_line = re.compile(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)")
    try:
        with open(path) as handle:
            for line in handle:
                match = layer_line.match(line.strip())
                if match:
                    layers[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                match = via_line.match(line.strip())
                if match:
                    layers[match.group(1)] = (float(match.group(2)), 0.0)
    except OSError as error:
        raise Unreadable(str(error))
    if "M1" not in layers or "V1" not in layers:
        raise Unreadable(f"{path}: no M1 or V1 values")
    return layers


def read_routed(path):
    """Routed length (um) per layer and vias per cut of every net."""
    rows = {}
    try:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[0] != "net":
                raise Unreadable(f"{path} has no header")
            for count, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                try:
                    if len(fields) != len(header):
                        raise ValueError
                    rows[plain_name(fields[0], "/")] = dict(zip(header[1:], map(float, fields[1:])))
                except ValueError:
                    raise Unreadable(f"{path}:{count}: unparsed line {line.strip()!r}")
    except OSError as error:
        raise Unreadable(str(error))
    return rows


def read_dump(folder):
    summary = {}
    try:
        with open(os.path.join(folder, "dump.txt")) as handle:
            for line in handle:
                key, _, value = line.strip().partition(" ")
                summary[key] = value
        nets = {}
        with open(os.path.join(folder, "nets.tsv")) as handle:
            if handle.readline().split() != ["net", "type", "pins"]:
                raise Unreadable(f"{folder}/nets.tsv has no header")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 3 or not fields[2].isdigit():
                    raise Unreadable(f"{folder}/nets.tsv: unparsed line {line.strip()!r}")
                nets[plain_name(fields[0], "/")] = (fields[1], int(fields[2]))
    except OSError as error:
        raise Unreadable(str(error))
    for key in ("database", "level", "sweep"):
        if key not in summary:
            raise Unreadable(f"{folder}/dump.txt gives no {key}")
    return summary, nets


def matched(spefs, wired):
    """Every wired net in every file, and no other net."""
    for label, values in spefs.items():
        missing = [name for name in wired if name not in values]
        if missing:
            raise Unreadable(f"{len(missing)} nets of the database are missing from {label}, "
                             f"such as {missing[0]}")
        extra = [name for name in values if name not in wired]
        if extra:
            raise Unreadable(f"{len(extra)} nets of {label} are not wired nets of the database, "
                             f"such as {extra[0]}")


def nnls(matrix, target):
    """Exact non-negative least squares over every subset of the columns (few layers)."""
    columns = matrix.shape[1]
    best = None
    for mask in range(1, 1 << columns):
        chosen = [index for index in range(columns) if mask >> index & 1]
        solution, *_ = numpy.linalg.lstsq(matrix[:, chosen], target, rcond=None)
        if (solution < 0).any():
            continue
        values = numpy.zeros(columns)
        values[chosen] = solution
        residual = float(numpy.sum((matrix @ values - target) ** 2))
        if best is None or residual < best[0]:
            best = (residual, values)
    if best is None:
        raise Unreadable("no non-negative fit")
    return best[1]


def quality(label, estimate, extracted, length):
    rows = []
    for low, high, bucket in BUCKETS + ((0.0, math.inf, "all"),):
        chosen = (length >= low) & (length < high) & (extracted > 0)
        if not chosen.any():
            rows.append(f"  {label:<34} {bucket:>10} {0:>7}")
            continue
        ratio = estimate[chosen] / extracted[chosen]
        error = numpy.abs(estimate[chosen] - extracted[chosen])
        rows.append(f"  {label:<34} {bucket:>10} {int(chosen.sum()):>7} {numpy.median(ratio):>7.3f} "
                    f"{numpy.percentile(ratio, 90):>7.3f} {estimate[chosen].sum() / extracted[chosen].sum():>7.3f} "
                    f"{error.mean():>9.3f}")
    return rows


def fit_level(folder, extraction, extracted, platform, confirm):
    summary, database_nets = read_dump(folder)
    level = summary["level"]
    sweep = summary["sweep"].split()
    fitted = [layer for layer in sweep if layer != "M1"]
    files = {f"unit_{layer}": f"unit_{layer}.spef" for layer in sweep}
    files.update(vias="unit_vias.spef", steiner="unit_steiner.spef", steiner_clock="unit_steiner_clock.spef",
                 platform_global_route="platform_global_route.spef", platform_placement="platform_placement.spef")
    if confirm:
        files.update(calibrated_global_route="calibrated_global_route.spef",
                     calibrated_placement="calibrated_placement.spef")
    estimates = {label: read_spef(os.path.join(folder, name)) for label, name in files.items()}
    routed = read_routed(os.path.join(folder, "routed.tsv"))
    wired = sorted(name for name, (kind, pins) in database_nets.items() if pins >= 2)
    matched(dict(estimates, **{extraction: extracted}), wired)
    missing = [name for name in wired if name not in routed]
    if missing:
        raise Unreadable(f"{len(missing)} nets are missing from {folder}/routed.tsv, such as {missing[0]}")

    def column(label, part):
        return numpy.array([estimates[label][name][part] for name in wired])

    cap_length = {layer: column(f"unit_{layer}", 0) for layer in sweep}
    res_length = {layer: column(f"unit_{layer}", 1) for layer in sweep}
    via_res = column("vias", 1)
    # The placement estimate adds a via stack at each pin at the platform's via
    # values, which the unit run's resistance holds beside the length
    steiner = column("steiner", 0)
    place_vias = column("steiner", 1) - steiner
    clock_ratio = numpy.divide(column("steiner_clock", 0), steiner, out=numpy.zeros_like(steiner),
                               where=steiner > 0)
    kinds = numpy.array([database_nets[name][0] for name in wired])
    # The estimator gives the clock values to the tree's trunk alone. Leaf
    # clock nets take the signal values, but they are kept out of every fit.
    trunk = numpy.where(steiner > 0, clock_ratio > 1.5, kinds == "CLOCK")
    leaf = ~trunk & (kinds == "CLOCK")
    signal = ~trunk & ~leaf
    ext_cap = numpy.array([extracted[name][0] for name in wired])
    ext_res = numpy.array([extracted[name][1] for name in wired])
    route_length = sum(cap_length.values())

    # Layer fit on signal nets
    m1_res, m1_cap = platform["M1"]
    fixed_cap = m1_cap * cap_length["M1"]
    fixed_res = m1_res * res_length["M1"] + via_res
    cap_matrix = numpy.column_stack([cap_length[layer] for layer in fitted])
    res_matrix = numpy.column_stack([res_length[layer] for layer in fitted])
    layer_cap = nnls(cap_matrix[signal], (ext_cap - fixed_cap)[signal])
    layer_res = nnls(res_matrix[signal], (ext_res - fixed_res)[signal])
    fit_cap = fixed_cap + cap_matrix @ layer_cap
    fit_res = fixed_res + res_matrix @ layer_res

    # Physical values from the routed wires, for comparison only
    routed_length = {layer: numpy.array([routed[name][layer] for name in wired]) for layer in fitted}
    routed_vias = sum(numpy.array([routed[name].get(cut, 0.0) for name in wired]) * platform[cut][0]
                      for cut in platform if re.fullmatch(r"V[1-9]", cut))
    routed_matrix = numpy.column_stack([routed_length[layer] for layer in fitted])
    routed_cap = nnls(routed_matrix[signal], ext_cap[signal])
    routed_res = nnls(routed_matrix[signal], (ext_res - routed_vias)[signal])

    # Placement values. Capacitance is the extracted total over Steiner
    # length. Resistance, less the estimator's pin vias, is a least-squares
    # slope through zero, which follows the long nets, because a ratio of
    # totals would spread the short nets' extracted vias over every micron.
    wire = {}
    for kind, chosen in (("signal", signal), ("clock", trunk)):
        length = steiner[chosen]
        if length.sum() <= 0:
            raise Unreadable(f"{level}: no Steiner length on {kind} nets")
        wire_res = (ext_res - place_vias)[chosen]
        wire[kind] = (float(length @ wire_res / (length @ length)), ext_cap[chosen].sum() / length.sum())
    place_cap = numpy.where(trunk, wire["clock"][1], wire["signal"][1]) * steiner
    place_res = numpy.where(trunk, wire["clock"][0], wire["signal"][0]) * steiner + place_vias

    lines = [f"{level}: {len(wired)} wired nets, {int(signal.sum())} signal, {int(trunk.sum())} clock trunk "
             f"and {int(leaf.sum())} clock leaf nets",
             f"  estimates of {summary['database']}, extraction {extraction}",
             "", "  kohm/um and fF/um; routed values are fitted on routed lengths, for comparison",
             f"  {'layer':<6} {'platform r':>10} {'c':>7} {'fitted r':>9} {'c':>7} {'routed r':>9} {'c':>7} "
             f"{'global route um':>16} {'routed um':>10}"]
    for index, layer in enumerate(fitted):
        base = platform.get(layer, (float("nan"), float("nan")))
        lines.append(f"  {layer:<6} {base[0]:>10.4g} {base[1]:>7.4g} {layer_res[index]:>9.4g} {layer_cap[index]:>7.4g} "
                     f"{routed_res[index]:>9.4g} {routed_cap[index]:>7.4g} {cap_length[layer][signal].sum():>16.0f} "
                     f"{routed_length[layer][signal].sum():>10.0f}")
    lines.append(f"  signal wire (placement)  {wire['signal'][0]:.4g} {wire['signal'][1]:.4g}")
    lines.append(f"  clock wire (placement)   {wire['clock'][0]:.4g} {wire['clock'][1]:.4g}")

    rows = {"capacitance": [], "resistance": []}
    part = {"capacitance": 0, "resistance": 1}
    reference = {"capacitance": ext_cap, "resistance": ext_res}
    for chosen, tag in ((signal, "signal"), (trunk, "clock trunk"), (leaf, "clock leaf")):
        for quantity in rows:
            ext = reference[quantity][chosen]
            sets = [("platform global route", column("platform_global_route", part[quantity]), route_length),
                    ("fitted global route", fit_cap if quantity == "capacitance" else fit_res, route_length)]
            if confirm:
                sets.append(("re-estimated global route", column("calibrated_global_route", part[quantity]),
                             route_length))
            sets.append(("platform placement", column("platform_placement", part[quantity]), steiner))
            sets.append(("fitted placement", place_cap if quantity == "capacitance" else place_res, steiner))
            if confirm:
                sets.append(("re-estimated placement", column("calibrated_placement", part[quantity]), steiner))
            for label, values, length in sets:
                rows[quantity] += quality(f"{tag}, {label}", values[chosen], ext, length[chosen])
    for quantity, unit in (("capacitance", "fF"), ("resistance", "kohm")):
        lines += ["", f"  {quantity}: estimate over extracted per net, by the estimator's own length",
                  f"  {'estimate':<34} {'length':>10} {'nets':>7} {'median':>7} {'p90':>7} {'total':>7} "
                  f"{'mean|err|':>9} {unit}"]
        lines += rows[quantity]
    values = {"layers": [(layer, layer_res[index], layer_cap[index]) for index, layer in enumerate(fitted)],
              "signal": wire["signal"], "clock": wire["clock"], "database": summary["database"],
              "extraction": extraction}
    return level, values, lines


def write_table(path, levels, command):
    lines = ["# Generated by scripts/power/fit_rc.py; do not edit, rerun it (scripts/power/README.rst).",
             f"# Command: {command}",
             "# Layer values are fitted on the signal nets' global-route estimates against sign-off",
             "# extraction (SS SPEF). Placement capacitance is the extracted total over Steiner length,",
             "# placement resistance a least-squares slope on it. Units are kohm/um and fF/um. Call the",
             "# level's proc after stage_settings, whose set_wire_rc -clock line it replaces. Vias",
             "# keep the platform's values."]
    for level, values in levels:
        lines += ["", f"# {level}: estimates of {values['database']}",
                  f"# extraction {values['extraction']}",
                  f"proc layer_rc_{level} {{}} {{"]
        for layer, res, cap in values["layers"]:
            lines.append(f"  set_layer_rc -layer {layer} -resistance {res:.5g} -capacitance {cap:.5g}")
        lines.append(f"  set_wire_rc -signal -resistance {values['signal'][0]:.5g} "
                     f"-capacitance {values['signal'][1]:.5g}")
        lines.append(f"  set_wire_rc -clock -resistance {values['clock'][0]:.5g} "
                     f"-capacitance {values['clock'][1]:.5g}")
        lines.append("}")
    # Paths in the repository are written relative to it
    text = "\n".join(lines).replace(os.getcwd() + "/", "")
    with open(path, "w") as handle:
        handle.write(text + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("DUMP", "SPEF"),
                        help="rc_dump.tcl's folder of a level and its sign-off extraction")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7/setRC.tcl"))
    parser.add_argument("--table", help="generated Tcl table to write")
    parser.add_argument("--report", help="fit report to write")
    parser.add_argument("--confirm", action="store_true",
                        help="also compare the dump's estimates with the calibrated table")
    arguments = parser.parse_args()
    try:
        platform = read_platform(arguments.platform)
        # The extraction is read first, so a bad extraction fails before the dump is needed
        extractions = [read_spef(extraction) for folder, extraction in arguments.level]
        levels = []
        report = []
        for (folder, extraction), extracted in zip(arguments.level, extractions):
            level, values, lines = fit_level(folder, extraction, extracted, platform, arguments.confirm)
            levels.append((level, values))
            report += lines + [""]
    except Unreadable as error:
        print(f"fit_rc.py: {error}", file=sys.stderr)
        return 1
    print("\n".join(report))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report))
    if arguments.table:
        command = "scripts/power/fit_rc.py " + " ".join(
            f"--level {folder} {extraction}" for folder, extraction in arguments.level)
        write_table(arguments.table, levels, command + f" --table {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

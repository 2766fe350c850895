#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

import numpy

STAGES = ["place", "cts", "grt"]
STAGE_NAMES = {"place": "placement", "cts": "clock tree", "grt": "global route", "final": "routed, OpenRCX"}
DATABASES = {"place": "3_place.odb", "cts": "4_cts.odb", "grt": "5_1_grt.odb", "final": "6_final.odb"}

# LIMITS
# Net capacitance is the wire's plus the pins' (the routed database's pins at the slow corner, on
# both sides), so that only the wire model differs.
MEAN_ERROR_LIMIT = 0.03
LONG_NET_UM = 10.0
LONG_NET_ERROR = 0.10
LONG_NET_SHARE = 0.90

# A layer is fitted only where it carries enough wire to decide its value.
FIT_MIN_SHARE = 0.01
FIT_MIN_NETS = 50
CLOCK_FIT_MIN_NETS = 20
LISTED_ENDPOINTS = 20


class Unreadable(Exception):
    pass


class Verdicts:
    def __init__(self):
        self.lines = []
        self.passed = 0
        self.failed = 0

    def add(self, ok, item, detail):
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        self.lines.append(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")


# READERS
# Names are compared without Tcl and SPEF escapes: OpenRCX escapes the hierarchy's dots, the
# estimate and the database do not.
def plain(name):
    return name.replace("\\", "")


def read_table(path, columns):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if columns and header[: len(columns)] != columns:
            raise Unreadable(f"{path} has columns {header}, expected {columns}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Unreadable(f"{path} line {number} has {len(fields)} fields, expected {len(header)}")
            rows.append(fields)
    return rows


def read_values(path):
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    values = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                raise Unreadable(f"{path} line {number} is not 'net value'")
            values[plain(fields[0])] = float(fields[1])
    return values


def read_spef(path):
    """Wire capacitance (fF) and summed resistance (ohm) of each net."""
    if not os.path.isfile(path):
        raise Unreadable(f"{path} is missing")
    capacitance_units = {"PF": 1e3, "FF": 1.0}
    resistance_units = {"OHM": 1.0, "KOHM": 1e3}
    capacitance_scale = None
    resistance_scale = None
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                capacitance_scale = float(fields[1]) * capacitance_units[fields[2]]
            elif line.startswith("*R_UNIT"):
                fields = line.split()
                resistance_scale = float(fields[1]) * resistance_units[fields[2]]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1])
                if capacitance_scale is None or resistance_scale is None:
                    raise Unreadable(f"{path} has no units before its first net")
                current = [float(fields[2]) * capacitance_scale, 0.0]
                nets[plain(name)] = current
                section = None
            elif line.startswith("*RES"):
                section = "resistors"
            elif line.startswith("*CONN") or line.startswith("*CAP") or line.startswith("*END"):
                section = None
            elif section == "names" and line.startswith("*"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "resistors":
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3]) * resistance_scale
    if not nets:
        raise Unreadable(f"{path} holds no net")
    return nets


def read_stage(folder, stage):
    path = os.path.join(folder, stage)
    done = os.path.join(path, "done")
    if not os.path.isfile(done):
        raise Unreadable(f"stage {stage} did not finish ({done} is missing)")
    info = dict(row for row in (line.rstrip("\n").split("\t", 1) for line in open(done)) if len(row) == 2)
    nets = {}
    for name, pins, pin_cap, connections in read_table(
        os.path.join(path, "nets.tsv"), ["net", "pins", "pin_cap_ff", "connections"]
    ):
        key = plain(name)
        if key in nets:
            raise Unreadable(f"{stage}: two nets read as {key}")
        nets[key] = {"pins": int(pins), "pin_cap": float(pin_cap), "connections": connections}
    layers = {}
    for name, resistance, capacitance in read_table(
        os.path.join(path, "layer_rc.tsv"), ["layer", "resistance", "capacitance"]
    ):
        layers[name] = (float(resistance), float(capacitance))
    slack = {name: float(value) for name, value in read_table(os.path.join(path, "slack.tsv"), ["endpoint", "slack_ps"])}
    return {"info": info, "nets": nets, "layers": layers, "slack": slack, "path": path}


def routed_lengths(path):
    lengths = {}
    vias = {}
    for name, layer, length, count in read_table(path, ["net", "layer", "length_um", "vias"]):
        key = plain(name)
        lengths.setdefault(key, {})[layer] = float(length)
        vias.setdefault(key, {})[layer] = int(count)
    return lengths, vias


# STATISTICS
def errors(estimate, extracted, pins):
    """Relative error of net capacitance (wire plus pins) and of wire capacitance alone."""
    total = (estimate - extracted) / (extracted + pins)
    wire = numpy.where(extracted > 0, (estimate - extracted) / numpy.maximum(extracted, 1e-12), numpy.nan)
    return total, wire


def summary(estimate, extracted, pins, long_nets):
    total, wire = errors(estimate, extracted, pins)
    return {
        "nets": len(estimate),
        "mean": float(numpy.mean(total)),
        "ratio": float((estimate + pins).sum() / (extracted + pins).sum()),
        "wire_mean": float(numpy.nanmean(wire)),
        "wire_ratio": float(estimate.sum() / extracted.sum()),
        "long": int(long_nets.sum()),
        "long_share": float(numpy.mean(numpy.abs(total[long_nets]) <= LONG_NET_ERROR)) if long_nets.any() else 0.0,
        "long_wire_share": float(numpy.mean(numpy.abs(wire[long_nets]) <= LONG_NET_ERROR)) if long_nets.any() else 0.0,
    }


# FITS
# The fitted capacitances set the mean net-capacitance error over all nets to zero and, within
# that, bring long nets closest to the extraction (least squares of the relative error, solved
# with the mean as a constraint). Resistances are fitted to the routed wire, vias kept as set.
def constrained_fit(lengths, fixed, extracted, pins, long_nets):
    weight = 1.0 / (extracted + pins)
    target = (extracted - fixed) * weight
    rows = lengths * weight[:, None]
    selected = long_nets if long_nets.sum() >= lengths.shape[1] * 5 else numpy.ones(len(extracted), bool)
    matrix = rows[selected]
    constraint = rows.mean(axis=0)
    size = lengths.shape[1]
    system = numpy.zeros((size + 1, size + 1))
    system[:size, :size] = 2 * matrix.T @ matrix
    system[:size, size] = constraint
    system[size, :size] = constraint
    right = numpy.concatenate([2 * matrix.T @ target[selected], [target.mean()]])
    return numpy.linalg.solve(system, right)[:size]


def relative_fit(lengths, values, offset=None):
    offset = numpy.zeros(len(values)) if offset is None else offset
    keep = values > 0
    weight = 1.0 / values[keep]
    solution, *_ = numpy.linalg.lstsq(lengths[keep] * weight[:, None], (values[keep] - offset[keep]) * weight, rcond=None)
    return solution


def fitted_layers(lengths):
    total = lengths.sum()
    chosen = []
    for index in range(lengths.shape[1]):
        column = lengths[:, index]
        if total > 0 and column.sum() >= FIT_MIN_SHARE * total and (column > 0).sum() >= FIT_MIN_NETS:
            chosen.append(index)
    return chosen


# ANALYSIS
def match(stage, final):
    both = [name for name in stage["nets"] if name in final["nets"]]
    same = [name for name in both if stage["nets"][name]["connections"] == final["nets"][name]["connections"]]
    left_out = {
        "only here": len(stage["nets"]) - len(both),
        "only routed": len(final["nets"]) - len(both),
        "other pins": len(both) - len(same),
    }
    return same, left_out


def run(folder, design, layer_file, fitted_path):
    verdicts = Verdicts()
    report = []

    # INPUTS
    final = read_stage(folder, "final")
    extracted = read_spef(os.path.join(folder, "final", "extracted.spef"))
    lengths, vias = routed_lengths(os.path.join(folder, "final", "routed.tsv"))
    stages = {name: read_stage(folder, name) for name in STAGES}
    estimates = {name: read_spef(os.path.join(folder, name, "estimate_slow.spef")) for name in STAGES}
    missing = [name for name in final["nets"] if name not in extracted]
    if missing:
        raise Unreadable(f"the extraction has no parasitics for {len(missing)} nets, first {missing[0]}")

    final_database = final["info"].get("database", "")
    digest = hashlib.sha256(open(final_database, "rb").read()).hexdigest()[:12] if os.path.isfile(final_database) else "unread"
    report.append(f"RC correlation and stage margins of {design}")
    report.append(f"Layer RC file under test: {layer_file}")
    report.append("Databases:")
    for name in STAGES + ["final"]:
        info = (stages.get(name) or final)["info"]
        report.append(f"  {name:6s} {info.get('database', '?')} ({info.get('database_time', '?')} UTC)")
    report.append(f"  6_final.odb sha256 {digest}")
    report.append("")

    layer_names = [name for name, values in final["layers"].items() if name.startswith("M") and name[1:].isdigit()]

    # CAPACITANCE BY STAGE
    report.append("Net capacitance against OpenRCX (error of wire plus pin capacitance; wire alone for reference)")
    report.append(f"{'stage':13s} {'nets':>6s} {'mean':>7s} {'ratio':>6s} {'wire mean':>9s} {'wire ratio':>10s} {'long':>5s} {'<=10%':>6s} {'wire <=10%':>10s}")
    stage_data = {}
    left_lines = []
    for name in STAGES:
        names, left_out = match(stages[name], final)
        absent = [net for net in names if net not in estimates[name]]
        if absent:
            raise Unreadable(f"the {name} estimate has no parasitics for {len(absent)} nets, first {absent[0]}")
        estimate = numpy.array([estimates[name][net][0] for net in names])
        reference = numpy.array([extracted[net][0] for net in names])
        pins = numpy.array([final["nets"][net]["pin_cap"] for net in names])
        routed = numpy.array([sum(lengths.get(net, {}).values()) for net in names])
        long_nets = routed > LONG_NET_UM
        figures = summary(estimate, reference, pins, long_nets)
        stage_data[name] = {"names": names, "estimate": estimate, "extracted": reference, "pins": pins, "long": long_nets, "figures": figures}
        left = ", ".join(f"{count} {kind}" for kind, count in left_out.items())
        left_lines.append(f"  {STAGE_NAMES[name]}: {left}")
        report.append(
            f"{STAGE_NAMES[name]:13s} {figures['nets']:6d} {figures['mean']:+7.2%} {figures['ratio']:6.3f} "
            f"{figures['wire_mean']:+9.2%} {figures['wire_ratio']:10.3f} {figures['long']:5d} {figures['long_share']:6.1%} {figures['long_wire_share']:10.1%}"
        )
        if figures["nets"] < 100:
            verdicts.add(False, f"{name}_nets", f"only {figures['nets']} nets match the routed database")
        verdicts.add(
            abs(figures["mean"]) <= MEAN_ERROR_LIMIT,
            f"{name}_mean_error",
            f"mean net-capacitance error {figures['mean']:+.2%} over {figures['nets']} nets (limit {MEAN_ERROR_LIMIT:.0%}); "
            f"total ratio {figures['ratio']:.3f}; left out {left}",
        )
    report.append("Nets left out (only in the stage database, only in the routed one, or with other pins there):")
    report += left_lines
    grt_figures = stage_data["grt"]["figures"]
    verdicts.add(
        grt_figures["long_share"] >= LONG_NET_SHARE,
        "grt_long_nets",
        f"{grt_figures['long_share']:.1%} of {grt_figures['long']} nets longer than {LONG_NET_UM:g} um within "
        f"{LONG_NET_ERROR:.0%} (limit {LONG_NET_SHARE:.0%}); wire capacitance alone {grt_figures['long_wire_share']:.1%}",
    )
    report.append("")

    # RESISTANCE BY STAGE
    report.append("Net resistance (sum of resistors) against OpenRCX")
    for name in STAGES:
        data = stage_data[name]
        estimate = numpy.array([estimates[name][net][1] for net in data["names"]])
        reference = numpy.array([extracted[net][1] for net in data["names"]])
        keep = reference > 0
        relative = estimate[keep] / reference[keep] - 1
        long_keep = data["long"][keep]
        share = numpy.mean(numpy.abs(relative[long_keep]) <= LONG_NET_ERROR) if long_keep.any() else 0.0
        report.append(
            f"  {STAGE_NAMES[name]:13s} mean {relative.mean():+7.2%}  ratio {estimate.sum() / reference.sum():6.3f}  "
            f"long nets within 10% {share:6.1%}"
        )
    report.append("")

    # GLOBAL ROUTE FIT
    grt = stage_data["grt"]
    unit = {layer: read_values(os.path.join(folder, "grt", f"unit_{layer}.tsv")) for layer in layer_names}
    grt_lengths = numpy.array([[unit[layer].get(net, 0.0) for layer in layer_names] for net in grt["names"]])
    current = stages["grt"]["layers"]
    current_c = numpy.array([current[layer][1] for layer in layer_names])
    rebuilt = grt_lengths @ current_c
    mismatch = numpy.max(numpy.abs(rebuilt - grt["estimate"]) / (grt["extracted"] + grt["pins"]))
    if mismatch > 0.005:
        raise Unreadable(f"the global-route estimate is not linear in the layer values (off by {mismatch:.2%})")
    chosen = fitted_layers(grt_lengths)
    if not chosen:
        raise Unreadable("no layer carries enough global-route wire to fit")
    fixed = grt_lengths @ numpy.where(numpy.isin(numpy.arange(len(layer_names)), chosen), 0.0, current_c)
    fit_c = current_c.copy()
    fit_c[chosen] = constrained_fit(grt_lengths[:, chosen], fixed, grt["extracted"], grt["pins"], grt["long"])

    route_matrix = numpy.array([[lengths.get(net, {}).get(layer, 0.0) for layer in layer_names] for net in grt["names"]])
    via_matrix = numpy.array([[vias.get(net, {}).get(layer, 0) for layer in layer_names] for net in grt["names"]])
    via_names = {layer: f"V{layer[1:]}" for layer in layer_names}
    via_r = numpy.array([1e3 * final["layers"].get(via_names[layer], (0.0, 0.0))[0] for layer in layer_names])
    route_chosen = fitted_layers(route_matrix)
    reference_r = numpy.array([extracted[net][1] for net in grt["names"]])
    current_r = numpy.array([current[layer][0] for layer in layer_names])
    fit_r = current_r.copy()
    fit_r[route_chosen] = relative_fit(route_matrix[:, route_chosen], reference_r, via_matrix @ via_r) * 1e-3
    physical_c = current_c.copy()
    physical_c[route_chosen] = relative_fit(route_matrix[:, route_chosen], grt["extracted"] + grt["pins"], grt["pins"])

    # PLACEMENT FIT
    # The placement estimate has one value per direction for signal wires and one for clock wires,
    # and the unit runs tell which nets it takes as clock nets.
    signal_rows, clock_rows = [], []
    for name in ["place", "cts"]:
        data = stage_data[name]
        units = {key: read_values(os.path.join(folder, name, f"unit_{key}.tsv")) for key in ["signal_h", "signal_v", "clock_h", "clock_v"]}
        for index, net in enumerate(data["names"]):
            signal = (units["signal_h"].get(net, 0.0), units["signal_v"].get(net, 0.0))
            clock = (units["clock_h"].get(net, 0.0), units["clock_v"].get(net, 0.0))
            row = (name, index, data["extracted"][index], data["pins"][index], extracted[net][1], data["long"][index])
            if sum(clock) > 1e-6 and sum(signal) < 1e-6:
                clock_rows.append(row + clock)
            else:
                signal_rows.append(row + signal)
    signal_table = numpy.array([row[2:] for row in signal_rows], dtype=float)
    place_c = constrained_fit(signal_table[:, 4:6], numpy.zeros(len(signal_table)), signal_table[:, 0], signal_table[:, 1], signal_table[:, 3] > 0)
    place_r = relative_fit(signal_table[:, 4:6], signal_table[:, 2]) * 1e-3
    clock_c = clock_r = None
    if len(clock_rows) >= CLOCK_FIT_MIN_NETS:
        clock_table = numpy.array([row[2:] for row in clock_rows], dtype=float)
        clock_c = relative_fit(clock_table[:, 4:6], clock_table[:, 0] + clock_table[:, 1], clock_table[:, 1])
        clock_r = relative_fit(clock_table[:, 4:6], clock_table[:, 2]) * 1e-3

    fits_sane = all(value > 0 for value in list(fit_c[chosen]) + list(fit_r[route_chosen]) + list(place_c) + list(place_r))
    verdicts.add(fits_sane, "fit", "every fitted value is positive" if fits_sane else "a fitted value is zero or negative")

    # PREDICTION WITH THE FITTED VALUES
    # Every estimate is linear in its values, so the figures with the fitted file follow exactly.
    predicted = {}
    for name in ["place", "cts"]:
        data = stage_data[name]
        estimate = data["estimate"].copy()
        for row in signal_rows:
            if row[0] == name:
                estimate[row[1]] = row[6] * place_c[0] + row[7] * place_c[1]
        if clock_c is not None:
            for row in clock_rows:
                if row[0] == name:
                    estimate[row[1]] = row[6] * clock_c[0] + row[7] * clock_c[1]
        predicted[name] = summary(estimate, data["extracted"], data["pins"], data["long"])
    predicted["grt"] = summary(grt_lengths @ fit_c, grt["extracted"], grt["pins"], grt["long"])

    report.append("Per-layer values (resistance kohm/um, capacitance fF/um)")
    report.append(f"{'layer':8s} {'GRT wire':>9s} {'routed wire':>11s} {'R now':>9s} {'R fitted':>9s} {'C now':>8s} {'C fitted':>8s} {'C routed fit':>12s}")
    for index, layer in enumerate(layer_names):
        if grt_lengths[:, index].sum() == 0 and route_matrix[:, index].sum() == 0:
            continue
        report.append(
            f"{layer:8s} {grt_lengths[:, index].sum():9.0f} {route_matrix[:, index].sum():11.0f} {current_r[index]:9.5f} "
            f"{fit_r[index]:9.5f} {current_c[index]:8.5f} {fit_c[index]:8.5f} {physical_c[index]:12.5f}"
        )
    report.append("'C fitted' is fitted through the global-route estimate; 'C routed fit' to the routed wire of each layer.")
    signal_now = stages["place"]["layers"]["signal"]
    clock_now = stages["cts"]["layers"]["clock"]
    report.append(f"signal wires, placement: now R {signal_now[0]:.5f} C {signal_now[1]:.5f}; fitted R h {place_r[0]:.5f} v {place_r[1]:.5f}, C h {place_c[0]:.5f} v {place_c[1]:.5f}")
    if clock_c is not None:
        clock_table = numpy.array([row[2:] for row in clock_rows], dtype=float)
        clock_estimate = numpy.array([stage_data[row[0]]["estimate"][row[1]] for row in clock_rows])
        clock_now_error = numpy.mean((clock_estimate - clock_table[:, 0]) / (clock_table[:, 0] + clock_table[:, 1]))
        clock_fit_error = numpy.mean((clock_table[:, 4:6] @ clock_c - clock_table[:, 0]) / (clock_table[:, 0] + clock_table[:, 1]))
        report.append(
            f"clock wires ({len(clock_rows)} nets that the estimate takes as clock nets; mean error now {clock_now_error:+.2%}, "
            f"fitted {clock_fit_error:+.2%}): now R {clock_now[0]:.5f} C {clock_now[1]:.5f}; fitted R h {clock_r[0]:.5f} v {clock_r[1]:.5f}, "
            f"C h {clock_c[0]:.5f} v {clock_c[1]:.5f}"
        )
    else:
        report.append(f"clock wires: {len(clock_rows)} nets taken as clock by the estimate, too few to fit; kept as they are")
    report.append("")
    report.append("Predicted with the fitted values")
    for name in STAGES:
        figures = predicted[name]
        report.append(
            f"  {STAGE_NAMES[name]:13s} mean {figures['mean']:+7.2%}  ratio {figures['ratio']:6.3f}  wire mean {figures['wire_mean']:+8.2%}  "
            f"long nets within 10% {figures['long_share']:6.1%} (wire alone {figures['long_wire_share']:6.1%})"
        )
    report.append("")

    # FITTED FILE
    lines = [
        f"# Generated by flow/checks/rc_correlation.py from {final_database} (sha256 {digest}) and {layer_file}",
        "",
        "# GLOBAL ROUTE, PER LAYER",
    ]
    for index, layer in enumerate(layer_names):
        if current_r[index] > 0 or current_c[index] > 0:
            lines.append(f"set_layer_rc -layer {layer} -resistance {fit_r[index]:.6g} -capacitance {max(fit_c[index], 1e-10):.6g}")
    for layer in layer_names:
        via = via_names[layer]
        if final["layers"].get(via, (0.0, 0.0))[0] > 0:
            lines.append(f"set_layer_rc -via {via} -resistance {final['layers'][via][0]:.6g}")
    lines += ["", "# PLACEMENT"]
    lines.append(
        f"set_wire_rc -signal -h_resistance {place_r[0]:.6g} -h_capacitance {place_c[0]:.6g} "
        f"-v_resistance {place_r[1]:.6g} -v_capacitance {place_c[1]:.6g}"
    )
    if clock_c is not None:
        lines.append(
            f"set_wire_rc -clock -h_resistance {clock_r[0]:.6g} -h_capacitance {clock_c[0]:.6g} "
            f"-v_resistance {clock_r[1]:.6g} -v_capacitance {clock_c[1]:.6g}"
        )
    else:
        lines.append(f"set_wire_rc -clock -resistance {clock_now[0]:.6g} -capacitance {clock_now[1]:.6g}")
    os.makedirs(os.path.dirname(os.path.abspath(fitted_path)), exist_ok=True)
    with open(fitted_path, "w") as file:
        file.write("\n".join(lines) + "\n")
    report.append(f"Fitted layer RC written to {fitted_path}")
    report.append("")

    # STAGE MARGINS
    margin = float(stages["grt"]["info"].get("setup_margin_ps", "nan"))
    final_slack = final["slack"]
    if len(final_slack) < 10:
        raise Unreadable(f"the routed database has only {len(final_slack)} timed endpoints")
    report.append("Setup slack lost from each stage to the routed, extracted database (ps)")
    report.append(f"{'stage':13s} {'endpoints':>9s} {'worst loss':>10s} {'99.9%':>7s} {'99%':>7s} {'median':>7s}  worst endpoint")
    previous = None
    step_lines = []
    for name in STAGES:
        slack = stages[name]["slack"]
        common = [endpoint for endpoint in slack if endpoint in final_slack]
        loss = numpy.array([slack[endpoint] - final_slack[endpoint] for endpoint in common])
        worst = int(numpy.argmax(loss))
        report.append(
            f"{STAGE_NAMES[name]:13s} {len(common):9d} {loss[worst]:10.1f} {numpy.percentile(loss, 99.9):7.1f} "
            f"{numpy.percentile(loss, 99):7.1f} {numpy.median(loss):7.1f}  {common[worst]} ({slack[common[worst]]:.1f} to {final_slack[common[worst]]:.1f})"
        )
        if previous is not None:
            before = stages[previous]["slack"]
            step = [before[endpoint] - slack[endpoint] for endpoint in slack if endpoint in before]
            step_lines.append(f"  {STAGE_NAMES[previous]} to {STAGE_NAMES[name]}: worst loss {max(step):.1f}, median {numpy.median(step):.1f}")
        previous = name
    step = [stages["grt"]["slack"][endpoint] - final_slack[endpoint] for endpoint in final_slack if endpoint in stages["grt"]["slack"]]
    step_lines.append(f"  global route to routed: worst loss {max(step):.1f}, median {numpy.median(step):.1f}")
    report.append("Between consecutive stages:")
    report += step_lines

    grt_slack = stages["grt"]["slack"]
    losers = sorted(
        (grt_slack[endpoint] - final_slack[endpoint], endpoint)
        for endpoint in final_slack
        if endpoint in grt_slack and grt_slack[endpoint] >= margin and final_slack[endpoint] < 0
    )
    report.append(f"Endpoints that met the global-route target ({margin:g} ps) and fail after routing: {len(losers)}")
    for loss, endpoint in reversed(losers[-LISTED_ENDPOINTS:]):
        report.append(f"  {endpoint}: {grt_slack[endpoint]:.1f} to {final_slack[endpoint]:.1f} ps")
    largest = sorted(((grt_slack[endpoint] - final_slack[endpoint], endpoint) for endpoint in final_slack if endpoint in grt_slack), reverse=True)
    report.append(f"Largest losses from global route to routed:")
    for loss, endpoint in largest[:LISTED_ENDPOINTS]:
        report.append(f"  {loss:6.1f}  {endpoint} ({grt_slack[endpoint]:.1f} to {final_slack[endpoint]:.1f})")
    failing = sum(1 for value in final_slack.values() if value < 0)
    verdicts.add(
        not losers,
        "grt_target_held",
        f"{len(losers)} endpoints met the global-route target of {margin:g} ps and fail setup after routing "
        f"({failing} fail there in all; worst routed slack {min(final_slack.values()):.1f} ps)",
    )
    report.append("")
    return verdicts, report


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--design", required=True)
    parser.add_argument("--layer-file", required=True)
    parser.add_argument("--fitted", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    try:
        verdicts, report = run(arguments.folder, arguments.design, arguments.layer_file, arguments.fitted)
    except (Unreadable, OSError, ValueError, KeyError, numpy.linalg.LinAlgError) as problem:
        verdicts = Verdicts()
        verdicts.add(False, "inputs", f"could not finish: {problem}")
        report = []
    text = "\n".join(report + verdicts.lines + [f"rc correlation: {verdicts.passed} passed, {verdicts.failed} failed"])
    print(text)
    with open(arguments.report, "w") as file:
        file.write(text + "\n")
    return 1 if verdicts.failed or not verdicts.passed else 0


if __name__ == "__main__":
    sys.exit(main())

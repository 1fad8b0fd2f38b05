#!/usr/bin/env python3
import argparse
import math
import re
import sys
import textwrap
from pathlib import Path

import numpy

DELAY_LIMIT = 0.10        # relative, global-route wire delay against extraction
DELAY_SHARE = 0.90        # of the nets over the length threshold
OPTIMISM_LIMIT = 20.0     # ps, stage slack less its margin against routed slack
MARGIN_STEP = 5           # ps
ENDPOINT_CLASSES = [("gate_enable", re.compile(r"/ENA$")),
                    ("memory_input", re.compile(r"u_macro/")),
                    ("register", re.compile(r""))]


def endpoint_class(name):
    return next(label for label, pattern in ENDPOINT_CLASSES if pattern.search(name))


FIT_SHARE = 0.02          # least share of global-route length that a layer needs to be fitted
FACTOR_RANGE = (0.2, 5.0)
CAPACITANCE_UNITS = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
RESISTANCE_UNITS = {"OHM": 1e-3, "KOHM": 1.0, "MOHM": 1e3}


class DataError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_table(path, required):
    path = Path(path)
    if not path.is_file():
        raise DataError(f"{path} does not exist")
    with path.open() as handle:
        header = handle.readline().rstrip("\n").split("\t")
        missing = [column for column in required if column not in header]
        if missing:
            raise DataError(f"{path}: columns {missing} missing from the header")
        rows = []
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise DataError(f"{path} line {number}: {len(fields)} fields where the header has {len(header)}")
            rows.append(dict(zip(header, fields)))
    return header, rows


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise DataError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise DataError(f"{where}: '{text}' is not finite")
    return value


# SPEF
class SpefNet:
    __slots__ = ("pins", "caps", "ground_caps", "coupling_caps", "ground", "coupling", "resistors")

    def __init__(self):
        self.pins = {}
        self.caps = {}            # ground and coupling together, per node
        self.ground_caps = {}
        self.coupling_caps = {}
        self.ground = 0.0
        self.coupling = 0.0
        self.resistors = []

    def resistance(self):
        return sum(value for _, _, value in self.resistors)

    def capacitance(self):
        return self.ground + self.coupling


def read_spef(path, wanted):
    """Parasitics of the wanted nets in fF and kohm, pins named as the STA names them."""
    path = Path(path)
    if not path.is_file():
        raise DataError(f"{path} does not exist")
    name_map = {}
    delimiter = ":"
    capacitance_scale = None
    resistance_scale = None
    nets = {}
    net = None
    net_name = None
    section = None

    def resolve(token):
        if token.startswith("*"):
            index, separator, rest = token[1:].partition(delimiter)
            if index not in name_map:
                raise DataError(f"{path} line {line_number}: {token} is not in the name map")
            token = name_map[index] + separator + rest
        return plain(token)

    def node(token):
        name = resolve(token)
        if name in net.pins:
            return net.pins[name]
        return name

    def belongs(name):
        return name in net.pins.values() or name == net_name or name.rpartition(delimiter)[0] == net_name

    with path.open() as handle:
        for line_number, line in enumerate(handle, 1):
            if section == "skip":
                if line.startswith("*END"):
                    section = None
                continue
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            keyword = fields[0]
            if keyword == "*D_NET":
                if len(fields) != 3:
                    raise DataError(f"{path} line {line_number}: unreadable *D_NET line")
                if capacitance_scale is None or resistance_scale is None:
                    raise DataError(f"{path}: *C_UNIT or *R_UNIT missing before the first net")
                net_name = resolve(fields[1])
                if net_name in wanted:
                    net = SpefNet()
                    nets[net_name] = net
                    section = "net"
                else:
                    section = "skip"
                continue
            if keyword == "*END":
                net = None
                section = None
                continue
            if keyword in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    raise DataError(f"{path} line {line_number}: {keyword} outside a net")
                section = keyword
                continue
            if keyword == "*NAME_MAP":
                section = "map"
                continue
            if keyword in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                section = "header"
                continue
            if keyword == "*DELIMITER":
                delimiter = fields[1]
                continue
            if keyword in ("*C_UNIT", "*R_UNIT"):
                units = CAPACITANCE_UNITS if keyword == "*C_UNIT" else RESISTANCE_UNITS
                where = f"{path} line {line_number}"
                if len(fields) != 3 or fields[2].upper() not in units:
                    raise DataError(f"{where}: unreadable {keyword}")
                scale = number(fields[1], where) * units[fields[2].upper()]
                if keyword == "*C_UNIT":
                    capacitance_scale = scale
                else:
                    resistance_scale = scale
                continue
            if section == "map" and keyword.startswith("*") and keyword[1:].isdigit():
                if len(fields) != 2:
                    raise DataError(f"{path} line {line_number}: unreadable name map entry")
                name_map[keyword[1:]] = fields[1]
                continue
            if section in (None, "header", "map") and net is None:
                continue
            where = f"{path} line {line_number}"
            if section == "*CONN":
                if keyword not in ("*I", "*P") or len(fields) < 3:
                    raise DataError(f"{where}: unreadable connection")
                name = resolve(fields[1])
                if keyword == "*I":
                    instance, _, pin = name.rpartition(delimiter)
                    net.pins[name] = f"{instance}/{pin}"
                else:
                    net.pins[name] = name
            elif section == "*CAP":
                if len(fields) == 3:
                    name = node(fields[1])
                    value = number(fields[2], where) * capacitance_scale
                    net.caps[name] = net.caps.get(name, 0.0) + value
                    net.ground_caps[name] = net.ground_caps.get(name, 0.0) + value
                    net.ground += value
                elif len(fields) == 4:
                    first, second = node(fields[1]), node(fields[2])
                    value = number(fields[3], where) * capacitance_scale
                    own = [name for name in (first, second) if belongs(name)]
                    if not own:
                        raise DataError(f"{where}: neither node of the coupling belongs to {net_name}")
                    for name in own:
                        net.caps[name] = net.caps.get(name, 0.0) + value
                        net.coupling_caps[name] = net.coupling_caps.get(name, 0.0) + value
                        net.coupling += value
                else:
                    raise DataError(f"{where}: unreadable capacitance")
            elif section == "*RES":
                if len(fields) != 4:
                    raise DataError(f"{where}: unreadable resistance")
                net.resistors.append((node(fields[1]), node(fields[2]),
                                      number(fields[3], where) * resistance_scale))
            else:
                raise DataError(f"{where}: line outside any known section")
    if section not in (None, "header", "map"):
        raise DataError(f"{path} ends inside a net, so the file is truncated")
    if capacitance_scale is None:
        raise DataError(f"{path}: no *C_UNIT, so this is not a SPEF file")
    return nets


def elmore(net, driver, load_caps):
    """Elmore delay in ps from the driver to each load, or None for a load the wires do not reach."""
    caps = dict(net.caps)
    for load, cap in load_caps.items():
        caps[load] = caps.get(load, 0.0) + cap
    neighbours = {}
    for first, second, value in net.resistors:
        neighbours.setdefault(first, []).append((second, value))
        neighbours.setdefault(second, []).append((first, value))
    if driver not in neighbours:
        return {load: None for load in load_caps}

    order = [driver]
    parent = {driver: (None, 0.0)}
    edges = 0
    for name in order:
        for other, value in neighbours[name]:
            edges += 1
            if other not in parent:
                parent[other] = (name, value)
                order.append(other)
    edges //= 2

    if edges == len(order) - 1:
        downstream = {name: caps.get(name, 0.0) for name in order}
        for name in reversed(order[1:]):
            downstream[parent[name][0]] += downstream[name]
        delay = {driver: 0.0}
        for name in order[1:]:
            above, value = parent[name]
            delay[name] = delay[above] + value * downstream[name]
    else:
        # A mesh (parallel vias or loops): solve G t = c with the driver
        # grounded. Zero resistors get a milliohm to keep G regular.
        index = {name: position for position, name in enumerate(order[1:])}
        size = len(index)
        conductance = numpy.zeros((size, size))
        for first, second, value in net.resistors:
            if first not in parent:
                continue
            inverse = 1.0 / max(value, 1e-6)
            for near, far in ((first, second), (second, first)):
                if near in index:
                    conductance[index[near], index[near]] += inverse
                    if far in index:
                        conductance[index[near], index[far]] -= inverse
        vector = numpy.array([caps.get(name, 0.0) for name in order[1:]])
        solution = numpy.linalg.solve(conductance, vector)
        delay = {driver: 0.0}
        delay.update({name: float(solution[position]) for name, position in index.items()})
    return {load: delay.get(load) for load in load_caps}


# WIRE CORRELATION
def read_layer_table(path):
    text = Path(path).read_text()
    table = {}
    for layer, resistance, capacitance in re.findall(
            r"^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)\s*$", text, re.M):
        table[layer] = (float(resistance), float(capacitance))
    if not table:
        raise DataError(f"{path}: no set_layer_rc -layer line")
    return text, table


def read_nets(directory, side, wanted=None):
    """Nets and loads that correlate_wires.tcl wrote for one side, and the layer columns."""
    header, net_rows = read_table(directory / f"{side}_nets.tsv", ["net", "kind", "driver", "length"])
    layers = header[header.index("length") + 1:]
    _, load_rows = read_table(directory / f"{side}_loads.tsv", ["net", "driver", "load", "load_cap", "sta_delay"])
    nets = {}
    for line_number, row in enumerate(net_rows, 2):
        where = f"{side}_nets.tsv line {line_number}"
        name = plain(row["net"])
        if wanted is not None and name not in wanted:
            continue
        nets[name] = {
            "kind": row["kind"],
            "driver": plain(row["driver"]),
            "length": number(row["length"], where),
            "layers": {layer: number(row[layer], where) for layer in layers},
            "loads": {},
        }
    for line_number, row in enumerate(load_rows, 2):
        where = f"{side}_loads.tsv line {line_number}"
        name = plain(row["net"])
        if name not in nets:
            continue
        nets[name]["loads"][plain(row["load"])] = (number(row["load_cap"], where),
                                                   number(row["sta_delay"], where))
    return nets, layers


def read_side(directory, side, spef, wanted=None):
    nets, layers = read_nets(directory, side, wanted)
    parasitics = read_spef(spef, set(nets))
    missing = 0
    for name, net in nets.items():
        spef_net = parasitics.get(name)
        if spef_net is None:
            missing += 1
            net["elmore"] = {}
            continue
        net["resistance"] = spef_net.resistance()
        net["capacitance"] = spef_net.capacitance()
        net["coupling"] = spef_net.coupling
        net["elmore"] = elmore(spef_net, net["driver"], {load: cap for load, (cap, _) in net["loads"].items()})
    return nets, layers, missing


def match(extracted, estimate):
    """Nets with the same driver on both sides, and the loads that both sides share."""
    matched = {}
    counts = {"absent": 0, "driver": 0, "no load": 0, "unreached": 0}
    for name, routed in extracted.items():
        guessed = estimate.get(name)
        if guessed is None or not guessed["elmore"] or not routed["elmore"]:
            counts["absent"] += 1
            continue
        if guessed["driver"] != routed["driver"]:
            counts["driver"] += 1
            continue
        pairs = {}
        for load, (_, sta_routed) in routed["loads"].items():
            if load not in guessed["loads"]:
                continue
            routed_delay = routed["elmore"].get(load)
            guessed_delay = guessed["elmore"].get(load)
            if routed_delay is None or guessed_delay is None:
                counts["unreached"] += 1
                continue
            pairs[load] = (guessed_delay, routed_delay, guessed["loads"][load][1], sta_routed)
        if not pairs:
            counts["no load"] += 1
            continue
        matched[name] = pairs
    return matched, counts


def within(estimate, routed):
    if routed <= 0.0:
        return estimate <= 0.0
    return abs(estimate - routed) <= DELAY_LIMIT * routed


def net_shares(matched, names, column):
    """Share of nets whose every load is within the limit, and share of loads."""
    good_nets = 0
    good_pairs = 0
    pairs = 0
    for name in names:
        loads = matched[name].values()
        results = [within(values[column], values[column + 1]) for values in loads]
        good_nets += all(results)
        good_pairs += sum(results)
        pairs += len(results)
    return good_nets / max(len(names), 1), good_pairs / max(pairs, 1), pairs


def latest_share(matched, names):
    """Share of nets whose latest load on the extracted side is within the limit."""
    good = 0
    for name in names:
        latest = max(matched[name].values(), key=lambda values: values[1])
        good += within(latest[0], latest[1])
    return good / max(len(names), 1)


def best_scale(matched, names):
    """The single factor on every estimated delay that puts the most nets within the limit."""
    lows = []
    highs = []
    for name in names:
        low, high = 0.0, math.inf
        for estimate, routed, *_ in matched[name].values():
            if estimate <= 0.0 or routed <= 0.0:
                low, high = 1.0, 0.0
                break
            low = max(low, (1.0 - DELAY_LIMIT) * routed / estimate)
            high = min(high, (1.0 + DELAY_LIMIT) * routed / estimate)
        lows.append(low)
        highs.append(high)
    lows = numpy.array(lows)
    highs = numpy.array(highs)
    scales = numpy.arange(0.5, 2.0001, 0.005)
    counts = [numpy.count_nonzero((lows <= scale) & (scale <= highs)) for scale in scales]
    best = int(numpy.argmax(counts))
    return counts[best] / max(len(names), 1), float(scales[best])


def quantiles(values, points=(0.05, 0.25, 0.5, 0.75, 0.95)):
    if not values:
        return "none"
    data = numpy.array(values)
    return " ".join(f"{numpy.quantile(data, point):.3f}" for point in points)


def fit_layers(extracted, estimate, matched, table, layers):
    """Per-layer factors on R and C, least squares on the ratio of estimate to extraction."""
    names = [name for name in matched if extracted[name]["kind"] == "signal"
             and "resistance" in estimate[name] and "resistance" in extracted[name]]
    totals = {layer: sum(estimate[name]["layers"].get(layer, 0.0) for name in names) for layer in layers}
    grand = sum(totals.values())
    fitted = [layer for layer in layers if layer in table and grand and totals[layer] >= FIT_SHARE * grand]
    results = {}
    for quantity, column in (("resistance", 0), ("capacitance", 1)):
        rows = []
        targets = []
        before = []
        for name in names:
            routed = extracted[name][quantity]
            guessed = estimate[name][quantity]
            if routed <= 0.0:
                continue
            lengths = estimate[name]["layers"]
            parts = {layer: table[layer][column] * lengths.get(layer, 0.0) for layer in layers if layer in table}
            fixed = guessed - sum(parts[layer] for layer in fitted)
            rows.append([parts[layer] / routed for layer in fitted])
            targets.append(1.0 - fixed / routed)
            before.append(guessed / routed - 1.0)
        if len(rows) < 2 * max(len(fitted), 1):
            raise DataError(f"only {len(rows)} signal nets to fit {quantity} on {len(fitted)} layers")
        matrix = numpy.array(rows)
        vector = numpy.array(targets)
        factors, *_ = numpy.linalg.lstsq(matrix, vector, rcond=None)
        after = matrix @ factors - vector
        results[quantity] = {
            "factors": dict(zip(fitted, factors)),
            "nets": len(rows),
            "rms_before": float(numpy.sqrt(numpy.mean(numpy.square(before)))),
            "rms_after": float(numpy.sqrt(numpy.mean(numpy.square(after)))),
            "median_before": float(numpy.median(numpy.array(before) + 1.0)),
        }
    return results, totals, names


def proposal_text(current_text, table, fit, source):
    accepted = {}
    kept = []
    text = current_text
    for layer, (resistance, capacitance) in table.items():
        factor_r = fit["resistance"]["factors"].get(layer)
        factor_c = fit["capacitance"]["factors"].get(layer)
        good = [factor is not None and FACTOR_RANGE[0] <= factor <= FACTOR_RANGE[1] for factor in (factor_r, factor_c)]
        if not all(good):
            kept.append(layer)
            continue
        accepted[layer] = (resistance * factor_r, capacitance * factor_c)
        text = re.sub(rf"^set_layer_rc -layer {layer} -resistance \S+ -capacitance \S+\s*$",
                      f"set_layer_rc -layer {layer} -resistance {accepted[layer][0]:.5E} "
                      f"-capacitance {accepted[layer][1]:.5E}", text, flags=re.M)
    section = re.search(r"^# SIGNAL LAYERS\n[\s\S]*?(?=^# [A-Z ]+\n|\Z)", current_text, re.M)
    if section is None:
        raise DataError("the current table has no SIGNAL LAYERS section")
    signal_layers = re.findall(r"^set_layer_rc -layer (\S+) ", section[0], re.M)
    signal_kept = [layer for layer in kept if layer in signal_layers]
    fitted_names = " ".join(sorted(accepted))
    words = ("Resistance in kohm/um and capacitance in fF/um, the Liberty units. "
             f"{fitted_names} are fitted so that the global-route estimate of a signal net's total "
             "resistance and capacitance matches OpenRCX on nets over 50 um, which takes in "
             "detours and coupling.")
    if signal_kept:
        words += (f" {' '.join(signal_kept)} keep their values, because global routing puts too "
                  "little wire on them to fit.")
    if "M1" in signal_kept:
        words += " The kit gives M1 a negative capacitance, so a minute positive value stands in."
    comment = ["# SIGNAL LAYERS"] + textwrap.wrap(words, 78, initial_indent="# ", subsequent_indent="# ")
    text = re.sub(r"^# SIGNAL LAYERS\n(#.*\n)*", "\n".join(comment) + "\n", text, count=1, flags=re.M)
    header = textwrap.wrap(f"Written by scripts/correlate_wires.tcl from {source}.", 78,
                           initial_indent="# ", subsequent_indent="# ")
    return "\n".join(header) + "\n\n" + text, accepted, kept


def wires(arguments):
    directory = Path(arguments.directory)
    current_text, table = read_layer_table(arguments.table)
    extracted, layers, missing_extracted = read_side(directory, "extracted", arguments.extracted_spef)
    if missing_extracted:
        raise DataError(f"{missing_extracted} routed nets over 50 um are missing from {arguments.extracted_spef}")
    estimate, _, missing_estimate = read_side(directory, "estimate", arguments.estimate_spef, set(extracted))
    matched, counts = match(extracted, estimate)
    names = sorted(matched)
    lines = []
    say = lines.append

    say("WIRE DELAY CORRELATION")
    say("Compared quantity: the Elmore delay from the driver pin to each load pin, computed from each")
    say("parasitic network in the same way, with the SS pin capacitance of the loads and coupling")
    say("capacitance taken to ground. The STA wire delay is shown beside it only for reference, since")
    say("it also depends on the driver's slew and model, which change between the runs for reasons")
    say("other than the RC table. Net derates cancel in the ratio.")
    say(f"routed nets over 50 um: {len(extracted)} (signal {sum(net['kind'] == 'signal' for net in extracted.values())},"
        f" clock {sum(net['kind'] == 'clock' for net in extracted.values())},"
        f" trunk {sum(net['kind'] == 'trunk' for net in extracted.values())})")
    say(f"matched at global route by net, driver and load names: {len(matched)} nets,"
        f" {sum(len(pairs) for pairs in matched.values())} loads")
    say(f"not matched: {counts['absent']} nets absent or unestimated, {counts['driver']} with another driver,"
        f" {counts['no load']} without a shared load, {counts['unreached']} loads not reached by the wires")
    if not matched:
        raise DataError("no net matched between global route and extraction")

    share, pair_share, pairs = net_shares(matched, names, 0)
    sta_share, sta_pair_share, _ = net_shares(matched, names, 2)
    ratios = [values[0] / values[1] for name in names for values in matched[name].values() if values[1] > 0]
    say(f"nets with every load within {DELAY_LIMIT:.0%}: {share:.1%} (target {DELAY_SHARE:.0%}),"
        f" loads within {DELAY_LIMIT:.0%}: {pair_share:.1%} of {pairs}")
    say(f"nets whose latest load is within {DELAY_LIMIT:.0%}: {latest_share(matched, names):.1%}")
    say(f"estimate over extraction, Elmore, quantiles 5/25/50/75/95%: {quantiles(ratios)}")
    best_share, scale = best_scale(matched, names)
    say(f"best single factor on every estimated delay: {scale:.2f}, which would put {best_share:.1%} of nets within {DELAY_LIMIT:.0%}")
    say(f"same with STA wire delays (reference): nets {sta_share:.1%}, loads {sta_pair_share:.1%}")

    say("")
    say("BY NET KIND")
    say(f"{'kind':8} {'nets':>7} {'within':>8} {'median ratio':>13}")
    for kind in ("signal", "clock", "trunk"):
        group = [name for name in names if extracted[name]["kind"] == kind]
        if not group:
            continue
        group_share, _, _ = net_shares(matched, group, 0)
        group_ratios = [values[0] / values[1] for name in group for values in matched[name].values() if values[1] > 0]
        say(f"{kind:8} {len(group):7d} {group_share:8.1%} {numpy.median(group_ratios):13.3f}")
    say("Trunk nets carry the double-width clock_trunk rule, which the estimate does not see.")

    say("")
    say("BY LONGEST LAYER OF THE ROUTED NET")
    say(f"{'layer':6} {'nets':>7} {'within':>8} {'median ratio':>13}")
    for layer in layers:
        group = [name for name in names
                 if max(extracted[name]["layers"], key=extracted[name]["layers"].get) == layer]
        if not group:
            continue
        group_share, _, _ = net_shares(matched, group, 0)
        group_ratios = [values[0] / values[1] for name in group for values in matched[name].values() if values[1] > 0]
        say(f"{layer:6} {len(group):7d} {group_share:8.1%} {numpy.median(group_ratios):13.3f}")

    fit, totals, fit_names = fit_layers(extracted, estimate, matched, table, layers)
    source = (f"{arguments.estimate_source} against {arguments.extracted_spef},"
              f" {len(fit_names)} signal nets over 50 um")
    proposal, accepted, kept = proposal_text(current_text, table, fit, source)
    Path(arguments.proposal).write_text(proposal)

    say("")
    say("LAYER FIT (signal nets, estimate factors that bring total R and C to extraction)")
    routed_totals = {layer: sum(extracted[name]["layers"].get(layer, 0.0) for name in fit_names) for layer in layers}
    say(f"{'layer':6} {'GR um':>10} {'routed um':>10} {'R factor':>9} {'C factor':>9}"
        f" {'R now':>11} {'R proposed':>11} {'C now':>11} {'C proposed':>11}")
    for layer in layers:
        if not totals.get(layer) and not routed_totals.get(layer):
            continue
        factor_r = fit["resistance"]["factors"].get(layer)
        factor_c = fit["capacitance"]["factors"].get(layer)
        now = table.get(layer, (float("nan"), float("nan")))
        proposed = accepted.get(layer, now)
        say(f"{layer:6} {totals.get(layer, 0.0):10.0f} {routed_totals.get(layer, 0.0):10.0f}"
            f" {'kept' if factor_r is None else f'{factor_r:.3f}':>9} {'kept' if factor_c is None else f'{factor_c:.3f}':>9}"
            f" {now[0]:11.4e} {proposed[0]:11.4e} {now[1]:11.4e} {proposed[1]:11.4e}")
    for quantity in ("resistance", "capacitance"):
        result = fit[quantity]
        say(f"{quantity}: {result['nets']} nets, median estimate/extraction {result['median_before']:.3f},"
            f" rms relative error {result['rms_before']:.1%} now, {result['rms_after']:.1%} fitted")
    if kept:
        say(f"kept at their current values: {' '.join(kept)}")
    say(f"proposed table: {arguments.proposal}")

    verdict = 0
    if arguments.fitted_spef:
        fitted, _, _ = read_side(directory, "estimate", arguments.fitted_spef, set(extracted))
        refitted = {}
        for name in names:
            refitted[name] = {}
            for load, values in matched[name].items():
                value = fitted[name]["elmore"].get(load) if name in fitted else None
                if value is None:
                    raise DataError(f"{name} to {load} has no Elmore delay with the proposed table")
                refitted[name][load] = (value, values[1])
        fitted_share, fitted_pairs, _ = net_shares(refitted, names, 0)
        say(f"with the proposed table (estimated again on the same routes): nets {fitted_share:.1%},"
            f" loads {fitted_pairs:.1%} within {DELAY_LIMIT:.0%}")

    say("")
    if share >= DELAY_SHARE:
        say(f"CORRELATION MET: {share:.1%} of {len(names)} nets within {DELAY_LIMIT:.0%}")
    else:
        say(f"CORRELATION MISSED: {share:.1%} of {len(names)} nets within {DELAY_LIMIT:.0%}, target {DELAY_SHARE:.0%}")
        verdict = 1
    text = "\n".join(lines) + "\n"
    if not arguments.quiet:
        print(text, end="")
    Path(directory / "summary.txt").write_text(text)
    with open(directory / "pairs.tsv", "w") as handle:
        handle.write("net\tkind\tload\testimate_elmore\textracted_elmore\testimate_sta\textracted_sta\n")
        for name in names:
            for load, values in matched[name].items():
                handle.write(f"{name}\t{extracted[name]['kind']}\t{load}\t" + "\t".join(f"{value:.4f}" for value in values) + "\n")
    return verdict if arguments.judge else 0


# STAGE MARGINS
def fit(differences):
    """The least margin, in steps of MARGIN_STEP and not below zero, that keeps
    every stage slack less margin within OPTIMISM_LIMIT of its final slack."""
    needed = max(differences) - OPTIMISM_LIMIT
    return max(0, MARGIN_STEP * math.ceil(needed / MARGIN_STEP))


def margins(arguments):
    directory = Path(arguments.directory)
    stage_margins = {}
    for item in arguments.margin:
        parsed = re.fullmatch(r"(\w+)=(-?\d+(?:\.\d+)?):(-?\d+(?:\.\d+)?)", item)
        if not parsed:
            raise DataError(f"unreadable margin '{item}', expected STAGE=SETUP:HOLD")
        stage_margins[parsed[1]] = (float(parsed[2]), float(parsed[3]))
    # Class margins, where a class has one of its own: register endpoints
    # take the stage's setup margin.
    class_margins = {}
    labels = [label for label, _ in ENDPOINT_CLASSES if label != "register"]
    for item in arguments.class_margin or []:
        parsed = re.fullmatch(r"(\w+):(\w+)=(-?\d+(?:\.\d+)?)", item)
        if not parsed:
            raise DataError(f"unreadable class margin '{item}', expected STAGE:CLASS=SETUP")
        if parsed[1] not in stage_margins:
            raise DataError(f"class margin '{item}' names a stage without a margin")
        if parsed[2] not in labels:
            raise DataError(f"class margin '{item}' names no class of {', '.join(labels)}")
        class_margins[(parsed[1], parsed[2])] = float(parsed[3])
    _, final_rows = read_table(directory / "final.tsv", ["endpoint", "slack", "group"])
    final = {row["endpoint"]: number(row["slack"], "final.tsv") for row in final_rows}
    if len(final) < arguments.endpoints:
        raise DataError(f"final.tsv lists {len(final)} endpoints, {arguments.endpoints} expected")

    lines = []
    say = lines.append
    say("STAGE MARGINS")
    say(f"{len(final)} worst endpoints of routed, extracted timing (setup, SS, func),"
        f" final slack {min(final.values()):.1f} to {max(final.values()):.1f} ps")
    say("optimism = stage slack - setup margin of the endpoint's class - final slack, limit "
        f"{OPTIMISM_LIMIT:.0f} ps")
    say("")
    say(f"{'stage':13} {'matched':>8} {'margin':>7} {'max optim.':>11} {'mean':>7} {'over':>5}"
        f" {'fitted':>7}  worst endpoint")
    say(f"{'':13} {'':8} {'(reg.)':>7} {'':11} {'':7} {'':5} {'(one)':>7}")
    proposal = {}
    classes = []
    verdict = 0
    for stage, (setup, hold) in stage_margins.items():
        _, rows = read_table(directory / f"{stage}.tsv", ["endpoint", "slack"])
        slack = {}
        absent = 0
        unconstrained = 0
        stand_ins = sum(row.get("source", row["endpoint"]) != row["endpoint"] for row in rows)
        for row in rows:
            if row["endpoint"] not in final:
                raise DataError(f"{stage}.tsv lists {row['endpoint']}, which final.tsv does not")
            if row["slack"] == "absent":
                absent += 1
            elif row["slack"] == "unconstrained":
                unconstrained += 1
            else:
                slack[row["endpoint"]] = number(row["slack"], f"{stage}.tsv")
        if not slack:
            raise DataError(f"{stage}: no endpoint matched")

        def margin_of(name):
            return class_margins.get((stage, endpoint_class(name)), setup)

        optimism = {name: slack[name] - margin_of(name) - final[name] for name in slack}
        worst = max(optimism, key=optimism.get)
        over = sum(value > OPTIMISM_LIMIT for value in optimism.values())
        fitted = fit([slack[name] - final[name] for name in slack])
        say(f"{stage:13} {len(slack):8d} {setup:7.0f} {optimism[worst]:11.1f}"
            f" {numpy.mean(list(optimism.values())):7.1f} {over:5d} {fitted:7d}  {worst}")
        if absent or unconstrained or stand_ins:
            say(f"{'':13} {absent} endpoints absent, {unconstrained} unconstrained, {stand_ins} read at the"
                " original of a clock gate copy")
        if optimism[worst] > OPTIMISM_LIMIT:
            verdict = 1
        fitted_classes = {}
        for label, _ in ENDPOINT_CLASSES:
            members = [name for name in slack if endpoint_class(name) == label]
            margin = class_margins.get((stage, label), setup)
            if members:
                fitted_classes[label] = fit([slack[name] - final[name] for name in members])
                classes.append((stage, label, len(members), margin, max(optimism[name] for name in members),
                                fitted_classes[label]))
            else:
                classes.append((stage, label, 0, margin, None, None))
        proposal[stage] = (fitted_classes, hold)

    # Each class against its own margin, and the margin that it alone would
    # need.
    say("")
    say(f"{'stage':13} {'class':13} {'count':>6} {'margin':>7} {'max optim.':>11} {'fitted':>7}")
    for stage, label, count, margin, worst_optimism, fitted in classes:
        if count:
            say(f"{stage:13} {label.replace('_', ' '):13} {count:6d} {margin:7.0f} {worst_optimism:11.1f} {fitted:7d}")
        else:
            say(f"{stage:13} {label.replace('_', ' '):13} {count:6d} {margin:7.0f} {'-':>11} {'-':>7}")

    # A proposed table, fitted to this run alone: a class without endpoints
    # among the worst takes the register fit.
    width = max(len(stage) for stage in proposal)
    table = ["# STAGE MARGINS",
             "# Setup slack in ps that each stage's report must keep beyond zero, so that it",
             "# is no more than 20 ps optimistic against routed, extracted slack at SS on the",
             "# 200 worst endpoints, fitted to those endpoints by class. Hold values are not",
             "# correlated and stay as they were.",
             "set stage_margins {"]
    for stage, (fitted_classes, hold) in proposal.items():
        register = fitted_classes.get("register", 0)
        entries = [f"setup {register:<3d}", f"hold {hold:g}"]
        for label in labels:
            entries.append(f"{label} {fitted_classes.get(label, register)}")
        table.append(f"    {stage:{width}} {{{' '.join(entries)}}}")
    table.append("}")
    header = textwrap.wrap(f"Written by scripts/stage_margins.tcl from {arguments.source}.", 78,
                           initial_indent="# ", subsequent_indent="# ")
    text = "\n".join(header) + "\n\n" + "\n".join(table) + "\n"
    Path(arguments.proposal).write_text(text)
    say("")
    say(f"proposed table: {arguments.proposal}")
    if verdict:
        say(f"MARGINS MISSED: a stage is more than {OPTIMISM_LIMIT:.0f} ps optimistic")
    else:
        say(f"MARGINS MET: no stage is more than {OPTIMISM_LIMIT:.0f} ps optimistic")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(directory / "summary.txt").write_text(text)
    return verdict


# LAYER TABLES
STAGE_REPORT_TOLERANCE = 0.5   # ps, the kit table's session against the global-route stage's own report
LAYER_TABLES = ("kit", "fitted")


def endpoint_slacks(path):
    _, rows = read_table(path, ["endpoint", "slack"])
    slacks = {}
    for line_number, row in enumerate(rows, 2):
        name = plain(row["endpoint"])
        if name in slacks:
            raise DataError(f"{path} line {line_number}: {name} is listed twice")
        slacks[name] = number(row["slack"], f"{path} line {line_number}")
    if not slacks:
        raise DataError(f"{path} lists no endpoint")
    return slacks


def optimism_figures(values):
    data = numpy.array(values)
    return {"count": len(values),
            "mean": float(data.mean()),
            "deviation": float(data.std(ddof=1)) if len(values) > 1 else 0.0,
            "rms": float(numpy.sqrt(numpy.mean(numpy.square(data)))),
            "optimistic": float(data.max()),
            "pessimistic": float(data.min()),
            "margin": fit(values)}


def layer_rc(arguments):
    directory = Path(arguments.directory)
    _, rows = read_table(directory / "worst.tsv", ["endpoint", "slack", "class", "cell"])
    labels = [label for label, _ in ENDPOINT_CLASSES]
    routed = {}
    classes = {}
    for line_number, row in enumerate(rows, 2):
        where = f"worst.tsv line {line_number}"
        name = plain(row["endpoint"])
        if row["class"] not in labels:
            raise DataError(f"{where}: unknown class '{row['class']}'")
        # The stage margins class endpoints by name alone, so a name that
        # reads as another class than its cell would take the wrong margin.
        if endpoint_class(name) != row["class"]:
            raise DataError(f"{where}: {name} on {row['cell']} is a {row['class'].replace('_', ' ')},"
                            f" but its name reads as a {endpoint_class(name).replace('_', ' ')}")
        if name in routed:
            raise DataError(f"{where}: {name} is listed twice")
        routed[name] = number(row["slack"], where)
        classes[name] = row["class"]
    if len(routed) != arguments.endpoints:
        raise DataError(f"worst.tsv lists {len(routed)} endpoints, {arguments.endpoints} expected")

    estimates = {}
    for table in LAYER_TABLES:
        slacks = endpoint_slacks(directory / f"{table}.tsv")
        missing = [name for name in routed if name not in slacks]
        if missing:
            raise DataError(f"{table}.tsv lacks {len(missing)} of the {len(routed)} routed endpoints,"
                            f" {missing[0]} first")
        estimates[table] = {name: slacks[name] for name in routed}

    # The kit table's session must give the slack that the global-route stage
    # wrote with the same table, or it does not time the routes as the stage did.
    stage = endpoint_slacks(arguments.stage_report)
    missing = [name for name in routed if name not in stage]
    if missing:
        raise DataError(f"{arguments.stage_report} lacks {len(missing)} of the {len(routed)} routed endpoints,"
                        f" {missing[0]} first")
    drift = {name: estimates["kit"][name] - stage[name] for name in routed}
    worst_drift = max(drift, key=lambda name: abs(drift[name]))
    if abs(drift[worst_drift]) > STAGE_REPORT_TOLERANCE:
        raise DataError(f"the kit table's session reads {worst_drift} {drift[worst_drift]:+.2f} ps from"
                        f" {arguments.stage_report}, more than {STAGE_REPORT_TOLERANCE} ps")

    optimism = {table: {name: estimates[table][name] - routed[name] for name in routed} for table in LAYER_TABLES}
    lines = textwrap.wrap(f"Written by scripts/layer_rc_compare.tcl from {arguments.source}.", 98)
    say = lines.append
    say("")
    say("LAYER RC TABLES AGAINST ROUTED SLACK")
    say(f"{len(routed)} worst endpoints of routed, extracted timing (setup, SS),"
        f" slack {min(routed.values()):.2f} to {max(routed.values()):.2f} ps")
    say("optimism = global-route slack with the table - routed slack, ps")
    say(f"margin = least margin in steps of {MARGIN_STEP} ps that leaves no endpoint more than"
        f" {OPTIMISM_LIMIT:.0f} ps optimistic")
    say(f"kit table against the global-route stage's own report: {len(routed)} matched,"
        f" largest difference {abs(drift[worst_drift]):.2f} ps")
    say("")
    say(f"{'table':7} {'class':13} {'count':>6} {'mean':>7} {'std dev':>8} {'rms':>7}"
        f" {'max optim.':>11} {'max pess.':>10} {'margin':>7}")
    figures = {}
    for table in LAYER_TABLES:
        for label in ["all", "register"] + [label for label in labels if label != "register"]:
            values = [value for name, value in optimism[table].items() if label in ("all", classes[name])]
            if not values:
                say(f"{table:7} {label.replace('_', ' '):13} {0:6d} {'-':>7} {'-':>8} {'-':>7} {'-':>11} {'-':>10} {'-':>7}")
                continue
            result = optimism_figures(values)
            figures[(table, label)] = result
            say(f"{table:7} {label.replace('_', ' '):13} {result['count']:6d} {result['mean']:7.1f}"
                f" {result['deviation']:8.1f} {result['rms']:7.1f} {result['optimistic']:11.1f}"
                f" {result['pessimistic']:10.1f} {result['margin']:7d}")
    say("")
    for table in LAYER_TABLES:
        worst = max(optimism[table], key=optimism[table].get)
        say(f"most optimistic with the {table} table: {worst} {optimism[table][worst]:+.1f} ps")
    kit, fitted = figures[("kit", "all")], figures[("fitted", "all")]
    say(f"fitted against kit, all endpoints: std dev {kit['deviation']:.1f} to {fitted['deviation']:.1f} ps,"
        f" rms {kit['rms']:.1f} to {fitted['rms']:.1f} ps, margin {kit['margin']} to {fitted['margin']} ps")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    Path(directory / "summary.txt").write_text(text)
    with open(directory / "endpoints.tsv", "w") as handle:
        handle.write("endpoint\tclass\trouted\t" + "\t".join(LAYER_TABLES) + "\t"
                     + "\t".join(f"{table}_optimism" for table in LAYER_TABLES) + "\n")
        for name in sorted(routed, key=routed.get):
            values = [routed[name]] + [estimates[table][name] for table in LAYER_TABLES] \
                + [optimism[table][name] for table in LAYER_TABLES]
            handle.write(f"{name}\t{classes[name]}\t" + "\t".join(f"{value:.2f}" for value in values) + "\n")
    return 0


WIRE_LOAD_NETS = 20       # least nets of one load count that get a table entry of their own


def wire_load(arguments):
    """A wire load by load count, fitted to the wire capacitance that the
    placement estimate gives each net: the median of each load count from one
    up to the first count with fewer than WIRE_LOAD_NETS nets, and above it a
    straight line fitted to every net with more loads. The median is the
    typical net: the mean of the nets with one load is seven times it, set by
    the few long ones, and read on run F7's synthesized netlist it made the
    stage's slack pessimistic by 177 ps at the median endpoint."""
    _, rows = read_table(arguments.table, ["net", "loads", "wire_ff"])
    by_loads = {}
    for row in rows:
        loads = number(row["loads"], arguments.table)
        capacitance = number(row["wire_ff"], arguments.table)
        if loads < 1 or loads != int(loads) or capacitance < 0:
            raise DataError(f"{arguments.table}: net {row['net']} has {row['loads']} loads and {row['wire_ff']} fF")
        by_loads.setdefault(int(loads), []).append(capacitance)
    table = []
    count = 1
    while len(by_loads.get(count, [])) >= WIRE_LOAD_NETS:
        table.append((count, float(numpy.median(by_loads[count]))))
        count += 1
    if len(table) < 2:
        raise DataError(f"{arguments.table}: fewer than {WIRE_LOAD_NETS} nets with one or two loads")
    last = table[-1][0]
    above = [(loads, capacitance) for loads, values in by_loads.items() if loads > last for capacitance in values]
    if len(above) < WIRE_LOAD_NETS:
        raise DataError(f"{arguments.table}: {len(above)} nets above {last} loads, {WIRE_LOAD_NETS} needed for the line")
    slope, intercept = numpy.polyfit([loads for loads, _ in above], [capacitance for _, capacitance in above], 1)
    slope = max(float(slope), 0.0)
    # The line starts at the table's last entry, so that the load never drops
    # where the table ends.
    start = max(table[-1][1], float(intercept) + slope * last)
    nets = sum(len(values) for values in by_loads.values())
    lines = textwrap.wrap(f"Written by scripts/fit_tables.py wire-load from {arguments.source}"
                          f" ({nets} nets); not to be edited by hand.", 78,
                          initial_indent="# ", subsequent_indent="# ")
    lines += ["#",
              "# WIRE LOAD BY LOAD COUNT",
              "# Median wire capacitance in fF of the nets with each load count, as the",
              "# placement estimate gives it at SS, and above the table a line fitted to",
              f"# the {len(above)} nets with more than {last} loads, starting from the last entry.",
              "#",
              "#   loads  wire fF    nets"]
    for loads, capacitance in table:
        lines.append(f"#   {loads:5d}  {capacitance:7.3f}  {len(by_loads[loads]):6d}")
    lines.append("set wire_load_table {")
    for loads, capacitance in table:
        lines.append(f"    {loads:3d} {capacitance:7.3f}")
    lines += ["}",
              f"set wire_load_last {start:.3f}",
              f"set wire_load_slope {slope:.4f}"]
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"wire load: {len(table)} load counts, then {start:.3f} fF + {slope:.4f} fF a load above {last},"
          f" from {nets} nets; table in {arguments.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wire = commands.add_parser("wires")
    wire.add_argument("directory")
    wire.add_argument("--table", required=True)
    wire.add_argument("--extracted-spef", required=True)
    wire.add_argument("--estimate-spef", required=True)
    wire.add_argument("--estimate-source", required=True)
    wire.add_argument("--fitted-spef")
    wire.add_argument("--proposal", required=True)
    wire.add_argument("--judge", action="store_true")
    wire.add_argument("--quiet", action="store_true")
    margin = commands.add_parser("margins")
    margin.add_argument("directory")
    margin.add_argument("--margin", action="append", required=True)
    margin.add_argument("--class-margin", action="append")
    margin.add_argument("--endpoints", type=int, required=True)
    margin.add_argument("--source", required=True)
    margin.add_argument("--proposal", required=True)
    tables = commands.add_parser("layer-rc")
    tables.add_argument("directory")
    tables.add_argument("--endpoints", type=int, required=True)
    tables.add_argument("--stage-report", required=True)
    tables.add_argument("--source", required=True)
    load = commands.add_parser("wire-load")
    load.add_argument("table")
    load.add_argument("--source", required=True)
    load.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        command = {"wires": wires, "margins": margins, "layer-rc": layer_rc,
                   "wire-load": wire_load}[arguments.command]
        return command(arguments)
    except DataError as error:
        print(f"fit_tables: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from pathlib import Path

import numpy

from fit_tables import (DELAY_LIMIT, DELAY_SHARE, DataError, SpefNet, elmore, latest_share, net_shares, number,
                        plain, read_nets, read_spef)

SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
FANOUT_CLASSES = [("1-3", 1, 3), ("4-9", 4, 9), ("10+", 10, 1 << 30)]
SPLIT_SEED = 2            # two-fold split of the capacitance fit


# INPUTS
def read_parasitics(path, wanted):
    networks = read_spef(path, wanted)
    missing = sorted(set(wanted) - set(networks))
    if missing:
        raise DataError(f"{path}: {len(missing)} of {len(wanted)} nets are missing, first {missing[0]}")
    return networks


def read_vias(path):
    """Via resistances of the layer table, which tell via resistors apart from wires in the estimate."""
    path = Path(path)
    if not path.is_file():
        raise DataError(f"{path} does not exist")
    vias = set()
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:2] == ["set_layer_rc", "-via"]:
            if len(fields) != 5 or fields[3] != "-resistance":
                raise DataError(f"{path}: unreadable via line '{line}'")
            vias.add(round(number(fields[4], str(path)), 7))
    if not vias:
        raise DataError(f"{path}: no set_layer_rc -via line")
    return vias


def read_guides(path, wanted):
    """Guide rectangles of every net, and the number of nets guided through each GCell on each layer."""
    path = Path(path)
    if not path.is_file():
        raise DataError(f"{path} does not exist")
    rectangles = {}
    current = None
    with path.open() as handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) == 1 and fields[0] == "(":
                if current is None:
                    raise DataError(f"{path} line {line_number}: '(' without a net name")
            elif len(fields) == 1 and fields[0] == ")":
                current = None
            elif len(fields) == 1:
                current = plain(fields[0])
                rectangles[current] = []
            elif len(fields) == 5 and current is not None:
                try:
                    corners = [int(field) for field in fields[:4]]
                except ValueError:
                    raise DataError(f"{path} line {line_number}: unreadable rectangle") from None
                if corners[2] <= corners[0] or corners[3] <= corners[1]:
                    raise DataError(f"{path} line {line_number}: empty rectangle")
                rectangles[current].append((*corners, fields[4]))
            else:
                raise DataError(f"{path} line {line_number}: unreadable line")
    if current is not None:
        raise DataError(f"{path} ends inside the guide of {current}")
    missing = sorted(set(wanted) - set(rectangles))
    if missing:
        raise DataError(f"{path}: {len(missing)} nets have no guide, first {missing[0]}")

    # Most guide rectangles cover one GCell, so the commonest width is the grid.
    widths = Counter(rectangle[2] - rectangle[0] for guide in rectangles.values() for rectangle in guide)
    if not widths:
        raise DataError(f"{path} holds no rectangle")
    gcell = widths.most_common(1)[0][0]
    layers = sorted({rectangle[4] for guide in rectangles.values() for rectangle in guide},
                    key=lambda layer: int(layer[1:]) if layer[1:].isdigit() else 99)
    index = {layer: position for position, layer in enumerate(layers)}
    width = 1 + max(rectangle[2] for guide in rectangles.values() for rectangle in guide) // gcell
    height = 1 + max(rectangle[3] for guide in rectangles.values() for rectangle in guide) // gcell
    usage = numpy.zeros((len(layers), width, height), dtype=numpy.int32)
    cells = {}
    for name, guide in rectangles.items():
        covered = set()
        for left, bottom, right, top, layer in guide:
            for column in range(left // gcell, (right - 1) // gcell + 1):
                for row in range(bottom // gcell, (top - 1) // gcell + 1):
                    covered.add((index[layer], column, row))
        for key in covered:
            usage[key] += 1
        if name in wanted:
            cells[name] = covered
    return cells, usage, index


# NETS
def read_side(directory, side):
    nets, layers = read_nets(directory, side)
    missing = [layer for layer in SIGNAL_LAYERS if layer not in layers]
    if missing:
        raise DataError(f"{side}_nets.tsv: columns {missing} missing from the header")
    return nets


def load_caps(net, loads):
    return {load: net["loads"][load][0] for load in loads}


def tree_parents(network, driver):
    """Upstream node of every node reached from the driver, breadth first."""
    neighbours = {}
    for first, second, _ in network.resistors:
        neighbours.setdefault(first, []).append(second)
        neighbours.setdefault(second, []).append(first)
    parent = {driver: None}
    order = [driver]
    for name in order:
        for other in neighbours.get(name, []):
            if other not in parent:
                parent[other] = name
                order.append(other)
    return parent


def delays(network, driver, caps, load_caps, resistance=1.0):
    spef_net = SpefNet()
    spef_net.caps = caps
    spef_net.resistors = [(first, second, value * resistance) for first, second, value in network.resistors]
    return elmore(spef_net, driver, load_caps)


def total_caps(network):
    caps = dict(network.ground_caps)
    for name, value in network.coupling_caps.items():
        caps[name] = caps.get(name, 0.0) + value
    return caps


def spread_coupling(network, driver):
    """Extracted caps with each coupling split over both ends of its segment instead of the far end."""
    parent = tree_parents(network, driver)
    caps = dict(network.ground_caps)
    for name, value in network.coupling_caps.items():
        above = parent.get(name)
        targets = [name] if above is None else [name, above]
        for target in targets:
            caps[target] = caps.get(target, 0.0) + value / len(targets)
    return caps


def lump_coupling(network, driver, caps, share, vias):
    """Move the coupling share of each wire segment's upstream half cap to its downstream node."""
    parent = tree_parents(network, driver)
    wire = {}
    for first, second, value in network.resistors:
        if round(value, 7) not in vias:
            wire[first] = wire.get(first, 0.0) + value
            wire[second] = wire.get(second, 0.0) + value
    moved = dict(caps)
    for first, second, value in network.resistors:
        if round(value, 7) in vias:
            continue
        if parent.get(second) == first:
            upstream, downstream = first, second
        elif parent.get(first) == second:
            upstream, downstream = second, first
        else:
            continue
        amount = share * caps.get(upstream, 0.0) * value / wire[upstream]
        moved[upstream] = moved.get(upstream, 0.0) - amount
        moved[downstream] = moved.get(downstream, 0.0) + amount
    return moved


def path_resistance(network, driver, load):
    parent = tree_parents(network, driver)
    values = {}
    for first, second, value in network.resistors:
        values[(first, second)] = values[(second, first)] = value
    total = 0.0
    node = load
    while parent.get(node) is not None:
        total += values[(parent[node], node)]
        node = parent[node]
    return total


def fanout_class(count):
    return next(label for label, low, high in FANOUT_CLASSES if low <= count <= high)


def pairs_of(estimated, extracted, names):
    return {name: {load: (estimated[name][load], extracted[name][load]) for load in extracted[name]}
            for name in names}


def scale_bound(matched, names):
    """Share of nets whose loads could all be brought within the limit by one factor of their own."""
    good = 0
    for name in names:
        low, high = 0.0, numpy.inf
        for estimate, routed in matched[name].values():
            low = max(low, (1.0 - DELAY_LIMIT) * routed / estimate)
            high = min(high, (1.0 + DELAY_LIMIT) * routed / estimate)
        good += low <= high
    return good / len(names)


# CAPACITANCE MODEL
def congestion_features(net, covered, usage, index):
    """Per signal layer: global-route length, and length times the guide usage around the net."""
    row = []
    for layer in SIGNAL_LAYERS:
        length = net["layers"][layer]
        position = index.get(layer)
        own = [cell for cell in covered if cell[0] == position]
        if length == 0.0 or not own:
            row += [length, 0.0, 0.0]
            continue
        columns = numpy.array([cell[1] for cell in own])
        rows = numpy.array([cell[2] for cell in own])
        same = usage[position, columns, rows].mean() - 1.0
        adjacent = [usage[other, columns, rows].mean() for other in (position - 1, position + 1)
                    if 0 <= other < usage.shape[0]]
        row += [length, length * same, length * numpy.mean(adjacent)]
    row.append(len(net["loads"]) + 1.0)     # pin access per pin
    return row


def fit_relative(features, target, rows):
    rows = rows & (target > 0.0)
    weights = 1.0 / target[rows]
    coefficients, *_ = numpy.linalg.lstsq(features[rows] * weights[:, None], target[rows] * weights, rcond=None)
    return coefficients


def rms(values):
    return float(numpy.sqrt(numpy.mean(numpy.square(values))))


# REPORT
def shares(matched, names):
    nets, loads, _ = net_shares(matched, names, 0)
    return nets, latest_share(matched, names), loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory", help="correlation folder of correlate_wires.tcl")
    parser.add_argument("extracted_spef")
    parser.add_argument("--guides", required=True, help="route guides written at global route")
    parser.add_argument("--table", default=str(Path(__file__).resolve().parent.parent / "flow/tech/layer_rc.tcl"),
                        help="layer table that the estimate was made with")
    arguments = parser.parse_args()
    directory = Path(arguments.directory)
    if not directory.is_dir():
        raise DataError(f"{directory} is not a folder")

    extracted = read_side(directory, "extracted")
    estimate = read_side(directory, "estimate")
    names = sorted(name for name in extracted if name in estimate
                   and estimate[name]["driver"] == extracted[name]["driver"])
    if not names:
        raise DataError("no net has the same driver in both net lists")
    routed = read_parasitics(arguments.extracted_spef, set(names))
    guessed = read_parasitics(directory / "estimate.spef", set(names))
    vias = read_vias(arguments.table)
    covered, usage, index = read_guides(arguments.guides, set(names))

    # Elmore delays, both sides as fit_tables computes them
    base = {}
    routed_delay = {}
    for name in names:
        loads = [load for load in extracted[name]["loads"] if load in estimate[name]["loads"]]
        routed_delay[name] = delays(routed[name], extracted[name]["driver"], total_caps(routed[name]),
                                    load_caps(extracted[name], loads))
        base[name] = delays(guessed[name], estimate[name]["driver"], total_caps(guessed[name]),
                            load_caps(estimate[name], loads))
        unreached = [load for load in loads if routed_delay[name][load] is None or base[name][load] is None]
        if unreached or not loads:
            raise DataError(f"{name}: {len(unreached)} of {len(loads)} loads not reached by the wires")
    classes = {label: [name for name in names if fanout_class(len(base[name])) == label]
               for label, _, _ in FANOUT_CLASSES}
    groups = list(classes.items()) + [("all", names)]
    say = print
    say("GLOBAL-ROUTE WIRE DELAY AGAINST OPENRCX")
    say(f"{len(names)} routed nets over 50 um, {sum(len(base[name]) for name in names)} loads, "
        + ", ".join(f"{len(members)} nets with {label} loads" for label, members in classes.items())
        + f", {len(extracted) - len(names)} nets absent at global route or driven otherwise")

    # Oracle experiments
    routed_capacitance = {name: sum(routed[name].ground_caps.values()) + sum(routed[name].coupling_caps.values())
                          for name in names}
    routed_coupling = {name: sum(routed[name].coupling_caps.values()) for name in names}
    guessed_capacitance = {name: sum(guessed[name].ground_caps.values()) for name in names}
    routed_resistance = {name: sum(value for *_, value in routed[name].resistors) for name in names}
    guessed_resistance = {name: sum(value for *_, value in guessed[name].resistors) for name in names}
    coupling_share = sum(routed_coupling.values()) / sum(routed_capacitance.values())
    experiments = []
    experiments.append(("estimate as written", pairs_of(base, routed_delay, names)))
    spread = {name: delays(routed[name], extracted[name]["driver"], spread_coupling(routed[name], extracted[name]["driver"]),
                           load_caps(extracted[name], base[name])) for name in names}
    experiments.append(("same, coupling spread in the extraction", pairs_of(base, spread, names)))

    def estimated(scale_c, scale_r, lumped):
        result = {}
        for name in names:
            driver = estimate[name]["driver"]
            caps = {node: value * scale_c(name) for node, value in guessed[name].ground_caps.items()}
            if lumped:
                caps = lump_coupling(guessed[name], driver, caps, lumped(name), vias)
            result[name] = delays(guessed[name], driver, caps,
                                  load_caps(estimate[name], base[name]), scale_r(name))
        return result

    def one(_):
        return 1.0

    def exact_c(name):
        return routed_capacitance[name] / guessed_capacitance[name]

    def exact_r(name):
        return routed_resistance[name] / guessed_resistance[name]

    experiments.append(("exact net R and C", pairs_of(estimated(exact_c, exact_r, None), routed_delay, names)))
    lumped = estimated(one, one, lambda name: coupling_share)
    experiments.append(("coupling lumped as OpenRCX does", pairs_of(lumped, routed_delay, names)))
    experiments.append(("same, exact net C", pairs_of(estimated(exact_c, one, lambda name: coupling_share),
                                                        routed_delay, names)))
    experiments.append(("same, exact net R and C", pairs_of(estimated(exact_c, exact_r, lambda name: coupling_share),
                                                              routed_delay, names)))
    say("")
    say("NETS WITH EVERY LOAD WITHIN 10%, BY LOADS PER NET")
    say(f"{'estimate':42}" + "".join(f"{label:>8}" for label, _ in groups))
    for label, matched in experiments:
        say(f"{label:42}" + "".join(f"{net_shares(matched, members, 0)[0]:8.1%}" for _, members in groups))
    say(f"{'best factor of each net on its own':42}"
        + "".join(f"{scale_bound(experiments[0][1], members):8.1%}" for _, members in groups))
    say(f"Coupling is {coupling_share:.1%} of the extracted net capacitance. OpenRCX places each coupling "
        "capacitance at the far node of its segment and splits the ground capacitance.")
    for label, values in (("coupling", routed_coupling), ("ground", {name: routed_capacitance[name] - routed_coupling[name]
                                                                  for name in names})):
        per_length = numpy.array([values[name] / extracted[name]["length"] for name in names])
        say(f"{label} per um of routed wire, 5/50/95%: "
            + " ".join(f"{numpy.quantile(per_length, point):.3f}" for point in (0.05, 0.5, 0.95)) + " fF/um")

    # Error terms of the Elmore delay
    terms = {label: {"ground": [], "coupling": [], "pins": []} for label, _ in groups}
    path_ratio = {label: [] for label, _ in groups}
    for name in names:
        driver = extracted[name]["driver"]
        loads = base[name]
        empty = {load: 0.0 for load in loads}
        ground = delays(routed[name], driver, dict(routed[name].ground_caps), empty)
        coupling = delays(routed[name], driver, dict(routed[name].coupling_caps), empty)
        pins = delays(routed[name], driver, {}, load_caps(extracted[name], loads))
        wire = delays(guessed[name], driver, dict(guessed[name].ground_caps), empty)
        estimated_pins = delays(guessed[name], driver, {}, load_caps(estimate[name], loads))
        label = fanout_class(len(loads))
        for load in loads:
            total = routed_delay[name][load]
            for group in (label, "all"):
                terms[group]["ground"].append(((1.0 - coupling_share) * wire[load] - ground[load]) / total)
                terms[group]["coupling"].append((coupling_share * wire[load] - coupling[load]) / total)
                terms[group]["pins"].append((estimated_pins[load] - pins[load]) / total)
                path_ratio[group].append(numpy.log(path_resistance(guessed[name], driver, load)
                                                   / path_resistance(routed[name], driver, load)))
    say("")
    say("RMS ERROR OF EACH ELMORE TERM, RELATIVE TO THE EXTRACTED DELAY")
    say(f"{'loads per net':14} {'ground':>8} {'coupling':>9} {'load pins':>10} {'path R spread':>14}")
    for label, _ in groups:
        say(f"{label:14} {rms(terms[label]['ground']):8.3f} {rms(terms[label]['coupling']):9.3f}"
            f" {rms(terms[label]['pins']):10.3f} {numpy.std(path_ratio[label]):14.3f}")
    say("The load-pin term is each load's pin capacitance times the resistance it shares with the load,")
    say("so it carries the tree topology. Path R spread is the standard deviation of the log ratio of")
    say("the resistance from the driver to each load.")

    # Congestion-scaled coupling, two folds
    features = numpy.array([congestion_features(estimate[name], covered[name], usage, index) for name in names])
    ground_target = numpy.array([routed_capacitance[name] - routed_coupling[name] for name in names])
    coupling_target = numpy.array([routed_coupling[name] for name in names])
    fold = numpy.random.default_rng(SPLIT_SEED).integers(0, 2, len(names))
    signal = numpy.array([extracted[name]["kind"] == "signal" for name in names])
    if min(numpy.count_nonzero(signal & (fold == side)) for side in (0, 1)) < 4 * features.shape[1]:
        raise DataError("too few signal nets to fit the capacitance model in two folds")
    measured = ground_target + coupling_target
    predicted = numpy.zeros(len(names))
    predicted_share = numpy.zeros(len(names))
    for side in (0, 1):
        training = signal & (fold != side)
        held_out = features[fold == side]
        ground = numpy.maximum(held_out @ fit_relative(features, ground_target, training), 0.0)
        coupling = numpy.maximum(held_out @ fit_relative(features, coupling_target, training), 0.0)
        predicted[fold == side] = held_out @ fit_relative(features, measured, training)
        predicted_share[fold == side] = coupling / numpy.maximum(ground + coupling, 1e-6)
    if numpy.any(predicted <= 0.0):
        raise DataError(f"the capacitance model predicts no capacitance on {numpy.count_nonzero(predicted <= 0.0)} nets")
    position = {name: number for number, name in enumerate(names)}
    attempt = estimated(lambda name: predicted[position[name]] / guessed_capacitance[name], one,
                        lambda name: predicted_share[position[name]])
    now = numpy.array([guessed_capacitance[name] for name in names])
    say("")
    say("ATTEMPT: COUPLING FROM GLOBAL-ROUTE CONGESTION, LUMPED AT THE FAR END OF EACH SEGMENT")
    say(f"net capacitance, rms error: {rms(now / measured - 1.0):.1%} with the layer table,"
        f" {rms(predicted / measured - 1.0):.1%} with the model (each net predicted by the fold it was not fitted on)")
    say(f"{'':42}" + "".join(f"{label:>8}" for label, _ in groups))
    for label, matched in (("estimate as written", experiments[0][1]),
                           ("attempt", pairs_of(attempt, routed_delay, names))):
        rows = [shares(matched, members) for _, members in groups]
        say(f"{label + ', every load':42}" + "".join(f"{row[0]:8.1%}" for row in rows))
        say(f"{label + ', latest load':42}" + "".join(f"{row[1]:8.1%}" for row in rows))
        say(f"{label + ', loads':42}" + "".join(f"{row[2]:8.1%}" for row in rows))
    share = shares(pairs_of(attempt, routed_delay, names), names)[0]
    verdict = "MET" if share >= DELAY_SHARE else "MISSED"
    say("")
    say(f"CORRELATION {verdict} BY THE ATTEMPT: {share:.1%} of {len(names)} nets within {DELAY_LIMIT:.0%},"
        f" target {DELAY_SHARE:.0%}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except DataError as error:
        print(f"correlation_study: {error}", file=sys.stderr)
        sys.exit(2)

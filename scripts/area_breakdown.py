#!/usr/bin/env python3
import argparse
import collections
import glob
import json
import os
import re
import subprocess

# UNITS
ROWS = [
    ("``u_isp_rx``", ["u_isp_rx"]),
    ("``u_downscale``", ["u_downscale"]),
    ("``u_row_buffer``", ["u_row_buffer"]),
    ("``u_proposal``", ["u_proposal"]),
    ("``u_candidate_queue``", ["u_candidate_queue"]),
    ("``u_scheduler``", ["u_scheduler"]),
    ("``u_patch_fetch``", ["u_patch_fetch"]),
    ("``u_classifier``", ["u_classifier"]),
    ("``u_detection_out``", ["u_detection_out"]),
    ("``u_register_port``, ``u_control_regs``", ["u_register_port", "u_control_regs"]),
    ("top level and reset synchronizers", ["top", "u_reset_core", "u_reset_isp", "u_reset_isp_link",
                                           "u_reset_reg", "u_reset_reg_link"]),
]
KINDS = ["flops", "arithmetic", "multiplexers", "other logic", "memories"]
ROOT_CLOCKS = ["clk_core", "clk_isp", "clk_reg"]

# WORD-LEVEL CELL KINDS
ARITHMETIC_TYPES = {"$alu", "$macc", "$macc_v2", "$mul", "$add", "$sub", "$neg", "$fa", "$lcu",
                    "$lt", "$le", "$gt", "$ge", "$div", "$mod", "$divfloor", "$modfloor"}
EQUALITY_TYPES = {"$eq", "$ne", "$eqx", "$nex"}
MULTIPLEXER_TYPES = {"$mux", "$pmux", "$bmux", "$bwmux", "$demux", "$shift", "$shiftx",
                     "$shl", "$shr", "$sshl", "$sshr"}
FLOP_TYPES = {"$ff", "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe",
              "$sdffce", "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}
# Multipliers and carry-save trees that the RTL writes out as gates
ARITHMETIC_MODULES = {"classifier_lane"}
ARITHMETIC_FUNCTIONS = {"compress", "carry_save", "booth_product"}

ELABORATION = """\
yosys -import
source {tech_dir}/tech.tcl
foreach library $synthesis_liberty_files(SS) {{ read_liberty -lib $library }}
foreach library $macro_liberty_files {{ read_liberty -lib $library }}

# The frontend flattens unless told otherwise. Kept, every instance becomes a
# module of its own, named after its path.
read_slang --top {top} -j {threads} --ignore-assertions --keep-hierarchy {files}
hierarchy -check -top {top}

# The arrays are mapped here rather than after the adder map, so that their
# read multiplexers are sorted with the others.
synth -top {top} -booth -noabc -run :fine
memory_map
opt_clean
splitnets
write_json {build}/coarse.json
write_rtlil {build}/coarse.il
"""

MAPPING = """\
yosys -import
source {tech_dir}/tech.tcl
source flow/tech/dont_use.tcl
set dont_use [concat {{*}}[lmap cell $synthesis_dont_use_cells {{ list -dont_use $cell }}]]
foreach library $synthesis_liberty_files(SS) {{ read_liberty -lib $library }}
foreach library $macro_liberty_files {{ read_liberty -lib $library }}

# The steps of the flow's synthesis of run S4 follow, without -flatten. Naming,
# ties and port buffers are left out, since they add no logic cell.
read_rtlil {build}/tagged.il
hierarchy -top {top}

techmap -map +/techmap.v -map +/choices/sklansky.v
synth -top {top} -noabc -run fine:
opt_clean -purge

# Flops off the root clocks sit behind an RTL gate and keep their enable as logic.
select -set behind_gates {{t:$_DFFE_*}} a:root_clock {{%co1:+[C]}} %d
dffunmap -ce-only @behind_gates
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 8
splitnets

set flop_liberty [lsearch -inline -glob $synthesis_liberty_files(SS) *SEQ_LVT_SS*]
dfflibmap -liberty $flop_liberty {{*}}$dont_use
opt -undriven -purge

set abc_libraries {{}}
foreach library $synthesis_liberty_files(SS) {{ lappend abc_libraries -liberty $library }}
set channel [open {build}/abc.constr w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
puts $channel "set_load 3.898"
close $channel
abc -D 600 -constr {build}/abc.constr {{*}}$abc_libraries {{*}}$dont_use
opt_clean -purge

set area_libraries {{}}
foreach library [concat $synthesis_liberty_files(SS) $macro_liberty_files] {{ lappend area_libraries -liberty $library }}
tee -q -o {build}/stat.txt stat {{*}}$area_libraries
write_json {build}/mapped.json
"""


def yosys(script, path, log):
    with open(path, "w") as handle:
        handle.write(script)
    with open(log, "w") as output:
        subprocess.run(["yosys", "-c", path], stdout=output, stderr=subprocess.STDOUT, check=True)


def rtlil_name(name):
    return name if name.startswith("$") else "\\" + name


def unit_of(module, top):
    if module == top:
        return "top"
    return module.split("$" + top + ".", 1)[1].split(".")[0]


def function_spans(files):
    spans = collections.defaultdict(list)
    for path in files:
        start = None
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                match = re.match(r"\s*function\b.*?(\w+)\s*\(", line)
                if match and match.group(1) in ARITHMETIC_FUNCTIONS:
                    start = number
                elif start and re.match(r"\s*endfunction\b", line):
                    spans[path].append((start, number))
                    start = None
    return spans


def in_spans(source, spans):
    for part in source.split("|"):
        match = re.match(r"(.+?):(\d+)\.", part)
        if match and any(first <= int(match.group(2)) <= last for first, last in spans.get(match.group(1), [])):
            return True
    return False


def constant(bits):
    return all(isinstance(bit, str) for bit in bits)


def word_kind(module, name, cell, spans):
    kind = cell["type"]
    if not kind.startswith("$"):
        return "instance"
    if kind in FLOP_TYPES:
        return "flops"
    if module.split("$")[0] in ARITHMETIC_MODULES or in_spans(cell["attributes"].get("src", ""), spans):
        return "arithmetic"
    if name.startswith(("$auto$alumacc", "$auto$booth")) or kind in ARITHMETIC_TYPES:
        return "arithmetic"
    if kind in EQUALITY_TYPES:
        ports = cell["connections"]
        return "other logic" if constant(ports["A"]) or constant(ports["B"]) else "arithmetic"
    if kind in MULTIPLEXER_TYPES:
        return "multiplexers"
    return "other logic"


def root_clock_wires(design, top):
    roots = {top: {bit for name in ROOT_CLOCKS for bit in design[top]["ports"][name]["bits"]}}
    pending = [top]
    while pending:
        module = pending.pop()
        for cell in design[module]["cells"].values():
            child = cell["type"]
            if child not in design or child in roots:
                continue
            bits = set()
            for port, connection in cell["connections"].items():
                for inner, outer in zip(design[child]["ports"][port]["bits"], connection):
                    if outer in roots[module]:
                        bits.add(inner)
            roots[child] = bits
            pending.append(child)
    return {module: {name for name, net in design[module]["netnames"].items() if set(net["bits"]) & bits}
            for module, bits in roots.items()}


# KIND BOUNDARIES
# A net driven by one kind of logic and read by another is kept, so that ABC maps
# each kind up to that net and its gates can be traced back from it. The kind of
# every kept net is recorded by wire name, and by bit for output ports.
def boundaries(module, body, spans):
    driver = {}
    readers = collections.defaultdict(set)
    for name, cell in body["cells"].items():
        kind = word_kind(module, name, cell, spans)
        for port, bits in cell["connections"].items():
            for bit in bits:
                if isinstance(bit, str):
                    continue
                if cell["port_directions"][port] == "output":
                    driver[bit] = kind
                else:
                    readers[bit].add(kind)
    for port in body["ports"].values():
        if port["direction"] != "input":
            for bit in port["bits"]:
                readers[bit].add("port")

    crossing = {bit: kind for bit, kind in driver.items()
                if kind in ("arithmetic", "multiplexers", "other logic") and readers[bit] - {kind}}
    kept = {}
    for name, net in sorted(body["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
        if name in body["ports"]:
            kept[name] = [crossing.get(bit) for bit in net["bits"]]
        elif len(net["bits"]) == 1 and net["bits"][0] in crossing:
            kept[name] = crossing.pop(net["bits"][0])
    return kept


def tag(build, top, files, split):
    design = {name: module for name, module in json.load(open(f"{build}/coarse.json"))["modules"].items()
              if not module["attributes"].get("blackbox")}
    spans = function_spans(files)
    kept = {module: boundaries(module, body, spans) for module, body in design.items()}
    clocks = root_clock_wires(design, top)

    module = None
    with open(f"{build}/coarse.il") as source, open(f"{build}/tagged.il", "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["module"]:
                module = words[1][1:]
                names = {rtlil_name(name) for name, kind in kept.get(module, {}).items() if isinstance(kind, str)}
                clock_names = {rtlil_name(name) for name in clocks.get(module, ())}
            elif words[:1] == ["wire"]:
                if split and words[-1] in names:
                    target.write("  attribute \\keep 1\n")
                if words[-1] in clock_names:
                    target.write("  attribute \\root_clock 1\n")
            target.write(line)
    with open(f"{build}/boundaries.json", "w") as handle:
        json.dump(kept, handle)


def cell_areas(tech_dir):
    areas = {}
    for path in glob.glob(f"{tech_dir}/lib/asap7sc7p5t_*_SS_*.lib"):
        text = open(path).read()
        for match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{.*?\barea\s*:\s*([\d.]+)", text, re.S):
            areas[match.group(1)] = float(match.group(2))
    for path in glob.glob(f"{tech_dir}/lef/fakeram*.lef"):
        text = open(path).read()
        name = re.search(r"^MACRO\s+(\S+)", text, re.M).group(1)
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        areas[name] = float(width) * float(height)
    return areas


def cell_kind(name):
    if re.match(r"(BUF|HB|TIE)", name):
        return "buffers and ties"
    if name.startswith("fakeram"):
        return "memories"
    if re.match(r"(DFF|SDF)", name):
        return "flops"
    if name.startswith("ICG"):
        return "clock gates"
    return "gates"


# GATES BY KIND
# Each kept net's gates are found by walking back from it to the next kept net,
# flop, port or instance. Gates reached from no kept net (flop enables and
# resets, clock-gate enables) are other logic.
def attribute(body, kept):
    driver = {}
    for name, cell in body["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name
    start = []
    for name, kinds in kept.items():
        bits = body["netnames"][name]["bits"] if name in body["netnames"] else []
        kinds = kinds if isinstance(kinds, list) else [kinds] * len(bits)
        start.extend((bit, kind) for bit, kind in zip(bits, kinds) if kind and not isinstance(bit, str))
    stops = {bit for bit, _ in start}

    kind_of = {}
    for bit, kind in sorted(start, key=lambda item: KINDS.index(item[1])):
        stack = [bit]
        while stack:
            name = driver.get(stack.pop())
            if name is None or name in kind_of:
                continue
            kind_name = body["cells"][name]["type"]
            if "_ASAP7_" not in kind_name or cell_kind(kind_name) not in ("gates", "buffers and ties"):
                continue
            kind_of[name] = kind
            cell = body["cells"][name]
            for port, bits in cell["connections"].items():
                if cell["port_directions"].get(port) == "input":
                    stack.extend(bit for bit in bits if not isinstance(bit, str) and bit not in stops)
    return kind_of


def tally(build, top, areas, split):
    kept = json.load(open(f"{build}/boundaries.json"))
    cells = collections.Counter()
    area = collections.Counter()
    for module, body in json.load(open(f"{build}/mapped.json"))["modules"].items():
        if body["attributes"].get("blackbox") or module not in kept:
            continue
        unit = unit_of(module, top)
        kind_of = attribute(body, kept[module]) if split else {}
        for name, cell in body["cells"].items():
            if cell["type"] not in areas:
                continue
            kind = cell_kind(cell["type"])
            if kind == "buffers and ties":
                continue
            if kind == "gates":
                kind = kind_of.get(name, "other logic")
            elif kind == "clock gates":
                kind = "other logic"
            cells[unit, kind] += 1
            area[unit, kind] += areas[cell["type"]]
    return cells, area


def flat_tally(stat_path, areas):
    counts = json.load(open(stat_path))["design"]["num_cells_by_type"]
    cells = collections.Counter()
    area = collections.Counter()
    for name, count in counts.items():
        cells[cell_kind(name)] += count
        area[cell_kind(name)] += count * areas[name]
    return cells, area


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def report(cells, area, flat_cells, flat_area, split):
    units = {unit for unit, _ in cells}
    listed = {unit for _, names in ROWS for unit in names}
    if units - listed:
        raise SystemExit(f"units missing from the table: {sorted(units - listed)}")

    kinds = KINDS if split else []
    for title, values, digits in (("Logic cells by unit", cells, 0), ("Area by unit, um2", area, 1)):
        rows = []
        for label, names in ROWS + [("sum of the units", sorted(units))]:
            row = [sum(values[unit, kind] for unit in names) for kind in KINDS]
            shown = [row[KINDS.index(kind)] for kind in kinds] + [sum(row)]
            rows.append([label] + [f"{value:,.{digits}f}" for value in shown])
        print(list_table(title, ["unit"] + kinds + ["total"], rows))

    logic = sum(cells.values())
    logic_area = sum(value for (_, kind), value in area.items() if kind != "memories")
    flat_logic = sum(count for kind, count in flat_cells.items() if kind != "buffers and ties")
    flat_logic_area = sum(value for kind, value in flat_area.items() if kind not in ("buffers and ties", "memories"))
    print(f"units: {logic:,} logic cells, {logic_area:,.1f} um2 without the macros")
    print(f"flat:  {flat_logic:,} logic cells, {flat_logic_area:,.1f} um2 without the macros "
          f"(units {logic / flat_logic - 1:+.1%} in cells, {logic_area / flat_logic_area - 1:+.1%} in area)")
    for kind in ("gates", "flops", "clock gates", "memories", "buffers and ties"):
        print(f"  {kind:18} {flat_cells[kind]:7,} {flat_area[kind]:10,.1f} um2")
    print(f"  {'all':18} {sum(flat_cells.values()):7,} {sum(flat_area.values()):10,.1f} um2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/area_breakdown")
    parser.add_argument("--tech", default="build/tech")
    parser.add_argument("--flat", default="build/synth/stat.json")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--whole-units", action="store_true", help="map each unit whole, with no kind boundaries")
    parser.add_argument("--report-only", action="store_true", help="tally an earlier run in --build")
    arguments = parser.parse_args()

    design = json.load(open("design.json"))
    top = design["top"]
    os.makedirs(arguments.build, exist_ok=True)
    settings = dict(tech_dir=arguments.tech, build=arguments.build, top=top,
                    threads=arguments.threads, files=" ".join(design["files"]))

    if not arguments.report_only:
        yosys(ELABORATION.format(**settings), f"{arguments.build}/elaborate.tcl", f"{arguments.build}/elaborate.log")
        tag(arguments.build, top, design["files"], not arguments.whole_units)
        yosys(MAPPING.format(**settings), f"{arguments.build}/map.tcl", f"{arguments.build}/map.log")

    areas = cell_areas(arguments.tech)
    cells, area = tally(arguments.build, top, areas, not arguments.whole_units)
    flat_cells, flat_area = flat_tally(arguments.flat, areas)
    report(cells, area, flat_cells, flat_area, not arguments.whole_units)


if __name__ == "__main__":
    main()

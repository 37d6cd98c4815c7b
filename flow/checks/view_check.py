import argparse
import os
import re
import sys

TOP = "d2d_adapter"
CORNERS = ("slow", "fast")
ARCS = ("setup", "hold", "late output", "early output")
CHECK_TYPES = {"setup": "setup_rising", "hold": "hold_rising"}
SURVEY_LINES = 10
faults = []


def fail(text):
    faults.append(text)
    print(f"VIEW FAIL {text}")


def tolerance(routed):
    return max(2.0, 0.01 * abs(routed))


# LIBERTY
STATEMENT = re.compile(r"""
    \s*(?:
      (?P<close>\})
    | (?P<name>[A-Za-z_][\w.]*)\s*
      (?:
        :\s*(?P<value>"[^"]*"|[^;]*?)\s*;
      | \((?P<args>(?:"[^"]*"|[^)"])*)\)\s*(?P<open>\{|;)?
      )
    )""", re.X)


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"name": "", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    at = 0
    end = len(text.rstrip())
    while at < end:
        match = STATEMENT.match(text, at)
        if not match:
            raise ValueError(f"cannot parse near {text[at:at + 60]!r}")
        at = match.end()
        if match["close"]:
            stack.pop()
            if not stack:
                raise ValueError("unbalanced braces")
        elif match["value"] is not None:
            stack[-1]["attrs"][match["name"]] = match["value"].strip('"')
        else:
            args = [arg.strip().strip('"') for arg in re.findall(r'"[^"]*"|[^,"\s][^,"]*', match["args"])]
            if match["open"] == "{":
                group = {"name": match["name"], "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
            else:
                stack[-1]["attrs"].setdefault(match["name"], []).append(args)
    if len(stack) != 1:
        raise ValueError("the file ends inside a group")
    return root


def numbers(text):
    return [float(value) for value in text.replace('"', "").split(",") if value.strip()]


def unit_factor(text, units):
    match = re.fullmatch(r"\s*([0-9.eE+-]+)\s*([A-Za-z]+)\s*", text)
    if not match or match.group(2).lower() not in units:
        raise ValueError(f"unknown unit {text!r}")
    return float(match.group(1)) * units[match.group(2).lower()]


def read_model(path):
    root = parse_liberty(path)
    libraries = [group for group in root["groups"] if group["name"] == "library"]
    if len(libraries) != 1:
        raise ValueError("no single library group")
    library = libraries[0]
    time_scale = unit_factor(library["attrs"].get("time_unit", ""), {"ps": 1.0, "ns": 1000.0})
    load_unit = library["attrs"].get("capacitive_load_unit", [[]])[0]
    if len(load_unit) != 2:
        raise ValueError("no capacitive_load_unit")
    load_scale = unit_factor(" ".join(load_unit), {"ff": 1.0, "pf": 1000.0})
    axis_scale = {"total_output_net_capacitance": load_scale}

    templates = {}
    for group in library["groups"]:
        if group["name"] == "lu_table_template":
            variables = [group["attrs"][f"variable_{n}"] for n in (1, 2, 3) if f"variable_{n}" in group["attrs"]]
            indices = [numbers(group["attrs"][f"index_{n}"][0][0]) for n in (1, 2, 3) if f"index_{n}" in group["attrs"]]
            templates[group["args"][0]] = (variables, indices)

    def table(group):
        variables, indices = templates.get(group["args"][0], ([], [])) if group["args"] else ([], [])
        if group["args"] and group["args"][0] != "scalar" and group["args"][0] not in templates:
            raise ValueError(f"table {group['name']} uses the unknown template {group['args'][0]}")
        indices = [numbers(group["attrs"][f"index_{n}"][0][0]) if f"index_{n}" in group["attrs"] else index
                   for n, index in enumerate(indices, 1)]
        indices = [[value * axis_scale.get(variable, time_scale) for value in index]
                   for variable, index in zip(variables, indices)]
        rows = [[value * time_scale for value in numbers(row)] for row in group["attrs"]["values"][0]]
        expected = [len(index) for index in indices]
        if len(variables) < 2:
            expected = [1] + (expected or [1])
        if len(variables) > 2 or [len(rows)] + sorted({len(row) for row in rows}) != expected:
            raise ValueError(f"table {group['name']} does not fit its template")
        return variables, indices, rows

    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if [cell["args"] for cell in cells] != [[TOP]]:
        raise ValueError(f"the library does not hold exactly the cell {TOP}")
    pins = {}
    pending = list(cells[0]["groups"])
    while pending:
        group = pending.pop()
        if group["name"] == "bus":
            pending.extend(group["groups"])
        if group["name"] != "pin":
            continue
        arcs = []
        for timing in group["groups"]:
            if timing["name"] != "timing":
                continue
            arcs.append({"related": timing["attrs"].get("related_pin"), "type": timing["attrs"].get("timing_type"),
                         "early": "sdf_cond" in timing["attrs"],
                         "tables": {entry["name"]: table(entry) for entry in timing["groups"]}})
        loads = {}
        for rf in ("rise", "fall"):
            text = group["attrs"].get(f"{rf}_capacitance", group["attrs"].get("capacitance"))
            if text is not None:
                loads[rf] = float(text) * load_scale
        for name in group["args"]:
            pins[name] = {"direction": group["attrs"].get("direction"), "arcs": arcs, "capacitance": loads}
    return pins


def along(index, values, x):
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (x - x0) / (x1 - x0)


# Tables are read as the timer reads them, linear within the grid and extrapolated beyond it.
def evaluate(table, point):
    variables, indices, rows = table
    for variable in variables:
        if variable not in point:
            raise ValueError(f"no value for the table variable {variable}")
    if not variables:
        return rows[0][0]
    if len(variables) == 1:
        return along(indices[0], rows[0], point[variables[0]])
    column = [along(indices[1], row, point[variables[1]]) for row in rows]
    return along(indices[0], column, point[variables[0]])


# ROUTED FIGURES
def value(text):
    return None if text == "none" else float(text)


def read_routed(path):
    routed = {"clocks": {}, "paths": {}, "inputs": [], "outputs": [], "missing": [], "done": False}
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        kind = words[0]
        if kind == "clock":
            routed["clocks"][words[1]] = (value(words[2]), value(words[3]))
        elif kind == "path":
            routed["paths"][(words[1], words[2])] = words[3:]
        elif kind == "input":
            routed["inputs"].append(words[1:5] + [value(word) for word in words[5:]])
        elif kind == "output":
            routed["outputs"].append(words[1:4] + [value(word) for word in words[4:]])
        elif kind == "missing":
            routed["missing"].append(" ".join(words[1:]))
        elif kind == "done":
            routed["done"] = True
    return routed


def compress(names):
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(index)
    parts = []
    for base, indices in sorted(buses.items()):
        if None in indices:
            parts.append(base)
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts.extend(f"{base}[{low}]" if low == high else f"{base}[{low}..{high}]" for low, high in runs)
    return " ".join(parts)


def compare_corner(corner, views, routed_dir):
    log = os.path.join(routed_dir, f"routed_{corner}.log")
    routed_path = os.path.join(routed_dir, f"routed_{corner}.txt")
    model_path = os.path.join(views, f"{TOP}_{corner}.lib")
    if not os.path.exists(routed_path):
        fail(f"{corner}: no routed figures, see {log}")
        return
    try:
        routed = read_routed(routed_path)
    except (ValueError, IndexError) as error:
        fail(f"{corner}: cannot read the routed figures {routed_path}: {error}")
        return
    if not routed["done"]:
        fail(f"{corner}: the routed session stopped early, see {log}")
        return
    for text in routed["missing"]:
        fail(f"{corner}: {text}")
    for clock, slews in routed["clocks"].items():
        if None in slews:
            fail(f"{corner}: no slew at the clock port {clock}")
            return
    if not os.path.exists(model_path):
        fail(f"{corner}: no timing model {model_path}")
        return
    try:
        model = read_model(model_path)
    except (ValueError, KeyError, IndexError) as error:
        fail(f"{corner}: cannot read the timing model {model_path}: {error}")
        return

    for (interface, check), (pin, clock, uncertainty, arrival, slack) in sorted(routed["paths"].items()):
        print(f"VIEW PATH {corner} {interface} {'setup' if check == 'max' else 'hold'} worst port {pin} ({clock}): "
              f"port arrival {float(arrival):.2f}, uncertainty {float(uncertainty):.2f}, slack {float(slack):.2f} ps")
    clocks = {interface: fields[1] for (interface, _), fields in routed["paths"].items()}

    def arcs_of(pin, clock, kind, early=None):
        return [arc for arc in model.get(pin, {"arcs": []})["arcs"] if arc["related"] == clock and arc["type"] == kind
                and (early is None or arc["early"] == early)]

    # Each entry is (interface, pin, arc, transition, model, routed).
    entries = []
    absent = []

    def add(interface, pin, arc, rf, found, table_name, point, figure):
        if pin not in model:
            fail(f"{corner}: the model has no pin {pin}")
            return
        if len(found) != 1:
            fail(f"{corner}: the model has {len(found)} {arc} arcs at {pin}, not one")
            return
        table = found[0]["tables"].get(table_name)
        if table is None:
            fail(f"{corner}: the model has no {table_name} table for the {arc} arc at {pin}")
            return
        if figure is None:
            fail(f"{corner}: {pin} has a {arc} arc in the model but no routed {rf} figure")
            return
        try:
            figure_model = evaluate(table, point)
        except ValueError as error:
            fail(f"{corner}: cannot evaluate the {arc} arc at {pin}: {error}")
            return
        entries.append((interface, pin, arc, rf, figure_model, figure))

    for interface, pin, clock, arc, rise, fall, slew_rise, slew_fall in routed["inputs"]:
        found = arcs_of(pin, clock, CHECK_TYPES[arc])
        if rise is None and fall is None and not found:
            absent.append(pin)
            continue
        clock_slew = routed["clocks"][clock][0]
        for rf, figure, slew in (("rise", rise, slew_rise), ("fall", fall, slew_fall)):
            add(interface, pin, arc, rf, found, f"{rf}_constraint",
                {"related_pin_transition": clock_slew, "constrained_pin_transition": slew}, figure)

    # The model counts its own output pin capacitance into the load, as the timer does for a driver pin.
    for interface, pin, port_clocks, load, late_rise, late_fall, early_rise, early_fall in routed["outputs"]:
        clock = port_clocks if port_clocks in routed["clocks"] else clocks.get(interface)
        if clock is None:
            fail(f"{corner}: no clock for the output {pin}")
            continue
        figures = (late_rise, late_fall, early_rise, early_fall)
        if all(figure is None for figure in figures) and not arcs_of(pin, clock, "rising_edge"):
            absent.append(pin)
            continue
        clock_slew = routed["clocks"][clock][0]
        own = model.get(pin, {"capacitance": {}})["capacitance"]
        for arc, early, rise, fall in (("late output", False, late_rise, late_fall),
                                       ("early output", True, early_rise, early_fall)):
            found = arcs_of(pin, clock, "rising_edge", early)
            for rf, figure in (("rise", rise), ("fall", fall)):
                if pin in model and rf not in own:
                    fail(f"{corner}: the model gives the output {pin} no {rf} capacitance")
                    continue
                point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load + own.get(rf, 0.0)}
                add(interface, pin, arc, rf, found, f"cell_{rf}", point, figure)

    def line(tag, interface, pin, arc, rf, figure_model, figure, verdicts):
        difference = figure_model - figure
        verdict = verdicts[abs(difference) > tolerance(figure)]
        return verdict, (f"VIEW {tag} {corner} {interface} {pin} {arc.replace(' ', '_')} {rf} model {figure_model:.2f} "
                         f"routed {figure:.2f} diff {difference:+.2f} {verdict}")

    # The worst port is the one whose routed path is tightest.
    for interface in dict.fromkeys(record[0] for record in routed["inputs"] + routed["outputs"]):
        for arc in ARCS:
            group = [entry for entry in entries if entry[0] == interface and entry[2] == arc]
            if not group:
                fail(f"{corner}: nothing compared for the {arc} arcs of {interface}")
                continue
            pick = min if arc == "early output" else max
            worst = pick(group, key=lambda entry: entry[5])[1]
            for entry in group:
                if entry[1] == worst:
                    verdict, text = line("TIMING", *entry, ("PASS", "FAIL"))
                    print(text)
                    if verdict == "FAIL":
                        faults.append(text)

    # Every other port is compared as well and reported, and only the worst ports decide.
    for arc in ARCS:
        group = [entry for entry in entries if entry[2] == arc]
        off = [entry for entry in group if abs(entry[4] - entry[5]) > tolerance(entry[5])]
        for entry in off[:SURVEY_LINES]:
            print(line("SURVEY", *entry, ("", "OFF"))[1])
        if group:
            largest = max(group, key=lambda entry: abs(entry[4] - entry[5]))
            print(f"VIEW SURVEY {corner} {arc}: {len(group)} figures at {len({entry[1] for entry in group})} ports, "
                  f"{len(off)} beyond the tolerance, largest difference {largest[4] - largest[5]:+.2f} ps "
                  f"at {largest[1]} {largest[3]}")
    if absent:
        absent = sorted(set(absent))
        print(f"VIEW SURVEY {corner}: no routed path and no model arc at {len(absent)} ports: {compress(absent)}")


# ABSTRACT
def read_lef(path):
    text = re.sub(r"#[^\n]*", " ", open(path).read())
    tokens = text.replace(";", " ; ").split()
    size = origin = None
    pins = {}
    at = 0

    def statement():
        nonlocal at
        start = at
        while tokens[at] != ";":
            at += 1
        at += 1
        return tokens[start:at - 1]

    while at < len(tokens):
        word = tokens[at]
        if word == "MACRO" and tokens[at + 1] == TOP:
            at += 2
            while not (tokens[at] == "END" and tokens[at + 1] == TOP):
                word = tokens[at]
                if word == "SIZE":
                    words = statement()
                    size = (float(words[1]), float(words[3]))
                elif word == "ORIGIN":
                    words = statement()
                    origin = (float(words[1]), float(words[2]))
                elif word == "PIN":
                    name = tokens[at + 1]
                    at += 2
                    pin = {"direction": None, "use": None, "shapes": set(), "unparsed": []}
                    while not (tokens[at] == "END" and tokens[at + 1] == name):
                        if tokens[at] == "PORT":
                            at += 1
                            layer = None
                            while tokens[at] != "END":
                                words = statement()
                                if words[0] == "LAYER":
                                    layer = words[1]
                                elif words[0] == "RECT":
                                    corners = [float(number) for number in words[-4:]]
                                    pin["shapes"].add((layer, *corners))
                                else:
                                    pin["unparsed"].append(" ".join(words))
                            at += 1
                        else:
                            words = statement()
                            if words[0] == "DIRECTION":
                                pin["direction"] = words[1]
                            elif words[0] == "USE":
                                pin["use"] = words[1]
                    at += 2
                    pins[name] = pin
                elif word == "OBS":
                    while tokens[at] != "END":
                        at += 1
                    at += 1
                elif word == "END":
                    at += 2
                else:
                    statement()
            break
        at += 1
    return size, origin or (0.0, 0.0), pins


ORIENTATIONS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def read_def_pins(path):
    units = die = None
    section = []
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(number) for number in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                for line in channel:
                    if line.startswith("END PINS"):
                        break
                    section.append(line)
                break
    if units is None or die is None or len(die) != 4:
        raise ValueError("no UNITS or rectangular DIEAREA")
    pins = {}
    for text in "".join(section).split(";"):
        words = text.split()
        if not words:
            continue
        name = words[1]
        pin = {"direction": None, "use": None, "shapes": set(), "unparsed": []}
        ports = [[]]
        at = 2
        while at < len(words):
            word = words[at]
            if word == "PORT":
                ports.append([])
            elif word == "DIRECTION":
                pin["direction"] = words[at + 1]
            elif word == "USE":
                pin["use"] = words[at + 1]
            elif word == "LAYER":
                layer = words[at + 1]
                first = words.index("(", at)
                numbers_found = [int(number) for number in words[first:first + 8] if re.fullmatch(r"-?\d+", number)]
                ports[-1].append(("shape", layer, numbers_found))
                at = first + 7
            elif word in ("PLACED", "FIXED", "COVER"):
                ports[-1].append(("place", int(words[at + 2]), int(words[at + 3]), words[at + 5]))
                at += 5
            elif word in ("POLYGON", "VIA"):
                pin["unparsed"].append(word)
            at += 1
        for port in ports:
            places = [item for item in port if item[0] == "place"]
            shapes = [item for item in port if item[0] == "shape"]
            if shapes and len(places) != 1:
                pin["unparsed"].append("shape without one placement")
                continue
            for _, layer, corners in shapes:
                _, x, y, orientation = places[0]
                a, b, c, d = ORIENTATIONS[orientation]
                xs = [x + a * corners[0] + b * corners[1], x + a * corners[2] + b * corners[3]]
                ys = [y + c * corners[0] + d * corners[1], y + c * corners[2] + d * corners[3]]
                pin["shapes"].add((layer, min(xs), min(ys), max(xs), max(ys)))
        pins[name] = pin
    return units, die, pins


def side(shapes, width, height):
    x = sum(shape[1] + shape[3] for shape in shapes) / (2 * len(shapes))
    y = sum(shape[2] + shape[4] for shape in shapes) / (2 * len(shapes))
    gaps = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(gaps, key=gaps.get)


def check_abstract(lef_path, def_path):
    for path in (lef_path, def_path):
        if not os.path.exists(path):
            fail(f"no file {path}")
            return
    try:
        size, origin, lef_pins = read_lef(lef_path)
    except (ValueError, IndexError) as error:
        fail(f"cannot read the LEF {lef_path}: {error or 'it ends early'}")
        return
    try:
        units, die, def_pins = read_def_pins(def_path)
    except (ValueError, IndexError, KeyError) as error:
        fail(f"cannot read the DEF {def_path}: {error}")
        return
    if size is None:
        fail(f"the LEF has no macro {TOP} with a SIZE")
        return
    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    grid = 0.5 / units
    verdict = "PASS" if abs(size[0] - width) <= grid and abs(size[1] - height) <= grid else "FAIL"
    print(f"VIEW ABSTRACT size {size[0]:.3f} x {size[1]:.3f} um in the LEF, die {width:.3f} x {height:.3f} um "
          f"in the DEF {verdict}")
    if verdict == "FAIL":
        faults.append("size")

    # Shapes are compared in database units, the DEF's moved to the die's lower left corner.
    def lef_shapes(pin):
        return {(layer, *(round((value + offset) * units) for value, offset in zip(corners, origin + origin)))
                for layer, *corners in pin["shapes"]}

    def def_shapes(pin):
        return {(layer, x1 - die[0], y1 - die[1], x2 - die[0], y2 - die[1]) for layer, x1, y1, x2, y2 in pin["shapes"]}

    print(f"VIEW ABSTRACT {len(def_pins)} pins in the DEF, {len(lef_pins)} in the LEF")
    for name in sorted(set(lef_pins) - set(def_pins)):
        fail(f"LEF pin {name} is not in the DEF")
    for name in sorted(set(def_pins) - set(lef_pins)):
        fail(f"DEF pin {name} is not in the LEF")
    sides = {}
    for name in sorted(set(def_pins) & set(lef_pins)):
        ours, theirs = lef_pins[name], def_pins[name]
        for pin, view in ((ours, "LEF"), (theirs, "DEF")):
            for text in pin["unparsed"]:
                fail(f"{view} pin {name} has an unparsed shape ({text})")
            if not pin["shapes"]:
                fail(f"{view} pin {name} has no shapes")
        if not ours["shapes"] or not theirs["shapes"]:
            continue
        for field in ("direction", "use"):
            if ours[field] != theirs[field]:
                fail(f"LEF pin {name} {field} {ours[field]}, DEF {theirs[field]}")
        lef_set, def_set = lef_shapes(ours), def_shapes(theirs)
        lef_layers, def_layers = sorted({shape[0] for shape in lef_set}), sorted({shape[0] for shape in def_set})
        if lef_layers != def_layers:
            fail(f"LEF pin {name} layer {' '.join(lef_layers)}, DEF {' '.join(def_layers)}")
        if theirs["use"] not in ("POWER", "GROUND"):
            lef_side = side(lef_set, width * units, height * units)
            def_side = side(def_set, width * units, height * units)
            sides[def_side] = sides.get(def_side, 0) + 1
            if lef_side != def_side:
                fail(f"LEF pin {name} side {lef_side}, DEF {def_side}")
        if lef_set != def_set:
            fail(f"LEF pin {name} shapes differ from the DEF ({len(lef_set ^ def_set)} unmatched)")
    print("VIEW ABSTRACT signal pins by DEF side: " + ", ".join(f"{edge} {count}" for edge, count in sorted(sides.items())))


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--routed", required=True)
args = parser.parse_args()

for corner in CORNERS:
    compare_corner(corner, args.views, args.routed)
check_abstract(os.path.join(args.views, f"{TOP}.lef"), args.def_file)

if faults:
    print(f"VIEW CHECK FAIL with {len(faults)} faults")
    sys.exit(1)
print(f"VIEW CHECK PASS with 0 faults")

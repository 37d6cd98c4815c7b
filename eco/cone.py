"""Write the edit script that carries the changed registers' fan-in cones from the resynthesized netlist into the
routed database. A cone stops wherever the database already has a net of the same function, so only the logic
that the change needs is added."""
import argparse
import gzip
import random
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the resynthesized netlist")
parser.add_argument("--database", required=True, help="the routed database's netlist")
parser.add_argument("--register", action="append", required=True, help="a changed register, as named in the netlist")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the routed database's DEF, for the places of its cells")
parser.add_argument("--prefix", default="eco1")
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--seed", type=int, default=11)
parser.add_argument("--tcl", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

# CELL FUNCTIONS
outputs = {}
functions = {}
for path in args.liberty:
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        cell = None
        pin = None
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r"\s*direction\s*:\s*(\w+)", line)
            if match and cell and pin and match.group(1) == "output":
                outputs[cell].add(pin)
            match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
            if match and cell and pin:
                functions[(cell, pin)] = match.group(1)

mask = (1 << args.patterns) - 1


def compiled(text):
    # Liberty's !, * and + become Python's operators on words of patterns.
    if "!(" in text.replace(" ", ""):
        sys.exit(f"CONE FAIL function {text} is not read")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", text)
    expression = re.sub(r"!\s*(v\['\w+'\])", r"(MASK ^ \1)", expression)
    expression = expression.replace("*", "&").replace("+", "|")
    if expression.strip() == "1":
        expression = "MASK"
    return eval("lambda v: " + expression, {"MASK": mask})


evaluators = {key: compiled(text) for key, text in functions.items() if not re.search(r"I?QN?$|IQ", text)}


# NETLISTS
def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");") + 2:]
    if re.search(r"^\s*assign\s", body, re.M):
        sys.exit(f"CONE FAIL {path} holds assign statements, which this script does not read")
    ports = set()
    for kind, rest in re.findall(r"^\s*(input|output|inout)\s+(.*?);", body, re.M):
        rest = re.sub(r"\[\d+:\d+\]", "", rest)
        ports.update(name.strip() for name in rest.split(","))
    names = set()
    for name in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
        names.add(name[1:] if name.startswith("\\") else name)
    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    cells = {}
    driver = {}
    for master, name, pins in instance.findall(body):
        if master in ("module", "input", "output", "wire"):
            continue
        name = name[1:] if name.startswith("\\") else name
        connections = {}
        for pin, net in connection.findall(pins):
            net = net.strip()
            connections[pin] = net[1:] if net.startswith("\\") else net
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                driver[net] = (name, pin)
    return ports, names, cells, driver


synth_ports, _, synth_cells, synth_driver = read_netlist(args.netlist)
database_ports, database_names, database_cells, database_driver = read_netlist(args.database)


def is_state(master, pin):
    return (master, pin) not in evaluators


# SIMULATION
# Registers, macro outputs and inputs get the same random patterns in both netlists, by name. A flip-flop's QN is
# the complement of its Q.
rng = random.Random(args.seed)
leaf_patterns = {}


def leaf_value(owner, pin):
    key = owner
    value = leaf_patterns.get(key)
    if value is None:
        value = leaf_patterns[key] = rng.getrandbits(args.patterns)
    if pin == "QN":
        return mask ^ value
    if pin in ("Q", None):
        return value
    pin_key = (owner, pin)
    if pin_key not in leaf_patterns:
        leaf_patterns[pin_key] = rng.getrandbits(args.patterns)
    return leaf_patterns[pin_key]


def simulate(cells, driver, ports, fixed):
    values = dict(fixed)

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if re.fullmatch(r"1'[bh]0", current):
                values[current] = 0
                stack.pop()
                continue
            if re.fullmatch(r"1'[bh]1", current):
                values[current] = mask
                stack.pop()
                continue
            if current not in driver:
                values[current] = leaf_value(current, None) if re.sub(r"\[\d+\]$", "", current) in ports else 0
                stack.pop()
                continue
            name, pin = driver[current]
            master, connections = cells[name]
            if is_state(master, pin):
                values[current] = leaf_value(name, pin)
                stack.pop()
                continue
            inputs = {p: n for p, n in connections.items() if p not in outputs.get(master, ())}
            missing = [n for n in inputs.values() if n not in values]
            if missing:
                stack.extend(missing)
                continue
            values[current] = evaluators[(master, pin)]({p: values[n] for p, n in inputs.items()})
            stack.pop()
        return values[net]

    return value


database_value = simulate(database_cells, database_driver, database_ports, {})

# Every driven net of the database, by its patterns. Nets of almost constant value match too easily by chance and
# are left out.
least = 8
by_pattern = {}
for net in database_driver:
    pattern = database_value(net)
    ones = bin(pattern).count("1")
    if least <= ones <= args.patterns - least:
        by_pattern.setdefault(pattern, []).append(net)

# PLACES
# Of several nets with one function (a register's output and its buffered copies), the cone takes the one whose
# driver stands nearest the changed register, so that no new wire crosses the die.
places = {}
component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
with open(args.def_file) as handle:
    text = handle.read()
start = text.index("COMPONENTS")
end = text.index("END COMPONENTS")
for name, x, y in component.findall(text[start:end]):
    places[name.replace("\\", "")] = (int(x), int(y))
del text


def nearest(nets, target):
    def distance(net):
        owner = database_driver[net][0]
        x, y = places.get(owner, (10 ** 12, 10 ** 12))
        return abs(x - target[0]) + abs(y - target[1])
    return min(nets, key=distance)


def named(net):
    return not re.fullmatch(r"_\d+_", net) and net in database_names


synth_fixed = {}
synth_value = simulate(synth_cells, synth_driver, synth_ports, synth_fixed)

# CONES
roots = {}
for register in args.register:
    if register not in synth_cells:
        sys.exit(f"CONE FAIL register {register} is not in the netlist")
    roots[register] = synth_cells[register][1]["D"]

cone = []
seen = set()
reused = {}
inverted = {}
leaves = {}
constants = set()
for register, root in roots.items():
    target = places[register]
    stack = [root]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"1'[bh][01]", net):
            constants.add(net)
            continue
        if named(net):
            leaves[net] = net
            continue
        if net not in synth_driver:
            if re.sub(r"\[\d+\]$", "", net) not in synth_ports:
                sys.exit(f"CONE FAIL net {net} has no driver")
            leaves[net] = net
            continue
        name, pin = synth_driver[net]
        master, connections = synth_cells[name]
        pattern = synth_value(net)
        if is_state(master, pin):
            if name not in database_cells:
                sys.exit(f"CONE FAIL register {name} is not in the database")
            if pattern in by_pattern:
                reused[net] = nearest(by_pattern[pattern], target)
            else:
                leaves[net] = (name, pin)
            continue
        if pattern in by_pattern:
            reused[net] = nearest(by_pattern[pattern], target)
            continue
        if mask ^ pattern in by_pattern:
            inverted[net] = nearest(by_pattern[mask ^ pattern], target)
            continue
        cone.append(name)
        for other_pin, other_net in connections.items():
            if other_pin not in outputs.get(master, ()):
                stack.append(other_net)

# EDIT SCRIPT
# The cone's own nets and gates get new names, since the routed database numbers its own.
net_names = {}


def tcl_name(name):
    return "{" + name + "}"


def net_expression(net):
    if net in reused:
        return f"[$block findNet {tcl_name(reused[net])}]"
    if net in leaves:
        leaf = leaves[net]
        if isinstance(leaf, tuple):
            return f"[[[$block findInst {tcl_name(leaf[0])}] findITerm {leaf[1]}] getNet]"
        return f"[$block findNet {tcl_name(leaf)}]"
    if net in constants:
        name = f"{args.prefix}_tie_{'high' if net.endswith('1') else 'low'}"
    else:
        name = net_names.setdefault(net, f"{args.prefix}_net_{len(net_names)}")
    return f"[eco_net {name}]"


lines = [
    "set block [ord::get_db_block]",
    "set db [ord::get_db]",
    "set eco_insts {}",
    "set eco_nets {}",
    "",
    "# NETS",
    "proc eco_net {name} {",
    "  set block [ord::get_db_block]",
    "  set net [$block findNet $name]",
    "  if {$net eq \"NULL\"} {",
    "    set net [odb::dbNet_create $block $name]",
    "    lappend ::eco_nets $name",
    "  }",
    "  return $net",
    "}",
    "",
    "proc eco_inst {master name} {",
    "  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]",
    "  lappend ::eco_insts $name",
    "  return $inst",
    "}",
    "",
    "# CONSTANTS",
]
for net in sorted(constants):
    high = net.endswith("1")
    name = f"{args.prefix}_tie_{'high' if high else 'low'}"
    lines.append(f"set inst [eco_inst {'TIEHIx1_ASAP7_75t_L' if high else 'TIELOx1_ASAP7_75t_L'} {name}]")
    lines.append(f"[$inst findITerm {'H' if high else 'L'}] connect [eco_net {name}]")
lines.append("")

# A net whose complement stands in the database is made by one inverter there.
lines.append("# INVERTED NETS")
for index, (net, source) in enumerate(sorted(inverted.items())):
    lines.append(f"set inst [eco_inst INVx1_ASAP7_75t_L {args.prefix}_inverter_{index}]")
    lines.append(f"[$inst findITerm A] connect [$block findNet {tcl_name(source)}]")
    lines.append(f"[$inst findITerm Y] connect {net_expression(net)}")
lines.append("")

lines.append("# GATES")
for index, name in enumerate(cone):
    master, connections = synth_cells[name]
    lines.append(f"set inst [eco_inst {master} {args.prefix}_cell_{index}]")
    for pin, net in connections.items():
        lines.append(f"[$inst findITerm {pin}] connect {net_expression(net)}")
lines.append("")

# The old D net of each register is cut, and the stage script sweeps the gates that nothing reads any more.
lines.append("# REGISTERS")
lines.append("set eco_cut {}")
for register, root in roots.items():
    lines.append(f"set iterm [[$block findInst {tcl_name(register)}] findITerm D]")
    lines.append("lappend eco_cut [[$iterm getNet] getName]")
    lines.append("$iterm disconnect")
    lines.append(f"$iterm connect {net_expression(root)}")
lines.append("")

with open(args.tcl, "w") as handle:
    handle.write("\n".join(lines) + "\n")

masters = {}
for name in cone:
    masters[synth_cells[name][0]] = masters.get(synth_cells[name][0], 0) + 1
with open(args.report, "w") as handle:
    handle.write(f"CONE registers {len(roots)}\n")
    handle.write(f"CONE gates {len(cone)}\n")
    handle.write(f"CONE inverters {len(inverted)}\n")
    handle.write(f"CONE tie cells {len(constants)}\n")
    handle.write(f"CONE database nets reused {len(reused)}\n")
    handle.write(f"CONE leaves {len(leaves)}\n")
    for master in sorted(masters):
        handle.write(f"CONE cell {master} {masters[master]}\n")
    for net, source in sorted(reused.items()):
        handle.write(f"CONE reuse {net} {source}\n")
    for net, source in sorted(inverted.items()):
        handle.write(f"CONE invert {net} {source}\n")
print("".join(line for line in open(args.report) if not line.startswith(("CONE reuse ", "CONE invert "))), end="")

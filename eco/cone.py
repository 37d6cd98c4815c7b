"""Carry the changed registers' fan-in cones from the resynthesized netlist into a netlist of the release: as an
edit script for the routed database, or as a patched copy of the release's synthesized netlist. A register has
changed when its next state differs, and a cone stops wherever the release already has a net of the same
function, so only the logic that the change needs is added."""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="the resynthesized netlist")
parser.add_argument("--database", required=True, help="the release's netlist that the cones go into")
parser.add_argument("--def", dest="def_file", help="the routed database's DEF, for the places of its cells")
parser.add_argument("--liberty", action="append", required=True)
parser.add_argument("--prefix", default="eco1")
parser.add_argument("--patterns", type=int, default=4096)
parser.add_argument("--seed", type=int, default=11)
parser.add_argument("--tcl", help="edit script for the routed database")
parser.add_argument("--verilog", help="patched copy of the database netlist")
parser.add_argument("--scope", action="append", default=[],
                    help="instance path whose registers are proved unchanged rather than simulated")
parser.add_argument("--beside", action="append", default=[], metavar="NEW=OLD",
                    help="a register that only the new netlist has, and the register whose clock, scan enable and "
                         "place in the scan chain it shares")
parser.add_argument("--work", required=True, help="folder for the proofs")
parser.add_argument("--report", required=True)
args = parser.parse_args()

# CELL FUNCTIONS
outputs = {}
functions = {}
logic_libraries = []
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
                if path not in logic_libraries:
                    logic_libraries.append(path)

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


def is_state(master, pin):
    return (master, pin) not in evaluators


def is_flop(master):
    return master.startswith(("DFF", "SDF"))


# NETLISTS
# Nets are kept by name without the escape, and each net's token as written is kept for the patched copy.
class Netlist:
    def __init__(self, path):
        self.text = open(path).read()
        body_start = self.text.index(");") + 2
        body = self.text[body_start:]
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"CONE FAIL {path} holds assign statements, which this script does not read")
        self.ports = set()
        for kind, rest in re.findall(r"^\s*(input|output|inout)\s+(.*?);", body, re.M):
            rest = re.sub(r"\[\d+:\d+\]", "", rest)
            self.ports.update(name.strip() for name in rest.split(","))
        self.names = set()
        for name in re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\w+)\s*;", body, re.M):
            self.names.add(name[1:] if name.startswith("\\") else name)
        instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
        self.cells = {}
        self.spans = {}
        self.tokens = {}
        self.driver = {}
        self.loads = {}
        for match in instance.finditer(body):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "wire"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, token in connection.findall(pins):
                net = token.strip()
                net = net[1:] if net.startswith("\\") else net
                connections[pin] = net
                self.tokens.setdefault(net, token.strip())
            self.cells[name] = (master, connections)
            self.spans[name] = (body_start + match.start(), body_start + match.end())
            for pin, net in connections.items():
                if pin in outputs.get(master, ()):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def token(self, net):
        if net in self.tokens:
            return self.tokens[net]
        return "\\" + net + " " if re.search(r"[^\w\[\]]", net) else net


synth = Netlist(args.netlist)
database = Netlist(args.database)

# SIMULATION
# Registers, macro outputs and inputs get the same random patterns in both netlists, by name. A flip-flop's QN is
# the complement of its Q.
rng = random.Random(args.seed)
leaf_patterns = {}


def leaf_value(owner, pin):
    value = leaf_patterns.get(owner)
    if value is None:
        value = leaf_patterns[owner] = rng.getrandbits(args.patterns)
    if pin == "QN":
        return mask ^ value
    if pin in ("Q", None):
        return value
    if (owner, pin) not in leaf_patterns:
        leaf_patterns[(owner, pin)] = rng.getrandbits(args.patterns)
    return leaf_patterns[(owner, pin)]


def simulator(netlist):
    values = {}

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
            if current not in netlist.driver:
                values[current] = leaf_value(current, None) if re.sub(r"\[\d+\]$", "", current) in netlist.ports else 0
                stack.pop()
                continue
            name, pin = netlist.driver[current]
            master, connections = netlist.cells[name]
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


database_value = simulator(database)
synth_value = simulator(synth)

# CHANGED REGISTERS
# A register whose next state differs between the two netlists under random patterns has changed. Patterns miss
# differences that need a rare state (an 8-bit match, say), so every register in the changed scope whose patterns
# agree is proved unchanged below, or taken as changed. A clock gate whose enable differs would need a change of
# the clock tree, which this script does not make.
roots = {}
scoped = []
beside = dict(pair.split("=", 1) for pair in args.beside)
added = {}
for name, (master, connections) in synth.cells.items():
    if master.startswith("ICG") and "ENA" in connections:
        if name in database.cells and synth_value(connections["ENA"]) != database_value(database.cells[name][1]["ENA"]):
            sys.exit(f"CONE FAIL the enable of clock gate {name} has changed")
        continue
    if not is_flop(master) or "D" not in connections:
        continue
    if name not in database.cells:
        if name not in beside or beside[name] not in database.cells:
            sys.exit(f"CONE FAIL register {name} is not in the database, and no register to stand beside is given")
        added[name] = beside[name]
        roots[name] = connections["D"]
        continue
    if synth_value(connections["D"]) != database_value(database.cells[name][1]["D"]):
        roots[name] = connections["D"]
    elif any(name.startswith(scope) for scope in args.scope):
        scoped.append(name)


# PROOFS
# Each claim that a net of the new netlist equals one of the database (or its complement) is proved by a SAT
# miter of the two cones, cut at registers, macros and ports. The cell functions come from Liberty.
leaf_ports = {}


def leaf_port(key):
    return leaf_ports.setdefault(key, f"leaf_{len(leaf_ports)}")


def cone_module(netlist, net, name, invert):
    wires = {}
    lines = []
    used = set()
    seen_nets = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen_nets:
            continue
        seen_nets.add(current)
        wire = wires.setdefault(current, f"n{len(wires)}")
        if re.fullmatch(r"1'[bh][01]", current):
            lines.append(f"  assign {wire} = 1'b{current[-1]};")
            continue
        if current not in netlist.driver:
            if re.sub(r"\[\d+\]$", "", current) in netlist.ports:
                lines.append(f"  assign {wire} = {leaf_port(('port', current))};")
                used.add(leaf_port(('port', current)))
            else:
                lines.append(f"  assign {wire} = 1'b0;")
            continue
        owner, pin = netlist.driver[current]
        master, connections = netlist.cells[owner]
        if is_state(master, pin):
            if pin in ("Q", "QN"):
                lines.append(f"  assign {wire} = {'~' if pin == 'QN' else ''}{leaf_port(('state', owner))};")
                used.add(leaf_port(('state', owner)))
            else:
                lines.append(f"  assign {wire} = {leaf_port(('pin', owner, pin))};")
                used.add(leaf_port(('pin', owner, pin)))
            continue
        pins = []
        for other_pin, other_net in connections.items():
            if other_pin in outputs.get(master, ()) and other_net != current:
                continue
            pins.append(f".{other_pin}({wires.setdefault(other_net, f'n{len(wires)}')})")
            if other_pin not in outputs.get(master, ()):
                stack.append(other_net)
        lines.append(f"  {master} c{len(lines)} ({', '.join(pins)});")
    body = "\n".join(lines)
    declarations = "\n".join(f"  wire {wire};" for wire in wires.values())
    return name, declarations, body, f"  assign y = {'~' if invert else ''}{wires[net]};", used


def prove(claims):
    """claims: (synth net, database net, inverted). Returns the set of claims that hold."""
    held = set()
    batch = []
    modules = []
    for claim in claims:
        synth_net, database_net, inverted = claim
        index = len(batch)
        if isinstance(database_net, tuple):
            # A gated claim: the old input and one more net of the database, joined by an AND or an OR.
            operator, old_net, gate_net = database_net
            pair = [cone_module(synth, synth_net, f"new_{index}", False),
                    cone_module(database, old_net, f"old_{index}_a", False),
                    cone_module(database, gate_net, f"old_{index}_b", inverted),
                    (f"old_{index}", "  wire a, b;", f"  old_{index}_a ua (PORTS, .y(a));\n  old_{index}_b ub (PORTS, .y(b));",
                     f"  assign y = a {'&' if operator == 'and' else '|'} b;", set())]
            batch.append(claim)
            modules.append(pair)
            continue
        pair = [cone_module(synth, synth_net, f"new_{index}", False),
                cone_module(database, database_net, f"old_{index}", inverted)]
        # Two cones written alike are equal without a proof, as for a register fed straight from another.
        if pair[0][1:4] == pair[1][1:4] and pair[0][4] == pair[1][4]:
            held.add(claim)
            continue
        batch.append(claim)
        modules.append(pair)
    if not batch:
        return held

    # The miters run in a few processes side by side.
    os.makedirs(args.work, exist_ok=True)
    chunks = 6
    jobs = []
    for chunk in range(chunks):
        indices = list(range(chunk, len(batch), chunks))
        if not indices:
            continue
        text = ""
        for index in indices:
            pair = modules[index]
            ports = sorted(set().union(*(module[4] for module in pair)))
            inputs = "".join(f"input {port}, " for port in ports)
            connections = ", ".join(f".{port}({port})" for port in ports)
            for name, declarations, body, output, used in pair:
                body = body.replace("PORTS, ", connections + ", " if ports else "")
                text += f"module {name} ({inputs}output y);\n{declarations}\n{body}\n{output}\nendmodule\n"
        cones = os.path.join(args.work, f"cones_{chunk}.v")
        with open(cones, "w") as handle:
            handle.write(text)
        script = [f"read_liberty -ignore_miss_func -ignore_miss_data_latch {path}" for path in logic_libraries]
        script.append(f"read_verilog {cones}")
        for index in indices:
            script.append(f"log CLAIM {index}")
            script.append(f"miter -equiv -flatten -make_outputs new_{index} old_{index} miter_{index}")
            script.append(f"sat -prove trigger 0 miter_{index}")
        path = os.path.join(args.work, f"prove_{chunk}.ys")
        with open(path, "w") as handle:
            handle.write("\n".join(script) + "\n")
        log = open(os.path.join(args.work, f"prove_{chunk}.log"), "w")
        jobs.append((subprocess.Popen(["yosys", "-s", path], stdout=log, stderr=subprocess.STDOUT), log, chunk))
    verdicts = {}
    for job, log, chunk in jobs:
        job.wait()
        log.close()
        if job.returncode != 0:
            sys.exit(f"CONE FAIL the proofs did not run, see {args.work}/prove_{chunk}.log")
        current = None
        for line in open(os.path.join(args.work, f"prove_{chunk}.log")):
            match = re.match(r"CLAIM (\d+)", line.strip())
            if match:
                current = int(match.group(1))
            elif current is not None and "SAT proof finished" in line:
                verdicts[current] = "SUCCESS" in line
    for index, claim in enumerate(batch):
        if index not in verdicts:
            sys.exit(f"CONE FAIL claim {index} has no verdict, see the logs in {args.work}")
        if verdicts[index]:
            held.add(claim)
    return held


proved = prove([(synth.cells[name][1]["D"], database.cells[name][1]["D"], False) for name in scoped])
for name in scoped:
    if (synth.cells[name][1]["D"], database.cells[name][1]["D"], False) not in proved:
        roots[name] = synth.cells[name][1]["D"]
if not roots:
    sys.exit("CONE FAIL no register has changed")

# Every driven net of the database, by its patterns. Nets of almost constant value match too easily by chance and
# are left out.
least = 8
by_pattern = {}
for net in database.driver:
    pattern = database_value(net)
    ones = bin(pattern).count("1")
    if least <= ones <= args.patterns - least:
        by_pattern.setdefault(pattern, []).append(net)

# PLACES
# Of several nets with one function (a register's output and its buffered copies), the cone takes the one whose
# driver stands nearest the changed register, so that no new wire crosses the die.
places = {}
if args.def_file:
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
    with open(args.def_file) as handle:
        text = handle.read()
    for name, x, y in component.findall(text[text.index("COMPONENTS"):text.index("END COMPONENTS")]):
        places[name.replace("\\", "")] = (int(x), int(y))
    del text


def nearest(nets, target):
    def distance(net):
        x, y = places.get(database.driver[net][0], (10 ** 12, 10 ** 12))
        return abs(x - target[0]) + abs(y - target[1])
    return min(nets, key=distance)


def span(net, target):
    x, y = places.get(database.driver[net][0], (10 ** 12, 10 ** 12))
    return abs(x - target[0]) + abs(y - target[1])


detour = 20 * int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(args.def_file).read()).group(1)) if args.def_file else 0


def named(net):
    return not re.fullmatch(r"_\d+_", net) and net in database.names


# GATED INPUTS
# Where a register's new input is its old input ANDed or ORed with one net of the database (or its complement), a
# single gate by the register replaces the cone, so that the change touches nothing else of the old logic. The net
# is the nearest that the patterns allow, and the gate is proved like every match.
gated = {}
for register, root in roots.items():
    if register in added:
        continue
    old_net = database.cells[register][1]["D"]
    old = database_value(old_net)
    new = synth_value(root)
    target = places.get(register, (0, 0))
    for operator in ("and", "or"):
        care = old if operator == "and" else mask ^ old
        if (new ^ old) & ~care & mask or bin(care).count("1") < least:
            continue
        want = new & care
        candidates = []
        for pattern, nets in by_pattern.items():
            if pattern & care == want:
                candidates += [(net, False) for net in nets if net != old_net]
            elif (mask ^ pattern) & care == want:
                candidates += [(net, True) for net in nets if net != old_net]
        if not candidates:
            continue
        def distance(item):
            x, y = places.get(database.driver[item[0]][0], (10 ** 12, 10 ** 12))
            return (item[1], abs(x - target[0]) + abs(y - target[1]))
        choices = sorted(candidates, key=distance)[:4]
        held = prove([(root, (operator, old_net, net), invert) for net, invert in choices])
        for net, invert in choices:
            if (root, (operator, old_net, net), invert) in held:
                gated[register] = (operator, old_net, net, invert)
                break
        if register in gated:
            break
for register in gated:
    del roots[register]
print(f"CONE gated inputs: {len(gated)}")

# CONES
# A cone stops at a net that the patterns match in the database. Each such match is then proved, and a cone is
# traced again past every match that failed, until all that it uses hold.
refuted = set()
verified = set()
while True:
    cone = []
    cone_cells = set()
    seen = set()
    reused = {}
    inverted = {}
    leaves = {}
    constants = set()
    for register, root in roots.items():
        target = places.get(register, (0, 0))
        stack = [root]
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"1'[bh][01]", net):
                constants.add(net)
                continue
            if net not in synth.driver:
                if re.sub(r"\[\d+\]$", "", net) not in synth.ports:
                    sys.exit(f"CONE FAIL net {net} has no driver")
                leaves[net] = net
                continue
            name, pin = synth.driver[net]
            master, connections = synth.cells[name]
            pattern = synth_value(net)
            if pattern in by_pattern and (net, False) not in refuted:
                # A complement standing much nearer is taken with an inverter instead, since a signal spread over
                # the die (a reset) may have no copy of this sense near the register.
                source = nearest(by_pattern[pattern], target)
                if mask ^ pattern in by_pattern and (net, True) not in refuted:
                    opposite = nearest(by_pattern[mask ^ pattern], target)
                    if span(opposite, target) + detour < span(source, target):
                        inverted[net] = opposite
                        continue
                reused[net] = source
                continue
            if is_state(master, pin):
                leaves[net] = (name, pin)
                continue
            if mask ^ pattern in by_pattern and (net, True) not in refuted:
                inverted[net] = nearest(by_pattern[mask ^ pattern], target)
                continue
            # A cell with two outputs (a full adder) is reached once for each, and copied once.
            if name in cone_cells:
                continue
            cone_cells.add(name)
            cone.append(name)
            for other_pin, other_net in connections.items():
                if other_pin not in outputs.get(master, ()):
                    stack.append(other_net)
    claims = [(net, source, False) for net, source in reused.items()]
    claims += [(net, source, True) for net, source in inverted.items()]
    unproved = [claim for claim in claims if claim not in verified]
    if not unproved:
        break
    held = prove(unproved)
    verified |= held
    for claim in unproved:
        if claim not in held:
            refuted.add((claim[0], claim[2]))
    print(f"CONE round: {len(unproved)} matches proved, {len(unproved) - len(held)} of them false")

# NEW NAMES
# The cone's own nets and gates get new names, since the release numbers its own.
net_names = {}


def database_net(net):
    """The database net that stands for a net of the new netlist, or None for a new one."""
    if net in reused:
        return reused[net]
    if net in leaves:
        leaf = leaves[net]
        if isinstance(leaf, tuple):
            if leaf[0] in added:
                return None
            return database.cells[leaf[0]][1][leaf[1]]
        return leaf
    return None


def new_net(net):
    if net in constants:
        return f"{args.prefix}_tie_{'high' if net.endswith('1') else 'low'}"
    return net_names.setdefault(net, f"{args.prefix}_net_{len(net_names)}")


gates = []
for net in sorted(constants):
    high = net.endswith("1")
    gates.append(("TIEHIx1_ASAP7_75t_L" if high else "TIELOx1_ASAP7_75t_L", new_net(net),
                  {"H" if high else "L": ("new", new_net(net))}))
for index, (net, source) in enumerate(sorted(inverted.items())):
    gates.append(("INVx1_ASAP7_75t_L", f"{args.prefix}_inverter_{index}",
                  {"A": ("old", source), "Y": ("new", new_net(net))}))
for index, name in enumerate(cone):
    master, connections = synth.cells[name]
    pins = {}
    for pin, net in connections.items():
        old = database_net(net)
        pins[pin] = ("old", old) if old is not None else ("new", new_net(net))
    gates.append((master, f"{args.prefix}_cell_{index}", pins))

registers = {}
for register, root in roots.items():
    old = database_net(root)
    registers[register] = ("old", old) if old is not None else ("new", new_net(root))
for index, (register, (operator, old_net, net, invert)) in enumerate(sorted(gated.items())):
    source = ("old", net)
    if invert:
        source = ("new", f"{args.prefix}_gate_net_{index}_n")
        gates.append(("INVx1_ASAP7_75t_L", f"{args.prefix}_gate_inverter_{index}", {"A": ("old", net), "Y": source}))
    output = ("new", f"{args.prefix}_gate_net_{index}")
    master = "AND2x2_ASAP7_75t_L" if operator == "and" else "OR2x2_ASAP7_75t_L"
    gates.append((master, f"{args.prefix}_gate_{index}", {"A": ("old", old_net), "B": source, "Y": output}))
    registers[register] = output


# NEW REGISTERS
# A new register takes the clock of the register that it stands beside. In a scan-stitched database it is a scan
# flop of that register's kind on the same scan enable, and it enters the chain just ahead of the flop that follows
# that register, whose scan input it now drives.
def chain_successor(register):
    stack = [database.cells[register][1]["QN"]]
    seen = set()
    found = []
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for owner, pin in database.loads.get(net, []):
            master = database.cells[owner][0]
            if pin == "SI" and is_flop(master):
                found.append((owner, net))
            elif pin == "A" and re.match(r"(BUF|HB\d|INV)", master) and "Y" in database.cells[owner][1]:
                stack.append(database.cells[owner][1]["Y"])
    if len(found) != 1:
        sys.exit(f"CONE FAIL the scan chain after {register} leads to {len(found)} scan inputs")
    return found[0]


added_gates = []
relinks = []
for register, neighbour in sorted(added.items()):
    master, connections = synth.cells[register]
    neighbour_master, neighbour_pins = database.cells[neighbour]
    pins = {"CLK": ("old", neighbour_pins["CLK"]), "D": registers[register]}
    for pin, net in connections.items():
        if pin in outputs.get(master, ()):
            pins[pin] = ("new", new_net(net))
    if "SI" in neighbour_pins:
        successor, link = chain_successor(neighbour)
        master = neighbour_master
        pins["SE"] = ("old", neighbour_pins["SE"])
        pins["SI"] = ("old", link)
        relinks.append((successor, pins["QN"]))
    added_gates.append((master, register, pins))

# FIRST PLACES
# Each new gate starts at the mean place of the registers that it feeds, and a new register at the place of the
# register that it stands beside, so that a cone stays by its registers and the long wires are its inputs.
drivers = {}
for master, name, pins in gates:
    for pin, (kind, net) in pins.items():
        if kind == "new" and pin in outputs.get(master, ()):
            drivers[net] = (name, pins, master)
hints = {}
for register, (kind, net) in registers.items():
    target = places.get(added.get(register, register))
    if target is None:
        continue
    if register in added:
        hints.setdefault(register, []).append(target)
    stack = [net] if kind == "new" else []
    seen_gates = set()
    while stack:
        current = stack.pop()
        if current not in drivers:
            continue
        name, pins, master = drivers[current]
        if name in seen_gates:
            continue
        seen_gates.add(name)
        hints.setdefault(name, []).append(target)
        for pin, (other_kind, other_net) in pins.items():
            if other_kind == "new" and pin not in outputs.get(master, ()):
                stack.append(other_net)

# NEAREST COPIES
# A net that several cones share was matched once, near the register traced first, which can be across the die
# from another register that reads it (a reset). Each gate now takes the copy of that function nearest its own
# first place, proved equal like every match.
if args.def_file:
    synth_of = {source: (net, False) for net, source in reused.items()}
    synth_of.update({source: (net, True) for net, source in inverted.items()})
    moves = []
    for master, name, pins in gates:
        if name not in hints:
            continue
        targets = hints[name]
        place = (sum(t[0] for t in targets) // len(targets), sum(t[1] for t in targets) // len(targets))
        for pin, (kind, net) in pins.items():
            if kind != "old" or pin in outputs.get(master, ()) or net not in synth_of:
                continue
            copies = by_pattern.get(database_value(net), [])
            if not copies:
                continue
            best = nearest(copies, place)
            if best != net and span(best, place) + detour < span(net, place):
                moves.append((pins, pin, net, best))
    claims = {(synth_of[net][0], best, synth_of[net][1]) for pins, pin, net, best in moves}
    held = prove(sorted(claims)) if claims else set()
    moved = 0
    for pins, pin, net, best in moves:
        if (synth_of[net][0], best, synth_of[net][1]) in held:
            pins[pin] = ("old", best)
            moved += 1
    print(f"CONE gate inputs moved to a nearer copy: {moved} of {len(moves)}")

# EDIT SCRIPT
if args.tcl:
    def tcl_net(kind, net):
        return f"[$block findNet {{{net}}}]" if kind == "old" else f"[eco_net {net}]"

    lines = [
        "set block [ord::get_db_block]",
        "set eco_insts {}",
        "set eco_nets {}",
        "set eco_relinked {}",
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
        "# GATES",
    ]
    for master, name, pins in gates:
        lines.append(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {master}] {name}]")
        lines.append(f"lappend eco_insts {name}")
        for pin, (kind, net) in pins.items():
            lines.append(f"[$inst findITerm {pin}] connect {tcl_net(kind, net)}")
    for master, name, pins in added_gates:
        lines.append(f"set inst [odb::dbInst_create $block [[ord::get_db] findMaster {master}] {{{name}}}]")
        lines.append(f"lappend eco_insts {{{name}}}")
        for pin, (kind, net) in pins.items():
            lines.append(f"[$inst findITerm {pin}] connect {tcl_net(kind, net)}")
    for successor, (kind, net) in relinks:
        lines.append(f"set iterm [[$block findInst {{{successor}}}] findITerm SI]")
        lines.append("lappend eco_relinked [[$iterm getNet] getName]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {tcl_net(kind, net)}")
    lines.append("")
    # The old D net of each register is cut, and the stage script sweeps the gates that nothing reads any more.
    lines.append("# REGISTERS")
    lines.append("set eco_cut {}")
    for register, (kind, net) in registers.items():
        if register in added:
            continue
        lines.append(f"set iterm [[$block findInst {{{register}}}] findITerm D]")
        lines.append("lappend eco_cut [[$iterm getNet] getName]")
        lines.append("$iterm disconnect")
        lines.append(f"$iterm connect {tcl_net(kind, net)}")
    lines.append("")
    lines.append("# FIRST PLACES")
    lines.append("set eco_hint [dict create]")
    for name, targets in sorted(hints.items()):
        x = sum(target[0] for target in targets) // len(targets)
        y = sum(target[1] for target in targets) // len(targets)
        lines.append(f"dict set eco_hint {{{name}}} {{{x} {y}}}")
    with open(args.tcl, "w") as handle:
        handle.write("\n".join(lines) + "\n")

# PATCHED NETLIST
# The gates that only the old register inputs read are swept here as the stage script does in the database.
removed = []
if args.verilog:
    loads = {net: len(pins) for net, pins in database.loads.items()}
    for master, name, pins in gates:
        for pin, (kind, net) in pins.items():
            if kind == "old" and pin not in outputs.get(master, ()):
                loads[net] = loads.get(net, 0) + 1
    for register, (kind, net) in registers.items():
        if kind == "old":
            loads[net] = loads.get(net, 0) + 1
    queue = [database.cells[register][1]["D"] for register in registers if register not in added]
    for net in queue:
        loads[net] -= 1
    while queue:
        net = queue.pop()
        if loads.get(net, 0) > 0 or net not in database.driver:
            continue
        if re.sub(r"\[\d+\]$", "", net) in database.ports:
            continue
        name, pin = database.driver[net]
        master, connections = database.cells[name]
        if is_state(master, pin) or name in removed:
            continue
        removed.append(name)
        for other_pin, other_net in connections.items():
            if other_pin not in outputs.get(master, ()):
                loads[other_net] -= 1
                queue.append(other_net)

    def token(kind, net):
        return database.token(net) if kind == "old" else net

    edits = []
    for name in removed:
        edits.append((database.spans[name], ""))
    for register, (kind, net) in registers.items():
        if register in added:
            continue
        start, end = database.spans[register]
        text = database.text[start:end]
        old = re.escape(database.token(database.cells[register][1]["D"]).strip())
        text, count = re.subn(r"\.D\(\s*" + old + r"\s*\)", f".D({token(kind, net)})", text)
        if count != 1:
            sys.exit(f"CONE FAIL the D pin of {register} is not found in the netlist")
        edits.append(((start, end), text))
    gate_nets = {net for master, name, pins in gates for kind, net in pins.values() if kind == "new"}
    declarations = "".join(f"  wire {net};\n" for net in sorted(set(net_names.values()) | {new_net(n) for n in constants} | gate_nets))
    instances = ""
    for register, neighbour in sorted(added.items()):
        master, connections = synth.cells[register]
        pins = {"CLK": ("old", database.cells[neighbour][1]["CLK"]), "D": registers[register]}
        for pin, net in connections.items():
            if pin in outputs.get(master, ()):
                pins[pin] = ("new", new_net(net))
        connections = ", ".join(f".{pin}({token(kind, net)})" for pin, (kind, net) in pins.items())
        escaped = "\\" + register + " " if re.search(r"[^\w]", register) else register
        instances += f"  {master} {escaped} ({connections});\n"
    for master, name, pins in gates:
        connections = ", ".join(f".{pin}({token(kind, net)})" for pin, (kind, net) in pins.items())
        instances += f"  {master} {name} ({connections});\n"
    first_wire = database.text.index("\n  wire ") + 1
    end_module = database.text.rindex("endmodule")
    edits.append(((first_wire, first_wire), declarations))
    edits.append(((end_module, end_module), instances))
    text = database.text
    for (start, end), replacement in sorted(edits, key=lambda edit: edit[0], reverse=True):
        text = text[:start] + replacement + text[end:]
    with open(args.verilog, "w") as handle:
        handle.write(text)

# REPORT
masters = {}
for name in cone:
    masters[synth.cells[name][0]] = masters.get(synth.cells[name][0], 0) + 1
with open(args.report, "w") as handle:
    handle.write(f"CONE registers {len(roots)}\n")
    handle.write(f"CONE registers added {len(added)}\n")
    handle.write(f"CONE registers gated {len(gated)}\n")
    handle.write(f"CONE gates {len(cone)}\n")
    handle.write(f"CONE inverters {len(inverted)}\n")
    handle.write(f"CONE tie cells {len(constants)}\n")
    handle.write(f"CONE database nets reused {len(reused)}\n")
    handle.write(f"CONE leaves {len(leaves)}\n")
    handle.write(f"CONE registers proved unchanged {len(scoped) - sum(1 for name in scoped if name in roots)}\n")
    handle.write(f"CONE matches proved {len(verified)}, refuted {len(refuted)}\n")
    if args.verilog:
        handle.write(f"CONE gates removed from the netlist {len(removed)}\n")
    for register in sorted(roots):
        handle.write(f"CONE register {register}\n")
    for master in sorted(masters):
        handle.write(f"CONE cell {master} {masters[master]}\n")
    for net, source in sorted(reused.items()):
        handle.write(f"CONE reuse {net} {source}\n")
    for net, source in sorted(inverted.items()):
        handle.write(f"CONE invert {net} {source}\n")
print("".join(line for line in open(args.report) if not line.startswith(("CONE reuse ", "CONE invert "))), end="")

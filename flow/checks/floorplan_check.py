import json
import re
import sys
from collections import defaultdict

TARGET_UTILIZATION = 0.48
TARGET_ASPECT = 3.0
LINK_CHAINS = 32
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
SYNC = re.compile(r"(^|\.)u_\w*sync")
failures = []


def fail(text):
    failures.append(text)
    print(f"FLOORPLAN FAIL {text}")


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"set (\w+) (.+)$", line.strip())
        if match:
            settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        sys.exit(f"FLOORPLAN FAIL the DEF has no {section} section")
    return [s.split() for s in match.group(1).split(";") if s.strip()]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(m[0]), int(m[1]), int(m[2]), int(m[3]), int(m[4]))
            for m in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+)", text, re.M)]
    components = {}
    for words in statements(text, "COMPONENTS"):
        name, master = words[1], words[2]
        entry = {"master": master, "halo": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "FIRM"):
                entry["x"], entry["y"] = int(words[index + 2]) / units, int(words[index + 3]) / units
                entry["orient"] = words[index + 5]
            if word == "HALO":
                entry["halo"] = [int(v) / units for v in words[index + 1:index + 5]]
        components[name] = entry
    pins = {}
    for words in statements(text, "PINS"):
        entry = {}
        for index, word in enumerate(words):
            if word == "LAYER":
                entry["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED"):
                entry["x"], entry["y"] = int(words[index + 2]) / units, int(words[index + 3]) / units
        pins[words[1]] = entry
    nets = {}
    for words in statements(text, "NETS"):
        members = re.findall(r"\( (\S+) (\S+) \)", " ".join(words))
        nets[words[1]] = members
    special = set(re.findall(r"^\s+(?:\+ ROUTED|NEW) (M\d)", text.split("SPECIALNETS")[1], re.M)) if "SPECIALNETS" in text else set()
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] * r[4] for r in rows), max(r[1] for r in rows))
    return units, die, rows, core, components, pins, nets, special


def bus_bit(name):
    match = re.match(r"(.+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def main():
    def_path, settings_path, plan_path = sys.argv[1:4]
    settings = read_settings(settings_path)
    plan = json.load(open(plan_path))
    units, die, rows, core, components, pins, nets, special = read_def(def_path)
    row_height = 0.27
    core = [core[0] / units, core[1] / units, core[2] / units, core[3] / units + row_height]
    die_width, die_height = die[2] - die[0], die[3] - die[1]

    # OUTLINE AND UTILIZATION
    if abs(float(settings["utilization"]) - TARGET_UTILIZATION) > 1e-6:
        fail(f"the settings start at {settings['utilization']} utilization, not {TARGET_UTILIZATION}")
    start = (plan["cell_area"] + plan["macro_area"]) / ((core[2] - core[0]) * (core[3] - core[1]))
    # The starting utilization fixes the outline at RTL freeze. From then on the core is the frozen one, and a later
    # netlist may fill it to another share.
    if "frozen_core" in settings:
        frozen_width, frozen_height = (float(value) for value in settings["frozen_core"].strip("{}").split())
        if abs(core[2] - core[0] - frozen_width) > 0.01 or abs(core[3] - core[1] - frozen_height) > 0.01:
            fail(f"the core is {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, not the frozen "
                 f"{frozen_width:.3f} x {frozen_height:.3f} um")
    elif abs(start - TARGET_UTILIZATION) > 0.005:
        fail(f"utilization at the floorplan is {100 * start:.1f}%, not {100 * TARGET_UTILIZATION:.0f}%")
    if abs(die_width / die_height - TARGET_ASPECT) > 0.05:
        fail(f"the outline is {die_width:.2f} x {die_height:.2f} um, not 3:1")

    # MACROS
    macro_master = settings["macro_master"]
    macros = {n: c for n, c in components.items() if c["master"] == macro_master}
    order = [int(b) for b in settings["macro_order"].split()]
    if len(macros) != len(order):
        fail(f"{len(macros)} macros placed, {len(order)} expected")
    row = sorted(macros.items(), key=lambda item: item[1]["x"])
    banks = []
    for slot, (name, macro) in enumerate(row):
        match = re.search(r"g_bank\\?\[(\d+)\\?\]\.g_macro\\?\[(\d+)\\?\]", name)
        banks.append(8 * int(match.group(1)) + int(match.group(2)) if match else None)
        wanted = "FN" if slot % 2 == 0 else "N"
        if macro["orient"] != wanted:
            fail(f"macro {name} stands {macro['orient']}, slot {slot} wants {wanted}")
        halo = macro["halo"]
        if not halo or min(halo) < float(settings["macro_halo"]) - 1e-6:
            fail(f"macro {name} has no keep-out of {settings['macro_halo']} um")
        if macro["x"] < core[0] or macro["x"] + 8.36 > plan["transmit_east"]:
            fail(f"macro {name} lies outside the transmit region")
        if macro["y"] + 33.6 < core[3] - float(settings["macro_north_band"]) - 2.2:
            fail(f"macro {name} is not near the north side of the transmit region")
    if banks != order:
        fail(f"macro order from west to east is {banks}, not {order}")

    # PINS
    middle = die_width / 2
    def side(pin):
        x, y = pin["x"], pin["y"]
        return min((y - die[1], "south"), (die[3] - y, "north"), (x - die[0], "west"), (die[2] - x, "east"))[1]
    rules = [
        (lambda n: n.startswith("fdi0_"), "north", lambda x: x < middle),
        (lambda n: n.startswith("fdi1_"), "north", lambda x: x > middle),
        (lambda n: n.startswith("rdi_lp_"), "south", lambda x: x < plan["transmit_east"]),
        (lambda n: n.startswith("rdi_pl_"), "south", lambda x: x >= plan["transmit_east"]),
        (lambda n: n.startswith("sb_") or n == "clk_sb", "south", lambda x: x < core[0] + 0.1 * die_width),
        (lambda n: n == "clk_link", "south", lambda x: abs(x - middle) < 2.0),
        (lambda n: n.startswith("rst_") or n.startswith("scan_in") or n in ("scan_en", "scan_mode", "scan_sb_in"),
         "west", lambda x: True),
        (lambda n: n.startswith("scan_out") or n == "scan_sb_out", "east", lambda x: True),
    ]
    wrong = 0
    for name, pin in pins.items():
        if name in ("VDD", "VSS"):
            continue
        if "x" not in pin:
            fail(f"pin {name} is not placed")
            continue
        rule = next((r for r in rules if r[0](name)), None)
        if rule is None:
            fail(f"pin {name} has no side in the plan")
        elif side(pin) != rule[1] or not rule[2](pin["x"]):
            wrong += 1
            if wrong <= 10:
                fail(f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is off its place on the {rule[1]} edge")
    for edge in ("north", "south"):
        layers = defaultdict(int)
        for name, pin in pins.items():
            if "x" in pin and name not in ("VDD", "VSS") and side(pin) == edge:
                layers[pin["layer"]] += 1
        if set(layers) - {"M5", "M7"} or abs(layers["M5"] - layers["M7"]) > 0.02 * sum(layers.values()) + 2:
            fail(f"pins on the {edge} edge do not alternate M5 and M7: {dict(layers)}")
    for bus in ("fdi0_lp_data", "fdi0_pl_data", "fdi1_lp_data", "fdi1_pl_data", "rdi_lp_data", "rdi_pl_data"):
        bits = sorted((pins[n]["x"], bus_bit(n)[1]) for n in pins if bus_bit(n)[0] == bus and "x" in pins[n])
        bytes_seen = []
        for _, index in bits:
            if not bytes_seen or bytes_seen[-1] != index // 8:
                bytes_seen.append(index // 8)
        expected = [byte for lane in range(64) for byte in (lane, lane + 64)]
        if bytes_seen != expected:
            fail(f"{bus} is not in lane order")

    # SCAN CHAINS
    by_pin = {}
    loads = defaultdict(list)
    for net, members in nets.items():
        for component, pin in members:
            by_pin[(component, pin)] = net
            loads[net].append((component, pin))
    flops = {n for n, c in components.items() if c["master"].startswith("SDFH")}
    stitched = set()
    def reach(net):
        """Scan inputs and ports that a net reaches, through the buffers that repair put on it."""
        found, ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for component, pin in loads[current]:
                if component == "PIN":
                    ports.append(pin)
                elif pin == "SI" and component in flops:
                    found.append(component)
                elif pin == "A" and re.match(r"(BUF|INV|HB)", components[component]["master"]):
                    queue.append(by_pin.get((component, "Y")))
        return found, ports

    def follow(net, end):
        chain = []
        while net:
            found, ports = reach(net)
            step = [c for c in found if c not in stitched]
            if end in ports and not step:
                return chain
            if len(step) != 1:
                return None
            chain.append(step[0])
            stitched.add(step[0])
            net = by_pin.get((step[0], "QN"))
        return None

    lengths = []
    for index in range(int(settings["scan_link_chains"])):
        chain = follow(by_pin.get(("PIN", f"scan_in[{index}]")), f"scan_out[{index}]")
        if chain is None:
            fail(f"scan chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
            continue
        lengths.append(len(chain))
        if chain and SYNC.search(chain[-1]):
            fail(f"scan chain {index} ends on synchronizer stage {chain[-1]}")
    sideband = follow(by_pin.get(("PIN", "scan_sb_in")), "scan_sb_out")
    if sideband is None:
        fail("the sideband scan chain does not run from scan_sb_in to scan_sb_out")
    elif sideband and SYNC.search(sideband[-1]):
        fail(f"the sideband scan chain ends on synchronizer stage {sideband[-1]}")
    if int(settings["scan_link_chains"]) != LINK_CHAINS:
        fail(f"the settings ask for {settings['scan_link_chains']} clk_link chains, not {LINK_CHAINS}")
    if lengths and max(lengths) - min(lengths) > 2:
        fail(f"clk_link chains are unbalanced, {min(lengths)} to {max(lengths)} flops")
    if flops - stitched:
        fail(f"{len(flops - stitched)} scan flops are on no chain, such as {sorted(flops - stitched)[0]}")

    # ROUTING LAYERS
    if settings["signal_layer_max"] != SIGNAL_TOP:
        fail(f"signal routing reaches {settings['signal_layer_max']}, not {SIGNAL_TOP}")
    if not re.fullmatch(r"M[1-7]", settings["signal_layer_min"]):
        fail(f"signal routing starts at {settings['signal_layer_min']}")
    if not SUPPLY_LAYERS <= special:
        fail(f"the supply mesh lacks {sorted(SUPPLY_LAYERS - special)}")
    high = [n for n, p in pins.items() if p.get("layer") in ("M8", "M9") and n not in ("VDD", "VSS")]
    if high:
        fail(f"{len(high)} signal pins lie above {SIGNAL_TOP}, such as {high[0]}")

    print(f"FLOORPLAN utilization at floorplan {100 * start:.1f}%, outline {die_width:.2f} x {die_height:.2f} um, "
          f"{len(macros)} macros, {len(pins)} pins, chains {len(lengths)} + {0 if sideband is None else 1} "
          f"({min(lengths, default=0)} to {max(lengths, default=0)} flops)")
    print(f"FLOORPLAN {'FAIL' if failures else 'PASS'} with {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

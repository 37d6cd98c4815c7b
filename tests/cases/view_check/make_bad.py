import os
import re
import sys

views_in, views_out, expected_out = sys.argv[1:4]
top = "d2d_adapter"
model_name = f"{top}_slow.lib"
abstract_name = f"{top}.lef"
raise_ps = 20.0

os.makedirs(views_out, exist_ok=True)
for name in sorted(os.listdir(views_in)):
    target = os.path.join(views_out, name)
    if name not in (model_name, abstract_name) and not os.path.lexists(target):
        os.symlink(os.path.abspath(os.path.join(views_in, name)), target)

# SETUP ARC
# The receive pin with the largest setup constraint at zero slew is the worst RDI pin of the routed design too,
# and its whole setup arc is raised.
model = open(os.path.join(views_in, model_name)).read()
scale = {"1ps": 1.0, "1ns": 1000.0}[re.search(r'time_unit : "(\S+)"', model).group(1)]
blocks = re.split(r'(?m)^(?=    pin\(")', model)
setup = re.compile(r'(timing\(\) \{\s*related_pin : "clk_link";\s*timing_type : setup_rising;.*?\n      \}\n)', re.S)
worst = None
for index, block in enumerate(blocks):
    name = re.match(r'    pin\("(rdi_pl_[^"]+)"\)', block)
    arc = setup.search(block)
    if not name or not arc:
        continue
    first = [float(value) for value in re.findall(r'values\("(-?[0-9.]+)', arc.group(1))]
    if worst is None or max(first) > worst[0]:
        worst = (max(first), index, name.group(1))
assert worst, "no setup arc at a receive pin"
_, index, pin = worst


def raised(match):
    rows = [",".join(f"{float(value) + raise_ps / scale:g}" for value in row.split(","))
            for row in re.findall(r'"([^"]*)"', match.group(1))]
    return "values(" + ",\\\n ".join(f'"{row}"' for row in rows) + ");"


arc = setup.search(blocks[index]).group(1)
blocks[index] = blocks[index].replace(arc, re.sub(r"values\((.*?)\);", raised, arc, flags=re.S))
open(os.path.join(views_out, model_name), "w").write("".join(blocks))

# PIN SIDE
# The first transmit lane pin on the south edge moves to the north edge, at the same distance from it.
abstract = open(os.path.join(views_in, abstract_name)).read()
height = float(re.search(r"SIZE \S+ BY (\S+) ;", abstract).group(1))
moved = re.search(r"(?ms)^  PIN (rdi_lp_\S+)\n.*?^  END \1\n", abstract)
assert moved, "no transmit lane pin in the abstract"


def flipped(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(1).split())
    return f"RECT  {x1:g} {height - y2:g} {x2:g} {height - y1:g} ;"


pin_text = re.sub(r"RECT\s+(\S+ \S+ \S+ \S+) ;", flipped, moved.group(0))
open(os.path.join(views_out, abstract_name), "w").write(abstract.replace(moved.group(0), pin_text))

# EXPECTED LINES
with open(expected_out, "w") as channel:
    for rf in ("rise", "fall"):
        channel.write(f"^VIEW TIMING slow rdi {re.escape(pin)} setup {rf} .* FAIL$\n")
    channel.write(f"^VIEW FAIL LEF pin {re.escape(moved.group(1))} side north, DEF south$\n")
    channel.write("^VIEW CHECK FAIL with [0-9]+ faults$\n")
print(f"CASE setup arc of {pin} raised by {raise_ps:g} ps, LEF pin {moved.group(1)} moved to the north edge")

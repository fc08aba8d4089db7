# nets whose routing differs between a base DEF and a changed DEF, sorted by cause
import math
import re
import sys
from collections import Counter, defaultdict

FLOP_PINS = {"CLK", "RESET_B", "SET_B", "SCE"}
NEAR_UM = 5.0


def read_def(path):
    text = open(path).read()
    body = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)[1]
    cells = {match[1]: match[2] for match in re.finditer(r"^\s*- (\S+) (\S+)", body, re.M)}
    nets = {}
    for kind in ("SPECIALNETS", "NETS"):
        body = re.search(rf"^{kind} \d+ ;$(.*?)^END {kind}$", text, re.M | re.S)[1]
        for statement in body.split(" ;\n")[:-1]:
            statement = " ".join(statement.split())
            name = statement.split()[1]
            head = statement.split(" + ", 1)[0]
            pins = frozenset(tuple(pin.split()) for pin in re.findall(r"\( (\S+ \S+) \)", head))
            paths = set()
            for routed in re.split(r" \+ (?:ROUTED|FIXED|COVER) ", statement)[1:]:
                routed = re.split(r" \+ (?!SHAPE|MASK)", routed)[0]
                paths.update(part.strip() for part in routed.split(" NEW "))
            nets[name] = (kind, pins, frozenset(paths))
    return cells, nets


# every path of a DEF wire starts from a full point, so '*' only repeats within a path
def points(paths):
    found = []
    for path in paths:
        x = y = None
        for match in re.finditer(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = x if match[1] == "*" else int(match[1])
            y = y if match[2] == "*" else int(match[2])
            found.append((x, y))
    return found


base_cells, base = read_def(sys.argv[1])
change_cells, change = read_def(sys.argv[2])
removed_cells = base_cells.keys() - change_cells.keys()
empty = (None, frozenset(), frozenset())

causes = {}
for name in base.keys() | change.keys():
    was, now = base.get(name, empty), change.get(name, empty)
    if was[2] == now[2]:
        continue
    lost, gained = was[1] - now[1], now[1] - was[1]
    if (now[0] or was[0]) == "SPECIALNETS":
        causes[name] = "supply net"
    elif name not in base:
        causes[name] = "new net"
    elif name not in change:
        causes[name] = "removed net"
    elif not lost and not gained:
        causes[name] = "same pins"
    elif not lost and all("__diode" in change_cells.get(cell, "") for cell, _ in gained):
        causes[name] = "antenna diode added"
    elif not gained and all(cell in removed_cells and pin in FLOP_PINS for cell, pin in lost):
        causes[name] = "lost a removed register's clock, reset or scan enable"
    else:
        causes[name] = "pins edited"

# how far the wires of a net with unchanged pins moved from every other net's new wires
grid = defaultdict(list)
step = int(NEAR_UM * 1000)
for name, cause in causes.items():
    if cause != "same pins" and name in change:
        for x, y in points(change[name][2] - base.get(name, empty)[2]):
            grid[x // step, y // step].append((x, y))
for name in [name for name, cause in causes.items() if cause == "same pins"]:
    moved = points(base[name][2] ^ change[name][2])
    nearest = min((math.hypot(x - other_x, y - other_y) / 1000
                   for x, y in moved for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                   for other_x, other_y in grid.get((x // step + dx, y // step + dy), [])), default=math.inf)
    causes[name] = f"same pins, within {NEAR_UM:g} um of new wires" if nearest <= NEAR_UM else f"same pins, farther than {NEAR_UM:g} um"
    print(f"moved\t{name}\t{nearest:.2f}")

for name, cause in sorted(causes.items()):
    print(f"net\t{name}\t{cause}")
print(f"cells added {len(change_cells.keys() - base_cells.keys())}, removed {len(removed_cells)} (fill included)")
for cause, count in Counter(causes.values()).most_common():
    print(f"{count:6}  {cause}")
print(f"{len(causes):6}  nets whose wires differ")

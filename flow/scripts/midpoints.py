import heapq
import re
import sys


def read_routes(def_path, wanted):
    routes = {}
    name = None
    lines = []
    inside = False
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                if name in wanted:
                    routes[name] = " ".join(lines)
                name = text.split()[1]
                lines = []
            if name in wanted:
                lines.append(text)
    if name in wanted:
        routes[name] = " ".join(lines)
    return routes


def wire_segments(route):
    """Segments of a routed DEF net as point pairs in DBU, layers merged, patches left out."""
    segments = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", route)[1:]:
        part = re.sub(r"RECT\s*\([^)]*\)", "", part)
        previous = None
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", part):
            x = previous[0] if match.group(1) == "*" else int(match.group(1))
            y = previous[1] if match.group(2) == "*" else int(match.group(2))
            if previous is not None and previous != (x, y):
                segments.append((previous, (x, y)))
            previous = (x, y)
    return segments


def halfway(segments, driver, loads):
    """The point halfway along the routed path from the driver to its farthest load."""
    graph = {}
    for a, b in segments:
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        graph.setdefault(a, []).append((b, length))
        graph.setdefault(b, []).append((a, length))
    if not graph:
        return None
    nearest = lambda p: min(graph, key=lambda node: abs(node[0] - p[0]) + abs(node[1] - p[1]))
    source = nearest(driver)
    distance = {source: 0}
    previous = {}
    queue = [(0, source)]
    while queue:
        reached, node = heapq.heappop(queue)
        if reached > distance[node]:
            continue
        for other, length in graph[node]:
            if reached + length < distance.get(other, float("inf")):
                distance[other] = reached + length
                previous[other] = node
                heapq.heappush(queue, (reached + length, other))
    target = max((nearest(load) for load in loads), key=lambda node: distance.get(node, -1))
    if target not in distance or target == source:
        return None
    path = [target]
    while path[-1] != source:
        path.append(previous[path[-1]])
    path.reverse()
    half = distance[target] / 2
    walked = 0
    for a, b in zip(path, path[1:]):
        length = abs(a[0] - b[0]) + abs(a[1] - b[1])
        if walked + length >= half:
            share = (half - walked) / length
            return round(a[0] + share * (b[0] - a[0])), round(a[1] + share * (b[1] - a[1])), distance[target]
        walked += length
    return None


def main():
    def_path, nets_path, out_path = sys.argv[1:4]
    nets = {}
    for line in open(nets_path):
        name, driver, loads = line.rstrip("\n").split("|")
        if driver and loads:
            nets[name] = ([int(v) for v in driver.split()], [[int(v) for v in load.split()] for load in loads.split(",")])
    routes = read_routes(def_path, set(nets))
    skipped = []
    with open(out_path, "w") as out:
        for name, (driver, loads) in nets.items():
            point = halfway(wire_segments(routes[name]), driver, loads) if name in routes else None
            if point is None:
                skipped.append(name)
                continue
            out.write(f"{name} {point[0]} {point[1]} {point[2]}\n")
    print(f"SPLIT {len(nets) - len(skipped)} nets halfway along their routes")
    if skipped:
        print(f"SPLIT {len(skipped)} nets without a routed path from driver to load left alone: {' '.join(skipped)}")


if __name__ == "__main__":
    main()

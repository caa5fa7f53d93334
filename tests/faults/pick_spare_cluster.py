#!/usr/bin/env python3
# ----------------------------------------------------------------------
# pick_spare_cluster.py    Spare cluster whose loss costs the most reach
# ----------------------------------------------------------------------

# Picks the cluster to remove in the spare check's fault. Every cluster
# is taken out in turn, the farthest distance from a cell to a spare of
# each kind is measured as the spare check measures it, and the cluster
# whose removal leaves the largest distance is printed as its name
# prefix (spare_c36). The pick must take that distance over the bar, or
# the fault could not fail the check and the script exits with an error.

import argparse
import collections
import math
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "checks"))

import netlist                  # noqa: E402
import scan_chains              # noqa: E402
import spare_check as spares    # noqa: E402

SHOWN = 8


# ======================================================================
# Layout
# ======================================================================

# Cells to measure from and spares by kind, selected as the spare check
# selects them
def read_layout(args):
    masters = spares.read_lef(args.lef or spares.kit_lefs())
    layout = spares.read_def(args.def_file)
    modules = netlist.read(args.netlist)
    top = netlist.top_module(modules, args.top)
    connections = spares.Connections(top, masters)
    hclk = spares.clock_tree(connections, "hclk")
    units = layout.units

    cells = []
    hclk_cells = []
    by_kind = collections.defaultdict(list)
    for component in layout.components.values():
        master = masters.get(component.master)
        if master is None or master.use.startswith("BLOCK") or master.use in spares.NOT_LOGIC:
            continue
        if component.status == "UNPLACED":
            continue
        x, y = spares.centre(component, master, units)
        if component.name.startswith("spare_"):
            match = spares.SPARE.match(component.name)
            if match and match.group(2) in spares.KINDS:
                by_kind[match.group(2)].append((x, y, int(match.group(1))))
            continue
        cells.append((x, y, component.name))
        instance = connections.instances.get(component.name)
        if instance is not None and scan_chains.SEQUENTIAL.match(instance.master) \
                and connections.net(instance, "CLK") in hclk:
            hclk_cells.append((x, y, component.name))

    if not cells:
        raise spares.CheckError(f"no placed standard cells in {args.def_file}")
    if not by_kind:
        raise spares.CheckError(f"no spare cells in {args.def_file}")
    return units, cells, hclk_cells, by_kind


# ======================================================================
# Reach without each cluster
# ======================================================================

# For every cell, the nearest spare's distance and cluster, and the
# distance to the nearest spare of any other cluster. Cells go in square
# buckets, and only the spares within the second-nearest cluster of the
# bucket centre plus two bucket widths can be either of them.
def nearest_two(cells, points, bucket):
    groups = collections.defaultdict(list)
    for cell in cells:
        groups[(cell[0] // bucket, cell[1] // bucket)].append(cell)

    for (column, row), members in groups.items():
        x_centre = column * bucket + bucket // 2
        y_centre = row * bucket + bucket // 2
        by_cluster = {}
        for x, y, cluster in points:
            distance = abs(x - x_centre) + abs(y - y_centre)
            by_cluster[cluster] = min(distance, by_cluster.get(cluster, math.inf))
        ranked = sorted(by_cluster.values())
        limit = (ranked[1] if len(ranked) > 1 else ranked[0]) + 2 * bucket
        near = [(x, y, cluster) for x, y, cluster in points
                if abs(x - x_centre) + abs(y - y_centre) <= limit]

        for x, y, name in members:
            distances = {}
            for spare_x, spare_y, cluster in near:
                distance = abs(x - spare_x) + abs(y - spare_y)
                if distance < distances.get(cluster, math.inf):
                    distances[cluster] = distance
            first = min(distances, key=lambda cluster: (distances[cluster], cluster))
            second = min((distance for cluster, distance in distances.items() if cluster != first),
                         default=math.inf)
            yield name, distances[first], first, second


# Farthest distance of one kind with each cluster removed, and with none
def reach_without(cells, points, bucket):
    baseline = (-1, None)
    own = {}
    others = {}
    for name, first_distance, first, second_distance in nearest_two(cells, points, bucket):
        if first_distance > baseline[0]:
            baseline = (first_distance, name)
        if first_distance > own.get(first, (-1, None))[0]:
            own[first] = (first_distance, name)
        if second_distance > others.get(first, (-1, None))[0]:
            others[first] = (second_distance, name)

    # Removing a cluster leaves the other clusters' cells where they are,
    # so the farthest of those is the largest own figure of another cluster
    ranked = sorted(own.items(), key=lambda item: -item[1][0])
    result = {}
    for cluster in {cluster for _, _, cluster in points}:
        kept = next((figure for other, figure in ranked if other != cluster), (-1, None))
        moved = others.get(cluster, (-1, None))
        result[cluster] = max(kept, moved, key=lambda figure: figure[0])
    return baseline, result


# ======================================================================
# Main
# ======================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bar", required=True, type=float,
                        help="largest distance from a cell to a spare of each kind, in um")
    parser.add_argument("--lef", action="append", help="cell LEF, the kit's three by default")
    parser.add_argument("--top")
    args = parser.parse_args()

    try:
        units, cells, hclk_cells, by_kind = read_layout(args)
    except (OSError, netlist.NetlistError, spares.CheckError) as error:
        print(f"pick_spare_cluster: {error}", file=sys.stderr)
        return 1

    # Largest distance over every kind, with each cluster removed
    bucket = round(spares.BUCKET_UM * units)
    clusters = {cluster for points in by_kind.values() for _, _, cluster in points}
    before = (-1, None, None)
    after = {}
    for kind, points in sorted(by_kind.items()):
        measured = hclk_cells if kind in spares.HCLK_KINDS else cells
        if not measured:
            print(f"pick_spare_cluster: no cells to measure the reach of {kind} from", file=sys.stderr)
            return 1
        baseline, result = reach_without(measured, points, bucket)
        if baseline[0] > before[0]:
            before = (baseline[0], kind, baseline[1])
        for cluster in clusters:
            distance, name = result.get(cluster, baseline)
            if distance > after.get(cluster, (-1, None, None))[0]:
                after[cluster] = (distance, kind, name)

    ranked = sorted(after.items(), key=lambda item: (-item[1][0], item[0]))
    print(f"pick_spare_cluster: {len(after)} clusters, farthest {before[0] / units:.1f} um "
          f"({before[1]}, {before[2]}) with all of them", file=sys.stderr)
    print(f"{'removed':<8} {'farthest um':>11}  {'kind':<6} cell", file=sys.stderr)
    for cluster, (distance, kind, name) in ranked[:SHOWN]:
        figure = "none left" if distance == math.inf else f"{distance / units:.1f}"
        print(f"c{cluster:02d}      {figure:>11}  {kind:<6} {name}", file=sys.stderr)

    cluster, (distance, kind, name) = ranked[0]
    if distance / units <= args.bar:
        print(f"pick_spare_cluster: no cluster's removal takes the reach over the bar of {args.bar:g} um "
              f"(at most {distance / units:.1f} um, without c{cluster:02d})", file=sys.stderr)
        return 1
    print(f"spare_c{cluster:02d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

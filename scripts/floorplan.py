# Whole-design floorplan
import itertools
import os
import sys
from collections import Counter, defaultdict

# Regions as (x0, y0, x1, y1) tiles, both corners inclusive, y = 0 at the top edge.
# A unit whose hierarchical name starts with one of the prefixes is kept in its region.
# The receive reset synchronizer of a port sits in the clock unit, and left free it was
# placed mid-chip, 5 to 8 ns from the port it resets, so it goes with its port.
REGIONS = [
    ("port1", [(2, 2, 31, 27)], ["port[1].", "clocks.port[1]."]),
    ("port0", [(32, 2, 61, 27)], ["port[0].", "clocks.port[0]."]),
    ("port2", [(62, 2, 94, 27)], ["port[2].", "clocks.port[2]."]),
    ("port3", [(95, 2, 124, 27)], ["port[3].", "clocks.port[3]."]),
    ("host_rx", [(2, 47, 15, 81)], ["host_link.rx."]),
    ("host_tx", [(113, 47, 124, 81)], ["host_link.tx."]),
]

# Share of a region's sites that its cells may take before the run is refused
FILL_LIMIT = {"TRELLIS_COMB": 0.97, "TRELLIS_FF": 0.97, "TRELLIS_RAMW": 1.0, "DP16KD": 1.0}

# Dedicated paths inside a slice or chain, whose ends must be placed together
CHAIN_INPUTS = {"FCI", "FXA", "FXB", "WAD0", "WAD1", "WAD2", "WAD3", "WD", "DI"}
CONTROL_PORTS = {"CLK", "LSR", "CE", "WCK", "WRE"}
VOTE_FANOUT = 16

REPORT_ENV = "HV_FLOORPLAN_REPORT"


class FloorplanError(Exception):
    pass


def say(text):
    print(f"floorplan: {text}", file=sys.stderr, flush=True)


def each(sequence):
    # nextpnr's wrappers give iterators that a for loop cannot take directly
    iterator = iter(sequence)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def region_of_name(name):
    for region, _, prefixes in REGIONS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return region
    return None


def find(parent, item):
    while parent[item] != item:
        parent[item] = parent[parent[item]]
        item = parent[item]
    return item


def main(context):
    say("reading cells")
    cells = {name: cell for name, cell in each(context.cells) if cell.type in FILL_LIMIT}

    # Name each placeable cell after its unit
    wanted = {name: region_of_name(name) for name in cells}
    for region, _, prefixes in REGIONS:
        for prefix in prefixes:
            if not any(name.startswith(prefix) for name in cells):
                raise FloorplanError(f"no cell matches {prefix} of region {region}, the hierarchy has changed")

    # Join cells that share a carry chain, wide mux, RAM slice or LUT-to-flop path
    parent = {name: name for name in cells}
    for name, cell in cells.items():
        for port_name, port in each(cell.ports):
            if port_name not in CHAIN_INPUTS or port.net is None or port.net.driver.cell is None:
                continue
            driver = port.net.driver.cell.name
            if driver in parent:
                parent[find(parent, name)] = find(parent, driver)
    groups = defaultdict(list)
    for name in cells:
        groups[find(parent, name)].append(name)

    # Give a group the region of most of its named cells, or none when most belong to a free unit.
    # The packer renames split carry cells ($nextpnr_CCU2C_...), so a group of only those
    # takes the region of most of its neighbours.
    assignment = {}
    split_groups = voted = 0
    for members in groups.values():
        labels = Counter(wanted[name] for name in members if not name.startswith("$nextpnr"))
        if len(labels) > 1:
            split_groups += 1
        if not labels:
            member_set = set(members)
            for name in members:
                for port_name, port in each(cells[name].ports):
                    if port.net is None or port_name in CONTROL_PORTS:
                        continue
                    ends = [port.net.driver.cell] + list(itertools.islice(each(port.net.users), VOTE_FANOUT + 1))
                    if len(ends) > VOTE_FANOUT + 1:
                        continue
                    for other in ends:
                        if other is not None and other.name not in member_set and not other.name.startswith("$"):
                            labels[region_of_name(other.name)] += 1
            voted += len(members)
        region = labels.most_common(1)[0][0] if labels else None
        if region is None:
            continue
        for name in members:
            assignment[name] = region
    say(f"{len(assignment)} of {len(cells)} placeable cells constrained, {voted} named by their neighbours, "
        f"{split_groups} chains across two units")

    # Count the sites of each region
    say("counting sites")
    rectangles = {region: boxes for region, boxes, _ in REGIONS}
    sites = {region: defaultdict(set) for region in rectangles}
    bels = {}
    for bel in context.getBels():
        bel_type = context.getBelType(bel)
        if bel_type not in FILL_LIMIT:
            continue
        location = context.getBelLocation(bel)
        key = (location.x, location.y, location.z)
        bels[key] = bel
        for region, boxes in rectangles.items():
            if any(x0 <= location.x <= x1 and y0 <= location.y <= y1 for x0, y0, x1, y1 in boxes):
                sites[region][bel_type].add(key)

    demand = {region: Counter() for region in rectangles}
    for name, region in assignment.items():
        demand[region][cells[name].type] += 1

    # Refuse any set of regions whose cells exceed its sites, the overlaps included.
    # Only the smallest such sets are named, since every set around them fails too.
    lines = [f"{'regions':40s} {'type':13s} {'cells':>7s} {'sites':>7s} {'fill':>6s}"]
    failures = []
    refused = []
    names = list(rectangles)
    for size in range(1, len(names) + 1):
        for subset in itertools.combinations(names, size):
            for bel_type, limit in FILL_LIMIT.items():
                needed = sum(demand[region][bel_type] for region in subset)
                if needed == 0:
                    continue
                available = len(set().union(*(sites[region][bel_type] for region in subset)))
                fill = needed / available if available else float("inf")
                if size == 1 or size == len(names):
                    lines.append(f"{'+'.join(subset):40s} {bel_type:13s} {needed:7d} {available:7d} {fill:6.1%}")
                if fill <= limit or any(set(earlier) <= set(subset) for earlier, kind in refused if kind == bel_type):
                    continue
                refused.append((subset, bel_type))
                failures.append(f"{'+'.join(subset)} needs {needed} {bel_type} but holds {available} "
                                f"(limit {limit:.0%})")

    report = os.environ.get(REPORT_ENV)
    if report:
        with open(report, "w") as handle:
            handle.write("\n".join(lines + [f"FAIL {failure}" for failure in failures]) + "\n")
    for line in lines:
        say(line)
    if failures:
        for failure in failures[:10]:
            say(f"error: {failure}")
        raise FloorplanError(f"{len(failures)} region sets are too small, first: {failures[0]}")

    # Create the regions and bind the cells
    for region, boxes in rectangles.items():
        x0, y0, x1, y1 = boxes[0]
        context.createRectangularRegion(region, x0, y0, x1, y1)
        for bel_type in FILL_LIMIT:
            for key in sites[region][bel_type]:
                context.addBelToRegion(region, bels[key])
    for name, region in assignment.items():
        context.constrainCellToRegion(name, region)
    say(f"{len(rectangles)} regions created")


main(ctx)  # noqa: F821 (nextpnr provides ctx)

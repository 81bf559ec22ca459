#!/usr/bin/env python3
"""Clock-crossing and hold checks on a routed ECP5 design"""
import json
import os
import re
import sys
from pathlib import Path

GRAPH_ENV = "HV_TIMING_GRAPH"
CONSTANT_NETS = ("$PACKER_GND_NET", "$PACKER_VCC_NET")
CLOCK_BUFFERS = ("DCCA", "DCSC", "ECLKSYNCB", "ECLKBRIDGECS", "TRELLIS_ECLKBUF")
CLOCK_SOURCES = ("EHXPLLL", "CLKDIVF", "TRELLIS_IO", "OSCG")
CLOCK_PORTS = ("CLK", "WCK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3", "SCLK")
FF_INPUTS = ("DI", "M", "CE", "LSR")
RAM_WRITE_INPUTS = ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")
NO_PATH_TYPES = ("EHXPLLL", "CLKDIVF", "GSR", "DTR", "OSCG", "USRMCLK", "SEDGA", "JTAGG", "DDRDLL", "DQSBUFM",
                 "DELAYF", "DELAYG")


def pairs(mapping):
    # Some of nextpnr's map wrappers give an iterator that a for loop refuses
    iterator = iter(mapping)
    while True:
        try:
            yield next(iterator)
        except StopIteration:
            return


def dump_graph(context, path):
    """Write cells, nets and routed arc delays from inside nextpnr"""

    # Collect cells with their ports and parameters
    cells = {}
    for name, cell in pairs(context.cells):
        ports = {}
        for port_name, port in pairs(cell.ports):
            net = port.net
            ports[port_name] = [net.name if net is not None else None, str(port.type).split(".")[-1]]
        params = {key: str(value) for key, value in pairs(cell.params)}
        cells[name] = {"type": cell.type, "params": params, "ports": ports, "bel": cell.bel}
    # Collect nets with the routed delay of every sink
    nets = {}
    missing = 0
    for name, net in pairs(context.nets):
        driver = net.driver
        users = []
        for user in net.users:
            try:
                delay = context.getDelayNS(context.getNetinfoRouteDelay(net, user))
            except Exception:
                delay = None
                missing += 1
            users.append([user.cell.name, user.port, delay])
        nets[name] = {"driver": [driver.cell.name, driver.port] if driver.cell is not None else None, "users": users}
    # Keep the other names of each net for the bus names
    aliases = {}
    for alias, target in pairs(context.net_aliases):
        aliases.setdefault(target, []).append(alias)
    graph = {"cells": cells, "nets": nets, "aliases": aliases, "arcs_without_delay": missing}
    Path(path).write_text(json.dumps(graph))
    print(f"crossings: wrote {len(cells)} cells and {len(nets)} nets to {path}")


# nextpnr runs this file as its post-route hook with ctx in scope
if "ctx" in globals():
    target = os.environ.get(GRAPH_ENV)
    try:
        if not target:
            raise RuntimeError(f"{GRAPH_ENV} is not set")
        dump_graph(ctx, target)  # noqa: F821
    except Exception as error:
        # Leave a failure record instead of raising, because an exception here
        # makes nextpnr stop before it writes the routed JSON and the report.
        print(f"crossings: graph dump failed: {error!r}")
        if target:
            Path(target).write_text(json.dumps({"error": repr(error)}))


def fail(message):
    print(f"crossings: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse_sdf(path):
    """Cell arcs and timing checks from nextpnr's SDF, in ns (min, max)"""
    if not Path(path).is_file():
        fail(f"{path} is missing")
    text = Path(path).read_text()
    arcs, checks = {}, {}
    triple = r"\((-?\d+):-?\d+:(-?\d+)\)"
    instance = None
    for line in text.splitlines():
        line = line.strip()
        if line.startswith("(INSTANCE"):
            instance = unescape(line[len("(INSTANCE"):-1].strip())
            continue
        match = re.match(r"\(IOPATH (\S+) (\S+) " + triple + r" " + triple + r"\)", line)
        if match:
            low = min(int(match.group(3)), int(match.group(5))) / 1000.0
            high = max(int(match.group(4)), int(match.group(6))) / 1000.0
            arcs.setdefault(instance, {})[(match.group(1), match.group(2))] = (low, high)
            continue
        match = re.match(r"\(SETUPHOLD \((?:pos|neg)edge (\S+)\) \((pos|neg)edge (\S+)\) " + triple + r" " + triple +
                         r"\)", line)
        if match:
            setup = (int(match.group(4)) / 1000.0, int(match.group(5)) / 1000.0)
            hold = (int(match.group(6)) / 1000.0, int(match.group(7)) / 1000.0)
            key = (match.group(1), match.group(3))
            previous = checks.setdefault(instance, {}).get(key)
            if previous:
                setup = (min(setup[0], previous[0][0]), max(setup[1], previous[0][1]))
                hold = (min(hold[0], previous[1][0]), max(hold[1], previous[1][1]))
            checks[instance][key] = (setup, hold, match.group(2))
            continue
        if line.startswith(("(IOPATH", "(SETUPHOLD", "(SETUP ", "(HOLD ", "(RECOVERY", "(REMOVAL")):
            fail(f"unparsed SDF line: {line}")
    if not arcs:
        fail(f"no cell arcs in {path}")
    return arcs, checks


def load_constraints(report_path):
    if not Path(report_path).is_file():
        fail(f"{report_path} is missing")
    report = json.loads(Path(report_path).read_text())
    if "fmax" not in report or not report["fmax"]:
        fail(f"no fmax section in {report_path}")
    return {name: figures["constraint"] for name, figures in report["fmax"].items()}


class Design:
    def __init__(self, graph_path, sdf_path, report_path):
        if not Path(graph_path).is_file():
            fail(f"{graph_path} is missing, so the post-route hook did not run")
        graph = json.loads(Path(graph_path).read_text())
        if "error" in graph:
            fail(f"post-route hook failed: {graph['error']}")
        self.cells = graph["cells"]
        self.nets = graph["nets"]
        self.aliases = graph["aliases"]
        if graph["arcs_without_delay"]:
            print(f"crossings: {graph['arcs_without_delay']} net arcs have no routed delay")
        self.arcs, self.checks = parse_sdf(sdf_path)
        self.constraints = load_constraints(report_path)
        print(f"crossings: {len(self.cells)} cells, {len(self.nets)} nets, {len(self.arcs)} cells with arcs, "
              f"{len(self.constraints)} constrained clocks")

        # Timing checks by cell type and port, for cells the SDF lists without them
        self.type_checks = {}
        for name, entries in self.checks.items():
            cell_type = self.cells.get(name, {}).get("type")
            for key, value in entries.items():
                self.type_checks.setdefault((cell_type, key[0], key[1]), value)
        # Index routed delays by sink pin
        self.route = {}
        for net_name, net in self.nets.items():
            for cell, port, delay in net["users"]:
                self.route[(cell, port)] = delay
        self.check_fallbacks = 0
        self.clock_cache = {}
        self.arrival_cache = {}

        # Periods by clock root, from the nets that carry a constraint
        self.root_periods = {}
        for name, mhz in self.constraints.items():
            if name not in self.nets:
                fail(f"constrained clock {name} is not a net of the design")
            root = self.clock(name)[0]
            period = 1000.0 / mhz
            if root in self.root_periods and abs(self.root_periods[root] - period) > 1e-6:
                print(f"crossings: clock root {root} has two constraints, the shorter period is used")
            self.root_periods[root] = min(period, self.root_periods.get(root, period))

    def net_of(self, cell, port):
        entry = self.cells[cell]["ports"].get(port)
        return entry[0] if entry else None

    def route_delay(self, cell, port):
        delay = self.route.get((cell, port))
        if delay is None:
            fail(f"no routed delay into {cell}.{port}")
        return delay

    def is_ram_lut(self, cell):
        info = self.cells[cell]
        return info["type"] == "TRELLIS_COMB" and self.net_of(cell, "WCK") is not None

    # Sequential ports, following the port classes nextpnr uses for ECP5
    def sequential_inputs(self, cell):
        info = self.cells[cell]
        cell_type = info["type"]
        found = {}
        if cell_type == "TRELLIS_FF":
            for port in FF_INPUTS:
                if info["ports"].get(port, [None])[0] is not None:
                    found[port] = "CLK"
        elif self.is_ram_lut(cell):
            for port in RAM_WRITE_INPUTS:
                if info["ports"].get(port, [None])[0] is not None:
                    found[port] = "WCK"
        for (port, clock), _ in self.checks.get(cell, {}).items():
            if info["ports"].get(port, [None])[0] is not None:
                found.setdefault(port, clock)
        return found

    def timing_check(self, cell, port, clock):
        entry = self.checks.get(cell, {}).get((port, clock))
        if entry is None:
            entry = self.type_checks.get((self.cells[cell]["type"], port, clock))
            if entry is None:
                fail(f"no setup or hold figure for {cell}.{port} against {clock}")
            self.check_fallbacks += 1
        return entry

    def clock_to_out(self, cell, port):
        for (source, sink), delay in self.arcs.get(cell, {}).items():
            if sink == port and source in CLOCK_PORTS:
                return source, delay
        return None, None

    def comb_arcs_into(self, cell, port):
        return [(source, delay) for (source, sink), delay in self.arcs.get(cell, {}).items()
                if sink == port and source not in CLOCK_PORTS]

    # Clock root, period and insertion delay of a clock net
    def clock(self, net_name):
        if net_name in self.clock_cache:
            return self.clock_cache[net_name]
        low = high = 0.0
        current = net_name
        while True:
            driver = self.nets[current]["driver"]
            if driver is None:
                break
            cell, port = driver
            cell_type = self.cells[cell]["type"]
            if cell_type in CLOCK_SOURCES:
                break
            if cell_type not in CLOCK_BUFFERS and cell_type != "TRELLIS_COMB":
                break
            candidates = []
            for in_port, (net, direction) in self.cells[cell]["ports"].items():
                if direction != "PORT_IN" or net is None or net in CONSTANT_NETS:
                    continue
                if cell_type == "TRELLIS_COMB" and not self.is_clock_like(net):
                    continue
                if cell_type in CLOCK_BUFFERS and in_port in ("SEL", "SEL0", "SEL1", "MODESEL", "STOP", "CE"):
                    continue
                candidates.append((in_port, net))
            if not candidates:
                break
            # Step back through the buffer or LUT
            in_port, net = candidates[0]
            arc = self.arcs.get(cell, {}).get((in_port, port), (0.0, 0.0))
            if cell_type == "TRELLIS_COMB" and (in_port, port) not in self.arcs.get(cell, {}):
                fail(f"no delay for clock arc {cell}.{in_port} -> {port}")
            route = self.route_delay(cell, in_port)
            low += route + arc[0]
            high += route + arc[1]
            current = net
        result = (current, None, low, high)
        self.clock_cache[net_name] = result
        return result

    def clock_with_period(self, net_name):
        root, _, low, high = self.clock(net_name)
        return root, self.root_periods.get(root), low, high

    def is_clock_like(self, net):
        driver = self.nets[net]["driver"]
        if driver is None:
            return False
        cell_type = self.cells[driver[0]]["type"]
        if cell_type in CLOCK_BUFFERS or cell_type in ("EHXPLLL", "CLKDIVF") or net in self.constraints:
            return True
        for cell, port, _ in self.nets[net]["users"]:
            if port in CLOCK_PORTS or (self.cells[cell]["type"] in CLOCK_BUFFERS and port.startswith("CLK")):
                return True
        return False

    def cell_clock(self, cell, clock_port):
        net = self.net_of(cell, clock_port)
        if net is None:
            return None
        root, period, low, high = self.clock_with_period(net)
        route = self.route_delay(cell, clock_port)

        # Treat a falling-edge cell as a clock of its own, so that a path
        # between the two edges is reported as a crossing, not timed as a cycle
        if self.cells[cell]["params"].get(clock_port + "MUX") == "INV":
            root += " (falling)"
        return root, period, low + route, high + route

    # Arrival per source clock at a net: {(root, kind): [max, min, max source, min source, min with clock]}
    def arrival(self, net_name):
        stack, on_path = [(net_name, False)], set()
        while stack:
            current, expanded = stack.pop()
            if current in self.arrival_cache:
                continue
            driver = self.nets[current]["driver"] if current in self.nets else None
            if driver is None or current in CONSTANT_NETS:
                self.arrival_cache[current] = {}
                continue
            cell, port = driver
            inputs = [] if self.cells[cell]["type"] in CLOCK_BUFFERS else self.comb_arcs_into(cell, port)

            # Visit the inputs first, and stop on a combinational loop
            pending = [self.net_of(cell, source) for source, _ in inputs]
            pending = [net for net in pending if net is not None and net not in self.arrival_cache]
            if pending:
                if expanded or any(net in on_path for net in pending):
                    fail(f"combinational loop through {current}")
                on_path.add(current)
                stack.append((current, True))
                stack += [(net, False) for net in pending]
                continue
            on_path.discard(current)

            # Start at a register or RAM output, then add every input through the cell
            result = {}
            clock_port, clock_to_out = self.clock_to_out(cell, port)
            if clock_to_out is not None:
                root, _, insertion_low, _ = self.cell_clock(cell, clock_port)
                merge(result, (root, "reg"), clock_to_out[1], clock_to_out[0], cell, insertion_low + clock_to_out[0])
            if self.is_ram_lut(cell) and port == "F":
                root, _, insertion_low, _ = self.cell_clock(cell, "WCK")
                merge(result, (root, "ram"), 0.0, 0.0, cell, insertion_low)
            for source, delay in inputs:
                net = self.net_of(cell, source)
                if net is None:
                    continue
                route = self.route_delay(cell, source)
                for key, value in self.arrival_cache[net].items():
                    merge(result, key, value[0] + route + delay[1], value[1] + route + delay[0], value[2],
                          value[4] + route + delay[0], value[3])
            self.arrival_cache[current] = result
        return self.arrival_cache[net_name]

    def endpoints(self):
        for cell, info in self.cells.items():
            if info["type"] in NO_PATH_TYPES:
                continue
            for port, clock_port in self.sequential_inputs(cell).items():
                net = self.net_of(cell, port)
                if net is None or net in CONSTANT_NETS:
                    continue
                clock = self.cell_clock(cell, clock_port)
                if clock is None:
                    continue
                yield cell, port, clock_port, net, clock

    def single_input(self, cell):
        """The one connected input net of a LUT used as a buffer or inverter, else None"""
        info = self.cells[cell]
        if info["type"] != "TRELLIS_COMB" or self.is_ram_lut(cell):
            return None
        inputs = [info["ports"][port][0] for port in ("A", "B", "C", "D", "M", "FCI", "FXA", "FXB", "F1")
                  if info["ports"].get(port, [None])[0] not in (None,) + CONSTANT_NETS]
        return inputs[0] if len(inputs) == 1 else None

    def data_source(self, cell):
        """The flip-flop that drives a flip-flop's data input, directly or through a buffer LUT"""
        data = self.net_of(cell, "DI") or self.net_of(cell, "M")
        if data is None or data in CONSTANT_NETS:
            return None
        driver = self.nets[data]["driver"]
        if driver is not None and self.single_input(driver[0]):
            driver = self.nets[self.single_input(driver[0])]["driver"]
        if driver is None or self.cells[driver[0]]["type"] != "TRELLIS_FF":
            return None
        return driver[0]

    def data_users(self, net):
        """Sinks of a net, looking through buffer LUTs"""
        for user, port, _ in self.nets.get(net, {"users": []})["users"]:
            following = self.net_of(user, "F") if self.single_input(user) else None
            if following:
                yield from ((inner, inner_port) for inner, inner_port, _ in self.nets[following]["users"])
            else:
                yield user, port

    def edge_clock_stopped_by(self, cell):
        """Clock of the register that stops the edge clock of an I/O cell"""
        net = self.net_of(cell, "ECLK")
        while net is not None and self.nets[net]["driver"] is not None:
            buffer = self.nets[net]["driver"][0]
            buffer_type = self.cells[buffer]["type"]
            if buffer_type == "ECLKSYNCB":
                stop = self.net_of(buffer, "STOP")
                driver = self.nets[stop]["driver"] if stop and stop not in CONSTANT_NETS else None
                if driver is None or self.cells[driver[0]]["type"] != "TRELLIS_FF":
                    return None
                return self.cell_clock(driver[0], "CLK")[0]
            if buffer_type not in CLOCK_BUFFERS:
                return None
            inputs = [entry[0] for name, entry in self.cells[buffer]["ports"].items()
                      if entry[1] == "PORT_IN" and entry[0] is not None and name.startswith(("CLK", "ECLK"))]
            net = inputs[0] if inputs else None
        return None

    def all_names(self, net):
        return [net] + self.aliases.get(net, []) if net else []

    def best_name(self, net):
        names = [net] + self.aliases.get(net, [])
        public = [name for name in names if not name.startswith("$")] or names
        return max(public, key=lambda name: (name.count("."), -len(name)))


def merge(result, key, high, low, high_source, low_with_clock, low_source=None):
    entry = result.get(key)
    if entry is None:
        result[key] = [high, low, high_source, low_source or high_source, low_with_clock]
        return
    if high > entry[0]:
        entry[0], entry[2] = high, high_source
    if low < entry[1]:
        entry[1], entry[3] = low, low_source or high_source
    entry[4] = min(entry[4], low_with_clock)


def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def classify(design, cell, port, net, source_root, source_kind, first_stages, second_stages):
    if source_kind == "ram":
        return "fifo ram read"
    info = design.cells[cell]
    if info["type"] in ("IOLOGIC", "SIOLOGIC") and port == "LSR":
        return "gearing reset" if design.edge_clock_stopped_by(cell) == source_root else "unclassified"
    if info["type"] != "TRELLIS_FF":
        return "unclassified"
    if port == "LSR":
        data = design.net_of(cell, "DI") or design.net_of(cell, "M")
        if data is None or data in CONSTANT_NETS:
            return "reset synchronizer"
        source = design.data_source(cell)
        if source and design.net_of(source, "LSR") == design.net_of(cell, "LSR"):
            return "reset synchronizer"
        return "unclassified"
    if port not in ("DI", "M"):
        return "unclassified"
    enable = design.net_of(cell, "CE")
    if enable and enabled_by_synchronizer(design, enable, source_root, second_stages):
        return "handshake data"
    if first_stages.get(cell):
        driver = design.nets[net]["driver"]
        names = design.all_names(net) + design.all_names(design.net_of(cell, "Q")) + [driver[0] if driver else ""]
        return "gray pointer" if any("gray" in name.lower() for name in names) else "synchronizer"
    return "unclassified"


def enabled_by_synchronizer(design, net, source_root, second_stages, depth=6):
    """Look back through logic from a clock enable for a synchronizer output from the same clock"""
    frontier, seen = [net], set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current in seen or current in CONSTANT_NETS:
                continue
            seen.add(current)
            driver = design.nets[current]["driver"]
            if driver is None:
                continue
            cell, port = driver
            if second_stages.get(cell) == source_root:
                return True
            if design.cells[cell]["type"] == "TRELLIS_COMB":
                following += [design.net_of(cell, source) for source, _ in design.comb_arcs_into(cell, port)]
        frontier = [entry for entry in following if entry]
    return False


def find_stages(design):
    """First stages take a register of another clock straight in, second stages take a first stage"""
    first, second, source_roots = {}, {}, {}
    for cell, info in design.cells.items():
        if info["type"] != "TRELLIS_FF":
            continue
        source = design.data_source(cell)
        if source is None:
            continue
        source_clock = design.cell_clock(source, "CLK")
        own_clock = design.cell_clock(cell, "CLK")
        if source_clock and own_clock and source_clock[0] != own_clock[0]:
            source_roots[cell] = source_clock[0]

            # The first stage must feed nothing but flip-flop data inputs of its own clock
            output = design.net_of(cell, "Q")
            clean = output is not None
            for user, user_port in design.data_users(output):
                user_clock = design.cell_clock(user, "CLK") if design.cells[user]["type"] == "TRELLIS_FF" else None
                if user_port not in ("DI", "M") or user_clock is None or user_clock[0] != own_clock[0]:
                    clean = False
            first[cell] = clean
    for cell, info in design.cells.items():
        if info["type"] != "TRELLIS_FF":
            continue
        source = design.data_source(cell)
        if source and first.get(source):
            second[cell] = source_roots[source]
    return first, second


def crossings(design, output):
    print("crossings: finding synchronizer stages")
    first_stages, second_stages = find_stages(design)
    print("crossings: tracing paths into every register and RAM input")
    rows, failures, unbounded = [], [], []
    for cell, port, clock_port, net, (root, period, _, _) in design.endpoints():
        route = design.route_delay(cell, port)
        for (source_root, kind), value in design.arrival(net).items():
            if source_root == root:
                continue
            source_period = design.root_periods.get(source_root)
            label = classify(design, cell, port, net, source_root, kind, first_stages, second_stages)
            rows.append({"source_clock": source_root, "destination_clock": root, "source": value[2],
                         "destination": f"{cell}.{port}", "class": label, "delay": value[0] + route,
                         "low": value[1] + route, "bound": period, "source_period": source_period,
                         "stage": design.best_name(design.net_of(cell, "Q") or net)})

    # A bit of a gray bus can share its register with the binary count, so a
    # first stage on the same bus as a gray bit is taken as part of the pointer
    gray_buses = {(row["source_clock"], row["destination_clock"], base_name(row["stage"]))
                  for row in rows if row["class"] == "gray pointer"}
    for row in rows:
        if row["class"] == "synchronizer" and \
                (row["source_clock"], row["destination_clock"], base_name(row["stage"])) in gray_buses:
            row["class"] = "gray pointer"

    # Judge each path against the destination period
    for row in rows:
        problems = []
        if row["class"] == "unclassified":
            problems.append("unclassified")
        if row["bound"] is None:
            problems.append("no destination clock constraint")
        elif row["delay"] >= row["bound"]:
            problems.append("over bound")
        row["result"] = "FAIL " + ", ".join(problems) if problems else "pass"
        if problems:
            failures.append(row)

    # Group gray bits by pointer and judge the skew against the source period
    groups = {}
    for row in rows:
        if row["class"] == "gray pointer":
            key = (row["source_clock"], row["destination_clock"], base_name(row["stage"]))
            groups.setdefault(key, []).append(row)
    skew_rows = []
    for (source_clock, destination_clock, pointer), members in sorted(groups.items()):
        skew = max(row["delay"] for row in members) - min(row["low"] for row in members)
        bound = members[0]["source_period"]
        ok = bound is not None and skew < bound
        skew_rows.append({"pointer": pointer, "source_clock": source_clock, "destination_clock": destination_clock,
                          "bits": len(members), "skew": skew, "bound": bound, "result": "pass" if ok else "FAIL"})
        if not ok:
            unbounded.append(pointer)

    # Dual-clock block RAMs cross inside the block, with no fabric path to time
    block_rams = []
    for cell, info in design.cells.items():
        if info["type"] == "DP16KD":
            clocks = {design.cell_clock(cell, port)[0] for port in ("CLKA", "CLKB") if design.net_of(cell, port)}
            if len(clocks) > 1:
                block_rams.append((cell, sorted(clocks)))

    write_crossings(output, rows, skew_rows, block_rams)
    classes = {}
    for row in rows:
        classes[row["class"]] = classes.get(row["class"], 0) + 1
    summary = ", ".join(f"{count} {label}" for label, count in sorted(classes.items()))
    print(f"crossings: {len(rows)} crossing paths ({summary or 'none'}), {len(skew_rows)} gray pointers, "
          f"{len(block_rams)} dual-clock block RAMs")
    for row in failures[:20]:
        print(f"crossings: FAIL {row['source_clock']} -> {row['destination_clock']} {row['source']} -> "
              f"{row['destination']} {row['delay']:.2f} ns ({row['result'][5:]})")
    for pointer in unbounded:
        print(f"crossings: FAIL gray pointer {pointer} skew over the source period")
    if not rows and len(design.root_periods) > 1:
        print("crossings: FAIL no crossing paths found between several constrained clocks")
        return 1
    return 1 if failures or unbounded else 0


def write_crossings(output, rows, skew_rows, block_rams):
    def period(value):
        return f"{value:.2f}" if value is not None else "none"

    lines = ["# Clock crossings, routed delays from nextpnr (clock-to-out, routing and logic)", "",
             f"{'source clock':<36} {'destination clock':<36} {'source cell':<48} {'destination cell':<52} "
             f"{'class':<18} {'delay':>7} {'bound':>7}  result"]
    for row in sorted(rows, key=lambda r: (r["source_clock"], r["destination_clock"], r["class"], r["destination"])):
        lines.append(f"{row['source_clock']:<36} {row['destination_clock']:<36} {row['source']:<48} "
                     f"{row['destination']:<52} {row['class']:<18} {row['delay']:>7.2f} {period(row['bound']):>7}  "
                     f"{row['result']}")
    lines += ["", "# Gray pointers, skew between bits against the source period", "",
              f"{'pointer':<60} {'source clock':<36} {'destination clock':<36} {'bits':>4} {'skew':>6} {'bound':>7}"
              f"  result"]
    for row in skew_rows:
        lines.append(f"{row['pointer']:<60} {row['source_clock']:<36} {row['destination_clock']:<36} "
                     f"{row['bits']:>4} {row['skew']:>6.2f} {period(row['bound']):>7}  {row['result']}")
    lines += ["", "# Dual-clock block RAMs (the crossing is inside the block)", ""]
    lines += [f"{cell:<60} {' / '.join(clocks)}" for cell, clocks in sorted(block_rams)] or ["none"]
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"crossings: table in {output}")


def hold(design, output):
    print("hold: tracing same-clock paths into every register and RAM input")
    checked, violations, worst = 0, [], []
    for cell, port, clock_port, net, (root, _, clock_low, clock_high) in design.endpoints():
        for (source_root, kind), value in design.arrival(net).items():
            if source_root != root or kind != "reg":
                continue
            _, required = design.timing_check(cell, port, clock_port)[:2]
            arrival = value[4] + design.route_delay(cell, port)
            slack = arrival - (clock_high + required[1])
            checked += 1
            entry = (slack, value[3], f"{cell}.{port}", root, arrival, clock_high, required[1])
            worst.append(entry)
            if slack < 0:
                violations.append(entry)
    worst.sort()
    lines = ["# Hold check, same-clock paths, from nextpnr's routed delays and timing database", "",
             f"{'slack':>7} {'arrival':>8} {'clock':>6} {'hold':>6}  {'clock net':<36} {'source cell':<48} "
             "destination"]
    for slack, source, destination, root, arrival, clock, required in worst[:25]:
        lines.append(f"{slack:>7.3f} {arrival:>8.3f} {clock:>6.3f} {required:>6.3f}  {root:<36} {source:<48} "
                     f"{destination}")
    lines.append("")
    lines.append(f"{checked} endpoints checked, {len(violations)} violations, "
                 f"{design.check_fallbacks} hold figures taken from another cell of the same type")
    Path(output).write_text("\n".join(lines) + "\n")
    print(f"hold: {checked} same-clock endpoints checked, {len(violations)} violations, table in {output}")
    if worst:
        print(f"hold: worst slack {worst[0][0]:.3f} ns at {worst[0][2]}")
    for entry in violations[:10]:
        print(f"hold: FAIL {entry[1]} -> {entry[2]} slack {entry[0]:.3f} ns")
    if checked == 0:
        print("hold: FAIL no same-clock paths found")
        return 1
    return 1 if violations else 0


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in ("crossings", "hold"):
        sys.exit("usage: crossings.py crossings|hold GRAPH SDF REPORT OUTPUT")
    design = Design(sys.argv[2], sys.argv[3], sys.argv[4])
    if sys.argv[1] == "crossings":
        return crossings(design, sys.argv[5])
    return hold(design, sys.argv[5])


if __name__ == "__main__" and "ctx" not in globals():
    sys.exit(main())

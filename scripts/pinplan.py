#!/usr/bin/env python3
"""Pin and bank plan check"""
import argparse
import json
import os
import re
import sys

DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# Banks on the left and right edges, the only ones with LVDS and X2 gearing
SIDE_BANKS = (2, 3, 6, 7)

# VCCIO that each I/O standard needs in this design
IO_VCCIO = {"LVCMOS25": 2.5, "LVDS": 2.5, "LVCMOS33": 3.3, "LVCMOS18": 1.8}

# Frozen bank plan: port name pattern, allowed banks
BANK_PLAN = [
    (r"clk25_pin", {0}),
    (r"rst_n_pin", {7}),
    (r"rgmii_(rxc|rx_ctl|txc|tx_ctl)\[[01]\]", {0}),
    (r"rgmii_(rxc|rx_ctl|txc|tx_ctl)\[[23]\]", {1}),
    (r"rgmii_(rxd|txd)\[([0-7])\]", {0}),
    (r"rgmii_(rxd|txd)\[([89]|1[0-5])\]", {1}),
    (r"phy_(mdc|mdio|rst_n(\[\d\])?)", {1, 7}),
    (r"hl_tx(c|d\[\d\])", {2, 3}),
    (r"hl_rx(c|d\[\d\])", {6}),
    (r"led_link_n\[\d\]", {7}),
]

# Clock inputs and the pin function each one must sit on
CLOCK_PINS = {
    "clk25_pin": "ULC_GPLL1T_IN",
    "rgmii_rxc[0]": "PCLKT0_0",
    "rgmii_rxc[1]": "PCLKT0_1",
    "rgmii_rxc[2]": "PCLKT1_0",
    "rgmii_rxc[3]": "PCLKT1_1",
    "hl_rxc": "PCLKT6_0",
}


def load_pins():
    with open(DATABASE) as handle:
        data = json.load(handle)
    meta = {(m["col"], m["row"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for name, loc in data["packages"][PACKAGE].items():
        m = meta.get((loc["col"], loc["row"], loc["pio"]))
        if m is None:
            continue
        pins[name] = {
            "name": name,
            "bank": m["bank"],
            "col": loc["col"],
            "row": loc["row"],
            "pio": loc["pio"],
            "function": m.get("function", ""),
            "dqs": m.get("dqs", ""),
        }
    by_site = {(p["col"], p["row"], p["pio"]): p for p in pins.values()}
    for p in pins.values():
        mate = {"A": "B", "B": "A", "C": "D", "D": "C"}[p["pio"]]
        other = by_site.get((p["col"], p["row"], mate))
        p["mate"] = other["name"] if other else None
        p["true_side"] = p["pio"] in ("A", "C")
    return pins


def inventory(pins):
    print(f"{len(pins)} bonded pins in {PACKAGE}")
    for bank in sorted({p["bank"] for p in pins.values()}):
        members = sorted((p for p in pins.values() if p["bank"] == bank), key=lambda p: (p["col"], p["row"], p["pio"]))
        ab_pairs = [p for p in members if p["pio"] == "A" and p["mate"]]
        cd_pairs = [p for p in members if p["pio"] == "C" and p["mate"]]
        print(f"bank {bank}: {len(members)} pins, {len(ab_pairs)} A/B pairs, {len(cd_pairs)} C/D pairs")
        for p in members:
            pair = f"pair {p['name']}/{p['mate']}" if p["true_side"] and p["mate"] else ""
            print(f"  {p['name']:4} x{p['col']:<3} y{p['row']:<3} {p['pio']}  {p['function']:26} {p['dqs']:8} {pair}")
    lvds_out = [p for p in pins.values() if p["bank"] in (2, 3) and p["pio"] == "A" and p["mate"]]
    print(f"A/B pairs in banks 2 and 3: {len(lvds_out)} (11 needed)")
    groups = sorted({p["dqs"] for p in lvds_out})
    print(f"DQS groups holding them: {' '.join(groups)}")
    return 0


def parse_lpf(path):
    text = open(path).read()
    text = re.sub(r"#[^\n]*", "", text)
    locate, iobuf, banks, freq_ports, freq_nets = {}, {}, {}, {}, {}
    problems = []
    for raw in text.split(";"):
        words = raw.split()
        if not words:
            continue
        line = " ".join(words)
        if words[0] == "LOCATE" and len(words) == 5 and words[1] == "COMP" and words[3] == "SITE":
            port, site = words[2].strip('"'), words[4].strip('"')
            if port in locate:
                problems.append(f"{port} located twice")
            locate[port] = site
        elif words[0] == "IOBUF" and len(words) >= 3 and words[1] == "PORT":
            settings = dict(w.split("=", 1) for w in words[3:] if "=" in w)
            if len(settings) != len(words) - 3:
                problems.append(f"unparsed IOBUF line: {line}")
            iobuf[words[2].strip('"')] = settings
        elif words[0] == "BANK" and len(words) >= 4 and words[2] == "VCCIO":
            banks[int(words[1])] = float(words[3])
        elif words[0] == "FREQUENCY" and len(words) >= 5 and words[1] in ("PORT", "NET"):
            target = freq_ports if words[1] == "PORT" else freq_nets
            target[words[2].strip('"')] = float(words[3])
        else:
            problems.append(f"unparsed LPF line: {line}")
    return locate, iobuf, banks, freq_ports, freq_nets, problems


def load_ports(netlist, top):
    with open(netlist) as handle:
        data = json.load(handle)
    if top not in data["modules"]:
        raise SystemExit(f"pinplan: error: no module {top} in {netlist}")
    module = data["modules"][top]
    ports = {}
    for name, port in module["ports"].items():
        width = len(port["bits"])
        offset = module["netnames"].get(name, {}).get("offset", 0)
        if width == 1:
            ports[name] = port["direction"]
        else:
            for i in range(width):
                ports[f"{name}[{offset + i}]"] = port["direction"]
    return ports


FROZEN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "constraints", "pins.frozen")


def freeze(lpf):
    locate, iobuf, _, freq_ports, freq_nets, problems = parse_lpf(lpf)
    if problems:
        for problem in problems:
            print(f"pinplan: error: {problem}")
        return 1
    with open(FROZEN, "w") as out:
        out.write("# Frozen pin list, generated by scripts/pinplan.py freeze from constraints/havelock.lpf\n")
        for port in sorted(locate):
            out.write(f"{port} {locate[port]} {iobuf.get(port, {}).get('IO_TYPE', '-')}\n")
        for name, mhz in sorted({**freq_ports, **freq_nets}.items()):
            out.write(f"{name} FREQUENCY {mhz:g}\n")
    print(f"pinplan: froze {len(locate)} pins into {FROZEN}")
    return 0


def compare_frozen(locate, iobuf, clocks, problems):
    if not os.path.exists(FROZEN):
        problems.append(f"{FROZEN} is missing")
        return
    frozen, frozen_clocks = {}, {}
    for line in open(FROZEN):
        if line.startswith("#") or not line.strip():
            continue
        port, site, value = line.split()
        if site == "FREQUENCY":
            frozen_clocks[port] = float(value)
        else:
            frozen[port] = (site, value)
    for name in sorted(set(frozen_clocks) | set(clocks)):
        if frozen_clocks.get(name) != clocks.get(name):
            problems.append(f"clock {name} constrained at {clocks.get(name)} MHz, frozen at {frozen_clocks.get(name)}")
    for port in sorted(set(frozen) | set(locate)):
        now = (locate.get(port), iobuf.get(port, {}).get("IO_TYPE", "-"))
        if frozen.get(port) != now:
            problems.append(f"{port} moved from the frozen pinout: {frozen.get(port)} -> {now}")


def check(pins, lpf, netlist, top):
    locate, iobuf, banks, freq_ports, freq_nets, problems = parse_lpf(lpf)
    compare_frozen(locate, iobuf, {**freq_ports, **freq_nets}, problems)
    ports = load_ports(netlist, top)
    print(f"pinplan: {len(ports)} port bits in {top}, {len(locate)} LOCATE lines in {lpf}")

    used = {}
    bank_types = {}
    for port, direction in sorted(ports.items()):
        site = locate.get(port)
        if site is None:
            problems.append(f"{port} has no pin")
            continue
        pin = pins.get(site)
        if pin is None:
            problems.append(f"{port} on {site}, which is not a bonded pin of {PACKAGE}")
            continue
        settings = iobuf.get(port, {})
        io_type = settings.get("IO_TYPE")
        if io_type is None:
            problems.append(f"{port} has no IO_TYPE")
            continue
        if io_type not in IO_VCCIO:
            problems.append(f"{port} uses IO_TYPE {io_type}, which the plan does not know")
            continue
        bank = pin["bank"]
        if bank == 8:
            problems.append(f"{port} on {site} in bank 8, which is kept for the configuration flash")
        claimed = [site]
        if io_type == "LVDS":
            if bank not in SIDE_BANKS:
                problems.append(f"{port} is LVDS on {site} in bank {bank}, not a side bank")
            if not pin["true_side"] or not pin["mate"]:
                problems.append(f"{port} is LVDS on {site}, which is not the true side of a bonded pair")
            elif direction == "output" and pin["pio"] != "A":
                problems.append(f"{port} drives LVDS from {site}, a {pin['pio']}/{pin['mate']} pair without a true LVDS driver")
            else:
                claimed.append(pin["mate"])
        if "DIFFRESISTOR" in settings and (io_type != "LVDS" or direction != "input"):
            problems.append(f"{port} has DIFFRESISTOR but is not an LVDS input")
        for s in claimed:
            if s in used:
                problems.append(f"{port} and {used[s]} both use pin {s}")
            used[s] = port
        bank_types.setdefault(bank, set()).add(IO_VCCIO[io_type])
        for pattern, allowed in BANK_PLAN:
            if re.fullmatch(pattern, port):
                if bank not in allowed:
                    problems.append(f"{port} on {site} in bank {bank}, the plan puts it in bank {sorted(allowed)}")
                break
        else:
            problems.append(f"{port} is not in the bank plan")

    for port in locate:
        if port not in ports:
            problems.append(f"LOCATE for {port}, which is not a port of {top}")
    for port in iobuf:
        if port not in ports:
            problems.append(f"IOBUF for {port}, which is not a port of {top}")

    for bank, supplies in sorted(bank_types.items()):
        if bank not in banks:
            problems.append(f"bank {bank} is used but has no BANK VCCIO line")
        elif any(v != banks[bank] for v in supplies):
            problems.append(f"bank {bank} VCCIO {banks[bank]} V does not suit its I/O standards {sorted(supplies)}")

    for port, function in CLOCK_PINS.items():
        if port not in ports:
            problems.append(f"clock input {port} missing from {top}")
            continue
        site = locate.get(port)
        if site in pins and pins[site]["function"] != function:
            problems.append(f"clock {port} on {site} ({pins[site]['function'] or 'no clock function'}), needs {function}")
        if port not in freq_ports:
            problems.append(f"clock input {port} has no FREQUENCY PORT constraint")
    for port in freq_ports:
        if port not in CLOCK_PINS:
            problems.append(f"FREQUENCY PORT {port} is not a clock input of the plan")

    per_bank = {}
    for site in used:
        per_bank[pins[site]["bank"]] = per_bank.get(pins[site]["bank"], 0) + 1
    total = {b: sum(1 for p in pins.values() if p["bank"] == b) for b in per_bank}
    print("pinplan: pins used " + ", ".join(f"bank {b} {per_bank[b]}/{total[b]}" for b in sorted(per_bank)))
    print(f"pinplan: {len(used)} of {len(pins)} pins used, {len(freq_ports)} clock ports and {len(freq_nets)} clock nets constrained")
    for problem in problems:
        print(f"pinplan: error: {problem}")
    print(f"pinplan: {'FAIL' if problems else 'PASS'}, {len(problems)} problems")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    sub.add_parser("inventory", help="list every bonded pin by bank, with pairs, clock functions and DQS groups")
    chk = sub.add_parser("check", help="check an LPF against the Trellis database and the frozen bank plan")
    chk.add_argument("--lpf", required=True)
    chk.add_argument("--netlist", required=True, help="Yosys JSON that holds the top module")
    chk.add_argument("--top", required=True)
    frz = sub.add_parser("freeze", help="write the frozen pin list from the LPF")
    frz.add_argument("--lpf", required=True)
    args = parser.parse_args()

    if not os.path.exists(DATABASE):
        print(f"pinplan: error: {DATABASE} not found")
        return 1
    pins = load_pins()
    if args.command == "inventory":
        return inventory(pins)
    if args.command == "freeze":
        return freeze(args.lpf)
    return check(pins, args.lpf, args.netlist, args.top)


if __name__ == "__main__":
    sys.exit(main())

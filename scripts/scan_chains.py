#!/usr/bin/env python3
# ============================================================================
# scan_chains.py  Scan chains traced in the netlist and judged
# ============================================================================

import argparse
import re
import sys

CHAIN_COUNT  = 12
SCAN_IN      = "scan_in"
SCAN_OUT     = "scan_out"
CONTROL_PORT = "ctl_clk"

FLOP     = re.compile(r"^SDFH")
LATCH    = re.compile(r"^DLL")
BUFFER   = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE     = re.compile(r"^ICG")
TIE      = re.compile(r"^TIE(HI|LO)")
PASS_PIN = {"flop": "SI", "latch": "D", "buffer": "A", "inverter": "A"}
OUTPUTS  = {"QN", "Q", "Y", "GCLK", "CON", "SN", "rd_out"}
TIE_PINS = {"H", "L"}

# Spare flops and the inputs that an unused one has tied
SPARE        = "spare_"
SPARE_INPUTS = ((re.compile(r"^SDF"), {"CLK", "D", "SE", "SI"}), (re.compile(r"^DFF"), {"CLK", "D"}))

KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
PIN      = re.compile(r"\.(\w+)\(([^()]*)\)")
ASSIGN   = re.compile(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;")
SIM_LINE = re.compile(r"^SCANCHAIN (\d+) length (-?\d+) inverted (-?\d+) checked (\d+) "
                      r"mismatches (\d+) early (\d+)$")
WINDOW   = re.compile(r"^SCANSHIFT WINDOW (\d+) cycles$")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+\[", "[", name)


def read_netlist(path):
    instances = {}
    drivers = {}
    aliases = {}
    statement = ""
    with open(path) as text:
        for line in text:
            statement += line
            if ";" not in line:
                continue
            match = INSTANCE.match(statement)
            if match and match.group(1) not in KEYWORDS:
                cell = match.group(1)
                name = clean(match.group(2))
                pins = {pin: clean(net) for pin, net in PIN.findall(statement)
                        if net.strip() and "{" not in net}
                instances[name] = {"cell": cell, "pins": pins}
                for pin, net in pins.items():
                    if pin in OUTPUTS:
                        drivers[net] = (name, pin)
            else:
                match = ASSIGN.match(statement)
                if match:
                    aliases[clean(match.group(1))] = clean(match.group(2))
            statement = ""
    if not instances:
        raise ChainError(f"no instances read from {path}")
    return instances, drivers, aliases


def kind_of(cell):
    for kind, pattern in (("flop", FLOP), ("latch", LATCH), ("buffer", BUFFER),
                          ("inverter", INVERTER), ("gate", GATE)):
        if pattern.match(cell):
            return kind
    return None


def clock_root(net, instances, drivers, aliases):
    seen = set()
    while True:
        net = aliases.get(net, net)
        if net in seen:
            raise ChainError(f"clock loop at {net}")
        seen.add(net)
        if net not in drivers:
            return net
        name, _ = drivers[net]
        cell = instances[name]["cell"]
        kind = kind_of(cell)
        if kind in ("buffer", "inverter"):
            net = instances[name]["pins"]["A"]
        elif kind == "gate":
            net = instances[name]["pins"]["CLK"]
        else:
            raise ChainError(f"clock net {net} driven by {cell} {name}")


def trace(instances, drivers, aliases, chain):
    port_in = f"{SCAN_IN}[{chain}]"
    net = aliases.get(f"{SCAN_OUT}[{chain}]", f"{SCAN_OUT}[{chain}]")
    elements = []
    inversions = 0
    while True:
        net = aliases.get(net, net)
        if net == port_in:
            break
        if net not in drivers:
            raise ChainError(f"chain {chain}: net {net} has no driver and is not {port_in}")
        name, pin = drivers[net]
        cell = instances[name]["cell"]
        kind = kind_of(cell)
        if kind not in PASS_PIN or (kind == "flop" and pin != "QN"):
            raise ChainError(f"chain {chain}: {cell} {name} pin {pin} in the scan path")
        if kind in ("flop", "inverter"):
            inversions += 1
        elements.append((kind, name, cell))
        if len(elements) > 100000:
            raise ChainError(f"chain {chain}: no end after 100,000 cells")
        net = instances[name]["pins"].get(PASS_PIN[kind])
        if net is None:
            raise ChainError(f"chain {chain}: {name} has no {PASS_PIN[kind]} connection")
    elements.reverse()
    return elements, inversions


# Unused: every input on a net that a tie cell drives, and no output on a net
def unused_spare_flops(instances, aliases):
    tie_nets = {net for item in instances.values() if TIE.match(item["cell"])
                for pin, net in item["pins"].items() if pin in TIE_PINS}
    unused = set()
    for name, item in instances.items():
        inputs = next((pins for pattern, pins in SPARE_INPUTS if pattern.match(item["cell"])), None)
        if not name.startswith(SPARE) or inputs is None:
            continue
        pins = item["pins"]
        if set(pins) == inputs and all(aliases.get(net, net) in tie_nets for net in pins.values()):
            unused.add(name)
    return unused


# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------
def read_chain_list(path):
    chains = {}
    with open(path) as text:
        header = text.readline().split()
        if header != ["chain", "position", "clock", "instance"]:
            raise ChainError(f"{path}: unexpected header {header}")
        for number, line in enumerate(text, start=2):
            words = line.rstrip("\n").split("\t")
            if len(words) != 4:
                raise ChainError(f"{path}:{number}: unparsed line")
            chain, position, clock, name = int(words[0]), int(words[1]), words[2], words[3]
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise ChainError(f"{path}:{number}: position {position} out of order")
            members.append((name.replace("\\", ""), clock))
    return chains


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def check_structure(netlist, chain_list):
    instances, drivers, aliases = read_netlist(netlist)
    listed = read_chain_list(chain_list)
    if sorted(listed) != list(range(CHAIN_COUNT)):
        raise ChainError(f"chain list holds chains {sorted(listed)}, expected 0 to {CHAIN_COUNT - 1}")

    faults = []
    rows = []
    traced_flops = set()
    for chain in range(CHAIN_COUNT):
        faults_before = len(faults)
        elements, inversions = trace(instances, drivers, aliases, chain)
        flops = [name for kind, name, _ in elements if kind == "flop"]
        latches = []
        flops_before = 0
        for kind, name, _ in elements:
            if kind == "flop":
                flops_before += 1
            elif kind == "latch":
                latches.append((flops_before, name))
        traced_flops.update(flops)
        members = [name for name, _ in listed[chain]]
        if flops != members:
            first = next((i for i, (a, b) in enumerate(zip(flops, members)) if a != b),
                         min(len(flops), len(members)))
            faults.append(f"chain {chain}: netlist order departs from the list at flop {first} "
                          f"({len(flops)} traced, {len(members)} listed)")
        control = sum(1 for _, clock in listed[chain] if clock == CONTROL_PORT)
        if control and [i for i, _ in latches] != [control]:
            faults.append(f"chain {chain}: {control} {CONTROL_PORT} flops, lockup latches at "
                          f"{[i for i, _ in latches]}, expected one at {control}")
        if not control and latches:
            faults.append(f"chain {chain}: lockup latch without {CONTROL_PORT} flops")
        for _, name in latches:
            root = clock_root(instances[name]["pins"]["CLK"], instances, drivers, aliases)
            if root != CONTROL_PORT:
                faults.append(f"chain {chain}: lockup latch {name} clocked from {root}")
        rows.append({"chain": chain, "flops": len(flops), "listed": len(members),
                     "inversions": inversions, "latches": len(latches), "control": control,
                     "sound": len(faults) == faults_before})

    spares = unused_spare_flops(instances, aliases)
    netlist_flops = {name for name, item in instances.items() if FLOP.match(item["cell"])} - spares
    outside = netlist_flops - traced_flops
    if outside:
        faults.append(f"{len(outside)} scan flops on no chain, first {sorted(outside)[0]}")
    listed_total = sum(len(members) for members in listed.values())
    return rows, faults, len(netlist_flops), listed_total, len(spares)


def read_simulation(path, given_window):
    results = {}
    window = None
    finished = False
    with open(path) as text:
        for line in text:
            line = line.strip()
            if line.startswith("SCANSHIFT WINDOW"):
                match = WINDOW.match(line)
                if not match or window is not None:
                    raise ChainError(f"{path}: unparsed line: {line}")
                window = int(match.group(1))
            elif line.startswith("SCANCHAIN "):
                match = SIM_LINE.match(line)
                if not match:
                    raise ChainError(f"{path}: unparsed line: {line}")
                values = [int(value) for value in match.groups()]
                results[values[0]] = dict(zip(("length", "inverted", "checked", "mismatches", "early"),
                                              values[1:]))
            elif line == "SCANSHIFT DONE":
                finished = True
    if not finished:
        raise ChainError(f"{path}: the shift run did not finish")
    # A bench of a fixed window prints none, and the caller gives it.
    if window is None:
        window = given_window
    elif given_window is not None and given_window != window:
        raise ChainError(f"{path}: the shift run took a window of {window} cycles, not {given_window}")
    if window is None:
        raise ChainError(f"{path}: the shift run gave no window and none was given")
    if sorted(results) != list(range(CHAIN_COUNT)):
        raise ChainError(f"{path}: results for chains {sorted(results)}")
    return results, window


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--simulation", help="log of the shift run; without it only the structure is checked")
    parser.add_argument("--window", type=int, help="shift window in cycles of a bench that prints none")
    args = parser.parse_args()

    rows, faults, netlist_total, listed_total, spare_total = check_structure(args.netlist, args.chain_list)
    results, window = read_simulation(args.simulation, args.window) if args.simulation else (None, None)

    print(f"Netlist {args.netlist}")
    print(f"Chain list {args.chain_list}")
    if results:
        print(f"Shift window {window} cycles, chains of up to {window // 2} flops")
    print()
    header = f"{'Chain':>5}  {'Listed':>6}  {'Traced':>6}  {'Inversions':>10}  {'Latch':>5}"
    if results:
        header += f"  {'Shifted':>7}  {'Inverted':>8}  {'Checked':>7}  {'Errors':>6}"
    print(header + "  Result")
    shifted_total = 0
    for row in rows:
        chain = row["chain"]
        ok = row["sound"] and row["flops"] == row["listed"]
        line = (f"{chain:>5}  {row['listed']:>6}  {row['flops']:>6}  {row['inversions']:>10}  "
                f"{row['latches']:>5}")
        if results:
            result = results[chain]
            shifted_total += max(result["length"], 0)
            expected_inversion = row["inversions"] % 2
            sim_ok = (result["length"] == row["flops"] and result["inverted"] == expected_inversion
                      and result["mismatches"] == 0 and result["early"] == 0 and result["checked"] > 0)
            if not sim_ok:
                faults.append(f"chain {chain}: shifted length {result['length']} inverted "
                              f"{result['inverted']} with {result['mismatches']} mismatches and "
                              f"{result['early']} early values, against {row['flops']} flops and "
                              f"inversion {expected_inversion}")
            # A length beyond half the window is only the bench's guess from
            # its first known sample, since its search stops there.
            if result["length"] > window // 2:
                sim_ok = False
                faults.append(f"chain {chain}: shifted length {result['length']} lies beyond the "
                              f"window of {window} cycles, which finds chains of up to {window // 2} flops")
            ok = ok and sim_ok
            line += (f"  {result['length']:>7}  {result['inverted']:>8}  {result['checked']:>7}  "
                     f"{result['mismatches'] + result['early']:>6}")
        print(line + ("  pass" if ok else "  FAIL"))

    traced_total = sum(row["flops"] for row in rows)
    print()
    print(f"Scan flops: netlist {netlist_total}, traced {traced_total}, listed {listed_total}"
          + (f", shifted {shifted_total}" if results else ""))
    print(f"Unused spare flops left out: {spare_total}")
    if len({netlist_total, traced_total, listed_total} | ({shifted_total} if results else set())) != 1:
        faults.append("flop counts disagree")
    for fault in faults:
        print(f"fault: {fault}")
    print("SCAN CHAINS " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        print("SCAN CHAINS FAIL")
        sys.exit(1)

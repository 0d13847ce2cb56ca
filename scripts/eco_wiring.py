#!/usr/bin/env python3
# ============================================================================
# eco_wiring.py  Splice and compare the wiring of a metal-only ECO
# ============================================================================

import argparse
import re
import sys


def read_sections(path):
    """The DEF's lines, and the entries of its COMPONENTS, PINS, SPECIALNETS
    and NETS sections by name, each entry as its list of stripped lines."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    sections = {}
    spans = {}
    current = None
    entry = None
    for index, line in enumerate(lines):
        text = line.strip()
        words = text.split()
        if current is None:
            if words and words[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS") and text.endswith(";"):
                current = words[0]
                sections[current] = {}
                spans[current] = [index, None]
            continue
        if text == "END " + current:
            spans[current][1] = index
            current = None
            continue
        if entry is None:
            if not text.startswith("- "):
                raise SystemExit(f"{path}:{index + 1}: entry expected in {current}, read '{text}'")
            entry = [words[1], [], index]
        entry[1].append(text)
        if text.endswith(";"):
            name, body, start = entry
            if name in sections[current]:
                raise SystemExit(f"{path}:{start + 1}: {name} twice in {current}")
            sections[current][name] = (body, start, index)
            entry = None
    for name, span in spans.items():
        if span[1] is None:
            raise SystemExit(f"{path}: section {name} has no end")
    for name in ("COMPONENTS", "NETS"):
        if name not in sections:
            raise SystemExit(f"{path}: no {name} section")
    return lines, sections


def read_names(path):
    with open(path) as handle:
        return [name for name in handle.read().split() if name]


def routing(body):
    """An entry's wiring: what follows its connections and properties."""
    text = " ".join(body)
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    return text[match.start():] if match else ""


def is_clock(body):
    return re.search(r"\+ USE CLOCK\b", " ".join(body)) is not None


def splice(args):
    lines, sections = read_sections(args.connected)
    _, routed = read_sections(args.routed)
    nets = sections["NETS"]
    replaced = {}
    for name in read_names(args.touched):
        if name not in nets:
            raise SystemExit(f"touched net {name} is not in {args.connected}")
        if name not in routed["NETS"]:
            raise SystemExit(f"touched net {name} is not among the routed nets of {args.routed}")
        _, start, end = nets[name]
        replaced[start] = (end, routed["NETS"][name][0])
    output = []
    index = 0
    while index < len(lines):
        if index in replaced:
            end, body = replaced[index]
            output.append("    " + body[0])
            output.extend("      " + text for text in body[1:])
            index = end + 1
            continue
        output.append(lines[index])
        index += 1
    with open(args.output, "w") as handle:
        handle.write("\n".join(output))
    print(f"Spliced the routes of {len(replaced)} touched nets into {args.output}")


def compare(args):
    _, base = read_sections(args.base)
    _, eco = read_sections(args.eco)
    touched = set(read_names(args.touched))
    faults = []
    report = []

    # Cells, pins and the supply grid stay exactly as in the base
    for section in ("COMPONENTS", "PINS", "SPECIALNETS"):
        before = base.get(section, {})
        after = eco.get(section, {})
        if set(before) != set(after):
            faults.append(f"{section}: {len(set(before) ^ set(after))} names differ")
            continue
        changed = [name for name in before if before[name][0] != after[name][0]]
        if changed:
            faults.append(f"{section}: {len(changed)} entries differ, first {changed[0]}")

    # Nets that the change does not touch keep their wiring
    missing = [name for name in base["NETS"] if name not in eco["NETS"]]
    if missing:
        faults.append(f"NETS: {len(missing)} base nets missing, first {missing[0]}")
    new_nets = sorted(name for name in eco["NETS"] if name not in base["NETS"])
    untouched_new = [name for name in new_nets if name not in touched]
    if untouched_new:
        faults.append(f"NETS: {len(untouched_new)} new nets not in the touched list, first {untouched_new[0]}")
    changed_clock = []
    changed_other = []
    for name, (body, _, _) in base["NETS"].items():
        if name in touched or name not in eco["NETS"]:
            continue
        if eco["NETS"][name][0] != body:
            (changed_clock if is_clock(body) else changed_other).append(name)
    clock_nets = sum(1 for body, _, _ in base["NETS"].values() if is_clock(body))
    touched_clock = sorted(name for name in touched if name in base["NETS"] and is_clock(base["NETS"][name][0]))
    for name in changed_clock:
        faults.append(f"clock net {name} changed but is not touched by the change")

    report.append(f"Base nets                {len(base['NETS']):8d}")
    report.append(f"ECO nets                 {len(eco['NETS']):8d}")
    report.append(f"New nets                 {len(new_nets):8d}")
    report.append(f"Touched nets             {len(touched):8d}")
    report.append(f"Clock nets               {clock_nets:8d}")
    report.append(f"Touched clock nets       {len(touched_clock):8d}  {' '.join(touched_clock)}")
    report.append(f"Untouched clock changed  {len(changed_clock):8d}")
    report.append(f"Untouched other changed  {len(changed_other):8d}")
    for name in changed_other:
        report.append(f"  changed {name}")
    for name in sorted(touched):
        before = routing(base["NETS"][name][0]) if name in base["NETS"] else ""
        after = routing(eco["NETS"][name][0]) if name in eco["NETS"] else ""
        report.append(f"  touched {name:40s} {'new' if not before else 'rerouted'}, "
                      f"{after.count(' NEW ') + (1 if after else 0)} wire paths")
    for fault in faults:
        report.append(f"FAULT {fault}")
    verdict = "ECO WIRING FAIL" if faults else "ECO WIRING PASS"
    report.append(verdict)
    print("\n".join(report))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    join = commands.add_parser("splice")
    join.add_argument("--connected", required=True)
    join.add_argument("--routed", required=True)
    join.add_argument("--touched", required=True)
    join.add_argument("--output", required=True)
    check = commands.add_parser("compare")
    check.add_argument("--base", required=True)
    check.add_argument("--eco", required=True)
    check.add_argument("--touched", required=True)
    args = parser.parse_args()
    if args.command == "splice":
        splice(args)
        return 0
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())

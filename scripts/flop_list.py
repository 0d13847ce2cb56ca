#!/usr/bin/env python3
# ============================================================================
# flop_list.py  Flip-flop outputs of a netlist as a probe module
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import ChainError, read_netlist, unused_spare_flops

FLOP       = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
TRUE_Q     = re.compile(r"^DFF[HL]Qx")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
SIMPLE     = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def reference(scope, name, pin):
    # Names with dots or brackets are escaped identifiers, which end at a space
    instance = name if SIMPLE.match(name) else f"\\{name} "
    return f"{scope}.{instance}.{pin}"


def quoted(name):
    return '"' + name.replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="full instance path of the netlist in the bench")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    instances, _, aliases = read_netlist(args.netlist)
    # An unused spare flop has its clock tied, so it holds no state to probe
    spares = unused_spare_flops(instances, aliases)
    flops = []
    others = {}
    for name in sorted(instances):
        cell = instances[name]["cell"]
        if name in spares:
            continue
        if FLOP.match(cell):
            flops.append((name, "Q" if TRUE_Q.match(cell) else "QN"))
        elif SEQUENTIAL.match(cell):
            others[cell] = others.get(cell, 0) + 1
    if not flops:
        raise ChainError(f"no flip-flops in {args.netlist}")

    # A module of its own keeps the generated text out of the bench, which
    # reaches it by instance name and reads COUNT at run time.
    lines = [
        f"// Flip-flop outputs of {args.netlist}",
        "// Written by scripts/flop_list.py at build time; not kept in the repository.",
        "",
        "module flop_probe;",
        "",
        f"  localparam int COUNT = {len(flops)};",
        "",
        "  function automatic logic [COUNT-1:0] values();",
        "    logic [COUNT-1:0] sample;",
    ]
    lines += [f"    sample[{index}] = {reference(args.scope, name, pin)};"
              for index, (name, pin) in enumerate(flops)]
    lines += ["    return sample;", "  endfunction", "",
              "  function automatic string name(int index);", "    case (index)"]
    lines += [f"      {index}: return {quoted(name)};" for index, (name, _) in enumerate(flops)]
    lines += ["      default: return \"\";", "    endcase", "  endfunction", "", "endmodule", ""]

    with open(args.output + ".new", "w") as text:
        text.write("\n".join(lines))
    os.replace(args.output + ".new", args.output)

    print(f"{len(flops)} flip-flops of {args.netlist} in {args.output}")
    for cell in sorted(others):
        print(f"left out: {others[cell]} {cell}")
    print(f"left out: {len(spares)} unused spare flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, OSError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)

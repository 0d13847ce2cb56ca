#!/usr/bin/env python3
# ============================================================================
# chain_table.py  Scan chain lengths and polarity as a bench module
# ============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import CHAIN_COUNT, ChainError, read_chain_list, read_netlist, trace


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chain-list", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Lengths come from the chain list. The polarity is that of the path
    # traced in the netlist, since every scan flop and inverter on it inverts.
    listed = read_chain_list(args.chain_list)
    if sorted(listed) != list(range(CHAIN_COUNT)):
        raise ChainError(f"chain list holds chains {sorted(listed)}, expected 0 to {CHAIN_COUNT - 1}")
    instances, drivers, aliases = read_netlist(args.netlist)
    lengths = []
    inverted = []
    for chain in range(CHAIN_COUNT):
        elements, inversions = trace(instances, drivers, aliases, chain)
        traced = sum(1 for kind, _, _ in elements if kind == "flop")
        lengths.append(len(listed[chain]))
        inverted.append(inversions % 2)
        if traced != len(listed[chain]):
            print(f"note: chain {chain} traces {traced} flops in the netlist, the list holds {len(listed[chain])}")

    lines = [
        f"// Scan chains of {args.chain_list} on {args.netlist}",
        "// Written by scripts/chain_table.py at build time; not kept in the repository.",
        "",
        "module scan_chain_table;",
        "",
        f"  localparam int COUNT = {CHAIN_COUNT};",
        "",
        "  function automatic int length(int chain);",
        "    case (chain)",
    ]
    lines += [f"      {chain}: return {length};" for chain, length in enumerate(lengths)]
    lines += ["      default: return 0;", "    endcase", "  endfunction", "",
              "  function automatic bit inverted(int chain);", "    case (chain)"]
    lines += [f"      {chain}: return 1'b{polarity};" for chain, polarity in enumerate(inverted)]
    lines += ["      default: return 1'b0;", "    endcase", "  endfunction", "", "endmodule", ""]

    with open(args.output + ".new", "w") as text:
        text.write("\n".join(lines))
    os.replace(args.output + ".new", args.output)

    print(f"{CHAIN_COUNT} chains, {sum(lengths)} flops listed, lengths {min(lengths)} to {max(lengths)}, "
          f"in {args.output}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ChainError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(1)

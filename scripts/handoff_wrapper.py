#!/usr/bin/env python3
# ============================================================================
# handoff_wrapper.py : netlist that holds one timing model
# ============================================================================

import argparse
import re


def module_ports(path, module):
    """(direction, range, name) of each port of the module, in order."""
    text = open(path).read()
    start = re.search(r"^\s*module\s+%s\b" % re.escape(module), text, re.M)
    if not start:
        raise SystemExit(f"handoff_wrapper: no module {module} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        direction, width, names = match.groups()
        for name in names.split(","):
            ports.append((direction, width or "", name.strip()))
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = module_ports(args.netlist, args.module)
    lines = [f"module {args.wrapper} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines.append(f"  {args.module} u_model (\n    {connections});")
    lines.append("endmodule")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# ============================================================================
# drop_ports.py : netlist copy without the named top-level outputs
# ============================================================================

import re
import sys


def drop_ports(text, top, ports):
    header = re.compile(r"(module\s+" + re.escape(top) + r"\s*\()(.*?)(\)\s*;)", re.S)
    match = header.search(text)
    if not match:
        sys.exit(f"drop_ports: no module {top}")
    end = text.index("endmodule", match.end())
    names = [name.strip() for name in match.group(2).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports: {top} has no port {' '.join(missing)}")
    kept = ", ".join(name for name in names if name not in ports)
    body = text[match.end():end]
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+wire)?(\s*\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;", re.M)
        body, count = declaration.subn(lambda found: f"{found.group(1)}wire{found.group(3) or ''} {port};", body)
        if count != 1:
            sys.exit(f"drop_ports: no output declaration of {port}")
    return text[:match.start()] + match.group(1) + kept + match.group(3) + body + text[end:]


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py IN OUT TOP PORT...")
    source, target, top = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    with open(target, "w") as handle:
        handle.write(drop_ports(text, top, sys.argv[4:]))

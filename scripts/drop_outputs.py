#!/usr/bin/env python3
"""Copy a structural netlist with some output ports of its top module turned into inner wires."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    header = re.search(rf"\bmodule\s+{re.escape(options.top)}\s*\((.*?)\)\s*;", text, flags=re.S)
    if not header:
        print(f"drop_outputs: no module {options.top} in {options.netlist}", file=sys.stderr)
        return 1
    ports = [name.strip() for name in header.group(1).split(",")]
    body_end = text.find("endmodule", header.end())

    body = text[header.end():body_end]
    for port in options.port:
        if port not in ports:
            print(f"drop_outputs: {options.top} has no port {port}", file=sys.stderr)
            return 1
        ports.remove(port)
        body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
                              rf"wire\g<1>{port};", body, count=1)
        if count != 1:
            print(f"drop_outputs: {port} is not declared as an output", file=sys.stderr)
            return 1

    new_header = f"module {options.top}({', '.join(ports)});"
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text[:header.start()] + new_header + body + text[body_end:])
    return 0


if __name__ == "__main__":
    sys.exit(main())

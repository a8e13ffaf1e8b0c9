#!/usr/bin/env python3
"""Write a chip-side wrapper netlist around the block's Liberty model, with the model's pins as its ports."""

import argparse
import re
import sys


def pins_of(path, cell):
    """(name, direction, width) of each pin and bus of the cell, in file order."""
    with open(path) as source:
        text = source.read()
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        sys.exit(f"FAIL {path} has no cell {cell}")
    widths = {name: int(width) for name, width in
              re.findall(r'type \("([^"]+)"\) \{[^}]*?bit_width : (\d+);', text)}
    pins = []
    depth = 0
    position = text.index("{", start) + 1
    depth = 1
    pattern = re.compile(r'(?<![\w])(bus|pin)\("([^"]+)"\) \{|\{|\}|direction : (\w+);')
    current = None
    for match in pattern.finditer(text, position):
        token = match.group(0)
        if match.group(1):
            if depth == 1:
                current = [match.group(2), None, widths.get(match.group(2), 1) if match.group(1) == "bus" else 1]
                pins.append(current)
            depth += 1
        elif token == "{":
            depth += 1
        elif token == "}":
            depth -= 1
            if depth == 0:
                break
        elif match.group(3) and depth == 2 and current is not None and current[1] is None:
            current[1] = match.group(3)
    for name, direction, width in pins:
        if direction not in ("input", "output", "inout"):
            sys.exit(f"FAIL pin {name} of {path} has no direction")
    if not pins:
        sys.exit(f"FAIL {path} gives the cell {cell} no pins")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--cell", default="tsn_controller")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    pins = pins_of(arguments.liberty, arguments.cell)
    lines = [f"// Chip-side wrapper of the {arguments.cell} timing model, written by scripts/checks/model_wrapper.py",
             f"module {arguments.cell}_chip ({', '.join(name for name, _, _ in pins)});"]
    for name, direction, width in pins:
        bits = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  {direction}{bits} {name};")
    connections = ",\n    ".join(f".{name}({name})" for name, _, _ in pins)
    lines.append(f"  {arguments.cell} u_block (\n    {connections});")
    lines.append("endmodule")
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {len(pins)} pins and buses")


if __name__ == "__main__":
    main()

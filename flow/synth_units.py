#!/usr/bin/env python3
"""Cell count and area of each top-level unit from a Yosys stat -json report."""

import json
import os
import re
import sys


def macro_areas():
    areas = {}
    for path in os.environ.get("ADDITIONAL_LIBS", "").split():
        text = open(path).read()
        cell = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
        area = re.search(r"\barea\s*:\s*([0-9.]+)", text)
        if cell and area:
            areas[cell.group(1)] = float(area.group(1))
    return areas


def split_cells(data, macros):
    cells = 0
    logic = 0
    macro_count = 0
    macro_area = 0.0
    flops = 0
    for cell, count in dict(data.get("num_cells_by_type", {})).items():
        cell = cell.lstrip("\\")
        if cell in macros:
            macro_count += count
            macro_area += count * macros[cell]
        elif "$" not in cell:
            cells += count
            if not cell.startswith(("BUF", "TIE")):
                logic += count
            if cell.startswith(("DFF", "SDF")):
                flops += count
    return cells, logic, flops, macro_count, macro_area


def main():
    # Skip the Liberty messages that Yosys logs ahead of the report
    text = open(sys.argv[1]).read()
    report = json.loads(text[text.index("{"):])
    top = sys.argv[2]
    macros = macro_areas()
    modules = {name.lstrip("\\"): data for name, data in report["modules"].items()}

    # Measure every kept unit
    rows = []
    for name, data in modules.items():
        if f"${top}." not in name:
            continue
        module, instance = name.split(f"${top}.", 1)
        cells, logic, flops, macro_count, macro_area = split_cells(data, macros)
        rows.append([instance, module, cells, logic, flops, macro_count, float(data["area"]) - macro_area])

    # Measure the glue at the top level, whose area in the report includes the units
    cells, logic, flops, macro_count, macro_area = split_cells(modules[top], macros)
    unit_area = sum(float(modules[f"{row[1]}${top}.{row[0]}"]["area"]) for row in rows)
    glue_area = float(modules[top]["area"]) - unit_area - macro_area
    rows.sort(key=lambda row: -row[6])
    rows.append(["(top level)", top, cells, logic, flops, macro_count, glue_area])
    rows.append(["Total", ""] + [sum(row[column] for row in rows) for column in range(2, 7)])

    # Logic cells leave out buffers and ties
    print(f"{'Instance':<24} {'Module':<26} {'Cells':>8} {'Logic':>8} {'Flops':>7} {'Macros':>7} {'Cell area um2':>14}")
    for instance, module, cells, logic, flops, macro_count, area in rows:
        print(f"{instance:<24} {module:<26} {cells:>8} {logic:>8} {flops:>7} {macro_count:>7} {area:>14.1f}")


if __name__ == "__main__":
    main()

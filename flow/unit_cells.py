#!/usr/bin/env python3
"""Cell count per unit from the hierarchical and the flat synthesis statistics."""
import json
import re
import sys


def load_modules(path):
    modules = json.load(open(path))["modules"]
    return {name.lstrip("\\"): module for name, module in modules.items()}


def split_cells(module, modules):
    """Own library cells (buffers apart) and child module instances."""
    cells = buffers = 0
    children = []
    for cell, number in module["num_cells_by_type"].items():
        cell = cell.lstrip("\\")
        if cell in modules:
            children += [cell] * number
        elif cell.startswith("sg13g2_buf_"):
            buffers += number
        elif cell.startswith("sg13g2_"):
            cells += number
    return cells, buffers, children


def subtree(name, modules, memo):
    if name not in memo:
        cells, buffers, children = split_cells(modules[name], modules)
        for child in children:
            child_cells, child_buffers = subtree(child, modules, memo)
            cells += child_cells
            buffers += child_buffers
        memo[name] = (cells, buffers)
    return memo[name]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: unit_cells.py HIERARCHICAL.json FLAT.json")
    modules = load_modules(sys.argv[1])
    flat = load_modules(sys.argv[2])
    top = "acr"
    if top not in modules:
        sys.exit(f"unit_cells.py: no module {top} in {sys.argv[1]}")
    memo = {}

    # Units below the top, each with everything inside it, arrays of units on one row
    print("Cells per unit below the top (buffers apart)")
    print()
    print(f"{'instance':32s} {'module':26s} {'copies':>6s} {'cells':>8s} {'buffers':>8s}")
    _, _, children = split_cells(modules[top], modules)
    rows = {}
    for child in children:
        module, _, path = child.partition("$")
        path = re.sub(r"\[\d+\]", "[*]", path.removeprefix(top + "."))
        cells, buffers = subtree(child, modules, memo)
        copies, sum_cells, sum_buffers = rows.get((path, module), (0, 0, 0))
        rows[(path, module)] = (copies + 1, sum_cells + cells, sum_buffers + buffers)
    for (path, module), (copies, cells, buffers) in sorted(rows.items(), key=lambda item: -item[1][1]):
        print(f"{path:32s} {module:26s} {copies:6d} {cells:8d} {buffers:8d}")
    own, own_buffers, _ = split_cells(modules[top], modules)
    print(f"{'(top level)':32s} {top:26s} {1:6d} {own:8d} {own_buffers:8d}")
    total, total_buffers = subtree(top, modules, memo)
    print(f"{'total':32s} {'':26s} {'':6s} {total:8d} {total_buffers:8d}")
    print()

    # Modules summed over their copies
    print()
    print("Cells per module over all copies")
    print()
    print(f"{'module':40s} {'copies':>6s} {'cells':>8s}")
    by_module = {}
    for name, module in modules.items():
        base = name.partition("$")[0]
        cells, _, _ = split_cells(module, modules)
        copies, sum_cells = by_module.get(base, (0, 0))
        by_module[base] = (copies + 1, sum_cells + cells)
    for base, (copies, cells) in sorted(by_module.items(), key=lambda item: -item[1][1]):
        print(f"{base:40s} {copies:6d} {cells:8d}")

    print()
    for name, module in flat.items():
        cells, buffers, _ = split_cells(module, flat)
        print(f"Flat netlist {name}: {cells} cells without buffers, {buffers} ABC buffers, "
              f"{module['area']:.0f} um2 of cells with buffers")


if __name__ == "__main__":
    main()

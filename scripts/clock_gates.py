import re

GATE_ROLES = ("enable", "clock", "test", "out")


def read_gate_cells(paths):
    """Integrated clock gate cells of Liberty files, with the pin of each role: enable, clock, test, out."""
    cells = {}
    for path in paths:
        cell, pin, gate = None, None, False
        with open(path) as stream:
            for line in stream:
                found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    cell, gate = found.group(1), False
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                if re.search(r"clock_gating_integrated_cell\s*:", line):
                    gate = True
                    continue
                found = re.search(r'clock_gate_(enable|clock|test|out)_pin\s*:\s*"?true', line)
                if gate and found:
                    cells.setdefault(cell, {})[found.group(1)] = pin
    return {cell: roles for cell, roles in cells.items() if all(role in roles for role in GATE_ROLES)}

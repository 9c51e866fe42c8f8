#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(|\()")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")


def read_modules(paths):
    modules = {}
    for path in paths:
        name = None
        with open(path) as netlist:
            for line in netlist:
                match = MODULE.match(line)
                if match:
                    name = match.group(1)
                    modules[name] = Counter()
                    continue
                match = INSTANCE.match(line)
                if match and name and match.group(1) not in KEYWORDS:
                    modules[name][match.group(1)] += 1
    return modules


def top_module(modules):
    used = set()
    for cells in modules.values():
        used.update(cells)
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        sys.exit(f"netlist: expected one top module, found {tops or 'none'}")
    return tops[0]


def flatten(modules, name):
    cells = Counter()
    for cell, count in modules[name].items():
        if cell in modules:
            for leaf, inner in flatten(modules, cell).items():
                cells[leaf] += count * inner
        else:
            cells[cell] += count
    return cells


def flavour(cell):
    match = re.search(r"_ASAP7_75t_([A-Z]+)$", cell)
    return FLAVOURS.get(match.group(1)) if match else None


# threshold flavours of the logic cells, level by level and for the whole
def threshold(arguments):
    modules = read_modules(arguments.netlists)
    top = top_module(modules)
    levels = [(name, modules[name]) for name in modules if name != top]
    if levels:
        levels.append((f"{top} (own cells)", modules[top]))
        levels.append((f"{top} (whole)", flatten(modules, top)))
    else:
        levels.append((top, modules[top]))

    failed = False
    print(f"{'level':28} {'cells':>8} {'RVT':>7} {'LVT':>7} {'SLVT':>7} {'SLVT %':>7}")
    for name, cells in levels:
        counts = Counter()
        for cell, count in cells.items():
            if cell in modules or PHYSICAL.match(cell):
                continue
            kind = flavour(cell)
            if kind is None:
                continue
            counts[kind] += count
        total = sum(counts.values())
        if total == 0:
            print(f"{name}: no kit cells")
            failed = True
            continue
        share = 100.0 * counts["SLVT"] / total
        print(f"{name:28} {total:8d} {counts['RVT']:7d} {counts['LVT']:7d} {counts['SLVT']:7d} {share:7.1f}")
        if share > arguments.limit:
            failed = True
    if failed:
        print(f"SLVT FAIL: above {arguments.limit:g}% of the logic cells")
        return 1
    print(f"SLVT PASS: at most {arguments.limit:g}% of the logic cells")
    return 0


def flops(arguments):
    modules = read_modules(arguments.netlists)
    cells = flatten(modules, top_module(modules))
    print(sum(count for cell, count in cells.items() if FLOP.match(cell)))
    return 0


# models for the cells that Liberty gives no function: clock gates and physical cells
def models(arguments):
    known = set(read_modules([arguments.library]))
    used = set()
    for cells in read_modules(arguments.netlists).values():
        used.update(cells)
    for cell in sorted(used - known):
        if cell.startswith("ICG"):
            print(f"module {cell} (GCLK, ENA, SE, CLK);")
            print("  output GCLK;")
            print("  input ENA, SE, CLK;")
            print("  reg enabled;")
            print("  always @* if (!CLK) enabled = ENA | SE;")
            print("  assign GCLK = CLK & enabled;")
            print("endmodule")
        elif PHYSICAL.match(cell):
            print(f"module {cell};")
            print("endmodule")
    return 0


# netlist copy in which the named buffers carry a simulation delay
def delay(arguments):
    delays = []
    for item in arguments.delay:
        pattern, picoseconds = item.rsplit("=", 1)
        delays.append([pattern, int(picoseconds), 0])
    with open(arguments.netlist) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                name = match.group(2).lstrip("\\")
                for entry in delays:
                    if fnmatch.fnmatchcase(name, entry[0]):
                        if not re.match(r"^(BUF|HB)", match.group(1)):
                            sys.exit(f"delay: {name} is a {match.group(1)}, not a buffer")
                        line = line.replace(match.group(1), f"delayed_buffer #(.DELAY_PS({entry[1]}))", 1)
                        entry[2] += 1
                        break
            sys.stdout.write(line)
    for pattern, picoseconds, count in delays:
        if count == 0:
            sys.exit(f"delay: no buffer matches {pattern}")
        print(f"delay: {count} buffers {pattern} at {picoseconds} ps", file=sys.stderr)
    return 0


def main():
    parser = argparse.ArgumentParser(description="counts, models and delays for gate netlists")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("threshold", help="share of SLVT cells")
    command.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    command.add_argument("netlists", nargs="+")
    command.set_defaults(run=threshold)

    command = commands.add_parser("flops", help="flip-flops of the top, partitions included")
    command.add_argument("netlists", nargs="+")
    command.set_defaults(run=flops)

    command = commands.add_parser("models", help="models of clock gates and physical cells")
    command.add_argument("--library", required=True, help="cell models from Liberty")
    command.add_argument("netlists", nargs="+")
    command.set_defaults(run=models)

    command = commands.add_parser("delay", help="netlist copy with delayed clock buffers")
    command.add_argument("--delay", action="append", required=True, help="INSTANCE_PATTERN=PS")
    command.add_argument("netlist")
    command.set_defaults(run=delay)

    arguments = parser.parse_args()
    return arguments.run(arguments)


if __name__ == "__main__":
    sys.exit(main())

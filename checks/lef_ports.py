"""Compare the signal pins of a LEF abstract with the ports of the netlist's top module."""

import argparse
import re
import sys

LEF_DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "OUTPUT TRISTATE": "output"}


def lef_pins(path, macro):
    pins = {}
    supplies = []
    inside = False
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "PIN" and pin is None:
                pin = words[1]
                pins[pin] = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin] = LEF_DIRECTIONS.get(" ".join(words[1:]).rstrip(" ;"), words[1].lower())
            elif pin is not None and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                supplies.append(pin)
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif words[:2] == ["END", macro]:
                inside = False
    for supply in supplies:
        del pins[supply]
    return pins, supplies


def netlist_ports(path, module):
    with open(path) as netlist:
        text = re.sub(r"//.*", "", netlist.read())
    match = re.search(r"\bmodule\s+\\?%s\s*\((.*?)\bendmodule\b" % re.escape(module), text, re.S)
    if not match:
        sys.exit(f"lef ports: {path} has no module {module}")
    ports = {}
    for statement in match.group(1).split(";"):
        declaration = re.match(r"\s*(input|output|inout)\b\s*(?:wire\b|logic\b|reg\b)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)",
                               statement, re.S)
        if not declaration:
            continue
        direction, bus, left, right, names = declaration.groups()
        for name in names.split(","):
            name = name.strip().lstrip("\\").strip()
            if not name:
                continue
            if bus:
                low, high = sorted((int(left), int(right)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("netlist")
    parser.add_argument("top")
    arguments = parser.parse_args()

    pins, supplies = lef_pins(arguments.lef, arguments.top)
    ports = netlist_ports(arguments.netlist, arguments.top)
    if not pins:
        sys.exit(f"lef ports: {arguments.lef} has no macro {arguments.top} or no signal pins")

    problems = []
    for name in sorted(set(ports) - set(pins)):
        problems.append(f"{name} is a port of the netlist but no pin of the LEF")
    for name in sorted(set(pins) - set(ports)):
        problems.append(f"{name} is a pin of the LEF but no port of the netlist")
    for name in sorted(set(pins) & set(ports)):
        if pins[name] != ports[name]:
            problems.append(f"{name} is {pins[name]} in the LEF and {ports[name]} in the netlist")

    print(f"lef {arguments.top}: {len(pins)} signal pins and {len(supplies)} supply pins, "
          f"netlist {len(ports)} ports")
    for problem in problems[:20]:
        print(f"lef problem: {problem}")
    if len(problems) > 20:
        print(f"lef problem: {len(problems) - 20} more")
    print("LEF PORTS FAIL" if problems else "LEF PORTS PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

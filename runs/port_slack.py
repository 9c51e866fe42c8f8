#!/usr/bin/env python3
"""Worst setup and hold slack of each lane's word ports, from sign-off's timing tables.

Reads OUT/timing/func/CORNER/sta.tsv of a sign-off run and prints one row per lane and
corner. The rows of runs/*.rst that give port slack are written by this script.
"""
import re
import sys
from pathlib import Path

RECEIVE = re.compile(r"^rx_data_(\d+)\[")
TRANSMIT = re.compile(r"^tx_data_(\d+)\[")


def worst_slacks(table):
    worst = {}
    for line in table.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        check, slack, endpoint, startpoint = fields[2], float(fields[4]), fields[5], fields[6]
        if check not in ("setup", "hold", "output setup", "output hold"):
            continue
        check = check.split()[-1]
        for direction, pattern, name in (("rx", RECEIVE, startpoint), ("tx", TRANSMIT, endpoint)):
            match = pattern.match(name)
            if match:
                key = (int(match.group(1)), direction, check)
                worst[key] = min(worst.get(key, slack), slack)
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: port_slack.py SIGNOFF_OUT")
    out = Path(sys.argv[1])
    rows = []
    for corner in ("SS", "FF"):
        table = out / "timing" / "func" / corner / "sta.tsv"
        if not table.exists():
            sys.exit(f"port_slack: {table} is missing")
        worst = worst_slacks(table)
        for lane in range(8):
            values = []
            for direction in ("rx", "tx"):
                for check in ("setup", "hold"):
                    key = (lane, direction, check)
                    if key not in worst:
                        sys.exit(f"port_slack: no {check} slack for lane {lane} {direction} at {corner}")
                    values.append(worst[key] * 1000.0)
            rows.append((corner, lane, values))
    print("corner lane  rx setup  rx hold  tx setup  tx hold   (ps)")
    for corner, lane, values in rows:
        print(f"{corner:6} {lane:4}  " + "  ".join(f"{value:8.1f}" for value in values))


if __name__ == "__main__":
    main()

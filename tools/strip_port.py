import re
import sys

port, netlist = sys.argv[1], sys.argv[2]
text = open(netlist).read()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{netlist}: no port {port}")
ports.remove(port)
text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
text, count = re.subn(rf"^(\s*)output\s+(\[[^\]]*\]\s*)?{re.escape(port)}\s*;", rf"\1wire \2{port};", text, count=1, flags=re.M)
if count != 1:
    sys.exit(f"{netlist}: no declaration of output {port}")
sys.stdout.write(text)

#!/usr/bin/env python3
"""Copy a flat Verilog netlist without the named output ports (and their bits)."""
import re
import sys

source, target, *names = sys.argv[1:]
text = open(source).read()
pattern = "|".join(re.escape(name) for name in names)

lines = []
for line in text.splitlines():
    if re.match(r"\s*output\s+(\[[^\]]*\]\s*)?(%s)\s*;" % pattern, line):
        lines.append(line.replace("output", "wire", 1))
        continue
    lines.append(line)
text = "\n".join(lines) + "\n"
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = [port for port in ports if not re.fullmatch(r"(%s)" % pattern, port)]
if len(kept) == len(ports):
    sys.exit("strip_ports: no port named %s" % " ".join(names))
text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
open(target, "w").write(text)

#!/usr/bin/env python3
import re
import sys

netlist, top, port = sys.argv[1:4]
text = open(netlist).read()

header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
if not header:
    sys.exit(f"{netlist}: no module {top}")
ports = [name.strip() for name in header.group(1).split(",")]
if port not in ports:
    sys.exit(f"{netlist}: {top} has no port {port}")
kept = ",\n    ".join(name for name in ports if name != port)
text = text[:header.start(1)] + kept + text[header.end(1):]

declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)", re.M)
text, count = declaration.subn(r"\1wire\2", text, count=1)
if count != 1:
    sys.exit(f"{netlist}: no output declaration of {port}")
sys.stdout.write(text)

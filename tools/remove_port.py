#!/usr/bin/env python3
"""Remove an output port from a flat netlist written by the router."""

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
name = re.escape(port)

# Drop the port from the header, its declaration and the assigns that drive it
text, header = re.subn(r",\s*\b%s\b(?=\s*[,)])|\b%s\b\s*,\s*" % (name, name), "", text, count=1)
text, declared = re.subn(r"\n\s*output\s*(\[[^\]]*\])?\s*%s\s*;" % name, "", text)
text, assigns = re.subn(r"\n\s*assign\s+%s(\[\d+\])?\s*=[^;]*;" % name, "", text)

# Refuse a netlist where cells still reach the port
left = re.findall(r"(?<![\w$\\.])%s\b(?!_)" % name, text)
if header != 1 or declared != 1 or left:
    sys.exit(f"remove_port: cannot take {port} off {source} "
             f"(header {header}, declarations {declared}, {len(left)} uses left)")
open(target, "w").write(text)
print(f"remove_port: took {port} and {assigns} assigns off {source}")

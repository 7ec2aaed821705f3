#!/usr/bin/env python3
"""Netlist copy without scan outputs"""

import re
import sys
from pathlib import Path

# Turn the scan_out port into a plain wire, so that the equivalence check compares no scan output
source, target = sys.argv[1], sys.argv[2]
text = Path(source).read_text()
header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(f"eq_netlist: found {count} scan_out declarations in {source}")
Path(target).write_text(text)
print(f"eq_netlist: wrote {target} without scan_out")

#!/usr/bin/env python3
# ============================================================================
#  remove_port.py  A netlist copy with one output port made a wire
# ============================================================================

import re
import sys

port, source, target = sys.argv[1:4]
text = open(source).read()
header, end, body = text.partition(");")
header, count = re.subn(r"\n\s*" + re.escape(port) + r",", "", header)
body, declared = re.subn(r"\boutput(\s+\[[0-9:]+\])?\s+" + re.escape(port) + ";",
                         lambda match: "wire" + (match.group(1) or "") + " " + port + ";", body, count=1)
if count != 1 or declared != 1:
    sys.exit(f"remove_port: {port} is not an output in the port list of {source}")
open(target, "w").write(header + end + body)

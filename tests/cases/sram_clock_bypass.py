#!/usr/bin/env python3
"""Write a copy of a lane netlist in which one SRAM is clocked from its gate's own clock input, past the gate."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
gate = re.search(r"ICGx\w+ \\g_received\[1\]\.u_sram\.u_gate\.u_icg\s*\((.*?)\);", text, re.S)
clock = re.search(r"\.CLK\(([^()]*)\)", gate.group(1)).group(1)
macro = re.search(r"fakeram7_256x32 \\g_received\[1\]\.u_sram\.u_macro\s*\(.*?\);", text, re.S)
bypassed = re.sub(r"\.clk\([^()]*\)", f".clk({clock})", macro.group(0))
open(target, "w").write(text[:macro.start()] + bypassed + text[macro.end():])

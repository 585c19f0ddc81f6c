#!/usr/bin/env python3
"""Write a wrapper that sets the channel's TAPS, for cell counts in the build folder."""
import re
import sys

taps, output = sys.argv[1], sys.argv[2]
text = open("rtl/rfdac_channel.v").read()
header = re.search(r"module\s+rfdac_channel\s*(#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S)
if not header:
    sys.exit("taps_wrapper: no ANSI header in rtl/rfdac_channel.v")
ports = re.sub(r"//[^\n]*", "", header.group(2)).strip()
with open(output, "w") as wrapper:
    wrapper.write(f"// Channel at TAPS = {taps}, written by scripts/taps_wrapper.py\n\n")
    wrapper.write(f"module rfdac_channel_taps{taps} (\n  {ports}\n);\n\n")
    wrapper.write(f"  rfdac_channel #(.TAPS({taps})) u_channel (.*);\n\nendmodule\n")
print(f"taps_wrapper: wrote {output}")

# ====================================================================
# other_enable.py : routed netlist with one gate copy on another enable
# ====================================================================
# The first gate copy takes the enable net of the path queue's read
# gate, which the fold must refuse.

import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
copy = re.search(r"sg13g2_slgcp_1 (\\\S+_split1 )\s*\(\.GATE\(([^)]*)\)", text)
other = re.search(r"sg13g2_slgcp_1 \\u_pathq\.u_read_gate\.u_cell\s*\(\.GATE\(([^)]*)\)", text)
if copy is None or other is None:
    sys.exit("other_enable: no gate copy or no read gate of the path queue")
start, end = copy.span(2)
with open(target, "w") as handle:
    handle.write(text[:start] + other.group(1) + text[end:])

# ============================================================================
# bank_spef_renamed.py : bank SPEF whose nets miss the bank netlist
# ============================================================================
# Flat timing must refuse this SPEF: every net of the bank is renamed, so the
# wires inside the banks get no parasitics, as with a SPEF from a stale
# database. A net named through the name map is renamed in the map.
import re
import sys

source, copy = sys.argv[1], sys.argv[2]

with open(source) as spef:
    lines = spef.readlines()

mapped = set()
for line in lines:
    match = re.match(r"^\*D_NET\s+\*(\d+)\s", line)
    if match:
        mapped.add(match.group(1))

with open(copy, "w") as renamed:
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and line.startswith("*") and not re.match(r"^\*\d+\s", line):
            in_map = False
        if in_map:
            match = re.match(r"^\*(\d+)\s+(\S+)", line)
            if match and match.group(1) in mapped:
                line = "*%s %s_stale\n" % (match.group(1), match.group(2))
        else:
            line = re.sub(r"^(\*D_NET\s+)([^*\s]\S*)", r"\1\2_stale", line)
        renamed.write(line)

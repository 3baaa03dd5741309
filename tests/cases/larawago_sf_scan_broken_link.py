# =============================================================================
# larawago_sf_scan_broken_link.py : top netlist with one scan link cut
# =============================================================================

# The flop in the middle of the top's chain 1 (scan_out[33]) gets its SI pin
# tied low, so the shift must report chain 33 and only chain 33.
# expect: chain 33: mismatch after shift
# expect: ^SCAN FAIL: chains 33$

import re
import sys

netlist, report, out = sys.argv[1:4]
CHAIN = 1

# ---------------------------------------------------------------------------
# Flop to cut
# ---------------------------------------------------------------------------

chains, current = {}, None
with open(report) as lines:
    for line in lines:
        heading = re.match(r"chain (\d+) length (\d+)", line)
        if heading:
            current = int(heading.group(1))
            chains[current] = []
        elif line.startswith("  ") and current is not None:
            chains[current].append(line.strip().replace("\\", ""))
if len(chains.get(CHAIN, [])) < 3:
    sys.exit(f"{report} has no chain {CHAIN} of three flops or more")
flop = chains[CHAIN][len(chains[CHAIN]) // 2]

# ---------------------------------------------------------------------------
# Cut
# ---------------------------------------------------------------------------

text = open(netlist).read()
header = re.search(r"\s\\?" + re.escape(flop) + r"\s*\(", text)
if not header:
    sys.exit(f"no instance {flop} in {netlist}")
end = text.index(");", header.end())
body = text[header.end():end]
cut, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
if count != 1:
    sys.exit(f"{flop} has {count} SI connections")
open(out, "w").write(text[:header.end()] + cut + text[end:])
print(f"cut the SI link of {flop}, flop {len(chains[CHAIN]) // 2} of top chain {CHAIN}")

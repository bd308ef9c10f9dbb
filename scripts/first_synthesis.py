#!/usr/bin/env python3
import sys

from cell_count import count

PLANNED = 16000

rows = []
for word in sys.argv[1:]:
    taps, netlist = word.split("=", 1)
    kinds = count(netlist)
    rows.append((int(taps), kinds["logic"], kinds["flop"], kinds["buffer"], kinds["tie"]))

print(f"{'TAPS':>4} {'logic cells':>11} {'flops':>6} {'buffers':>7} {'ties':>5} {'off 16,000':>10}")
for taps, logic, flops, buffers, ties in rows:
    print(f"{taps:>4} {logic:>11} {flops:>6} {buffers:>7} {ties:>5} {logic - PLANNED:>+10}")
best = min(rows, key=lambda row: abs(row[1] - PLANNED))
print(f"nearest {PLANNED}: TAPS = {best[0]} with {best[1]} logic cells")

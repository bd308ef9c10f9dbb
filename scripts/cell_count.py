#!/usr/bin/env python3
import collections
import re
import sys

KINDS = [
    ("macro", r"RM_IHPSG13_.*|sdt_head"),
    ("buffer", r"sg13g2_(buf|dlygate)\w*"),
    ("tie", r"sg13g2_tie(hi|lo)"),
    ("physical", r"sg13g2_(fill|decap|antenna)\w*"),
    ("flop", r"sg13g2_s?df\w*"),
    ("latch", r"sg13g2_dl[hl]\w*"),
    ("clock_gate", r"sg13g2_s?lgcp\w*"),
    ("gate", r"sg13g2_\w+"),
]


def count(path):
    text = open(path).read()
    body = text[text.index(");") :]
    cells = collections.Counter(re.findall(r"^\s*(\w+)\s+(?:#\(.*?\)\s*)?[\\\w$.\[\]]+\s*\(", body, re.M))
    kinds = collections.Counter()
    for cell, number in cells.items():
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        kind = next((name for name, pattern in KINDS if re.fullmatch(pattern, cell)), "unknown")
        kinds[kind] += number
    kinds["logic"] = kinds["flop"] + kinds["latch"] + kinds["clock_gate"] + kinds["gate"] + kinds["unknown"]
    return kinds


if __name__ == "__main__":
    kinds = count(sys.argv[1])
    print(" ".join(f"{name}={kinds[name]}" for name in ("logic", "flop", "latch", "clock_gate", "gate", "buffer", "tie", "macro", "unknown")))

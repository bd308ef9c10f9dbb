#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NUMBER = r"-?\d+\.\d+"
PATH = r"\S+"


class ReportError(Exception):
    pass


# The header, then each '## NAME' section in the given order, each after one
# blank line, and nothing after END.
def split_sections(path, names):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    lines = path.read_text().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    sections = {"header": []}
    order = []
    current = "header"
    for number, line in enumerate(lines, 1):
        if line.startswith("## "):
            name = line[3:]
            if name not in names:
                raise ReportError(f"{path}:{number}: unknown section '{name}'")
            if sections[current] and sections[current][-1][1] == "":
                sections[current].pop()
            else:
                raise ReportError(f"{path}:{number}: no blank line before section '{name}'")
            current = name
            order.append(name)
            sections[name] = []
            continue
        if current == "END":
            raise ReportError(f"{path}:{number}: text after the END section: {line}")
        sections[current].append((number, line))
    for name in names:
        if name not in sections:
            raise ReportError(f"{path}: section '{name}' is missing")
    if order != names:
        raise ReportError(f"{path}: sections in the order {order}, expected {names}")
    return sections


def match(path, entry, pattern):
    number, line = entry
    found = re.fullmatch(pattern, line)
    if not found:
        raise ReportError(f"{path}:{number}: unparsed line: {line}")
    return found


def header(path, entries, first, kinds, required):
    fields = {}
    if not entries:
        raise ReportError(f"{path}: the header is empty")
    fields["title"] = match(path, entries[0], first)
    for entry in entries[1:]:
        line = entry[1]
        for kind, pattern in kinds.items():
            found = re.fullmatch(pattern, line)
            if found:
                fields.setdefault(kind, []).append(found)
                break
        else:
            raise ReportError(f"{path}:{entry[0]}: unparsed line: {line}")
    for kind in required:
        if kind not in fields:
            raise ReportError(f"{path}: the header has no '{kind}' line")
    return fields


# TIMING
TIMING_SECTIONS = ["SUMMARY", "WORST setup PATHS", "WORST hold PATHS", "INTERFACES", "CLOCKS", "END"]


def check_timing(path, level=None, mode=None, corner=None, groups=None):
    sections = split_sections(path, TIMING_SECTIONS)
    head = header(
        path,
        sections["header"],
        rf"timing of (\S+), mode (\S+), corner (\S+)",
        {
            "database": rf"database ({PATH}), written [\d-]+ [\d:]+",
            "parasitics": rf"parasitics ({PATH})",
            "constraints": rf"constraints ({PATH})",
            "library": rf"library ({PATH})",
            "view": rf"partition view ({PATH}) for (.+)",
        },
        ["database", "parasitics", "constraints", "library"],
    )
    title = head["title"].groups()
    for expected, found, what in ((level, title[0], "level"), (mode, title[1], "mode"), (corner, title[2], "corner")):
        if expected is not None and expected != found:
            raise ReportError(f"{path}: {what} is {found}, expected {expected}")

    summary = {}
    patterns = {
        "setup_wns": rf"setup worst slack ({NUMBER}) ns",
        "setup_tns": rf"setup tns ({NUMBER}) ns",
        "hold_wns": rf"hold worst slack ({NUMBER}) ns",
        "hold_tns": rf"hold tns ({NUMBER}) ns",
    }
    entries = sections["SUMMARY"]
    if len(entries) != len(patterns):
        raise ReportError(f"{path}: the summary has {len(entries)} lines, expected {len(patterns)}")
    for entry, (key, pattern) in zip(entries, patterns.items()):
        summary[key] = float(match(path, entry, pattern).group(1))
    for check in ("setup", "hold"):
        worst, total = summary[f"{check}_wns"], summary[f"{check}_tns"]
        if total > 0 or (worst >= 0) != (total == 0) or (worst < 0 and total > worst + 0.0015):
            raise ReportError(f"{path}: {check} tns {total} ns does not fit worst slack {worst} ns")

    paths = {}
    for check in ("setup", "hold"):
        found = []
        entries = sections[f"WORST {check} PATHS"]
        if [line for _, line in entries] == ["no constrained path"]:
            paths[check] = found
            continue
        for entry in entries:
            line = entry[1]
            if line.startswith("path "):
                start = match(path, entry, rf"path (\d+) slack ({NUMBER}) ns from (\S+) \((\S+)\) to (\S+) \((\S+)\)")
                found.append({"rank": int(start.group(1)), "slack": float(start.group(2)),
                              "from": start.group(3), "to": start.group(5), "points": 0, "required": False})
            elif not found:
                raise ReportError(f"{path}:{entry[0]}: unparsed line: {line}")
            elif re.fullmatch(rf" +{NUMBER} ns required", line):
                found[-1]["required"] = True
            else:
                match(path, entry, rf" +{NUMBER} ns \S+ \(\S+\)")
                found[-1]["points"] += 1
        if not found or len(found) > 5:
            raise ReportError(f"{path}: {len(found)} worst {check} paths, expected 1 to 5")
        for rank, item in enumerate(found, 1):
            if item["rank"] != rank or not item["points"] or not item["required"]:
                raise ReportError(f"{path}: {check} path {rank} is incomplete")
        slacks = [item["slack"] for item in found]
        if slacks != sorted(slacks):
            raise ReportError(f"{path}: the {check} paths are not worst first")
        if abs(slacks[0] - summary[f"{check}_wns"]) > 0.0015:
            raise ReportError(f"{path}: worst {check} path {slacks[0]} ns against worst slack {summary[check + '_wns']} ns")
        paths[check] = found

    interfaces = {}
    side = r"(?:(setup|hold) (?:({NUMBER}) ns at (\S+)|unconstrained))".replace("{NUMBER}", NUMBER)
    for entry in sections["INTERFACES"]:
        line = entry[1]
        if re.fullmatch(r"\S+ matches no port", line):
            interfaces[line.split()[0]] = None
            continue
        found = match(path, entry, rf"(\S+) (inputs|outputs) \((\d+)\): {side}, {side}")
        group, direction = found.group(1), found.group(2)
        for check, slack in ((found.group(4), found.group(5)), (found.group(7), found.group(8))):
            if slack is not None:
                slack = float(slack)
                if slack < summary[f"{check}_wns"] - 0.0015:
                    raise ReportError(f"{path}:{entry[0]}: {group} {check} slack {slack} ns below the worst slack")
            interfaces.setdefault(group, {})[(direction, check)] = slack
    if groups is not None:
        for group in groups:
            if group not in interfaces:
                raise ReportError(f"{path}: the interfaces have no line for port group {group}")

    clocks = {}
    for entry in sections["CLOCKS"]:
        if re.fullmatch(r"\S+ reaches no register", entry[1]):
            continue
        found = match(path, entry, rf"(\S+) insertion ({NUMBER}) to ({NUMBER}) ns, spread ({NUMBER}) ns, "
                                   rf"setup skew ({NUMBER}|none) ns, hold skew ({NUMBER}|none) ns")
        clocks[found.group(1)] = {"early": float(found.group(2)), "late": float(found.group(3)),
                                  "spread": float(found.group(4)), "setup_skew": found.group(5),
                                  "hold_skew": found.group(6)}
    if not clocks:
        raise ReportError(f"{path}: no clock reaches a register")
    if sections["END"]:
        raise ReportError(f"{path}: text after the END section")
    return {"summary": summary, "paths": paths, "interfaces": interfaces, "clocks": clocks,
            "views": [view.group(1) for view in head.get("view", [])]}


# POWER AND IR DROP
POWER_SECTIONS = ["POWER BY GROUP", "IR DROP", "END"]
POWER_GROUPS = ["clock", "registers", "combinational", "macros", "pads"]


def check_power(path, level=None):
    sections = split_sections(path, POWER_SECTIONS)
    head = header(
        path,
        sections["header"],
        r"power and static IR drop of (\S+), mode (\S+), typical corner",
        {
            "database": rf"database ({PATH}), written [\d-]+ [\d:]+",
            "parasitics": rf"parasitics ({PATH})",
            "constraints": rf"constraints ({PATH})",
            "library": rf"library ({PATH})",
            "activity": rf"activity ({PATH}), written ([\d-]+ [\d:]+)",
            "coverage": rf"activity of (\d+) names, (\d+) found in the design, (\d+) of (\d+) cell pins annotated \(({NUMBER})%\)",
            "partitions": rf"partitions (.+) at ({NUMBER}) mW each, from ({PATH})",
        },
        ["database", "parasitics", "constraints", "library", "activity", "coverage"],
    )
    if level is not None and head["title"].group(1) != level:
        raise ReportError(f"{path}: level is {head['title'].group(1)}, expected {level}")

    entries = sections["POWER BY GROUP"]
    if not entries:
        raise ReportError(f"{path}: the power table is empty")
    match(path, entries[0], r"group +internal_mw +switching_mw +leakage_mw +total_mw +share_pct")
    rows = {}
    for entry in entries[1:]:
        found = match(path, entry, rf"(\S+) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER})")
        rows[found.group(1)] = [float(value) for value in found.groups()[1:]]
    expected = POWER_GROUPS + (["partitions"] if "partitions" in head else []) + ["total"]
    if list(rows) != expected:
        raise ReportError(f"{path}: power groups {list(rows)}, expected {expected}")
    total = sum(rows[name][3] for name in expected[:-1])
    if abs(total - rows["total"][3]) > 0.001 * max(1.0, total):
        raise ReportError(f"{path}: the groups add up to {total:.4f} mW, the total says {rows['total'][3]:.4f}")
    if rows["total"][3] <= 0:
        raise ReportError(f"{path}: no power")

    entries = sections["IR DROP"]
    if len(entries) != 2 + 3 * 2:
        raise ReportError(f"{path}: the IR section has {len(entries)} lines, expected 8")
    supply = match(path, entries[0], rf"supply ({NUMBER}) V, limit ({NUMBER})% a rail at the workload's power, "
                                     rf"so ({NUMBER})% at 1.25 times it")
    match(path, entries[1], rf"die {NUMBER} {NUMBER} {NUMBER} {NUMBER} um")
    rails = {}
    for index, rail in enumerate(("VDD", "VSS")):
        sources, drop, worst = entries[2 + 3 * index : 5 + 3 * index]
        sources = match(path, sources, rf"{rail} sources (.+)")
        drop = match(path, drop, rf"{rail} worst drop ({NUMBER}) mV \(({NUMBER})%\), ({NUMBER})% at 1.25 times the power, "
                                 rf"mean ({NUMBER}) mV over (\d+) pins, (within|over) the limit")
        worst = match(path, worst, rf"{rail} worst instance (\S+) \((\S+)\) at \(({NUMBER}), ({NUMBER})\) um")
        percent = float(drop.group(2))
        if abs(percent - 100.0 * float(drop.group(1)) / 1000.0 / float(supply.group(1))) > 0.002:
            raise ReportError(f"{path}: {rail} drop in mV and in percent disagree")
        if (percent <= float(supply.group(2))) != (drop.group(6) == "within"):
            raise ReportError(f"{path}: {rail} verdict '{drop.group(6)}' disagrees with {percent}%")
        rails[rail] = {"mv": float(drop.group(1)), "pct": percent, "pct_125": float(drop.group(3)),
                       "verdict": drop.group(6), "instance": worst.group(1), "cell": worst.group(2),
                       "x": float(worst.group(3)), "y": float(worst.group(4)), "sources": sources.group(1)}
    if sections["END"]:
        raise ReportError(f"{path}: text after the END section")
    coverage = head["coverage"][0]
    partition = Path(head["partitions"][0].group(3)) if "partitions" in head else None
    return {"rows": rows, "rails": rails, "limit": float(supply.group(2)), "partition": partition,
            "activity": head["activity"][0].group(1), "activity_date": head["activity"][0].group(2),
            "coverage": float(coverage.group(5)), "names": int(coverage.group(1)), "found": int(coverage.group(2))}


# POWER AND CLOCK BASELINE
BASELINE_SECTIONS = ["POWER AT TYPICAL", "CLOCK TREE AT SLOW", "REGISTER BITS", "MULTIPLEXED GROUPS", "END"]
BASELINE_GROUPS = ["clock_network", "registers", "clock_gates", "logic", "srams"]
CLOCK_LINES = ["insertion", "path skew", "report_clock_skew", "levels", "wire", "cells total"]


def near(first, second, tolerance):
    return abs(first - second) <= tolerance


def check_baseline(path, level=None):
    sections = split_sections(path, BASELINE_SECTIONS)
    head = header(
        path,
        sections["header"],
        r"power and clock baseline of (\S+), mode (\S+)",
        {
            "database": rf"database ({PATH}), written [\d-]+ [\d:]+",
            "parasitics": rf"parasitics ({PATH}), written [\d-]+ [\d:]+",
            "constraints": rf"constraints ({PATH})",
            "library": rf"library (typ|slow) ({PATH}), written [\d-]+ [\d:]+",
            "activity": rf"activity ({PATH}), written ([\d-]+ [\d:]+)",
            "coverage": rf"activity of (\d+) names, (\d+) found in the design, (\d+) of (\d+) cell pins annotated \(({NUMBER})%\)",
            "partitions": rf"partitions (.+) at ({NUMBER}) mW each, from ({PATH}), written [\d-]+ [\d:]+",
        },
        ["database", "parasitics", "constraints", "library", "activity", "coverage"],
    )
    if level is not None and head["title"].group(1) != level:
        raise ReportError(f"{path}: level is {head['title'].group(1)}, expected {level}")
    corners = {found.group(1) for found in head["library"]}
    if corners != {"typ", "slow"}:
        raise ReportError(f"{path}: libraries of {sorted(corners)}, expected typ and slow")

    # Every row adds up across, every column down, and the level's own rows
    # to the timer's total of the same session.
    entries = sections["POWER AT TYPICAL"]
    if len(entries) < 3:
        raise ReportError(f"{path}: the power section is cut short")
    match(path, entries[0], r"group +cells +internal_mw +switching_mw +leakage_mw +total_mw +share_pct")
    rows = {}
    lines = {}
    for entry in entries[1:-2]:
        found = match(path, entry, rf"(\S+) +(\d+) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER}) +({NUMBER})")
        name = found.group(1)
        rows[name] = [int(found.group(2))] + [float(value) for value in found.groups()[2:]]
        lines[name] = entry[0]
        cells, internal, switching, leakage, total, share = rows[name]
        # The partitions row is a count times figures rounded in another report.
        rounding = 0.00025 * (1 + (rows["partitions"][0] if "partitions" in rows else 0))
        if not near(internal + switching + leakage, total, rounding):
            raise ReportError(f"{path}:{entry[0]}: {name} internal, switching and leakage add up to "
                              f"{internal + switching + leakage:.4f} mW, the row says {total:.4f} mW")
    own = BASELINE_GROUPS + (["partition_nets"] if "partition_nets" in rows else [])
    expected = own + (["partitions"] if "partitions" in head else []) + ["total"]
    if list(rows) != expected:
        raise ReportError(f"{path}: power groups {list(rows)}, expected {expected}")
    parts = expected[:-1]
    if sum(rows[name][0] for name in parts) != rows["total"][0]:
        raise ReportError(f"{path}:{lines['total']}: the cells of the groups do not add up to the total")
    for column, label in ((1, "internal"), (2, "switching"), (3, "leakage"), (4, "total")):
        summed = sum(rows[name][column] for name in parts)
        if not near(summed, rows["total"][column], 0.0001 * len(parts) + 0.00005):
            raise ReportError(f"{path}:{lines['total']}: the groups' {label} power adds up to {summed:.4f} mW, "
                              f"the total says {rows['total'][column]:.4f} mW")
    if rows["total"][4] <= 0:
        raise ReportError(f"{path}: no power")
    if not near(sum(rows[name][5] for name in parts), 100.0, 0.05 * len(parts)):
        raise ReportError(f"{path}: the shares do not add up to 100%")
    timer = match(path, entries[-2], rf"timer total ({NUMBER}) mW for the level's own cells: internal ({NUMBER}), "
                                     rf"switching ({NUMBER}), leakage ({NUMBER}) mW")
    for column, label in ((4, "total"), (1, "internal"), (2, "switching"), (3, "leakage")):
        summed = sum(rows[name][column] for name in own)
        figure = float(timer.group(1 if column == 4 else column + 1))
        if not near(summed, figure, 0.0001 * len(own) + 0.00005):
            raise ReportError(f"{path}:{entries[-2][0]}: the level's own groups give {summed:.4f} mW of {label} power, "
                              f"the timer {figure:.4f} mW")
    groups = match(path, entries[-1], rf"timer groups clock ({NUMBER}), sequential ({NUMBER}), "
                                      rf"combinational ({NUMBER}), macro ({NUMBER}) mW")
    if not near(sum(float(value) for value in groups.groups()), float(timer.group(1)), 0.001):
        raise ReportError(f"{path}:{entries[-1][0]}: the timer's groups do not add up to its total")
    if "partitions" in head:
        each = float(head["partitions"][0].group(2))
        count = len(head["partitions"][0].group(1).split(", "))
        if rows["partitions"][0] != count or not near(rows["partitions"][4], each * count, 0.0001 * count + 0.00005):
            raise ReportError(f"{path}:{lines['partitions']}: the partitions row is not {count} times {each} mW")
        source = Path(head["partitions"][0].group(3))
        if source.is_file():
            inner = check_baseline(source)
            if not near(inner["rows"]["total"][4], each, 0.00005):
                raise ReportError(f"{path}: the partitions count at {each} mW each, {source} gives "
                                  f"{inner['rows']['total'][4]:.4f} mW")

    clocks = {}
    patterns = {
        "insertion": rf"(\S+) insertion ({NUMBER}) mean ({NUMBER}) to ({NUMBER}) ns at (\d+) register and (\d+) "
                     rf"SRAM clock pins, spread ({NUMBER}) ns",
        "partition pins": rf"(\S+) partition clock pins (\d+), arrival ({NUMBER}) mean ({NUMBER}) to ({NUMBER}) ns, "
                          rf"without the partitions' own tree",
        "path skew": rf"(\S+) path skew (?:({NUMBER}) to ({NUMBER}) ns over (\d+) register paths|none, no register path "
                     rf"within the clock)",
        "report_clock_skew": rf"(\S+) report_clock_skew setup ({NUMBER}|none) ns",
        "levels": r"(\S+) levels (\d+) from the source to the deepest register or SRAM",
        "wire": rf"(\S+) wire ({NUMBER}) um on (\d+) of (\d+) nets",
        "cells total": rf"(\S+) cells total (\d+) area ({NUMBER}) um2",
        "cells": rf"(\S+) cells (\S+) (\d+) area ({NUMBER}) um2",
    }
    for entry in sections["CLOCK TREE AT SLOW"]:
        if re.fullmatch(r"\S+ reaches no register", entry[1]):
            continue
        for kind, pattern in patterns.items():
            found = re.fullmatch(pattern, entry[1])
            if found:
                break
        else:
            raise ReportError(f"{path}:{entry[0]}: unparsed line: {entry[1]}")
        clock = clocks.setdefault(found.group(1), {"cells": []})
        if kind == "cells":
            clock["cells"].append((int(found.group(3)), float(found.group(4))))
            continue
        if kind in clock:
            raise ReportError(f"{path}:{entry[0]}: a second {kind} line for {found.group(1)}")
        clock[kind] = (entry[0], found)
    if not clocks:
        raise ReportError(f"{path}: no clock reaches a register")
    for name, clock in clocks.items():
        for kind in CLOCK_LINES:
            if kind not in clock:
                raise ReportError(f"{path}: clock {name} has no {kind} line")
        number, found = clock["insertion"]
        early, mean, late, spread = (float(found.group(index)) for index in (2, 3, 4, 7))
        if not early <= mean <= late or not near(late - early, spread, 0.0015):
            raise ReportError(f"{path}:{number}: the insertion figures of {name} do not fit together")
        number, found = clock["wire"]
        if int(found.group(3)) > int(found.group(4)) or (float(found.group(2)) > 0) != (int(found.group(3)) > 0):
            raise ReportError(f"{path}:{number}: the routed wire of {name} does not fit its nets")
        number, found = clock["cells total"]
        count = sum(cells for cells, _ in clock["cells"])
        area = sum(area for _, area in clock["cells"])
        if count != int(found.group(2)) or not near(area, float(found.group(3)), 0.01 * max(1, len(clock["cells"]))):
            raise ReportError(f"{path}:{number}: the cells of {name} add up to {count} and {area:.2f} um2")
        if count and int(clock["levels"][1].group(2)) == 0:
            raise ReportError(f"{path}: {name} has cells but no level")

    entries = sections["REGISTER BITS"]
    if [line for _, line in entries] == ["no register"]:
        bits = {}
    else:
        if len(entries) != 6:
            raise ReportError(f"{path}: the register section has {len(entries)} lines, expected 6")
        total = int(match(path, entries[0], r"registers (\d+) bits, (\d+) latches among them").group(1))
        bits = {"registers": total}
        for entry, key in zip(entries[1:5], ("gate", "multiplexer", "both", "neither")):
            label = {"gate": "a clock gate", "multiplexer": "an enable multiplexer", "both": "both",
                     "neither": "neither"}[key]
            found = match(path, entry, rf"behind {label} (\d+) bits \(({NUMBER})%\)")
            bits[key] = int(found.group(1))
            if total and not near(100.0 * bits[key] / total, float(found.group(2)), 0.051):
                raise ReportError(f"{path}:{entry[0]}: {bits[key]} of {total} bits is not {found.group(2)}%")
        match(path, entries[5], r"enable multiplexers looked for within \d+ levels, \d+ cells and \d+ inputs of D")
        if bits["both"] > min(bits["gate"], bits["multiplexer"]) or \
                bits["neither"] != total - bits["gate"] - bits["multiplexer"] + bits["both"]:
            raise ReportError(f"{path}: the register bits do not add up")

    entries = sections["MULTIPLEXED GROUPS"]
    if not entries:
        raise ReportError(f"{path}: the multiplexed groups section is empty")
    groups = {}
    for entry in entries[:-1]:
        found = match(path, entry, r"(\S+) (\d+) bits")
        if int(found.group(2)) < 32 or found.group(1) in groups:
            raise ReportError(f"{path}:{entry[0]}: group {found.group(1)} is listed twice or under 32 bits")
        groups[found.group(1)] = int(found.group(2))
    listed = int(match(path, entries[-1], r"(\d+) groups of 32 bits or more").group(1))
    if listed != len(groups):
        raise ReportError(f"{path}:{entries[-1][0]}: {len(groups)} groups listed, the count says {listed}")
    if bits and sum(groups.values()) > bits["multiplexer"] - bits["both"]:
        raise ReportError(f"{path}: the groups hold more bits than stand behind a multiplexer alone")
    if sections["END"]:
        raise ReportError(f"{path}: text after the END section")
    return {"rows": rows, "clocks": clocks, "bits": bits, "groups": groups}


def check_picture(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    data = path.read_bytes()
    if not data.startswith(b"\x89PNG\r\n\x1a\n"):
        raise ReportError(f"{path} is no PNG")
    if len(data) > 300 * 1024:
        raise ReportError(f"{path} is {len(data) // 1024} KB, over 300 KB")


def port_groups(config):
    found = re.search(r"^set report_port_groups \{(.*)\}$", config.read_text(), re.MULTILINE)
    if not found:
        raise ReportError(f"{config} lists no port groups")
    return re.findall(r"\{([^}]*)\}", found.group(1))


# SUMMARY
def summarize(levels, modes, corners):
    lines = ["Shimla-SDT layout reports", ""]
    powers = {}
    for level, folder in levels:
        groups = port_groups(folder / "config.tcl")
        timing = {}
        for mode in modes:
            for corner in corners:
                timing[mode, corner] = check_timing(folder / f"timing_{mode}_{corner}.rpt", level, mode, corner, groups)
        power = check_power(folder / "power.rpt", level)
        powers[(folder / "power.rpt").resolve()] = power
        check_picture(folder / "ir_map.png")

        views = sorted({view for result in timing.values() for view in result["views"]})
        lines.append(f"{level}")
        if views:
            lines.append(f"  partitions timed through their views: {', '.join(views)}")
        lines.append(f"  {'mode':8} {'corner':6} {'setup_wns':>9} {'setup_tns':>9} {'hold_wns':>9} {'hold_tns':>9}")
        for (mode, corner), result in timing.items():
            figures = result["summary"]
            lines.append(f"  {mode:8} {corner:6} {figures['setup_wns']:9.3f} {figures['setup_tns']:9.3f} "
                         f"{figures['hold_wns']:9.3f} {figures['hold_tns']:9.3f}")
        for check in ("setup", "hold"):
            worst = None
            for (mode, corner), result in timing.items():
                for group, sides in result["interfaces"].items():
                    for (direction, kind), slack in (sides or {}).items():
                        if kind == check and slack is not None and (worst is None or slack < worst[0]):
                            worst = (slack, group, direction, mode, corner)
            if worst:
                lines.append(f"  worst interface {check}: {worst[0]:.3f} ns, {worst[1]} {worst[2]}, {worst[3]} {worst[4]}")
        for corner in corners:
            for name, clock in timing[modes[0], corner]["clocks"].items():
                lines.append(f"  {name} at {corner} ({modes[0]}): insertion {clock['early']:.3f} to {clock['late']:.3f} ns, "
                             f"setup skew {clock['setup_skew']} ns, hold skew {clock['hold_skew']} ns")
        rows = power["rows"]
        groups_text = ", ".join(f"{name} {rows[name][3]:.2f}" for name in rows if name not in ("total", "pads"))
        lines.append(f"  power at typical on the workload: {rows['total'][3]:.2f} mW ({groups_text} mW), "
                     f"activity {power['coverage']:.2f}% of pins from {power['activity']}")
        for rail, figures in power["rails"].items():
            lines.append(f"  {rail} static drop {figures['mv']:.3f} mV, {figures['pct']:.3f}% "
                         f"({figures['pct_125']:.3f}% at 1.25 times), limit {power['limit']}%, {figures['verdict']}; "
                         f"worst at {figures['instance']} ({figures['x']:.1f}, {figures['y']:.1f}) um")

        # The drops of the levels add, so the block's own is the top's plus the partition's.
        inner = powers.get(power["partition"].resolve()) if power["partition"] else None
        if inner:
            budget = power["limit"] + inner["limit"]
            for rail, figures in power["rails"].items():
                both = figures["pct"] + inner["rails"][rail]["pct"]
                lines.append(f"  {rail} drop with the partition's own: {both:.3f}% ({1.25 * both:.3f}% at 1.25 times), "
                             f"budget {budget:.1f}% ({1.25 * budget:.1f}% at 1.25 times)")
        lines.append("")
    return "\n".join(lines)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
single = commands.add_parser("timing")
single.add_argument("reports", nargs="+", type=Path)
baseline = commands.add_parser("baseline")
baseline.add_argument("--level")
baseline.add_argument("reports", nargs="+", type=Path)
whole = commands.add_parser("summary")
whole.add_argument("--modes", nargs="+", required=True)
whole.add_argument("--corners", nargs="+", required=True)
whole.add_argument("--out", type=Path, required=True)
whole.add_argument("levels", nargs="+")
arguments = parser.parse_args()

try:
    if arguments.command == "timing":
        for report in arguments.reports:
            result = check_timing(report)
            print(f"{report}: setup {result['summary']['setup_wns']:.3f} ns, hold {result['summary']['hold_wns']:.3f} ns")
    elif arguments.command == "baseline":
        for report in arguments.reports:
            result = check_baseline(report, arguments.level)
            print(f"{report}: {result['rows']['total'][4]:.4f} mW, clocks {', '.join(result['clocks'])}")
    else:
        levels = []
        for item in arguments.levels:
            level, _, folder = item.partition("=")
            levels.append((level, Path(folder)))
        text = summarize(levels, arguments.modes, arguments.corners)
        arguments.out.write_text(text)
        print(text, end="")
except ReportError as error:
    print(f"REPORT FAIL {error}", file=sys.stderr)
    sys.exit(1)

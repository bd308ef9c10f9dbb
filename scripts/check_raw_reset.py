#!/usr/bin/env python3
import argparse
import fnmatch
import sys

import check_sram_reset as netlist


def main():
    parser = argparse.ArgumentParser(
        description="Fail where a reset port clears, through logic alone, a register that the "
                    "allowed list does not name.")
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file of the cells or macros, once a file")
    parser.add_argument("--partition", action="append", default=[],
                        help="netlist of a partition that the netlist holds as a black box")
    parser.add_argument("--port", required=True, help="the reset port")
    parser.add_argument("--allow", action="append", required=True,
                        help="register that the port may clear, as a pattern on its name")
    arguments = parser.parse_args()

    try:
        # Functional mode: with test_mode at 0 the synchronizers' bypass drops out.
        constants = {"test_mode": "0"}
        cells = netlist.liberty_cells(arguments.liberty)
        partitions = {}
        for path in arguments.partition:
            partition = netlist.load(path, cells, {}, constants, set())
            netlist.summarize_partition(partition)
            partitions[partition.module["name"]] = partition
        design = netlist.load(arguments.netlist, cells, partitions, constants, set())
        if arguments.port not in design.module["ports"]:
            raise netlist.CheckError(f"{arguments.netlist}: no port {arguments.port}")

        memo = {}
        cleared = []
        for instance, (cell, pins) in sorted(design.instances.items()):
            if cell in design.partitions or not design.cells[cell]["sequential"]:
                continue
            for pin in design.active_async_pins(instance):
                sources = design.fan_in(pins[pin], memo)
                if any(source[0] == "port" and source[1] == arguments.port for source in sources):
                    cleared.append(netlist.register_name(instance))
                    break
    except netlist.CheckError as error:
        print(f"ERROR: {error}")
        return 1

    if not cleared:
        print(f"ERROR: {arguments.port} clears no register")
        return 1
    unlisted = [name for name in cleared
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.allow)]
    for name in unlisted:
        print(f"FAIL: {arguments.port} clears {name}, which no allowed pattern names")
    print(f"{design.module['name']}: {arguments.port} clears {len(cleared)} registers: {', '.join(cleared)}")
    if unlisted:
        return 1
    print(f"PASS: {arguments.port} clears only the allowed registers")
    return 0


if __name__ == "__main__":
    sys.exit(main())

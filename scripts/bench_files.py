#!/usr/bin/env python3
import glob
import json
import os
import sys

design = json.load(open(sys.argv[1]))
bench = sys.argv[2:] or design["bench"]["files"]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
models = [f"{kit}/sg13g2_sram/verilog/{name}.v" for name in design["macros"] if name.startswith("RM_IHPSG13_")]
models += [f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{kit}/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
models += sorted(glob.glob("tb/models/*.v"))
for name in models + design["files"] + bench:
    print(name)

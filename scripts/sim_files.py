#!/usr/bin/env python3
# Simulation file list

import json
import os
import sys

design = json.load(open(sys.argv[1]))
top_files = sys.argv[2:]
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")

# Write the kit's SRAM models, the clock-gate and tie models, the RTL and the bench
# A netlist's design names the kit's cell and SRAM models it runs on, in place of these.
if "models" in design:
    lines = list(design["models"])
else:
    lines = ["+define+FUNCTIONAL"]
    lines += [os.path.join(sram, name) for name in (
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
        "RM_IHPSG13_2P_256x16_c2_bm_bist.v")]
    lines += ["tb/models/sg13g2_slgcp_1.sv", "tb/models/sg13g2_tiehi.sv", "tb/models/sg13g2_tielo.sv"]
lines += design["files"]
lines += top_files
print("\n".join(lines))

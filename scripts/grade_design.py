# ============================================================================
# grade_design.py             design description of a speed grade
# ============================================================================

# python3 scripts/grade_design.py DESIGN PERIOD_NS OUT
#
# Writes OUT, a copy of DESIGN with the period and target of clk_core set to
# PERIOD_NS, so that the bench and the power workload of a grade run at its
# core period. Nothing else changes, and every path stays relative to the
# project's root.

import json
import sys

design_path, period, out_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
with open(design_path) as handle:
    design = json.load(handle)

cores = [clock for clock in design["clocks"] if clock["port"] == "clk_core"]
if len(cores) != 1:
    sys.exit("grade_design: no single clk_core in " + design_path)
cores[0]["period_ns"] = period
cores[0]["target_ns"] = period

with open(out_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

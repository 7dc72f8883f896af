include = "signoff/aln_tile.limits.toml"
name = "aln_tile-eco1"
design = "build/eco1/src/designs/aln_tile.json"

[files]
synth = "build/eco1/aln_tile/synth/aln_tile.v"
def = "build/eco1/aln_tile/6_final.def"
gds = "build/eco1/aln_tile/aln_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/aln_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aln_tile.shift.sdc"]

# Port budgets of the tile, from its constraints: half the period to the top on the
# broadcast, 600 ps to the top on the read-out, and the top's 4 ns in shift.
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "sc_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Full load is the workload run's span from its first slot to its last capture.
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

# The ECO starts from the released routed tile: tie cells and repair buffers are
# added, and nothing that the layout had moves.
[frozen]
start = "build/aln_tile/6_final.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 171

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

include = "signoff/aln_tile_1200.limits.toml"
design = "build/grade/src/designs/aln_tile.json"

[files]
synth = "build/grade/aln_tile/synth/aln_tile.v"
def = "build/grade/aln_tile/6_final.def"
gds = "build/grade/aln_tile/aln_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/aln_tile_1200.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aln_tile.shift.sdc"]

# Port budgets of the tile, from its constraints: half the period to the top on the
# broadcast, 525 ps to the top on the read-out, and the top's 4 ns in shift.
[[timing.port]]
name = "bc_*"
modes = ["func"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = "sc_*"
modes = ["func"]
input_ns = [0.0, 0.525]
output_ns = [0.0, 0.525]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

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

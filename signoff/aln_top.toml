include = "signoff/aln_top.limits.toml"
design = "design.json"

[files]
synth = "build/aln_top/synth/aln_top.v"
def = "build/aln_top/3_place.def"

[[mode]]
name = "func"
sdc = ["constraints/aln_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aln_top.shift.sdc"]

# Budgets the specification leaves to the project: the scan ports in the
# functional mode (100 ps outside, the scan enable's trees across the die and in
# the tiles taking the rest) and every other port in shift (the scan ports' 4 ns).
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "aln_tile"
lef = "build/aln_tile/aln_tile.lef"
gds = "build/aln_tile/aln_tile.gds"
lib = { slow = "build/aln_tile/aln_tile_slow.lib", typical = "build/aln_tile/aln_tile_typical.lib", fast = "build/aln_tile/aln_tile_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.update_toggle"]
reason = "the ring's update toggle reaches the core through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.holding"]
reason = "the core copies the holding register only after the synchronized toggle has changed, and the ring holds it for at least four ring cycles"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, each through its own reset synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and stitched by location after global placement"

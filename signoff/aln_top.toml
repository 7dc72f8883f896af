include = "signoff/aln_top.limits.toml"
design = "design.json"

[files]
synth = "build/aln_top/synth/aln_top.v"
def = "build/aln_top/6_final.def"
gds = "build/aln_top/aln_top.gds"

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

# Flip-chip bumps with 16 um pads on a 43.2 um grid (every second M9 strap
# pair, rows from y = 21.6 um), VDD and VSS alternating in both directions, none
# over the notch. Each pad lands on the M9 strap of its own net, which it feeds
# at three points along its width.
[power]
sources.VDD = [
  ["M9", 21.56, 15.6], ["M9", 21.56, 21.6], ["M9", 21.56, 27.6],
  ["M9", 107.96, 15.6], ["M9", 107.96, 21.6], ["M9", 107.96, 27.6],
  ["M9", 194.36, 15.6], ["M9", 194.36, 21.6], ["M9", 194.36, 27.6],
  ["M9", 280.76, 15.6], ["M9", 280.76, 21.6], ["M9", 280.76, 27.6],
  ["M9", 367.16, 15.6], ["M9", 367.16, 21.6], ["M9", 367.16, 27.6],
  ["M9", 453.56, 15.6], ["M9", 453.56, 21.6], ["M9", 453.56, 27.6],
  ["M9", 64.76, 58.8], ["M9", 64.76, 64.8], ["M9", 64.76, 70.8],
  ["M9", 151.16, 58.8], ["M9", 151.16, 64.8], ["M9", 151.16, 70.8],
  ["M9", 237.56, 58.8], ["M9", 237.56, 64.8], ["M9", 237.56, 70.8],
  ["M9", 323.96, 58.8], ["M9", 323.96, 64.8], ["M9", 323.96, 70.8],
  ["M9", 410.36, 58.8], ["M9", 410.36, 64.8], ["M9", 410.36, 70.8],
  ["M9", 496.76, 58.8], ["M9", 496.76, 64.8], ["M9", 496.76, 70.8],
  ["M9", 21.56, 102.0], ["M9", 21.56, 108.0], ["M9", 21.56, 114.0],
  ["M9", 107.96, 102.0], ["M9", 107.96, 108.0], ["M9", 107.96, 114.0],
  ["M9", 194.36, 102.0], ["M9", 194.36, 108.0], ["M9", 194.36, 114.0],
  ["M9", 280.76, 102.0], ["M9", 280.76, 108.0], ["M9", 280.76, 114.0],
  ["M9", 367.16, 102.0], ["M9", 367.16, 108.0], ["M9", 367.16, 114.0],
  ["M9", 453.56, 102.0], ["M9", 453.56, 108.0], ["M9", 453.56, 114.0],
  ["M9", 64.76, 145.2], ["M9", 64.76, 151.2], ["M9", 64.76, 157.2],
  ["M9", 151.16, 145.2], ["M9", 151.16, 151.2], ["M9", 151.16, 157.2],
  ["M9", 237.56, 145.2], ["M9", 237.56, 151.2], ["M9", 237.56, 157.2],
  ["M9", 21.56, 188.4], ["M9", 21.56, 194.4], ["M9", 21.56, 200.4],
  ["M9", 107.96, 188.4], ["M9", 107.96, 194.4], ["M9", 107.96, 200.4],
  ["M9", 194.36, 188.4], ["M9", 194.36, 194.4], ["M9", 194.36, 200.4],
  ["M9", 280.76, 188.4], ["M9", 280.76, 194.4], ["M9", 280.76, 200.4],
]
sources.VSS = [
  ["M9", 61.56, 15.6], ["M9", 61.56, 21.6], ["M9", 61.56, 27.6],
  ["M9", 147.96, 15.6], ["M9", 147.96, 21.6], ["M9", 147.96, 27.6],
  ["M9", 234.36, 15.6], ["M9", 234.36, 21.6], ["M9", 234.36, 27.6],
  ["M9", 320.76, 15.6], ["M9", 320.76, 21.6], ["M9", 320.76, 27.6],
  ["M9", 407.16, 15.6], ["M9", 407.16, 21.6], ["M9", 407.16, 27.6],
  ["M9", 493.56, 15.6], ["M9", 493.56, 21.6], ["M9", 493.56, 27.6],
  ["M9", 18.36, 58.8], ["M9", 18.36, 64.8], ["M9", 18.36, 70.8],
  ["M9", 104.76, 58.8], ["M9", 104.76, 64.8], ["M9", 104.76, 70.8],
  ["M9", 191.16, 58.8], ["M9", 191.16, 64.8], ["M9", 191.16, 70.8],
  ["M9", 277.56, 58.8], ["M9", 277.56, 64.8], ["M9", 277.56, 70.8],
  ["M9", 363.96, 58.8], ["M9", 363.96, 64.8], ["M9", 363.96, 70.8],
  ["M9", 450.36, 58.8], ["M9", 450.36, 64.8], ["M9", 450.36, 70.8],
  ["M9", 61.56, 102.0], ["M9", 61.56, 108.0], ["M9", 61.56, 114.0],
  ["M9", 147.96, 102.0], ["M9", 147.96, 108.0], ["M9", 147.96, 114.0],
  ["M9", 234.36, 102.0], ["M9", 234.36, 108.0], ["M9", 234.36, 114.0],
  ["M9", 320.76, 102.0], ["M9", 320.76, 108.0], ["M9", 320.76, 114.0],
  ["M9", 407.16, 102.0], ["M9", 407.16, 108.0], ["M9", 407.16, 114.0],
  ["M9", 493.56, 102.0], ["M9", 493.56, 108.0], ["M9", 493.56, 114.0],
  ["M9", 18.36, 145.2], ["M9", 18.36, 151.2], ["M9", 18.36, 157.2],
  ["M9", 104.76, 145.2], ["M9", 104.76, 151.2], ["M9", 104.76, 157.2],
  ["M9", 191.16, 145.2], ["M9", 191.16, 151.2], ["M9", 191.16, 157.2],
  ["M9", 277.56, 145.2], ["M9", 277.56, 151.2], ["M9", 277.56, 157.2],
  ["M9", 61.56, 188.4], ["M9", 61.56, 194.4], ["M9", 61.56, 200.4],
  ["M9", 147.96, 188.4], ["M9", 147.96, 194.4], ["M9", 147.96, 200.4],
  ["M9", 234.36, 188.4], ["M9", 234.36, 194.4], ["M9", 234.36, 200.4],
]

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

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

# Flip-chip bumps with 16 um pads on a 43.2 um grid, VDD and VSS alternating in
# both directions, none over the notch. Each pad is centred between two M9
# straps of its own net and between two M8 straps of that net, and feeds both
# M9 straps at the two M8 crossings and midway between them.
[power]
sources.VDD = [
  ["M9", 13.46, 8.06], ["M9", 13.46, 13.46], ["M9", 13.46, 18.86], ["M9", 24.26, 8.06], ["M9", 24.26, 13.46], ["M9", 24.26, 18.86],
  ["M9", 99.86, 8.06], ["M9", 99.86, 13.46], ["M9", 99.86, 18.86], ["M9", 110.66, 8.06], ["M9", 110.66, 13.46], ["M9", 110.66, 18.86],
  ["M9", 186.26, 8.06], ["M9", 186.26, 13.46], ["M9", 186.26, 18.86], ["M9", 197.06, 8.06], ["M9", 197.06, 13.46], ["M9", 197.06, 18.86],
  ["M9", 272.66, 8.06], ["M9", 272.66, 13.46], ["M9", 272.66, 18.86], ["M9", 283.46, 8.06], ["M9", 283.46, 13.46], ["M9", 283.46, 18.86],
  ["M9", 359.06, 8.06], ["M9", 359.06, 13.46], ["M9", 359.06, 18.86], ["M9", 369.86, 8.06], ["M9", 369.86, 13.46], ["M9", 369.86, 18.86],
  ["M9", 445.46, 8.06], ["M9", 445.46, 13.46], ["M9", 445.46, 18.86], ["M9", 456.26, 8.06], ["M9", 456.26, 13.46], ["M9", 456.26, 18.86],
  ["M9", 56.66, 51.26], ["M9", 56.66, 56.66], ["M9", 56.66, 62.06], ["M9", 67.46, 51.26], ["M9", 67.46, 56.66], ["M9", 67.46, 62.06],
  ["M9", 143.06, 51.26], ["M9", 143.06, 56.66], ["M9", 143.06, 62.06], ["M9", 153.86, 51.26], ["M9", 153.86, 56.66], ["M9", 153.86, 62.06],
  ["M9", 229.46, 51.26], ["M9", 229.46, 56.66], ["M9", 229.46, 62.06], ["M9", 240.26, 51.26], ["M9", 240.26, 56.66], ["M9", 240.26, 62.06],
  ["M9", 315.86, 51.26], ["M9", 315.86, 56.66], ["M9", 315.86, 62.06], ["M9", 326.66, 51.26], ["M9", 326.66, 56.66], ["M9", 326.66, 62.06],
  ["M9", 402.26, 51.26], ["M9", 402.26, 56.66], ["M9", 402.26, 62.06], ["M9", 413.06, 51.26], ["M9", 413.06, 56.66], ["M9", 413.06, 62.06],
  ["M9", 488.66, 51.26], ["M9", 488.66, 56.66], ["M9", 488.66, 62.06], ["M9", 499.46, 51.26], ["M9", 499.46, 56.66], ["M9", 499.46, 62.06],
  ["M9", 13.46, 94.46], ["M9", 13.46, 99.86], ["M9", 13.46, 105.26], ["M9", 24.26, 94.46], ["M9", 24.26, 99.86], ["M9", 24.26, 105.26],
  ["M9", 99.86, 94.46], ["M9", 99.86, 99.86], ["M9", 99.86, 105.26], ["M9", 110.66, 94.46], ["M9", 110.66, 99.86], ["M9", 110.66, 105.26],
  ["M9", 186.26, 94.46], ["M9", 186.26, 99.86], ["M9", 186.26, 105.26], ["M9", 197.06, 94.46], ["M9", 197.06, 99.86], ["M9", 197.06, 105.26],
  ["M9", 272.66, 94.46], ["M9", 272.66, 99.86], ["M9", 272.66, 105.26], ["M9", 283.46, 94.46], ["M9", 283.46, 99.86], ["M9", 283.46, 105.26],
  ["M9", 359.06, 94.46], ["M9", 359.06, 99.86], ["M9", 359.06, 105.26], ["M9", 369.86, 94.46], ["M9", 369.86, 99.86], ["M9", 369.86, 105.26],
  ["M9", 445.46, 94.46], ["M9", 445.46, 99.86], ["M9", 445.46, 105.26], ["M9", 456.26, 94.46], ["M9", 456.26, 99.86], ["M9", 456.26, 105.26],
  ["M9", 56.66, 137.66], ["M9", 56.66, 143.06], ["M9", 56.66, 148.46], ["M9", 67.46, 137.66], ["M9", 67.46, 143.06], ["M9", 67.46, 148.46],
  ["M9", 143.06, 137.66], ["M9", 143.06, 143.06], ["M9", 143.06, 148.46], ["M9", 153.86, 137.66], ["M9", 153.86, 143.06], ["M9", 153.86, 148.46],
  ["M9", 229.46, 137.66], ["M9", 229.46, 143.06], ["M9", 229.46, 148.46], ["M9", 240.26, 137.66], ["M9", 240.26, 143.06], ["M9", 240.26, 148.46],
  ["M9", 13.46, 180.86], ["M9", 13.46, 186.26], ["M9", 13.46, 191.66], ["M9", 24.26, 180.86], ["M9", 24.26, 186.26], ["M9", 24.26, 191.66],
  ["M9", 99.86, 180.86], ["M9", 99.86, 186.26], ["M9", 99.86, 191.66], ["M9", 110.66, 180.86], ["M9", 110.66, 186.26], ["M9", 110.66, 191.66],
  ["M9", 186.26, 180.86], ["M9", 186.26, 186.26], ["M9", 186.26, 191.66], ["M9", 197.06, 180.86], ["M9", 197.06, 186.26], ["M9", 197.06, 191.66],
  ["M9", 272.66, 180.86], ["M9", 272.66, 186.26], ["M9", 272.66, 191.66], ["M9", 283.46, 180.86], ["M9", 283.46, 186.26], ["M9", 283.46, 191.66],
]
sources.VSS = [
  ["M9", 53.46, 26.46], ["M9", 53.46, 31.86], ["M9", 53.46, 37.26], ["M9", 64.26, 26.46], ["M9", 64.26, 31.86], ["M9", 64.26, 37.26],
  ["M9", 139.86, 26.46], ["M9", 139.86, 31.86], ["M9", 139.86, 37.26], ["M9", 150.66, 26.46], ["M9", 150.66, 31.86], ["M9", 150.66, 37.26],
  ["M9", 226.26, 26.46], ["M9", 226.26, 31.86], ["M9", 226.26, 37.26], ["M9", 237.06, 26.46], ["M9", 237.06, 31.86], ["M9", 237.06, 37.26],
  ["M9", 312.66, 26.46], ["M9", 312.66, 31.86], ["M9", 312.66, 37.26], ["M9", 323.46, 26.46], ["M9", 323.46, 31.86], ["M9", 323.46, 37.26],
  ["M9", 399.06, 26.46], ["M9", 399.06, 31.86], ["M9", 399.06, 37.26], ["M9", 409.86, 26.46], ["M9", 409.86, 31.86], ["M9", 409.86, 37.26],
  ["M9", 485.46, 26.46], ["M9", 485.46, 31.86], ["M9", 485.46, 37.26], ["M9", 496.26, 26.46], ["M9", 496.26, 31.86], ["M9", 496.26, 37.26],
  ["M9", 10.26, 69.66], ["M9", 10.26, 75.06], ["M9", 10.26, 80.46], ["M9", 21.06, 69.66], ["M9", 21.06, 75.06], ["M9", 21.06, 80.46],
  ["M9", 96.66, 69.66], ["M9", 96.66, 75.06], ["M9", 96.66, 80.46], ["M9", 107.46, 69.66], ["M9", 107.46, 75.06], ["M9", 107.46, 80.46],
  ["M9", 183.06, 69.66], ["M9", 183.06, 75.06], ["M9", 183.06, 80.46], ["M9", 193.86, 69.66], ["M9", 193.86, 75.06], ["M9", 193.86, 80.46],
  ["M9", 269.46, 69.66], ["M9", 269.46, 75.06], ["M9", 269.46, 80.46], ["M9", 280.26, 69.66], ["M9", 280.26, 75.06], ["M9", 280.26, 80.46],
  ["M9", 355.86, 69.66], ["M9", 355.86, 75.06], ["M9", 355.86, 80.46], ["M9", 366.66, 69.66], ["M9", 366.66, 75.06], ["M9", 366.66, 80.46],
  ["M9", 442.26, 69.66], ["M9", 442.26, 75.06], ["M9", 442.26, 80.46], ["M9", 453.06, 69.66], ["M9", 453.06, 75.06], ["M9", 453.06, 80.46],
  ["M9", 53.46, 112.86], ["M9", 53.46, 118.26], ["M9", 53.46, 123.66], ["M9", 64.26, 112.86], ["M9", 64.26, 118.26], ["M9", 64.26, 123.66],
  ["M9", 139.86, 112.86], ["M9", 139.86, 118.26], ["M9", 139.86, 123.66], ["M9", 150.66, 112.86], ["M9", 150.66, 118.26], ["M9", 150.66, 123.66],
  ["M9", 226.26, 112.86], ["M9", 226.26, 118.26], ["M9", 226.26, 123.66], ["M9", 237.06, 112.86], ["M9", 237.06, 118.26], ["M9", 237.06, 123.66],
  ["M9", 312.66, 91.26], ["M9", 312.66, 96.66], ["M9", 312.66, 102.06], ["M9", 323.46, 91.26], ["M9", 323.46, 96.66], ["M9", 323.46, 102.06],
  ["M9", 399.06, 91.26], ["M9", 399.06, 96.66], ["M9", 399.06, 102.06], ["M9", 409.86, 91.26], ["M9", 409.86, 96.66], ["M9", 409.86, 102.06],
  ["M9", 485.46, 91.26], ["M9", 485.46, 96.66], ["M9", 485.46, 102.06], ["M9", 496.26, 91.26], ["M9", 496.26, 96.66], ["M9", 496.26, 102.06],
  ["M9", 10.26, 156.06], ["M9", 10.26, 161.46], ["M9", 10.26, 166.86], ["M9", 21.06, 156.06], ["M9", 21.06, 161.46], ["M9", 21.06, 166.86],
  ["M9", 96.66, 156.06], ["M9", 96.66, 161.46], ["M9", 96.66, 166.86], ["M9", 107.46, 156.06], ["M9", 107.46, 161.46], ["M9", 107.46, 166.86],
  ["M9", 183.06, 156.06], ["M9", 183.06, 161.46], ["M9", 183.06, 166.86], ["M9", 193.86, 156.06], ["M9", 193.86, 161.46], ["M9", 193.86, 166.86],
  ["M9", 269.46, 156.06], ["M9", 269.46, 161.46], ["M9", 269.46, 166.86], ["M9", 280.26, 156.06], ["M9", 280.26, 161.46], ["M9", 280.26, 166.86],
  ["M9", 53.46, 199.26], ["M9", 53.46, 204.66], ["M9", 53.46, 210.06], ["M9", 64.26, 199.26], ["M9", 64.26, 204.66], ["M9", 64.26, 210.06],
  ["M9", 139.86, 199.26], ["M9", 139.86, 204.66], ["M9", 139.86, 210.06], ["M9", 150.66, 199.26], ["M9", 150.66, 204.66], ["M9", 150.66, 210.06],
  ["M9", 226.26, 199.26], ["M9", 226.26, 204.66], ["M9", 226.26, 210.06], ["M9", 237.06, 199.26], ["M9", 237.06, 204.66], ["M9", 237.06, 210.06],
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
reason = "the core copies the holding register after the synchronized toggle has changed, and the ring holds it for at least four ring cycles; the copy on the first clock after a core reset does not wait for the toggle and can meet a load, whose toggle change copies the register again on the 3rd or 4th core edge, inside the 256-cycle coverage clear and before any clip starts"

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

[[allow]]
what = "unread_input"
names = ["rect_data[62]", "rect_data[61]", "rect_data[60]"]
reason = "the rectangle word leaves bits 62 to 60 unused, and the interface ignores them"

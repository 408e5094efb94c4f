include = "signoff/synp_b0.limits.toml"
name = "synp_b1"
design = "build/b1_src/design.json"
patience = 3

# The B0 build that the metal-only ECO starts from, and the ECO's own build. The design description
# of B1 and its synthesized netlist are built from the patches in eco/b1/.
[vars]
b0 = "build/synp_b0"
build = "build/synp_b1"

[files]
synth = "$build/synth/synp.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# FROZEN
# B1 is a metal-only change of B0. Every cell of B0, fill included, stays where it is, and the
# clock tree, pins and outline are held. M8, M9 and the vias on either side of M8 carry only the
# supply mesh and are held too.
[frozen]
start = "$b0/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "stepping B1 changes one parsing rule on metal masks alone, with spare cells of the base layout"

# ECO SIZE
# No cell is added, removed, moved or resized, and the rerouted nets stay within the number that
# the plan derives for the change (plan, Stepping B1): on release 1.3's B0 the patch of 18 gates,
# 17 repair cells (13 buffers and 2 inverter pairs) and a spare flop in 14 clusters, reading 14 nets
# of B0 and the new flop's output, touches at most 18 + 17 + 15 + 14 + 1 = 65 nets; the ECO lists 64
# (release 1.2's patch: 18 gates and 15 repair cells in 10 clusters, 58 nets). The other nets are
# held while the patch routes.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 65

# MACROS
# The kit's 64x256 macro ships no model, and the others OR new data into old words.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/synp_b0_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/synp_b0_shift.sdc"]

# TIMING
[[timing.offset]]
name = ["u_table/u_link_tx/flm_tx_data*", "u_table/u_link_tx/flm_tx_valid*", "u_table/u_link_rx/flm_tx_credit*"]
reason = "the flm_tx outputs are timed from the clock pin, so their registers sit on a short branch taken at the root, about 160 ps from the pin against the main tree's mean of about 280 ps at SS"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pin and enter through three-stage synchronizers"

# POWER
# The block is fed from the chip's power bumps above it: columns 43.2 um apart, rows 25 um apart,
# the rails in alternate rows, centred on the die. A pad is 16 um wide and feeds the nearest M9 strap
# of its rail at three points 6 um apart. The points are printed by flow/bumps.py.
[power]
sources.VDD = [
  ["M9", 12.96, 6.86], ["M9", 12.96, 12.86], ["M9", 12.96, 18.86],
  ["M9", 56.16, 6.86], ["M9", 56.16, 12.86], ["M9", 56.16, 18.86],
  ["M9", 99.36, 6.86], ["M9", 99.36, 12.86], ["M9", 99.36, 18.86],
  ["M9", 142.56, 6.86], ["M9", 142.56, 12.86], ["M9", 142.56, 18.86],
  ["M9", 185.76, 6.86], ["M9", 185.76, 12.86], ["M9", 185.76, 18.86],
  ["M9", 228.96, 6.86], ["M9", 228.96, 12.86], ["M9", 228.96, 18.86],
  ["M9", 272.16, 6.86], ["M9", 272.16, 12.86], ["M9", 272.16, 18.86],
  ["M9", 315.36, 6.86], ["M9", 315.36, 12.86], ["M9", 315.36, 18.86],
  ["M9", 12.96, 56.86], ["M9", 12.96, 62.86], ["M9", 12.96, 68.86],
  ["M9", 56.16, 56.86], ["M9", 56.16, 62.86], ["M9", 56.16, 68.86],
  ["M9", 99.36, 56.86], ["M9", 99.36, 62.86], ["M9", 99.36, 68.86],
  ["M9", 142.56, 56.86], ["M9", 142.56, 62.86], ["M9", 142.56, 68.86],
  ["M9", 185.76, 56.86], ["M9", 185.76, 62.86], ["M9", 185.76, 68.86],
  ["M9", 228.96, 56.86], ["M9", 228.96, 62.86], ["M9", 228.96, 68.86],
  ["M9", 272.16, 56.86], ["M9", 272.16, 62.86], ["M9", 272.16, 68.86],
  ["M9", 315.36, 56.86], ["M9", 315.36, 62.86], ["M9", 315.36, 68.86],
  ["M9", 12.96, 106.86], ["M9", 12.96, 112.86], ["M9", 12.96, 118.86],
  ["M9", 56.16, 106.86], ["M9", 56.16, 112.86], ["M9", 56.16, 118.86],
  ["M9", 99.36, 106.86], ["M9", 99.36, 112.86], ["M9", 99.36, 118.86],
  ["M9", 142.56, 106.86], ["M9", 142.56, 112.86], ["M9", 142.56, 118.86],
  ["M9", 185.76, 106.86], ["M9", 185.76, 112.86], ["M9", 185.76, 118.86],
  ["M9", 228.96, 106.86], ["M9", 228.96, 112.86], ["M9", 228.96, 118.86],
  ["M9", 272.16, 106.86], ["M9", 272.16, 112.86], ["M9", 272.16, 118.86],
  ["M9", 315.36, 106.86], ["M9", 315.36, 112.86], ["M9", 315.36, 118.86],
  ["M9", 12.96, 156.86], ["M9", 12.96, 162.86], ["M9", 12.96, 168.86],
  ["M9", 56.16, 156.86], ["M9", 56.16, 162.86], ["M9", 56.16, 168.86],
  ["M9", 99.36, 156.86], ["M9", 99.36, 162.86], ["M9", 99.36, 168.86],
  ["M9", 142.56, 156.86], ["M9", 142.56, 162.86], ["M9", 142.56, 168.86],
  ["M9", 185.76, 156.86], ["M9", 185.76, 162.86], ["M9", 185.76, 168.86],
  ["M9", 228.96, 156.86], ["M9", 228.96, 162.86], ["M9", 228.96, 168.86],
  ["M9", 272.16, 156.86], ["M9", 272.16, 162.86], ["M9", 272.16, 168.86],
  ["M9", 315.36, 156.86], ["M9", 315.36, 162.86], ["M9", 315.36, 168.86],
  ["M9", 12.96, 206.86], ["M9", 12.96, 212.86], ["M9", 12.96, 218.86],
  ["M9", 56.16, 206.86], ["M9", 56.16, 212.86], ["M9", 56.16, 218.86],
  ["M9", 99.36, 206.86], ["M9", 99.36, 212.86], ["M9", 99.36, 218.86],
  ["M9", 142.56, 206.86], ["M9", 142.56, 212.86], ["M9", 142.56, 218.86],
  ["M9", 185.76, 206.86], ["M9", 185.76, 212.86], ["M9", 185.76, 218.86],
  ["M9", 228.96, 206.86], ["M9", 228.96, 212.86], ["M9", 228.96, 218.86],
  ["M9", 272.16, 206.86], ["M9", 272.16, 212.86], ["M9", 272.16, 218.86],
  ["M9", 315.36, 206.86], ["M9", 315.36, 212.86], ["M9", 315.36, 218.86],
]
sources.VSS = [
  ["M9", 18.36, 31.86], ["M9", 18.36, 37.86], ["M9", 18.36, 43.86],
  ["M9", 61.56, 31.86], ["M9", 61.56, 37.86], ["M9", 61.56, 43.86],
  ["M9", 104.76, 31.86], ["M9", 104.76, 37.86], ["M9", 104.76, 43.86],
  ["M9", 147.96, 31.86], ["M9", 147.96, 37.86], ["M9", 147.96, 43.86],
  ["M9", 191.16, 31.86], ["M9", 191.16, 37.86], ["M9", 191.16, 43.86],
  ["M9", 234.36, 31.86], ["M9", 234.36, 37.86], ["M9", 234.36, 43.86],
  ["M9", 277.56, 31.86], ["M9", 277.56, 37.86], ["M9", 277.56, 43.86],
  ["M9", 320.76, 31.86], ["M9", 320.76, 37.86], ["M9", 320.76, 43.86],
  ["M9", 18.36, 81.86], ["M9", 18.36, 87.86], ["M9", 18.36, 93.86],
  ["M9", 61.56, 81.86], ["M9", 61.56, 87.86], ["M9", 61.56, 93.86],
  ["M9", 104.76, 81.86], ["M9", 104.76, 87.86], ["M9", 104.76, 93.86],
  ["M9", 147.96, 81.86], ["M9", 147.96, 87.86], ["M9", 147.96, 93.86],
  ["M9", 191.16, 81.86], ["M9", 191.16, 87.86], ["M9", 191.16, 93.86],
  ["M9", 234.36, 81.86], ["M9", 234.36, 87.86], ["M9", 234.36, 93.86],
  ["M9", 277.56, 81.86], ["M9", 277.56, 87.86], ["M9", 277.56, 93.86],
  ["M9", 320.76, 81.86], ["M9", 320.76, 87.86], ["M9", 320.76, 93.86],
  ["M9", 18.36, 131.86], ["M9", 18.36, 137.86], ["M9", 18.36, 143.86],
  ["M9", 61.56, 131.86], ["M9", 61.56, 137.86], ["M9", 61.56, 143.86],
  ["M9", 104.76, 131.86], ["M9", 104.76, 137.86], ["M9", 104.76, 143.86],
  ["M9", 147.96, 131.86], ["M9", 147.96, 137.86], ["M9", 147.96, 143.86],
  ["M9", 191.16, 131.86], ["M9", 191.16, 137.86], ["M9", 191.16, 143.86],
  ["M9", 234.36, 131.86], ["M9", 234.36, 137.86], ["M9", 234.36, 143.86],
  ["M9", 277.56, 131.86], ["M9", 277.56, 137.86], ["M9", 277.56, 143.86],
  ["M9", 320.76, 131.86], ["M9", 320.76, 137.86], ["M9", 320.76, 143.86],
  ["M9", 18.36, 181.86], ["M9", 18.36, 187.86], ["M9", 18.36, 193.86],
  ["M9", 61.56, 181.86], ["M9", 61.56, 187.86], ["M9", 61.56, 193.86],
  ["M9", 104.76, 181.86], ["M9", 104.76, 187.86], ["M9", 104.76, 193.86],
  ["M9", 147.96, 181.86], ["M9", 147.96, 187.86], ["M9", 147.96, 193.86],
  ["M9", 191.16, 181.86], ["M9", 191.16, 187.86], ["M9", 191.16, 193.86],
  ["M9", 234.36, 181.86], ["M9", 234.36, 187.86], ["M9", 234.36, 193.86],
  ["M9", 277.56, 181.86], ["M9", 277.56, 187.86], ["M9", 277.56, 193.86],
  ["M9", 320.76, 181.86], ["M9", 320.76, 187.86], ["M9", 320.76, 193.86],
]

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]"]
reason = "every write completes with OKAY, and a read ends with OKAY or SLVERR, whose low bit is 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "flm_rx_data[96]", "flm_rx_data[97]", "flm_rx_data[98]", "flm_rx_data[99]", "flm_rx_data[100]", "flm_rx_data[101]", "flm_rx_data[102]", "flm_rx_data[103]", "flm_rx_data[104]", "flm_rx_data[105]", "flm_rx_data[106]", "flm_rx_data[107]", "flm_rx_data[108]", "flm_rx_data[109]", "flm_rx_data[110]", "flm_rx_data[111]", "flm_rx_data[112]", "flm_rx_data[113]", "flm_rx_data[114]", "flm_rx_data[115]", "flm_rx_data[116]", "flm_rx_data[117]", "flm_rx_data[118]", "flm_rx_data[119]", "flm_rx_data[120]", "flm_rx_data[121]", "flm_rx_data[122]", "flm_rx_data[123]", "hdr_in_meta[60]", "hdr_in_meta[61]", "hdr_in_meta[62]", "hdr_in_meta[63]"]
reason = "addresses are word aligned, link beat 0 carries zeros in bits 123 to 96, and the verdict field of the input metadata is ignored"

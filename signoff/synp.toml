include = "signoff/synp.limits.toml"
design = "design.json"
patience = 3

# The flow's build folder, which a run names with -D build=FOLDER.
[vars]
build = "build/synp"

[files]
synth = "$build/synth/synp.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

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
sdc = ["constraints/synp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/synp_shift.sdc"]

# TIMING
[[timing.offset]]
name = ["u_table/u_link_tx/flm_tx_data*", "u_table/u_link_tx/flm_tx_valid*", "u_table/u_link_rx/flm_tx_credit*"]
reason = "the flm_tx outputs are timed from the clock pin, so their registers sit on a short branch taken at the root, about 150 ps ahead of the main tree"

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
# The block is fed from the chip's bumps above it. Each rail's bumps stand about 45 by 50 um apart, on
# every other M9 strap of that rail, with the two rails' bumps set between each other. A bump's pad
# is 16 um wide, so it feeds its strap at three points 6 um apart.
[power]
sources.VDD = [
  ["M9", 39.96, 19.0], ["M9", 39.96, 25.0], ["M9", 39.96, 31.0],
  ["M9", 83.16, 19.0], ["M9", 83.16, 25.0], ["M9", 83.16, 31.0],
  ["M9", 126.36, 19.0], ["M9", 126.36, 25.0], ["M9", 126.36, 31.0],
  ["M9", 169.56, 19.0], ["M9", 169.56, 25.0], ["M9", 169.56, 31.0],
  ["M9", 212.76, 19.0], ["M9", 212.76, 25.0], ["M9", 212.76, 31.0],
  ["M9", 255.96, 19.0], ["M9", 255.96, 25.0], ["M9", 255.96, 31.0],
  ["M9", 299.16, 19.0], ["M9", 299.16, 25.0], ["M9", 299.16, 31.0],
  ["M9", 39.96, 69.0], ["M9", 39.96, 75.0], ["M9", 39.96, 81.0],
  ["M9", 83.16, 69.0], ["M9", 83.16, 75.0], ["M9", 83.16, 81.0],
  ["M9", 126.36, 69.0], ["M9", 126.36, 75.0], ["M9", 126.36, 81.0],
  ["M9", 169.56, 69.0], ["M9", 169.56, 75.0], ["M9", 169.56, 81.0],
  ["M9", 212.76, 69.0], ["M9", 212.76, 75.0], ["M9", 212.76, 81.0],
  ["M9", 255.96, 69.0], ["M9", 255.96, 75.0], ["M9", 255.96, 81.0],
  ["M9", 299.16, 69.0], ["M9", 299.16, 75.0], ["M9", 299.16, 81.0],
  ["M9", 39.96, 119.0], ["M9", 39.96, 125.0], ["M9", 39.96, 131.0],
  ["M9", 83.16, 119.0], ["M9", 83.16, 125.0], ["M9", 83.16, 131.0],
  ["M9", 126.36, 119.0], ["M9", 126.36, 125.0], ["M9", 126.36, 131.0],
  ["M9", 169.56, 119.0], ["M9", 169.56, 125.0], ["M9", 169.56, 131.0],
  ["M9", 212.76, 119.0], ["M9", 212.76, 125.0], ["M9", 212.76, 131.0],
  ["M9", 255.96, 119.0], ["M9", 255.96, 125.0], ["M9", 255.96, 131.0],
  ["M9", 299.16, 119.0], ["M9", 299.16, 125.0], ["M9", 299.16, 131.0],
  ["M9", 39.96, 169.0], ["M9", 39.96, 175.0], ["M9", 39.96, 181.0],
  ["M9", 83.16, 169.0], ["M9", 83.16, 175.0], ["M9", 83.16, 181.0],
  ["M9", 126.36, 169.0], ["M9", 126.36, 175.0], ["M9", 126.36, 181.0],
  ["M9", 169.56, 169.0], ["M9", 169.56, 175.0], ["M9", 169.56, 181.0],
  ["M9", 212.76, 169.0], ["M9", 212.76, 175.0], ["M9", 212.76, 181.0],
  ["M9", 255.96, 169.0], ["M9", 255.96, 175.0], ["M9", 255.96, 181.0],
  ["M9", 299.16, 169.0], ["M9", 299.16, 175.0], ["M9", 299.16, 181.0],
]
sources.VSS = [
  ["M9", 29.16, 44.0], ["M9", 29.16, 50.0], ["M9", 29.16, 56.0],
  ["M9", 72.36, 44.0], ["M9", 72.36, 50.0], ["M9", 72.36, 56.0],
  ["M9", 115.56, 44.0], ["M9", 115.56, 50.0], ["M9", 115.56, 56.0],
  ["M9", 158.76, 44.0], ["M9", 158.76, 50.0], ["M9", 158.76, 56.0],
  ["M9", 201.96, 44.0], ["M9", 201.96, 50.0], ["M9", 201.96, 56.0],
  ["M9", 245.16, 44.0], ["M9", 245.16, 50.0], ["M9", 245.16, 56.0],
  ["M9", 288.36, 44.0], ["M9", 288.36, 50.0], ["M9", 288.36, 56.0],
  ["M9", 331.56, 44.0], ["M9", 331.56, 50.0], ["M9", 331.56, 56.0],
  ["M9", 29.16, 94.0], ["M9", 29.16, 100.0], ["M9", 29.16, 106.0],
  ["M9", 72.36, 94.0], ["M9", 72.36, 100.0], ["M9", 72.36, 106.0],
  ["M9", 115.56, 94.0], ["M9", 115.56, 100.0], ["M9", 115.56, 106.0],
  ["M9", 158.76, 94.0], ["M9", 158.76, 100.0], ["M9", 158.76, 106.0],
  ["M9", 201.96, 94.0], ["M9", 201.96, 100.0], ["M9", 201.96, 106.0],
  ["M9", 245.16, 94.0], ["M9", 245.16, 100.0], ["M9", 245.16, 106.0],
  ["M9", 288.36, 94.0], ["M9", 288.36, 100.0], ["M9", 288.36, 106.0],
  ["M9", 331.56, 94.0], ["M9", 331.56, 100.0], ["M9", 331.56, 106.0],
  ["M9", 29.16, 144.0], ["M9", 29.16, 150.0], ["M9", 29.16, 156.0],
  ["M9", 72.36, 144.0], ["M9", 72.36, 150.0], ["M9", 72.36, 156.0],
  ["M9", 115.56, 144.0], ["M9", 115.56, 150.0], ["M9", 115.56, 156.0],
  ["M9", 158.76, 144.0], ["M9", 158.76, 150.0], ["M9", 158.76, 156.0],
  ["M9", 201.96, 144.0], ["M9", 201.96, 150.0], ["M9", 201.96, 156.0],
  ["M9", 245.16, 144.0], ["M9", 245.16, 150.0], ["M9", 245.16, 156.0],
  ["M9", 288.36, 144.0], ["M9", 288.36, 150.0], ["M9", 288.36, 156.0],
  ["M9", 331.56, 144.0], ["M9", 331.56, 150.0], ["M9", 331.56, 156.0],
  ["M9", 29.16, 194.0], ["M9", 29.16, 200.0], ["M9", 29.16, 206.0],
  ["M9", 72.36, 194.0], ["M9", 72.36, 200.0], ["M9", 72.36, 206.0],
  ["M9", 115.56, 194.0], ["M9", 115.56, 200.0], ["M9", 115.56, 206.0],
  ["M9", 158.76, 194.0], ["M9", 158.76, 200.0], ["M9", 158.76, 206.0],
  ["M9", 201.96, 194.0], ["M9", 201.96, 200.0], ["M9", 201.96, 206.0],
  ["M9", 245.16, 194.0], ["M9", 245.16, 200.0], ["M9", 245.16, 206.0],
  ["M9", 288.36, 194.0], ["M9", 288.36, 200.0], ["M9", 288.36, 206.0],
  ["M9", 331.56, 194.0], ["M9", 331.56, 200.0], ["M9", 331.56, 206.0],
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

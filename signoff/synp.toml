include = "signoff/synp.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synp/synth/synp.v"
def = "build/synp/6_final.def"
gds = "build/synp/6_final.gds"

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

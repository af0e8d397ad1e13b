include = "signoff/gsbf_tile.limits.toml"
design = "designs/gsbf_tile.json"

[files]
synth = "build/gsbf_tile/1_synth.v"
odb = "build/gsbf_tile/6_final.odb"
gds = "build/gsbf_tile/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gsbf_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsbf_tile_shift.sdc"]

# PORT BUDGETS
# The core drives the tile's inputs from registers across long wires and keeps 60% of the
# period for them, and 55% for the partial sums on their way to the core's adders. The
# reset fans out to every flop on both sides, so it splits the period evenly.
[[timing.port]]
name = ["bc_data*", "fd_valid", "fd_data*", "scan_in*"]
input_pct = [0.0, 60.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
input_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["ps_data*", "scan_out*"]
output_pct = [0.0, 55.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
# The core testbench, which tests the tile where it stands, takes the kit SRAM's model.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# CROSSINGS
[[crossing]]
scheme = "static"
from = ["tile_qx", "tile_qy"]
reason = "quadrant inputs, tied to constants at the core"

# STRUCTURE
# Every rotated element is even, because odd levels meet c and s of one parity, so bit 0 of
# each partial sum is always 0. The port keeps the bit to hold the interface's format.
[[allow]]
what = "constant_output"
names = ["ps_data[0]", "ps_data[8]", "ps_data[16]", "ps_data[24]", "ps_data[32]", "ps_data[40]", "ps_data[48]", "ps_data[56]", "ps_data[64]", "ps_data[72]", "ps_data[80]", "ps_data[88]", "ps_data[96]", "ps_data[104]", "ps_data[112]", "ps_data[120]"]
reason = "bit 0 of every partial sum is 0, since every rotated element is even"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and stitched by placement into the two chains"

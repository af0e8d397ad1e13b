include = "signoff/gsbf_core.limits.toml"
design = "design.json"

[files]
synth = "build/gsbf_core/1_synth.v"
odb = "build/gsbf_core/6_final.odb"
gds = "build/gsbf_core/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/gsbf_core_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gsbf_core_shift.sdc"]

# PORT BUDGETS
# Scan ports keep 40% of their chain's clock period outside. In shift mode every interface
# keeps the share of the period that the specification gives it in functional mode.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_pct = [0.0, 45.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "bo_*"
modes = ["shift"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "gsbf_tile"
lef = "build/gsbf_tile/gsbf_tile.lef"
gds = "build/gsbf_tile/6_final.gds"
lib = { slow = "build/gsbf_tile/gsbf_tile_slow.lib", typical = "build/gsbf_tile/gsbf_tile_typ.lib", fast = "build/gsbf_tile/gsbf_tile_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.request_reg"]
reason = "AHB request level into the core's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.request_address*", "u_ahb_slave.request_write_reg", "u_ahb_slave.request_data*"]
reason = "held address, direction and write data, copied into the core once the synchronized request is accepted"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge_reg"]
reason = "acknowledge level into the AHB side's two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data*"]
reason = "held read data, taken on the AHB side when the synchronized acknowledge ends the transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ready_reg"]
reason = "core-ready level into the AHB side's two-flop synchronizer, low while the core is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, sampled by a two-flop synchronizer so that the core enters and leaves reset on clk edges"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
modes = ["func"]
reason = "asynchronous AHB reset pin, asserted at once and released through a two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "hresetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers while shifting, and the tester holds both resets high"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot"]
reason = "the slave ignores burst type and protection, so a burst is a sequence of single transfers"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike, and IDLE and BUSY alike, so only bit 1 of the transfer type is read"

# COVERAGE
[[coverage.exclude]]
module = "gsbf_ahb_slave"
text = ["default: begin"]
reason = "the slave state is reset to START and only loaded with one of its six named codes, so codes 6 and 7 never occur"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis, and chains 4 and 5 are stitched through the core's own flops by placement"

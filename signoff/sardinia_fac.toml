include = "signoff/sardinia_fac.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "axi_clk"]]   # one PLL, every other core edge on an AXI edge

[files]
synth = "build/synth/sardinia_fac.v"
def = "build/flow/results/ihp-sg13g2/sardinia_fac/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/sardinia_fac/base/6_final.gds"

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

# TEST-PORT BUDGETS
# The scan ports are timed like the stream ports in functional mode, and against the
# tester's 40 ns cycle in shift.
[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 45]

[[timing.port]]
name = ["*"]
modes = ["scan_shift"]
input_ns = [0, 10]
output_ns = [0, 10]

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n", "axi_rst_n"]
modes = ["scan_shift"]
reason = "test_mode passes each reset port straight to the registers, under the tester's control"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "resets are asserted asynchronously at the pins and sampled by three flops in each domain"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

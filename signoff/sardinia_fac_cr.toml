include = "signoff/sardinia_fac_cr.limits.toml"
design = "design_cr.json"
related_clocks = [["core_clk", "axi_clk"]]   # one PLL, every other core edge on an AXI edge
patience = 2

# COST-REDUCED DERIVATIVE
# A new netlist of the frozen RTL at 118.0 MHz and a new layout in a 1.25:1 slot of at most 4,110,000 um2,
# with its own outline, rows, pins, grid, spare grid and tree (cr/config.mk).
[vars]
PERIOD = "8.474"                             # 118.0 MHz
LAYOUT = "build/flow/results/ihp-sg13g2/sardinia_fac/cr"

[files]
synth = "build/cr/synth/sardinia_fac.v"
def = "$LAYOUT/6_final.def"
gds = "$LAYOUT/6_final_fill.gds"

# DECKS
# Over 10,000 cells a release leaves out the kit's extra rules, and so do these runs. The GDS carries the
# block's fill, and the density rules run on their own (runs/production_layout.rst), because TopMetal2 is
# the chip's and misses its minimum in the block.
[decks]
extra_rules = false

# POWER
# The chip's TopMetal2 rails cross the block's TopMetal1 straps every 151.2 um for each supply, VDD from
# y = 75.6 um and VSS from y = 151.2 um, with vias at every crossing (doc/units/floorplan.rst).
[power]
workload = "test=workload +period_ns=$PERIOD"   # the 118.0 MHz clock
sources.VDD = [
]
sources.VSS = [
]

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
vars = { PERIOD = "$PERIOD" }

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
# Sign-off searches no shift-only mode, so a scan_shift entry for the resets matches nothing there. In
# shift the resets are timed inputs of the tester's budget (constraints/scan_shift/ports.sdc).
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
modes = ["func"]
reason = "resets are asserted asynchronously at the pins and sampled by three flops in each domain"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI slave answers OKAY or SLVERR only, so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, and the slave ignores the byte address within a word"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]",
         "s_axi_wdata[15]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]",
         "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
         "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no register field lies in these bits or in byte 3 (doc/interface.rst), so writes to them are dropped"

[[allow]]
what = "unread_input"
names = ["smp_i[0]", "smp_i[1]", "smp_i[2]", "smp_i[3]", "smp_i[4]", "smp_i[5]", "smp_i[6]",
         "smp_q[0]", "smp_q[1]", "smp_q[2]", "smp_q[3]", "smp_q[4]", "smp_q[5]", "smp_q[6]"]
reason = "the guard correlator rounds each sample to 8 bits, sat8((s + 128) >>> 8), and bits 6 to 0 cannot change that"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

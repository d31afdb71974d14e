include = "signoff/zfeq_core.limits.toml"
design = "designs/zfeq_core.json"

[vars]
build = "build/zfeq_core"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# MACROS
# The kit's own SRAM views: the flow platform's copies of the 1-port views state the output
# capacitance limit as 6.4e-14 pF, a unit slip for 0.064 pF.
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# MODES
[[mode]]
name = "func"
sdc = ["constraints/zfeq_core_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/zfeq_core_scan_shift.sdc"]

# PORT BUDGETS
# Derived from the top's locked budgets: 0.4 ns from a top port to the core pin it lines up
# with, and 0.8 ns from a core scan output through its clamp to the top's south edge. The
# symbol outputs leave 3.6 ns of the period to the clamp and the strip's output register.
[[timing.port]]
name = "smp_*"
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "est_*"
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "sym_*"
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 20.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 20.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and chains 0 to 7 are stitched by location after global placement. The RTL leaves scan_in unread and ties scan_out to 0."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n (the strip's combined port and domain reset) is asserted asynchronously and released through u_reset_sync."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["scan_shift"]
reason = "Test mode hands the reset to the port past u_reset_sync so that scan controls it. The tester holds rst_n steady through the shift."

[[crossing]]
scheme = "synchroniser"
from = ["cfg_req", "sts_req"]
reason = "4-phase requests from reg_clk registers in the strip, each taken by a two-flop synchronizer in u_slot_control."

[[crossing]]
scheme = "qualified"
from = ["cfg_enable", "cfg_k_minus_1", "cfg_codes", "cfg_scramble"]
reason = "Configuration bus held by the strip from before cfg_req rises until cfg_ack falls, and taken only after the synchronized cfg_req."

# POWER
# Tap points on the placed grid's TopMetal1 straps, as the power-grid step writes them to
# build/zfeq_core/power_sources.txt (die 3,058.08 x 1,530.90 um). They must follow that file
# whenever the outline or the strap pitch moves.
[power]
sources.VDD_EQ = [["TopMetal1", 300.810, 765.450], ["TopMetal1", 912.410, 765.450], ["TopMetal1", 1524.010, 765.450], ["TopMetal1", 2135.610, 765.450], ["TopMetal1", 2747.210, 765.450]]
sources.VSS = [["TopMetal1", 310.810, 765.450], ["TopMetal1", 922.410, 765.450], ["TopMetal1", 1534.010, 765.450], ["TopMetal1", 2145.610, 765.450], ["TopMetal1", 2757.210, 765.450]]

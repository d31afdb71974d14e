include = "signoff/zfeq_core.limits.toml"
design = "designs/zfeq_core_eco1.json"

# ECO 1 on release 1.1: the patched RTL and bench are copies that make eco-rtl writes under build/eco1, and the
# layout is release 1.1's routed database with the changed registers' cones replaced (make eco-core).
[vars]
build = "build/eco1/zfeq_core"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# FROZEN
# The removed cells are the gates of the old cones that lost every load, the lines "removed logic" of
# build/eco1/zfeq_core/reports/eco_cells.txt that make eco-core writes. The list is generated from that report by
# eco/frozen_except.py, and make check-eco-except holds it to the report.
[frozen]
start = "build/zfeq_core/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_065622_", "_066705_", "_066706_", "_066707_", "_066708_", "_066709_", "_066769_", "_067019_", "_067020_",
  "_067021_", "_067305_", "_067307_", "_076287_", "_077286_", "_077289_", "_077290_", "_077292_", "_077293_",
  "_080497_", "_080498_", "_080499_", "_080501_", "_080502_", "_080503_", "_080504_", "_080505_", "_080506_",
  "_080507_", "_080508_", "_080509_", "_080510_", "_080511_", "_080512_", "_080513_", "_080514_", "_080515_",
  "_080516_", "_080517_", "_080518_", "_080519_", "_080520_", "_080521_", "_080522_", "_080523_", "_080524_",
  "_080525_", "_080526_", "_080527_", "_080528_", "_080529_", "_080530_", "_080536_", "_080537_", "_080538_",
  "_080539_", "_080540_", "_080541_", "_080542_", "_080543_", "_080544_", "_080545_", "_080546_", "_080547_",
  "_080548_", "_080549_", "_080550_", "_080551_", "_080552_", "_080553_", "_080554_", "_080555_", "_080556_",
  "_080557_", "_080558_", "_080559_", "_080560_", "_080561_", "_080562_", "_080563_", "_080564_", "_080565_",
  "_080566_", "_080567_", "_080568_", "_080569_", "_080570_", "_080571_", "_080572_", "_080573_", "_080574_",
  "_080575_", "_080576_", "_080577_", "_080578_", "_080579_", "_080580_", "_080581_", "_080582_", "_080583_",
  "_080584_", "_080585_", "_080586_", "_080587_", "_080588_", "_080589_", "_080590_", "_080591_", "_080592_",
  "_080593_", "_080594_", "_080595_", "_080596_", "_080597_", "_080598_", "_080599_", "_080600_", "_080601_",
  "_080602_", "_080603_", "_080604_", "_080605_", "_080606_", "_080607_", "_080608_", "_080609_", "_080610_",
  "_080611_", "_080612_", "_080613_", "_080614_", "_080615_", "_080616_", "_080617_", "_080618_", "_080619_",
  "_080620_", "_080621_", "_080622_", "_080623_", "_080624_", "_080625_", "_080626_", "_080627_", "_080628_",
  "_080629_", "_080630_", "_080631_", "_080632_", "_080633_", "_080634_", "_080635_", "_080636_", "_080637_",
  "_081837_", "_081838_", "_081839_", "_081840_", "_081841_", "_081842_", "_081843_", "_081844_", "_081845_",
  "_081846_", "_081847_", "_081848_", "_083281_", "_083283_", "_083284_", "_083285_", "_083286_", "_083287_",
  "_087696_", "_087697_", "_087698_", "_087699_", "_087700_", "_087701_", "_087702_", "_087703_", "_087704_",
  "_087705_", "_087706_", "_087707_", "_087708_", "_087709_", "_087710_", "_087711_", "_087712_", "_087713_",
  "_087714_", "_087715_", "_087883_", "_089237_", "_089238_", "_089268_", "_089273_", "_089274_", "_089275_",
  "_089276_", "_089277_", "_089278_", "_089279_", "_089280_", "_089281_", "_089282_", "_089283_", "_089284_",
  "_089285_", "_089286_", "_089287_", "_089288_", "_089289_", "_089594_", "_089949_", "_089965_", "_089966_",
  "_089967_", "_089970_", "_090276_", "_092913_", "_092914_", "_094695_", "_098009_", "_098010_", "_098011_",
  "_098012_", "_098013_", "_098014_", "_098015_", "_098016_", "_098017_", "_098018_", "_098019_", "_098020_",
  "_098021_", "_098052_", "_098053_", "_098054_", "_098055_", "_098056_", "_098057_", "_098058_", "_098059_",
  "_098060_", "_098083_", "_098084_", "_098141_", "_098154_", "_098168_", "_098170_", "_098842_", "_098843_",
  "_098844_", "_098845_", "_098846_", "_098847_", "_098848_", "_098849_", "_099193_", "_101837_", "_104484_",
  "_104485_", "_104486_", "_104487_", "_104590_", "fanout16530", "fanout16562", "fanout24307", "fanout24388",
  "fanout24723", "max_length23484", "max_length23646", "max_length23648", "max_length23649", "max_length23650",
  "max_length23931", "max_length23932", "max_length23933", "max_length24202", "max_length24279", "max_length24308",
  "max_length24464", "rebuffer13342", "rebuffer17017", "rebuffer19195", "rebuffer19209", "rebuffer6257",
  "rebuffer7946", "rebuffer7949", "rebuffer7952", "rebuffer7953", "rebuffer7990", "rebuffer8004", "rebuffer8005",
  "rebuffer8491", "rebuffer8922", "rebuffer9140", "rebuffer9280", "rebuffer9563"]
reason = "The ECO removes the gates of the changed registers' old cones that are left without a load. Every other cell of release 1.1 keeps its place."

# ECO SIZE
# From the second estimate in eco/estimate.txt, which gives how each bound was found.
[[goal]]
figure = "cells_added"
max = 580

[[goal]]
figure = "nets_rerouted"
max = 1290

# FAULTS
# The frozen RTL put back into the patched copy, and the patch without the response builder's clear of its reads in
# flight: the bench must fail on each.
[[fault]]
name = "frozen_rtl"
build = "cp rtl/core/zfeq_slot_control.sv rtl/core/zfeq_response_builder.sv rtl/core/zfeq_core.sv build/eco1/rtl/core/"
fails = "bench"

[[fault]]
patch = "tests/cases/eco1/fault_drop_keeps_reads.patch"
fails = "bench"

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

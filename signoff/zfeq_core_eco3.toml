include = "signoff/zfeq_core.limits.toml"
design = "designs/zfeq_core_eco3.json"

# ECO 3 in zfeq_core: release 1.3's routed database (ECO 2's) with the cones of the registers that ECO 3's patch
# changes copied from ECO 3's synthesis (make eco3-core). The patched copies that make eco3-rtl writes under
# build/eco3 carry all three patches.
[vars]
build = "build/eco3/zfeq_core"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# FROZEN
# The removed cells are the gates of the changed registers' old cones that lost every load, the lines "removed logic"
# of build/eco3/zfeq_core/reports/eco_cells.txt that make eco3-core writes. make eco3-core-except writes the list from
# that report with eco/frozen_except.py, and make check-eco3-except holds it to the report.
[frozen]
start = "build/eco2/zfeq_core/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = []
reason = "ECO 3 changes the status event counters and the release of a slot dropped as LATE without its estimate words. It removes the gates of the changed registers' old cones that are left without a load, and every other cell of release 1.3 keeps its place."

# ECO SIZE
# From the estimate of ECO 3 in zfeq_core (eco/eco3/estimate.txt), written before the stage's first run.
[[goal]]
figure = "cells_added"
max = 1760

[[goal]]
figure = "nets_rerouted"
max = 3850

# FAULTS
# The frozen RTL put back into the patched copy, release 1.3's RTL put back (ECO 3 undone), and ECO 1's fault of the
# response builder's drop on ECO 3's copy. The bench must fail on each.
[[fault]]
name = "frozen_rtl"
build = "cp rtl/core/zfeq_slot_control.sv rtl/core/zfeq_response_builder.sv rtl/core/zfeq_row_generator.sv rtl/core/zfeq_output_scheduler.sv rtl/core/zfeq_core.sv build/eco3/rtl/core/"
fails = "bench"

[[fault]]
name = "release_1_3_rtl"
build = "cp build/eco2/rtl/core/zfeq_slot_control.sv build/eco2/rtl/core/zfeq_response_builder.sv build/eco2/rtl/core/zfeq_row_generator.sv build/eco2/rtl/core/zfeq_output_scheduler.sv build/eco2/rtl/core/zfeq_core.sv build/eco3/rtl/core/"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3/fault_drop_keeps_reads.patch"
fails = "bench"

# ECO 2's: release 1.2's power controller, which ignores pwr_ack after WAIT_ON, a supply loss that leaves REQUEST set,
# and one that never sets SUPPLY_LOST, on ECO 3's copy. The bench must fail on each.
[[fault]]
patch = "tests/cases/eco3/loss_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3/request_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3/flag_never_set.patch"
fails = "bench"

# ECO 3's own: an event count that wraps onto its last snapshot, and a release that leaves the dropped slot in the
# output scheduler's discard count. make check-eco3-bench-faults plants these and the other faults of its kind.
[[fault]]
patch = "tests/cases/eco3/overrun_count_wraps.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco3/release_keeps_discard.patch"
fails = "bench"

# BENCH
# The sign-off bench takes twelve runs at most, so the errors run of designs/zfeq_core_eco3.json also runs the two cases
# that eco/eco3/bench.patch adds (the event counts against their last snapshot, and a slot dropped as LATE without
# its estimate words). They are runs of their own too (+test=event_flags, +test=estimate_loss), which
# make check-eco3-bench-faults uses.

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

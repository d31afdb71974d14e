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
except = ["_065194_", "_065365_", "_065623_", "_065636_", "_065645_", "_065691_", "_065692_", "_065693_", "_065694_",
  "_065695_", "_065696_", "_065697_", "_066640_", "_066641_", "_066701_", "_066702_", "_066703_", "_066704_",
  "_066746_", "_067022_", "_067023_", "_067024_", "_067025_", "_067026_", "_067027_", "_067028_", "_067029_",
  "_067030_", "_067031_", "_067032_", "_067033_", "_067034_", "_067035_", "_067036_", "_067037_", "_067038_",
  "_067039_", "_067040_", "_067041_", "_067042_", "_067043_", "_067044_", "_067045_", "_067046_", "_067047_",
  "_067048_", "_067049_", "_067050_", "_067051_", "_067052_", "_067053_", "_067054_", "_067055_", "_067056_",
  "_067057_", "_067058_", "_067059_", "_067060_", "_067306_", "_076159_", "_076160_", "_076161_", "_076162_",
  "_076163_", "_076164_", "_076165_", "_076166_", "_076167_", "_076168_", "_076169_", "_076170_", "_076171_",
  "_076172_", "_076173_", "_076174_", "_076175_", "_076176_", "_076177_", "_076178_", "_076179_", "_076180_",
  "_076181_", "_076193_", "_076194_", "_076198_", "_076199_", "_076201_", "_076202_", "_076203_", "_076204_",
  "_076205_", "_076207_", "_076914_", "_077279_", "_077280_", "_077282_", "_077283_", "_077284_", "_077285_",
  "_077287_", "_077288_", "_077294_", "_077295_", "_077296_", "_077297_", "_077298_", "_077299_", "_077300_",
  "_077301_", "_077302_", "_077303_", "_077304_", "_077305_", "_077306_", "_077307_", "_077308_", "_077309_",
  "_077310_", "_077315_", "_077621_", "_077622_", "_077623_", "_080491_", "_081835_", "_082944_", "_082945_",
  "_083016_", "_083288_", "_083289_", "_083367_", "_087656_", "_087718_", "_087719_", "_087720_", "_087721_",
  "_087722_", "_087723_", "_087724_", "_087725_", "_087726_", "_087727_", "_087728_", "_087729_", "_087730_",
  "_089388_", "_089621_", "_089622_", "_089623_", "_089953_", "_089954_", "_089955_", "_089956_", "_089959_",
  "_089960_", "_089961_", "_089962_", "_089963_", "_089964_", "_089968_", "_089969_", "_089971_", "_089972_",
  "_089973_", "_089974_", "_089975_", "_089976_", "_089977_", "_089978_", "_089979_", "_089980_", "_089981_",
  "_089982_", "_089983_", "_089984_", "_089985_", "_089986_", "_092717_", "_092718_", "_092719_", "_092720_",
  "_092721_", "_092722_", "_092723_", "_092724_", "_092725_", "_092727_", "_092728_", "_092729_", "_092730_",
  "_092731_", "_092732_", "_092735_", "_092736_", "_092737_", "_092738_", "_092739_", "_092740_", "_092741_",
  "_092874_", "_092875_", "_092877_", "_092878_", "_092879_", "_092880_", "_092881_", "_092882_", "_092883_",
  "_092884_", "_092885_", "_092886_", "_092887_", "_092888_", "_092889_", "_092890_", "_092891_", "_092892_",
  "_092893_", "_092894_", "_092895_", "_092896_", "_092897_", "_092898_", "_092899_", "_092900_", "_092901_",
  "_092902_", "_092903_", "_092904_", "_092905_", "_092906_", "_092907_", "_092908_", "_092909_", "_092910_",
  "_092911_", "_092912_", "_093162_", "_094567_", "_097976_", "_097977_", "_097978_", "_097979_", "_097980_",
  "_097981_", "_097982_", "_097983_", "_097984_", "_097985_", "_097987_", "_097988_", "_097989_", "_097990_",
  "_097991_", "_097992_", "_097993_", "_097994_", "_097995_", "_097996_", "_098022_", "_098023_", "_098024_",
  "_098025_", "_098026_", "_098027_", "_098028_", "_098029_", "_098030_", "_098031_", "_098032_", "_098033_",
  "_098034_", "_098035_", "_098036_", "_098037_", "_098038_", "_098166_", "_098167_", "_098169_", "_098194_",
  "_098820_", "_098821_", "_098822_", "_098823_", "_098824_", "_098831_", "_098832_", "_098833_", "_098834_",
  "_098835_", "_098836_", "_098837_", "_098838_", "_098839_", "_098840_", "_101533_", "_101534_", "_101535_",
  "_101536_", "_101537_", "_101538_", "_101539_", "_101540_", "_101541_", "_101542_", "_101543_", "_101544_",
  "_101545_", "_101546_", "_101547_", "_101548_", "_101549_", "_101550_", "_101551_", "_101552_", "_101557_",
  "_101558_", "_102209_", "_104542_", "_104543_", "_106874_", "eco1_cell_10", "eco1_cell_100", "eco1_cell_101",
  "eco1_cell_102", "eco1_cell_103", "eco1_cell_104", "eco1_cell_105", "eco1_cell_106", "eco1_cell_107", "eco1_cell_11",
  "eco1_cell_110", "eco1_cell_111", "eco1_cell_112", "eco1_cell_113", "eco1_cell_114", "eco1_cell_115",
  "eco1_cell_116", "eco1_cell_117", "eco1_cell_118", "eco1_cell_119", "eco1_cell_12", "eco1_cell_120", "eco1_cell_121",
  "eco1_cell_122", "eco1_cell_123", "eco1_cell_125", "eco1_cell_126", "eco1_cell_127", "eco1_cell_128",
  "eco1_cell_129", "eco1_cell_13", "eco1_cell_130", "eco1_cell_131", "eco1_cell_132", "eco1_cell_133", "eco1_cell_134",
  "eco1_cell_135", "eco1_cell_136", "eco1_cell_137", "eco1_cell_138", "eco1_cell_139", "eco1_cell_14", "eco1_cell_140",
  "eco1_cell_141", "eco1_cell_142", "eco1_cell_143", "eco1_cell_144", "eco1_cell_145", "eco1_cell_146",
  "eco1_cell_147", "eco1_cell_148", "eco1_cell_149", "eco1_cell_15", "eco1_cell_150", "eco1_cell_151", "eco1_cell_152",
  "eco1_cell_153", "eco1_cell_154", "eco1_cell_155", "eco1_cell_156", "eco1_cell_157", "eco1_cell_158",
  "eco1_cell_159", "eco1_cell_160", "eco1_cell_161", "eco1_cell_162", "eco1_cell_163", "eco1_cell_164",
  "eco1_cell_165", "eco1_cell_166", "eco1_cell_167", "eco1_cell_168", "eco1_cell_169", "eco1_cell_170",
  "eco1_cell_171", "eco1_cell_172", "eco1_cell_173", "eco1_cell_174", "eco1_cell_175", "eco1_cell_176",
  "eco1_cell_177", "eco1_cell_178", "eco1_cell_179", "eco1_cell_18", "eco1_cell_180", "eco1_cell_181", "eco1_cell_182",
  "eco1_cell_183", "eco1_cell_184", "eco1_cell_185", "eco1_cell_186", "eco1_cell_187", "eco1_cell_188",
  "eco1_cell_189", "eco1_cell_190", "eco1_cell_191", "eco1_cell_192", "eco1_cell_193", "eco1_cell_194",
  "eco1_cell_195", "eco1_cell_196", "eco1_cell_197", "eco1_cell_198", "eco1_cell_199", "eco1_cell_20", "eco1_cell_200",
  "eco1_cell_201", "eco1_cell_202", "eco1_cell_203", "eco1_cell_204", "eco1_cell_205", "eco1_cell_206",
  "eco1_cell_207", "eco1_cell_208", "eco1_cell_209", "eco1_cell_21", "eco1_cell_210", "eco1_cell_211", "eco1_cell_212",
  "eco1_cell_213", "eco1_cell_214", "eco1_cell_215", "eco1_cell_216", "eco1_cell_217", "eco1_cell_218",
  "eco1_cell_219", "eco1_cell_22", "eco1_cell_220", "eco1_cell_221", "eco1_cell_222", "eco1_cell_223", "eco1_cell_224",
  "eco1_cell_225", "eco1_cell_226", "eco1_cell_227", "eco1_cell_228", "eco1_cell_229", "eco1_cell_230",
  "eco1_cell_231", "eco1_cell_232", "eco1_cell_233", "eco1_cell_234", "eco1_cell_235", "eco1_cell_236",
  "eco1_cell_237", "eco1_cell_238", "eco1_cell_239", "eco1_cell_240", "eco1_cell_241", "eco1_cell_242",
  "eco1_cell_243", "eco1_cell_244", "eco1_cell_245", "eco1_cell_246", "eco1_cell_247", "eco1_cell_248",
  "eco1_cell_249", "eco1_cell_25", "eco1_cell_250", "eco1_cell_251", "eco1_cell_252", "eco1_cell_253", "eco1_cell_254",
  "eco1_cell_255", "eco1_cell_256", "eco1_cell_257", "eco1_cell_258", "eco1_cell_259", "eco1_cell_26", "eco1_cell_260",
  "eco1_cell_261", "eco1_cell_262", "eco1_cell_263", "eco1_cell_265", "eco1_cell_266", "eco1_cell_267",
  "eco1_cell_268", "eco1_cell_269", "eco1_cell_270", "eco1_cell_271", "eco1_cell_272", "eco1_cell_273",
  "eco1_cell_274", "eco1_cell_275", "eco1_cell_276", "eco1_cell_278", "eco1_cell_279", "eco1_cell_28", "eco1_cell_280",
  "eco1_cell_281", "eco1_cell_282", "eco1_cell_283", "eco1_cell_284", "eco1_cell_285", "eco1_cell_286",
  "eco1_cell_287", "eco1_cell_288", "eco1_cell_289", "eco1_cell_29", "eco1_cell_290", "eco1_cell_291", "eco1_cell_292",
  "eco1_cell_293", "eco1_cell_294", "eco1_cell_295", "eco1_cell_296", "eco1_cell_297", "eco1_cell_298",
  "eco1_cell_299", "eco1_cell_30", "eco1_cell_300", "eco1_cell_301", "eco1_cell_302", "eco1_cell_303", "eco1_cell_304",
  "eco1_cell_305", "eco1_cell_306", "eco1_cell_307", "eco1_cell_308", "eco1_cell_309", "eco1_cell_310",
  "eco1_cell_311", "eco1_cell_312", "eco1_cell_313", "eco1_cell_314", "eco1_cell_315", "eco1_cell_316",
  "eco1_cell_317", "eco1_cell_318", "eco1_cell_319", "eco1_cell_320", "eco1_cell_321", "eco1_cell_322",
  "eco1_cell_323", "eco1_cell_324", "eco1_cell_325", "eco1_cell_326", "eco1_cell_327", "eco1_cell_328",
  "eco1_cell_329", "eco1_cell_330", "eco1_cell_331", "eco1_cell_34", "eco1_cell_35", "eco1_cell_36", "eco1_cell_37",
  "eco1_cell_379", "eco1_cell_38", "eco1_cell_380", "eco1_cell_381", "eco1_cell_382", "eco1_cell_383", "eco1_cell_384",
  "eco1_cell_385", "eco1_cell_386", "eco1_cell_387", "eco1_cell_388", "eco1_cell_389", "eco1_cell_39", "eco1_cell_390",
  "eco1_cell_391", "eco1_cell_392", "eco1_cell_393", "eco1_cell_394", "eco1_cell_395", "eco1_cell_396",
  "eco1_cell_397", "eco1_cell_398", "eco1_cell_399", "eco1_cell_40", "eco1_cell_400", "eco1_cell_401", "eco1_cell_402",
  "eco1_cell_403", "eco1_cell_404", "eco1_cell_405", "eco1_cell_406", "eco1_cell_407", "eco1_cell_408",
  "eco1_cell_409", "eco1_cell_41", "eco1_cell_410", "eco1_cell_411", "eco1_cell_412", "eco1_cell_413", "eco1_cell_414",
  "eco1_cell_415", "eco1_cell_416", "eco1_cell_417", "eco1_cell_418", "eco1_cell_419", "eco1_cell_42", "eco1_cell_43",
  "eco1_cell_44", "eco1_cell_45", "eco1_cell_46", "eco1_cell_47", "eco1_cell_48", "eco1_cell_49", "eco1_cell_50",
  "eco1_cell_51", "eco1_cell_52", "eco1_cell_53", "eco1_cell_54", "eco1_cell_55", "eco1_cell_56", "eco1_cell_57",
  "eco1_cell_58", "eco1_cell_59", "eco1_cell_60", "eco1_cell_61", "eco1_cell_62", "eco1_cell_63", "eco1_cell_64",
  "eco1_cell_65", "eco1_cell_66", "eco1_cell_67", "eco1_cell_68", "eco1_cell_69", "eco1_cell_70", "eco1_cell_71",
  "eco1_cell_72", "eco1_cell_73", "eco1_cell_74", "eco1_cell_75", "eco1_cell_76", "eco1_cell_77", "eco1_cell_78",
  "eco1_cell_79", "eco1_cell_8", "eco1_cell_80", "eco1_cell_81", "eco1_cell_82", "eco1_cell_83", "eco1_cell_84",
  "eco1_cell_85", "eco1_cell_86", "eco1_cell_87", "eco1_cell_88", "eco1_cell_89", "eco1_cell_9", "eco1_cell_90",
  "eco1_cell_91", "eco1_cell_92", "eco1_cell_93", "eco1_cell_94", "eco1_cell_95", "eco1_cell_96", "eco1_cell_97",
  "eco1_cell_98", "eco1_cell_99", "fanout16360", "fanout16669", "fanout26226", "fanout26227", "fanout26228",
  "fanout26229", "fanout26230", "fanout26241", "fanout26243", "fanout26245", "fanout26247", "fanout26250",
  "fanout26252", "fanout26255", "fanout26264", "fanout26265", "fanout26266", "fanout26267", "fanout26268",
  "fanout26269", "fanout26270", "fanout26271", "fanout26272", "fanout26283", "hold25797", "load_slew26273",
  "load_slew26274", "load_slew26275", "load_slew26276", "load_slew26277", "load_slew26278", "load_slew26279",
  "max_length23461", "max_length23653", "max_length24278", "max_length24335", "max_length24336", "max_length24484",
  "max_length24525", "max_length24526", "max_length24546", "max_length24547", "max_length24584", "max_length24585",
  "max_length24596", "max_length24597", "max_length24598", "max_length26231", "max_length26236", "max_length26237",
  "max_length26238", "rebuffer12569", "rebuffer12745", "rebuffer13528", "rebuffer13870", "rebuffer19296",
  "rebuffer19297", "rebuffer19418", "rebuffer26287", "rebuffer26288", "rebuffer26289", "rebuffer26291",
  "rebuffer26292", "rebuffer26293", "rebuffer26294", "rebuffer26295", "rebuffer26296", "rebuffer26297",
  "rebuffer26298", "rebuffer26299", "rebuffer26300", "rebuffer26301", "rebuffer26302", "rebuffer26303",
  "rebuffer26304", "rebuffer26305", "rebuffer26306", "rebuffer26307", "rebuffer26308", "rebuffer26309",
  "rebuffer26310", "rebuffer26311", "rebuffer26312", "rebuffer26313", "rebuffer26314", "rebuffer26315",
  "rebuffer26316", "rebuffer26317", "rebuffer26318", "rebuffer26319", "rebuffer7945", "rebuffer8015", "rebuffer8747",
  "rebuffer8750", "rebuffer8752", "rebuffer8754", "rebuffer8755", "rebuffer8756", "rebuffer8757", "rebuffer8758",
  "rebuffer8759", "rebuffer8760", "rebuffer8761", "rebuffer8762", "rebuffer9234", "rebuffer9236", "rebuffer9385",
  "rebuffer9773", "rebuffer9774", "remap26320"]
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

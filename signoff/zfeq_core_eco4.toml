include = "signoff/zfeq_core.limits.toml"
design = "designs/zfeq_core_eco4.json"

# ECO 4 in zfeq_core: release 1.4's routed database (ECO 3's) with the cones of the registers that ECO 4's patch
# changes copied from ECO 4's synthesis (make eco4-core). The patched copies that make eco4-rtl writes under
# build/eco4 carry all four patches.
[vars]
build = "build/eco4/zfeq_core"

[files]
synth = "$build/synth.v"
def = "$build/6_final.def"
gds = "$build/6_final.gds"

# FROZEN
# The removed cells are the gates of the changed registers' old cones that lost every load, the lines "removed logic"
# of build/eco4/zfeq_core/reports/eco_cells.txt that make eco4-core writes. make eco4-core-except writes the list from
# that report with eco/frozen_except.py, and make check-eco4-except holds it to the report.
[frozen]
start = "build/eco3/zfeq_core/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_065346_", "_065347_", "_065348_", "_065349_", "_065350_", "_065351_", "_065352_", "_065353_", "_065356_",
  "_065357_", "_065358_", "_065359_", "_065360_", "_065361_", "_065362_", "_065672_", "_065673_", "_065674_",
  "_065675_", "_065676_", "_065677_", "_065678_", "_065679_", "_065680_", "_065681_", "_065682_", "_065683_",
  "_065684_", "_065685_", "_066715_", "_066719_", "_066762_", "_066866_", "_067018_", "_067313_", "_067317_",
  "_067319_", "_067450_", "_075708_", "_076235_", "_076236_", "_076237_", "_076238_", "_076239_", "_076240_",
  "_076241_", "_077115_", "_077116_", "_077117_", "_077118_", "_077354_", "_080433_", "_080434_", "_080435_",
  "_080436_", "_080437_", "_080438_", "_080439_", "_080440_", "_080441_", "_080442_", "_080443_", "_080444_",
  "_080445_", "_080446_", "_080447_", "_080448_", "_080449_", "_080450_", "_080490_", "_080492_", "_080494_",
  "_080495_", "_080496_", "_080500_", "_080805_", "_080806_", "_080807_", "_080808_", "_080809_", "_080818_",
  "_081787_", "_081788_", "_081790_", "_081791_", "_081792_", "_081793_", "_081794_", "_081795_", "_081796_",
  "_081797_", "_081798_", "_081799_", "_081800_", "_081801_", "_081802_", "_081803_", "_081804_", "_081805_",
  "_081806_", "_081807_", "_081808_", "_081809_", "_081810_", "_081811_", "_081812_", "_081813_", "_081814_",
  "_081815_", "_081816_", "_081817_", "_081818_", "_081819_", "_081820_", "_081821_", "_081822_", "_081823_",
  "_081824_", "_081825_", "_081826_", "_081827_", "_081828_", "_081829_", "_081830_", "_081831_", "_081832_",
  "_081833_", "_081834_", "_081836_", "_082007_", "_082998_", "_082999_", "_083000_", "_083001_", "_083002_",
  "_083003_", "_083004_", "_083005_", "_083006_", "_083007_", "_083008_", "_083009_", "_083010_", "_083011_",
  "_083012_", "_083013_", "_083160_", "_083163_", "_083164_", "_083239_", "_083240_", "_083241_", "_083242_",
  "_083243_", "_083244_", "_083245_", "_083246_", "_083247_", "_083248_", "_083249_", "_083559_", "_083560_",
  "_087661_", "_087666_", "_087667_", "_087668_", "_087669_", "_087670_", "_087671_", "_087672_", "_087673_",
  "_087674_", "_087675_", "_087676_", "_087677_", "_087678_", "_087679_", "_087680_", "_087681_", "_087682_",
  "_087683_", "_087684_", "_087685_", "_087686_", "_087687_", "_087688_", "_087689_", "_087690_", "_087691_",
  "_087692_", "_087693_", "_087694_", "_087695_", "_087716_", "_087717_", "_087812_", "_089290_", "_089291_",
  "_089292_", "_089293_", "_089294_", "_089295_", "_089296_", "_089297_", "_089298_", "_089299_", "_089300_",
  "_089301_", "_089303_", "_089304_", "_089309_", "_089310_", "_089311_", "_089312_", "_089313_", "_089314_",
  "_089315_", "_089316_", "_089317_", "_089318_", "_089319_", "_089320_", "_089321_", "_089322_", "_089323_",
  "_089324_", "_089325_", "_089326_", "_089327_", "_089328_", "_089329_", "_089330_", "_089331_", "_089332_",
  "_089333_", "_089671_", "_089672_", "_089911_", "_089912_", "_089913_", "_089914_", "_089915_", "_089916_",
  "_089917_", "_089918_", "_089919_", "_089938_", "_089939_", "_089940_", "_089941_", "_089942_", "_089946_",
  "_089947_", "_092865_", "_092866_", "_092867_", "_092868_", "_092869_", "_092870_", "_092871_", "_092872_",
  "_092873_", "_092924_", "_092925_", "_092926_", "_092927_", "_092928_", "_092929_", "_092930_", "_092931_",
  "_092932_", "_092933_", "_092934_", "_092935_", "_092936_", "_092937_", "_092938_", "_092939_", "_092940_",
  "_092941_", "_092942_", "_092943_", "_092944_", "_092945_", "_092946_", "_092947_", "_092948_", "_092949_",
  "_092950_", "_092951_", "_092952_", "_092953_", "_092954_", "_092955_", "_092956_", "_092957_", "_092958_",
  "_093296_", "_094051_", "_094059_", "_094312_", "_094542_", "_094544_", "_097997_", "_097998_", "_097999_",
  "_098000_", "_098001_", "_098002_", "_098003_", "_098004_", "_098005_", "_098006_", "_098007_", "_098039_",
  "_098040_", "_098041_", "_098042_", "_098043_", "_098044_", "_098045_", "_098046_", "_098047_", "_098048_",
  "_098049_", "_098050_", "_098051_", "_098150_", "_098816_", "_098817_", "_098818_", "_098819_", "_098854_",
  "_099266_", "_099267_", "_099268_", "_099269_", "_099270_", "_099271_", "_099272_", "_099273_", "_099274_",
  "_099288_", "_099289_", "_099290_", "_099291_", "_099292_", "_099293_", "_099294_", "_099295_", "_101532_",
  "_101553_", "_101554_", "_101555_", "_101556_", "_101593_", "_101637_", "_101638_", "_101639_", "_101640_",
  "_101641_", "_104489_", "_104490_", "_104491_", "_104492_", "_104493_", "_104494_", "_104495_", "_104496_",
  "_104497_", "_104540_", "_104541_", "_104544_", "clkbuf_0__000800_", "clkbuf_0__000801_", "clkbuf_leaf_0__000801_",
  "clkbuf_leaf_1__000801_", "clkbuf_leaf_2__000801_", "clkbuf_leaf_3__000801_", "clkbuf_leaf_8_clk", "clockgate$_55",
  "clockgate$_56", "eco3_cell_1000", "eco3_cell_1001", "eco3_cell_1002", "eco3_cell_1003", "eco3_cell_1004",
  "eco3_cell_1005", "eco3_cell_1006", "eco3_cell_1007", "eco3_cell_1008", "eco3_cell_1009", "eco3_cell_1010",
  "eco3_cell_1011", "eco3_cell_1012", "eco3_cell_1013", "eco3_cell_1014", "eco3_cell_1015", "eco3_cell_1016",
  "eco3_cell_1017", "eco3_cell_1018", "eco3_cell_1019", "eco3_cell_1020", "eco3_cell_1021", "eco3_cell_1022",
  "eco3_cell_1023", "eco3_cell_1024", "eco3_cell_1025", "eco3_cell_1026", "eco3_cell_1027", "eco3_cell_1028",
  "eco3_cell_1029", "eco3_cell_1030", "eco3_cell_1031", "eco3_cell_1032", "eco3_cell_1033", "eco3_cell_1034",
  "eco3_cell_1035", "eco3_cell_1036", "eco3_cell_1037", "eco3_cell_1038", "eco3_cell_1039", "eco3_cell_1040",
  "eco3_cell_1041", "eco3_cell_1050", "eco3_cell_1051", "eco3_cell_1052", "eco3_cell_1053", "eco3_cell_1054",
  "eco3_cell_1055", "eco3_cell_1056", "eco3_cell_1057", "eco3_cell_1058", "eco3_cell_1059", "eco3_cell_1060",
  "eco3_cell_1061", "eco3_cell_1062", "eco3_cell_1063", "eco3_cell_1064", "eco3_cell_1065", "eco3_cell_1066",
  "eco3_cell_1067", "eco3_cell_1068", "eco3_cell_1069", "eco3_cell_1070", "eco3_cell_1071", "eco3_cell_1072",
  "eco3_cell_1073", "eco3_cell_1074", "eco3_cell_1075", "eco3_cell_1076", "eco3_cell_1077", "eco3_cell_1078",
  "eco3_cell_1079", "eco3_cell_1080", "eco3_cell_1081", "eco3_cell_1082", "eco3_cell_1083", "eco3_cell_1084",
  "eco3_cell_1085", "eco3_cell_1086", "eco3_cell_1087", "eco3_cell_1088", "eco3_cell_1089", "eco3_cell_1090",
  "eco3_cell_1091", "eco3_cell_1092", "eco3_cell_1093", "eco3_cell_1094", "eco3_cell_1095", "eco3_cell_1096",
  "eco3_cell_1097", "eco3_cell_1098", "eco3_cell_1099", "eco3_cell_1100", "eco3_cell_1101", "eco3_cell_1102",
  "eco3_cell_1103", "eco3_cell_1104", "eco3_cell_1107", "eco3_cell_1108", "eco3_cell_1109", "eco3_cell_1110",
  "eco3_cell_1111", "eco3_cell_1112", "eco3_cell_1113", "eco3_cell_1114", "eco3_cell_1115", "eco3_cell_1116",
  "eco3_cell_1117", "eco3_cell_1118", "eco3_cell_1119", "eco3_cell_1120", "eco3_cell_1121", "eco3_cell_1122",
  "eco3_cell_1124", "eco3_cell_1125", "eco3_cell_1126", "eco3_cell_1127", "eco3_cell_1129", "eco3_cell_1130",
  "eco3_cell_1131", "eco3_cell_1132", "eco3_cell_1133", "eco3_cell_1134", "eco3_cell_1135", "eco3_cell_1136",
  "eco3_cell_1137", "eco3_cell_1138", "eco3_cell_1139", "eco3_cell_1140", "eco3_cell_1141", "eco3_cell_1142",
  "eco3_cell_1143", "eco3_cell_1144", "eco3_cell_1145", "eco3_cell_1146", "eco3_cell_1147", "eco3_cell_1148",
  "eco3_cell_1149", "eco3_cell_1150", "eco3_cell_1151", "eco3_cell_1152", "eco3_cell_1153", "eco3_cell_1154",
  "eco3_cell_1155", "eco3_cell_1156", "eco3_cell_1314", "eco3_cell_1315", "eco3_cell_1316", "eco3_cell_1317",
  "eco3_cell_1318", "eco3_cell_1319", "eco3_cell_1320", "eco3_cell_1321", "eco3_cell_1322", "eco3_cell_1323",
  "eco3_cell_1324", "eco3_cell_1325", "eco3_cell_1326", "eco3_cell_1327", "eco3_cell_1328", "eco3_cell_1329",
  "eco3_cell_1330", "eco3_cell_1331", "eco3_cell_1332", "eco3_cell_1333", "eco3_cell_1334", "eco3_cell_1335",
  "eco3_cell_1336", "eco3_cell_1337", "eco3_cell_1338", "eco3_cell_245", "eco3_cell_246", "eco3_cell_247",
  "eco3_cell_248", "eco3_cell_250", "eco3_cell_252", "eco3_cell_253", "eco3_cell_258", "eco3_cell_259",
  "eco3_cell_260", "eco3_cell_261", "eco3_cell_262", "eco3_cell_263", "eco3_cell_264", "eco3_cell_265",
  "eco3_cell_266", "eco3_cell_267", "eco3_cell_268", "eco3_cell_270", "eco3_cell_271", "eco3_cell_274",
  "eco3_cell_275", "eco3_cell_276", "eco3_cell_277", "eco3_cell_278", "eco3_cell_279", "eco3_cell_280",
  "eco3_cell_281", "eco3_cell_282", "eco3_cell_283", "eco3_cell_284", "eco3_cell_287", "eco3_cell_289",
  "eco3_cell_290", "eco3_cell_291", "eco3_cell_292", "eco3_cell_293", "eco3_cell_294", "eco3_cell_295",
  "eco3_cell_296", "eco3_cell_297", "eco3_cell_298", "eco3_cell_299", "eco3_cell_300", "eco3_cell_301",
  "eco3_cell_302", "eco3_cell_303", "eco3_cell_304", "eco3_cell_305", "eco3_cell_306", "eco3_cell_309",
  "eco3_cell_310", "eco3_cell_311", "eco3_cell_312", "eco3_cell_313", "eco3_cell_314", "eco3_cell_315",
  "eco3_cell_316", "eco3_cell_317", "eco3_cell_318", "eco3_cell_319", "eco3_cell_320", "eco3_cell_321",
  "eco3_cell_322", "eco3_cell_323", "eco3_cell_324", "eco3_cell_326", "eco3_cell_327", "eco3_cell_328",
  "eco3_cell_329", "eco3_cell_330", "eco3_cell_331", "eco3_cell_332", "eco3_cell_335", "eco3_cell_336",
  "eco3_cell_337", "eco3_cell_720", "eco3_cell_721", "eco3_cell_722", "eco3_cell_723", "eco3_cell_724",
  "eco3_cell_725", "eco3_cell_726", "eco3_cell_727", "eco3_cell_728", "eco3_cell_729", "eco3_cell_732",
  "eco3_cell_733", "eco3_cell_734", "eco3_cell_735", "eco3_cell_736", "eco3_cell_738", "eco3_cell_739",
  "eco3_cell_740", "eco3_cell_743", "eco3_cell_744", "eco3_cell_745", "eco3_cell_746", "eco3_cell_747",
  "eco3_cell_748", "eco3_cell_749", "eco3_cell_753", "eco3_cell_754", "eco3_cell_755", "eco3_cell_756",
  "eco3_cell_757", "eco3_cell_758", "eco3_cell_759", "eco3_cell_760", "eco3_cell_761", "eco3_cell_762",
  "eco3_cell_763", "eco3_cell_764", "eco3_cell_765", "eco3_cell_766", "eco3_cell_767", "eco3_cell_768",
  "eco3_cell_769", "eco3_cell_772", "eco3_cell_774", "eco3_cell_775", "eco3_cell_779", "eco3_cell_783",
  "eco3_cell_784", "eco3_cell_786", "eco3_cell_787", "eco3_cell_788", "eco3_cell_789", "eco3_cell_790",
  "eco3_cell_791", "eco3_cell_792", "eco3_cell_793", "eco3_cell_794", "eco3_cell_795", "eco3_cell_813",
  "eco3_cell_817", "eco3_cell_912", "eco3_cell_913", "eco3_cell_914", "eco3_cell_915", "eco3_cell_916",
  "eco3_cell_917", "eco3_cell_918", "eco3_cell_919", "eco3_cell_920", "eco3_cell_921", "eco3_cell_922",
  "eco3_cell_923", "eco3_cell_924", "eco3_cell_925", "eco3_cell_926", "eco3_cell_927", "eco3_cell_928",
  "eco3_cell_929", "eco3_cell_930", "eco3_cell_931", "eco3_cell_932", "eco3_cell_937", "eco3_cell_938",
  "eco3_cell_939", "eco3_cell_940", "eco3_cell_941", "eco3_cell_942", "eco3_cell_943", "eco3_cell_944",
  "eco3_cell_945", "eco3_cell_946", "eco3_cell_947", "eco3_cell_948", "eco3_cell_949", "eco3_cell_950",
  "eco3_cell_951", "eco3_cell_952", "eco3_cell_953", "eco3_cell_954", "eco3_cell_955", "eco3_cell_956",
  "eco3_cell_957", "eco3_cell_958", "eco3_cell_959", "eco3_cell_960", "eco3_cell_961", "eco3_cell_962",
  "eco3_cell_963", "eco3_cell_964", "eco3_cell_965", "eco3_cell_966", "eco3_cell_967", "eco3_cell_968",
  "eco3_cell_969", "eco3_cell_970", "eco3_cell_971", "eco3_cell_972", "eco3_cell_973", "eco3_cell_974",
  "eco3_cell_975", "eco3_cell_978", "eco3_cell_979", "eco3_cell_980", "eco3_cell_981", "eco3_cell_982",
  "eco3_cell_983", "eco3_cell_984", "eco3_cell_985", "eco3_cell_986", "eco3_cell_987", "eco3_cell_988",
  "eco3_cell_989", "eco3_cell_990", "eco3_cell_991", "eco3_cell_992", "eco3_cell_993", "eco3_cell_994",
  "eco3_cell_995", "eco3_cell_996", "eco3_cell_997", "eco3_cell_998", "eco3_cell_999", "eco3_fanout26341",
  "eco3_fanout26343", "eco3_fanout26345", "eco3_fanout26346", "eco3_fanout26347", "eco3_fanout26348",
  "eco3_fanout26358", "eco3_fanout26371", "eco3_fanout26372", "eco3_fanout26373", "eco3_fanout26376",
  "eco3_fanout26378", "eco3_fanout26381", "eco3_fanout26382", "eco3_fanout26394", "eco3_hold_0", "eco3_hold_1",
  "eco3_hold_2", "eco3_hold_3", "eco3_hold_4", "eco3_hold_5", "eco3_hold_6", "eco3_hold_7", "eco3_load_slew26430",
  "eco3_load_slew26431", "eco3_load_slew26432", "eco3_load_slew26460", "eco3_load_slew26465", "eco3_load_slew26474",
  "eco3_max_length26468", "eco3_max_length26471", "eco3_rebuffer26485", "eco3_rebuffer26491", "eco3_rebuffer26493",
  "eco3_rebuffer26498", "eco3_rebuffer26505", "eco3_rebuffer26506", "eco3_rebuffer26508", "eco3_rebuffer26512",
  "eco3_rebuffer26513", "eco3_rebuffer26514", "eco3_rebuffer26515", "eco3_rebuffer26516", "eco3_rebuffer26517",
  "eco3_rebuffer26524", "eco3_rebuffer26535", "eco3_rebuffer26537", "eco3_rebuffer26538", "eco3_rebuffer26539",
  "eco3_rebuffer26541", "eco3_rebuffer26542", "eco3_rebuffer26543", "eco3_rebuffer26544", "eco3_rebuffer26548",
  "eco3_rebuffer26552", "eco3_rebuffer26553", "eco3_rebuffer26554", "eco3_rebuffer26555", "eco3_rebuffer26562",
  "eco3_rebuffer26563", "eco3_rebuffer26564", "eco3_rebuffer26565", "eco3_rebuffer26567", "eco3_rebuffer26568",
  "eco3_rebuffer26588", "eco3_rebuffer26592", "eco3_rebuffer26593", "eco3_rebuffer26605", "eco3_rebuffer26606",
  "eco3_rebuffer26607", "eco3_rebuffer26617", "eco3_rebuffer26624", "eco3_rebuffer26627", "eco3_rebuffer26628",
  "eco3_rebuffer26634", "eco3_rebuffer26638", "eco3_rebuffer26639", "eco3_rebuffer26640", "eco3_rebuffer26641",
  "eco3_rebuffer26642", "eco3_rebuffer26643", "eco3_rebuffer26644", "eco3_rebuffer26646", "eco3_rebuffer26647",
  "eco3_rebuffer26648", "eco3_rebuffer26649", "eco3_rebuffer26650", "eco3_rebuffer26652", "eco3_rebuffer26658",
  "eco3_rebuffer26659", "eco3_rebuffer26662", "eco3_rebuffer26663", "eco3_rebuffer26664", "eco3_rebuffer26666",
  "eco3_rebuffer26667", "eco3_rebuffer26668", "eco3_rebuffer26669", "eco3_rebuffer26670", "eco3_rebuffer26671",
  "eco3_rebuffer26672", "eco3_rebuffer26673", "eco3_rebuffer26674", "eco3_rebuffer26675", "eco3_rebuffer26676",
  "eco3_rebuffer26677", "eco3_rebuffer26678", "eco3_rebuffer26679", "eco3_rebuffer26684", "eco3_rebuffer26685",
  "eco3_rebuffer26686", "eco3_rebuffer26687", "eco3_rebuffer26690", "eco3_rebuffer26691", "eco3_rebuffer26694",
  "eco3_rebuffer26695", "eco3_rebuffer26696", "eco3_rebuffer26697", "eco3_rebuffer26698", "eco3_rebuffer26699",
  "eco3_remap26701", "eco3_remap26708", "eco3_remap26718", "eco3_remap26719", "eco3_remap26724", "eco3_remap26725",
  "eco3_remap26726", "eco3_remap26729", "eco3_remap26732", "eco3_remap26733", "eco3_remap26734", "eco3_remap26736",
  "eco3_remap26739", "eco3_remap26741", "eco3_remap26757", "eco3_remap26758", "eco3_remap26759", "eco3_remap26760",
  "eco3_remap26761", "eco3_remap26762", "eco3_remap26763", "eco3_remap26765", "eco3_remap26766", "eco3_remap26767",
  "eco3_remap26768", "eco3_remap26769", "eco3_remap26770", "eco3_remap26771", "eco3_remap26772", "eco3_remap26773",
  "eco3_remap26774", "eco3_remap26775", "eco3_remap26776", "eco3_remap26777", "eco3_remap26778", "eco3_remap26779",
  "eco3_remap26780", "eco3_remap26781", "fanout16362", "max_length23487", "max_length23488", "max_length23941",
  "max_length24041", "max_length24104", "max_length24105", "max_length24116", "max_length24224", "max_length24225",
  "max_length24465", "max_length24466", "max_length24514", "max_length24515", "max_length24533", "max_length24534",
  "max_length24538", "max_length24550", "max_length24551", "max_length24552", "max_length24553", "max_length24554",
  "max_length24559", "max_length24561", "max_length24562", "max_length24563", "max_length24578", "max_length24579",
  "max_length24580", "max_length24586", "max_length24587", "max_length24588", "max_length24603", "max_length24604",
  "max_length24605", "max_length24606", "max_length24607", "max_length24608", "max_length24611", "max_length24612",
  "max_length24615", "max_length24617", "max_length24618", "rebuffer10208", "rebuffer13306", "rebuffer13385",
  "rebuffer16877", "rebuffer19385", "rebuffer19394", "rebuffer19548", "rebuffer6248", "rebuffer6267", "rebuffer8059",
  "rebuffer8061", "rebuffer8065", "rebuffer8067", "rebuffer8071", "rebuffer8235", "rebuffer8488", "rebuffer8489",
  "rebuffer8529", "rebuffer8721", "rebuffer8722", "rebuffer8724", "rebuffer9246", "rebuffer9321", "rebuffer9487",
  "rebuffer9488", "rebuffer9657", "rebuffer9658", "rebuffer9827", "rebuffer9868", "rebuffer9917", "rebuffer9918",
  "rebuffer9934"]
reason = "ECO 4 refuses a slot that would wrap the slot numbers or the output deadlines, and lets the rows read chips that a flood has overwritten. It removes the gates of the changed registers' old cones that are left without a load, and every other cell of release 1.4 keeps its place."

# ECO SIZE
# From the estimate of ECO 4 in zfeq_core (eco/eco4/estimate.txt), written before the stage's first run.
[[goal]]
figure = "cells_added"
max = 1380

[[goal]]
figure = "nets_rerouted"
max = 3030

# FAULTS
# The frozen RTL put back into the patched copy, release 1.4's RTL put back (ECO 4 undone), and ECO 1's fault of the
# response builder's drop on ECO 4's copy. The bench must fail on each.
[[fault]]
name = "frozen_rtl"
build = "cp rtl/core/zfeq_slot_control.sv rtl/core/zfeq_sample_ring.sv rtl/core/zfeq_response_builder.sv rtl/core/zfeq_row_generator.sv rtl/core/zfeq_output_scheduler.sv rtl/core/zfeq_core.sv build/eco4/rtl/core/"
fails = "bench"

[[fault]]
name = "release_1_4_rtl"
build = "cp build/eco3/rtl/core/zfeq_slot_control.sv build/eco3/rtl/core/zfeq_sample_ring.sv build/eco3/rtl/core/zfeq_row_generator.sv build/eco3/rtl/core/zfeq_core.sv build/eco4/rtl/core/"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4/fault_drop_keeps_reads.patch"
fails = "bench"

# ECO 2's: release 1.2's power controller, which ignores pwr_ack after WAIT_ON, a supply loss that leaves REQUEST set,
# and one that never sets SUPPLY_LOST, on ECO 4's copy. The bench must fail on each.
[[fault]]
patch = "tests/cases/eco4/loss_ignored.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4/request_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4/flag_never_set.patch"
fails = "bench"

# ECO 3's: an event count that wraps onto its last snapshot, and a release that leaves the dropped slot in the output
# scheduler's discard count, on ECO 4's copy.
[[fault]]
patch = "tests/cases/eco4/overrun_count_wraps.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4/release_keeps_discard.patch"
fails = "bench"

# ECO 4's own: the slot limit without its four-outputs term or its three-received term, and the row generator's
# bound on the samples ahead back at 2,048. make check-eco4-bench-faults plants these and the other faults of its kind.
[[fault]]
patch = "tests/cases/eco4/slots_full_without_outputs.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4/slots_full_without_received.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/eco4/row_bound_2048.patch"
fails = "bench"

# BENCH
# The sign-off bench takes twelve runs at most, so the errors run of designs/zfeq_core_eco4.json also runs the two cases
# that eco/eco3/bench.patch adds (the event counts against their last snapshot, and a slot dropped as LATE without
# its estimate words), and its timing run the four flood cases that eco/eco4/bench.patch adds. They are runs of their
# own too (+test=event_flags, +test=estimate_loss, +test=flood), which make check-eco4-bench-faults uses.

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

# IHP SG13G2 VIEWS
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set rc_file $platform_dir/setRC.tcl

set corner_suffix(cell,slow) slow_1p08V_125C
set corner_suffix(cell,typ) typ_1p20V_25C
set corner_suffix(cell,fast) fast_1p32V_m40C
set corner_suffix(sram,slow) slow_1p08V_125C
set corner_suffix(sram,typ) typ_1p20V_25C
set corner_suffix(sram,fast) fast_1p32V_m55C

# SRAMS
# The kit's own views are read. The platform's copy of the slow Liberty gives each output a limit of 6.4e-14 pF, a
# unit slip for 0.064 pF, which no load meets.
set sram_masters {
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_2P_256x32_c2_bm_bist
}
set sram_lefs {}
foreach corner {slow typ fast} { set sram_libs($corner) {} }
foreach master $sram_masters {
  lappend sram_lefs $sram_dir/lef/$master.lef
  foreach corner {slow typ fast} {
    lappend sram_libs($corner) $sram_dir/lib/${master}_$corner_suffix(sram,$corner).lib
  }
}
foreach corner {slow typ fast} {
  set cell_lib($corner) $platform_dir/lib/sg13g2_stdcell_$corner_suffix(cell,$corner).lib
}

# Verilog models, for the port lists of cells and memories that the RTL instantiates.
set cell_verilog $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
set sram_verilog [lmap master $sram_masters { expr {"$sram_dir/verilog/$master.v"} }]

# CELLS NEVER USED
# sg13g2_dfrbp_2 is barred by the platform, sighold and antennanp have no logic use.
set kit_dont_use {sg13g2_dfrbp_2 sg13g2_sighold sg13g2_antennanp sg13g2_lgcp_1}

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# CLOCK GATES
# Gates that synthesis infers are latch gates with a test enable, so that scan can open them.
set clock_gate_cell sg13g2_slgcp_1

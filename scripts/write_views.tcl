# one mode and one corner a session, so that each timing view gets only its
# own corner's delays
set root [file normalize [file join [file dirname [info script]] ..]]
set results $::env(FLOW_RESULTS)
set views $::env(VIEWS)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

# libraries of the corner
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_corner slow_1p08V_125C
  }
  typ {
    set cell_lib sg13g2_stdcell_typ_1p20V_25C
    set sram_corner typ_1p20V_25C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    set sram_corner fast_1p32V_m55C
  }
}
read_liberty $platform/lib/$cell_lib.lib
foreach sram $srams {
  read_liberty $sram_dir/${sram}_${sram_corner}.lib
}

# routed design and its parasitics
read_db $results/6_final.odb
read_spef $::env(VIEW_SPEF)

# mode constraints, written out resolved so that the chip reads them without
# the sign-off helpers
set ::env(BICM_CONSTRAINTS) $root/constraints
set sdc [string tolower $mode]
read_sdc $root/constraints/bicm_$sdc.sdc
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views/bicm_$sdc.sdc
}

write_timing_model -library_name bicm_${sdc}_$corner $views/bicm_${sdc}_$corner.lib

if {$mode eq "FUNC8" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/bicm.lef
  write_verilog $views/bicm.v
}

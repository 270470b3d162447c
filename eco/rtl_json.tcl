set flow_home $::env(FLOW_HOME)
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# cells that the RTL instantiates stay black boxes
yosys read_liberty -lib $flow_home/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist} {
  yosys read_liberty -lib $sram_lib/${sram}_typ_1p20V_25C.lib
}

yosys read_slang --top bicm {*}[lsort [glob $::env(RTL_DIR)/*.sv]]
yosys hierarchy -top bicm
yosys proc
yosys flatten
yosys memory -nomap
yosys memory_map
yosys opt_clean
yosys write_json $::env(RTL_JSON)

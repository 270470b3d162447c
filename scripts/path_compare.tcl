# One timing path on the layout and extraction that a sign-off run wrote, for
# comparing the same endpoint in two configurations (release 1.2's base and
# release 1.3's ECO database). It reads the run's final database and SPEF
# from build/signoff/CONFIG and the kit's libraries of the corner, applies the
# mode's constraints and prints the worst path to PATH_TO in full. It judges
# nothing; sign-off's slack check does.
#
#   make path-compare PATH_CONFIG=bicm_eco PATH_TO='u_store[0].u_ram.u_sram/A_ADDR[5]' \
#        PATH_DELAY=min PATH_CORNER=fast PATH_MODE=FUNC8
set root [file normalize [file join [file dirname [info script]] ..]]
set run $::env(PATH_RUN)
set corner $::env(PATH_CORNER)
set mode $::env(PATH_MODE)
set to $::env(PATH_TO)
set delay $::env(PATH_DELAY)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist}

switch $corner {
  slow { set corner_name slow_1p08V_125C; set sram_corner slow_1p08V_125C }
  typ { set corner_name typ_1p20V_25C; set sram_corner typ_1p20V_25C }
  fast { set corner_name fast_1p32V_m40C; set sram_corner fast_1p32V_m55C }
  default { error "PATH_CORNER is slow, typ or fast, not $corner" }
}
if {$delay ni {min max}} {
  error "PATH_DELAY is min or max, not $delay"
}
set odb $run/layout/final.odb
set spef $run/parasitics/$corner_name.spef
foreach file [list $odb $spef] {
  if {![file exists $file]} {
    error "$file not found: run sign-off on the configuration first"
  }
}

suppress_message STA 1212
read_liberty $platform/lib/sg13g2_stdcell_$corner_name.lib
foreach sram $srams {
  read_liberty $sram_dir/${sram}_${sram_corner}.lib
}
read_db $odb
set file [open $spef]
while {[gets $file line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
}
close $file
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set ::env(SIGNOFF_CORNER) $corner_name
set ::env(SIGNOFF_ROLE) $corner
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
cd $root
source constraints/bicm_[string tolower $mode].sdc

set pins [get_pins -quiet $to]
if {![llength $pins]} {
  error "no pin $to"
}
report_checks -path_delay $delay -to $pins -format full_clock_expanded \
  -fields {slew cap fanout net} -digits 4

# The command on PATH is a link into the sign-off install, which keeps
# sdc.tcl beside its bin folder. SIGNOFF_SDC names another place.
if {[info exists ::env(SIGNOFF_SDC)]} {
  set signoff_sdc $::env(SIGNOFF_SDC)
} elseif {[set signoff_sdc [lindex [auto_execok signoff] 0]] ne ""} {
  while {[file type $signoff_sdc] eq "link"} {
    set signoff_sdc [file join [file dirname $signoff_sdc] [file readlink $signoff_sdc]]
  }
  set signoff_sdc [file join [file dirname [file dirname $signoff_sdc]] sdc.tcl]
} else {
  error "sign-off SDC library not found: SIGNOFF_SDC is not set and there is no signoff command on PATH"
}
if {![file isfile $signoff_sdc]} {
  error "sign-off SDC library not found at $signoff_sdc (set SIGNOFF_SDC to the sdc.tcl of the signoff install)"
}
source $signoff_sdc

# Extraction as sign-off does it: the kit's rules at nominal, sign-off's cut
# resistances, and the capacitance scaled by 1.12 for the slow corner and by
# 0.88 for the fast corner through the SPEF's unit.
proc bicm_extract {spef} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $spef

  set base [file rootname $spef]
  bicm_scale_spef $spef [list ${base}_slow.spef 1.12 ${base}_fast.spef 0.88]
  read_spef -corner slow ${base}_slow.spef
  read_spef -corner fast ${base}_fast.spef
}

# Writes a copy of spef for each file and scale in copies, with the
# capacitance scaled through the SPEF's unit.
proc bicm_scale_spef {spef copies} {
  set file [open $spef]
  set text [read $file]
  close $file
  foreach {path scale} $copies {
    set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    if {$scaled eq $text} {
      error "bicm extract: no *C_UNIT 1 PF line in $spef"
    }
    set file [open $path w]
    puts -nonewline $file $scaled
    close $file
  }
}

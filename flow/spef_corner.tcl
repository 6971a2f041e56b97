# Sign-off times the slow corner with the extracted capacitance times 1.12
# and the fast one with 0.88, from the kit's single nominal model, so the
# stages that repair on extracted wires read them scaled alike.
set corner_capacitance {slow 1.12 fast 0.88}

proc corner_spef {source target corner} {
  set factor [dict get $::corner_capacitance $corner]
  set in [open $source]
  set text [read $in]
  close $in
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $factor PF" text]} {
    error "corner_spef: $source has no capacitance unit of 1 PF to scale"
  }
  set out [open $target w]
  puts -nonewline $out $text
  close $out
}

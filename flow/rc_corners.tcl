source flow/settings/extract.tcl
# SIGN-OFF RC CORNERS
# One extraction, written at its nominal capacitance and once more for each
# corner with only the SPEF's capacitance unit scaled, which is how sign-off
# builds its slow (maximum RC) and fast (minimum RC) parasitics.
proc write_corner_spefs {prefix} {
  global rcx_rules rcx_cut_resistance rcx_capacitance_scale
  set tech [ord::get_db_tech]
  dict for {layer ohms} $rcx_cut_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $prefix.spef

  dict for {corner scale} $rcx_capacitance_scale {
    set source [open $prefix.spef]
    set target [open ${prefix}_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
        puts $target "*C_UNIT [expr {$value * $scale}] $unit"
        set scaled 1
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
      error "$prefix.spef has no *C_UNIT line to scale"
    }
  }
}

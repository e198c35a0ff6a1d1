# Environment: READING (nominal, corners or signoff), TABLE (rows are appended);
# for nominal and corners also DB, SPEF_PREFIX, SDC and CORNERS; for signoff SIGNOFF.
set table [open $::env(TABLE) a]
set reading $::env(READING)
set corner_views {slow slow_1p08V_125C fast fast_1p32V_m40C}

# SIGN-OFF'S FIGURES
# Every endpoint's slack is in the func mode's sta.tsv of each corner; the
# sums take every check that sign-off times (setup, recovery and output for
# max, hold, removal and output for min), as the flow's own figures do.
if {$reading eq "signoff"} {
  foreach {corner view} $corner_views {
    set file $::env(SIGNOFF)/timing/func/$view/sta.tsv
    set worst [dict create max {} min {}]
    set total [dict create max 0.0 min 0.0]
    set channel [open $file]
    while {[gets $channel line] >= 0} {
      set fields [split $line \t]
      if {[lindex $fields 0] ne "slack"} {
        continue
      }
      lassign $fields - side - - slack
      if {[dict get $worst $side] eq "" || $slack < [dict get $worst $side]} {
        dict set worst $side $slack
      }
      if {$slack < 0} {
        dict set total $side [expr {[dict get $total $side] + $slack}]
      }
    }
    close $channel
    if {[dict get $worst max] eq "" || [dict get $worst min] eq ""} {
      puts "correlation: no slack lines in $file"
      exit 1
    }
    puts $table [format "signoff ces_func.sdc one %s %.3f %.3f %.3f %.3f" $corner \
      [dict get $worst max] [dict get $total max] [dict get $worst min] [dict get $total min]]
  }
  close $table
  exit 0
}

# FLOW'S READING
# nominal: the one extraction for both corners, as the flow read it before;
# corners: sign-off's slow and fast SPEFs. With one corner, the session is
# built as sign-off builds its own, and the SPEF is read again after the
# constraints.
source flow/settings/kit.tcl
set_thread_count $threads
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [set ${corner}_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DB)

proc read_parasitics {} {
  global corners reading
  foreach corner $corners {
    if {$reading eq "nominal"} {
      read_spef -corner $corner $::env(SPEF_PREFIX).spef
    } else {
      read_spef -corner $corner $::env(SPEF_PREFIX)_$corner.spef
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC)
set session both
if {[llength $corners] == 1} {
  set session one
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  read_parasitics
}

foreach corner $corners {
  puts $table [format "%s %s %s %s %.3f %.3f %.3f %.3f" $reading [file tail $::env(SDC)] $session $corner \
    [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
    [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}
close $table

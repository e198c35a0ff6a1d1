# PORT DELAYS AS TIMED
# Each input's arrival and each output's required time, by clock edge, as
# early:late for rising and falling data. Both include the port's external
# delay, its clock edge and any reference register's clock arrival.
proc write_port_delays {file} {
  set channel [open $file w]
  foreach {kind ports command} [list input [all_inputs] report_arrival output [all_outputs] report_required] {
    set names {}
    foreach port $ports {
      lappend names [get_full_name $port]
    }
    foreach name [lsort -dictionary $names] {
      set pin [sta::find_pin $name]
      sta::redirect_string_begin
      $command -digits 4 $pin
      set text [sta::redirect_string_end]
      foreach line [split [string trim $text] "\n"] {
        puts $channel "$kind $name [string trim $line]"
      }
    }
  }
  close $channel
}

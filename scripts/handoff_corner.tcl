# CORNER LIBRARIES
# Each hand-off session holds its own corner alone. With several corners
# loaded, a Liberty view takes the slow corner's clock-to-output and the
# clock arrivals mix corners.
set typ_libs [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $sram_dir/lib/${jbuf_macro}_typ_1p20V_25C.lib \
  $sram_dir/lib/${template_macro}_typ_1p20V_25C.lib]
set corners [dict create \
  slow_1p08V_125C [list $slow_libs $final/${top}_slow.spef] \
  typ_1p20V_25C [list $typ_libs $final/$top.spef] \
  fast_1p32V_m40C [list $fast_libs $final/${top}_fast.spef]]
if {![dict exists $corners $corner]} {
  puts "[file tail [info script]]: no corner $corner, only [dict keys $corners]"
  exit 1
}
lassign [dict get $corners $corner] libs spef
foreach lib $libs {
  read_liberty $lib
}
read_db $final/$top.odb
read_spef $spef

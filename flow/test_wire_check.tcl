# Self-test of flow/wire_check.tcl. A wire with a branch and only orthogonal
# segments, drawn with the database's encoder, passes. The encoder does not
# write a diagonal segment, so the bad input is the same wire's decoded steps
# with its last point moved off the branch's line, which must be found.
source flow/wire_check.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
set db [ord::get_db]
set chip [odb::dbChip_create $db [$db getTech]]
set block [odb::dbBlock_create $chip wire_check]
set net [odb::dbNet_create $block good]
set encoder [odb::new_dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath [[$db getTech] findLayer Metal2] ROUTED
$encoder addPoint 100 100
$encoder addPoint 500 100
set junction [$encoder addPoint 500 900]
$encoder newPath $junction
$encoder addPoint 800 900
$encoder end

set found [lmap net [nonorthogonal_nets $block] {$net getName}]
set decoder [odb::new_dbWireDecoder]
set steps [wire_steps $decoder [$net getWire]]
set bad [lreplace $steps end end {point 800 1200}]
puts "wire check: good wire $steps"
puts "wire check: bad wire $bad"
if {[llength $found] || ![has_diagonal $bad] || [llength [lsearch -all $steps path]] != 2} {
  puts "wire check: FAIL (nets found in the good block: {$found}, bad wire found: [has_diagonal $bad])"
  exit 1
}
puts "wire check: PASS, the good wire passes and the diagonal segment is found"

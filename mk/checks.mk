# LAYOUT AND SCAN CHECKS
# Each check reads a stage's output as it stands and fails when that is missing,
# so none of these targets starts the flow.

CHECKS_BUILD = build/checks
CHECKS_FAULTS = $(CHECKS_BUILD)/faults
CHECKS_OPENROAD = openroad -threads 4 -no_init -no_splash -exit
CHECKS_PYTHON = openroad -threads 4 -no_init -no_splash -python -exit
CHECKS_SHOW = grep -v -E '^\[(INFO|WARNING) |^swig/python'

SCAN_NETLIST ?= build/flow/final/ces.v
SCAN_CHAINS ?= build/flow/place/scan_chains.txt
UTILIZATION_DB ?= build/flow/place/ces.odb
CLOCKS_DB ?= build/flow/cts/ces.odb
PIN_ORDER_DB ?= build/flow/place/ces.odb

.PHONY: checks checks-fault check-scan check-utilization check-clocks check-pin-order \
  check-scan-fault check-utilization-fault check-clocks-fault check-pin-order-fault

checks: check-scan check-utilization check-clocks check-pin-order

checks-fault: check-scan-fault check-utilization-fault check-clocks-fault check-pin-order-fault

$(CHECKS_FAULTS):
	mkdir -p $@

# SCAN SHIFT
# A database is traced as it stands and written out as the netlist to shift.
SCAN_BUILD = $(CHECKS_BUILD)/scan
SCAN_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SCAN_SRAM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SCAN_MODELS = $(SCAN_KIT)/sg13g2_udp.v $(SCAN_BUILD)/cells.v \
  $(SCAN_SRAM_KIT)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SCAN_SRAM_KIT)/RM_IHPSG13_1P_512x64_c2_bm_bist.v $(SCAN_SRAM_KIT)/RM_IHPSG13_1P_256x32_c2_bm_bist.v
SCAN_SECONDS = 900

# The kit's models have no delays, so in Icarus a register behind more clock
# buffers than its neighbour takes the neighbour's new value on the same edge.
# A copy of the cell file gives every register output 0.1 ns.
$(SCAN_BUILD)/cells.v: $(SCAN_KIT)/sg13g2_stdcell.v
	mkdir -p $(@D)
	sed -E 's/buf \((Q|Q_N), /buf #(0.1) (\1, /' $< > $@
	grep -q 'buf #(0.1) (Q, ' $@

# Arguments: design, chain list or nothing, output folder.
scan_trace = mkdir -p $(3) && $(CHECKS_PYTHON) scripts/check_scan_shift.py $(1) $(if $(2),--chains $(2)) \
  --out $(3) > $(3)/trace.log 2>&1; status=$$?; grep -E '^(chain|FAIL|check_)' $(3)/trace.log; exit $$status

# Arguments: netlist, simulation arguments, output folder.
define scan_simulation
	mkdir -p $(3)
	iverilog -g2012 -s ces_scan_tb -o $(3)/scan.vvp $(SCAN_MODELS) $(1) tb/scan/ces_scan_tb.sv \
	  > $(3)/compile.log 2>&1 || { grep -v 'sorry: ifnone' $(3)/compile.log | tail -20; exit 1; }
	timeout $(SCAN_SECONDS) vvp -n $(3)/scan.vvp $$(cat $(2)) > $(3)/scan.log 2>&1; \
	  echo "vvp exit $$?" >> $(3)/scan.log
	grep -E '^(chain|MISMATCH|SCAN|vvp)' $(3)/scan.log
endef

scan_sim_netlist = $(if $(filter %.odb,$(1)),$(2)/ces.v,$(1))

check-scan: $(SCAN_BUILD)/cells.v tb/scan/ces_scan_tb.sv
	rm -rf $(SCAN_BUILD)/run
	$(call scan_trace,$(SCAN_NETLIST),$(SCAN_CHAINS),$(SCAN_BUILD)/run)
	$(call scan_simulation,$(call scan_sim_netlist,$(SCAN_NETLIST),$(SCAN_BUILD)/run),$(SCAN_BUILD)/run/plusargs,$(SCAN_BUILD)/run)
	grep -q '^SCAN PASS$$' $(SCAN_BUILD)/run/scan.log

# One register in the middle of chain 3 loses its scan input. The trace must
# report the break, and the shift, run with the intact chain lengths, must
# fail on chain 3 alone.
define scan_cut_tcl
source flow/settings/kit.tcl
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(FAULT_IN)
link_design $top

set members {}
set channel [open $::env(FAULT_CHAINS)]
foreach line [split [string trim [read $channel]] "\n"] {
  set fields [split $line " "]
  if {[lindex $fields 0] == $::env(FAULT_CHAIN)} {
    lappend members [lindex $fields 2]
  }
}
close $channel
set name [lindex $members [expr {[llength $members] / 2}]]
set inst [[ord::get_db_block] findInst $name]
[$inst findITerm SCD] disconnect
puts "fault: $name has no scan input"
write_verilog $::env(FAULT_OUT)
endef

$(CHECKS_FAULTS)/scan_cut.tcl: mk/checks.mk | $(CHECKS_FAULTS)
	$(file >$@,$(value scan_cut_tcl))

SCAN_FAULT = $(CHECKS_FAULTS)/scan
SCAN_FAULT_CHAIN = 3

check-scan-fault: $(SCAN_BUILD)/cells.v tb/scan/ces_scan_tb.sv $(CHECKS_FAULTS)/scan_cut.tcl
	rm -rf $(SCAN_FAULT)
	$(call scan_trace,$(SCAN_NETLIST),,$(SCAN_FAULT)/intact)
	FAULT_IN=$(call scan_sim_netlist,$(SCAN_NETLIST),$(SCAN_FAULT)/intact) FAULT_CHAINS=$(SCAN_FAULT)/intact/chains.txt \
	  FAULT_CHAIN=$(SCAN_FAULT_CHAIN) FAULT_OUT=$(SCAN_FAULT)/cut.v \
	  $(CHECKS_OPENROAD) $(CHECKS_FAULTS)/scan_cut.tcl > $(SCAN_FAULT)/cut.log 2>&1 \
	  || { tail -20 $(SCAN_FAULT)/cut.log; exit 1; }
	grep '^fault:' $(SCAN_FAULT)/cut.log
	! ( $(call scan_trace,$(SCAN_FAULT)/cut.v,,$(SCAN_FAULT)/trace) )
	grep -q '^FAIL chain $(SCAN_FAULT_CHAIN) breaks' $(SCAN_FAULT)/trace/trace.log
	$(call scan_simulation,$(SCAN_FAULT)/cut.v,$(SCAN_FAULT)/intact/plusargs,$(SCAN_FAULT)/shift)
	grep -q '^SCAN FAIL$$' $(SCAN_FAULT)/shift/scan.log
	grep -q '^chain $(SCAN_FAULT_CHAIN): .* [1-9][0-9]* mismatches$$' $(SCAN_FAULT)/shift/scan.log
	test $$(grep -c '^chain .* 0 mismatches$$' $(SCAN_FAULT)/shift/scan.log) -eq 7
	@echo "check-scan-fault: the cut chain fails both the trace and the shift"

# UTILIZATION
check-utilization:
	mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PYTHON) scripts/check_utilization.py $(UTILIZATION_DB) > $(CHECKS_BUILD)/utilization.log 2>&1; \
	  status=$$?; $(CHECKS_SHOW) $(CHECKS_BUILD)/utilization.log; exit $$status

# The core loses its northern tenth, as if the outline had been sized for a
# larger utilization.
define utilization_fault_tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
  if {[[$row getBBox] yMin] >= [$core yMax] - [$core dy] / 10} {
    lappend rows $row
  }
}
foreach row $rows {
  odb::dbRow_destroy $row
}
set cut [odb::Rect]
$cut init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - [$core dy] / 10}]
$block setCoreArea $cut
puts "fault: core cut from [$core dy] to [[$block getCoreArea] dy] units high, [llength $rows] rows removed"
write_db $::env(FAULT_OUT)
endef

$(CHECKS_FAULTS)/utilization_fault.tcl: mk/checks.mk | $(CHECKS_FAULTS)
	$(file >$@,$(value utilization_fault_tcl))

check-utilization-fault: $(CHECKS_FAULTS)/utilization_fault.tcl
	FAULT_IN=$(UTILIZATION_DB) FAULT_OUT=$(CHECKS_FAULTS)/utilization.odb \
	  $(CHECKS_OPENROAD) $< > $(CHECKS_FAULTS)/utilization_edit.log 2>&1 \
	  || { tail -20 $(CHECKS_FAULTS)/utilization_edit.log; exit 1; }
	grep '^fault:' $(CHECKS_FAULTS)/utilization_edit.log
	! $(CHECKS_PYTHON) scripts/check_utilization.py $(CHECKS_FAULTS)/utilization.odb \
	  > $(CHECKS_FAULTS)/utilization.log 2>&1
	grep '^FAIL utilization' $(CHECKS_FAULTS)/utilization.log
	@echo "check-utilization-fault: the cut core fails the check"

# CLOCK TREE
check-clocks:
	mkdir -p $(CHECKS_BUILD)/clocks
	CHECK_DB=$(CLOCKS_DB) CHECK_OUT=$(CHECKS_BUILD)/clocks $(CHECKS_OPENROAD) scripts/check_clocks.tcl \
	  > $(CHECKS_BUILD)/clocks/clocks.log 2>&1; status=$$?; $(CHECKS_SHOW) $(CHECKS_BUILD)/clocks/clocks.log; exit $$status

# Every SRAM clock pin moves from its early tap onto the leaf of its nearest
# register, which leaves no offset.
define clocks_fault_tcl
source flow/settings/kit.tcl
source flow/settings/cts.tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set registers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $sram_clock_pin]
  set box [$pin getBBox]
  set nearest {}
  set distance 1e30
  foreach register $registers {
    lassign [$register getLocation] x y
    set here [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$here < $distance} {
      set nearest $register
      set distance $here
    }
  }
  set leaf [[$nearest findITerm CLK] getNet]
  $pin disconnect
  $pin connect $leaf
  puts "fault: [$inst getName] clocked from [$leaf getName]"
}
write_db $::env(FAULT_OUT)
endef

$(CHECKS_FAULTS)/clocks_fault.tcl: mk/checks.mk | $(CHECKS_FAULTS)
	$(file >$@,$(value clocks_fault_tcl))

check-clocks-fault: $(CHECKS_FAULTS)/clocks_fault.tcl
	FAULT_IN=$(CLOCKS_DB) FAULT_OUT=$(CHECKS_FAULTS)/clocks.odb \
	  $(CHECKS_OPENROAD) $< > $(CHECKS_FAULTS)/clocks_edit.log 2>&1 \
	  || { tail -20 $(CHECKS_FAULTS)/clocks_edit.log; exit 1; }
	grep -c '^fault:' $(CHECKS_FAULTS)/clocks_edit.log
	mkdir -p $(CHECKS_FAULTS)/clocks
	! CHECK_DB=$(CHECKS_FAULTS)/clocks.odb CHECK_OUT=$(CHECKS_FAULTS)/clocks $(CHECKS_OPENROAD) scripts/check_clocks.tcl \
	  > $(CHECKS_FAULTS)/clocks/clocks.log 2>&1
	grep 'leads the register mean' $(CHECKS_FAULTS)/clocks/clocks.log
	@echo "check-clocks-fault: SRAMs on register leaves fail the check"

# FRAMER PIN ORDER
check-pin-order:
	mkdir -p $(CHECKS_BUILD)
	$(CHECKS_PYTHON) scripts/check_pin_order.py $(PIN_ORDER_DB) --table $(CHECKS_BUILD)/pin_order.txt \
	  > $(CHECKS_BUILD)/pin_order.log 2>&1; status=$$?; $(CHECKS_SHOW) $(CHECKS_BUILD)/pin_order.log; exit $$status

# Two neighbouring bits of the framer receive bus change places.
define pin_order_fault_tcl
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set names {fr_rx_data[3] fr_rx_data[4]}
set shapes {}
foreach name $names {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBPin_destroy $pin
}
foreach name [lreverse $names] shape $shapes {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $pin {*}$shape
  $pin setPlacementStatus FIRM
}
puts "fault: $names swapped"
write_db $::env(FAULT_OUT)
endef

$(CHECKS_FAULTS)/pin_order_fault.tcl: mk/checks.mk | $(CHECKS_FAULTS)
	$(file >$@,$(value pin_order_fault_tcl))

check-pin-order-fault: $(CHECKS_FAULTS)/pin_order_fault.tcl
	FAULT_IN=$(PIN_ORDER_DB) FAULT_OUT=$(CHECKS_FAULTS)/pin_order.odb \
	  $(CHECKS_OPENROAD) $< > $(CHECKS_FAULTS)/pin_order_edit.log 2>&1 \
	  || { tail -20 $(CHECKS_FAULTS)/pin_order_edit.log; exit 1; }
	grep '^fault:' $(CHECKS_FAULTS)/pin_order_edit.log
	! $(CHECKS_PYTHON) scripts/check_pin_order.py $(CHECKS_FAULTS)/pin_order.odb > $(CHECKS_FAULTS)/pin_order.log 2>&1
	grep '^FAIL fr_rx_data\[3\] lies at or north of fr_rx_data\[4\]' $(CHECKS_FAULTS)/pin_order.log
	@echo "check-pin-order-fault: the swapped pins fail the check"

# METAL DENSITY
# Sign-off does not check density and the block carries no fill, so the
# report is for the chip's fill. Layers outside the kit's rules are marked
# and do not fail the target.
DENSITY_GDS ?= build/flow/final/ces.gds
DENSITY_OUT ?= $(CHECKS_BUILD)/metal_density.txt

.PHONY: metal-density metal-density-fault

metal-density:
	mkdir -p $(dir $(DENSITY_OUT))
	$(PYTHON_EXE) scripts/metal_density.py $(DENSITY_GDS) --out $(DENSITY_OUT)

# A missing GDS, a layer that the kit does not have and a GDS without Metal1
# must each stop the report.
metal-density-fault: | $(CHECKS_FAULTS)
	! $(PYTHON_EXE) scripts/metal_density.py $(CHECKS_FAULTS)/missing.gds > $(CHECKS_FAULTS)/density_missing.log 2>&1
	grep '^FAIL metal_density: no GDS at' $(CHECKS_FAULTS)/density_missing.log
	! $(PYTHON_EXE) scripts/metal_density.py $(DENSITY_GDS) --layers Metal5 Metal6 \
	  > $(CHECKS_FAULTS)/density_layer.log 2>&1
	grep '^FAIL metal_density: Metal6 is not a metal layer of the kit' $(CHECKS_FAULTS)/density_layer.log
	$(PYTHON_EXE) -c 'import klayout.db as db; layout = db.Layout(); cell = layout.create_cell("ces"); \
	  cell.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 100000, 100000)); layout.write("$(CHECKS_FAULTS)/outline.gds")'
	! $(PYTHON_EXE) scripts/metal_density.py $(CHECKS_FAULTS)/outline.gds > $(CHECKS_FAULTS)/density_outline.log 2>&1
	grep '^FAIL metal_density: Metal1 .* has no shapes' $(CHECKS_FAULTS)/density_outline.log
	@echo "metal-density-fault: the missing GDS, the unknown layer and the GDS without metal stop the report"

# hand-off views of both levels in build/LEVEL/views
# the abstract stage writes the layout, abstract, netlist, and the liberty and spef of each corner, one corner a session
VIEW_LEVELS := pfe_channel pfe_top
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
view_files = $(1).gds $(1).lef $(1).v $(foreach corner,$(VIEW_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(1)_$(mode).sdc)

.PHONY: views $(addprefix views-,$(VIEW_LEVELS)) check-views-cases

views: $(addprefix views-,$(VIEW_LEVELS))

$(addprefix views-,$(VIEW_LEVELS)): views-%: build/%/8_views.done ;

# the top's sessions read the partition's liberty views, also when its own database is taken as it is
ifeq ($(PARTITION_VIEWS),build/pfe_channel/views)
build/pfe_top/.abstract.sum: build/pfe_channel/7_abstract.done
endif

# constraints of each mode
# the constraint files take their mode from SIGNOFF_MODE and the reference pin of every port budget from the routed
# tree through the sign-off's clock-arrival procedures, so each mode is written out as read in a session of its own,
# with every corner and its extraction loaded, and the file handed off needs neither
define views_sdc_script
source flow/lib/common.tcl
set mode $::env(SIGNOFF_MODE)

read_db $out/6_final.odb
read_corners $kit(corners)
foreach corner $kit(corners) {
  read_spef -corner $corner $out/views/${design}_$corner.spef
}

set ::clock_tree_built 1
read_constraints
stop_on_errors views
write_sdc -no_timestamp $out/views/${design}_$mode.sdc
puts "views: $design constraints of $mode"
endef

# each view is there and names its design, each liberty is at its own corner's voltage, the fast one does not repeat
# the slow delays, and each mode's constraints have their own clock and read on the views' netlist without a miss
define views_check_script
source flow/lib/common.tcl
set mode $::env(SIGNOFF_MODE)
set views $::env(VIEWS_DIR)

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

foreach name [split $::env(VIEW_FILES)] {
  if {![file exists $views/$name] || [file size $views/$name] == 0} { flow_error "$views/$name is missing or empty" }
}
stop_on_errors views

if {![regexp -line "^MACRO $design\$" [read_text $views/$design.lef]]} { flow_error "$design.lef has no macro $design" }
if {![regexp -line "^module $design\\M" [read_text $views/$design.v]]} { flow_error "$design.v has no module $design" }
foreach corner [split $::env(VIEW_CORNERS)] {
  set liberty [read_text $views/${design}_$corner.lib]
  if {![regexp -line "^library \\(${design}_$corner\\)" $liberty]} { flow_error "${design}_$corner.lib is not library ${design}_$corner" }
  if {![regexp -line {nom_voltage\s*:\s*([0-9.]+)} $liberty -> voltage] || abs($voltage - $kit(voltage,$corner)) > 1e-6} {
    flow_error "${design}_$corner.lib is not at the $corner voltage of $kit(voltage,$corner) V"
  }
  set tables($corner) [regexp -all -inline -line {^\s*values.*$} $liberty]
  set spef [read_text $views/${design}_$corner.spef]
  if {![regexp -line "^\\*DESIGN \"$design\"" $spef]} { flow_error "${design}_$corner.spef is not of $design" }
}
if {$tables(ss) eq $tables(ff)} { flow_error "${design}_ff.lib has the delays of ${design}_ss.lib" }

set periods {}
foreach other [split $::env(VIEW_MODES)] {
  set text [read_text $views/${design}_$other.sdc]
  if {![regexp -line {^create_clock -name clk -period ([0-9.]+) } $text -> period]} { flow_error "${design}_$other.sdc has no clock clk" }
  dict set periods $other $period
  set scan_case($other) [regexp -line {^set_case_analysis 0 \[get_ports \{scan_en\}\]$} $text]
}
if {[llength [lsort -unique [dict values $periods]]] != [dict size $periods]} { flow_error "modes share a clock period: $periods" }
if {$scan_case($mode) != ($mode eq "func")} { flow_error "${design}_$mode.sdc has scan_en [expr {$scan_case($mode) ? {held at 0} : {free}}]" }
stop_on_errors views

read_physical
read_corners ss
read_verilog $views/$design.v
link_design $design
set sdc_file $views/${design}_$mode.sdc
read_constraints
stop_on_errors views
puts "views: $views of $design pass in $mode"
endef

# the scripts reach openroad on its standard input, so that the views keep to this file
build/%/8_views.done check-views-cases: export VIEWS_SDC_SCRIPT = $(value views_sdc_script)
build/%/8_views.done check-views-cases: export VIEWS_CHECK_SCRIPT = $(value views_check_script)
check_views = for mode in $(VIEW_MODES); do \
    printf '%s\n' "$$VIEWS_CHECK_SCRIPT" | LEVEL=$(2) BUILD_DIR=build/$(2) KIT_DIR=$(KIT) SIGNOFF_MODE=$$mode VIEWS_DIR=$(1) \
      VIEW_FILES="$(call view_files,$(2))" VIEW_CORNERS="$(VIEW_CORNERS)" VIEW_MODES="$(VIEW_MODES)" \
      $(OPENROAD) /dev/stdin > $(3)_$$mode.log 2>&1 || \
      { grep -E "^flow error|failed|Error" $(3)_$$mode.log | head -20; exit 1; }; \
    grep "^views:" $(3)_$$mode.log; \
  done

build/%/.views.sum: build/%/7_abstract.done FORCE
	@$(STAMP) $@ flow/views.mk flow/lib/common.tcl flow/$*/setup.tcl $(KIT)/kit.tcl constraints/$*.sdc \
	  build/$*/6_final.odb $(foreach corner,$(VIEW_CORNERS),build/$*/views/$*_$(corner).spef)

build/%/8_views.done: build/%/.views.sum
	for mode in $(VIEW_MODES); do \
	  printf '%s\n' "$$VIEWS_SDC_SCRIPT" | $(stage_env) SIGNOFF_MODE=$$mode $(OPENROAD) /dev/stdin > build/$*/logs/8_views_$$mode.log 2>&1 || \
	    { tail -40 build/$*/logs/8_views_$$mode.log; exit 1; }; \
	done
	@$(call check_views,build/$*/views,$*,build/$*/logs/8_views_check)
	@touch $@

# the check must fail on the partition's views with the constraints of shift handed off as those of func
VIEW_CASES := build/views_cases
check-views-cases: build/pfe_channel/8_views.done
	@rm -rf $(VIEW_CASES) && mkdir -p $(VIEW_CASES)/swapped
	for file in $(call view_files,pfe_channel); do ln -s $(CURDIR)/build/pfe_channel/views/$$file $(VIEW_CASES)/swapped/; done
	ln -sf $(CURDIR)/build/pfe_channel/views/pfe_channel_shift.sdc $(VIEW_CASES)/swapped/pfe_channel_func.sdc
	! ( $(call check_views,$(VIEW_CASES)/swapped,pfe_channel,$(VIEW_CASES)/swapped_check) ) > $(VIEW_CASES)/swapped.log 2>&1
	grep -q "has scan_en free" $(VIEW_CASES)/swapped.log
	grep -q "modes share a clock period" $(VIEW_CASES)/swapped.log

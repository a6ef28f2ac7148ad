FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
KIT := build/kit
OPENROAD := openroad -threads 4 -exit -no_init
YOSYS := yosys

# yosys-abc hangs with a long TMPDIR
export TMPDIR := /tmp

STAMP := flow/lib/stamp.sh
stage_env = LEVEL=$* BUILD_DIR=build/$* KIT_DIR=$(KIT)
run_log = > build/$*/logs/$(1).log 2>&1 || { tail -40 build/$*/logs/$(1).log; exit 1; }
log_dir = @mkdir -p build/$*/logs

.PHONY: FORCE kit model
.SECONDARY:
.DELETE_ON_ERROR:

# kit
kit: $(KIT)/kit.tcl
	@tclsh flow/kit/check.tcl $(KIT)

$(KIT)/.kit.sum: FORCE
	@$(STAMP) $@ $(wildcard flow/kit/*) $(shell awk '{print $$2}' flow/kit/rc_fit_runs.txt) $(PLATFORM)/config.mk \
	  $(PLATFORM)/setRC.tcl

$(KIT)/kit.tcl: $(KIT)/.kit.sum
	tclsh flow/kit/generate.tcl $(PLATFORM) $(KIT)
	tclsh flow/kit/check.tcl $(KIT)

# synthesis
synth-%: build/%/1_synth.v ;

build/%/.synth.sum: FORCE | $(KIT)/kit.tcl
	@$(STAMP) $@ flow/lib/synth.tcl flow/lib/abc.script flow/$*/setup.tcl $(KIT)/kit.tcl \
	  $$(echo 'source flow/$*/setup.tcl; puts $$rtl_files' | tclsh)

build/%/1_synth.v: build/%/.synth.sum
	$(log_dir)
	$(stage_env) $(YOSYS) -c flow/lib/synth.tcl $(call run_log,1_synth)
	@grep -E "cells$$|Chip area" build/$*/synth_stat.txt
	@DESIGN_DB=$@ $(OPENROAD) scripts/slvt_share.tcl $(call run_log,1_slvt_share)
	@grep slvt_share_pct build/$*/logs/1_slvt_share.log

# floorplan and power grid
floorplan-%: build/%/2_floorplan.odb ;

# the top places the partition from its views, which a changed partition writes anew
PARTITION_VIEWS ?= build/pfe_channel/views
views_pfe_top := $(addprefix $(PARTITION_VIEWS)/pfe_channel,.lef _ss.lib _tt.lib _ff.lib)
ifeq ($(PARTITION_VIEWS),build/pfe_channel/views)
build/pfe_top/.floorplan.sum: build/pfe_channel/7_abstract.done
endif

build/%/.floorplan.sum: build/%/1_synth.v FORCE
	@$(STAMP) $@ flow/lib/common.tcl flow/lib/floorplan.tcl flow/$*/setup.tcl flow/$*/floorplan.tcl flow/$*/pdn.tcl \
	  $(KIT)/kit.tcl constraints/$*.sdc scripts/utilization.tcl build/$*/1_synth.v $(views_$*)

build/%/2_floorplan.odb: build/%/.floorplan.sum
	$(log_dir)
	$(stage_env) $(OPENROAD) flow/lib/floorplan.tcl $(call run_log,2_floorplan)
	@grep -E "^floorplan:|^utilization" build/$*/logs/2_floorplan.log

# placement with scan
place-%: build/%/3_place.odb ;

build/%/.place.sum: build/%/2_floorplan.odb FORCE
	@$(STAMP) $@ flow/lib/common.tcl flow/lib/scan.tcl flow/lib/scan_top.tcl flow/lib/scan_enable_tree.tcl flow/lib/port_registers.tcl \
	  flow/lib/place.tcl flow/$*/setup.tcl $(wildcard flow/$*/stages.tcl) \
	  $(KIT)/kit.tcl constraints/$*.sdc scripts/utilization.tcl scripts/slvt_share.tcl build/$*/2_floorplan.odb

build/%/3_place.odb: build/%/.place.sum
	$(log_dir)
	$(stage_env) $(OPENROAD) flow/lib/place.tcl $(call run_log,3_place)
	@grep -E "^place:|^scan:|^utilization|^slvt" build/$*/logs/3_place.log

# clock tree
cts-%: build/%/4_cts.odb ;

build/%/.cts.sum: build/%/3_place.odb FORCE
	@$(STAMP) $@ flow/lib/common.tcl flow/lib/cts.tcl flow/$*/setup.tcl flow/$*/clock.tcl $(wildcard flow/$*/clock_lib.tcl) \
	  $(KIT)/kit.tcl constraints/$*.sdc build/$*/3_place.odb

build/%/4_cts.odb: build/%/.cts.sum
	$(log_dir)
	$(stage_env) $(OPENROAD) flow/lib/cts.tcl $(call run_log,4_cts)
	@grep -E "^cts:" build/$*/logs/4_cts.log

# global route
grt-%: build/%/5_1_grt.odb ;

build/%/.grt.sum: build/%/4_cts.odb FORCE
	@$(STAMP) $@ flow/lib/common.tcl flow/lib/global_route.tcl flow/lib/grt_blockages.tcl flow/lib/scan_enable_delay.tcl flow/$*/setup.tcl \
	  $(wildcard flow/$*/clock_lib.tcl flow/$*/clock_balance.tcl) $(KIT)/kit.tcl constraints/$*.sdc build/$*/4_cts.odb

build/%/5_1_grt.odb: build/%/.grt.sum
	$(log_dir)
	$(stage_env) $(OPENROAD) flow/lib/global_route.tcl $(call run_log,5_1_grt)
	@grep -E "^grt:" build/$*/logs/5_1_grt.log

# detailed route
route-%: build/%/5_2_route.odb ;

build/%/.route.sum: build/%/5_1_grt.odb FORCE
	@$(STAMP) $@ flow/lib/common.tcl flow/lib/detail_route.tcl flow/$*/setup.tcl flow/$*/eco.tcl \
	  $(KIT)/kit.tcl constraints/$*.sdc build/$*/5_1_grt.odb

build/%/5_2_route.odb: build/%/.route.sum
	$(log_dir)
	$(stage_env) $(OPENROAD) flow/lib/detail_route.tcl $(call run_log,5_2_route)
	@grep -E "^route:" build/$*/logs/5_2_route.log

# repair on the routed database, where the level asks for it
eco-%: build/%/5_3_eco.done ;

build/%/.eco.sum: build/%/5_2_route.odb FORCE
	@$(STAMP) $@ flow/lib/common.tcl flow/lib/route_eco.tcl flow/$*/setup.tcl \
	  $(KIT)/kit.tcl constraints/$*.sdc build/$*/5_2_route.odb

build/%/5_3_eco.done: build/%/.eco.sum
	$(log_dir)
	$(stage_env) $(OPENROAD) flow/lib/route_eco.tcl $(call run_log,5_3_eco)
	@grep -E "^eco:" build/$*/logs/5_3_eco.log
	@touch $@

# fill, netlist, def and gds
finish-%: build/%/6_final.gds ;

build/%/.finish.sum: build/%/5_3_eco.done FORCE
	@$(STAMP) $@ flow/lib/common.tcl flow/lib/finish.tcl flow/lib/stream_gds.py flow/$*/setup.tcl \
	  $(KIT)/kit.tcl constraints/$*.sdc build/$*/5_2_route.odb $(wildcard build/$*/5_3_eco.odb)

build/%/6_final.gds: build/%/.finish.sum
	$(log_dir)
	$(stage_env) $(OPENROAD) flow/lib/finish.tcl $(call run_log,6_finish)
	$(stage_env) klayout -zz -r flow/lib/stream_gds.py $(call run_log,6_gds)
	@grep -E "^finish:|^gds:" build/$*/logs/6_finish.log build/$*/logs/6_gds.log

# abstract views for the level above
abstract-%: build/%/7_abstract.done ;

build/%/.abstract.sum: build/%/6_final.gds FORCE
	@$(STAMP) $@ flow/lib/common.tcl flow/lib/abstract.tcl flow/lib/view_checks.tcl flow/lib/view_edges.tcl flow/$*/setup.tcl \
	  $(KIT)/kit.tcl constraints/$*.sdc build/$*/6_final.odb

build/%/7_abstract.done: build/%/.abstract.sum
	@mkdir -p build/$*/logs build/$*/views
	for corner in ss tt ff; do \
	  $(stage_env) VIEW_CORNER=$$corner $(OPENROAD) flow/lib/abstract.tcl > build/$*/logs/7_abstract_$$corner.log 2>&1 || \
	    { tail -40 build/$*/logs/7_abstract_$$corner.log; exit 1; }; \
	done
	cp build/$*/6_final.v build/$*/views/$*.v
	cp build/$*/6_final.gds build/$*/views/$*.gds
	cp constraints/$*.sdc build/$*/views/$*.sdc
	@touch $@

include flow/views.mk

model:
	$(MAKE) -C model

include ci.mk

# scan shift on the final netlists, then with chain 3 broken in a copy, which must fail on that chain
.PHONY: scan-shift-pfe_channel scan-shift-pfe_top
scan-shift-pfe_channel scan-shift-pfe_top: scan-shift-%:
	scripts/scan_shift.sh --level $*
	! scripts/scan_shift.sh --level $* --break 3 > build/scan_shift/$*_break_3.log 2>&1
	grep -qE "^3 .* FAIL " build/scan_shift/$*_break_3/report.txt

# flat timing and clock skew over both levels from the final netlists and spef, one sta session per corner and mode
FLAT_STA := sta -no_init -exit -threads 2
.PHONY: flat-timing clock-skew clock-skew-channel check-flat-inputs

flat-timing:
	$(FLAT_STA) scripts/flat_timing.tcl

clock-skew:
	$(FLAT_STA) scripts/clock_skew.tcl

clock-skew-channel:
	FLAT_LEVEL=pfe_channel $(FLAT_STA) scripts/clock_skew.tcl

# the port arbiter against the arbiter of release 1.0 for ten cycles after a reset, and again against the
# release's three-cycle wait for flit 0, which must differ
arbiter-equiv:
	scripts/arbiter_equiv.sh --cycles 10
	! scripts/arbiter_equiv.sh --three-cycle-reference --cycles 10

# the register block against its form before the channel and port banks for ten cycles after a reset and by induction,
# and again against a reference that reads the burst in the wrong bits and one that counts each event a cycle early
regs-equiv:
	scripts/regs_equiv.sh --cycles 10
	! scripts/regs_equiv.sh --wrong-reference burst --cycles 10
	! scripts/regs_equiv.sh --wrong-reference event --cycles 10

# the flat load must fail on a cell without liberty, a foreign spef, an sdc pattern that matches nothing and a clock slew limit
FLAT_CASE := FLAT_LEVEL=pfe_channel FLAT_CORNER=ss FLAT_MODE=func FLAT_OUT=build/flat/cases
check-flat-inputs:
	@mkdir -p build/flat/cases
	! $(FLAT_CASE) FLAT_CHANNEL_NETLIST=tests/cases/flat_unlinked.v FLAT_CHANNEL_SPEF=tests/cases/flat_foreign.spef \
	  $(FLAT_STA) scripts/clock_skew.tcl > build/flat/cases/unlinked.log 2>&1
	grep -q "INVx1_ASAP7_75t_Q is not linked" build/flat/cases/unlinked.log
	! $(FLAT_CASE) FLAT_CHANNEL_SPEF=tests/cases/flat_foreign.spef $(FLAT_STA) scripts/clock_skew.tcl > build/flat/cases/foreign.log 2>&1
	grep -q "not fully annotated" build/flat/cases/foreign.log
	! $(FLAT_CASE) FLAT_SDC=tests/cases/flat_unmatched.sdc $(FLAT_STA) scripts/clock_skew.tcl > build/flat/cases/unmatched.log 2>&1
	grep -q "matches nothing" build/flat/cases/unmatched.log
	! $(FLAT_CASE) FLAT_SDC=tests/cases/skew_clock_slew.sdc $(FLAT_STA) scripts/clock_skew.tcl > build/flat/cases/slew.log 2>&1
	grep -q "tree have a slew over" build/flat/cases/slew.log

# overflow at the top's cuts and rows of gcells, from its global route, then with the router's table made to overflow
# and with the table left out, each of which must fail
CUT_CASES := build/pfe_top/cut_cases
.PHONY: cut-overflow
cut-overflow:
	DATABASE=build/pfe_top/5_1_grt.odb GRT_LOG=build/pfe_top/logs/5_1_grt.log REPORT=build/pfe_top/cut_overflow.txt \
	  $(OPENROAD) scripts/cut_overflow.tcl > build/pfe_top/logs/cut_overflow.log 2>&1 || { tail -20 build/pfe_top/logs/cut_overflow.log; exit 1; }
	@grep -E "all |router overflow" build/pfe_top/cut_overflow.txt
	@mkdir -p $(CUT_CASES)
	sed 's|^\(Total .*\)0 /  0 /  0$$|\1 0 /  3 /  3|' build/pfe_top/logs/5_1_grt.log > $(CUT_CASES)/overflow.log
	grep -q "^Total .* 3 /  3$$" $(CUT_CASES)/overflow.log
	! DATABASE=build/pfe_top/5_1_grt.odb GRT_LOG=$(CUT_CASES)/overflow.log $(OPENROAD) scripts/cut_overflow.tcl > $(CUT_CASES)/overflow.out 2>&1
	grep -q "total overflow is 3" $(CUT_CASES)/overflow.out
	grep -v "Final congestion report" build/pfe_top/logs/5_1_grt.log > $(CUT_CASES)/no_table.log
	! DATABASE=build/pfe_top/5_1_grt.odb GRT_LOG=$(CUT_CASES)/no_table.log $(OPENROAD) scripts/cut_overflow.tcl > $(CUT_CASES)/no_table.out 2>&1
	grep -q "no final congestion table" $(CUT_CASES)/no_table.out

# the proof of the top's func false path through the partitions' scan inputs, on the final databases of both levels
.PHONY: scan-in-proof
scan-in-proof:
	LEVEL=pfe_channel DATABASE=build/pfe_channel/6_final.odb $(OPENROAD) scripts/scan_in_proof.tcl
	LEVEL=pfe_top DATABASE=build/pfe_top/6_final.odb $(OPENROAD) scripts/scan_in_proof.tcl

# rc fit and stage correlation of a routed level
rcfit-%:
	python3 scripts/rc_fit.py --level $* $(if $(RUN),--run $(RUN))

correlation-%:
	python3 scripts/correlation.py --level $* \
	  $$(echo 'source flow/$*/setup.tcl; if {[info exists stage_margins]} {foreach {stage ps} $$stage_margins {puts "--margin $$stage=$$ps"}}' | tclsh)

# every level from the checkout to GDS, then sign-off and the project's own scripts, each run even when one fails
# the partition's sign-off runs while the top is built on its views, and the top's sign-off, which reads the
# partition's verdict, runs last
# a release run gives SIGNOFF_OPTIONS=--release, so that nothing may stay open at either level
SIGNOFF_OPTIONS ?=
SIGNOFF_STEPS_pfe_channel := "signoff run signoff/pfe_channel.toml $(SIGNOFF_OPTIONS)" "$(MAKE) scan-shift-pfe_channel" \
  "$(MAKE) clock-skew-channel" "$(MAKE) rcfit-pfe_channel" "$(MAKE) correlation-pfe_channel"
SIGNOFF_STEPS_pfe_top := "signoff run signoff/pfe_top.toml $(SIGNOFF_OPTIONS)" "$(MAKE) scan-shift-pfe_top" \
  "$(MAKE) clock-skew" "$(MAKE) scan-in-proof" "$(MAKE) flat-timing" "$(MAKE) check-flat-inputs" "$(MAKE) cut-overflow" \
  "$(MAKE) rcfit-pfe_top" "$(MAKE) correlation-pfe_top"
.PHONY: signoff signoff-steps-pfe_channel signoff-steps-pfe_top arbiter-equiv regs-equiv
# the partition's steps run beside the top's build in a make of their own with their own log, because under one
# make -j2 the sign-off's children took the second job slot and the top's build never started
signoff:
	$(MAKE) -j2 abstract-pfe_channel synth-pfe_top
	@mkdir -p build/signoff; status=0; \
	$(MAKE) signoff-steps-pfe_channel > build/signoff/steps_pfe_channel.log 2>&1 & steps=$$!; \
	$(MAKE) finish-pfe_top || status=1; \
	wait $$steps || status=1; \
	cat build/signoff/steps_pfe_channel.log; \
	$(MAKE) signoff-steps-pfe_top || status=1; \
	exit $$status

signoff-steps-pfe_channel signoff-steps-pfe_top: signoff-steps-%:
	@status=0; \
	for step in $(SIGNOFF_STEPS_$*); do \
	  echo "signoff: $$step"; \
	  $$step || { echo "signoff: $$step failed"; status=1; }; \
	done; \
	exit $$status

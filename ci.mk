# ci groups, each reported as 'ci: NAME passed' or 'ci: NAME failed'
CI_GROUPS := function-top function-channel place-channel early-channel early-top floorplan four-state scan-shift rc-fit
SIGNOFF := signoff run

# groups that run side by side, each with its log in build/ci/logs, printed in group order once all have ended;
# one after another the nine groups took 34 minutes on a clean clone, of which the top's function checks took 15
CI_JOBS ?= 4

.PHONY: ci $(addprefix ci-,$(CI_GROUPS))

# the kit comes first, since two groups that generate it at once collide on its stamp
ci:
	@rm -rf build/ci/logs; mkdir -p build/ci/logs
	@$(MAKE) --no-print-directory kit > build/ci/logs/kit.log 2>&1 || { cat build/ci/logs/kit.log; echo "ci: kit failed"; exit 1; }
	@$(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-group-,$(CI_GROUPS)); \
	status=0; \
	for group in $(CI_GROUPS); do \
	  echo "== $$group"; \
	  cat build/ci/logs/$$group.log 2>/dev/null || echo "not run, since a group that it needs failed"; \
	  if [ -f build/ci/logs/$$group.passed ]; then echo "ci: $$group passed"; else echo "ci: $$group failed"; status=1; fi; \
	done; \
	exit $$status

# a group that needs the partition's placement starts only once that group has passed, so that two makes never
# build it
ci-group-early-channel ci-group-floorplan: ci-group-place-channel

ci-group-%:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory ci-$* > build/ci/logs/$*.log 2>&1 || status=$$?; \
	echo "$* took $$(( $$(date +%s) - start )) s" >> build/ci/logs/$*.log; \
	if [ $$status -eq 0 ]; then touch build/ci/logs/$*.passed; fi; \
	exit $$status

ci-function-top:
	$(SIGNOFF) signoff/pfe_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top

ci-function-channel:
	$(SIGNOFF) signoff/pfe_channel.toml --only lock,design,bench,mutants,coverage --out build/ci/channel

ci-place-channel:
	$(MAKE) --no-print-directory place-pfe_channel

ci-early-channel: ci-place-channel
	$(SIGNOFF) signoff/pfe_channel.toml --early build/pfe_channel/3_place.odb --out build/ci/channel_early

ci-early-top:
	$(MAKE) --no-print-directory synth-pfe_top
	$(SIGNOFF) signoff/pfe_top.toml --early build/pfe_top/1_synth.v --out build/ci/top_early

# the check must also fail on a settings file with a pin on the wrong edge
ci-floorplan: ci-place-channel
	LEVEL=pfe_channel DATABASE=build/pfe_channel/3_place.odb openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl
	! LEVEL=pfe_channel DATABASE=build/pfe_channel/3_place.odb SETTINGS=tests/cases/floorplan_wrong_settings.tcl \
	  openroad -exit -no_init -threads 2 scripts/check_floorplan.tcl > build/ci/floorplan_wrong.log 2>&1
	grep -q "FAIL settings/max_layer" build/ci/floorplan_wrong.log

# the check must also fail with the resets left out
ci-four-state:
	scripts/four_state_reset.sh
	! scripts/four_state_reset.sh --skip-reset --out build/ci/four_state_skip

# the scan shift check on a small netlist of two chains, and again with chain 0 broken, which must fail; the proof
# of the scan inputs on the same netlist, and on one with a scan input at a D pin and an inverted enable, which must
# fail on both
ci-scan-shift:
	scripts/scan_shift.sh --level scan_shift_small --netlist tests/cases/scan_shift_small.v --out build/ci/scan_shift_small
	! scripts/scan_shift.sh --level scan_shift_small --netlist tests/cases/scan_shift_small.v --break 0 \
	  --out build/ci/scan_shift_small_break > build/ci/scan_shift_small_break.log 2>&1
	grep -qE "^0 .* FAIL " build/ci/scan_shift_small_break/report.txt
	LEVEL=pfe_channel NETLIST=tests/cases/scan_shift_small.v TOP=scan_shift_small KIT_DIR=$(KIT) \
	  openroad -exit -no_init -threads 2 scripts/scan_in_proof.tcl
	! LEVEL=pfe_channel NETLIST=tests/cases/scan_in_bad.v TOP=scan_in_bad KIT_DIR=$(KIT) \
	  openroad -exit -no_init -threads 2 scripts/scan_in_proof.tcl > build/ci/scan_in_bad.log 2>&1
	grep -q "FAIL scan_in\[1\] reaches flop_1/D" build/ci/scan_in_bad.log
	grep -q "flop_0/SE takes scan_en through 1 inverters" build/ci/scan_in_bad.log

# the fit and the correlation must fail on a bad spef, a missing database, a values file with a broken term
# and an unparsed report line, and the kit set-up on a fit record without a fitted value
ci-rc-fit:
	@mkdir -p build/ci
	! python3 scripts/rc_fit.py --level pfe_channel --spef tests/cases/rc_fit_bad.spef > build/ci/rc_fit_bad.log 2>&1
	grep -q "FAIL tests/cases/rc_fit_bad.spef line 37" build/ci/rc_fit_bad.log
	! python3 scripts/rc_fit.py --level pfe_channel --spef tests/cases/rc_fit_bad_coupling.spef > build/ci/rc_fit_bad_coupling.log 2>&1
	grep -q "FAIL tests/cases/rc_fit_bad_coupling.spef line 34" build/ci/rc_fit_bad_coupling.log
	! python3 scripts/rc_fit.py --level pfe_channel --spef tests/cases/rc_fit_small.spef --routed tests/cases/rc_fit_missing.odb \
	  > build/ci/rc_fit_missing.log 2>&1
	grep -q "rc_fit: 3 nets in tests/cases/rc_fit_small.spef" build/ci/rc_fit_missing.log
	grep -q "FAIL tests/cases/rc_fit_missing.odb does not exist" build/ci/rc_fit_missing.log
	! python3 scripts/rc_fit.py --level pfe_channel --spef tests/cases/rc_fit_small.spef --rc tests/cases/rc_fit_bad_terms.tcl \
	  > build/ci/rc_fit_bad_terms.log 2>&1
	grep -q "FAIL tests/cases/rc_fit_bad_terms.tcl: cannot read set runs_c" build/ci/rc_fit_bad_terms.log
	! tclsh flow/kit/generate.tcl $(PLATFORM) build/ci/kit_bad tests/cases/rc_fit_runs_bad.txt > build/ci/kit_bad.log 2>&1
	grep -q "tests/cases/rc_fit_record_bad.rst: M3 has no C fitted" build/ci/kit_bad.log
	python3 scripts/correlation.py --level pfe_channel --reports tests/cases/correlation_reports \
	  --signoff tests/cases/correlation_signoff --out build/ci/correlation.rst
	! python3 scripts/correlation.py --level pfe_channel --reports tests/cases/correlation_unparsed \
	  --signoff tests/cases/correlation_signoff --out build/ci/correlation_unparsed.rst > build/ci/correlation_unparsed.log 2>&1
	grep -q "FAIL tests/cases/correlation_unparsed/grt_report.txt line 3" build/ci/correlation_unparsed.log

# ci groups, each reported as 'ci: NAME passed' or 'ci: NAME failed'
CI_GROUPS := function-top function-channel place-channel early-channel early-top floorplan four-state scan-shift
SIGNOFF := signoff run

.PHONY: ci $(addprefix ci-,$(CI_GROUPS))

ci:
	@mkdir -p build/ci; status=0; \
	for group in $(CI_GROUPS); do \
	  if $(MAKE) --no-print-directory ci-$$group; then echo "ci: $$group passed"; else echo "ci: $$group failed"; status=1; fi; \
	done; \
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

# the scan shift check on a small netlist of two chains, and again with chain 0 broken, which must fail
ci-scan-shift:
	scripts/scan_shift.sh --level scan_shift_small --netlist tests/cases/scan_shift_small.v --out build/ci/scan_shift_small
	! scripts/scan_shift.sh --level scan_shift_small --netlist tests/cases/scan_shift_small.v --break 0 \
	  --out build/ci/scan_shift_small_break > build/ci/scan_shift_small_break.log 2>&1
	grep -qE "^0 .* FAIL " build/ci/scan_shift_small_break/report.txt

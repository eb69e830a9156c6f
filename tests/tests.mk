.PHONY: test-stop-restart test-stop-restart-fault test-xprop test-xprop-fault own-tests early ci

test-stop-restart:
	tests/run_stop_restart.sh

# The bench must fail with the root gate's latch replaced by a plain AND.
test-stop-restart-fault:
	@if tests/run_stop_restart.sh tests/faults/root_gate_plain_and.patch; then \
	  echo "test-stop-restart-fault: the bench passed a gate without its latch"; exit 1; fi
	@echo "test-stop-restart-fault: the bench failed on the plain AND gate, as it must"
	@$(MAKE) --no-print-directory assertion-fault ASSERTION_RUNNER=tests/run_stop_restart.sh ASSERTION_BENCH=stop_restart

test-xprop:
	tests/run_xprop.sh

test-xprop-fault:
	@if tests/run_xprop.sh tests/faults/pready_without_reset.patch; then \
	  echo "test-xprop-fault: the check passed an unknown PREADY"; exit 1; fi
	@echo "test-xprop-fault: the check failed on an unknown PREADY, as it must"
	@$(MAKE) --no-print-directory assertion-fault ASSERTION_RUNNER=tests/run_xprop.sh ASSERTION_BENCH=xprop

# Both Icarus benches must fail on an assertion that fires after the resets are released, and say so.
.PHONY: assertion-fault
assertion-fault:
	@if $(ASSERTION_RUNNER) tests/faults/assertion_after_reset.patch > build/$(ASSERTION_BENCH)_assertion_fault.log 2>&1; then \
	  tail -n 3 build/$(ASSERTION_BENCH)_assertion_fault.log; \
	  echo "assertion-fault: $(ASSERTION_RUNNER) passed an assertion that fails after the release"; exit 1; fi
	@grep -q '^$(ASSERTION_BENCH): after the release: ERROR: .*synthesizer.sv:938' build/$(ASSERTION_BENCH)_assertion_fault.log \
	  || { tail -n 5 build/$(ASSERTION_BENCH)_assertion_fault.log; \
	       echo "assertion-fault: $(ASSERTION_RUNNER) failed without naming the assertion after the release"; exit 1; }
	@echo "assertion-fault: $(ASSERTION_RUNNER) failed on an assertion after the release, as it must"

own-tests: test-stop-restart test-stop-restart-fault test-xprop test-xprop-fault

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Landing checks: sign-off's bench, coverage and mutants, the project's own checks, and the flow through
# placement with its floorplan, scan and constraint checks.
CI_STEPS = function own-tests tm2-spacing-fault antenna-strict-fault place check-floorplan check-floorplan-fault check-pin-order check-pin-order-fault early

# The steps run in two lanes side by side: the flow through placement with the checks that read its database,
# and the rest (sign-off's function run and benches, which do not read it). Each lane runs its steps in
# order and writes its log and a result line; a lane that leaves no result line counts every step of it
# as failed. The logs are printed whole, the bench lane first.
CI_FLOW_STEPS = place check-floorplan check-floorplan-fault check-pin-order check-pin-order-fault early
CI_DIR = build/ci

.PHONY: ci-lane
ci-lane:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_LANE_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	echo "$$passed $$failed$$missed" > $(CI_DIR)/$(CI_LANE).result

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@flow_steps="$(filter $(CI_FLOW_STEPS),$(CI_STEPS))"; bench_steps="$(filter-out $(CI_FLOW_STEPS),$(CI_STEPS))"; \
	$(MAKE) --no-print-directory ci-lane CI_LANE=flow CI_LANE_STEPS="$$flow_steps" > $(CI_DIR)/flow.log 2>&1 & flow=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE=bench CI_LANE_STEPS="$$bench_steps" > $(CI_DIR)/bench.log 2>&1; \
	wait $$flow; \
	passed=0; failed=0; missed=""; \
	for lane in bench flow; do \
	  echo "=== lane $$lane"; cat $(CI_DIR)/$$lane.log; \
	  steps=$$bench_steps; [ $$lane = flow ] && steps=$$flow_steps; \
	  if [ -s $(CI_DIR)/$$lane.result ]; then \
	    read lane_passed lane_failed lane_missed < $(CI_DIR)/$$lane.result; \
	    passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); missed="$$missed $$lane_missed"; \
	  else \
	    echo "ci: the $$lane lane left no result"; \
	    failed=$$((failed + $$(echo $$steps | wc -w))); missed="$$missed $$steps"; \
	  fi; \
	done; \
	if [ $$((passed + failed)) -ne $$(echo $(CI_STEPS) | wc -w) ]; then \
	  echo "ci: $$((passed + failed)) steps counted, $$(echo $(CI_STEPS) | wc -w) listed"; failed=$$((failed + 1)); fi; \
	if [ $$failed -gt 0 ]; then echo "failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# SIGN-OFF BENCH AT EIGHT LANES
# The new tone, constellation and numbering tests at LANES = 8, run by sign-off's bench check on
# a design description made from design.json with BENCH_LANES defined and one run per test.
LANES8_TESTS = late_stall band_stall tx_reset tx_renumber renumber repeat_constellation long_stop held_opening repeat_whole \
  update_reset update_reset_whole
LANES8_DIR = build/lanes8

.PHONY: bench-lanes8
bench-lanes8:
	@mkdir -p $(LANES8_DIR)
	python3 -c 'import json, sys; \
	  design = json.load(open("design.json")); \
	  design["bench"]["defines"] = ["BENCH_LANES=8"]; \
	  design["bench"]["plusargs"] = ["+test=" + name for name in sys.argv[1:]]; \
	  json.dump(design, open("$(LANES8_DIR)/design.json", "w"), indent=2)' $(LANES8_TESTS)
	printf 'include = ["signoff/shiso_ec.limits.toml"]\ndesign = "$(LANES8_DIR)/design.json"\n' > $(LANES8_DIR)/shiso_ec_lanes8.toml
	for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist; do \
	  printf '\n[[macro]]\nname = "%s"\n' $$macro >> $(LANES8_DIR)/shiso_ec_lanes8.toml; done
	signoff run $(LANES8_DIR)/shiso_ec_lanes8.toml --only bench -j 4 --out $(LANES8_DIR)/signoff

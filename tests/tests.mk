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
	@grep -q '^$(ASSERTION_BENCH): after the release: ERROR: .*synthesizer.sv:828' build/$(ASSERTION_BENCH)_assertion_fault.log \
	  || { tail -n 5 build/$(ASSERTION_BENCH)_assertion_fault.log; \
	       echo "assertion-fault: $(ASSERTION_RUNNER) failed without naming the assertion after the release"; exit 1; }
	@echo "assertion-fault: $(ASSERTION_RUNNER) failed on an assertion after the release, as it must"

own-tests: test-stop-restart test-stop-restart-fault test-xprop test-xprop-fault

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Landing checks: sign-off's bench, coverage and mutants, the project's own checks, and the flow through
# placement with its floorplan, scan and constraint checks.
CI_STEPS = function own-tests tm2-spacing-fault place check-floorplan check-floorplan-fault check-pin-order check-pin-order-fault early

ci:
	@passed=0; failed=0; missed=""; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); missed="$$missed $$step"; fi; \
	done; \
	if [ $$failed -gt 0 ]; then echo "failed:$$missed"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Checks that CI runs

CHECK_STEPS ?= check-lock check-model-tests

.PHONY: check check-lock check-model-tests

# Run every step, then print the tally
check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "check: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed+1)); echo "check: $$step passed"; \
	  else failed=$$((failed+1)); echo "check: $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

check-lock:
	$(SIGNOFF) lock

check-model-tests:
	$(PYTHON) -m pytest -q tests/model

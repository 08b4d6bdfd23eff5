# Checks of every landing

SIGNOFF_FUNCTION_OUT ?= build/signoff/cuttyhunk-eco-function

.PHONY: ci signoff-function

ci:
	tests/ci.sh

# The bench, coverage and mutants need only the sources, here the patched RTL of release 2.1
signoff-function: $(ECO_SOURCE)/patched
	signoff run signoff/cuttyhunk_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(SIGNOFF_FUNCTION_OUT)

# Checks of every landing

SIGNOFF_FUNCTION_OUT ?= build/signoff/cuttyhunk-function

.PHONY: ci signoff-function

ci:
	tests/ci.sh

# The bench, coverage and mutants need only the sources
signoff-function:
	signoff run signoff/cuttyhunk.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	    --out $(SIGNOFF_FUNCTION_OUT)

# Simulator command lines of the bench
#
# poppy runs every bench run in four states. Verilator, which sign-off uses, is an open tool and its
# command stands in the Makefile.

SIM_THREADS ?= 4
SIM_SEED ?= 1

# Bench run: $(call simulate,FILE_LIST,TOP,PLUSARGS,LOG,CACHE_DIR)
simulate = poppy sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) --timescale 1ns/1ps \
    -nospecify --cache $(5) $(3) > $(4) 2>&1

# A run passes when it exits with 0, its last line, leaving out FIGURE lines and the simulators' own closing
# messages, is BENCH PASS, and nothing failed on the way
bench_verdict = if [ "$(3)" = 0 ] && grep -vE '^(FIGURE |- |poppy: )' $(1) | grep -v '^ *$$' | tail -n 1 | grep -qx 'BENCH PASS' \
    && ! grep -qE 'BENCH FAIL|%Error|%Fatal|ERROR:|Assertion failed' $(1); \
    then echo "  $(2): pass  $$(grep -h '^FIGURE' $(1) | tr '\n' ' ')"; \
    else echo "  $(2): FAIL, see $(1)"; grep -hE 'BENCH FAIL|Error' $(1) | head -n 5; false; fi

# Reference model and bench vectors

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL := $(ROOT)/model
BUILD := $(ROOT)/build/model
CASES := $(ROOT)/tests/cases

CC := gcc
CFLAGS := -O2 -std=c99 -Wall -Wextra

SOURCES := $(MODEL)/saltpan_model.c $(MODEL)/saltpan_model.h

.PHONY: all test cases update-cases clean

all: test cases

$(BUILD):
	mkdir -p $@

$(BUILD)/gen_cases: $(MODEL)/gen_cases.c $(SOURCES) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ $(MODEL)/gen_cases.c $(MODEL)/saltpan_model.c

$(BUILD)/test_model: $(MODEL)/test_model.c $(SOURCES) | $(BUILD)
	$(CC) $(CFLAGS) -o $@ $(MODEL)/test_model.c $(MODEL)/saltpan_model.c

test: $(BUILD)/test_model
	$(BUILD)/test_model

# Regenerate and compare, so a model change that moves any vector fails here
# The path lists in tests/cases/timers are not vectors.
cases: $(BUILD)/gen_cases
	rm -rf $(BUILD)/cases
	$(BUILD)/gen_cases $(BUILD)/cases
	@echo "cases: comparing $(BUILD)/cases with $(CASES)"
	@if diff -r -q -x README.rst -x timers $(BUILD)/cases $(CASES); then \
		echo "cases: every file matches tests/cases"; \
	else \
		echo "cases: FAIL, the files above differ from tests/cases"; \
		exit 1; \
	fi

update-cases: $(BUILD)/gen_cases
	mkdir -p $(CASES)
	find $(CASES) -mindepth 1 -maxdepth 1 -type d ! -name timers -exec rm -rf {} +
	$(BUILD)/gen_cases $(CASES)

clean:
	rm -rf $(BUILD)

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8

.PHONY: all ci signoff-ci early clean

all: place

include $(sort $(wildcard mk/*.mk))

# CONTINUOUS INTEGRATION
ci:
	signoff run signoff/slc.toml --only lock,design,bench,coverage,mutants
	$(MAKE) model-check
	$(MAKE) flow-ci
	$(MAKE) reset-paths reset-paths-fault
	signoff run signoff/slc.toml --early build/slc/global_place.odb

clean:
	rm -rf build/*

# Goral-SRA build

BUILD ?= build
THREADS ?= 8

.PHONY: all test model synth floorplan place cts route final views signoff ci clean
all: views

include tools/tools.mk
-include murphi/model.mk
-include tb/bench.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*

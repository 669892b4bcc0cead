# Test of the two-port SRAM simulation model
# MODEL selects another model file, OUT the build folder
ROOT := $(abspath $(CURDIR)/../..)
MODEL ?= $(ROOT)/tb/models/fakeregfile_128x64.sv
OUT ?= $(ROOT)/build/sram_model

.PHONY: test clean

# Explicit X values become all ones, so a spoiled read shows in two states as well
test:
	verilator --binary --timing -j 4 --x-assign 1 -Wno-fatal \
	  --top-module sram_model_tb -Mdir $(OUT) -o sram_model_tb \
	  $(MODEL) $(CURDIR)/sram_model_tb.sv
	$(OUT)/sram_model_tb

clean:
	rm -rf $(OUT)

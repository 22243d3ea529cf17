SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

UNIT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
UNIT_OUT ?= $(UNIT_ROOT)/build/unit
UNIT_CASES ?= $(UNIT_ROOT)/tests/cases
UNIT_SEED ?= 1

# warnings inside the design are reported by the lint target, so only the benches must be clean here
UNIT_VERILATOR := verilator --binary --timing -Wall -Wno-fatal -j 4 -GSEED=$(UNIT_SEED)

# count the cases in the index, then build quietly and show the log only when the build fails
define unit_build
cases=$$(grep -vc '^//' $(UNIT_CASES)/$(1)_index.txt); \
$(UNIT_VERILATOR) -GCASES=$$cases -Mdir $(UNIT_OUT)/$(2) $(3) > $(UNIT_OUT)/$(2)/build.log 2>&1 \
  || { cat $(UNIT_OUT)/$(2)/build.log; exit 1; }
endef

UNIT_PKG := $(UNIT_ROOT)/tb/unit/unit_pkg.sv
UNIT_PRIMS := $(UNIT_ROOT)/rtl/prims/ram_sdp.sv $(UNIT_ROOT)/rtl/prims/mult18.sv \
  $(UNIT_ROOT)/tb/prims/DP16KD.sv $(UNIT_ROOT)/tb/prims/MULT18X18D.sv

.PHONY: all unit-cov unit-engine unit-engine-slow-leaf unit-leaf unit-wprod

all: unit-cov unit-engine unit-engine-slow-leaf unit-leaf unit-wprod

unit-cov:
	mkdir -p $(UNIT_OUT)/cov
	$(call unit_build,cov,cov,--top-module cov_unit_tb \
	  $(UNIT_PKG) $(UNIT_ROOT)/tb/unit/cov_unit_tb.sv $(UNIT_ROOT)/rtl/cov/*.sv $(UNIT_PRIMS))
	$(UNIT_OUT)/cov/Vcov_unit_tb +cases=$(UNIT_CASES) | tee $(UNIT_OUT)/cov/run.log

# packages first, which Icarus needs and Verilator accepts
UNIT_ENGINE_RTL = $(UNIT_ROOT)/rtl/engine/engine_pkg.sv $(UNIT_ROOT)/rtl/engine/engine_schedule.sv \
  $(filter-out %/engine_pkg.sv %/engine_schedule.sv,$(wildcard $(UNIT_ROOT)/rtl/engine/*.sv)) $(UNIT_PRIMS)

unit-engine:
	mkdir -p $(UNIT_OUT)/engine
	$(call unit_build,engine,engine,--top-module engine_unit_tb \
	  $(UNIT_PKG) $(UNIT_ROOT)/tb/unit/engine_unit_tb.sv $(UNIT_ENGINE_RTL))
	cd $(UNIT_ROOT) && $(UNIT_OUT)/engine/Vengine_unit_tb +cases=$(UNIT_CASES) | tee $(UNIT_OUT)/engine/run.log

# a leaf slower than the schedule assumes must stall the levels and change no result
unit-engine-slow-leaf:
	mkdir -p $(UNIT_OUT)/engine_slow
	$(call unit_build,engine,engine_slow,--top-module engine_unit_tb -GLEAF_LATENCY=700 \
	  $(UNIT_PKG) $(UNIT_ROOT)/tb/unit/engine_unit_tb.sv $(UNIT_ENGINE_RTL))
	cd $(UNIT_ROOT) && $(UNIT_OUT)/engine_slow/Vengine_unit_tb +cases=$(UNIT_CASES) \
	  | tee $(UNIT_OUT)/engine_slow/run.log

unit-leaf:
	mkdir -p $(UNIT_OUT)/leaf
	$(call unit_build,leaf,leaf,--top-module leaf_unit_tb \
	  $(UNIT_PKG) $(UNIT_ROOT)/tb/unit/leaf_unit_tb.sv $(UNIT_ROOT)/rtl/leaf/*.sv $(UNIT_PRIMS))
	cd $(UNIT_ROOT) && $(UNIT_OUT)/leaf/Vleaf_unit_tb +cases=$(UNIT_CASES) | tee $(UNIT_OUT)/leaf/run.log

unit-wprod:
	mkdir -p $(UNIT_OUT)/wprod
	$(call unit_build,wprod,wprod,--top-module wprod_unit_tb \
	  $(UNIT_PKG) $(UNIT_ROOT)/tb/unit/wprod_unit_tb.sv $(UNIT_ROOT)/rtl/wprod/*.sv $(UNIT_PRIMS))
	$(UNIT_OUT)/wprod/Vwprod_unit_tb +cases=$(UNIT_CASES) | tee $(UNIT_OUT)/wprod/run.log

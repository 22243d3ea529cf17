SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

PY ?= python3
export PYTHONPATH := $(CURDIR)/model
export TMPDIR := /tmp

B := build
export B
DEVICE := --85k --package CABGA554 --speed 8
SEED ?= 1
SEEDS ?= 1 2 3 4
JOBS ?= 12
FLOORPLAN ?= --pre-place syn/floorplan.py

RTL := $(shell sed -e 's/\#.*//' rtl/files.f)
RTL_DATA := $(wildcard rtl/*/*.hex)
PRIMS := $(wildcard tb/prims/*.sv)
LPF := syn/uws_top.lpf

.PHONY: ci test mutants model benches pins model-test schedule vectors vectors-check accuracy accuracy-short \
        tools-test crossings crossings-routed smoke lint unit sim sim-long sim-resets sim-clocks sim-locks sim-capture four-state coverage synth pack pnr pnr-seeds ooc clean

ci: pins model-test tools-test schedule vectors-check accuracy-short lint unit benches sim synth pack crossings mutants
test: ci

# board plan
pins:
	$(PY) tools/check_pins.py syn/pins.csv
	$(PY) tools/gen_lpf.py --check

# model
model-test:
	$(PY) -m pytest tests/model -q -p no:cacheprovider

tools-test:
	$(PY) -m pytest tests/tools -q -p no:cacheprovider

schedule:
	mkdir -p $(B)/schedule
	$(PY) -m uws.schedule --report | tee $(B)/schedule/report.txt

vectors:
	$(PY) -m uws.vectors --out tests/cases

vectors-check:
	$(PY) -m uws.vectors --out tests/cases --check
	$(PY) tb/leaf/leaf_directed.py --check

accuracy-short:
	mkdir -p $(B)/accuracy
	$(PY) -m uws.accuracy --solves 200 --seed 7 --jobs $(JOBS) --out $(B)/accuracy/short.md

accuracy:
	mkdir -p $(B)/accuracy
	$(PY) -m uws.accuracy --solves 10000 --seed 1 --jobs $(JOBS) --out $(B)/accuracy/full.md

# rtl checks
# only the primitive models carry a timescale
lint:
	verilator --lint-only -Wall -Wno-TIMESCALEMOD --top-module uws_top $(RTL) $(PRIMS)
	mkdir -p $(B)/lint
	iverilog -g2012 -o $(B)/lint/top.vvp -s uws_top $(RTL) $(PRIMS)

unit:
	$(MAKE) -f tb/unit/unit.mk all

# development benches of the primitive models, links, covariance stage, register bus, capture path and SDRAM model
benches:
	sh tb/prims/bench/run.sh $(B)/prims
	bash tb/link/run_benches.sh $(B)/links/benches
	sh tb/cov/run.sh $(B)/cov/bench
	sh tb/ctrl/run.sh $(B)/ctrl/bench
	$(PY) tb/capture/run.py --out $(B)/capture
	$(PY) tb/sdram/run.py --out $(B)/sdram

sim:
	$(PY) tb/top/run.py --short --out $(B)/sim-short

sim-long:
	$(PY) tb/top/run.py --long --out $(B)/sim-long

sim-resets:
	$(PY) tb/top/run.py --resets --out $(B)/sim-resets

sim-clocks:
	$(PY) tb/top/run.py --clocks --out $(B)/sim-clocks

sim-locks:
	$(PY) tb/top/run.py --locks --out $(B)/sim-locks

sim-capture:
	$(PY) tb/top/run.py --capture --out $(B)/sim-capture

four-state:
	$(PY) tb/top/run.py --four-state --out $(B)/four-state

coverage:
	$(PY) tb/top/run.py --short --coverage --out $(B)/coverage

mutants:
	$(PY) tools/mutants.py run

# protocol models, outside CI (Debian package rumur)
model:
	bash model/murphi/run.sh

# implementation
$(B)/synth/rtl.stamp: FORCE
	$(PY) tools/stamp.py $@ $(RTL) $(RTL_DATA) syn/synth.tcl rtl/files.f

$(B)/synth/uws_top.json: $(B)/synth/rtl.stamp
	mkdir -p $(B)/synth
	yosys -q -l $(B)/synth/yosys.log -c syn/synth.tcl

synth: $(B)/synth/uws_top.json

pack: $(B)/synth/uws_top.json
	mkdir -p $(B)/pack
	nextpnr-ecp5 $(DEVICE) --json $< --lpf $(LPF) --pack-only --log $(B)/pack/nextpnr.log -q
	$(PY) tools/check_util.py $(B)/pack/nextpnr.log --lpf $(LPF) --edge-clocks syn/edge_clocks.txt

# one unit out of context at 120 MHz, UNIT=engine, engine_lane, leaf, wprod, cov_stage or solver_chain
OOC_SEEDS ?= $(SEED)

ooc:
	$(if $(UNIT),,$(error make ooc needs UNIT))
	bash tools/ooc.sh $(UNIT) $(B)/ooc/$(UNIT) $(OOC_SEEDS)

# a seed's run is redone when the netlist, floorplan, constraints or options change in content
# The placer minimizes wire length alone (--no-tmdriv): the routing fabric, not the logic, is the
# scarce resource at this fill, and the timing-driven placement left more arcs for router1 to
# finish. router2 takes THREADS threads; router1 and the static placer run on one.
ROUTER ?= router1
THREADS ?= 4
PLACER_TIMING ?= --no-tmdriv
PNR_OPTIONS = --placer static --router $(ROUTER) $(if $(filter router2,$(ROUTER)),--threads $(THREADS)) \
              $(PLACER_TIMING) $(FLOORPLAN) $(PNR_FLAGS)

# the stamps are kept, so that a finished seed is not placed and routed again
.PRECIOUS: $(B)/pnr/seed%/inputs.stamp

$(B)/pnr/seed%/inputs.stamp: $(B)/synth/uws_top.json FORCE
	mkdir -p $(@D)
	echo '$(PNR_OPTIONS)' > $(@D)/options.txt
	$(PY) tools/stamp.py $@ $< syn/floorplan.py $(LPF) $(@D)/options.txt

$(B)/pnr/seed%/report.json: $(B)/pnr/seed%/inputs.stamp
	PNR_DEMAND=$(@D)/demand nextpnr-ecp5 $(DEVICE) --json $(B)/synth/uws_top.json --lpf $(LPF) --seed $* \
	  $(PNR_OPTIONS) --pre-route tools/pnr_demand.py \
	  --report $@ --detailed-timing-report --textcfg $(@D)/uws_top.config --write $(@D)/routed.json --log $(@D)/nextpnr.log

pnr: $(B)/pnr/seed$(SEED)/report.json
	$(PY) tools/pnr_report.py $< $(LPF) --log $(B)/pnr/seed$(SEED)/nextpnr.log --netlist $(B)/pnr/seed$(SEED)/routed.json
	$(PY) tools/placement_png.py $(B)/pnr/seed$(SEED)/routed.json $(B)/pnr/seed$(SEED)/placement.png

pnr-seeds: $(foreach s,$(SEEDS),$(B)/pnr/seed$(s)/report.json)

# synthesized netlist on the short top-level run
smoke: $(B)/synth/uws_top.json
	$(PY) tools/netlist_smoke.py --jobs 6

# clock crossings against syn/crossings.txt, in the netlist and with routed delays
crossings: $(B)/synth/uws_top.json
	mkdir -p $(B)/crossings
	$(PY) tools/crossings.py $< --lpf $(LPF) --list syn/crossings.txt | tee $(B)/crossings/synth.txt

crossings-routed: $(B)/pnr/seed$(SEED)/report.json
	$(PY) tools/crossings.py $(B)/pnr/seed$(SEED)/routed.json --lpf $(LPF) --list syn/crossings.txt \
	  --report $< | tee $(B)/pnr/seed$(SEED)/crossings.txt

clean:
	rm -rf $(B)/*

FORCE:

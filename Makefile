SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

# Packages go first, because Verilator reads a package before its users.
RTL_PACKAGES := $(shell find rtl -name '*_types.sv' | sort)
RTL := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(shell find rtl -name '*.sv' | sort))
LPF := constraints/diskos.lpf

.PHONY: all lint test synth synth-units check-pins pack pnr pnr-seeds flash ci release model cases sim-short sim-full \
        sim-icarus coverage sim-netlist mutants synth-upgrade synth-units-upgrade unit-growth check-pins-upgrade \
        pack-upgrade pnr-upgrade pnr-seeds-upgrade sim-short-upgrade sim-full-upgrade ci-profile-mix

all: ci

# LINT
# MULTITOP: units are linted before decoder_core instantiates them.
# PINCONNECTEMPTY: unused outputs of ECP5 primitives are left open.
LINT_WAIVERS := -Wno-MULTITOP -Wno-PINCONNECTEMPTY

lint:
	verilator --lint-only -Wall $(LINT_WAIVERS) --top-module diskos_top flow/lint/ecp5_stubs.sv $(RTL)
	verilator --lint-only -Wall $(LINT_WAIVERS) --top-module diskos_top -GUPGRADE_SLOT=1 flow/lint/ecp5_stubs.sv $(RTL)

# MODEL AND UNIT TESTS
test:
	python3 -m pytest -q model/ tests/

model:
	$(MAKE) -C formal model

# SYNTHESIS
YOSYS_DATA := $(shell yosys-config --datdir)
# Decided on the committed control unit and engine loop, see the flow notes.
SYNTH_OPTIONS := -nowidelut

synth: build/synth/diskos.json check-pins

build/synth/diskos.json: $(RTL) flow/trellis_io.v flow/utilization.py
	mkdir -p build/synth
	yosys -q -l build/synth/yosys.log -p "read_slang --keep-hierarchy --top diskos_top -v $(YOSYS_DATA)/ecp5/cells_bb.v -v flow/trellis_io.v $(RTL); synth_ecp5 -top diskos_top $(SYNTH_OPTIONS) -json $@; tee -q -o build/synth/stat.json stat -json -top diskos_top"
	python3 flow/utilization.py build/synth/stat.json | tee build/synth/utilization.txt

# Each unit and engine block alone, for the utilization table of the run records.
UNITS := host_unit sdram_unit control_unit control_parser control_scheduler table_builder \
         engine slot_reader engine_loop engine_tables output_rings frame_mover link_core
UNIT_STATS := $(foreach unit,$(UNITS),build/synth/units/$(unit).json)

synth-units: $(UNIT_STATS)
	python3 flow/utilization.py --by-unit $(UNIT_STATS) | tee build/synth/units/utilization.txt

build/synth/units/%.json: $(RTL) flow/utilization.py
	mkdir -p $(@D)
	yosys -q -l build/synth/units/$*.log -p "read_slang --top $* -v $(YOSYS_DATA)/ecp5/cells_bb.v $(RTL); synth_ecp5 -top $* $(SYNTH_OPTIONS); tee -q -o $@ stat -json -top $*"

check-pins: build/synth/diskos.json $(LPF)
	python3 flow/check_pins.py $(LPF) --netlist build/synth/diskos.json

# UPGRADE BUILD
# The image for the flash's upgrade slot is the same RTL with UPGRADE_SLOT set
# on the top level, placed with the same constraints, pins and floorplan.
UPGRADE := -G UPGRADE_SLOT=1

synth-upgrade: build/synth-upgrade/diskos.json check-pins-upgrade

build/synth-upgrade/diskos.json: $(RTL) flow/trellis_io.v flow/utilization.py
	mkdir -p build/synth-upgrade
	yosys -q -l build/synth-upgrade/yosys.log -p "read_slang --keep-hierarchy --top diskos_top $(UPGRADE) -v $(YOSYS_DATA)/ecp5/cells_bb.v -v flow/trellis_io.v $(RTL); synth_ecp5 -top diskos_top $(SYNTH_OPTIONS) -json $@; tee -q -o build/synth-upgrade/stat.json stat -json -top diskos_top"
	python3 flow/utilization.py build/synth-upgrade/stat.json | tee build/synth-upgrade/utilization.txt

check-pins-upgrade: build/synth-upgrade/diskos.json $(LPF)
	python3 flow/check_pins.py $(LPF) --netlist build/synth-upgrade/diskos.json

# Only the units that carry UPGRADE_SLOT, because read_slang ignores -G on a
# top without that parameter.
UPGRADE_UNITS := control_unit control_parser control_scheduler table_builder engine engine_loop engine_tables host_unit
UPGRADE_UNIT_STATS := $(foreach unit,$(UPGRADE_UNITS),build/synth-upgrade/units/$(unit).json)

synth-units-upgrade: $(UPGRADE_UNIT_STATS)
	python3 flow/utilization.py --by-unit $(UPGRADE_UNIT_STATS) | tee build/synth-upgrade/units/utilization.txt

build/synth-upgrade/units/%.json: $(RTL) flow/utilization.py
	mkdir -p $(@D)
	yosys -q -l build/synth-upgrade/units/$*.log -p "read_slang --top $* $(UPGRADE) -v $(YOSYS_DATA)/ecp5/cells_bb.v $(RTL); synth_ecp5 -top $* $(SYNTH_OPTIONS); tee -q -o $@ stat -json -top $*"

# Growth of each unit in the upgrade build against the shipping build, which
# the specification's field upgrade holds to a tenth.
GROWTH_UNITS := engine_loop engine_tables table_builder
GROWTH_LIMIT := 10

unit-growth: $(foreach unit,$(GROWTH_UNITS),build/synth/units/$(unit).json build/synth-upgrade/units/$(unit).json) flow/unit_growth.py
	python3 flow/unit_growth.py --limit $(GROWTH_LIMIT) --shipping build/synth/units --upgrade build/synth-upgrade/units \
		$(GROWTH_UNITS) | tee build/synth-upgrade/units/growth.txt

$(LPF): constraints/pins.csv constraints/clocks.csv constraints/banks.csv constraints/interfaces.csv flow/make_lpf.py
	python3 flow/make_lpf.py

# PLACE AND ROUTE
NEXTPNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf $(LPF) --threads 1

pack: build/synth/diskos.json $(LPF)
	mkdir -p build/pack
	$(NEXTPNR) --json build/synth/diskos.json --pack-only --log build/pack/pack.log > /dev/null 2>&1 || (tail -20 build/pack/pack.log; false)

# The HeAP placer stalled in its first legalization with a region for every
# unit, and the static placer's legalizer did not finish them either, so the
# static placer runs with the link region alone. Each engine's alias blocks,
# settings memory and multipliers are pinned in its own quarter, because the
# static placer otherwise strings the blocks along one block RAM row, where
# router2 does not converge on their buses, and leaves multipliers far from
# the tables that feed them.
PLACER := static
FLOORPLAN := fifos-alias-multipliers
# Each build has its own committed seed, because the two netlists place
# differently. The upgrade build's runs pass theirs in as SEED.
SEED ?= 5
UPGRADE_SEED ?= 3
SEEDS = $(SEED) $(wordlist 1,3,$(filter-out $(SEED),1 2 3 4 5))

# A run keeps nextpnr's exit status instead of stopping make, so that every
# seed is reported; pnr and the seed summary then fail on a missed run. A run
# that has not routed within the time-out ends with status 124 and counts as
# a miss, because router2 can keep ripping up a congested placement for hours.
PNR_TIMEOUT := 80m
# The upgrade build's runs take their netlist and folder from these.
PNR_NETLIST := build/synth/diskos.json
PNR_DIR := build/pnr
$(PNR_DIR)/seed%/status: $(PNR_NETLIST) $(LPF) flow/floorplan.py flow/region_restore.py flow/edge_delays.py
	mkdir -p $(@D)
	rm -f $(@D)/routed.json $(@D)/report.json $(@D)/diskos.config
	FLOORPLAN=$(FLOORPLAN) EDGE_DELAY_FILE=$(@D)/edge_delays.json timeout $(PNR_TIMEOUT) $(NEXTPNR) --json $(PNR_NETLIST) \
		--placer $(PLACER) --router router2 --pre-place flow/floorplan.py --pre-route flow/region_restore.py --seed $* \
		--post-route flow/edge_delays.py --write $(@D)/routed.json --report $(@D)/report.json --detailed-timing-report \
		--textcfg $(@D)/diskos.config --log $(@D)/pnr.log > $(@D)/floorplan.txt 2> /dev/null; echo $$? > $@

PNR_RUN := $(PNR_DIR)/seed$(SEED)

# The link specification's skew budget gives routing a 300 ps window.
SKEW_WINDOW_PS := 300

# Every check runs and reports even after one has failed; the exit status
# still fails.
pnr: $(PNR_RUN)/status
	status=0; \
	python3 flow/timing_report.py --save $(PNR_RUN) || status=1; \
	python3 flow/floorplan.py --layout $(FLOORPLAN) $(PNR_RUN)/routed.json || status=1; \
	ecppack --compress $(PNR_RUN)/diskos.config $(PNR_RUN)/diskos.bit || status=1; \
	python3 flow/check_crossings.py $(PNR_RUN)/report.json || status=1; \
	python3 flow/check_skew.py $(PNR_RUN)/edge_delays.json --window-ps $(SKEW_WINDOW_PS) || status=1; \
	python3 flow/placement_png.py $(PNR_RUN)/routed.json $(PNR_RUN)/placement.png || status=1; \
	exit $$status

pnr-seeds: $(PNR_NETLIST) $(LPF)
	$(MAKE) -j4 $(foreach seed,$(SEEDS),$(PNR_DIR)/seed$(seed)/status)
	status=0; \
	python3 flow/timing_report.py --summary --committed $(SEED) $(foreach seed,$(SEEDS),$(PNR_DIR)/seed$(seed)) || status=1; \
	$(MAKE) pnr SEED=$(SEED) || status=1; \
	exit $$status

pack-upgrade: build/synth-upgrade/diskos.json $(LPF)
	mkdir -p build/pack-upgrade
	$(NEXTPNR) --json build/synth-upgrade/diskos.json --pack-only --log build/pack-upgrade/pack.log > /dev/null 2>&1 \
		|| (tail -20 build/pack-upgrade/pack.log; false)

pnr-upgrade pnr-seeds-upgrade: build/synth-upgrade/diskos.json
	$(MAKE) $(@:-upgrade=) PNR_NETLIST=build/synth-upgrade/diskos.json PNR_DIR=build/pnr-upgrade SEED=$(UPGRADE_SEED)

# FLASH IMAGE
# The golden region takes the shipping build and the upgrade slot the upgrade
# build, each routed on its committed seed. Timing is judged by the seed runs,
# not here.
FLASH_GOLDEN := build/pnr/seed$(SEED)/diskos.config
FLASH_UPGRADE := build/pnr-upgrade/seed$(UPGRADE_SEED)/diskos.config

flash:
	python3 flow/pack_flash.py $(FLASH_GOLDEN) $(FLASH_UPGRADE) --out build/flash
	python3 flow/check_flash.py build/flash/flash.bin --golden build/flash/golden.bit --upgrade build/flash/upgrade.bit

# SIMULATION
sim-short sim-full sim-icarus coverage sim-netlist sim-short-upgrade sim-full-upgrade:
	$(MAKE) -C sim $@

# The rate cases are too large to commit, so they are made and checked against the manifest.
cases:
	python3 -m model gen-cases --out build/cases --large
	python3 -m model check-manifest build/cases --manifest tests/cases/manifest.json --large

# PLANTED FAULTS
mutants:
	python3 flow/mutate.py run

# CI AND RELEASE
# The short top-level simulation is required once the testbench has landed.
CI_STEPS := lint test synth pack $(if $(wildcard sim/Makefile),sim-short sim-short-upgrade ci-profile-mix) mutants

# The profile mix takes the upgrade build's testbench, so it runs after the
# short tests that build it rather than beside them.
ci-profile-mix: sim-short-upgrade
	$(MAKE) -C sim sim-profile-mix

ci: $(CI_STEPS)
	$(if $(wildcard sim/Makefile),,@echo "ci: no top-level testbench yet, sim-short not run")

# CI runs first, then place and route, the rate runs, coverage, the four-state
# run, the netlist smoke test and the link models side by side.
release:
	bash flow/release.sh

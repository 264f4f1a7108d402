ROOT    := $(abspath ../..)
CASES   ?= $(ROOT)/tests/cases

# RTL_ROOT may point at an exported copy of a commit, with BUILD set apart so
# that its binary does not replace the one of the working tree.
RTL_ROOT ?= $(ROOT)/rtl
BUILD    ?= $(ROOT)/build/control
SOURCES  := $(RTL_ROOT)/common/reset_sync.sv $(RTL_ROOT)/common/sync_bit.sv $(RTL_ROOT)/common/dc_fifo.sv \
            $(RTL_ROOT)/top/reset_copy.sv $(wildcard $(RTL_ROOT)/control/*.sv) tb_control.sv

$(BUILD)/obj/Vtb_control: $(SOURCES) waivers.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-fatal --assert -O2 \
	    --top-module tb_control --Mdir $(BUILD)/obj waivers.vlt $(SOURCES) > $(BUILD)/verilate.log 2>&1 \
	    || (tail -40 $(BUILD)/verilate.log; exit 1)

build: $(BUILD)/obj/Vtb_control

test: build
	python3 run_tests.py --binary $(BUILD)/obj/Vtb_control --cases $(CASES) --work $(BUILD)/runs

# the queue rule's own runs, which test also makes
queue: build
	python3 run_tests.py --binary $(BUILD)/obj/Vtb_control --cases $(CASES) --work $(BUILD)/runs --queue

.PHONY: build test queue

faults:
	python3 plant_faults.py --runs $(BUILD)/runs --work $(BUILD)/faults

.PHONY: faults

# UPGRADE BUILD
# tb_control instantiates control_unit without parameters, so the upgrade
# build compiles a copy that sets UPGRADE_SLOT on that instance. The grep
# fails the build when the instance line is no longer there to edit.
UPGRADE_BUILD := $(ROOT)/build/control_upgrade
RTL_SOURCES   := $(filter-out tb_control.sv,$(SOURCES))

$(UPGRADE_BUILD)/tb_control.sv: tb_control.sv
	mkdir -p $(UPGRADE_BUILD)
	sed 's/^    control_unit dut (\.\*);$$/    control_unit #(.UPGRADE_SLOT(1)) dut (.*);/' $< > $@
	grep -q '^    control_unit #(.UPGRADE_SLOT(1)) dut' $@

$(UPGRADE_BUILD)/obj/Vtb_control: $(UPGRADE_BUILD)/tb_control.sv $(RTL_SOURCES) waivers.vlt
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-fatal --assert -O2 \
	    --top-module tb_control --Mdir $(UPGRADE_BUILD)/obj waivers.vlt $(RTL_SOURCES) $< \
	    > $(UPGRADE_BUILD)/verilate.log 2>&1 || (tail -40 $(UPGRADE_BUILD)/verilate.log; exit 1)

# Profile-1 cases through the upgrade build's control unit, and the table
# builder's job time against the time a small image lasts.
upgrade-budget: $(UPGRADE_BUILD)/obj/Vtb_control
	python3 upgrade_budget.py --binary $< --cases $(CASES) --work $(UPGRADE_BUILD)/runs \
	    --known upgrade_known_failures.txt

.PHONY: upgrade-budget

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../..)
BUILD := $(ROOT)/build/review

RTL_ROOT     ?= $(ROOT)/rtl
RTL_PACKAGES  = $(shell find $(1) -name '*_types.sv' | sort)
RTL_FILES     = $(call RTL_PACKAGES,$(1)) $(filter-out $(call RTL_PACKAGES,$(1)),$(shell find $(1) -name '*.sv' | sort))
PRIMITIVES   := $(sort $(wildcard $(ROOT)/sim/primitives/*.sv))
MODELS       := $(addprefix $(ROOT)/sim/models/,sim_link.sv sdram_model.sv link_receiver.sv bridge_host.sv spi_flash.sv)
TESTBENCH    := $(ROOT)/sim/top/sim_cases.sv $(ROOT)/sim/top/tb_top.sv
CHECKS       := $(addprefix $(ROOT)/sim/checks/,engine_port_checks.sv engine_loop_checks.sv slot_reader_checks.sv \
                  beat_port_checks.sv) fence_checks.sv
VERILATOR    := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -I$(ROOT)/sim/top

# Top-level tests with a link-domain reset, an engine-domain reset or an SDRAM purge.
FENCE_TESTS := link_errors resets retire_window ring_full sdram_reset_link_off

.PHONY: fence fence-planted binaries overlap

binaries: $(BUILD)/top/tb_top $(BUILD)/planted/tb_top

$(BUILD)/top/tb_top: $(call RTL_FILES,$(RTL_ROOT)) $(CHECKS) $(TESTBENCH)
	mkdir -p $(@D)
	$(VERILATOR) --Mdir $(@D)/obj --top-module tb_top $(PRIMITIVES) $(MODELS) $(call RTL_FILES,$(RTL_ROOT)) $(CHECKS) \
		$(TESTBENCH) -o $@ > $(@D)/build.log 2>&1 || (grep -A4 %Error $(@D)/build.log | head -40; false)

# The scheduler with its output_pending condition taken out, so the request
# follows the hold whatever the rings hold.
$(BUILD)/planted/rtl/control/control_scheduler.sv: $(RTL_ROOT)/control/control_scheduler.sv
	rm -rf $(BUILD)/planted/rtl && mkdir -p $(BUILD)/planted && cp -r $(RTL_ROOT) $(BUILD)/planted/rtl
	sed -i 's/if (output_clear == 4.hf) begin/if (1'"'"'b1) begin/' $@
	grep -q "if (1'b1) begin" $@

$(BUILD)/planted/tb_top: $(BUILD)/planted/rtl/control/control_scheduler.sv $(CHECKS) $(TESTBENCH)
	$(VERILATOR) --Mdir $(@D)/obj --top-module tb_top $(PRIMITIVES) $(MODELS) $(call RTL_FILES,$(BUILD)/planted/rtl) \
		$(CHECKS) $(TESTBENCH) -o $@ > $(@D)/build.log 2>&1 || (grep -A4 %Error $(@D)/build.log | head -40; false)

fence: $(BUILD)/top/tb_top
	./fence_run.sh $< $(BUILD)/logs $(FENCE_TESTS)

# The planted copy must fail the check in the test whose rings hold fenced
# frames longest.
fence-planted: $(BUILD)/planted/tb_top
	if ./fence_run.sh $< $(BUILD)/planted_logs sdram_reset_link_off; then \
		echo "planted fence fault: NOT CAUGHT"; false; else echo "planted fence fault: caught"; fi

# Two resets or a reset and a purge close together, on the output path testbench.
overlap:
	$(MAKE) -C $(ROOT)/sim/output_path ../../build/output_path/link/Vtb_output_path
	./overlap_sweep.sh $(ROOT)/build/output_path

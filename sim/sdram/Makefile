# Verilator build and run of the SDRAM unit testbench.
ROOT  := ../..
BUILD := $(ROOT)/build/memhost/sdram
TEST  ?= all

# The common library is taken from the last commit, so that edits in
# progress in the working tree never reach this testbench.
COMMON  := $(BUILD)/common
COMMON_NAMES := $(notdir $(shell cd $(ROOT) && git ls-tree --name-only HEAD rtl/common/ | grep '\.sv$$'))
SOURCES := $(addprefix $(COMMON)/,$(COMMON_NAMES)) \
           $(ROOT)/rtl/sdram/sdram_controller.sv $(ROOT)/rtl/sdram/sdram_readers.sv \
           $(ROOT)/rtl/sdram/sdram_ring.sv $(ROOT)/rtl/sdram/sdram_unit.sv $(ROOT)/rtl/top/reset_copy.sv \
           sdram_model.sv sdram_unit_tb.sv

$(COMMON)/%.sv: FORCE
	mkdir -p $(COMMON)
	cd $(ROOT) && git show HEAD:rtl/common/$*.sv > $(abspath $@).new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(BUILD)/Vsdram_unit_tb: $(SOURCES)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
		--top-module sdram_unit_tb -Mdir $(BUILD) -o Vsdram_unit_tb $(SOURCES)

# Four 8 MiB images: a few minutes, outside the short run
run-full: $(BUILD)/Vsdram_unit_tb
	$(BUILD)/Vsdram_unit_tb +test=full > $(BUILD)/full.log 2>&1
	grep -q "^PASS" $(BUILD)/full.log

run: $(BUILD)/Vsdram_unit_tb
	$(BUILD)/Vsdram_unit_tb +test=$(TEST) > $(BUILD)/$(TEST).log 2>&1
	grep -q "^PASS" $(BUILD)/$(TEST).log

# The same testbench against a controller that captures one cycle late, one
# that precharges too close to ACTIVE and one that refreshes every 1,550
# cycles; every run must fail.
$(BUILD)/bad_capture/Vsdram_unit_tb: $(SOURCES)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -GCAPTURE_CYCLES=3 \
		--top-module sdram_unit_tb -Mdir $(BUILD)/bad_capture -o Vsdram_unit_tb $(SOURCES)

$(BUILD)/bad_precharge/Vsdram_unit_tb: $(SOURCES)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -GT_RP=1 \
		--top-module sdram_unit_tb -Mdir $(BUILD)/bad_precharge -o Vsdram_unit_tb $(SOURCES)

$(BUILD)/bad_refresh/Vsdram_unit_tb: $(SOURCES)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -GREFRESH_INTERVAL=1550 \
		--top-module sdram_unit_tb -Mdir $(BUILD)/bad_refresh -o Vsdram_unit_tb $(SOURCES)

# CAS latency 2 with its assumed 6.0 ns access time
$(BUILD)/latency2/Vsdram_unit_tb: $(SOURCES)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -GCAS_LATENCY=2 -GT_AC=6.0 \
		--top-module sdram_unit_tb -Mdir $(BUILD)/latency2 -o Vsdram_unit_tb $(SOURCES)

run-latency2: $(BUILD)/latency2/Vsdram_unit_tb
	$(BUILD)/latency2/Vsdram_unit_tb +test=basic > $(BUILD)/latency2.log 2>&1
	grep -q "^PASS" $(BUILD)/latency2.log

planted: $(BUILD)/bad_capture/Vsdram_unit_tb $(BUILD)/bad_precharge/Vsdram_unit_tb $(BUILD)/bad_refresh/Vsdram_unit_tb
	! $(BUILD)/bad_capture/Vsdram_unit_tb +test=basic > $(BUILD)/bad_capture.log 2>&1
	grep -q "FAIL" $(BUILD)/bad_capture.log
	! $(BUILD)/bad_precharge/Vsdram_unit_tb +test=basic > $(BUILD)/bad_precharge.log 2>&1
	grep -q "FAIL" $(BUILD)/bad_precharge.log
	! $(BUILD)/bad_refresh/Vsdram_unit_tb +test=refresh > $(BUILD)/bad_refresh.log 2>&1
	grep -q "FAIL" $(BUILD)/bad_refresh.log

.PHONY: run run-full run-latency2 planted FORCE

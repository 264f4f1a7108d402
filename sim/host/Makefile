# Verilator build and run of the host unit testbench.
ROOT  := ../..
BUILD := $(ROOT)/build/memhost/host

# The common library is taken from the last commit, so that edits in
# progress in the working tree never reach this testbench.
COMMON  := $(BUILD)/common
COMMON_NAMES := $(notdir $(shell cd $(ROOT) && git ls-tree --name-only HEAD rtl/common/ | grep '\.sv$$'))
SOURCES := $(addprefix $(COMMON)/,$(COMMON_NAMES)) \
           $(wildcard $(ROOT)/rtl/host/*.sv) flash_model.sv host_unit_tb.sv

$(COMMON)/%.sv: FORCE
	mkdir -p $(COMMON)
	cd $(ROOT) && git show HEAD:rtl/common/$*.sv > $(abspath $@).new
	cmp -s $@.new $@ || mv $@.new $@
	rm -f $@.new

$(BUILD)/Vhost_unit_tb: $(SOURCES)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
		--top-module host_unit_tb -Mdir $(BUILD) -o Vhost_unit_tb $(SOURCES)

run: $(BUILD)/Vhost_unit_tb flash-window
	$(BUILD)/Vhost_unit_tb > $(BUILD)/run.log 2>&1
	grep -q "^PASS" $(BUILD)/run.log

# The flash window alone, with a give-up time shorter than an erase
WINDOW_SOURCES := $(ROOT)/rtl/host/host_flash.sv flash_model.sv flash_window_tb.sv

$(BUILD)/window/Vflash_window_tb: $(WINDOW_SOURCES)
	mkdir -p $(BUILD)/window
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
		--top-module flash_window_tb -Mdir $(BUILD)/window -o Vflash_window_tb $(WINDOW_SOURCES)

flash-window: $(BUILD)/window/Vflash_window_tb
	$(BUILD)/window/Vflash_window_tb > $(BUILD)/flash_window.log 2>&1
	grep -q "^PASS" $(BUILD)/flash_window.log

# The same testbench against a port whose packet timeout is twice too long;
# the run must fail.
$(BUILD)/bad_timeout/Vhost_unit_tb: $(SOURCES)
	verilator --binary --timing -O2 -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -GTIMEOUT_CYCLES=200000 \
		--top-module host_unit_tb -Mdir $(BUILD)/bad_timeout -o Vhost_unit_tb $(SOURCES)

planted: $(BUILD)/bad_timeout/Vhost_unit_tb
	! $(BUILD)/bad_timeout/Vhost_unit_tb > $(BUILD)/bad_timeout.log 2>&1
	grep -q "FAIL" $(BUILD)/bad_timeout.log

.PHONY: run flash-window planted FORCE

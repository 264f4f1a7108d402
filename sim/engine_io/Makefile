BUILD ?= ../../build/engine_io/sim
RTL   := ../../rtl
COMMON := $(RTL)/common/reset_sync.sv $(RTL)/common/sync_bit.sv $(RTL)/common/dc_fifo.sv
RINGS  := $(RTL)/engine/output_rings.sv $(RTL)/engine/frame_mover.sv
VERILATOR_FLAGS := --binary --timing -Wno-TIMESCALEMOD -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-ZERODLY --no-sched-zero-delay --assert -O2

.PHONY: all lint slot_reader output_path output_path_purge_assign

all: lint slot_reader output_path

lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY $(COMMON) $(RTL)/engine/slot_reader.sv --top-module slot_reader
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY $(RINGS) --top-module output_rings
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY $(RINGS) --top-module frame_mover

CHECKS := ../checks/slot_reader_checks.sv

$(BUILD)/slot_reader/Vslot_reader_tb: slot_reader_tb.sv $(COMMON) $(RTL)/engine/slot_reader.sv $(CHECKS)
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/slot_reader --top-module slot_reader_tb $(COMMON) $(RTL)/engine/slot_reader.sv \
		$(CHECKS) slot_reader_tb.sv

slot_reader: $(BUILD)/slot_reader/Vslot_reader_tb
	$(BUILD)/slot_reader/Vslot_reader_tb +verilator+seed+11 +write_period=10.0 +engine_period=11.111
	$(BUILD)/slot_reader/Vslot_reader_tb +verilator+seed+12 +write_period=7.5 +engine_period=8.333
	$(BUILD)/slot_reader/Vslot_reader_tb +verilator+seed+13 +write_period=13.0 +engine_period=8.0

$(BUILD)/output_path/Voutput_path_tb: output_path_tb.sv $(RINGS) $(RTL)/common/reset_sync.sv
	mkdir -p $(BUILD)
	verilator $(VERILATOR_FLAGS) -Mdir $(BUILD)/output_path --top-module output_path_tb $(RTL)/common/reset_sync.sv $(RINGS) output_path_tb.sv

output_path: $(BUILD)/output_path/Voutput_path_tb
	$(BUILD)/output_path/Voutput_path_tb +verilator+seed+21
	$(BUILD)/output_path/Voutput_path_tb +verilator+seed+22
	$(BUILD)/output_path/Voutput_path_tb +verilator+seed+23

# Known failure: with segments assigned through purges and the link held
# still, cut segments fill a ring's frame records and a slot can wait for
# ever (seed 22 fails).
output_path_purge_assign: $(BUILD)/output_path/Voutput_path_tb
	$(BUILD)/output_path/Voutput_path_tb +verilator+seed+22 +purge_assign=1

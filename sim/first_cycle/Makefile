SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT     := $(abspath ../..)
BUILD    ?= $(ROOT)/build/sim/first_cycle
RTL_ROOT ?= $(ROOT)/rtl
HERE     := $(ROOT)/sim/first_cycle

# Only the model's evaluation code is optimized, which keeps the build short.
VERILATOR := verilator --binary --timing --assert --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
             -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

.PHONY: all run planted planted-phases print-runs

all: run

# BUILDS
# One binary holds the tests of the common primitives, each variant with the
# exact parameters of the instances that it stands for.
COMMON := $(addprefix $(RTL_ROOT)/,common/reset_sync.sv common/sync_bit.sv common/dc_fifo.sv common/handshake.sv host/counter_snapshot.sv)

primitives_ARGS  := primitives_first_cycle
primitives_FILES := $(COMMON) $(addprefix $(HERE)/,fifo_first_cycle.sv handshake_first_cycle.sv \
                    snapshot_first_cycle.sv level_first_cycle.sv primitives_first_cycle.sv)

# Phase sweeps of the same primitives: back-pressure patterns, a reset at each
# phase of either clock and a second reset inside a flush.
phases_ARGS  := phases_first_cycle
phases_FILES := $(addprefix $(RTL_ROOT)/,common/reset_sync.sv common/sync_bit.sv common/dc_fifo.sv common/handshake.sv) \
                $(addprefix $(HERE)/,fifo_phases.sv handshake_phases.sv phases_first_cycle.sv)

# The output path of one engine and its link side: the rings and mover as
# engine.sv wires them, the frame FIFO, and the reader model or link_core,
# with resets of either domain and purges at every phase of the other clock.
OUTPUT_RTL := $(addprefix $(RTL_ROOT)/,common/reset_sync.sv common/sync_bit.sv common/flush_handshake.sv \
              common/frame_fifo.sv top/reset_copy.sv engine/output_rings.sv engine/frame_mover.sv link/link_types.sv \
              link/link_credit_receiver.sv link/link_sender.sv link/link_framer.sv link/link_core.sv)
OUTPUT_BENCH := $(addprefix $(ROOT)/sim/output_path/,engine_output.sv frame_receiver.sv tb_output_path.sv)

output_ARGS       := tb_output_path --timescale 1ns/1ps -GLINK=0
output_FILES      := $(OUTPUT_RTL) $(OUTPUT_BENCH)
output_link_ARGS  := tb_output_path --timescale 1ns/1ps -GLINK=1
output_link_FILES := $(OUTPUT_RTL) $(OUTPUT_BENCH)

# The same sweeps with sync_bit replaced by a model that delays every bit
# by its own random time, up to +sync_skew, so that a Gray pointer that
# jumps can be sampled torn.
skew_phases_ARGS  := phases_first_cycle
skew_phases_FILES := $(subst $(RTL_ROOT)/common/sync_bit.sv,$(HERE)/sync_bit_skew.sv,$(phases_FILES))

# The frame FIFO between each engine and the link, at its instance's sizes.
frame_fifo_ARGS  := frame_fifo_phases
frame_fifo_FILES := $(addprefix $(RTL_ROOT)/,common/reset_sync.sv common/sync_bit.sv common/flush_handshake.sv \
                    common/frame_fifo.sv) $(HERE)/frame_fifo_phases.sv
skew_frame_fifo_ARGS  := frame_fifo_phases
skew_frame_fifo_FILES := $(subst $(RTL_ROOT)/common/sync_bit.sv,$(HERE)/sync_bit_skew.sv,$(frame_fifo_FILES))

reader_ARGS  := reader_first_cycle
reader_FILES := $(addprefix $(RTL_ROOT)/,common/reset_sync.sv common/sync_bit.sv common/dc_fifo.sv engine/slot_reader.sv) \
                $(HERE)/reader_first_cycle.sv

control_ARGS  := control_first_cycle
control_FILES := $(addprefix $(RTL_ROOT)/,common/reset_sync.sv common/sync_bit.sv common/dc_fifo.sv top/reset_copy.sv) $(sort $(wildcard $(RTL_ROOT)/control/*.sv)) \
                 $(HERE)/control_first_cycle.sv

# The SDRAM model of the unit's own testbench is read in place.
sdram_ARGS  := sdram_first_cycle
sdram_FILES := $(addprefix $(RTL_ROOT)/,common/reset_sync.sv common/sync_bit.sv common/dc_fifo.sv common/handshake.sv \
                 top/reset_copy.sv) \
               $(sort $(wildcard $(RTL_ROOT)/sdram/*.sv)) $(ROOT)/sim/sdram/sdram_model.sv $(HERE)/sdram_first_cycle.sv

credit_ARGS  := credit_first_cycle
credit_FILES := $(addprefix $(RTL_ROOT)/,link/link_types.sv common/sync_bit.sv link/link_credit_receiver.sv) \
                $(HERE)/credit_first_cycle.sv

host_ARGS  := host_first_cycle
host_FILES := $(addprefix $(RTL_ROOT)/,common/reset_sync.sv common/sync_bit.sv common/dc_fifo.sv common/handshake.sv) \
              $(sort $(wildcard $(RTL_ROOT)/host/*.sv)) $(HERE)/host_first_cycle.sv

BINARIES := primitives phases skew_phases frame_fifo skew_frame_fifo output output_link reader control sdram credit host

$(BUILD)/%/built: $(HERE)/Makefile $(wildcard $(RTL_ROOT)/*/*.sv) $(wildcard $(HERE)/*.sv) $(OUTPUT_BENCH)
	mkdir -p $(@D)
	$(VERILATOR) --Mdir $(@D)/obj --top-module $($*_ARGS) $($*_FILES) -o ../$* > $(@D)/build.log 2>&1 \
		|| (grep -A4 %Error $(@D)/build.log | head -30; false)
	touch $@

# RUNS
# A run is BINARY:BENCH:NAME:+PLUSARG... Clocks are in ns: bridge 10.0, sdram 10.0,
# engine 11.111, link 6.667. Each crossing runs at its own clocks with two
# phase offsets, and at a fast and a slow ratio either way. The credit line
# is sampled three times a bit, so it runs at the link clock only, with the
# receiver chip's clock 200 ppm either side.
RUNS := \
	primitives:fifo_34_9:image:+write_period=10.0:+read_period=10.0 \
	primitives:fifo_34_9:image_phase:+write_period=10.0:+read_period=10.0:+read_phase=6.1 \
	primitives:fifo_34_9:image_drift:+write_period=10.0:+read_period=10.013:+read_phase=2.5 \
	primitives:fifo_34_9:image_fast_write:+write_period=3.3:+read_period=10.0 \
	primitives:fifo_34_9:image_fast_read:+write_period=10.0:+read_period=3.3:+read_phase=1.1 \
	primitives:fifo_64_4:request:+write_period=11.111:+read_period=10.0 \
	primitives:fifo_64_4:request_phase:+write_period=11.111:+read_period=10.0:+read_phase=4.2 \
	primitives:fifo_64_4:request_fast_write:+write_period=3.7:+read_period=10.0 \
	primitives:fifo_64_4:request_fast_read:+write_period=11.111:+read_period=3.3:+read_phase=0.9 \
	primitives:fifo_64_4:complete:+write_period=10.0:+read_period=11.111 \
	primitives:fifo_64_4:complete_phase:+write_period=10.0:+read_period=11.111:+read_phase=7.7 \
	primitives:fifo_64_4:complete_fast_write:+write_period=3.3:+read_period=11.111 \
	primitives:fifo_64_4:complete_fast_read:+write_period=10.0:+read_period=3.7:+read_phase=2.0 \
	primitives:fifo_36_9:fetch:+write_period=10.0:+read_period=11.111 \
	primitives:fifo_36_9:fetch_phase:+write_period=10.0:+read_period=11.111:+read_phase=5.3 \
	primitives:fifo_36_9:fetch_fast_write:+write_period=3.3:+read_period=11.111 \
	primitives:fifo_36_9:fetch_fast_read:+write_period=10.0:+read_period=3.7:+read_phase=1.6 \
	primitives:fifo_36_9:sdram_events:+write_period=10.0:+read_period=10.0 \
	primitives:fifo_36_9:sdram_events_phase:+write_period=10.0:+read_period=10.0:+read_phase=3.9 \
	primitives:fifo_36_9:control_events:+write_period=11.111:+read_period=10.0 \
	primitives:fifo_36_9:control_events_phase:+write_period=11.111:+read_period=10.0:+read_phase=8.8 \
	primitives:fifo_4_4:acked:+write_period=6.667:+read_period=11.111 \
	primitives:fifo_4_4:acked_phase:+write_period=6.667:+read_period=11.111:+read_phase=2.9 \
	primitives:fifo_4_4:acked_fast_write:+write_period=3.7:+read_period=11.111 \
	primitives:fifo_4_4:acked_fast_read:+write_period=6.667:+read_period=2.2:+read_phase=0.7 \
	primitives:handshake_25:release:+source_period=11.111:+destination_period=10.0 \
	primitives:handshake_25:release_phase:+source_period=11.111:+destination_period=10.0:+destination_phase=6.3 \
	primitives:handshake_25:release_fast_source:+source_period=3.3:+destination_period=10.0 \
	primitives:handshake_25:release_fast_destination:+source_period=11.111:+destination_period=3.3:+destination_phase=1.2 \
	primitives:snapshot_1:ring_snapshot:+source_period=10.0:+destination_period=10.0 \
	primitives:snapshot_1:ring_snapshot_phase:+source_period=10.0:+destination_period=10.0:+destination_phase=4.4 \
	primitives:snapshot_1:control_snapshot:+source_period=11.111:+destination_period=10.0 \
	primitives:snapshot_1:control_snapshot_fast:+source_period=3.3:+destination_period=10.0 \
	primitives:snapshot_3:link_snapshot:+source_period=6.667:+destination_period=10.0 \
	primitives:snapshot_3:link_snapshot_phase:+source_period=6.667:+destination_period=10.0:+destination_phase=2.2 \
	primitives:snapshot_3:link_snapshot_slow:+source_period=6.667:+destination_period=31.0 \
	primitives:level:memory_ready:+source_period=10.0:+destination_period=10.0:+destination_phase=3.1 \
	primitives:level:link_enable:+source_period=10.0:+destination_period=6.667 \
	primitives:level:heartbeat_engine:+source_period=11.111:+destination_period=10.0 \
	primitives:level:abort_request:+source_period=11.111:+destination_period=10.0:+destination_phase=7.0 \
	output:output:output_phases:+seed=21:+phases=16:+segments=80:+tokens=300:+head_gap=1 \
	output:output:output_engine_phases:+seed=27:+phases=32:+phase_kinds=13:+segments=100:+tokens=300:+head_gap=1 \
	output:output:output_engine_fast_engine:+seed=28:+phases=32:+phase_kinds=13:+segments=100:+tokens=300:+engine_period=3.3:+link_period=10.0:+head_gap=1 \
	output_link:output:output_link_engine_phases:+seed=29:+phases=32:+phase_kinds=13:+segments=100:+tokens=300 \
	output:output:output_fast_engine:+seed=22:+phases=16:+segments=80:+tokens=300:+engine_period=3.3:+link_period=10.0:+head_gap=1 \
	output:output:output_fast_link:+seed=23:+phases=16:+segments=80:+tokens=300:+link_period=3.3:+head_gap=1 \
	output:output:output_stalled_reader:+seed=24:+phases=16:+segments=60:+tokens=300:+read_stall=60:+head_gap=1 \
	output_link:output:output_link_phases:+seed=25:+phases=16:+segments=80:+tokens=300 \
	output_link:output:output_link_held:+seed=26:+phases=16:+segments=80:+tokens=300:+consume=5 \
	frame_fifo:frame_fifo:frame_fifo:+engine_period=11.111:+link_period=6.667:+link_phase=2.3:+head_gap=1 \
	frame_fifo:frame_fifo:frame_fifo_fast_link:+engine_period=11.111:+link_period=3.3:+link_phase=1.3:+head_gap=1 \
	frame_fifo:frame_fifo:frame_fifo_fast_engine:+engine_period=3.3:+link_period=10.0:+head_gap=1 \
	frame_fifo:frame_fifo:frame_fifo_equal:+engine_period=10.0:+link_period=10.0:+link_phase=5.0:+head_gap=1 \
	frame_fifo:frame_fifo:frame_fifo_gaps:+engine_period=11.111:+link_period=6.667:+write_gaps=30:+read_gaps=40:+head_gap=1 \
	frame_fifo:frame_fifo:frame_fifo_head_timing:+engine_period=11.111:+link_period=6.667:+link_phase=2.3 \
	frame_fifo:frame_fifo:frame_fifo_early:+engine_period=11.111:+link_period=6.667:+link_phase=2.3:+early_read \
	frame_fifo:frame_fifo:frame_fifo_early_fast_link:+engine_period=11.111:+link_period=3.3:+link_phase=1.3:+early_read \
	frame_fifo:frame_fifo:frame_fifo_slow_read:+engine_period=11.111:+link_period=6.667:+read_gaps=85:+head_gap=1 \
	frame_fifo:frame_fifo:frame_fifo_strict:+engine_period=11.111:+link_period=6.667:+link_phase=2.3:+strict:+head_gap=1 \
	skew_frame_fifo:frame_fifo:skew_frame_fifo:+engine_period=11.111:+link_period=6.667:+link_phase=2.3:+sync_skew=6.0:+head_gap=1 \
	skew_frame_fifo:frame_fifo:skew_frame_fifo_fast_link:+engine_period=11.111:+link_period=3.3:+link_phase=1.3:+sync_skew=3.0:+head_gap=1 \
	reader:reader:reader:+write_period=10.0:+engine_period=11.111 \
	reader:reader:reader_phase:+write_period=10.0:+engine_period=11.111:+engine_phase=4.4 \
	reader:reader:reader_fast_write:+write_period=3.3:+engine_period=11.111 \
	reader:reader:reader_fast_engine:+write_period=10.0:+engine_period=3.7:+engine_phase=1.9 \
	control:control:control:+engine_period=11.111:+sdram_period=10.0 \
	control:control:control_phase:+engine_period=11.111:+sdram_period=10.0:+sdram_phase=4.1 \
	control:control:control_fast_engine:+engine_period=3.7:+sdram_period=10.0 \
	control:control:control_fast_sdram:+engine_period=11.111:+sdram_period=3.3:+sdram_phase=1.4 \
	control:control:control_fast_link:+engine_period=11.111:+sdram_period=10.0:+link_period=3.3 \
	control:control:control_slow_link:+engine_period=11.111:+sdram_period=10.0:+link_period=20.0 \
	sdram:sdram:sdram:+bridge_period=10.0093:+engine_period=11.111 \
	sdram:sdram:sdram_phase:+bridge_period=10.0093:+engine_period=11.111:+engine_phase=3.3 \
	sdram:sdram:sdram_fast_bridge:+bridge_period=3.3:+engine_period=11.111 \
	sdram:sdram:sdram_fast_engine:+bridge_period=10.0:+engine_period=3.7:+engine_phase=1.1 \
	credit:credit:credit_fast_line:+offset_ppm=200 \
	credit:credit:credit_slow_line:+offset_ppm=-200 \
	credit:credit:credit_same_rate:+offset_ppm=0 \
	host:host:host:+bridge_period=10.0:+sdram_period=9.9974:+engine_period=11.111 \
	host:host:host_phase:+bridge_period=10.0:+sdram_period=9.9974:+engine_period=11.111:+sdram_phase=3.3 \
	host:host:host_fast_engine:+bridge_period=10.0:+sdram_period=9.9974:+engine_period=3.7 \
	host:host:host_fast_sdram:+bridge_period=10.0:+sdram_period=3.3:+engine_period=11.111 \
	host:host:host_fast_bridge:+bridge_period=3.3:+sdram_period=9.9974:+engine_period=11.111 \
	host:host:host_prompt_start:+prompt_start \
	phases:fifo_34_9:phases_image:+write_period=10.0:+read_period=10.0:+read_phase=6.1 \
	phases:fifo_34_9:phases_image_fast_read:+write_period=10.0:+read_period=3.3:+read_phase=1.1 \
	phases:fifo_64_4:phases_request:+write_period=11.111:+read_period=10.0:+read_phase=4.2 \
	phases:fifo_64_4:phases_complete_fast_write:+write_period=3.3:+read_period=11.111 \
	phases:fifo_36_9:phases_fetch:+write_period=10.0:+read_period=11.111:+read_phase=5.3 \
	phases:fifo_36_9:phases_fetch_fast_read:+write_period=10.0:+read_period=3.7:+read_phase=1.6 \
	phases:fifo_4_4:phases_acked:+write_period=6.667:+read_period=11.111:+read_phase=2.9 \
	phases:fifo_4_4:phases_acked_fast_read:+write_period=6.667:+read_period=2.2:+read_phase=0.7 \
	phases:handshake_25:phases_release:+source_period=11.111:+destination_period=10.0:+destination_phase=6.3 \
	phases:handshake_25:phases_release_fast_source:+source_period=3.3:+destination_period=10.0 \
	phases:handshake_25:phases_release_fast_destination:+source_period=11.111:+destination_period=3.3:+destination_phase=1.2 \
	skew_phases:fifo_34_9:skew_image:+write_period=10.0:+read_period=10.0:+read_phase=6.1:+sync_skew=9.0 \
	skew_phases:fifo_64_4:skew_complete_fast_write:+write_period=3.3:+read_period=11.111:+sync_skew=3.0 \
	skew_phases:fifo_36_9:skew_fetch:+write_period=10.0:+read_period=11.111:+read_phase=5.3:+sync_skew=9.0 \
	skew_phases:fifo_4_4:skew_acked_fast_read:+write_period=6.667:+read_period=2.2:+read_phase=0.7:+sync_skew=2.0 \

run: $(addsuffix /built,$(addprefix $(BUILD)/,$(BINARIES)))
	@echo "run.sh: $(words $(RUNS)) runs"
	@$(HERE)/run.sh $(BUILD) $(HERE)/known_failures.txt $(RUNS)

print-runs:
	@printf '%s\n' $(RUNS)

# Outside CI: each planted fault in rtl/ must make its runs fail.
planted:
	python3 $(HERE)/planted.py

# Outside CI: the faults that the phase sweeps must catch.
planted-phases:
	python3 $(HERE)/planted_phases.py

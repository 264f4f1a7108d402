BUILD ?= ../../build/output_path
RTL_ROOT ?= ../../rtl
RTL := $(addprefix $(RTL_ROOT)/,common/reset_sync.sv common/sync_bit.sv common/flush_handshake.sv common/frame_fifo.sv top/reset_copy.sv \
       engine/output_rings.sv engine/frame_mover.sv link/link_types.sv link/link_credit_receiver.sv \
       link/link_sender.sv link/link_framer.sv link/link_core.sv)
TESTBENCH := engine_output.sv frame_receiver.sv tb_output_path.sv ../checks/beat_port_checks.sv
VERILATOR := verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -O2 \
             --top-module tb_output_path

# The reader model in place of link_core, and link_core with the receiver.
$(BUILD)/reader/Vtb_output_path: $(TESTBENCH) $(RTL)
	mkdir -p $(@D)
	$(VERILATOR) -GLINK=0 --Mdir $(@D)/obj -o ../Vtb_output_path $(RTL) $(TESTBENCH) > $(@D)/build.log 2>&1 \
		|| (grep -A4 %Error $(@D)/build.log | head -30; false)

$(BUILD)/link/Vtb_output_path: $(TESTBENCH) $(RTL)
	mkdir -p $(@D)
	$(VERILATOR) -GLINK=1 --Mdir $(@D)/obj -o ../Vtb_output_path $(RTL) $(TESTBENCH) > $(@D)/build.log 2>&1 \
		|| (grep -A4 %Error $(@D)/build.log | head -30; false)

# The block RAMs as DP16KD instances with their output registers.
$(BUILD)/primitive/Vtb_output_path: $(TESTBENCH) $(RTL) ../primitives/DP16KD.sv
	mkdir -p $(@D)
	$(VERILATOR) -GLINK=1 -DSYNTHESIS --Mdir $(@D)/obj -o ../Vtb_output_path ../primitives/DP16KD.sv $(RTL) \
		$(TESTBENCH) > $(@D)/build.log 2>&1 || (grep -A4 %Error $(@D)/build.log | head -30; false)

BINARIES := $(addsuffix /Vtb_output_path,$(addprefix $(BUILD)/,reader link primitive))

.PHONY: test reset-sweep reset-seeds
test: $(BINARIES)
	./run_tests.sh $(BUILD)

# Engine-domain resets, link-domain resets and purges at 40 seeds, and a
# fixed part of them that the link's unit tests run: three of each kind, two
# with the receiver's buffers held before the disturbance.
reset-sweep: $(BUILD)/link/Vtb_output_path
	./reset_sweep.sh $(BUILD)

RESET_SEEDS := 1 2 3 4 5 6 8 9 11

reset-seeds: $(BUILD)/link/Vtb_output_path
	./reset_sweep.sh $(BUILD) $(RESET_SEEDS)

BUILD ?= ../../build/link/rings
RTL := ../../rtl/common/reset_sync.sv ../../rtl/common/sync_bit.sv ../../rtl/common/flush_handshake.sv ../../rtl/top/reset_copy.sv ../../rtl/engine/output_rings.sv \
       ../../rtl/link/link_types.sv ../../rtl/link/link_credit_receiver.sv \
       ../../rtl/link/link_sender.sv ../../rtl/link/link_framer.sv ../../rtl/link/link_core.sv
TESTBENCH := frame_receiver.sv tb_link_rings.sv ../checks/beat_port_checks.sv

$(BUILD)/Vtb_link_rings: $(TESTBENCH) $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -O2 --top-module tb_link_rings \
	  --Mdir $(BUILD)/obj -o ../Vtb_link_rings $(RTL) $(TESTBENCH)

# The rings' and the replay buffer's block RAMs as synthesis sees them:
# DP16KD instances with their output registers, on the behavioral cell model.
$(BUILD)/primitive/Vtb_link_rings: $(TESTBENCH) $(RTL) ../primitives/DP16KD.sv
	mkdir -p $(BUILD)/primitive
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -O2 --top-module tb_link_rings \
	  -DSYNTHESIS --Mdir $(BUILD)/primitive/obj -o ../Vtb_link_rings ../primitives/DP16KD.sv $(RTL) $(TESTBENCH)

.PHONY: test
test: $(BUILD)/Vtb_link_rings $(BUILD)/primitive/Vtb_link_rings
	./run_tests.sh $(BUILD)

# An engine reset and a link reset in each of 24 link cycles in a row.
.PHONY: reset-sweep
reset-sweep: $(BUILD)/Vtb_link_rings
	./reset_sweep.sh $(BUILD)

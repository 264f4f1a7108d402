BUILD ?= ../../build/link/sim
RTL := ../../rtl/common/sync_bit.sv ../../rtl/common/reset_sync.sv ../../rtl/common/flush_handshake.sv \
       ../../rtl/common/frame_fifo.sv ../../rtl/top/reset_copy.sv ../../rtl/link/link_types.sv \
       ../../rtl/link/link_credit_receiver.sv ../../rtl/link/link_sender.sv ../../rtl/link/link_framer.sv \
       ../../rtl/link/link_core.sv
CHECKS := ../checks/beat_port_checks.sv
VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 -O2 --top-module tb_link

$(BUILD)/Vtb_link: tb_link.sv $(RTL) $(CHECKS)
	mkdir -p $(BUILD)
	$(VERILATOR) --Mdir $(BUILD)/obj -o ../Vtb_link $(RTL) $(CHECKS) tb_link.sv

# The replay and frame FIFO block RAMs as synthesis sees them: DP16KD instances with their
# output registers, on the behavioral cell model.
$(BUILD)/primitive/Vtb_link: tb_link.sv $(RTL) $(CHECKS) ../primitives/DP16KD.sv
	mkdir -p $(BUILD)/primitive
	$(VERILATOR) -DSYNTHESIS --Mdir $(BUILD)/primitive/obj -o ../Vtb_link ../primitives/DP16KD.sv $(RTL) $(CHECKS) tb_link.sv

.PHONY: test
test: $(BUILD)/Vtb_link $(BUILD)/primitive/Vtb_link
	./run_tests.sh $(BUILD); status=$$?; $(MAKE) -C ../output_path reset-seeds; exit $$((status | $$?))

# A link reset, then an engine-domain reset, in each of 32 link cycles in a row.
.PHONY: reset-sweep
reset-sweep: $(BUILD)/Vtb_link
	./reset_sweep.sh $(BUILD)

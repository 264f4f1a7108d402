SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ..)
BUILD := $(ROOT)/build/sim

# RTL_ROOT may point at an exported copy of a commit, to test it apart from work in progress.
RTL_ROOT   ?= $(ROOT)/rtl
RTL_PACKAGES := $(shell find $(RTL_ROOT) -name '*_types.sv' | sort)
RTL        := $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(shell find $(RTL_ROOT) -name '*.sv' | sort))
PRIMITIVES := $(sort $(wildcard $(ROOT)/sim/primitives/*.sv))
MODELS     := $(addprefix $(ROOT)/sim/models/,sim_link.sv sdram_model.sv link_receiver.sv bridge_host.sv spi_flash.sv)
TESTBENCH  := $(ROOT)/sim/top/sim_cases.sv $(ROOT)/sim/top/tb_top.sv
TB_SOURCES := $(PRIMITIVES) $(MODELS) $(TESTBENCH) $(ROOT)/sim/top/tb_tests.svh
# Interface checks bound into the RTL units; the netlist and coverage builds go without.
CHECKS     := $(addprefix $(ROOT)/sim/checks/,engine_port_checks.sv engine_loop_checks.sv slot_reader_checks.sv \
                beat_port_checks.sv)

VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
             -I$(ROOT)/sim/top
YOSYS_DATA := $(shell yosys-config --datdir)

.PHONY: selftest sim-short sim-full sim-icarus coverage sim-netlist first-cycle boot sim-short-upgrade sim-full-upgrade \
        sim-profile-mix sim-sparse-upgrade sim-reset-sweep

# MODEL SELF-TESTS
SELFTESTS := sdram_selftest link_selftest flash_selftest bridge_selftest

sdram_selftest_FILES  := $(ROOT)/sim/models/sdram_model.sv
link_selftest_FILES   := $(ROOT)/sim/models/sim_link.sv $(ROOT)/sim/primitives/CLKDIVF.sv \
                         $(ROOT)/sim/primitives/ODDRX2F.sv $(ROOT)/sim/models/link_receiver.sv \
                         $(ROOT)/sim/selftest/link_tx_bfm.sv
flash_selftest_FILES  := $(ROOT)/sim/models/spi_flash.sv
bridge_selftest_FILES := $(ROOT)/sim/models/bridge_host.sv

$(BUILD)/selftest/%: $(ROOT)/sim/selftest/%.sv $(MODELS) $(PRIMITIVES) $(ROOT)/sim/selftest/link_tx_bfm.sv
	mkdir -p $(@D)/$*.obj
	$(VERILATOR) --Mdir $(@D)/$*.obj --top-module $* $($*_FILES) $< -o $@ > $(@D)/$*.build.log 2>&1 \
		|| (grep -A4 %Error $(@D)/$*.build.log; false)

selftest: $(addprefix $(BUILD)/selftest/,$(SELFTESTS))
	for test in $(SELFTESTS); do $(BUILD)/selftest/$$test > $(BUILD)/selftest/$$test.log 2>&1 \
		|| { tail -20 $(BUILD)/selftest/$$test.log; exit 1; }; grep -h "^$$test:" $(BUILD)/selftest/$$test.log; done

# TOP-LEVEL TESTBENCH
$(BUILD)/top/tb_top: $(RTL) $(TB_SOURCES) $(CHECKS)
	mkdir -p $(BUILD)/top
	$(VERILATOR) --Mdir $(BUILD)/top/obj --top-module tb_top $(PRIMITIVES) $(MODELS) $(RTL) $(CHECKS) $(TESTBENCH) \
		-o $@ > $(BUILD)/top/build.log 2>&1 || (grep -A4 %Error $(BUILD)/top/build.log | head -40; false)

SHORT_TESTS := smoke cases flash host_protocol link_errors slots_busy resets ring_full retire_window sdram_reset_link_off \
               sdram_reset_long profile_rejected engine_reset_open link_reset_held link_reset_later segment_residues \
               engine_reset_retire link_reset_epoch flash_cut_erase

# SEGMENT LENGTHS
# Generated images whose segments end in last frames of every token count
# from 0 to 83, for the residue and link reset tests.
RESIDUE_CASES := $(ROOT)/build/residue_cases

$(RESIDUE_CASES)/segment_residues.list: $(ROOT)/sim/top/make_residue_cases.py $(wildcard $(ROOT)/model/*.py)
	python3 $< --out $(RESIDUE_CASES)

# The boot and first-cycle tests run after the top-level tests, so that each
# set reports even when another fails.
sim-short: selftest $(BUILD)/top/tb_top $(RESIDUE_CASES)/segment_residues.list
	cd $(ROOT) && sim/top/run_tests.sh $(BUILD)/top/tb_top $(BUILD)/top/logs sim/top/known_failures.txt $(SHORT_TESTS); \
		top=$$?; $(MAKE) -C $(ROOT)/sim boot; boot=$$?; $(MAKE) -C $(ROOT)/sim first-cycle; first=$$?; \
		exit $$((top | boot | first))

# UPGRADE AND FALLBACK
# One instance of each build, the upgrade slot written through the flash
# window, reboots and a configuration engine model with its fallback.
BOOT_SOURCES := $(PRIMITIVES) $(ROOT)/sim/models/bridge_host.sv $(ROOT)/sim/models/spi_flash.sv

$(BUILD)/boot/tb_boot: $(RTL) $(BOOT_SOURCES) $(ROOT)/sim/top/tb_boot.sv
	mkdir -p $(BUILD)/boot
	$(VERILATOR) --Mdir $(BUILD)/boot/obj --top-module tb_boot $(BOOT_SOURCES) $(RTL) $(ROOT)/sim/top/tb_boot.sv \
		-o $@ > $(BUILD)/boot/build.log 2>&1 || (grep -A4 %Error $(BUILD)/boot/build.log | head -40; false)

boot: $(BUILD)/boot/tb_boot
	cd $(ROOT) && $(BUILD)/boot/tb_boot +verilator+seed+7 > $(BUILD)/boot/boot.log 2>&1; \
		grep -E "^(tb_boot|ERROR|PASS|FAIL)" $(BUILD)/boot/boot.log | tail -24; grep -q "^PASS tb_boot boot" $(BUILD)/boot/boot.log

# UPGRADE BUILD
# The same testbench and RTL with UPGRADE_SLOT set, built in its own folder so
# that CI builds both configurations side by side.
$(BUILD)/top_upgrade/tb_top: $(RTL) $(TB_SOURCES) $(CHECKS)
	mkdir -p $(BUILD)/top_upgrade
	$(VERILATOR) -GUPGRADE_SLOT=1 --Mdir $(BUILD)/top_upgrade/obj --top-module tb_top $(PRIMITIVES) $(MODELS) $(RTL) \
		$(CHECKS) $(TESTBENCH) -o $@ > $(BUILD)/top_upgrade/build.log 2>&1 \
		|| (grep -A4 %Error $(BUILD)/top_upgrade/build.log | head -40; false)

UPGRADE_TESTS := profile0 profile1 profile_limits

sim-short-upgrade: $(BUILD)/top_upgrade/tb_top
	cd $(ROOT) && sim/top/run_tests.sh $(BUILD)/top_upgrade/tb_top $(BUILD)/top_upgrade/logs \
		sim/top/known_failures.txt $(UPGRADE_TESTS)

# PROFILES IN FLIGHT TOGETHER
# Profile-0 and profile-1 images alternate, so that the two banks of an
# engine hold images of both profiles while its slots decode from each. The
# list is read from tests/cases, so its path is given from there.
$(BUILD)/top_upgrade/profile_mix.list: $(ROOT)/tests/cases/upgrade.list $(ROOT)/sim/top/profile_mix.py
	mkdir -p $(@D)
	python3 $(ROOT)/sim/top/profile_mix.py $< $@

sim-profile-mix: $(BUILD)/top_upgrade/tb_top $(BUILD)/top_upgrade/profile_mix.list
	cd $(ROOT) && sim/top/run_tests.sh $(BUILD)/top_upgrade/tb_top $(BUILD)/top_upgrade/logs_mix /dev/null \
		cases:+list=../../$(patsubst $(ROOT)/%,%,$(BUILD))/top_upgrade/profile_mix.list

# SPARSE IMAGES WITH EVERY CLUSTER
# The same 24 sparse 24-group images coded with 36 clusters in profile 0 and
# with 40 in profile 1, so that the builder loads a full section every image.
SPARSE_CASES   := build/sparse_upgrade
SPARSE_UPGRADE := $(ROOT)/$(SPARSE_CASES)

$(SPARSE_UPGRADE)/sparse_p%.list: $(ROOT)/sim/top/make_sparse_upgrade.py
	python3 $< --out $(SPARSE_UPGRADE) --profile $*

sim-sparse-upgrade: $(BUILD)/top_upgrade/tb_top $(SPARSE_UPGRADE)/sparse_p0.list $(SPARSE_UPGRADE)/sparse_p1.list
	cd $(ROOT) && SIM_JOBS=2 sim/top/run_tests.sh $(BUILD)/top_upgrade/tb_top $(BUILD)/top_upgrade/logs_sparse /dev/null \
		$(foreach profile,0 1,rate:+select=sparse_p$(profile):+cases=$(SPARSE_CASES):+list=sparse_p$(profile).list:+min_tokens=340)

# FIRST CYCLE AFTER RESET
# Unit-level tests of every crossing port, because the first access after an
# engine or SDRAM reset comes thousands of cycles later at the top level.
first-cycle:
	$(MAKE) -j3 -C $(ROOT)/sim/first_cycle BUILD=$(BUILD)/first_cycle RTL_ROOT=$(RTL_ROOT) run

# Full-length rate runs use the rate cases that make cases writes into build/cases.
FULL_TESTS := rate:+select=rate_even:+cases=build/cases:+min_tokens=340 \
              rate:+select=rate_skewed:+cases=build/cases:+min_tokens=340 \
              rate:+select=rate_lz77:+cases=build/cases:+min_tokens=340 \
              rate:+select=rate_dense:+cases=build/cases:+copies=3:+min_bytes=90 \
              rate:+select=rate_alternating:+cases=build/cases:+min_bytes=90 \
              rate:+select=rate_sparse:+cases=build/cases:+min_tokens=340 \
              rate:+select=rate_mixed:+cases=build/cases:+min_tokens=340 \
              rate:+select=rate_small:+cases=build/cases:+min_tokens=340

# The same sparse images cut into segments of at most 256 tokens, about 168
# on average, where each slot's fixed cost per segment shows. Both miss 340
# and are listed in full_known_failures.txt with their causes.
SHORT_SEGMENT_CASES := build/sparse256
SHORT_SEGMENTS      := $(ROOT)/$(SHORT_SEGMENT_CASES)

$(SHORT_SEGMENTS)/sparse_p%.list: $(ROOT)/sim/top/make_sparse_upgrade.py
	python3 $< --out $(SHORT_SEGMENTS) --profile $* --segment-tokens 256

SHORT_SEGMENT_TEST = rate:+select=sparse_p$(1):+cases=$(SHORT_SEGMENT_CASES):+list=sparse_p$(1).list:+min_tokens=340
FULL_KNOWN := $(ROOT)/sim/top/full_known_failures.txt

# ALL-ZERO IMAGES OF SHORT SEGMENTS
# Three copies of each all-zero image of 128 group rows, in segments of 80,
# 128, and 256 and 16 tokens, with the receiver freeing a frame every 100 ns.
# The rate is taken between 20% and 80% of the tokens.
ZERO_CASES    := build/short_zero
ZERO_SEGMENTS := $(ROOT)/$(ZERO_CASES)
ZERO_SIZES    := short80 short128 short256

$(ZERO_SEGMENTS)/short80_p%.list: $(ROOT)/sim/top/make_short_segment_cases.py $(wildcard $(ROOT)/model/*.py)
	python3 $< --out $(ZERO_SEGMENTS) --profile $*

ZERO_TEST = rate:+select=$(1)_p$(2):+cases=$(ZERO_CASES):+list=$(1)_p$(2).list:+drain_ns=100:+middle_rate:+min_tokens=340

# IMAGES OF FEWER THAN 24 GROUPS
# Six images of full blocks with every cluster of the profile, cut at 256
# tokens: 32 x 640 pixels (five groups, 80 segments of 256 tokens), which meet
# the table builder's condition, and 160 x 128 (two groups, 16 segments of
# 1,024 and 16 of 256 tokens), which do not. At the encoder's 1,024-token cut
# follow three images of two to four groups, which do not meet it either, and
# four 256 x 128 images in three planes (two groups), which do. The generator
# also writes wide1_p0, the same size in one plane, which meets the condition
# only while the first read takes less than about 0.5 us, and which no target
# runs. Last come six images that alternate a large all-zero image of
# 128-token segments with a 47-segment image cut at 256 tokens, each of which
# meets the condition. It fails when an image leaves its ranges.
FEW_GROUP_CASES := build/few_group
FEW_GROUP       := $(ROOT)/$(FEW_GROUP_CASES)

$(FEW_GROUP)/narrow256_p0.list: $(ROOT)/sim/top/make_few_group_cases.py $(wildcard $(ROOT)/model/*.py)
	python3 $< --out $(FEW_GROUP)

FEW_GROUP_TEST = rate:+select=$(1):+cases=$(FEW_GROUP_CASES):+list=$(1).list:+drain_ns=100:+middle_rate:+min_tokens=340

# The reset sweep of the output path follows, so that each set reports even
# when the other fails.
sim-full: $(BUILD)/top/tb_top $(SHORT_SEGMENTS)/sparse_p0.list $(ZERO_SEGMENTS)/short80_p0.list \
		$(FEW_GROUP)/narrow256_p0.list
	test -f $(ROOT)/build/cases/cases.list || { echo "sim-full: run make cases first"; false; }
	cd $(ROOT) && sim/top/run_tests.sh $(BUILD)/top/tb_top $(BUILD)/full $(FULL_KNOWN) $(FULL_TESTS) \
		$(call SHORT_SEGMENT_TEST,0) $(foreach size,$(ZERO_SIZES),$(call ZERO_TEST,$(size),0)) \
		$(foreach name,narrow256_p0 twogroup_p0 fewgroup_p0 wide3_p0 alternate_p0,$(call FEW_GROUP_TEST,$(name))); \
		rate=$$?; $(MAKE) -C $(ROOT)/sim sim-reset-sweep; sweep=$$?; exit $$((rate | sweep))

# OUTPUT PATH RESET SWEEP
# The output path's reset tests at other seeds and reset points: the count of
# segments open at an engine reset, the wait after the receiver has filled
# before a link reset, and the count of segments in before a link reset.
RESET_SWEEP := \
	engine_reset_open:+verilator+seed+1:+reset_open=1 \
	engine_reset_open:+verilator+seed+2:+reset_open=4 \
	engine_reset_open:+verilator+seed+3:+reset_open=12 \
	engine_reset_open:+verilator+seed+4:+reset_open=16 \
	engine_reset_open:+verilator+seed+5:+reset_open=24 \
	link_reset_held:+verilator+seed+1 \
	link_reset_held:+verilator+seed+2:+hold_extra=20 \
	link_reset_held:+verilator+seed+3:+hold_extra=100 \
	link_reset_held:+verilator+seed+4:+hold_extra=300 \
	link_reset_later:+verilator+seed+1:+reset_after=1 \
	link_reset_later:+verilator+seed+2:+reset_after=12 \
	link_reset_later:+verilator+seed+3:+reset_after=24 \
	link_reset_later:+verilator+seed+4:+reset_after=48 \
	link_reset_later:+verilator+seed+5:+reset_after=96 \
	segment_residues:+verilator+seed+1 \
	segment_residues:+verilator+seed+2

sim-reset-sweep: $(BUILD)/top/tb_top $(RESIDUE_CASES)/segment_residues.list
	cd $(ROOT) && SIM_JOBS=2 sim/top/run_tests.sh $(BUILD)/top/tb_top $(BUILD)/top/logs_sweep /dev/null $(RESET_SWEEP)

# The upgrade build runs the same rates on the profile-0 cases and on their
# profile-1 counterparts, both from upgrade.list.
FULL_UPGRADE_TESTS := $(addsuffix :+list=upgrade.list,$(FULL_TESTS)) \
              $(addsuffix :+cases=build/cases:+list=upgrade.list:+min_tokens=340,$(addprefix rate:+select=profile1_rate_,even skewed lz77 sparse small)) \
              rate:+select=profile1_rate_dense:+cases=build/cases:+list=upgrade.list:+copies=3:+min_bytes=90

# The smallest 24-group images with 40 clusters, added after the control
# reader's parse hold: a builder job for every 18,432 to 19,100 tokens.
SMALL_CASES   := build/small_upgrade
SMALL_UPGRADE := $(ROOT)/$(SMALL_CASES)

$(SMALL_UPGRADE)/small_p1.list: $(ROOT)/sim/top/make_small_upgrade.py
	python3 $< --out $(SMALL_UPGRADE)

FULL_UPGRADE_TESTS += rate:+select=small_p1:+cases=$(SMALL_CASES):+list=small_p1.list:+min_tokens=340

sim-full-upgrade: $(BUILD)/top_upgrade/tb_top $(SMALL_UPGRADE)/small_p1.list $(SHORT_SEGMENTS)/sparse_p0.list \
		$(SHORT_SEGMENTS)/sparse_p1.list $(ZERO_SEGMENTS)/short80_p0.list $(ZERO_SEGMENTS)/short80_p1.list \
		$(FEW_GROUP)/narrow256_p0.list
	test -f $(ROOT)/build/cases/upgrade.list || { echo "sim-full-upgrade: run make cases first"; false; }
	cd $(ROOT) && sim/top/run_tests.sh $(BUILD)/top_upgrade/tb_top $(BUILD)/full_upgrade $(FULL_KNOWN) \
		$(FULL_UPGRADE_TESTS) $(call SHORT_SEGMENT_TEST,0) $(call SHORT_SEGMENT_TEST,1) \
		$(foreach profile,0 1,$(foreach size,$(ZERO_SIZES),$(call ZERO_TEST,$(size),$(profile)))) \
		$(foreach name,narrow256_p1 twogroup_p1 fewgroup_mix alternate_p1,$(call FEW_GROUP_TEST,$(name)))

# FOUR-STATE RUN
# Icarus reads a Verilog form of the RTL that Yosys writes before synthesis,
# because it does not parse every SystemVerilog construct of the RTL.
sim-icarus: $(RTL) $(PRIMITIVES) $(ROOT)/sim/top/tb_icarus.sv
	mkdir -p $(BUILD)/icarus
	yosys -q -l $(BUILD)/icarus/yosys.log -p "read_slang --no-synthesis-define --top diskos_top \
		-v $(YOSYS_DATA)/ecp5/cells_bb.v -v $(ROOT)/flow/trellis_io.v $(RTL); hierarchy -top diskos_top; proc; \
		opt_clean; bwmuxmap; write_verilog -noattr $(BUILD)/icarus/diskos_rtl.v"
	echo "+timescale+1ps/1ps" > $(BUILD)/icarus/timescale.cf
	iverilog -g2012 -c $(BUILD)/icarus/timescale.cf -o $(BUILD)/icarus/tb_icarus.vvp -s tb_icarus \
		$(BUILD)/icarus/diskos_rtl.v $(filter-out %/DP16KD.sv %/MULT18X18D.sv,$(PRIMITIVES)) $(ROOT)/sim/models/bridge_host.sv \
		$(ROOT)/sim/models/sdram_model.sv $(ROOT)/sim/top/tb_icarus.sv
	vvp -n $(BUILD)/icarus/tb_icarus.vvp | tee $(BUILD)/icarus/run.log | tail -6
	grep -q "^PASS tb_icarus" $(BUILD)/icarus/run.log

# COVERAGE
COVERAGE_TARGET := 90

$(BUILD)/coverage/tb_top: $(RTL) $(TB_SOURCES)
	mkdir -p $(BUILD)/coverage
	$(VERILATOR) --coverage-line --Mdir $(BUILD)/coverage/obj --top-module tb_top $(PRIMITIVES) $(MODELS) $(RTL) \
		$(TESTBENCH) -o $@ > $(BUILD)/coverage/build.log 2>&1 || (grep -A4 %Error $(BUILD)/coverage/build.log; false)

coverage: $(BUILD)/coverage/tb_top $(RESIDUE_CASES)/segment_residues.list
	rm -f $(BUILD)/coverage/*.dat
	cd $(ROOT) && for test in $(SHORT_TESTS); do \
		$(BUILD)/coverage/tb_top +test=$$test +verilator+seed+7 +verilator+coverage+file+$(BUILD)/coverage/$$test.dat \
			> $(BUILD)/coverage/$$test.log 2>&1; grep -h "tb_top $$test" $(BUILD)/coverage/$$test.log; done
	verilator_coverage --write-info $(BUILD)/coverage/coverage.info $(BUILD)/coverage/*.dat
	python3 $(ROOT)/sim/top/coverage_report.py $(BUILD)/coverage/coverage.info --root $(RTL_ROOT) \
		--target $(COVERAGE_TARGET) | tee $(BUILD)/coverage/report.txt

# NETLIST SMOKE TEST
# The synthesized design is written as Verilog and simulated with Yosys's
# installed ECP5 cell models, read in place, beside the models here of the
# cells that they lack or only declare (DP16KD there has no contents).
# Verilator cannot take the tristate of the installed TRELLIS_IO at the pins,
# so ours stays in, and the installed file is read as a library behind it.
NETLIST_PRIMITIVES := $(filter-out %/IB.sv %/OB.sv %/OBZ.sv %/BB.sv,$(PRIMITIVES))

sim-netlist: $(MODELS) $(TESTBENCH)
	$(MAKE) -C $(ROOT) build/synth/diskos.json
	mkdir -p $(BUILD)/netlist
	yosys -q -p "read_json $(ROOT)/build/synth/diskos.json; write_verilog -noattr $(BUILD)/netlist/diskos_netlist.v"
	$(VERILATOR) --Mdir $(BUILD)/netlist/obj --top-module tb_top -Wno-MULTIDRIVEN -DNETLIST \
		-I$(YOSYS_DATA)/ecp5 $(NETLIST_PRIMITIVES) $(MODELS) $(BUILD)/netlist/diskos_netlist.v $(TESTBENCH) \
		-v $(YOSYS_DATA)/ecp5/cells_sim.v -o $(BUILD)/netlist/tb_top > $(BUILD)/netlist/build.log 2>&1 \
		|| (grep -A4 %Error $(BUILD)/netlist/build.log | head -40; false)
	cd $(ROOT) && sim/top/run_tests.sh $(BUILD)/netlist/tb_top $(BUILD)/netlist/logs sim/top/known_failures_netlist.txt smoke

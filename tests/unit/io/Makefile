# Unit benches for the capsule path, the APB crossing and the tree window (Icarus)

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/io/unit
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL   := $(ROOT)/rtl
HERE  := $(ROOT)/tests/unit/io
SEEDS ?= 1 2 3

# Crossing runs: functional clocks, clk at the shift period, and pclk near
# its slowest (five clk periods)
tb_crossing_RUNS := +seed=1 +seed=2,+pclk_ns=23 +seed=3,+clk_ns=20 +seed=4,+pclk_ns=33
tb_capsules_RUNS := $(addprefix +seed=,$(SEEDS))
tb_command_skew_RUNS := $(addprefix +seed=,$(SEEDS))

MACROS := $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Icarus cannot parse the kit's full cell file (ifnone on edge paths), so
# the gating cell is cut out of it into the build area at run time.
GATE := $(BUILD)/kit/sg13g2_slgcp_1.v

tb_crossing_SRC := $(RTL)/cdu_apb.v $(RTL)/cdu_regs.v $(RTL)/cdu_tree_store.v $(RTL)/cdu_sync.v \
                   $(RTL)/cdu_reset_sync.v $(RTL)/cdu_clock_gate.v $(RTL)/cdu_sram_1p.v
tb_capsules_SRC := $(RTL)/cdu_caps_in.v $(RTL)/cdu_caps_store.v $(RTL)/cdu_clock_gate.v $(RTL)/cdu_sram_2p.v
tb_command_skew_SRC := $(wildcard $(RTL)/cdu_*.v) $(RTL)/tayra_cdu.v
tb_command_skew_FLAGS := -g2012

BENCHES := tb_crossing tb_capsules tb_command_skew

.PHONY: all $(BENCHES) clean
all: $(BENCHES)

$(GATE): $(CELLS)/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	awk '/^`timescale/ {ts = $$0} /^module sg13g2_slgcp_1 / {p = 1; print ts; print "`celldefine"} p {print} p && /^endmodule/ {p = 0; print "`endcelldefine"}' $< > $@

$(BENCHES): %: $(GATE)
	mkdir -p $(BUILD)
	iverilog -g2005 $($@_FLAGS) -s $@ -o $(BUILD)/$@ $(HERE)/$@.v $($@_SRC) $(MACROS) $(GATE) $(CELLS)/sg13g2_udp.v 2> $(BUILD)/$@.build.log
	@for run in $($@_RUNS); do \
	  log=$(BUILD)/$@.`echo $$run | tr -d '+' | tr ',=' '__'`.log; \
	  vvp -n $(BUILD)/$@ `echo $$run | tr ',' ' '` > $$log; \
	  echo "$@ $$run: `grep BENCH $$log`"; \
	  grep -q 'BENCH FAIL' $$log && exit 1; \
	  grep -q 'BENCH PASS' $$log || exit 1; \
	done

clean:
	rm -rf $(BUILD)

# Unit benches for the TAP, BIST controller and wrappers, on Icarus and Verilator

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/test
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL   := $(ROOT)/rtl
HERE  := $(ROOT)/tests/unit/test

MACROS := $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
          $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SRAM_RTL := $(RTL)/cdu_sram_1p.v $(RTL)/cdu_sram_2p.v
TAP_RTL  := $(RTL)/cdu_tap.v $(RTL)/cdu_sync.v
BIST_RTL := $(TAP_RTL) $(RTL)/cdu_mbist.v $(RTL)/cdu_clock_gate.v $(SRAM_RTL)

BENCHES := tb_sram tb_tap tb_bist

.PHONY: all icarus verilator clean
all: icarus verilator

# Icarus cannot parse the kit's full cell file (ifnone on edge paths), so
# the gating cell is cut out of it into the build area at run time.
$(BUILD)/kit/sg13g2_slgcp_1.v: $(CELLS)/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	awk '/^`timescale/ {ts = $$0} /^module sg13g2_slgcp_1 / {p = 1; print ts; print "`celldefine"} p {print} p && /^endmodule/ {p = 0; print "`endcelldefine"}' $< > $@

ICARUS_CELLS := $(BUILD)/kit/sg13g2_slgcp_1.v $(CELLS)/sg13g2_udp.v
VERILATOR_CELLS := $(CELLS)/sg13g2_stdcell.v $(CELLS)/sg13g2_udp.v

tb_sram_SRC := $(SRAM_RTL) $(MACROS)
tb_tap_SRC  := $(TAP_RTL)
tb_bist_SRC := $(BIST_RTL) $(MACROS)

icarus: $(BUILD)/kit/sg13g2_slgcp_1.v
	mkdir -p $(BUILD)/icarus
	@for bench in $(BENCHES); do \
	  case $$bench in \
	    tb_sram) src="$(tb_sram_SRC)" ;; \
	    tb_tap)  src="$(tb_tap_SRC)" ;; \
	    tb_bist) src="$(tb_bist_SRC) $(ICARUS_CELLS)" ;; \
	  esac; \
	  iverilog -g2005 -I $(HERE) -s $$bench -o $(BUILD)/icarus/$$bench $(HERE)/$$bench.v $$src 2> $(BUILD)/icarus/$$bench.build.log || exit 1; \
	  vvp -n $(BUILD)/icarus/$$bench > $(BUILD)/icarus/$$bench.log; \
	  echo "icarus    $$bench: `grep -E 'FIGURE|BENCH' $(BUILD)/icarus/$$bench.log | tr '\n' ' '`"; \
	  tail -n 2 $(BUILD)/icarus/$$bench.log | grep -q 'BENCH PASS' || exit 1; \
	done

verilator:
	mkdir -p $(BUILD)/verilator
	@for bench in $(BENCHES); do \
	  case $$bench in \
	    tb_sram) src="$(tb_sram_SRC)" ;; \
	    tb_tap)  src="$(tb_tap_SRC)" ;; \
	    tb_bist) src="$(tb_bist_SRC) $(VERILATOR_CELLS)" ;; \
	  esac; \
	  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
	    -I$(HERE) --top-module $$bench -Mdir $(BUILD)/verilator/$$bench $(HERE)/$$bench.v $$src \
	    > $(BUILD)/verilator/$$bench.build.log 2>&1 || exit 1; \
	  $(BUILD)/verilator/$$bench/V$$bench > $(BUILD)/verilator/$$bench.log; \
	  echo "verilator $$bench: `grep -E 'FIGURE|BENCH' $(BUILD)/verilator/$$bench.log | tr '\n' ' '`"; \
	  grep -v '^-' $(BUILD)/verilator/$$bench.log | tail -n 1 | grep -q 'BENCH PASS' || exit 1; \
	done

clean:
	rm -rf $(BUILD)/icarus $(BUILD)/verilator $(BUILD)/kit

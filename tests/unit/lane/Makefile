# Pair-test lane bench on Icarus, against the reference model

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/lane
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
HERE  := $(ROOT)/tests/unit/lane
SEEDS := 1 2 3

RTL := $(ROOT)/rtl/cdu_lane.v $(ROOT)/rtl/cdu_clock_gate.v

.PHONY: all clean
all: $(BUILD)/sg13g2_slgcp_1.v
	@for seed in $(SEEDS); do \
	  python3 $(HERE)/gen_vectors.py --seed $$seed $(BUILD)/vectors_$$seed.hex || exit 1; \
	  iverilog -g2005 -DVECTORS=\"$(BUILD)/vectors_$$seed.hex\" -s lane_tb -o $(BUILD)/lane_tb_$$seed \
	    $(HERE)/lane_tb.v $(RTL) $(BUILD)/sg13g2_slgcp_1.v $(CELLS)/sg13g2_udp.v || exit 1; \
	  vvp -n $(BUILD)/lane_tb_$$seed > $(BUILD)/lane_$$seed.log; \
	  echo "lane seed $$seed: `grep -E 'checked|BENCH' $(BUILD)/lane_$$seed.log | tr '\n' ' '`"; \
	  grep -q '^BENCH PASS' $(BUILD)/lane_$$seed.log || exit 1; \
	done

# Icarus cannot parse the kit's full cell file, so the gating cell is cut out.
$(BUILD)/sg13g2_slgcp_1.v: $(CELLS)/sg13g2_stdcell.v
	mkdir -p $(BUILD)
	awk '/^`timescale/ {ts = $$0} /^module sg13g2_slgcp_1 / {p = 1; print ts; print "`celldefine"} p {print} p && /^endmodule/ {p = 0; print "`endcelldefine"}' $< > $@

clean:
	rm -rf $(BUILD)

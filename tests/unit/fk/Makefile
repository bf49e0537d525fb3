# Unit benches for pose ingress, CORDIC, forward kinematics and the transform store, on Icarus

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/fk
SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL   := $(ROOT)/rtl
HERE  := $(ROOT)/tests/unit/fk
VEC   := $(BUILD)/vectors
SIM   := $(BUILD)/sim

MACROS := $(SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v

FK_RTL := $(RTL)/cdu_pose_in.v $(RTL)/cdu_fk.v $(RTL)/cdu_cordic.v $(RTL)/cdu_clock_gate.v \
          $(RTL)/cdu_xform_store.v $(RTL)/cdu_sram_1p.v

# Each run: prefix of its vectors, then the read noise in 1/256 of cycles, then an
# early-released step (-1 for none)
FK_RUNS := framing_arm:0:-1 framing_wild:0:-1 framing_arm:200:-1 framing_wild:120:3 burst_arm:0:-1 burst_arm:240:-1

.PHONY: all cordic fk bist clean
all: cordic fk bist

$(VEC)/cordic.hex: $(HERE)/gen_vectors.py $(ROOT)/model/tayra_model.py
	python3 $(HERE)/gen_vectors.py $(VEC)

# Icarus cannot parse the kit's full cell file, so the gating cell is cut out of it
$(BUILD)/kit/sg13g2_slgcp_1.v: $(CELLS)/sg13g2_stdcell.v
	mkdir -p $(dir $@)
	awk '/^`timescale/ {ts = $$0} /^module sg13g2_slgcp_1 / {p = 1; print ts; print "`celldefine"} p {print} p && /^endmodule/ {p = 0; print "`endcelldefine"}' $< > $@

cordic: $(VEC)/cordic.hex
	mkdir -p $(SIM)
	iverilog -g2005 -s tb_cordic -o $(SIM)/tb_cordic $(HERE)/tb_cordic.v $(RTL)/cdu_cordic.v
	vvp -n $(SIM)/tb_cordic +vectors=$(VEC)/cordic.hex > $(SIM)/tb_cordic.log
	@grep -v 'finish called' $(SIM)/tb_cordic.log | tail -n 2
	@grep -v 'finish called' $(SIM)/tb_cordic.log | tail -n 1 | grep -q 'BENCH PASS'

fk: $(VEC)/cordic.hex $(BUILD)/kit/sg13g2_slgcp_1.v
	mkdir -p $(SIM)
	iverilog -g2005 -s tb_fk -o $(SIM)/tb_fk $(HERE)/tb_fk.v $(FK_RTL) $(MACROS) \
	  $(BUILD)/kit/sg13g2_slgcp_1.v $(CELLS)/sg13g2_udp.v 2> $(SIM)/tb_fk.build.log
	@for run in $(FK_RUNS); do \
	  prefix=`echo $$run | cut -d: -f1`; noise=`echo $$run | cut -d: -f2`; early=`echo $$run | cut -d: -f3`; \
	  log=$(SIM)/tb_fk_$${prefix}_$${noise}.log; \
	  vvp -n $(SIM)/tb_fk +prefix=$(VEC)/$$prefix +noise=$$noise +early=$$early > $$log; \
	  grep -E 'FK cycles|BENCH' $$log | tr '\n' ' '; echo; \
	  grep -v 'finish called' $$log | tail -n 1 | grep -q 'BENCH PASS' || exit 1; \
	done

bist:
	mkdir -p $(SIM)
	iverilog -g2005 -s tb_xform_bist -o $(SIM)/tb_xform_bist $(HERE)/tb_xform_bist.v \
	  $(RTL)/cdu_xform_store.v $(RTL)/cdu_sram_1p.v $(MACROS)
	vvp -n $(SIM)/tb_xform_bist > $(SIM)/tb_xform_bist.log
	@grep -v 'finish called' $(SIM)/tb_xform_bist.log | tail -n 2
	@grep -v 'finish called' $(SIM)/tb_xform_bist.log | tail -n 1 | grep -q 'BENCH PASS'

clean:
	rm -rf $(VEC) $(SIM) $(BUILD)/kit

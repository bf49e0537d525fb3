# Transform unit bench on Icarus, against the reference model

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/xform
HERE  := $(ROOT)/tests/unit/xform

# lanes and queue depth of each run
CONFIGS := 2,8 3,5 1,4

.PHONY: all clean
all:
	mkdir -p $(BUILD)
	python3 $(HERE)/gen_vectors.py --seed 1 $(BUILD)/vectors.hex
	@for config in $(CONFIGS); do \
	  lanes=$${config%,*}; depth=$${config#*,}; \
	  iverilog -g2005 -DVECTORS=\"$(BUILD)/vectors.hex\" -Pxform_tb.LANES=$$lanes -Pxform_tb.QUEUE_DEPTH=$$depth \
	    -s xform_tb -o $(BUILD)/xform_tb_$$lanes $(HERE)/xform_tb.v $(ROOT)/rtl/cdu_xform.v || exit 1; \
	  vvp -n $(BUILD)/xform_tb_$$lanes > $(BUILD)/xform_$$lanes.log; \
	  echo "xform lanes $$lanes depth $$depth: `grep -E 'checked|BENCH' $(BUILD)/xform_$$lanes.log | tr '\n' ' '`"; \
	  grep -q '^BENCH PASS' $(BUILD)/xform_$$lanes.log || exit 1; \
	done

clean:
	rm -rf $(BUILD)

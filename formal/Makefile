# Proofs of the traversal, reduction and result register (SymbiYosys)

SBY   ?= sby
BUILD ?= ../build/formal

.PHONY: all bound live live_full clean

all: bound live live_full

bound live live_full:
	mkdir -p $(BUILD)
	$(SBY) -f -d $(BUILD)/traverse_$@ traverse.sby $@

clean:
	rm -rf $(BUILD)/traverse_bound $(BUILD)/traverse_live $(BUILD)/traverse_live_full

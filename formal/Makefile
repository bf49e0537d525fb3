# Proofs of the traversal, reduction and result register (SymbiYosys)

SBY   ?= sby
BUILD ?= ../build/formal

.PHONY: all bound live clean

all: bound live

bound live:
	mkdir -p $(BUILD)
	$(SBY) -f -d $(BUILD)/traverse_$@ traverse.sby $@

clean:
	rm -rf $(BUILD)/traverse_bound $(BUILD)/traverse_live

# Tayra-CDU implementation flow

DESIGN := tayra_cdu
LANES ?= 1
BOX_WIDTH ?= 3340
BOX_HEIGHT ?= 2090
OUT ?= build/$(DESIGN)
REPAIR_PASSES ?= 500

export FLOW_OUT := $(OUT)
export LANES BOX_WIDTH BOX_HEIGHT REPAIR_PASSES
export TMPDIR := /tmp

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -exit
SETUP := flow/setup.tcl flow/rc.tcl
SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc

.PHONY: synth floorplan global-place place groute check-floorplan check-placed early early-placed ci-flow clean FORCE

FORCE:

synth: $(OUT)/1_synth.stamp
floorplan: $(OUT)/2_3_pdn.stamp
global-place: $(OUT)/3_1_place.stamp
place: $(OUT)/3_place.stamp
groute: $(OUT)/4_groute.stamp
# CI stops after global and detailed placement with design repair: timing
# repair and global route take over an hour at this size and run in the full
# flow only.
ci-flow: synth floorplan global-place check-placed early-placed

# Stage runner
# A stage runs again only when the content of its inputs or its settings
# changes, so every stamp is looked at on each run (FORCE) and a newer date
# alone only refreshes it.
define run_stage
@mkdir -p $(OUT)/logs
@hash="$$(sha256sum $(filter-out %.stamp FORCE,$^) | sha256sum | cut -c1-16) $(2)"; \
if [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ]; then \
  echo "$(notdir $@): inputs unchanged"; touch $@; \
else \
  rm -f $@; echo "$(notdir $@): $(1)"; start=$$(date +%s); \
  $(1) > $(OUT)/logs/$(basename $(notdir $@)).log 2>&1 \
    || { tail -20 $(OUT)/logs/$(basename $(notdir $@)).log; exit 1; }; \
  echo "$(notdir $@): done in $$(( $$(date +%s) - start )) s"; \
  echo "$$hash" > $@; \
fi
endef

$(OUT)/1_synth.stamp: FORCE $(RTL) flow/synth.tcl flow/abc.script
	$(call run_stage,env SYNTH_OUT=$(OUT) RTL_FILES="$(RTL)" FLOW_DIR=flow ABC_PERIOD_PS=7500 yosys -c flow/synth.tcl,LANES=$(LANES))

$(OUT)/2_1_floorplan.stamp: FORCE $(OUT)/1_synth.stamp $(OUT)/1_synth.v flow/floorplan.tcl $(SETUP)
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,BOX=$(BOX_WIDTH)x$(BOX_HEIGHT))

$(OUT)/2_2_scan.stamp: FORCE $(OUT)/2_1_floorplan.stamp $(OUT)/2_1_floorplan.odb flow/scan.tcl $(SETUP)
	$(call run_stage,$(OPENROAD) flow/scan.tcl)

$(OUT)/2_3_pdn.stamp: FORCE $(OUT)/2_2_scan.stamp $(OUT)/2_2_scan.odb flow/pdn.tcl $(SETUP)
	$(call run_stage,$(OPENROAD) flow/pdn.tcl)

$(OUT)/3_1_place.stamp: FORCE $(OUT)/2_3_pdn.stamp $(OUT)/2_3_pdn.odb flow/place.tcl $(SETUP) $(SDC)
	$(call run_stage,$(OPENROAD) flow/place.tcl)

$(OUT)/3_place.stamp: FORCE $(OUT)/3_1_place.stamp $(OUT)/3_1_place.odb flow/repair.tcl $(SETUP) $(SDC)
	$(call run_stage,$(OPENROAD) flow/repair.tcl,PASSES=$(REPAIR_PASSES))

$(OUT)/4_groute.stamp: FORCE $(OUT)/3_place.stamp $(OUT)/3_place.odb flow/groute.tcl $(SETUP) $(SDC)
	$(call run_stage,$(OPENROAD) flow/groute.tcl)

# Databases come with their stamps
$(OUT)/1_synth.v: $(OUT)/1_synth.stamp ;
$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.stamp ;
$(OUT)/2_2_scan.odb: $(OUT)/2_2_scan.stamp ;
$(OUT)/2_3_pdn.odb: $(OUT)/2_3_pdn.stamp ;
$(OUT)/3_1_place.odb: $(OUT)/3_1_place.stamp ;
$(OUT)/3_place.odb: $(OUT)/3_place.stamp ;

# Floorplan and scan targets on the routed guides. Chains are stitched in a
# later stage, so the check is told to expect none yet.
check-floorplan: $(OUT)/4_groute.stamp
	CHECK_DB=$(OUT)/4_groute.odb UTIL_MIN=48 UTIL_MAX=58 CHAINS=unstitched \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/logs/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |check_floorplan)' $(OUT)/logs/check_floorplan.log; exit $$status

check-placed: $(OUT)/3_1_place.stamp
	CHECK_DB=$(OUT)/3_1_place.odb UTIL_MIN=48 UTIL_MAX=58 CHAINS=unstitched \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/logs/check_placed.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |check_floorplan)' $(OUT)/logs/check_placed.log; exit $$status

early-placed: $(OUT)/3_1_place.stamp
	signoff run signoff/$(DESIGN).toml --early $(OUT)/3_1_place.odb --out build/signoff-early

early: $(OUT)/3_place.stamp
	signoff run signoff/$(DESIGN).toml --early $(OUT)/3_place.odb --out build/signoff-early

clean:
	rm -rf $(OUT) build/signoff-early

# Function checks: lock, design, bench, goals and mutants through signoff
# (items listed in tb/pending stay open and do not fail the run).
.PHONY: bench formal xprop unit ci ci-function
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,goals -j 4 --out build/signoff-bench

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,goals,mutants -j 6 --out build/signoff-ci

formal:
	$(MAKE) -C formal all

xprop:
	bash tb/xprop.sh

unit:
	$(MAKE) -C tests/unit/fk all
	$(MAKE) -C tests/unit/io all
	$(MAKE) -C tests/unit/lane
	$(MAKE) -C tests/unit/xform
	$(MAKE) -C tests/unit/test icarus
	bash tests/unit/traverse/run.sh

# The README's test command. The three parts are independent and run side by
# side under make -j3.
ci:
	$(MAKE) -j3 ci-function ci-proofs ci-flow

.PHONY: ci-proofs
ci-proofs: formal xprop unit

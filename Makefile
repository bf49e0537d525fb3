# Tayra-CDU implementation flow

DESIGN := tayra_cdu
LANES ?= 1
BOX_WIDTH ?= 3512
BOX_HEIGHT ?= 2197
OUT ?= build/$(DESIGN)
REPAIR_PASSES ?= 500
ROUTE_THREADS ?= 12
# Extra arguments of the signoff run in make signoff, such as --record to
# write this run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
# Isolated congested gcells that global routing may leave to the detailed router
GROUTE_OVERFLOW_MAX ?= 10

export FLOW_OUT := $(OUT)
export LANES BOX_WIDTH BOX_HEIGHT REPAIR_PASSES ROUTE_THREADS GROUTE_OVERFLOW_MAX
export TMPDIR := /tmp

RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
OPENROAD := openroad -no_init -exit
SETUP := flow/setup.tcl flow/rc.tcl flow/spef.tcl
SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc constraints/bist.sdc \
  constraints/clocks.sdc constraints/interfaces.sdc

.PHONY: synth floorplan global-place place stitch cts groute route extract eco extract-eco eco-close final gds handoff check-floorplan check-placed early early-placed ci-flow clean FORCE

FORCE:

synth: $(OUT)/1_synth.stamp
floorplan: $(OUT)/2_3_pdn.stamp
global-place: $(OUT)/3_1_place.stamp
place: $(OUT)/3_place.stamp
stitch: $(OUT)/3_3_stitch.stamp
cts: $(OUT)/4_1_cts.stamp
groute: $(OUT)/4_2_groute.stamp
grepair: $(OUT)/4_3_grepair.stamp
route: $(OUT)/5_route.stamp
extract: $(OUT)/5_1_extract.stamp
eco: $(OUT)/5_2_eco.stamp
extract-eco: $(OUT)/5_3_extract.stamp
eco-close: $(OUT)/5_4_eco.stamp
final: $(OUT)/6_final.stamp
gds: $(OUT)/6_gds.stamp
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

$(OUT)/3_3_stitch.stamp: FORCE $(OUT)/3_place.stamp $(OUT)/3_place.odb flow/stitch.tcl $(SETUP) $(SDC)
	$(call run_stage,$(OPENROAD) flow/stitch.tcl)

$(OUT)/4_1_cts.stamp: FORCE $(OUT)/3_3_stitch.stamp $(OUT)/3_3_stitch.odb flow/cts.tcl $(SETUP) $(SDC)
	$(call run_stage,$(OPENROAD) flow/cts.tcl,PASSES=$(REPAIR_PASSES))

$(OUT)/4_2_groute.stamp: FORCE $(OUT)/4_1_cts.stamp $(OUT)/4_1_cts.odb flow/groute.tcl $(SETUP) $(SDC)
	$(call run_stage,$(OPENROAD) flow/groute.tcl,OVERFLOW_MAX=$(GROUTE_OVERFLOW_MAX))

$(OUT)/4_3_grepair.stamp: FORCE $(OUT)/4_2_groute.stamp $(OUT)/4_2_groute.odb flow/grepair.tcl $(SETUP) $(SDC)
	$(call run_stage,$(OPENROAD) flow/grepair.tcl,OVERFLOW_MAX=$(GROUTE_OVERFLOW_MAX))

# Detailed routing runs on more threads than the other stages; its result
# repeats exactly at the same count, so the count is part of the stamp.
$(OUT)/5_route.stamp: FORCE $(OUT)/4_3_grepair.stamp $(OUT)/4_3_grepair.odb flow/route.tcl $(SETUP)
	$(call run_stage,$(OPENROAD) flow/route.tcl,THREADS=$(ROUTE_THREADS))

# Parasitics of the routed layout, one SPEF a corner (no database written)
$(OUT)/5_1_extract.stamp: FORCE $(OUT)/5_route.stamp $(OUT)/5_route.odb flow/extract.tcl flow/spef.tcl
	$(call run_stage,EXTRACT_IN=5_route EXTRACT_OUT=5_1_extract $(OPENROAD) flow/extract.tcl)

# Repair on the extracted parasitics, and detailed routing of what changed
$(OUT)/5_2_eco.stamp: FORCE $(OUT)/5_1_extract.stamp $(OUT)/5_route.odb $(OUT)/5_1_extract_slow.spef $(OUT)/5_1_extract_fast.spef flow/eco.tcl flow/droute.tcl $(SETUP) $(SDC)
	$(call run_stage,$(OPENROAD) flow/eco.tcl,THREADS=$(ROUTE_THREADS))

# Parasitics of the repaired layout, and the closing repair round on them
$(OUT)/5_3_extract.stamp: FORCE $(OUT)/5_2_eco.stamp $(OUT)/5_2_eco.odb flow/extract.tcl flow/spef.tcl
	$(call run_stage,EXTRACT_IN=5_2_eco EXTRACT_OUT=5_3_extract $(OPENROAD) flow/extract.tcl)

$(OUT)/5_4_eco.stamp: FORCE $(OUT)/5_3_extract.stamp $(OUT)/5_2_eco.odb $(OUT)/5_3_extract_slow.spef $(OUT)/5_3_extract_fast.spef flow/eco_close.tcl flow/eco_lib.tcl flow/droute.tcl $(SETUP) $(SDC)
	$(call run_stage,ECO_IN=5_2_eco ECO_SPEF=5_3_extract ECO_OUT=5_4_eco $(OPENROAD) flow/eco_close.tcl,THREADS=$(ROUTE_THREADS) PASSES=$(REPAIR_PASSES))

$(OUT)/6_final.stamp: FORCE $(OUT)/5_4_eco.stamp $(OUT)/5_4_eco.odb flow/final.tcl $(SETUP)
	$(call run_stage,$(OPENROAD) flow/final.tcl)

$(OUT)/6_gds.stamp: FORCE $(OUT)/6_final.stamp $(OUT)/6_final.def flow/gds.py
	$(call run_stage,klayout -b -r flow/gds.py -rd def_file=$(OUT)/6_final.def -rd gds_file=$(OUT)/6_final.gds -rd top=$(DESIGN))

# Floorplan and scan targets on the final layout
check-final: $(OUT)/6_final.stamp
	CHECK_DB=$(OUT)/6_final.odb UTIL_MIN=48 UTIL_MAX=62 CHAINS=stitched \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/logs/check_final.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |check_floorplan)' $(OUT)/logs/check_final.log; exit $$status

# The same check on the final database with one Metal3 wire and one Metal4
# guide laid into the notch (scripts/notch_bad.tcl), which must fail on both
check-final-bad: $(OUT)/6_final.stamp
	CHECK_DB=$(OUT)/6_final.odb BAD_DB=$(OUT)/notch_bad.odb \
	  $(OPENROAD) scripts/notch_bad.tcl > $(OUT)/logs/notch_bad.log 2>&1 || { tail -20 $(OUT)/logs/notch_bad.log; exit 1; }
	CHECK_DB=$(OUT)/notch_bad.odb UTIL_MIN=48 UTIL_MAX=62 CHAINS=stitched \
	  $(OPENROAD) scripts/check_floorplan.tcl > $(OUT)/logs/check_final_bad.log 2>&1; \
	  status=$$?; rm -f $(OUT)/notch_bad.odb; grep -E '^(FAIL|check_floorplan)' $(OUT)/logs/check_final_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-final-bad: a wire in the notch passed"; exit 1; fi; \
	  grep -A1 '^FAIL notch keep-out on every layer: rows' $(OUT)/logs/check_final_bad.log | grep -q '^  notch_probe wire on Metal3' && \
	  grep -A1 '^FAIL notch keep-out on every layer: route guides' $(OUT)/logs/check_final_bad.log | grep -q '^  notch_probe route guide on Metal4'

# Clock skew and insertion delay, one corner a session
clock-report: $(OUT)/6_final.stamp
	for corner in slow fast; do \
	  CLOCK_DB=$(OUT)/6_final.odb CLOCK_CORNER=$$corner CLOCK_REPORT=$(OUT)/reports/clock_$$corner.txt \
	    $(OPENROAD) scripts/clock_report.tcl > $(OUT)/logs/clock_$$corner.log 2>&1 || { tail -20 $(OUT)/logs/clock_$$corner.log; exit 1; }; \
	  cat $(OUT)/reports/clock_$$corner.txt; \
	done

# Full sign-off from a clean checkout: every stage to GDS, the signoff
# command, the hand-off views and the project's own checks. The parts run
# once the GDS stands: the signoff command on eight threads beside the
# others one after another on up to four. Every part runs even when another
# fails, and the summary lists each with its status.
SIGNOFF_OWN := handoff check-final check-final-bad check-chains check-chains-bad scan-shift scan-shift-bad \
  bist-tap bist-tap-bad locate-test locate-test-bad clock-report xprop formal
SIGNOFF_PARTS := signoff-run $(SIGNOFF_OWN)
.PHONY: signoff signoff-run check-final check-final-bad clock-report
signoff-run: $(OUT)/6_gds.stamp
	signoff run signoff/$(DESIGN).toml -j 8 -D flow_out=$(OUT) $(SIGNOFF_ARGS) --out build/signoff

signoff: $(OUT)/6_gds.stamp
	@rm -f build/signoff-summary.txt build/signoff-*.status
	@run_part() { start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$1 > build/signoff-$$1.log 2>&1; then result=PASS; else result=FAIL; fi; \
	    echo "$$result  $$1  $$(( $$(date +%s) - start )) s  build/signoff-$$1.log" > build/signoff-$$1.status; }; \
	run_part signoff-run & \
	for part in $(SIGNOFF_OWN); do run_part $$part; done; wait
	@status=0; for part in $(SIGNOFF_PARTS); do \
	  if [ -f build/signoff-$$part.status ]; then cat build/signoff-$$part.status; else echo "FAIL  $$part  no status"; fi; \
	done | tee build/signoff-summary.txt; \
	tail -1 build/signoff-signoff-run.log | tee -a build/signoff-summary.txt; \
	if grep -q '^FAIL' build/signoff-summary.txt; then status=1; fi; exit $$status

# Scan chains
.PHONY: check-chains check-chains-bad scan-shift scan-shift-bad

# Chains against their description
check-chains: $(OUT)/3_3_stitch.stamp
	CHECK_DB=$(OUT)/3_3_stitch.odb CHAIN_CSV=$(OUT)/scan_chains.csv \
	  $(OPENROAD) scripts/check_chains.tcl > $(OUT)/logs/check_chains.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |check_chains)' $(OUT)/logs/check_chains.log; exit $$status

# The same check on a description with two neighbours of chain 0 swapped, which must fail
check-chains-bad: $(OUT)/3_3_stitch.stamp
	awk -F, -v OFS=, '$$1 == 0 && $$2 == 10 { held = $$0; next } $$1 == 0 && $$2 == 11 { split(held, row, ","); print $$1, 10, $$3, $$4, $$5, $$6, $$7; print row[1], 11, row[3], row[4], row[5], row[6], row[7]; next } { print }' \
	  $(OUT)/scan_chains.csv > $(OUT)/scan_chains_swapped.csv
	CHECK_DB=$(OUT)/3_3_stitch.odb CHAIN_CSV=$(OUT)/scan_chains_swapped.csv \
	  $(OPENROAD) scripts/check_chains.tcl > $(OUT)/logs/check_chains_bad.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|check_chains)' $(OUT)/logs/check_chains_bad.log; \
	  if [ $$status -eq 0 ]; then echo "check-chains-bad: the swapped description passed"; exit 1; fi; \
	  grep -q '^FAIL description against the netlist' $(OUT)/logs/check_chains_bad.log

# Scan shift through every chain of the final netlist
SHIFT_NETLIST ?= $(OUT)/6_final.v
scan-shift: $(SHIFT_NETLIST) $(OUT)/scan_chains.csv
	sh scripts/scan_shift.sh $(SHIFT_NETLIST) $(OUT)/scan_chains.csv build/scan-shift

# The bench told that chain 3 is one flop short must fail
scan-shift-bad: $(SHIFT_NETLIST) $(OUT)/scan_chains.csv
	awk -F, '!dropped && $$1 == 3 && $$4 !~ /^sg13g2_dll/ { dropped = 1; next } { print }' \
	  $(OUT)/scan_chains.csv > $(OUT)/scan_chains_short.csv
	if sh scripts/scan_shift.sh $(SHIFT_NETLIST) $(OUT)/scan_chains_short.csv build/scan-shift-bad; then \
	  echo "scan-shift-bad: a chain described one flop short passed"; exit 1; fi
	grep -q '^chain 3: .*FAIL' build/scan-shift-bad/scan_shift.log

# Memory BIST through the TAP on the final netlist, in Verilator: a clean run
# and runs with the expected data inverted at MACRO:PORT:ADDRESS (a port B
# injection at a single-port macro never matches, so that run passes)
BIST_CASES ?= clean 0:0:0 6:0:167 10:0:19 13:1:90 2:1:44
bist-tap: $(SHIFT_NETLIST)
	sh scripts/bist_tap.sh $(SHIFT_NETLIST) build/bist-tap $(BIST_CASES)

# The same on a copy of the netlist in which bit 0 of T3's BIST address pins
# takes bit 1's net, so that words alias, which must fail with T3 in the map
bist-tap-bad: $(SHIFT_NETLIST)
	mkdir -p build/bist-tap-bad
	perl -0pe 's/(u_tree_store\.g_bank\[3\]\.u_sram\.u_macro .*?\.A_BIST_ADDR\(\{(?:[^,]+,\s*){6}([^,\s]+),\s*)[^}\s]+\}/$$1$$2}/s' \
	  $(SHIFT_NETLIST) > build/bist-tap-bad/aliased.v
	! cmp -s $(SHIFT_NETLIST) build/bist-tap-bad/aliased.v
	if sh scripts/bist_tap.sh build/bist-tap-bad/aliased.v build/bist-tap-bad clean; then \
	  echo "bist-tap-bad: BIST passed with T3's address bits 0 and 1 joined"; exit 1; fi
	status=$$(sed -n 's/^bist //p' build/bist-tap-bad/tester.txt); test $$(( (0x$$status >> 5) & 1 )) -eq 1

# The same, kept for the defect localization test until its inputs change
build/bist-tap/tester.txt: $(SHIFT_NETLIST) tb/bist_tap_tb.sv scripts/bist_tap.sh
	sh scripts/bist_tap.sh $(SHIFT_NETLIST) build/bist-tap $(BIST_CASES) || { rm -f $@; exit 1; }

build/scan-shift/capture.txt: $(SHIFT_NETLIST) $(OUT)/scan_chains.csv tb/scan_shift_tb.sv scripts/scan_shift.sh
	sh scripts/scan_shift.sh $(SHIFT_NETLIST) $(OUT)/scan_chains.csv build/scan-shift || { rm -f $@; exit 1; }

# Defect localization
# The chain description is the hand-off's once it is built, and the stitching
# stage's before.
LOCATE_DB ?= $(OUT)/6_final.odb
LOCATE_CHAINS ?= $(firstword $(wildcard $(OUT)/handoff/tayra_cdu_chains.csv) $(OUT)/scan_chains.csv)
LOCATE_BOUND ?= 0.1
SRAM_MASTERS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
LOCATE_ENV = LOCATE_DB=$(LOCATE_DB) LOCATE_CHAINS=$(LOCATE_CHAINS) LOCATE_SRAM_ROWS=build/locate/sram_rows.txt
CHECK_ENV = CHECK_DB=$(LOCATE_DB) CHECK_FAULTS=build/locate/faults.txt CHECK_BIST=build/bist-tap/cases.txt \
  CHECK_SRAM_ROWS=build/locate/sram_rows.txt CHECK_BOUND=$(LOCATE_BOUND)
.PHONY: bist-tap bist-tap-bad locate locate-test locate-test-bad

build/locate/sram_rows.txt: scripts/sram_rows.py
	mkdir -p build/locate
	$(PYTHON_EXE) scripts/sram_rows.py $@ $(SRAM_MASTERS)

# A test engineer's run on one file of tester results: make locate RESULTS=FILE
locate: $(LOCATE_DB) build/locate/sram_rows.txt
	$(LOCATE_ENV) LOCATE_RESULTS=$(RESULTS) LOCATE_REPORT=build/locate/report.txt \
	  $(OPENROAD) scripts/locate_defect.tcl > build/locate/locate.log 2>&1; \
	  status=$$?; grep -v -E '^(OpenROAD|Features|This program|Components)' build/locate/locate.log; exit $$status

# Simulated dies: one a fault of tests/cases/locate_faults.txt in the scan
# simulation, one a BIST case, then their tester lines located and checked
# against the injected faults
locate-test: $(LOCATE_DB) build/locate/sram_rows.txt build/scan-shift/capture.txt build/bist-tap/tester.txt
	FAULT_DB=$(LOCATE_DB) FAULT_CHAINS=$(LOCATE_CHAINS) FAULT_LIST=tests/cases/locate_faults.txt \
	  FAULT_CAPTURE=build/scan-shift/capture.txt FAULT_OUT=build/locate/faults \
	  $(OPENROAD) scripts/scan_faults.tcl > build/locate/faults.log 2>&1 || { tail -20 build/locate/faults.log; exit 1; }
	grep '^fault' build/locate/faults.log
	SCAN_FAULTS=build/locate/faults.vh SCAN_CAPTURE=build/scan-shift/capture.txt \
	  sh scripts/scan_shift.sh $(SHIFT_NETLIST) $(LOCATE_CHAINS) build/locate/shift
	cat build/locate/shift/tester.txt build/bist-tap/tester.txt > build/locate/tester.txt
	$(LOCATE_ENV) LOCATE_RESULTS=build/locate/tester.txt LOCATE_REPORT=build/locate/report.txt \
	  $(OPENROAD) scripts/locate_defect.tcl > build/locate/locate.log 2>&1 || { tail -20 build/locate/locate.log; exit 1; }
	grep -E '^(die|AREA)' build/locate/report.txt
	$(CHECK_ENV) CHECK_REPORT=build/locate/report.txt \
	  $(OPENROAD) scripts/locate_check.tcl > build/locate/check.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|  |[0-9]+ passed)' build/locate/check.log; exit $$status

# The tester lines of locate-test with the second die's chain break moved 150
# shifts along, which the check must fail
locate-test-bad: $(LOCATE_DB) build/locate/sram_rows.txt
	@test -f build/locate/tester.txt && test -f build/locate/faults.txt && test -f build/bist-tap/cases.txt || \
	  { echo "locate-test-bad: no tester lines of a locate-test run in build/locate"; exit 1; }
	awk '$$1 == "die" { die = $$2 } die == "fault2" && $$1 == "chain" && $$5 == "first" { $$6 += 150 } { print }' \
	  build/locate/tester.txt > build/locate/tester_bad.txt
	! cmp -s build/locate/tester.txt build/locate/tester_bad.txt
	$(LOCATE_ENV) LOCATE_RESULTS=build/locate/tester_bad.txt LOCATE_REPORT=build/locate/report_bad.txt \
	  $(OPENROAD) scripts/locate_defect.tcl > build/locate/locate_bad.log 2>&1 || { tail -20 build/locate/locate_bad.log; exit 1; }
	$(CHECK_ENV) CHECK_REPORT=build/locate/report_bad.txt \
	  $(OPENROAD) scripts/locate_check.tcl > build/locate/check_bad.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|  |[0-9]+ passed)' build/locate/check_bad.log; \
	  if [ $$status -eq 0 ]; then echo "locate-test-bad: a break located 150 shifts away passed"; exit 1; fi; \
	  grep -q '^FAIL fault 2: chain' build/locate/check_bad.log

# Hand-off views: abstract, netlist, SPEF, SDC and one Liberty model per
# corner, each corner in a session of its own, beside the GDS
handoff: $(OUT)/6_gds.stamp
	for corner in slow fast; do \
	  VIEW_CORNER=$$corner $(OPENROAD) flow/handoff.tcl > $(OUT)/logs/handoff_$$corner.log 2>&1 || exit 1; \
	done
	cp $(OUT)/6_final.gds $(OUT)/handoff/tayra_cdu.gds
	ls $(OUT)/handoff

# Databases come with their stamps
$(OUT)/1_synth.v: $(OUT)/1_synth.stamp ;
$(OUT)/2_1_floorplan.odb: $(OUT)/2_1_floorplan.stamp ;
$(OUT)/2_2_scan.odb: $(OUT)/2_2_scan.stamp ;
$(OUT)/2_3_pdn.odb: $(OUT)/2_3_pdn.stamp ;
$(OUT)/3_1_place.odb: $(OUT)/3_1_place.stamp ;
$(OUT)/3_place.odb: $(OUT)/3_place.stamp ;
$(OUT)/3_3_stitch.odb: $(OUT)/3_3_stitch.stamp ;
$(OUT)/4_1_cts.odb: $(OUT)/4_1_cts.stamp ;
$(OUT)/4_2_groute.odb: $(OUT)/4_2_groute.stamp ;
$(OUT)/4_3_grepair.odb: $(OUT)/4_3_grepair.stamp ;
$(OUT)/5_route.odb: $(OUT)/5_route.stamp ;
$(OUT)/5_1_extract_slow.spef: $(OUT)/5_1_extract.stamp ;
$(OUT)/5_1_extract_fast.spef: $(OUT)/5_1_extract.stamp ;
$(OUT)/5_2_eco.odb: $(OUT)/5_2_eco.stamp ;
$(OUT)/6_final.def: $(OUT)/6_final.stamp ;
$(OUT)/6_final.v: $(OUT)/6_final.stamp ;
$(OUT)/scan_chains.csv: $(OUT)/3_3_stitch.stamp ;

# Floorplan and scan targets on the routed guides, with chains stitched
check-floorplan: $(OUT)/4_2_groute.stamp
	CHECK_DB=$(OUT)/4_2_groute.odb UTIL_MIN=48 UTIL_MAX=62 CHAINS=stitched \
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

# Function checks: lock, design, bench, goals, mutants and coverage through signoff
# (items listed in signoff/pending stay open and do not fail the run).
.PHONY: bench formal xprop unit ci ci-function
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,goals -j 4 --out build/signoff-bench

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,goals,mutants,coverage -j 6 --out build/signoff-ci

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

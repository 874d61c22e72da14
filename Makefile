# dls_top build, from the RTL to GDS and the hand-off views, and the sign-off runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

ROOT := $(CURDIR)
BUILD := build/flow
RESULTS := $(BUILD)/results
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
PLATFORM_DIR := $(ROOT)/$(BUILD)/platform/asap7

# The layout is built for the 1,000 MHz grade, whose SDC also sets the
# period that synthesis maps for
FUNC_SDC ?= constraints/func_g1000.sdc

THREADS ?= 8
export THREADS PLATFORM_DIR RESULTS REPORTS FUNC_SDC
export QT_QPA_PLATFORM ?= offscreen
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
TIME := /usr/bin/time -f 'elapsed %e s, peak memory %M kB'

RTL := $(sort $(wildcard rtl/*.sv))
FLOW_SDC := $(filter-out constraints/shift.sdc constraints/shift_ports.sdc,$(sort $(wildcard constraints/*.sdc)))
FLOW_COMMON := flow/setup.tcl
LATE_COMMON = $(FLOW_SDC) flow/placement_setup.tcl flow/corners.tcl flow/report.tcl flow/scan_order.tcl

.PHONY: all platform synth scan floorplan pdn place chains cts route eco final gds \
        handoff handoff-top ci ci-flow check-vt check-floorplan leakage fourstate scan-shift early model bench \
        signoff clean FORCE
all: final

# Content stamps: each stage lists its inputs, and the stamp file is rewritten
# only when their contents change, so a stage reruns on content, not on dates.
.SECONDEXPANSION:
$(STAMPS)/%.md5: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@md5sum $(inputs_$*) | cmp -s - $@ || md5sum $(inputs_$*) > $@

# Platform copy with RVT and LVT cells only
inputs_platform := scripts/prepare_platform.sh
platform: $(BUILD)/platform/asap7/config.mk
$(BUILD)/platform/asap7/config.mk: $(STAMPS)/platform.md5
	scripts/prepare_platform.sh $(BUILD)/platform/asap7

# Synthesis with OpenROAD-flow-scripts. DFFHQx4 has no scan twin, and the
# platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# $(call orfs,FOLDER,RTL) runs it in FOLDER/orfs on those sources.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
       PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(THREADS) \
       RESULTS_DIR=$(ROOT)/$(1)/orfs/results LOG_DIR=$(ROOT)/$(1)/orfs/logs \
       REPORTS_DIR=$(ROOT)/$(1)/orfs/reports OBJECTS_DIR=$(ROOT)/$(1)/orfs/objects \
       WORK_HOME=$(ROOT)/$(1)/orfs VERILOG_FILES='$(addprefix $(ROOT)/,$(2))' \
       DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*'
ORFS := $(call orfs,$(BUILD),$(RTL))

inputs_synth := $(RTL) $(FUNC_SDC) flow/config.mk $(BUILD)/platform/asap7/config.mk
synth: $(RESULTS)/1_synth.v
$(RESULTS)/1_synth.v: $(STAMPS)/synth.md5
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	rm -rf $(BUILD)/orfs
	$(TIME) $(ORFS) $(ROOT)/$(BUILD)/orfs/results/1_2_yosys.v 2>&1 | tee $(LOGS)/1_synth.log
	cp $(BUILD)/orfs/results/1_2_yosys.v $@
	cp $(BUILD)/orfs/reports/synth_stat.txt $(REPORTS)/1_synth_stat.txt

# Own OpenROAD stages, each from the database of the one before
define stage
inputs_$(1) := $(2) $(FLOW_COMMON) $(3)
$(RESULTS)/$(1).odb: $(STAMPS)/$(1).md5
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	$(TIME) $(OPENROAD) $(3) 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_1_scan,$(RESULTS)/1_synth.v,flow/scan.tcl))
$(eval $(call stage,2_2_floorplan,$(RESULTS)/2_1_scan.odb,flow/floorplan.tcl))
$(eval $(call stage,2_3_pdn,$(RESULTS)/2_2_floorplan.odb,flow/pdn.tcl))
$(eval $(call stage,3_1_global_place,$(RESULTS)/2_3_pdn.odb $(FLOW_SDC) flow/placement_setup.tcl,flow/global_place.tcl))
$(eval $(call stage,3_2_place,$(RESULTS)/3_1_global_place.odb $(FLOW_SDC) flow/placement_setup.tcl flow/place_images.tcl flow/path_classes.tcl,flow/place.tcl))
$(eval $(call stage,3_3_scan_chains,$(RESULTS)/3_2_place.odb $(LATE_COMMON),flow/scan_chains.tcl))
$(eval $(call stage,4_1_cts,$(RESULTS)/3_3_scan_chains.odb $(LATE_COMMON) flow/clock_balance.tcl flow/clock_leaves.tcl flow/scan_reorder.tcl,flow/cts.tcl))
$(eval $(call stage,4_2_cts_repair,$(RESULTS)/4_1_cts.odb $(LATE_COMMON),flow/cts_repair.tcl))
$(eval $(call stage,5_1_global_route,$(RESULTS)/4_2_cts_repair.odb $(LATE_COMMON) flow/clock_balance.tcl flow/clock_leaves.tcl flow/global_route_images.tcl flow/path_classes.tcl,flow/global_route.tcl))
# IR drop estimate of the global-routed layout at the grade's power, which
# must be within the 3% per rail before detailed routing starts
inputs_ir_estimate := $(RESULTS)/5_1_global_route.odb $(FUNC_SDC) flow/ir_estimate.tcl flow/ir_estimate_grid.tcl \
                      $(FLOW_COMMON)
$(REPORTS)/5_1_ir_estimate.rpt: $(STAMPS)/ir_estimate.md5
	IR_INPUT=$(RESULTS)/5_1_global_route.odb $(TIME) $(OPENROAD) flow/ir_estimate.tcl 2>&1 \
	  | tee $(LOGS)/5_1_ir_estimate.log
	grep '^ir_estimate' $(LOGS)/5_1_ir_estimate.log > $@.new
	@test $$(grep -c 'drop_pct' $@.new) -eq 2 || { echo "ir estimate: no figure for both rails"; exit 1; }
	@awk '/drop_pct/ && $$4 > 3.0 { print "ir estimate: " $$2 " drops " $$4 "%, over 3%"; bad = 1 } END { exit bad }' $@.new
	mv $@.new $@

$(eval $(call stage,5_2_detail_route,$(RESULTS)/5_1_global_route.odb $(REPORTS)/5_1_ir_estimate.rpt flow/placement_setup.tcl flow/corners.tcl,flow/detail_route.tcl))
$(eval $(call stage,5_3_eco,$(RESULTS)/5_2_detail_route.odb $(LATE_COMMON) flow/vt_recovery.tcl flow/clock_balance.tcl \
  flow/clock_leaves.tcl flow/gate_enables.tcl,flow/eco.tcl))
$(eval $(call stage,5_4_route_repair,$(RESULTS)/5_3_eco.odb $(LATE_COMMON) flow/clock_balance.tcl flow/gate_enables.tcl,flow/route_repair.tcl))
$(eval $(call stage,5_5_hold_fix,$(RESULTS)/5_4_route_repair.odb $(LATE_COMMON),flow/hold_fix.tcl))
$(eval $(call stage,6_1_final,$(RESULTS)/5_5_hold_fix.odb $(LATE_COMMON) flow/final_images.tcl,flow/final.tcl))

scan: $(RESULTS)/2_1_scan.odb
floorplan: $(RESULTS)/2_2_floorplan.odb
pdn: $(RESULTS)/2_3_pdn.odb
place: $(RESULTS)/3_2_place.odb
chains: $(RESULTS)/3_3_scan_chains.odb
cts: $(RESULTS)/4_2_cts_repair.odb
route: $(RESULTS)/5_2_detail_route.odb
eco: $(RESULTS)/5_3_eco.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds
gds: $(BUILD)/final.gds

# The database that sign-off reads
$(BUILD)/final.odb: $(RESULTS)/6_1_final.odb
	cp $< $@

# GDS: the routed DEF merged with the cells' layouts by the flow's KLayout
# script. KLayout reads the technology file's LEF paths from the DEF's
# folder, so they are written relative to the results, or the GDS loses its
# vias with a warning only. The SRAMs have no layout in the kit and stay
# empty cells.
KLAYOUT_TECH := $(BUILD)/klayout/dls_top.lyt
KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
            asap7sc7p5t_28_L_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef fakeram_32x46.lef)
KIT_GDS := $(addprefix $(PLATFORM_DIR)/gds/,asap7sc7p5t_28_R_220121a.gds asap7sc7p5t_28_L_220121a.gds)

$(KLAYOUT_TECH): $(BUILD)/platform/asap7/config.mk
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(KIT_LEFS) --reference-dir $(ROOT)/$(RESULTS)

$(BUILD)/final.gds: $(RESULTS)/6_1_final.odb $(KLAYOUT_TECH)
	GDS_ALLOW_EMPTY='fakeram_.*' $(TIME) klayout -zz -rd design_name=dls_top \
	  -rd in_def=$(ROOT)/$(RESULTS)/6_1_final.def -rd in_files='$(KIT_GDS)' -rd seal_file= \
	  -rd out_file=$(ROOT)/$@ -rd tech_file=$(ROOT)/$(KLAYOUT_TECH) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_2_gds.log

# The released layout and its files, which the hand-off and sign-off use
FINAL_ODB := $(BUILD)/final.odb
FINAL_GDS := $(BUILD)/final.gds
FINAL_SPEF := $(RESULTS)/6_1_final.spef
FINAL_RESULTS := $(RESULTS)
FINAL_NETLIST := 6_1_final.v
export FINAL_ODB

# Hand-off views of the final layout in build/handoff: GDS, SPEF, the
# functional SDC of each grade and the shift SDC, both netlists, LEF, pin
# order and Liberty at SS and FF (a session for each corner), then the
# clock report and our check of the views. The netlists, LEF, pin order and
# Liberty come from the session of FUNC_SDC, the grade that the layout was
# built for. The check must also refuse each damaged view of tests/cases,
# and fail at the item that the case names.
HANDOFF := build/handoff
HANDOFF_OPENROAD = HANDOFF=$(HANDOFF) $(TIME) $(OPENROAD)
HANDOFF_CASES := $(sort $(wildcard tests/cases/handoff_*.sed))
handoff: $(FINAL_GDS) $(FINAL_ODB)
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/work
	cp $(FINAL_GDS) $(HANDOFF)/dls_top.gds
	cp $(FINAL_SPEF) $(HANDOFF)/dls_top.spef
	VIEW_MODE=func_g1000 $(HANDOFF_OPENROAD) scripts/handoff_views.tcl 2>&1 | tee $(LOGS)/handoff_func_g1000.log
	VIEW_MODE=func $(HANDOFF_OPENROAD) scripts/handoff_views.tcl 2>&1 | tee $(LOGS)/handoff_func.log
	VIEW_MODE=shift $(HANDOFF_OPENROAD) scripts/handoff_views.tcl 2>&1 | tee $(LOGS)/handoff_shift.log
	HANDOFF_CORNER=SS $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl 2>&1 | tee $(LOGS)/handoff_liberty_ss.log
	HANDOFF_CORNER=FF $(HANDOFF_OPENROAD) scripts/handoff_liberty.tcl 2>&1 | tee $(LOGS)/handoff_liberty_ff.log
	HANDOFF_CORNER=SS $(HANDOFF_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/handoff_clocks_ss.log
	HANDOFF_CORNER=FF $(HANDOFF_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(LOGS)/handoff_clocks_ff.log
	HANDOFF_CORNER=SS $(HANDOFF_OPENROAD) scripts/check_handoff.tcl 2>&1 | tee $(LOGS)/handoff_check_ss.log
	HANDOFF_CORNER=FF $(HANDOFF_OPENROAD) scripts/check_handoff.tcl 2>&1 | tee $(LOGS)/handoff_check_ff.log
	python3 scripts/check_handoff.py $(HANDOFF) | tee $(HANDOFF)/dls_top_check.rpt
	@test -n "$(HANDOFF_CASES)" || { echo "handoff: no damaged view in tests/cases"; exit 1; }
	@for case in $(HANDOFF_CASES); do \
	  view=$$(sed -n 's/^# view: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$view" ] || [ -z "$$expect" ]; then \
	    echo "handoff: $$case names no view or no expected failure"; exit 1; \
	  fi; \
	  folder=$(HANDOFF)/work/$$(basename $$case .sed); \
	  mkdir -p $$folder; \
	  sed -f $$case $(HANDOFF)/$$view > $$folder/$$view; \
	  if cmp -s $$folder/$$view $(HANDOFF)/$$view; then \
	    echo "handoff: $$case leaves $$view unchanged"; exit 1; \
	  fi; \
	  if python3 scripts/check_handoff.py $(HANDOFF) $$folder > $$folder/check.log 2>&1; then \
	    echo "handoff: the check passed the damaged $$view of $$case"; exit 1; \
	  fi; \
	  if ! refusal=$$(grep -F "FAIL  $$expect" $$folder/check.log); then \
	    echo "handoff: $$case did not fail at '$$expect'"; cat $$folder/check.log; exit 1; \
	  fi; \
	  echo "handoff: $$case refused, $$refusal"; \
	done
	$(MAKE) --no-print-directory handoff-top
	ls -l $(HANDOFF)

# The views as a macro in a small top, at each corner and with the
# functional SDC of each grade, beside our own port timing of the layout
# from check_handoff.tcl. The budgets and slacks of the top depend on the
# period, the Liberty views do not. Each damaged view of
# tests/cases/top_*.sed must make it fail at both grades with the message
# that the case names, in a folder where the other files are links to the
# real ones.
TOP_SDC := dls_top_func_g1000.sdc dls_top_func.sdc
TOP_VIEWS := dls_top.lef $(TOP_SDC) dls_top_ss.lib dls_top_ff.lib work/reference_ss.tsv \
             work/reference_ff.tsv
TOP_CASES := $(sort $(wildcard tests/cases/top_*.sed))
handoff-top:
	@mkdir -p $(LOGS)
	HANDOFF_SDC=dls_top_func_g1000.sdc HANDOFF_CORNER=SS $(HANDOFF_OPENROAD) scripts/handoff_top.tcl 2>&1 \
	  | tee $(LOGS)/handoff_top_g1000_ss.log
	HANDOFF_SDC=dls_top_func_g1000.sdc HANDOFF_CORNER=FF $(HANDOFF_OPENROAD) scripts/handoff_top.tcl 2>&1 \
	  | tee $(LOGS)/handoff_top_g1000_ff.log
	HANDOFF_SDC=dls_top_func.sdc HANDOFF_CORNER=SS $(HANDOFF_OPENROAD) scripts/handoff_top.tcl 2>&1 \
	  | tee $(LOGS)/handoff_top_ss.log
	HANDOFF_SDC=dls_top_func.sdc HANDOFF_CORNER=FF $(HANDOFF_OPENROAD) scripts/handoff_top.tcl 2>&1 \
	  | tee $(LOGS)/handoff_top_ff.log
	@test -n "$(TOP_CASES)" || { echo "handoff-top: no damaged view in tests/cases"; exit 1; }
	@for case in $(TOP_CASES); do \
	  view=$$(sed -n 's/^# view: //p' $$case); \
	  corner=$$(sed -n 's/^# corner: //p' $$case); \
	  expect=$$(sed -n 's/^# expect: //p' $$case); \
	  if [ -z "$$view" ] || [ -z "$$corner" ] || [ -z "$$expect" ]; then \
	    echo "handoff-top: $$case names no view, corner or expected failure"; exit 1; \
	  fi; \
	  folder=$(HANDOFF)/work/$$(basename $$case .sed); \
	  rm -rf $$folder; \
	  mkdir -p $$folder/work; \
	  for file in $(TOP_VIEWS); do ln -s $(ROOT)/$(HANDOFF)/$$file $$folder/$$file; done; \
	  rm $$folder/$$view; \
	  sed -f $$case $(HANDOFF)/$$view > $$folder/$$view; \
	  if cmp -s $$folder/$$view $(HANDOFF)/$$view; then \
	    echo "handoff-top: $$case leaves $$view unchanged"; exit 1; \
	  fi; \
	  for sdc in $(TOP_SDC); do \
	    log=$$folder/top_$${sdc%.sdc}.log; \
	    if HANDOFF=$$folder HANDOFF_SDC=$$sdc HANDOFF_CORNER=$$corner $(OPENROAD) scripts/handoff_top.tcl \
	      > $$log 2>&1; then \
	      echo "handoff-top: the top took the damaged $$view of $$case with $$sdc"; exit 1; \
	    fi; \
	    if ! refusal=$$(grep -F "$$expect" $$log); then \
	      echo "handoff-top: $$case did not fail with '$$expect' with $$sdc"; cat $$log; exit 1; \
	    fi; \
	    echo "handoff-top: $$case refused with $$sdc, $$refusal"; \
	  done; \
	done

# Own checks on the placed design
check-vt: $(RESULTS)/3_2_place.odb
	CHECK_INPUT=$< $(OPENROAD) scripts/check_vt.tcl 2>&1 | tee $(LOGS)/check_vt.log

check-floorplan: $(RESULTS)/3_2_place.odb
	CHECK_INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Leakage at the typical corner of the released layout
leakage: $(FINAL_ODB)
	CHECK_INPUT=$< $(OPENROAD) scripts/leakage_tt.tcl 2>&1 | tee $(LOGS)/leakage_tt.log

# Constraints and taps of the placed design, at every mode and corner, for
# each grade
early: $(RESULTS)/3_2_place.odb
	signoff run signoff/dls_top_g1000.toml -j $(THREADS) --early $< --out build/signoff-early-g1000
	signoff run signoff/dls_top.toml -j $(THREADS) --early $< --out build/signoff-early

ci-flow: place check-floorplan check-vt early

ci: bench fourstate ci-flow

# Scan shift through every chain of the released netlist, in Icarus
scan-shift: $(FINAL_ODB)
	scripts/scan_shift.sh --results $(FINAL_RESULTS) --netlist $(FINAL_NETLIST)

# Four-state run of the RTL in Icarus: no control output unknown after reset
fourstate:
	scripts/fourstate.sh

# The model runs were measured on two threads, whatever THREADS the flow
# uses
MODEL_THREADS ?= 2
model:
	$(MAKE) -C model model THREADS=$(MODEL_THREADS)

# Bench, coverage and mutants at the 1,000 MHz period, and the 800 MHz
# configuration read and compared with the locked limits
bench:
	signoff run signoff/dls_top.toml --only lock,design -j $(THREADS) --out build/signoff-bench-g800
	signoff run signoff/dls_top_g1000.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out build/signoff-bench

# From a clean checkout this builds the layout to the GDS and signs it off
# at both grades, each on half the threads, beside our own scripts. The
# target fails if any of them failed. SIGNOFF_FLAGS can add --record, which
# renews runs/signoff.csv, or --release.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS := $(shell echo $$(( ($(THREADS) + 1) / 2 )))
signoff: final
	@status=0; \
	signoff run signoff/dls_top_g1000.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff \
	  > build/signoff-g1000.log 2>&1 & g1000=$$!; \
	signoff run signoff/dls_top.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) --out build/signoff-g800 \
	  > build/signoff-g800.log 2>&1 & g800=$$!; \
	wait $$g1000 || status=1; \
	tail -n 40 build/signoff-g1000.log; \
	wait $$g800 || status=1; \
	tail -n 40 build/signoff-g800.log; \
	$(MAKE) --no-print-directory scan-shift || status=1; \
	scripts/fourstate.sh || status=1; \
	CHECK_INPUT=$(FINAL_ODB) $(OPENROAD) scripts/check_vt.tcl || status=1; \
	CHECK_INPUT=$(FINAL_ODB) RESULTS=$(FINAL_RESULTS) $(OPENROAD) scripts/check_floorplan.tcl || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: PASS"; fi; \
	exit $$status

clean:
	rm -rf $(BUILD)/orfs $(RESULTS) $(REPORTS) $(LOGS) $(STAMPS) $(BUILD)/klayout \
	  $(BUILD)/final.odb $(BUILD)/final.gds build/handoff

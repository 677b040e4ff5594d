# ============================================================================
# Makefile : synthesis, placement and checks of kimzeyite_ing
# ============================================================================

SHELL            := /bin/bash
.SHELLFLAGS      := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

FLOW_HOME        ?= /opt/orfs/flow
export FLOW_HOME

BUILD            := build/kimzeyite_ing
RESULTS          := $(BUILD)/results
REPORTS          := $(BUILD)/reports
LOGS             := $(BUILD)/logs
STAMPS           := $(BUILD)/stamps

export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)

RTL              := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC         := constraints/kimzeyite_ing_func.sdc
SHIFT_SDC        := constraints/kimzeyite_ing_shift.sdc
CONFIG           := signoff/kimzeyite_ing.toml

OPENROAD         := openroad -no_init -exit -threads 4
TIME             := /usr/bin/time -f 'elapsed %e s, peak memory %M KB'

.PHONY: all synth synth-align16 floorplan global_place place ci ci-bench ci-early ci-floorplan clean FORCE

all: place

# ---------------------------------------------------------------- content stamps
# A stamp holds the checksums of a stage's inputs, and of any settings given
# as $(3), and is rewritten only when one of them changes. A stage therefore
# reruns on new content, never on a new date.
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# ---------------------------------------------------------------- synthesis
# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line: the platform's own, DFFHQx4 (no scan twin) and every RVT cell.
DONT_USE         := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

define orfs
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  RESULTS_DIR=$(1)/results LOG_DIR=$(1)/logs REPORTS_DIR=$(1)/reports OBJECTS_DIR=$(1)/objects \
  'DONT_USE_CELLS=$(DONT_USE)'
endef

SYNTH_INPUTS     := $(RTL) design.json flow/config.mk flow/synth_keep.tcl $(FUNC_SDC)

ALIGN_POSITIONS  ?= 8

SYNTH_KEEP       ?= 0

$(eval $(call stamp,1_synth,$(SYNTH_INPUTS),ALIGN_POSITIONS=$(ALIGN_POSITIONS) SYNTH_KEEP=$(SYNTH_KEEP) DONT_USE_CELLS=$(DONT_USE)))

$(RESULTS)/1_synth.odb: $(STAMPS)/1_synth.sha256
	rm -f $(RESULTS)/1_* $(RESULTS)/clock_period.txt
	$(call orfs,$(BUILD)) synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	grep -m1 ' cells$$' $(REPORTS)/synth_stat.txt

synth: $(RESULTS)/1_synth.odb

# The aligner at 16 positions, synthesized for the record only.
$(eval $(call stamp,1_synth_align16,$(SYNTH_INPUTS),ALIGN_POSITIONS=16 DONT_USE_CELLS=$(DONT_USE)))

$(BUILD)/align16/results/1_2_yosys.v: $(STAMPS)/1_synth_align16.sha256
	rm -f $(BUILD)/align16/results/1_*
	$(call orfs,$(BUILD)/align16) ALIGN_POSITIONS=16 synth

synth-align16: $(BUILD)/align16/results/1_2_yosys.v
	grep -m1 ' cells$$' $(BUILD)/align16/reports/synth_stat.txt

# ---------------------------------------------------------------- own stages
# $(1) stage, $(2) script, $(3) input database, $(4) further inputs
define stage
$(eval $(call stamp,$(1),$(2) flow/common.tcl $(3) $(4)))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sha256
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1)"
	@$(TIME) $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@tail -1 $(LOGS)/$(1).log
endef

$(eval $(call stage,2_1_floorplan,flow/floorplan.tcl,$(RESULTS)/1_synth.odb))
$(eval $(call stage,2_2_macro_place,flow/macro_place.tcl,$(RESULTS)/2_1_floorplan.odb))
$(eval $(call stage,2_3_pin_place,flow/pin_place.tcl,$(RESULTS)/2_2_macro_place.odb))
$(eval $(call stage,2_4_tapcell,flow/tapcell.tcl,$(RESULTS)/2_3_pin_place.odb))
$(eval $(call stage,2_5_pdn,flow/pdn.tcl,$(RESULTS)/2_4_tapcell.odb))
$(eval $(call stage,2_6_scan_swap,flow/scan_swap.tcl,$(RESULTS)/2_5_pdn.odb))
$(eval $(call stage,3_1_global_place,flow/global_place.tcl,$(RESULTS)/2_6_scan_swap.odb,$(FUNC_SDC)))
$(eval $(call stage,3_2_repair_scan,flow/repair_scan.tcl,$(RESULTS)/3_2_scan_stitch.odb,$(SHIFT_SDC)))
$(eval $(call stage,3_2_repair,flow/repair.tcl,$(RESULTS)/3_2_repair_scan.odb,$(FUNC_SDC)))
$(eval $(call stage,3_3_detail_place,flow/detail_place.tcl,$(RESULTS)/3_2_repair.odb,$(FUNC_SDC)))

floorplan: $(RESULTS)/2_6_scan_swap.odb

# The checks after global placement stop the flow: an unconstrained endpoint
# or a constraint that matches nothing in either mode, an illegal macro, an
# unconnected supply pin.
$(eval $(call stamp,3_1_check,flow/check_place.tcl flow/common.tcl $(RESULTS)/3_1_global_place.odb $(FUNC_SDC) $(SHIFT_SDC)))

$(REPORTS)/3_1_check.txt: $(STAMPS)/3_1_check.sha256
	@echo "3_1_check"
	@for mode in func shift; do \
	  MODE=$$mode $(TIME) $(OPENROAD) flow/check_place.tcl > $(LOGS)/3_1_check_$$mode.log 2>&1 \
	    || { grep -E '^FAIL|Error' $(LOGS)/3_1_check_$$mode.log >&2; exit 1; }; \
	  tail -2 $(LOGS)/3_1_check_$$mode.log; \
	done > $@
	@cat $@

global_place: $(REPORTS)/3_1_check.txt

# ---------------------------------------------------------------- report
$(eval $(call stamp,3_4_report,flow/report.tcl flow/picture.py flow/common.tcl $(RESULTS)/3_3_detail_place.odb $(FUNC_SDC)))

$(REPORTS)/3_4_report.txt: $(STAMPS)/3_4_report.sha256 $(REPORTS)/3_1_check.txt
	@echo "3_4_report"
	@$(TIME) $(OPENROAD) flow/report.tcl > $(LOGS)/3_4_report.log 2>&1 || { tail -30 $(LOGS)/3_4_report.log; exit 1; }
	klayout -zz -r flow/picture.py -rd dump=$(REPORTS)/3_4_layout.txt -rd image=$(REPORTS)/3_4_placement.png
	@cat $@

place: $(REPORTS)/3_4_report.txt
	PLACED_ODB=$(RESULTS)/3_3_detail_place.odb $(OPENROAD) scripts/check_floorplan.tcl

# ---------------------------------------------------------------- continuous integration
ci:
	$(MAKE) -k ci-bench ci-early ci-floorplan

ci-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff_bench

ci-early: global_place
	signoff run $(CONFIG) --early $(RESULTS)/3_1_global_place.odb --out $(BUILD)/signoff_early

ci-floorplan: global_place
	PLACED_ODB=$(RESULTS)/3_1_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl

clean:
	rm -rf $(BUILD)

# ---------------------------------------------------------------- back end
include flow/back_end.mk

# ============================================================================
# back_end.mk : scan stitching, clock trees, routing, GDS and checks
# ============================================================================
# Included by the root Makefile after its own stages. The variables below
# take the root Makefile's values when it sets them.

BUILD            ?= build/kimzeyite_ing
RESULTS          ?= $(BUILD)/results
REPORTS          ?= $(BUILD)/reports
LOGS             ?= $(BUILD)/logs
STAMPS           ?= $(BUILD)/stamps
FUNC_SDC         ?= constraints/kimzeyite_ing_func.sdc
SHIFT_SDC        ?= constraints/kimzeyite_ing_shift.sdc
CONFIG           ?= signoff/kimzeyite_ing.toml
TIME             ?= /usr/bin/time -f 'elapsed %e s, peak memory %M KB'

export RESULTS_DIR := $(RESULTS)
export REPORTS_DIR := $(REPORTS)

# Thread counts are pinned: four for every stage and twelve for routing,
# which the routing stages and the ECO's route pass set themselves.
BACK_END_OPENROAD := openroad -no_init -exit -threads 4

.PHONY: scan-stitch cts route eco eco-resize skew final-eco finish views clock-report clock-report-cts slvt-share utilization signoff FORCE

# ---------------------------------------------------------------- content stamps
# As in the root Makefile: a stamp holds the checksums of a stage's inputs
# and changes only when their content does.
ifndef stamp
define stamp
$(STAMPS)/$(1).sha256: $(2) FORCE
	@mkdir -p $(STAMPS)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
endif

# $(1) result, $(2) script, $(3) inputs, $(4) environment of the run
define back_end_stage
$(eval $(call stamp,$(1),$(2) flow/common.tcl $(3),$(4)))

$(RESULTS)/$(1).odb: $(STAMPS)/$(1).sha256
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1)"
	@$(4) $(TIME) $(BACK_END_OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 || { tail -30 $(LOGS)/$(1).log; exit 1; }
	@tail -1 $(LOGS)/$(1).log
endef

# ---------------------------------------------------------------- scan chains
# Stitched after global placement; repair and detailed placement follow.
$(eval $(call back_end_stage,3_2_scan_stitch,flow/scan_stitch.tcl,$(RESULTS)/3_1_global_place.odb))

scan-stitch: $(RESULTS)/3_2_scan_stitch.odb

# ---------------------------------------------------------------- clock trees
# One session builds the trees with both corners loaded. Repair follows in
# one session per mode and corner: setup and hold at SS, then hold at FF,
# in func mode and then in shift mode.
$(eval $(call back_end_stage,4_1_cts,flow/cts.tcl,$(RESULTS)/3_3_detail_place.odb $(FUNC_SDC)))
$(eval $(call back_end_stage,4_2_cts,flow/cts.tcl,$(RESULTS)/4_1_cts.odb $(FUNC_SDC),REPAIR_PASS=func_slow))
$(eval $(call back_end_stage,4_3_cts,flow/cts.tcl,$(RESULTS)/4_2_cts.odb $(FUNC_SDC),REPAIR_PASS=func_fast))
$(eval $(call back_end_stage,4_4_cts,flow/cts.tcl,$(RESULTS)/4_3_cts.odb $(SHIFT_SDC),REPAIR_PASS=shift_slow))
$(eval $(call back_end_stage,4_cts,flow/cts.tcl,$(RESULTS)/4_4_cts.odb $(SHIFT_SDC),REPAIR_PASS=shift_fast))

cts: $(RESULTS)/4_cts.odb

# ---------------------------------------------------------------- routing
# Global and detailed routing run in sessions of their own, so that a
# detailed route can start again from the stored global routes.
$(eval $(call back_end_stage,5_1_global_route,flow/route.tcl,flow/rail_vias.tcl $(RESULTS)/4_cts.odb $(FUNC_SDC)))
$(eval $(call back_end_stage,5_route,flow/detail_route.tcl,$(RESULTS)/5_1_global_route.odb $(FUNC_SDC)))

route: $(RESULTS)/5_route.odb

# ---------------------------------------------------------------- ECO
# Repair on the routed database, one session per mode and corner, with the
# timer's setup repair at SS in a session of its own after the threshold
# swaps, then the clock leaf twins, then one session that routes the block
# again.
$(eval $(call back_end_stage,5_3_eco_func_slow,flow/eco.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_route.odb $(FUNC_SDC),ECO_PASS=func_slow))
$(eval $(call back_end_stage,5_3_eco_setup_slow,flow/eco.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_3_eco_func_slow.odb $(FUNC_SDC),ECO_PASS=setup_slow))
$(eval $(call back_end_stage,5_4_eco_func_fast,flow/eco.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_3_eco_setup_slow.odb $(FUNC_SDC),ECO_PASS=func_fast))
$(eval $(call back_end_stage,5_5_eco_shift_slow,flow/eco.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_4_eco_func_fast.odb $(SHIFT_SDC),ECO_PASS=shift_slow))
$(eval $(call back_end_stage,5_6_eco_shift_fast,flow/eco.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_5_eco_shift_slow.odb $(SHIFT_SDC),ECO_PASS=shift_fast))

# Clock slew: leaf nets with a clock pin near the clocks check's slew limit
# at TT get a twin of their leaf buffer for their farther half
# (flow/eco_clock.tcl): a plan session at TT, which extracts the block and
# writes the SPEF, and a session that adds the twins. The route pass then
# routes the whole block.
CLOCK_ENV := CLOCK_INPUT=5_6_eco_shift_fast CLOCK_STEM=5_6_clock_twins
$(eval $(call stamp,5_6_clock_twins_plan,flow/eco_clock.tcl flow/eco_nets.tcl flow/common.tcl flow/corner.tcl $(RESULTS)/5_6_eco_shift_fast.odb $(FUNC_SDC),CLOCK_PASS=plan $(CLOCK_ENV)))

$(RESULTS)/5_6_clock_twins_plan.txt: $(STAMPS)/5_6_clock_twins_plan.sha256
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "5_6_clock_twins_plan"
	@CLOCK_PASS=plan $(CLOCK_ENV) $(TIME) $(BACK_END_OPENROAD) flow/eco_clock.tcl > $(LOGS)/5_6_clock_twins_plan.log 2>&1 || { rm -f $@; tail -30 $(LOGS)/5_6_clock_twins_plan.log; exit 1; }
	@tail -1 $(LOGS)/5_6_clock_twins_plan.log

$(eval $(call back_end_stage,5_6_clock_twins,flow/eco_clock.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_6_eco_shift_fast.odb $(RESULTS)/5_6_clock_twins_plan.txt $(FUNC_SDC),CLOCK_PASS=apply $(CLOCK_ENV)))
$(eval $(call back_end_stage,5_eco,flow/eco.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_6_clock_twins.odb $(FUNC_SDC),ECO_PASS=route))

# Threshold swaps on the rerouted block where setup at SS misses again,
# with hold checked at FF after them; no wire changes.
$(eval $(call back_end_stage,5_7_swap_slow,flow/eco_swap.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_eco.odb $(FUNC_SDC),SWAP_PASS=slow SWAP_ROUND=eco))
$(eval $(call back_end_stage,5_8_swap_fast,flow/eco_swap.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_eco.odb $(RESULTS)/5_7_swap_slow.odb $(FUNC_SDC),SWAP_PASS=fast SWAP_ROUND=eco))

eco: $(RESULTS)/5_8_swap_fast.odb

# Cell sizing for setup at SS, with hold checked at FF, then a route pass
# for the nets of moved cells. Each round's SPEF comes from a session of its
# own, which writes no database. Two rounds on the swapped block, the second
# on the first round's rerouted block, missed setup by more than the
# swapped block (runs/main8.rst, section 8); the target keeps them for the
# record. The final round works on the skew stage's block with a margin of
# 5 ps; its route pass routes the whole block afresh, and the final stage
# takes it.
# $(1) input, $(2) stem of the round, $(3) setup margin in ps, $(4) 1 to keep
# the wires of unchanged nets in the route pass, 0 to route every net afresh
define resize_round
$(eval $(call stamp,$(1)_spef,flow/eco_resize.tcl flow/eco_nets.tcl flow/common.tcl flow/corner.tcl $(RESULTS)/$(1).odb,RESIZE_PASS=extract RESIZE_INPUT=$(1) RESIZE_STEM=$(2)))

$(RESULTS)/$(1).spef: $(STAMPS)/$(1)_spef.sha256
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1).spef"
	@RESIZE_PASS=extract RESIZE_INPUT=$(1) RESIZE_STEM=$(2) $(TIME) $(BACK_END_OPENROAD) flow/eco_resize.tcl > $(LOGS)/$(1)_spef.log 2>&1 || { rm -f $$@; tail -30 $(LOGS)/$(1)_spef.log; exit 1; }
	@tail -1 $(LOGS)/$(1)_spef.log

$(eval $(call back_end_stage,$(2)_slow,flow/eco_resize.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/$(1).odb $(RESULTS)/$(1).spef $(FUNC_SDC),RESIZE_PASS=slow RESIZE_INPUT=$(1) RESIZE_STEM=$(2) RESIZE_MARGIN=$(3)))
$(eval $(call back_end_stage,$(2)_fast,flow/eco_resize.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/$(1).odb $(RESULTS)/$(2)_slow.odb $(RESULTS)/$(1).spef $(FUNC_SDC),RESIZE_PASS=fast RESIZE_INPUT=$(1) RESIZE_STEM=$(2) RESIZE_MARGIN=$(3)))
$(eval $(call back_end_stage,$(2),flow/eco_resize.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/$(2)_fast.odb $(FUNC_SDC),RESIZE_PASS=route RESIZE_INPUT=$(1) RESIZE_STEM=$(2) RESIZE_MARGIN=$(3) RESIZE_KEEP_WIRES=$(4)))
endef

$(eval $(call resize_round,5_8_swap_fast,5_9_resize,20,1))
$(eval $(call resize_round,5_9_resize,5_10_resize,20,1))

eco-resize: $(RESULTS)/5_10_resize.odb

# ---------------------------------------------------------------- clock skew
# Threshold swaps in the clk_core tree delay early registers and the
# capture registers of near-failing setup paths. Three sessions record the
# hold and clock limits, one chooses the swaps at SS, and three give back
# swaps on hold misses: func at FF, shift at FF and at SS. No cell moves and
# no wire changes, so the swapped block's SPEF serves every pass.
SKEW_INPUTS      := flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_8_swap_fast.odb $(RESULTS)/5_8_swap_fast.spef

# $(1) pass, $(2) constraints
define skew_limits
$(eval $(call stamp,5_9_skew_$(1),flow/eco_skew.tcl flow/common.tcl $(SKEW_INPUTS) $(2),SKEW_PASS=$(1)))

$(RESULTS)/5_9_skew_$(1).csv: $(STAMPS)/5_9_skew_$(1).sha256
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "5_9_skew_$(1)"
	@SKEW_PASS=$(1) $(TIME) $(BACK_END_OPENROAD) flow/eco_skew.tcl > $(LOGS)/5_9_skew_$(1).log 2>&1 || { rm -f $$@; tail -30 $(LOGS)/5_9_skew_$(1).log; exit 1; }
	@tail -1 $(LOGS)/5_9_skew_$(1).log
endef

$(eval $(call skew_limits,limits_func_fast,$(FUNC_SDC)))
$(eval $(call skew_limits,limits_shift_fast,$(SHIFT_SDC)))
$(eval $(call skew_limits,limits_shift_slow,$(SHIFT_SDC)))

SKEW_LIMITS      := $(foreach pass,limits_func_fast limits_shift_fast limits_shift_slow,$(RESULTS)/5_9_skew_$(pass).csv)

$(eval $(call back_end_stage,5_9_skew_slow,flow/eco_skew.tcl,$(SKEW_INPUTS) $(SKEW_LIMITS) $(FUNC_SDC),SKEW_PASS=slow))
$(eval $(call back_end_stage,5_9_skew_fast,flow/eco_skew.tcl,$(SKEW_INPUTS) $(RESULTS)/5_9_skew_slow.odb $(FUNC_SDC),SKEW_PASS=fast))
$(eval $(call back_end_stage,5_9_skew_shift_fast,flow/eco_skew.tcl,$(SKEW_INPUTS) $(RESULTS)/5_9_skew_fast.odb $(SHIFT_SDC),SKEW_PASS=shift_fast))
$(eval $(call back_end_stage,5_9_skew,flow/eco_skew.tcl,$(SKEW_INPUTS) $(RESULTS)/5_9_skew_shift_fast.odb $(SHIFT_SDC),SKEW_PASS=shift_slow))

skew: $(RESULTS)/5_9_skew.odb

# ---------------------------------------------------------------- final sizing
# A resize round on the skew stage's block, for the last setup misses at SS,
# the hold misses and the slew misses at FF. Its route pass routes every
# net afresh, since a route pass around kept wires on this block ended with
# violations that giving the named nets new wires did not clear.
$(eval $(call resize_round,5_9_skew,5_11_resize,5,0))

# Threshold swaps on the final round's rerouted block, for setup at SS and
# hold at FF, as after the ECO's route pass.
$(eval $(call back_end_stage,5_12_swap_slow,flow/eco_swap.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_11_resize.odb $(FUNC_SDC),SWAP_PASS=slow SWAP_ROUND=final))
$(eval $(call back_end_stage,5_12_swap,flow/eco_swap.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_11_resize.odb $(RESULTS)/5_12_swap_slow.odb $(FUNC_SDC),SWAP_PASS=fast SWAP_ROUND=final))

# Threshold raises for the last hold misses at FF, kept where setup at SS
# stands; the SPEF that the swaps' SS pass wrote serves all three passes.
HOLD_INPUTS      := flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_12_swap.odb $(RESULTS)/5_12_swap_slow.odb $(FUNC_SDC)
$(eval $(call back_end_stage,5_13_hold_list,flow/eco_hold.tcl,$(HOLD_INPUTS),HOLD_PASS=list))
$(eval $(call back_end_stage,5_13_hold_slow,flow/eco_hold.tcl,$(HOLD_INPUTS) $(RESULTS)/5_13_hold_list.odb,HOLD_PASS=slow))
$(eval $(call back_end_stage,5_13_hold,flow/eco_hold.tcl,$(HOLD_INPUTS) $(RESULTS)/5_13_hold_slow.odb,HOLD_PASS=fast))

# Slot clock trim and last hold buffers (flow/eco_trim.tcl): SLVT trunks
# and, where the ceiling asks and hold at FF allows, one trunk buffer less
# ahead of each late gearbox slot gate; delay buffers at the data pins that
# miss hold at FF in either mode; then a route pass that routes the changed
# nets globally and the whole block afresh.
TRIM_INPUTS      := flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_13_hold.odb $(RESULTS)/5_12_swap_slow.odb
$(eval $(call back_end_stage,5_14_trim_slow,flow/eco_trim.tcl,$(TRIM_INPUTS) $(FUNC_SDC),TRIM_PASS=slow))
$(eval $(call back_end_stage,5_14_trim_fast,flow/eco_trim.tcl,$(TRIM_INPUTS) $(RESULTS)/5_14_trim_slow.odb $(FUNC_SDC),TRIM_PASS=fast))
$(eval $(call back_end_stage,5_14_trim_shift,flow/eco_trim.tcl,$(TRIM_INPUTS) $(RESULTS)/5_14_trim_fast.odb $(SHIFT_SDC),TRIM_PASS=shift))
$(eval $(call back_end_stage,5_14_trim_apply,flow/eco_trim.tcl,$(TRIM_INPUTS) $(RESULTS)/5_14_trim_shift.odb $(FUNC_SDC),TRIM_PASS=apply))
$(eval $(call back_end_stage,5_14_trim,flow/eco_trim.tcl,flow/corner.tcl flow/eco_nets.tcl $(RESULTS)/5_14_trim_apply.odb $(FUNC_SDC),TRIM_PASS=route))

final-eco: $(RESULTS)/5_14_trim.odb

# ---------------------------------------------------------------- final views
# One session writes the database, DEF, netlist, GDS and picture.
$(eval $(call back_end_stage,6_final,flow/finish.tcl,$(RESULTS)/5_14_trim.odb))

$(RESULTS)/6_final.def $(RESULTS)/6_final.v $(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb

finish: $(RESULTS)/6_final.odb

# ---------------------------------------------------------------- hand-off views
# One session per view: the abstract, the SPEF, and one timing model per
# corner, SS then FF, each on the SPEF. A view whose run fails is removed.
$(eval $(call stamp,6_final_lef,flow/views.tcl flow/common.tcl $(RESULTS)/6_final.odb,VIEW=lef))
$(eval $(call stamp,6_final_spef,flow/views.tcl flow/common.tcl $(RESULTS)/6_final.odb,VIEW=spef))
$(eval $(call stamp,6_final_slow,flow/views.tcl flow/model_arcs.tcl flow/common.tcl flow/corner.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(FUNC_SDC),VIEW=lib CORNER=slow))
$(eval $(call stamp,6_final_fast,flow/views.tcl flow/model_arcs.tcl flow/common.tcl flow/corner.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(FUNC_SDC),VIEW=lib CORNER=fast))

# $(1) view, $(2) stamp and log, $(3) environment of the run
define view_stage
$(RESULTS)/$(1): $(STAMPS)/$(2).sha256
	@mkdir -p $(LOGS) $(REPORTS)
	@echo "$(1)"
	@$(3) $(TIME) $(BACK_END_OPENROAD) flow/views.tcl > $(LOGS)/$(2).log 2>&1 || { rm -f $$@; tail -30 $(LOGS)/$(2).log; exit 1; }
	@tail -1 $(LOGS)/$(2).log
endef

$(eval $(call view_stage,6_final.lef,6_final_lef,VIEW=lef))
$(eval $(call view_stage,6_final.spef,6_final_spef,VIEW=spef))
$(eval $(call view_stage,6_final_slow.lib,6_final_slow,VIEW=lib CORNER=slow))
$(eval $(call view_stage,6_final_fast.lib,6_final_fast,VIEW=lib CORNER=fast))

# One session at a time, in this order.
$(RESULTS)/6_final.spef: | $(RESULTS)/6_final.lef
$(RESULTS)/6_final_fast.lib: | $(RESULTS)/6_final_slow.lib

views: $(RESULTS)/6_final.lef $(RESULTS)/6_final.spef $(RESULTS)/6_final_slow.lib $(RESULTS)/6_final_fast.lib

# ---------------------------------------------------------------- clock report
# One session per corner, SS then FF, on extracted parasitics. A missed
# target fails the run after both corners are reported. The target is a
# mark written only when both pass, so that a failing run keeps its
# reports and runs again next time.
$(eval $(call stamp,clock_report,flow/clock_report.tcl flow/common.tcl flow/corner.tcl $(RESULTS)/6_final.odb $(FUNC_SDC)))

$(REPORTS)/clock_report.passed: $(STAMPS)/clock_report.sha256
	@mkdir -p $(LOGS) $(REPORTS)
	@status=0; for corner in slow fast; do \
	  CORNER=$$corner $(TIME) $(BACK_END_OPENROAD) flow/clock_report.tcl > $(LOGS)/clock_$$corner.log 2>&1 || status=1; \
	  cat $(REPORTS)/clock_$$corner.rpt || status=1; \
	done; if [ $$status = 0 ]; then touch $@; fi; exit $$status

clock-report: $(REPORTS)/clock_report.passed

# The same measurements on the clock tree stage's database.
clock-report-cts: $(RESULTS)/4_cts.odb
	@status=0; for corner in slow fast; do \
	  CORNER=$$corner CLOCK_ODB=$(RESULTS)/4_cts.odb CLOCK_STEM=clock_cts_$$corner \
	    $(BACK_END_OPENROAD) flow/clock_report.tcl > $(LOGS)/clock_cts_$$corner.log 2>&1 || status=1; \
	  cat $(REPORTS)/clock_cts_$$corner.rpt; \
	done; exit $$status

# ---------------------------------------------------------------- own checks
slvt-share: $(RESULTS)/6_final.v
	python3 scripts/slvt_share.py $(RESULTS)/6_final.v

utilization: $(RESULTS)/6_final.odb
	LAYOUT_ODB=$(RESULTS)/6_final.odb $(BACK_END_OPENROAD) scripts/utilization.tcl

# ---------------------------------------------------------------- sign-off
# The whole chain, the sign-off command and the project's own scripts. Every
# check runs even after another has failed, and the target fails if any did.
signoff: $(RESULTS)/6_final.odb
	@status=0; \
	signoff run $(CONFIG) --record || status=1; \
	$(MAKE) --no-print-directory -k views || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory slvt-share || status=1; \
	$(MAKE) --no-print-directory utilization || status=1; \
	PLACED_ODB=$(RESULTS)/3_3_detail_place.odb $(BACK_END_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	scripts/divider_phase.sh || status=1; \
	scripts/scan_shift.sh $(RESULTS)/6_final.odb $(REPORTS)/scan_chains.csv || status=1; \
	scripts/xprop.sh || status=1; \
	exit $$status

# Physical flow targets, run through OpenROAD-flow-scripts

SHELL := /bin/bash
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_WORK ?= $(FLOW_ROOT)/build/flow
FLOW_THREADS ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/fhtx/base
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/fhtx/base

# The platform overwrites DONT_USE_CELLS, so the list is given on make's command line. DFFHQx4 is
# barred because it has no scan twin, which leaves every flop a DFFHQN for the scan swap. RVT is
# loaded only for the clock-gate cells that the RTL instantiates.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

# ORFS runs one step at a time: under a parent make's jobserver it races on the floorplan's
# side files, which it has no rule for.
flow_orfs = mkdir -p $(1) && cd $(1) && $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(1) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)' $(if $(FLOW_VERILOG),VERILOG_FILES='$(FLOW_VERILOG)') $(FLOW_OVERRIDES)
FLOW_MAKE = $(call flow_orfs,$(FLOW_WORK))

# Every flop of the synthesized netlist must reach an output port or a macro input
# (scripts/check_dead_flops.py); the flow stops after synthesis otherwise.
FLOW_CHECK_DEAD_FLOPS = set -o pipefail; cd $(FLOW_ROOT)/scripts && ./check_dead_flops.py $(FLOW_RESULTS)/1_synth.odb 2>&1 | \
	tee $(FLOW_LOGS)/check_dead_flops.log

FLOW_CHECK_FLOORPLAN = set -o pipefail; openroad -no_splash -exit -python $(FLOW_ROOT)/scripts/check_floorplan.py \
	--config $(FLOW_ROOT)/flow/config.mk

# Stages whose own scripts ORFS does not track: a stage whose scripts' content changed since it
# was built is built again, and the stages after it follow (synthesis from the RTL, since ORFS would
# otherwise remake 1_synth.odb from the old netlist). Dates are not compared. A change to the
# configuration builds everything again from synthesis.
FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts
FLOW_STALE = \
	1_synth.odb:$(FLOW_ROOT)/flow/config.mk,$(FLOW_ROOT)/flow/constraints/fhtx_flow.sdc,$(FLOW_ROOT)/flow/constraints/fhtx_func.sdc,$(FLOW_SCRIPTS)/strict_names.tcl,$(FLOW_SCRIPTS)/synth_keep_registers.tcl,$(FLOW_SCRIPTS)/synth_named_registers.tcl \
	2_1_floorplan.odb:$(FLOW_SCRIPTS)/plan.tcl,$(FLOW_SCRIPTS)/pins.tcl,$(FLOW_SCRIPTS)/scan_swap.tcl,$(FLOW_SCRIPTS)/macro_lef.awk \
	2_2_floorplan_macro.odb:$(FLOW_SCRIPTS)/plan.tcl,$(FLOW_SCRIPTS)/macros.tcl,$(FLOW_SCRIPTS)/check_macros.tcl \
	2_4_floorplan_pdn.odb:$(FLOW_SCRIPTS)/pdn.tcl,$(FLOW_SCRIPTS)/check_supply.tcl \
	3_3_place_gp.odb:$(FLOW_SCRIPTS)/regions.tcl,$(FLOW_SCRIPTS)/global_place_done.tcl,$(FLOW_SCRIPTS)/scan_stitch.tcl,$(FLOW_SCRIPTS)/clone_registers.tcl,$(FLOW_SCRIPTS)/unit_repair.tcl,$(FLOW_SCRIPTS)/spare_cells.tcl,$(FLOW_SCRIPTS)/check_constraints.tcl,$(FLOW_SCRIPTS)/check_supply.tcl \
	3_4_place_resized.odb:$(FLOW_SCRIPTS)/place_repair.tcl \
	4_1_cts.odb:$(FLOW_SCRIPTS)/cts_prepare.tcl,$(FLOW_SCRIPTS)/cts_repair.tcl,$(FLOW_SCRIPTS)/macro_clocks.tcl,$(FLOW_SCRIPTS)/clock_trunks.tcl,$(FLOW_SCRIPTS)/clock_balance.tcl \
	5_1_grt.odb:$(FLOW_SCRIPTS)/grt_layers.tcl,$(FLOW_SCRIPTS)/grt_repair.tcl

.PHONY: flow-macros flow-stale synth floorplan place ci-flow cts route final eco eco-only views views-only flow-image flow-gate-tests flow-clean clock-study

# Run-time copies of the macro LEFs
FLOW_MACRO_LEFS = $(foreach macro,fakeram7_2048x39 fakeram7_256x256,$(FLOW_ROOT)/build/macros/$(macro).lef)

$(FLOW_ROOT)/build/macros/%.lef: $(FLOW_HOME)/platforms/asap7/lef/%.lef $(FLOW_SCRIPTS)/macro_lef.awk
	@mkdir -p $(dir $@)
	awk -f $(FLOW_SCRIPTS)/macro_lef.awk $< > $@.tmp && mv $@.tmp $@

flow-macros: $(FLOW_MACRO_LEFS)

flow-stale: flow-macros
	@mkdir -p $(FLOW_RESULTS)
	@for entry in $(FLOW_STALE); do \
	    stage=$(FLOW_RESULTS)/$${entry%%:*}; \
	    digest=$$(cat $$(echo $${entry#*:} | tr , ' ') | sha256sum | cut -c1-64); \
	    if [ -f $$stage ] && [ "$$(cat $$stage.inputs 2>/dev/null)" != "$$digest" ]; then \
	        echo "$$(basename $$stage): its scripts changed, so it is built again"; rm -f $$stage; \
	        if [ $$(basename $$stage) = 1_synth.odb ]; then rm -f $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil $(FLOW_RESULTS)/1_2_yosys.v; fi; \
	    fi; \
	    echo $$digest > $$stage.inputs; \
	done

synth: flow-stale
	$(FLOW_MAKE) synth
	$(FLOW_CHECK_DEAD_FLOPS)
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=report_synth FLOW_STAGE=1_synth

floorplan: flow-stale
	$(FLOW_MAKE) floorplan

place: flow-stale
	$(FLOW_MAKE) synth
	$(FLOW_CHECK_DEAD_FLOPS)
	$(FLOW_MAKE) floorplan
	$(FLOW_MAKE) place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/report_stage.tcl RUN_LOG_NAME_STEM=report_place FLOW_STAGE=3_place
	set -o pipefail; $(FLOW_CHECK_FLOORPLAN) $(FLOW_RESULTS)/3_place.odb 2>&1 | tee $(FLOW_LOGS)/check_floorplan_place.log

# CI: through global placement, with the flow's gates in the hooks, then each sign-off mode's
# constraints and the floorplan and scan check on the globally placed database. An endpoint
# fails only if neither mode times it.
# ORFS has no rule for a floorplan's side files, so a clean build goes through its stage targets
# before asking for the globally placed database.
ci-flow: flow-stale
	$(FLOW_MAKE) synth
	$(FLOW_CHECK_DEAD_FLOPS)
	$(FLOW_MAKE) floorplan
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb
	$(foreach mode,func shift,$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_mode.tcl RUN_LOG_NAME_STEM=check_mode_$(mode) \
	    FLOW_STAGE=3_3_place_gp FHTX_SDC=$(FLOW_ROOT)/flow/constraints/fhtx_$(mode).sdc \
	    FHTX_ENDPOINTS_FILE=$(FLOW_LOGS)/unconstrained_$(mode).txt && ) true
	@untimed=$$(sort $(FLOW_LOGS)/unconstrained_func.txt | comm -12 - <(sort $(FLOW_LOGS)/unconstrained_shift.txt)); \
	if [ -n "$$untimed" ]; then echo "$$untimed" | head -20; echo "FAIL  $$(echo "$$untimed" | wc -l) endpoints are timed in no mode"; exit 1; fi; \
	echo "PASS  every endpoint is timed in func or shift mode"
	set -o pipefail; $(FLOW_CHECK_FLOORPLAN) $(FLOW_RESULTS)/3_3_place_gp.odb 2>&1 | tee $(FLOW_LOGS)/check_floorplan_gp.log

cts: place
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route

final: route
	$(FLOW_MAKE) finish

# Timing ECO on the routed database, as the flow variant eco: a move round that brings far clock
# buffers onto their loads (flow/scripts/eco_clock_move.tcl), repair on the routed extraction
# (flow/scripts/eco_timing.tcl), a hold round on the ECO's own extraction (flow/scripts/eco_extract.tcl,
# flow/scripts/eco_hold.tcl), each routed incrementally in a session of its own, then the final
# report and GDS
FLOW_ECO_RESULTS = $(FLOW_WORK)/results/asap7/fhtx/eco
FLOW_ECO = $(FLOW_MAKE) FLOW_VARIANT=eco

eco: final
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk eco-only

# A round is run again only when the content of its scripts, settings or input database changed.
eco_digest = cat $(1) | sha256sum | cut -c1-64
eco_round = digest=$$($(call eco_digest,$(2))); \
	if [ -f $(FLOW_ECO_RESULTS)/$(1) ] && [ "$$(cat $(FLOW_ECO_RESULTS)/$(1).inputs 2>/dev/null)" = "$$digest" ]; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(FLOW_ECO_RESULTS)/$(1) $(FLOW_ECO_RESULTS)/$(1).inputs && { $(3); } && echo $$digest > $(FLOW_ECO_RESULTS)/$(1).inputs; \
	fi
ECO_SETTINGS = $(FLOW_ECO_RESULTS)/eco_settings.txt
ECO_ROUTE_SCRIPTS = $(FLOW_SCRIPTS)/eco_detail_route.tcl $(FLOW_SCRIPTS)/eco_route.tcl
export FHTX_ECO_ROUTE_ATTEMPTS = 3
# Routing of a round's placed database ($(1)) into $(2): a new session for each attempt, as long as
# the last one listed a net to unwire (flow/scripts/eco_route.tcl)
eco_route = rm -f $(FLOW_ECO_RESULTS)/$(1).unwire; \
	for attempt in $$(seq 1 $(FHTX_ECO_ROUTE_ATTEMPTS)); do \
	    listed=$$(cat $(FLOW_ECO_RESULTS)/$(1).unwire 2>/dev/null | wc -l); \
	    if $(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_detail_route.tcl RUN_LOG_NAME_STEM=$(1)_route_$$attempt \
	        FHTX_ROUTE_FROM=$(1) FHTX_ROUTE_TO=$(2) FHTX_ROUTE_ATTEMPT=$$attempt; then break; fi; \
	    if [ $$(cat $(FLOW_ECO_RESULTS)/$(1).unwire 2>/dev/null | wc -l) -le $$listed ] || [ $$attempt -eq $(FHTX_ECO_ROUTE_ATTEMPTS) ]; then exit 1; fi; \
	done

eco-only:
	mkdir -p $(FLOW_ECO_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_synth.odb $(FLOW_ECO_RESULTS)/
	cat $(FLOW_ROOT)/flow/config.mk > $(ECO_SETTINGS) && echo "threads $(FLOW_THREADS) attempts $(FHTX_ECO_ROUTE_ATTEMPTS)" >> $(ECO_SETTINGS)
	$(call eco_round,6_0_move_placed.odb,$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.spef $(ECO_SETTINGS) \
	    $(FLOW_SCRIPTS)/eco_clock_move.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/clock_balance_routed.tcl, \
	    $(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_clock_move.tcl RUN_LOG_NAME_STEM=6_0_move FHTX_ECO_FROM=$(FLOW_RESULTS))
	$(call eco_round,6_0_move_routed.odb,$(FLOW_ECO_RESULTS)/6_0_move_placed.odb $(ECO_SETTINGS) $(ECO_ROUTE_SCRIPTS), \
	    $(call eco_route,6_0_move_placed,6_0_move_routed))
	$(call eco_round,6_0_move.spef,$(FLOW_ECO_RESULTS)/6_0_move_routed.odb $(ECO_SETTINGS) $(FLOW_SCRIPTS)/eco_extract.tcl, \
	    $(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_move_extract \
	    FHTX_EXTRACT_FROM=6_0_move_routed FHTX_EXTRACT_TO=6_0_move)
	$(call eco_round,6_0_eco_placed.odb,$(FLOW_ECO_RESULTS)/6_0_move_routed.odb $(FLOW_ECO_RESULTS)/6_0_move.spef $(ECO_SETTINGS) \
	    $(FLOW_SCRIPTS)/eco_timing.tcl $(FLOW_SCRIPTS)/eco_route.tcl $(FLOW_SCRIPTS)/clock_balance.tcl $(FLOW_SCRIPTS)/clock_balance_routed.tcl, \
	    $(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_timing.tcl RUN_LOG_NAME_STEM=6_0_eco)
	$(call eco_round,6_0_eco_routed.odb,$(FLOW_ECO_RESULTS)/6_0_eco_placed.odb $(ECO_SETTINGS) $(ECO_ROUTE_SCRIPTS), \
	    $(call eco_route,6_0_eco_placed,6_0_eco_routed))
	$(call eco_round,6_0_eco.spef,$(FLOW_ECO_RESULTS)/6_0_eco_routed.odb $(ECO_SETTINGS) $(FLOW_SCRIPTS)/eco_extract.tcl, \
	    $(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=6_0_eco_extract \
	    FHTX_EXTRACT_FROM=6_0_eco_routed FHTX_EXTRACT_TO=6_0_eco)
	$(call eco_round,6_0_hold_placed.odb,$(FLOW_ECO_RESULTS)/6_0_eco_routed.odb $(FLOW_ECO_RESULTS)/6_0_eco.spef $(ECO_SETTINGS) \
	    $(FLOW_SCRIPTS)/eco_hold.tcl $(FLOW_SCRIPTS)/eco_route.tcl, \
	    $(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_hold)
	$(call eco_round,6_1_fill.odb,$(FLOW_ECO_RESULTS)/6_0_hold_placed.odb $(ECO_SETTINGS) $(ECO_ROUTE_SCRIPTS), \
	    $(call eco_route,6_0_hold_placed,6_1_fill))
	$(FLOW_ECO) do-6_report do-gds

# The clock tree step's balancing, one step at a time with the skew after each, on the placed
# database (flow/scripts/clock_study.tcl; about 35 minutes at 4 threads, no database written)
clock-study: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_study.tcl RUN_LOG_NAME_STEM=clock_study

# Hand-off views of the ECO's database: GDS, LEF, netlist, SPEF, and the SDC and the Liberty at SS
# and FF of each mode. A Liberty view has its corner alone loaded, and an SDC view both.
views: eco
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk views-only

views-only:
	$(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_ss CORNERS=slow FHTX_VIEW_NAME=ss
	$(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_ff CORNERS=fast FHTX_VIEW_NAME=ff
	$(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_shift_ss CORNERS=slow FHTX_VIEW_NAME=shift_ss
	$(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_shift_ff CORNERS=fast FHTX_VIEW_NAME=shift_ff
	$(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_func CORNERS='slow fast' FHTX_VIEW_NAME=func
	$(FLOW_ECO) run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl RUN_LOG_NAME_STEM=views_shift CORNERS='slow fast' FHTX_VIEW_NAME=shift
	ls -l $(FLOW_ECO_RESULTS)/views

# Layout picture of a database, the routed one by default (runs/fhtx_routed.png)
FLOW_IMAGE_ODB ?= $(FLOW_RESULTS)/6_final.odb
flow-image:
	openroad -no_splash -exit -python $(FLOW_SCRIPTS)/layout_boxes.py $(FLOW_IMAGE_ODB) $(FLOW_WORK)/layout.json
	$(PYTHON_EXE) $(FLOW_SCRIPTS)/layout_image.py $(FLOW_WORK)/layout.json $(FLOW_WORK)/layout.png

# Each gate of ci-flow made to fail once on a bad input from tests/cases/flow_gates, in scratch
# folders seeded from the last flow run. A gate test passes when its step fails with the gate's message.
FLOW_GATES = $(FLOW_WORK)_gates
FLOW_CASES = $(FLOW_ROOT)/tests/cases/flow_gates
flow_seed = rm -rf $(FLOW_GATES)/$(1) && mkdir -p $(FLOW_GATES)/$(1)/results/asap7/fhtx/base && \
	cp $(foreach file,$(2),$(FLOW_RESULTS)/$(file)) $(FLOW_GATES)/$(1)/results/asap7/fhtx/base/
flow_expect_failure = if $(1) > $(FLOW_GATES)/$(2).log 2>&1; then echo "FAIL  gate $(2) passed a bad input"; exit 1; fi; \
	grep -q '$(3)' $(FLOW_GATES)/$(2).log && echo "PASS  gate $(2) failed as it should: $$(grep -m1 '$(3)' $(FLOW_GATES)/$(2).log)"

flow-gate-tests:
	@$(call flow_seed,unmatched,1_2_yosys.v)
	@cp $(FLOW_CASES)/unmatched_name.sdc $(FLOW_GATES)/unmatched/results/asap7/fhtx/base/1_2_yosys.sdc
	@$(call flow_expect_failure,$(call flow_orfs,$(FLOW_GATES)/unmatched) do-1_synth,unmatched,matches nothing)
	@$(call flow_expect_failure,$(FLOW_MAKE) run RUN_SCRIPT=$(FLOW_SCRIPTS)/check_mode.tcl RUN_LOG_NAME_STEM=gate_unconstrained \
	    FLOW_STAGE=3_3_place_gp FHTX_SDC=$(FLOW_CASES)/unconstrained.sdc,unconstrained,FLW-0940)
	@$(call flow_seed,macros,2_1_floorplan.odb 2_1_floorplan.sdc)
	@$(call flow_expect_failure,$(call flow_orfs,$(FLOW_GATES)/macros) do-2_2_floorplan_macro \
	    PRE_MACRO_PLACE_TCL=$(FLOW_CASES)/overlapping_macros.tcl,macros,FLW-0960)
	@$(call flow_seed,supply,2_3_floorplan_tapcell.odb 2_1_floorplan.sdc)
	@$(call flow_expect_failure,$(call flow_orfs,$(FLOW_GATES)/supply) do-2_4_floorplan_pdn \
	    PDN_TCL=$(FLOW_CASES)/unconnected_supply.tcl,supply,FLW-0950)
	@$(call flow_expect_failure,$(FLOW_CHECK_FLOORPLAN) $(FLOW_RESULTS)/2_2_floorplan_macro.odb,floorplan_check,FAIL  floorplan check)
	@$(call flow_seed,clones,3_place.odb 3_place.sdc)
	@$(call flow_expect_failure,$(call flow_orfs,$(FLOW_GATES)/clones) do-4_1_cts \
	    PRE_CTS_TCL=$(FLOW_CASES)/miswired_clone.tcl,clones,FLW-0986)

flow-clean:
	rm -rf $(FLOW_WORK)

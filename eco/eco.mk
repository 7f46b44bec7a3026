# Release 1.2: the PEAKS_LEFT counter as a metal-only change on release 1.1's database.
#
# The frozen sources (rtl/, model/, tb/, sim/) stay as release 1.1 has them. eco/rtl.patch (the
# RTL) and eco/bench.patch (reference model, case generator and benches) are applied to a copy of
# them in build/eco/src, which eco/design.json names.
ECO_SRC = build/eco/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch

.PHONY: eco-sources

# Built again only when the content of the patches or of the frozen sources changed
eco-sources:
	@digest=$$(cat $(ECO_PATCHES) $$(find rtl model tb sim -type f -not -name '*.pyc' | sort) | sha256sum | cut -c1-64); \
	if [ "$$(cat $(ECO_SRC)/.inputs 2>/dev/null)" = "$$digest" ]; then echo "$(ECO_SRC): sources unchanged, kept"; exit 0; fi; \
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC) && cp -r rtl model tb sim $(ECO_SRC)/ && \
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --forward --quiet < $$patch || exit 1; \
	done; \
	echo $$digest > $(ECO_SRC)/.inputs

# The patched RTL through the frozen synthesis settings: the netlist that the changed layout must
# equal (files.synth of signoff/fhtx_eco.toml)
ECO_FLOW_WORK = $(CURDIR)/build/eco/flow

.PHONY: eco-synth
eco-synth: eco-sources
	$(MAKE) synth FLOW_WORK=$(ECO_FLOW_WORK) FLOW_VERILOG="$$(ls $(CURDIR)/$(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')"

# The ECO on release 1.1's signed-off database, as the flow variant peaks_left: the spares are
# wired by eco/peaks_left.py, only the changed nets are routed (eco/route_nets.tcl), and ORFS
# writes the final report and GDS. A step runs again only when the content of its inputs changed.
PEAKS_RESULTS = $(FLOW_WORK)/results/asap7/fhtx/peaks_left
PEAKS_LOGS = $(FLOW_WORK)/logs/asap7/fhtx/peaks_left
PEAKS_THREADS ?= $(FLOW_THREADS)
peaks_round = digest=$$(cat $(2) | sha256sum | cut -c1-64); \
	if [ -f $(PEAKS_RESULTS)/$(1) ] && [ "$$(cat $(PEAKS_RESULTS)/$(1).inputs 2>/dev/null)" = "$$digest" ]; then \
	    echo "$(1): inputs unchanged, kept"; \
	else \
	    rm -f $(PEAKS_RESULTS)/$(1) $(PEAKS_RESULTS)/$(1).inputs && { $(3); } && echo $$digest > $(PEAKS_RESULTS)/$(1).inputs; \
	fi

.PHONY: eco-peaks eco-peaks-only views-peaks
eco-peaks: eco eco-synth
	$(MAKE) eco-peaks-only

eco-peaks-only:
	mkdir -p $(PEAKS_RESULTS) $(PEAKS_LOGS)
	cp $(FLOW_ECO_RESULTS)/1_2_yosys.v $(FLOW_ECO_RESULTS)/1_synth.odb $(PEAKS_RESULTS)/
	cp $(FLOW_ECO_RESULTS)/6_final.sdc $(PEAKS_RESULTS)/6_1_fill.sdc
	set -o pipefail; $(call peaks_round,6_0_patched.odb,$(FLOW_ECO_RESULTS)/6_final.odb eco/peaks_left.py scripts/load_design.py $(FUNC_SDC), \
	    openroad -python -no_init -no_splash -exit eco/peaks_left.py --start $(FLOW_ECO_RESULTS)/6_final.odb \
	    --sdc $(FUNC_SDC) --out $(PEAKS_RESULTS)/6_0_patched.odb --results $(PEAKS_RESULTS) 2>&1 \
	    | tee $(PEAKS_LOGS)/6_0_patched.log)
	set -o pipefail; $(call peaks_round,6_1_fill.odb,$(PEAKS_RESULTS)/6_0_patched.odb $(PEAKS_RESULTS)/nets.txt eco/route_nets.tcl $(wildcard eco/route_nets.py), \
	    FHTX_ROUTE_IN=$(PEAKS_RESULTS)/6_0_patched.odb FHTX_ROUTE_NETS=$(PEAKS_RESULTS)/nets.txt \
	    FHTX_ROUTE_OUT=$(PEAKS_RESULTS)/6_1_fill.odb FHTX_ROUTE_WORK=$(FLOW_WORK)/peaks_route \
	    FHTX_ROUTE_THREADS=$(PEAKS_THREADS) openroad -no_splash -exit eco/route_nets.tcl 2>&1 | tee $(PEAKS_LOGS)/6_1_route.log)
	$(FLOW_MAKE) FLOW_VARIANT=peaks_left do-6_report do-gds

# signoff/fhtx_eco.toml's nets_rerouted bound and the flops of its PEAKS_LEFT crossing must be the
# ECO's own lists. eco/eco_lists.py --write sets them from a run's results.
.PHONY: eco-lists-check eco-lists-check-bad
eco-lists-check:
	$(PYTHON) eco/eco_lists.py $(PEAKS_RESULTS)

eco-lists-check-bad:
	@if $(PYTHON) eco/eco_lists.py tests/cases/checks/eco_lists --config tests/cases/checks/eco_lists/listed.toml; then \
	    echo "FAIL: the ECO list check passed a configuration that misses a flop"; exit 1; \
	else echo "PASS: the ECO list check fails on a configuration that misses a flop, as expected"; fi

# The ECO router's own checks, each seen to fail once: on the kit's gcd example, a mock change of
# three gates must route and compare clean, and a missing listed net, a held wire lost after the
# splice and a moved instance must each stop it (tests/cases/checks/route_nets)
ROUTE_CHECK = $(CURDIR)/build/eco/route_check
ROUTE_CHECK_CASES = $(CURDIR)/tests/cases/checks/route_nets
route_check_env = ROUTE_CHECK=$(ROUTE_CHECK) FHTX_ROUTE_THREADS=2 FHTX_ROUTE_WORK=$(ROUTE_CHECK)/$(1) \
	FHTX_MACRO_LEF_DIR=$(ROUTE_CHECK)
# $(1) work folder, $(2) message that the failure must print, $(3) the run
define route_check_bad
$(3) > $(ROUTE_CHECK)/$(1).log 2>&1; status=$$?; \
if [ $$status -ne 0 ] && grep -q '$(2)' $(ROUTE_CHECK)/$(1).log; then echo "PASS: $(1) stops the ECO router ($(2))"; \
else tail -n 5 $(ROUTE_CHECK)/$(1).log; echo "FAIL: $(1) should stop the ECO router with $(2) (exit $$status)"; exit 1; fi
endef

.PHONY: eco-route-check-bad
eco-route-check-bad:
	mkdir -p $(ROUTE_CHECK)
	cd $(ROUTE_CHECK) && $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk WORK_HOME=$(ROUTE_CHECK)/gcd NUM_CORES=2 finish \
	    > $(ROUTE_CHECK)/gcd.log 2>&1 || { tail -n 20 $(ROUTE_CHECK)/gcd.log; exit 1; }
	ROUTE_CHECK=$(ROUTE_CHECK) ROUTE_CHECK_IN=$(ROUTE_CHECK)/gcd/results/asap7/gcd/base/6_final.odb \
	    openroad -no_splash -exit $(ROUTE_CHECK_CASES)/mock_eco.tcl > $(ROUTE_CHECK)/mock.log 2>&1 \
	    || { tail -n 20 $(ROUTE_CHECK)/mock.log; exit 1; }
	$(call route_check_env,good) FHTX_ROUTE_IN=$(ROUTE_CHECK)/patched.odb FHTX_ROUTE_NETS=$(ROUTE_CHECK)/nets.txt \
	    FHTX_ROUTE_OUT=$(ROUTE_CHECK)/routed.odb openroad -no_splash -exit eco/route_nets.tcl > $(ROUTE_CHECK)/good.log 2>&1 \
	    || { tail -n 20 $(ROUTE_CHECK)/good.log; echo "FAIL: the mock change does not route clean"; exit 1; }
	@echo "PASS: the mock change routes, and its held wiring compares equal ($$(grep -o 'held wiring unchanged.*' $(ROUTE_CHECK)/good.log))"
	@$(call route_check_bad,no_such_net,FLW-1305,$(call route_check_env,no_such_net) FHTX_ROUTE_IN=$(ROUTE_CHECK)/patched.odb \
	    FHTX_ROUTE_NETS=$(ROUTE_CHECK_CASES)/no_such_net.txt FHTX_ROUTE_OUT=$(ROUTE_CHECK)/no_such_net.odb \
	    openroad -no_splash -exit eco/route_nets.tcl)
	ROUTE_CHECK=$(ROUTE_CHECK) openroad -no_splash -exit $(ROUTE_CHECK_CASES)/held_wire_lost.tcl > $(ROUTE_CHECK)/tamper1.log 2>&1
	ROUTE_CHECK=$(ROUTE_CHECK) openroad -no_splash -exit $(ROUTE_CHECK_CASES)/instance_moved.tcl > $(ROUTE_CHECK)/tamper2.log 2>&1
	@$(call route_check_bad,held_wire_lost,FLW-1325,$(call route_check_env,held_wire_lost) FHTX_ROUTE_STEP=compare \
	    FHTX_ROUTE_IN=$(ROUTE_CHECK)/patched.odb FHTX_ROUTE_NETS=$(ROUTE_CHECK)/nets.txt \
	    FHTX_ROUTE_OUT=$(ROUTE_CHECK)/held_wire_lost.odb openroad -no_splash -exit eco/route_nets.tcl)
	@$(call route_check_bad,instance_moved,FLW-1325,$(call route_check_env,instance_moved) FHTX_ROUTE_STEP=compare \
	    FHTX_ROUTE_IN=$(ROUTE_CHECK)/patched.odb FHTX_ROUTE_NETS=$(ROUTE_CHECK)/nets.txt \
	    FHTX_ROUTE_OUT=$(ROUTE_CHECK)/instance_moved.odb openroad -no_splash -exit eco/route_nets.tcl)

# Hand-off views of the ECO's database, one corner or mode a session
views-peaks:
	$(foreach view,ss:slow ff:fast shift_ss:slow shift_ff:fast func:slow shift:slow, \
	    $(FLOW_MAKE) FLOW_VARIANT=peaks_left run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(word 1,$(subst :, ,$(view))) CORNERS=$(word 2,$(subst :, ,$(view))) \
	    FHTX_VIEW_NAME=$(word 1,$(subst :, ,$(view))) && ) true
	ls -l $(PEAKS_RESULTS)/views

-include eco/bench.mk

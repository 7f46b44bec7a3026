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
	    --sdc $(FUNC_SDC) --out $(PEAKS_RESULTS)/6_0_patched.odb --results $(PEAKS_RESULTS) 2>&1 | tee $(PEAKS_LOGS)/6_0_patched.log)
	set -o pipefail; $(call peaks_round,6_1_fill.odb,$(PEAKS_RESULTS)/6_0_patched.odb $(PEAKS_RESULTS)/nets.txt eco/route_nets.tcl $(wildcard eco/route_nets.py), \
	    FHTX_ROUTE_IN=$(PEAKS_RESULTS)/6_0_patched.odb FHTX_ROUTE_NETS=$(PEAKS_RESULTS)/nets.txt \
	    FHTX_ROUTE_OUT=$(PEAKS_RESULTS)/6_1_fill.odb FHTX_ROUTE_WORK=$(FLOW_WORK)/peaks_route \
	    FHTX_ROUTE_THREADS=$(PEAKS_THREADS) openroad -no_splash -exit eco/route_nets.tcl 2>&1 | tee $(PEAKS_LOGS)/6_1_route.log)
	$(FLOW_MAKE) FLOW_VARIANT=peaks_left do-6_report do-gds

# Hand-off views of the ECO's database, one corner or mode a session
views-peaks:
	$(foreach view,ss:slow ff:fast shift_ss:slow shift_ff:fast func:slow shift:slow, \
	    $(FLOW_MAKE) FLOW_VARIANT=peaks_left run RUN_SCRIPT=$(FLOW_SCRIPTS)/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(word 1,$(subst :, ,$(view))) CORNERS=$(word 2,$(subst :, ,$(view))) \
	    FHTX_VIEW_NAME=$(word 1,$(subst :, ,$(view))) && ) true
	ls -l $(PEAKS_RESULTS)/views

-include eco/bench.mk

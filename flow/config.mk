# fhtx: OpenROAD-flow-scripts configuration, ASAP7

FHTX_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FHTX_ROOT
export FHTX_FLOW_DIR = $(FHTX_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = fhtx
export DESIGN_NICKNAME = fhtx

# Sources
export VERILOG_FILES ?= $(sort $(wildcard $(FHTX_ROOT)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = LANES 2
export SDC_FILE = $(FHTX_FLOW_DIR)/constraints/fhtx_flow.sdc

# Macros
FHTX_MACROS = fakeram7_2048x39 fakeram7_256x256
# The LEFs are run-time copies with the supply stripes and obstruction pulled back from the pin edge
# (flow/scripts/macro_lef.awk), made by flow/flow.mk before the floorplan.
export FHTX_MACRO_LEF_DIR = $(FHTX_ROOT)/build/macros
export ADDITIONAL_LEFS = $(foreach macro,$(FHTX_MACROS),$(FHTX_MACRO_LEF_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(FHTX_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Synthesis
# Flops and clock buffers come from the first Vt. SLVT is capped at 35% of the cells by the
# chip's leakage budget, and RVT is loaded for the RVT clock-gate cells that the RTL instantiates.
export ASAP7_USE_VT = LVT SLVT RVT
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 904
export ADDER_MAP_FILE :=
# Every RTL register stays one flop under its own name, so that sign-off pairs the netlist with
# the RTL register by register. The canonicalize hook maps the flop arrays to flops, keeps equal
# registers apart and names each flop after its register; the synthesis script puts those names
# back on flops that opt_dff rebuilt. FSM recoding is off because it re-encoded u_loader.state_q
# one-hot in flops with no names.
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = $(FHTX_FLOW_DIR)/scripts/synth_keep_registers.tcl
export SYNTH_SCRIPT = $(FHTX_FLOW_DIR)/scripts/synth_named_registers.tcl
# ABC's area script maps for delay. On the RTL it gave 137 ps of slack without wires against 90 with
# the speed script, for 4.8% more cell area and 11% more cells.
export ABC_AREA = 1

# Timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Outline
# The die is exactly 4:1 and the core keeps east and west margins four times the north and south ones.
# Both margins are whole rows (0.27 um) so that the rails, tracks and sites line up with the die origin.
# The height is the RTL freeze outline: the routed cells and taps of run flow-route-3 (16,076 um2)
# and the ten macros (32,682 um2) at 53% need a core of 92,000 um2, so 606.96 x 151.74 um
# (562 rows) inside a 624.24 x 156.06 um die. Runs up to flow-route-3 used 618.84 x 154.71 um,
# sized from the synthesized area.
export FHTX_DIE_HEIGHT = 156.06
export FHTX_CORE_MARGIN = 2.16
export DIE_AREA = $(shell awk 'BEGIN { h = $(FHTX_DIE_HEIGHT); printf "0 0 %.3f %.3f", 4 * h, h }')
export CORE_AREA = $(shell awk 'BEGIN { h = $(FHTX_DIE_HEIGHT); m = $(FHTX_CORE_MARGIN); printf "%.3f %.3f %.3f %.3f", 4 * m, m, 4 * h - 4 * m, h - m }')

# Utilization (cells, taps and macros over the core) allowed on the placed database
export FHTX_UTILIZATION_MIN = 46
export FHTX_UTILIZATION_MAX = 55

# Floorplan hooks
export FOOTPRINT_TCL = $(FHTX_FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FHTX_FLOW_DIR)/scripts/scan_swap.tcl
export PRE_MACRO_PLACE_TCL = $(FHTX_FLOW_DIR)/scripts/macros.tcl
export POST_MACRO_PLACE_TCL = $(FHTX_FLOW_DIR)/scripts/check_macros.tcl
# Rows stop 1.08 um from a macro's short sides and 2.16 um from its long sides, just outside the
# macro grids' halos, so that every row keeps its rails.
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FHTX_FLOW_DIR)/scripts/pdn.tcl
export POST_PDN_TCL = $(FHTX_FLOW_DIR)/scripts/check_supply.tcl

# Placement
# At a target density of 0.62 the placer packed all logic into the west half of the core and left
# the band between the east macro stacks empty; detailed routing then met 28,628 violations after
# its first iteration, mostly M2 end-of-line and shorts in the densest rows (run flow-route-1).
# A target of 0.50 over cells padded by one site on each side spreads the logic over about two
# thirds of the free core, and the padding keeps one site between neighbours' M1 pins for access.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_TIMING_DRIVEN = 1
# Routability-driven placement returned to its snapshot every 500 iterations and never got below
# an overflow of 0.3, with 1.2% of the routing tiles over capacity, so it is off.
export GPL_ROUTABILITY_DRIVEN = 0
# Fences from the floorplan's regions (flow/scripts/regions.tcl) hold the precoder, lanes and
# stores in the band between the east macro stacks during global placement. They are off: on the
# frozen outline they stretched the band's logic over 488 um and the placed stage spread rose from
# 277 to 399 ps, setup from +2.5 to -513 ps. With them on, buffers that timing-driven placement
# keeps join no fence and strayed (three times the wire length), so its repairs are undone.
export FHTX_PLACE_REGIONS ?= 0
ifeq ($(FHTX_PLACE_REGIONS),1)
export PRE_GLOBAL_PLACE_TCL = $(FHTX_FLOW_DIR)/scripts/regions.tcl
export GPL_KEEP_OVERFLOW = 0
endif
# The hook after global placement stitches the scan chains and clones the precoder and lane
# registers that drive more than 24 loads.
export POST_GLOBAL_PLACE_TCL = $(FHTX_FLOW_DIR)/scripts/global_place_done.tcl
export FHTX_CLONE_REGISTERS ?= 1
# Spare cells for metal-only fixes (specification, Floorplan, Spare cells), placed by the same hook
export FHTX_SPARE_MIX = DFFHQNx1_ASAP7_75t_L:3 DFFASRHQNx1_ASAP7_75t_L:1 \
    NAND2x1_ASAP7_75t_L:3 NOR2x1_ASAP7_75t_L:3 AOI21x1_ASAP7_75t_L:1 OAI21x1_ASAP7_75t_L:1 \
    AOI22x1_ASAP7_75t_L:1 OAI22x1_ASAP7_75t_L:1 INVx2_ASAP7_75t_L:2 XOR2x2_ASAP7_75t_L:1 \
    XNOR2x2_ASAP7_75t_L:1 AO22x1_ASAP7_75t_L:2 BUFx2_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_SL:1 \
    NOR2x1_ASAP7_75t_SL:1 INVx1_ASAP7_75t_SL:1 TIEHIx1_ASAP7_75t_L:1 TIELOx1_ASAP7_75t_L:1
export FHTX_SPARE_PITCH = 38 30
export FHTX_SPARE_DISTANCE = 40
export FHTX_SPARE_MIN_GROUPS = 60
export FHTX_SPARE_MIN_HCLK_FLOPS = 24
export POST_RESIZE_TCL = $(FHTX_FLOW_DIR)/scripts/place_repair.tcl

# Clock tree
# The tree is LVT like the flops. The post-tree hook moves registers off the trunks, balances the
# gated branches, the SRAM clock pins and the leaves against the free registers, reads the
# constraints again with the tree's arrivals and then repairs timing.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FHTX_FLOW_DIR)/scripts/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FHTX_FLOW_DIR)/scripts/cts_repair.tcl

# Global routing
# Layer adjustments are set in the hook before global routing, where the placer does not read them:
# M2 carries the cells' pin access and most of flow-route-1's detailed-route violations, so global
# routing leaves it half its tracks, and M3 a little more than the platform's 0.25.
export PRE_GLOBAL_ROUTE_TCL = $(FHTX_FLOW_DIR)/scripts/grt_layers.tcl
# Repair after global routing runs in the hook, with a longer legalizer reach (see the script).
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FHTX_FLOW_DIR)/scripts/grt_repair.tcl
# Slew and capacitance repair, from placement on, aims this far (percent) below the Liberty limits
# (320 ps at SS). flow-route-3 repaired to the limit itself at global route and its routed database
# had 39 pins over it, the worst at 445 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN = 15

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Timing ECO and hold round
# The hold round repairs on the ECO's extraction with a margin above the specification's 6 ps at FF
# (Clocking), since routing its own buffers moves the slack by a few ps. The router's attempts are
# set in flow/flow.mk.
export FHTX_ECO_HOLD_MARGIN = 12

# Final report
# The drop analysis is sign-off's, fed from the bump sites, so the flow's own run from every top strap is left out.
export PRE_FINAL_REPORT_TCL = $(FHTX_FLOW_DIR)/scripts/final_rc.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Repeatable runs
export OR_SEED = 1

# ===========================================================================
# Makefile: synthesis, layout, checks and sign-off of copperhead_sch
# ===========================================================================
# A stage runs again when the content of its inputs changes: each stage
# depends on a stamp that holds the hash of its inputs and is rewritten only
# when that hash differs.

include tools/tools.mk
include tools/checks.mk

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:

TOP           := copperhead_sch
THREADS       ?= 8
BUILD         := build/flow

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC      := constraints/copperhead_sch_func.sdc
SDC_SHIFT     := constraints/copperhead_sch_shift.sdc
SDC_CAPTURE   := constraints/copperhead_sch_capture.sdc
SDC_ALL       := $(wildcard constraints/*.sdc)

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------

PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7
LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM
FLAVORS       := LVT RVT SLVT
SLOW_LIBS     := $(foreach flavor,$(FLAVORS), \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib)
FAST_LIBS     := $(foreach flavor,$(FLAVORS), \
                   $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_FF_nldm_220122.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_FF_nldm_211120.lib.gz \
                   $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_FF_nldm_220123.lib)
MACRO_SLOW_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeregfile_128x64.lib

# DFFHQx4 has no scan twin, and the smallest drives congest the rows. Scan
# flops come in after the floorplan, clock gates only through their wrapper.
# The router's two cuts on the A and B pins of FAx1 break the V1 corner
# spacing rule, so full adders are built from other gates.
DONT_USE_CELLS := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* FAx1* SDF* ICG*

export TOP THREADS PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_SLOW_LIBS DONT_USE_CELLS

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(filter-out FORCE,$^) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

.PHONY: FORCE all
all: $(BUILD)/layout/eco.gds

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

.PHONY: synth
synth: $(BUILD)/synth/synth.v

$(BUILD)/stamps/synth: design.json $(RTL_FILES) $(SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(BUILD)/synth/synth.v: $(BUILD)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(SDC_FUNC) $(RTL_FILES) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^worst slack|^vt mix' $(@D)/synth.log

# ---------------------------------------------------------------------------
# Floorplan, scan swap and placement
# ---------------------------------------------------------------------------

.PHONY: floorplan scan place
floorplan: $(BUILD)/layout/floorplan.odb
scan: $(BUILD)/layout/scan.odb
place: $(BUILD)/layout/place.def

LAYOUT_ENV = NETLIST=$(BUILD)/synth/synth.v SDC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) RESULTS=$(BUILD)/layout

$(BUILD)/stamps/floorplan: $(BUILD)/synth/synth.v $(SDC_ALL) flow/load.tcl \
    flow/floorplan.tcl flow/power_grid.tcl flow/check_macros.tcl FORCE
	$(stamp)

$(BUILD)/layout/floorplan.odb: $(BUILD)/stamps/floorplan
	@mkdir -p $(@D)
	$(LAYOUT_ENV) $(PNR_RUN) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -20 $(@D)/floorplan.log; exit 1; }
	@grep -E '^floorplan' $(@D)/floorplan.log

$(BUILD)/stamps/scan: $(BUILD)/layout/floorplan.odb flow/load.tcl flow/scan_swap.tcl FORCE
	$(stamp)

$(BUILD)/layout/scan.odb: $(BUILD)/stamps/scan
	$(LAYOUT_ENV) $(PNR_RUN) flow/scan_swap.tcl > $(@D)/scan.log 2>&1 \
	  || { tail -20 $(@D)/scan.log; exit 1; }
	@grep -E '^scan' $(@D)/scan.log

$(BUILD)/stamps/place: $(BUILD)/layout/scan.odb $(SDC_ALL) flow/load.tcl \
    flow/place.tcl flow/scan_stitch.tcl FORCE
	$(stamp)

$(BUILD)/layout/place.def: $(BUILD)/stamps/place
	$(LAYOUT_ENV) $(PNR_RUN) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -20 $(@D)/place.log; exit 1; }
	@grep -E '^(place|scan stitch):' $(@D)/place.log

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

.PHONY: cts
cts: $(BUILD)/layout/cts.def

# The trees are built under the shift constraints, then repaired under the
# functional ones, and hold is repaired under shift again.
$(BUILD)/stamps/cts: $(BUILD)/layout/place.def $(SDC_ALL) flow/load.tcl flow/cts.tcl \
    flow/cts_repair.tcl flow/cts_shift.tcl flow/macro_buffers.tcl FORCE
	$(stamp)

$(BUILD)/layout/cts.def: $(BUILD)/stamps/cts
	$(LAYOUT_ENV) $(PNR_RUN) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -20 $(@D)/cts.log; exit 1; }
	$(LAYOUT_ENV) $(PNR_RUN) flow/cts_repair.tcl > $(@D)/cts_repair.log 2>&1 \
	  || { tail -20 $(@D)/cts_repair.log; exit 1; }
	$(LAYOUT_ENV) $(PNR_RUN) flow/cts_shift.tcl > $(@D)/cts_shift.log 2>&1 \
	  || { tail -20 $(@D)/cts_shift.log; exit 1; }
	@grep -hE '^cts:' $(@D)/cts.log $(@D)/cts_repair.log $(@D)/cts_shift.log

# ---------------------------------------------------------------------------
# Global routing
# ---------------------------------------------------------------------------

.PHONY: global-route
global-route: $(BUILD)/layout/global_route.odb

# Repair under the functional constraints, then hold under shift
$(BUILD)/stamps/global_route: $(BUILD)/layout/cts.def $(SDC_ALL) flow/load.tcl flow/global_route.tcl \
    flow/global_route_shift.tcl flow/macro_buffers.tcl FORCE
	$(stamp)

$(BUILD)/layout/global_route.odb: $(BUILD)/stamps/global_route
	$(LAYOUT_ENV) $(PNR_RUN) flow/global_route.tcl > $(@D)/global_route.log 2>&1 \
	  || { tail -20 $(@D)/global_route.log; exit 1; }
	$(LAYOUT_ENV) $(PNR_RUN) flow/global_route_shift.tcl > $(@D)/global_route_shift.log 2>&1 \
	  || { tail -20 $(@D)/global_route_shift.log; exit 1; }
	@grep -hE '^global route:|GRT-0096|overflow' $(@D)/global_route.log $(@D)/global_route_shift.log

# ---------------------------------------------------------------------------
# Detailed routing
# ---------------------------------------------------------------------------

.PHONY: route
route: $(BUILD)/layout/route.def

$(BUILD)/stamps/route: $(BUILD)/layout/global_route.odb flow/load.tcl flow/detail_route.tcl FORCE
	$(stamp)

$(BUILD)/layout/route.def: $(BUILD)/stamps/route
	$(LAYOUT_ENV) $(PNR_RUN) flow/detail_route.tcl > $(@D)/route.log 2>&1 \
	  || { tail -20 $(@D)/route.log; exit 1; }
	@grep -E 'DRT-0199|violations' $(@D)/route.log | tail -3
	@grep -E '^route:' $(@D)/route.log

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Setup, hold, slew and capacitance are repaired on the extracted wires at SS
# and FF, one mode a session, with incremental routing of what changed. A
# mode without a miss leaves the database as it is.
.PHONY: eco
eco: $(BUILD)/layout/eco.def

ECO_ENV = ECO_OUT_DIR=$(BUILD)/layout ECO_SPEF=$(BUILD)/layout/eco.spef

$(BUILD)/stamps/eco: $(BUILD)/layout/route.def $(SDC_ALL) flow/load.tcl flow/eco.tcl \
    flow/macro_buffers.tcl FORCE
	$(stamp)

$(BUILD)/layout/eco.def: $(BUILD)/stamps/eco
	$(LAYOUT_ENV) $(ECO_ENV) ECO_MODE=func ECO_SDC=$(SDC_FUNC) \
	  ECO_IN=$(@D)/route.odb ECO_GUIDES=$(@D)/global_route.guide ECO_OUT=$(@D)/eco_func.odb \
	  $(PNR_RUN) flow/eco.tcl > $(@D)/eco_func.log 2>&1 || { tail -20 $(@D)/eco_func.log; exit 1; }
	$(LAYOUT_ENV) $(ECO_ENV) ECO_MODE=shift ECO_SDC=$(SDC_SHIFT) \
	  ECO_IN=$(@D)/eco_func.odb ECO_GUIDES=$(@D)/eco_func.guide ECO_OUT=$(@D)/eco_shift.odb \
	  $(PNR_RUN) flow/eco.tcl > $(@D)/eco_shift.log 2>&1 || { tail -20 $(@D)/eco_shift.log; exit 1; }
	$(LAYOUT_ENV) $(ECO_ENV) ECO_MODE=capture ECO_SDC=$(SDC_CAPTURE) \
	  ECO_IN=$(@D)/eco_shift.odb ECO_GUIDES=$(@D)/eco_shift.guide ECO_OUT=$(@D)/eco.odb \
	  ECO_DEF=$@ ECO_VERILOG=$(@D)/eco.v \
	  $(PNR_RUN) flow/eco.tcl > $(@D)/eco_capture.log 2>&1 || { tail -20 $(@D)/eco_capture.log; exit 1; }
	@grep -hE '^eco:' $(@D)/eco_func.log $(@D)/eco_shift.log $(@D)/eco_capture.log

# ---------------------------------------------------------------------------
# GDS
# ---------------------------------------------------------------------------

.PHONY: gds
gds: $(BUILD)/layout/eco.gds

$(BUILD)/layout/eco.gds: $(BUILD)/layout/eco.def flow/write_gds.py
	$(PYTHON_EXE) flow/write_gds.py $< $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -E '^write_gds' $(@D)/gds.log

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# GDS, abstract, netlists, parasitics, the constraints of each mode as read,
# and a timing model at each corner, each corner in a session of its own.
# The views take the layout of VIEW_STAGE, the last stage that changes it.
.PHONY: views
VIEW_STAGE    ?= eco
VIEW_LAYOUT   := $(BUILD)/layout/$(VIEW_STAGE)
VIEWS         := $(BUILD)/views
VIEW_RUN       = $(LAYOUT_ENV) LAYOUT=$(VIEW_LAYOUT).odb VIEWS=$(VIEWS) $(PNR_RUN) flow/write_views.tcl

views: $(VIEW_LAYOUT).gds $(VIEW_LAYOUT).odb flow/write_views.tcl
	rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)
	cp $(VIEW_LAYOUT).gds $(VIEWS)/$(TOP).gds
	VIEW=abstract $(VIEW_RUN) > $(VIEWS)/abstract.log 2>&1 || { tail -20 $(VIEWS)/abstract.log; exit 1; }
	@for mode in func shift capture; do \
	  VIEW=sdc MODE=$$mode $(VIEW_RUN) > $(VIEWS)/$$mode.log 2>&1 || { tail -20 $(VIEWS)/$$mode.log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  VIEW=model CORNERS=$$corner $(VIEW_RUN) > $(VIEWS)/$$corner.log 2>&1 || { tail -20 $(VIEWS)/$$corner.log; exit 1; }; \
	done
	@grep -h -E '^views:' $(VIEWS)/*.log

# Each view read back in a session of its own, as the chip reads it: the
# files and their formats, and the GDS in KLayout against the abstract. The
# abstract with each corner's model under the func constraints in the open
# timer, against the routed block's own timing at that corner: an arc may
# differ by 2 ps, under a third of the hold margin at FF, since the model's
# tables are read at other slews and loads than the block's paths. The
# netlists, parasitics and each mode's constraints in the open timer at SS,
# against the layout's DEF in the same timer: the same instances, and each
# clock's worst slack within 1 ps. The whole check takes about 25 minutes.
.PHONY: views-check
VIEWS_CHECKED  ?= $(VIEWS)
VIEW_TIMER     ?= openroad -exit
VIEW_TOLERANCE ?= 2.0
VIEW_CHECK     ?= $(BUILD)/views_check
VIEW_ARCS      := {pt_in[0]} setup clk_core  {pt_in[0]} hold clk_core \
                  enq_valid setup clk_core  enq_valid hold clk_core \
                  gnt_ready setup clk_core  gnt_ready hold clk_core \
                  {scan_in[0]} setup clk_core  {scan_in[0]} hold clk_core \
                  cxl_rsp_valid setup clk_mem  cxl_rsp_valid hold clk_mem \
                  cxl_req_ready setup clk_mem  cxl_req_ready hold clk_mem \
                  ahb_hwrite setup clk_fab  ahb_hwrite hold clk_fab \
                  {ahb_haddr[4]} setup clk_fab  {ahb_haddr[4]} hold clk_fab \
                  {pt_out[575]} out_max clk_core  {pt_out[575]} out_min clk_core \
                  gnt_valid out_max clk_core  gnt_valid out_min clk_core \
                  enq_ready out_max clk_core  enq_ready out_min clk_core \
                  crd_ready out_max clk_core  crd_ready out_min clk_core \
                  cxl_req_valid out_max clk_mem  cxl_req_valid out_min clk_mem \
                  cxl_rsp_ready out_max clk_mem  cxl_rsp_ready out_min clk_mem \
                  {ahb_hrdata[0]} out_max clk_fab  {ahb_hrdata[0]} out_min clk_fab \
                  ahb_hreadyout out_max clk_fab  ahb_hreadyout out_min clk_fab
VIEW_CHECK_RUN  = VIEWS=$(VIEWS_CHECKED) LAYOUT=$(VIEW_LAYOUT).odb LAYOUT_DEF=$(VIEW_LAYOUT).def

views-check:
	rm -rf $(VIEW_CHECK)
	@mkdir -p $(VIEW_CHECK)
	$(PYTHON_EXE) scripts/check_views.py files $(VIEWS_CHECKED)
	$(PYTHON_EXE) scripts/check_views.py gds $(VIEWS_CHECKED)
	$(PYTHON_EXE) scripts/check_views.py wrapper $(VIEWS_CHECKED)/$(TOP).lef $(VIEW_CHECK)/views_top.v
	@for corner in slow fast; do \
	  for side in block model; do \
	    run='$(PNR_RUN)'; [ $$side = model ] && run='$(VIEW_TIMER)'; \
	    $(VIEW_CHECK_RUN) SIDE=$$side CORNERS=$$corner SDC=$(VIEWS_CHECKED)/$(TOP)_func.sdc \
	      LIBERTY=$(VIEWS_CHECKED)/$(TOP)_$$corner.lib WRAPPER=$(VIEW_CHECK)/views_top.v \
	      ARCS='$(VIEW_ARCS)' OUT=$(VIEW_CHECK)/arcs_$${side}_$$corner.txt \
	      $$run scripts/view_arcs.tcl > $(VIEW_CHECK)/arcs_$${side}_$$corner.log 2>&1 \
	      || { tail -20 $(VIEW_CHECK)/arcs_$${side}_$$corner.log; exit 1; }; \
	  done; \
	done
	$(PYTHON_EXE) scripts/check_views.py compare $(VIEW_TOLERANCE) \
	  $(foreach corner,slow fast,$(VIEW_CHECK)/arcs_block_$(corner).txt $(VIEW_CHECK)/arcs_model_$(corner).txt) \
	  | tee $(VIEW_CHECK)/arcs.log
	@for mode in func shift capture; do \
	  for side in block netlist; do \
	    $(VIEW_CHECK_RUN) SIDE=$$side MODE=$$mode CORNERS=slow OUT=$(VIEW_CHECK)/timing_$${side}_$$mode.txt \
	      $(VIEW_TIMER) scripts/view_timing.tcl > $(VIEW_CHECK)/timing_$${side}_$$mode.log 2>&1 \
	      || { tail -20 $(VIEW_CHECK)/timing_$${side}_$$mode.log; exit 1; }; \
	  done; \
	done
	$(VIEW_CHECK_RUN) SIDE=physical CORNERS=slow OUT=$(VIEW_CHECK)/timing_physical.txt \
	  $(VIEW_TIMER) scripts/view_timing.tcl > $(VIEW_CHECK)/timing_physical.log 2>&1 \
	  || { tail -20 $(VIEW_CHECK)/timing_physical.log; exit 1; }
	$(PYTHON_EXE) scripts/check_views.py timing $(VIEW_CHECK)/timing_physical.txt \
	  $(foreach mode,func shift capture,$(VIEW_CHECK)/timing_block_$(mode).txt $(VIEW_CHECK)/timing_netlist_$(mode).txt) \
	  | tee $(VIEW_CHECK)/timing.log
	@echo "VIEWS CHECK PASS"

# ---------------------------------------------------------------------------
# Checks on the placed design
# ---------------------------------------------------------------------------

.PHONY: check-floorplan equiv early
check-floorplan: $(BUILD)/layout/place.def
	$(LAYOUT_ENV) $(PNR_RUN) scripts/check_floorplan.tcl

equiv: $(BUILD)/layout/place.def
	rm -rf $(BUILD)/equiv
	mkdir -p $(BUILD)/equiv/in
	$(SYNTH_REF) -o $(BUILD)/equiv/in/ref.v $(RTL_FILES) > $(BUILD)/equiv/ref.log 2>&1
	tools/equiv.sh $(BUILD)/equiv $(BUILD)/layout/place.v $(BUILD)/synth/stages

# Nine jobs give each mode and corner its own timing session. With eight,
# the ninth session waits for another to end, and the audits of the three
# modes wait for all nine.
early: $(BUILD)/layout/place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/layout/place.def --out $(BUILD)/early -j 9

# ---------------------------------------------------------------------------
# Checks on the routed design
# ---------------------------------------------------------------------------

.PHONY: scan-sim
SCAN_NETLIST ?= $(BUILD)/layout/eco.v
SCAN_CHAINS  ?= $(BUILD)/layout/place.log
SCAN_DIR     ?= $(BUILD)/scan_sim

scan-sim: $(BUILD)/layout/eco.def
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_sim.py $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_DIR)
	$(SIM_SCAN) $(SCAN_DIR)/files.f > $(SCAN_DIR)/sim.log 2>&1 \
	  || { tail -30 $(SCAN_DIR)/sim.log; exit 1; }
	@grep -E '^scan sim:' $(SCAN_DIR)/sim.log
	@grep -x 'SCAN FLUSH PASS' $(SCAN_DIR)/sim.log

# Pulses at the outputs of both OCCs and the fab switch over random clock
# phases and tester timing, zero delay
.PHONY: occ-sim
OCC_NETLIST   ?= $(BUILD)/layout/eco.v
OCC_SEED      ?= 1
OCC_TRIALS    ?= 250
OCC_DIR       ?= $(BUILD)/occ_sim

occ-sim: $(BUILD)/layout/eco.def
	@mkdir -p $(OCC_DIR)
	rm -f $(OCC_DIR)/edges.txt
	python3 tests/occ_sim/prepare.py $(OCC_NETLIST) $(OCC_DIR)
	$(SIM_OCC) $(OCC_DIR)/files.f +seed=$(OCC_SEED) +trials=$(OCC_TRIALS) \
	  +edges=$(OCC_DIR)/edges.txt > $(OCC_DIR)/sim.log 2>&1 \
	  || { tail -30 $(OCC_DIR)/sim.log; exit 1; }
	python3 tests/occ_sim/check.py $(OCC_DIR)/edges.txt > $(OCC_DIR)/check.log 2>&1 \
	  || { cat $(OCC_DIR)/check.log; exit 1; }
	@grep -E '^occ sim:' $(OCC_DIR)/check.log
	@grep -x 'OCC SIM PASS' $(OCC_DIR)/check.log

# The same check with the slow-corner SDF of the routed layout, about ten
# minutes
.PHONY: occ-sim-timed
OCC_LAYOUT    ?= $(BUILD)/layout/eco.odb
OCC_TIMED_DIR ?= $(BUILD)/occ_sim_timed

occ-sim-timed: $(BUILD)/layout/eco.def
	@mkdir -p $(OCC_TIMED_DIR)
	rm -f $(OCC_TIMED_DIR)/edges.txt $(OCC_TIMED_DIR)/layout.spef $(OCC_TIMED_DIR)/layout.sdf
	LAYOUT=$(OCC_LAYOUT) SPEF=$(OCC_TIMED_DIR)/layout.spef SDF=$(OCC_TIMED_DIR)/layout.sdf \
	  $(PNR_RUN) tests/occ_sim/write_sdf.tcl > $(OCC_TIMED_DIR)/sdf.log 2>&1 \
	  || { tail -20 $(OCC_TIMED_DIR)/sdf.log; exit 1; }
	python3 tests/occ_sim/prepare.py $(OCC_NETLIST) $(OCC_TIMED_DIR) --timed
	$(SIM_OCC_TIMED)$(OCC_TIMED_DIR)/layout.sdf -f $(OCC_TIMED_DIR)/files.f +seed=$(OCC_SEED) \
	  +trials=$(OCC_TRIALS) +edges=$(OCC_TIMED_DIR)/edges.txt > $(OCC_TIMED_DIR)/sim.log 2>&1 \
	  || { tail -30 $(OCC_TIMED_DIR)/sim.log; exit 1; }
	python3 tests/occ_sim/check.py $(OCC_TIMED_DIR)/edges.txt > $(OCC_TIMED_DIR)/check.log 2>&1 \
	  || { cat $(OCC_TIMED_DIR)/check.log; exit 1; }
	@grep -E '^occ sim:' $(OCC_TIMED_DIR)/check.log
	@grep -x 'OCC SIM PASS' $(OCC_TIMED_DIR)/check.log

# Skew of each tree and insertion from each clock port to every flop, on the
# extracted layout at SS and FF in every mode. All modes run before the verdict.
.PHONY: clock-check layout-figures
CLOCK_LAYOUT  ?= $(BUILD)/layout/eco.odb
CLOCK_DIR     ?= $(BUILD)/clock_check

clock-check: $(BUILD)/layout/eco.def
	@mkdir -p $(CLOCK_DIR)
	rm -f $(CLOCK_DIR)/layout.spef
	@failed=0; for mode in func shift capture; do \
	  LAYOUT=$(CLOCK_LAYOUT) SPEF=$(CLOCK_DIR)/layout.spef MODE=$$mode \
	  REPORT=$(CLOCK_DIR)/$$mode.rpt MAX_SKEW=80 MAX_INSERTION=420 \
	    $(PNR_RUN) scripts/clock_check.tcl > $(CLOCK_DIR)/$$mode.log 2>&1 || failed=1; \
	  grep -E 'clock check:' $(CLOCK_DIR)/$$mode.log || failed=1; \
	done; exit $$failed

# SLVT share of the logic cells and utilization of the core
FIGURES_LAYOUT ?= $(BUILD)/layout/eco.odb
FIGURES_LOG    ?= $(BUILD)/layout/figures.log

layout-figures: $(BUILD)/layout/eco.def
	LAYOUT=$(FIGURES_LAYOUT) MAX_SLVT_PCT=35 \
	  $(PNR_RUN) scripts/layout_figures.tcl > $(FIGURES_LOG) 2>&1 \
	  || { grep -E 'layout figures|Error' $(FIGURES_LOG); exit 1; }
	@grep -E '^layout figures' $(FIGURES_LOG)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole run judges the routed layout and its GDS, and the own checks run
# beside it, one after another. Every step runs, also after another has
# failed, so that one run reports them all. The views are built first, since
# sign-off compares the committed abstract and timing models with them. The
# timing audits take longest, and start once all nine timing sessions have
# ended.
SIGNOFF_OUT   ?= $(BUILD)/signoff
SIGNOFF_JOBS  ?= 10

.PHONY: signoff signoff-run own-checks
signoff: $(BUILD)/layout/eco.gds
	-$(MAKE) views
	$(MAKE) -k -j2 --output-sync=target signoff-run own-checks

own-checks: $(BUILD)/layout/eco.gds
	$(MAKE) -k scan-sim occ-sim occ-sim-timed clock-check layout-figures reset-xcheck \
	  bench-sweep views-check

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
signoff-run: $(BUILD)/layout/eco.gds
	signoff run signoff/$(TOP).toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

# ---------------------------------------------------------------------------
# The RTL bench from many random starts
# ---------------------------------------------------------------------------

# Every bench run from zeros, all ones and STARTS random starts, and the runs
# of tests/bench_sweep/cases (about four minutes for 20 on six cores). Misses
# stand in tests/bench_sweep/listed.
STARTS ?= 20
.PHONY: bench-sweep
bench-sweep:
	SWEEP_JOBS=$(THREADS) tests/bench_sweep/run.sh $(STARTS)

# ---------------------------------------------------------------------------
# Four-state reset run
# ---------------------------------------------------------------------------

.PHONY: reset-xcheck
reset-xcheck:
	tests/reset_xcheck/run.sh

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# Five parts run side by side, and every step runs also after another has
# failed, so that one CI run reports them all. The mutants check is the
# longest part, so it has a sign-off run of its own with the most jobs. The
# RTL runs need no layout and start beside synthesis. The early sign-off
# follows placement beside the other checks of the placed design.
CI_JOBS_MUTANTS := 12
CI_JOBS_BENCH   := 3

.PHONY: ci test ci-mutants ci-bench ci-rtl ci-early ci-checks clean
ci test:
	$(MAKE) -k -j5 --output-sync=target ci-mutants ci-bench ci-rtl ci-early ci-checks
	@echo "CI PASS"

ci-mutants:
	time signoff run signoff/$(TOP).toml --only mutants --out $(BUILD)/mutants -j $(CI_JOBS_MUTANTS)

ci-bench:
	time signoff run signoff/$(TOP).toml --only lock,design,bench,coverage --out $(BUILD)/bench -j $(CI_JOBS_BENCH)

ci-rtl:
	time $(MAKE) reset-xcheck
	time $(MAKE) bench-sweep STARTS=10 THREADS=3

ci-early: $(BUILD)/layout/place.def
	time $(MAKE) early

ci-checks: $(BUILD)/layout/place.def
	time $(MAKE) check-floorplan
	time $(MAKE) equiv

clean:
	rm -rf $(BUILD)

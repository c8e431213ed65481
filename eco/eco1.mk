# ===========================================================================
# eco1.mk: release 1.1, functional ECO on release 1.0's layout
# ===========================================================================
# Included by the Makefile. Release 1.0's sources and flow stay as they are:
# the RTL and bench changes are patches applied to a copy, and the layout
# change is a script on the database of 1.0's ECO stage.

ECO1          := build/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_LAYOUT   := $(ECO1)/layout
ECO1_PATCHES  := eco/rtl.patch eco/bench.patch
ECO1_CONFIG   := signoff/$(TOP)_eco1.toml
ECO1_RTL      := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))
ECO1_COPIED   := design.json $(sort $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv tests/*/* tests/*/*/* model/*.py))

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------

# The copy keeps the repository's layout, so that the bench sweep and the
# reset check run inside it. build/eco1/design.json names the copy's files
# from the repository root, for sign-off.
.PHONY: eco1-src
eco1-src: $(ECO1)/design.json

$(ECO1)/stamps/src: $(ECO1_COPIED) $(ECO1_PATCHES) eco/design_json.py FORCE
	$(stamp)

$(ECO1)/design.json: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC)
	@mkdir -p $(ECO1_SRC)
	@cp -r --parents $(filter-out FORCE,$(ECO1_COPIED)) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	  echo "eco1: applying $$patch"; \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py $(ECO1_SRC) > $@

$(ECO1_RTL) $(ECO1_SRC)/design.json: $(ECO1)/design.json ;

# ---------------------------------------------------------------------------
# Synthesis of the copy and the netlist change
# ---------------------------------------------------------------------------

# The patched RTL goes through release 1.0's synthesis script unchanged. Its
# netlist is the equivalence reference, and the change against 1.0's final
# netlist is found at internal nets before any layout step.
.PHONY: eco1-synth eco1-change
eco1-synth: $(ECO1)/synth/synth.v
eco1-change: $(ECO1)/change/change.txt

$(ECO1)/stamps/synth: $(ECO1_RTL) $(SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(ECO1)/synth/synth.v: $(ECO1)/stamps/synth
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(SDC_FUNC) $(ECO1_RTL) > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-040|^cells|^worst slack|^vt mix' $(@D)/synth.log

# Both RTLs synthesized once more with the signals that the change alters
# kept as named nets (eco/mark_rtl.py): 1.0's copy shows which nets of the
# final netlist carry them, and 1.1's gives their new logic. 1.1's copy is
# mapped for a clk_core period of 700 ps, since its new logic goes into a
# placed block where only it can be sized: mapped for 1,111 ps, the pick of
# the row to give up of run 23 missed setup by 149.5 ps after repair, and by
# 146.3 ps mapped for 700 ps.
ECO1_MARKED_RTL    = $(notdir $(RTL_FILES))
ECO1_MARKED_PERIOD = 700.0

$(ECO1)/stamps/marked: $(RTL_FILES) $(ECO1_RTL) eco/mark_rtl.py eco/eco1.mk $(SDC_ALL) tools/synth.tcl tools/tools.mk FORCE
	$(stamp)

$(ECO1)/marked/release_1_1/synth.v: $(ECO1)/stamps/marked
	@mkdir -p $(ECO1)/marked
	python3 eco/mark_rtl.py rtl $(ECO1)/marked/rtl_1_0 > $(ECO1)/marked/mark.log
	python3 eco/mark_rtl.py $(ECO1_SRC)/rtl $(ECO1)/marked/rtl_1_1 --release-1-1 >> $(ECO1)/marked/mark.log
	$(SYNTH_RUN) $(ECO1)/marked/release_1_0 $(SDC_FUNC) $(addprefix $(ECO1)/marked/rtl_1_0/,$(ECO1_MARKED_RTL)) \
	  > $(ECO1)/marked/release_1_0.log 2>&1 || { tail -20 $(ECO1)/marked/release_1_0.log; exit 1; }
	sed 's/create_clock -name clk_core -period 1111.0 /create_clock -name clk_core -period $(ECO1_MARKED_PERIOD) /' \
	  $(SDC_FUNC) > $(ECO1)/marked/release_1_1.sdc
	grep -q -- '-period $(ECO1_MARKED_PERIOD) ' $(ECO1)/marked/release_1_1.sdc
	$(SYNTH_RUN) $(@D) $(ECO1)/marked/release_1_1.sdc $(addprefix $(ECO1)/marked/rtl_1_1/,$(ECO1_MARKED_RTL)) \
	  > $(ECO1)/marked/release_1_1.log 2>&1 || { tail -20 $(ECO1)/marked/release_1_1.log; exit 1; }

$(ECO1)/stamps/change: $(ECO1)/synth/synth.v $(ECO1)/marked/release_1_1/synth.v $(BUILD)/layout/eco.v \
    eco/change_netlist.py FORCE
	$(stamp)

# 1.0's ECO stage writes its netlist, database and guides beside its DEF
$(BUILD)/layout/eco.v $(BUILD)/layout/eco.odb $(BUILD)/layout/eco_capture.guide: $(BUILD)/layout/eco.def ;

$(ECO1)/change/change.txt: $(ECO1)/stamps/change
	@mkdir -p $(@D)
	python3 eco/change_netlist.py --old $(BUILD)/layout/eco.v --new $(ECO1)/synth/synth.v \
	  --old-marked $(ECO1)/marked/release_1_0/synth.v --new-marked $(ECO1)/marked/release_1_1/synth.v \
	  --liberty "$(SLOW_LIBS) $(MACRO_SLOW_LIBS)" --out $(@D) > $(@D)/change.log 2>&1 \
	  || { tail -20 $(@D)/change.log; exit 1; }
	@head -1 $(@D)/report.txt
	@grep -x 'verification: EQUAL (every sink proved)' $(@D)/report.txt

# The frozen table of 1.1's sign-off excuses exactly the removed cells
.PHONY: eco1-frozen-list
eco1-frozen-list: $(ECO1)/change/change.txt
	python3 eco/frozen_except.py $< $(ECO1_CONFIG)

# ---------------------------------------------------------------------------
# Layout change on 1.0's final database
# ---------------------------------------------------------------------------

# Cells out and in, placement of the new cells with every start cell held,
# clock and scan of the new flops, incremental routing. Then setup, hold,
# slew and capacitance are repaired in each mode as 1.0's ECO stage does,
# without buffer removal and without moving a start cell.
.PHONY: eco1 eco1-gds
eco1: $(ECO1_LAYOUT)/final.def
eco1-gds: $(ECO1_LAYOUT)/final.gds

ECO1_ENV = $(LAYOUT_ENV) ECO1_OUT_DIR=$(ECO1_LAYOUT) ECO1_SPEF=$(ECO1_LAYOUT)/final.spef

$(ECO1)/stamps/layout: $(ECO1)/change/change.txt $(BUILD)/layout/eco.def $(SDC_ALL) \
    flow/load.tcl eco/layout.tcl eco/repair.tcl FORCE
	$(stamp)

$(ECO1_LAYOUT)/final.def: $(ECO1)/stamps/layout
	@mkdir -p $(@D)
	$(ECO1_ENV) ECO1_START=$(BUILD)/layout/eco.odb ECO1_GUIDES=$(BUILD)/layout/eco_capture.guide \
	  ECO1_CHANGE=$(ECO1)/change/change.txt ECO1_OUT=$(@D)/spliced.odb \
	  $(PNR_RUN) eco/layout.tcl > $(@D)/layout.log 2>&1 || { tail -20 $(@D)/layout.log; exit 1; }
	@grep -E '^eco1:|^scan stitch:' $(@D)/layout.log
	$(ECO1_ENV) ECO_MODE=func ECO_SDC=$(SDC_FUNC) ECO_IN=$(@D)/spliced.odb \
	  ECO_GUIDES=$(@D)/spliced.guide ECO_OUT=$(@D)/repair_func.odb \
	  $(PNR_RUN) eco/repair.tcl > $(@D)/repair_func.log 2>&1 || { tail -20 $(@D)/repair_func.log; exit 1; }
	$(ECO1_ENV) ECO_MODE=shift ECO_SDC=$(SDC_SHIFT) ECO_IN=$(@D)/repair_func.odb \
	  ECO_GUIDES=$(@D)/repair_func.guide ECO_OUT=$(@D)/repair_shift.odb \
	  $(PNR_RUN) eco/repair.tcl > $(@D)/repair_shift.log 2>&1 || { tail -20 $(@D)/repair_shift.log; exit 1; }
	$(ECO1_ENV) ECO_MODE=capture ECO_SDC=$(SDC_CAPTURE) ECO_IN=$(@D)/repair_shift.odb \
	  ECO_GUIDES=$(@D)/repair_shift.guide ECO_OUT=$(@D)/final.odb \
	  ECO_DEF=$@ ECO_VERILOG=$(@D)/final.v \
	  $(PNR_RUN) eco/repair.tcl > $(@D)/repair_capture.log 2>&1 || { tail -20 $(@D)/repair_capture.log; exit 1; }
	@grep -hE '^eco1:' $(@D)/repair_func.log $(@D)/repair_shift.log $(@D)/repair_capture.log

$(ECO1_LAYOUT)/final.gds: $(ECO1_LAYOUT)/final.def flow/write_gds.py
	$(PYTHON_EXE) flow/write_gds.py $< $@ > $(@D)/gds.log 2>&1 \
	  || { tail -20 $(@D)/gds.log; exit 1; }
	@grep -E '^write_gds' $(@D)/gds.log

# ---------------------------------------------------------------------------
# Views, own checks and sign-off of release 1.1
# ---------------------------------------------------------------------------

ECO1_SIGNOFF  ?= $(ECO1)/signoff

# 1.0's targets, pointed at the ECO layout and the patched copy
ECO1_VIEWS    = VIEW_LAYOUT=$(ECO1_LAYOUT)/final VIEWS=$(ECO1)/views VIEW_CHECK=$(ECO1)/views_check
ECO1_CHECKS   = SCAN_NETLIST=$(ECO1_LAYOUT)/final.v SCAN_CHAINS=$(ECO1_LAYOUT)/layout.log \
                SCAN_DIR=$(ECO1)/scan_sim OCC_NETLIST=$(ECO1_LAYOUT)/final.v OCC_DIR=$(ECO1)/occ_sim \
                OCC_LAYOUT=$(ECO1_LAYOUT)/final.odb OCC_TIMED_DIR=$(ECO1)/occ_sim_timed \
                CLOCK_LAYOUT=$(ECO1_LAYOUT)/final.odb CLOCK_DIR=$(ECO1)/clock_check \
                FIGURES_LAYOUT=$(ECO1_LAYOUT)/final.odb FIGURES_LOG=$(ECO1_LAYOUT)/figures.log

.PHONY: eco1-abstract eco1-views eco1-views-check eco1-own-checks eco1-bench-sweep eco1-reset-xcheck \
        eco1-signoff eco1-signoff-run eco1-layout-checks
eco1-views: $(ECO1_LAYOUT)/final.gds
	$(MAKE) views $(ECO1_VIEWS)

eco1-views-check:
	$(MAKE) views-check $(ECO1_VIEWS) VIEWS_CHECKED=$(ECO1)/views

# The abstract of 1.1 against 1.0's committed one: equal pins and outline.
# A copy with the first pin shape moved must fail the comparison.
eco1-abstract: $(ECO1)/views/$(TOP).lef
	python3 eco/compare_abstract.py views/$(TOP).lef $(ECO1)/views/$(TOP).lef | tee $(ECO1)/views/abstract.txt
	sed '0,/RECT  /s/RECT  \([0-9.]*\) /RECT  9\1 /' $(ECO1)/views/$(TOP).lef > $(ECO1)/views/moved_pin.lef
	! python3 eco/compare_abstract.py views/$(TOP).lef $(ECO1)/views/moved_pin.lef > $(ECO1)/views/moved_pin.txt
	@grep -x 'ABSTRACT DIFFERS (1 faults)' $(ECO1)/views/moved_pin.txt

$(ECO1)/views/$(TOP).lef:
	$(MAKE) eco1-views

eco1-layout-checks: $(ECO1_LAYOUT)/final.gds
	$(MAKE) -k scan-sim occ-sim occ-sim-timed clock-check layout-figures $(ECO1_CHECKS)

# The sweep and the reset check run inside the patched copy, on its RTL and bench
eco1-bench-sweep: $(ECO1)/design.json
	cd $(ECO1_SRC) && SWEEP_JOBS=$(THREADS) tests/bench_sweep/run.sh $(STARTS)

eco1-reset-xcheck: $(ECO1)/design.json
	cd $(ECO1_SRC) && tests/reset_xcheck/run.sh

# The listed misses run the bench that the sweep builds, so they come after it
eco1-own-checks: $(ECO1_LAYOUT)/final.gds
	status=0; \
	  $(MAKE) -k eco1-layout-checks eco1-reset-xcheck eco1-bench-sweep eco1-abstract eco1-views-check || status=1; \
	  $(MAKE) eco1-listed-misses || status=1; \
	  exit $$status

eco1-signoff: $(ECO1_LAYOUT)/final.gds
	-$(MAKE) eco1-views
	$(MAKE) -k -j2 --output-sync=target eco1-signoff-run eco1-own-checks

eco1-signoff-run: $(ECO1_LAYOUT)/final.gds $(ECO1)/synth/synth.v eco1-frozen-list
	signoff run $(ECO1_CONFIG) --out $(ECO1_SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

all: eco1-gds

# The patched bench on 1.0's RTL, from zeros, all ones and one random start:
# the filled-class runs and the give-up clash must miss there, and only they.
.PHONY: eco1-bench-on-1.0
eco1-bench-on-1.0: $(ECO1)/design.json
	cd $(ECO1_SRC) && status=0 && SWEEP_JOBS=$(THREADS) SWEEP_DEFINES=+define+RELEASE_1_0 \
	  tests/bench_sweep/run.sh 1 $(CURDIR)/rtl > bench_on_1_0.log 2>&1 || status=$$?; \
	  grep -E '^(MISS|bench_sweep)' bench_on_1_0.log; \
	  [ $$status -eq 1 ] && grep -q -E '^MISS: reset_mem,filled_32 ' bench_on_1_0.log \
	  && ! grep -E '^MISS' bench_on_1_0.log | grep -v -E 'filled_(8|16|32) |give_up_clash '
	@echo "eco1: the new tests miss on 1.0's RTL, and every other run passes"

# Listed misses: bench tests that fail on 1.1's RTL for a known fault and are
# not among design.json's runs. Each must still fail. The bench is the one
# that make eco1-bench-sweep built.
.PHONY: eco1-listed-misses
ECO1_BENCH := $(ECO1_SRC)/build/bench_sweep/obj/bench

eco1-listed-misses:
	@test -x $(ECO1_BENCH) || { echo "eco1: no bench at $(ECO1_BENCH); run make eco1-bench-sweep"; exit 1; }
	cd $(ECO1_SRC) && ! build/bench_sweep/obj/bench +test=fab_reset_read +period_ns=1.111 \
	  > build/fab_reset_read.log 2>&1 || { tail -5 build/fab_reset_read.log; exit 1; }
	@grep -m1 'BENCH FAIL' $(ECO1_SRC)/build/fab_reset_read.log
	@echo "eco1: listed miss fab_reset_read (a fab reset during a slow register read) still fails"

# The layout's netlist of 1.1 proved against 1.1's RTL by the project's
# equivalence job, as make equiv proves 1.0's placed netlist
.PHONY: eco1-equiv
eco1-equiv: $(ECO1_LAYOUT)/final.def
	rm -rf $(ECO1)/equiv
	mkdir -p $(ECO1)/equiv/in
	$(SYNTH_REF) -o $(ECO1)/equiv/in/ref.v $(ECO1_RTL) > $(ECO1)/equiv/ref.log 2>&1
	tools/equiv.sh $(ECO1)/equiv $(ECO1_LAYOUT)/final.v $(ECO1)/synth/stages

# OWN CHECKS
# Each check has a bad case under tests/cases that must fail, and on the fault
# that it was written with. Results go to build/checks.
.PHONY: four-state four-state-bad slvt-bad clock-report-bad flat-timing flat-timing-bad checks-bad

CHECK_OPENROAD := openroad -threads 4 -exit -no_init -no_splash
CHECK_STAGE ?= final

# The check's log, or its last lines when it printed no verdict
define check_failed
{ grep -E "^$(2)" $(1) || tail -20 $(1); exit 1; }
endef

# FOUR-STATE SIMULATION
# The RTL is elaborated by read_slang, then simulated by Icarus with the
# memory and cell models.
FOUR_STATE_BENCH := tests/four_state/pca_four_state_tb.sv

define four_state
@mkdir -p $(1)
@rm -f $(1)/pca_top.v $(1)/bench.vvp $(1)/run.log
@RTL=$(2) OUTPUT=$(1)/pca_top.v yosys -q -c scripts/four_state.tcl > $(1)/elaborate.log 2>&1 \
  || { tail -20 $(1)/elaborate.log; exit 1; }
@iverilog -g2012 -o $(1)/bench.vvp -s pca_four_state_tb $(FOUR_STATE_BENCH) $(1)/pca_top.v tb/models/*.sv \
  > $(1)/compile.log 2>&1 || { grep -v "sorry: constant selects" $(1)/compile.log | tail -20; exit 1; }
@vvp -n $(1)/bench.vvp > $(1)/run.log 2>&1 || true
endef

four-state:
	$(call four_state,build/checks/four_state,rtl)
	@grep -E "^(FOUR-STATE|ERROR)" build/checks/four_state/run.log || tail -20 build/checks/four_state/run.log
	@grep -q "^FOUR-STATE PASS" build/checks/four_state/run.log

# The bad case drops the reset of IRQ_ENABLE in a copy of the RTL.
four-state-bad:
	@rm -rf build/checks/four_state_bad
	@mkdir -p build/checks/four_state_bad/rtl
	@cp rtl/*.sv build/checks/four_state_bad/rtl/
	@patch -s -p1 -d build/checks/four_state_bad/rtl < tests/cases/four_state_bad.patch
	$(call four_state,build/checks/four_state_bad,build/checks/four_state_bad/rtl)
	@grep -E "^(FOUR-STATE|ERROR)" build/checks/four_state_bad/run.log || true
	@if grep -q "^FOUR-STATE PASS" build/checks/four_state_bad/run.log; then \
	  echo "the four-state check passed a register without reset"; exit 1; fi
	@grep -q "^FOUR-STATE FAIL irq unknown" build/checks/four_state_bad/run.log || \
	  { echo "the four-state check missed the unknown irq"; exit 1; }
	@echo "the four-state check failed on the register without reset, as it must"

# SLVT SHARE
slvt-%: build/%/$(CHECK_STAGE).odb
	@mkdir -p build/checks/$*
	@DESIGN=$* INPUT=$< $(CHECK_OPENROAD) scripts/slvt_share.tcl > build/checks/$*/slvt.log 2>&1 \
	  || $(call check_failed,build/checks/$*/slvt.log,SLVT)
	@grep "^SLVT" build/checks/$*/slvt.log

# The bad case has 4 SLVT cells of 10 logic cells, and fill, decaps and a tap
# that would bring the share under the limit if they were counted.
slvt-bad:
	@mkdir -p build/checks/bad
	@if DESIGN=pca_cluster INPUT=tests/cases/bad_slvt.def $(CHECK_OPENROAD) scripts/slvt_share.tcl \
	    > build/checks/bad/slvt.log 2>&1; then \
	  echo "the SLVT check passed a share over the limit"; exit 1; fi
	@grep "^SLVT" build/checks/bad/slvt.log
	@grep -q "^SLVT FAIL 40.0%" build/checks/bad/slvt.log || { echo "the SLVT check missed the 40% share"; exit 1; }
	@echo "the SLVT check failed on the share over the limit, as it must"

# CLOCK TREE REPORT
# One session a corner. The stage must have a tree: cts, route or final.
clock-report-%: build/%/$(CHECK_STAGE).odb
	@mkdir -p build/checks/$*
	@for corner in SS FF; do \
	  DESIGN=$* CORNER=$$corner INPUT=$< REPORT=build/checks/$*/clock_$$corner.txt \
	    $(CHECK_OPENROAD) scripts/clock_report.tcl > build/checks/$*/clock_$$corner.log 2>&1 \
	    || $(call check_failed,build/checks/$*/clock_$$corner.log,CLOCK); \
	done
	@cat build/checks/$*/clock_SS.txt
	@echo
	@cat build/checks/$*/clock_FF.txt

# The bad case clocks four flops straight from the port.
clock-report-bad:
	@mkdir -p build/checks/bad
	@if DESIGN=pca_cluster CORNER=SS INPUT=tests/cases/bad_clock_tree.def SDC=tests/cases/bad_clock_tree.sdc \
	    REPORT=build/checks/bad/clock_SS.txt $(CHECK_OPENROAD) scripts/clock_report.tcl \
	    > build/checks/bad/clock.log 2>&1; then \
	  echo "the clock report passed a design without a tree"; exit 1; fi
	@grep "^CLOCK" build/checks/bad/clock.log
	@grep -q "^CLOCK FAIL clk has no clock buffers" build/checks/bad/clock.log || \
	  { echo "the clock report missed the missing tree"; exit 1; }
	@echo "the clock report failed on the design without a tree, as it must"

# FLAT TIMING
# The netlists and parasitics of both levels' sign-off runs, one sta session
# for each mode and corner, under the top's standalone SDC of the hand-off
# views. Its -reference_pin names the register nearest the mean clock arrival
# at the top's own registers, as the port budgets are defined; the committed
# constraints, sourced on the flat netlist, would count the clusters'
# registers into that mean as well (probe F7P: 494.3 ps against 437.4 ps).
FLAT_RUNS ?= build/signoff
FLAT_SDC ?= build/handoff/pca_top
FLAT_MODES := $(filter-out interfaces,$(patsubst constraints/pca_top_%.sdc,%,$(wildcard constraints/pca_top_*.sdc)))
FLAT_SESSIONS := $(foreach corner,SS FF,$(foreach mode,$(FLAT_MODES),build/checks/flat_timing/$(mode)_$(corner).txt))
flat_corner = $(lastword $(subst _, ,$(1)))

build/checks/flat_timing/%.txt: FORCE
	@mkdir -p $(@D)
	@CORNER=$(call flat_corner,$*) MODE=$(patsubst %_$(call flat_corner,$*),%,$*) \
	  TOP_RUN=$(FLAT_RUNS)/pca_top CLUSTER_RUN=$(FLAT_RUNS)/pca_cluster RESULT=$@ \
	  SDC=$(FLAT_SDC)/pca_top_$(patsubst %_$(call flat_corner,$*),%,$*).sdc \
	  sta -no_splash -exit scripts/flat_timing.tcl > $(@D)/$*.log 2>&1 || true
	@test -s $@ || echo "$* FAIL no verdict, see $(@D)/$*.log" > $@

flat-timing: $(FLAT_SESSIONS)
	@printf "%-13s %-3s %s\n" mode corner result
	@cat $^
	@! grep -q FAIL $^

# The bad case is a pair of run folders without the cluster's parasitics.
flat-timing-bad:
	@mkdir -p build/checks/bad
	@if CORNER=SS MODE=func TOP_RUN=tests/cases/flat_timing_bad/pca_top \
	    CLUSTER_RUN=tests/cases/flat_timing_bad/pca_cluster RESULT=build/checks/bad/flat_func_SS.txt \
	    SDC=constraints/pca_top_func.sdc \
	    sta -no_splash -exit scripts/flat_timing.tcl > build/checks/bad/flat.log 2>&1; then \
	  echo "flat timing passed without the cluster's parasitics"; exit 1; fi
	@cat build/checks/bad/flat_func_SS.txt
	@grep -q "FAIL missing .*pca_cluster/parasitics/SS.spef" build/checks/bad/flat_func_SS.txt || \
	  { echo "flat timing missed the missing parasitics"; exit 1; }
	@echo "flat timing failed without the cluster's parasitics, as it must"

checks-bad: four-state-bad slvt-bad clock-report-bad flat-timing-bad

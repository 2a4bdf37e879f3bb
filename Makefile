# Thread counts are pinned, since a stage repeats exactly only at the same
# count: the cluster's flow at 8, the top's at 14 (THREADS_LEVEL), every other
# OpenROAD run at THREADS.
THREADS ?= 8
THREADS_pca_cluster ?= 8
THREADS_pca_top ?= 14
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
LEVELS := pca_cluster pca_top
OPENROAD = openroad -threads $(or $(THREADS_$*),$(THREADS)) -exit -no_init -no_splash
PLATFORM := $(FLOW_HOME)/platforms/asap7

.PHONY: FORCE ci ci-bench ci-bench-pca_cluster ci-bench-pca_top ci-flow ci-early ci-checks check-floorplan-bad top model handoff signoff signoff-pca_cluster signoff-pca_top
.SECONDEXPANSION:
.SECONDARY:
.DELETE_ON_ERROR:

# PLATFORM COPIES
# ABC reads no compressed Liberty.
KIT_GROUPS := SIMPLE_%_nldm_211120 INVBUF_%_nldm_220122 AO_%_nldm_211120 OA_%_nldm_211120
KIT_CORNERS := $(foreach flavour,LVT SLVT RVT,$(foreach corner,SS FF TT,$(flavour)_$(corner)))
KIT_LIBRARIES := $(foreach group,$(KIT_GROUPS),$(foreach name,$(KIT_CORNERS), \
  build/platform/asap7sc7p5t_$(subst %,$(name),$(group)).lib))

$(if $(wildcard $(PLATFORM)),,$(error the ASAP7 platform is missing under $(FLOW_HOME)))

build/platform/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# STAGE INPUTS
# A stage reruns when the bytes of an input change, not its date: each stage
# keeps a hash of its inputs, rewritten only when it differs.
CLUSTER_VIEWS = build/pca_cluster/abstract.lef $(foreach corner,slow fast typical,build/pca_cluster/abstract_$(corner).lib)
RTL_FILES = $(wildcard rtl/*.sv)
CONSTRAINTS = $(wildcard constraints/$(1)_*.sdc)

INPUTS_synth = flow/synth.tcl $(call RTL_FILES,$(1)) $(KIT_LIBRARIES)
INPUTS_floorplan = flow/floorplan.tcl flow/$(1)_floorplan.tcl build/$(1)/synth.v $(call CONSTRAINTS,$(1)) \
  $(if $(filter pca_top,$(1)),$(CLUSTER_VIEWS))
INPUTS_pdn = flow/pdn.tcl flow/$(1)_pdn.tcl build/$(1)/floorplan.odb
INPUTS_place = flow/place.tcl flow/checks.tcl build/$(1)/pdn.odb $(call CONSTRAINTS,$(1))
FINISH = flow/settings_finish.tcl flow/checks.tcl $(call CONSTRAINTS,$(1)) $(if $(filter pca_top,$(1)),$(CLUSTER_VIEWS))
INPUTS_cts = flow/cts.tcl build/$(1)/place.odb $(call FINISH,$(1))
INPUTS_global_route = flow/global_route.tcl build/$(1)/cts.odb $(call FINISH,$(1))
INPUTS_route = flow/route.tcl build/$(1)/global_route.odb $(call FINISH,$(1))
# A functional patch: ECO_SOURCE_LEVEL=base starts the ECO stage from
# build/LEVEL/base.odb, a routed database of an earlier RTL put there by
# hand, and ECO_PATCH_LEVEL names a file that lists the registers whose next
# state the RTL changed. Their cones come from the level's synthesized
# netlist (scripts/eco_cone.py, flow/eco_patch.tcl).
ECO_SOURCE = $(or $(ECO_SOURCE_$(1)),route)
ECO_PATCH = $(ECO_PATCH_$(1))
ECO_CONE_INPUTS = $(if $(call ECO_PATCH,$(1)),$(call ECO_PATCH,$(1)) flow/eco_patch.tcl scripts/eco_cone.py build/$(1)/synth.v)
INPUTS_eco = flow/eco.tcl build/$(1)/$(call ECO_SOURCE,$(1)).odb $(call FINISH,$(1)) $(call ECO_CONE_INPUTS,$(1))
# The cluster's final stage takes its routed database. The top's chain is
# route, eco, swap, final. The ECO stage (make eco-LEVEL) repairs the routed
# database on its extracted wires under the functional and scan shift
# constraints with new cells, and routes every signal net again (a full
# detailed route). R5, routed without it, missed at sign-off on an INVx1
# driving 30 fF of clamp enable, on one scan input's hold at FF and on the
# late clock of 20 port registers. The Vt swap stage (make swap-LEVEL) then
# gives the cells of the paths that miss setup on the routed wires their SLVT
# twins, with no new route. SWAP_SOURCE_LEVEL (route or eco) and
# FINAL_SOURCE_LEVEL (route, eco or swap) on make's command line pick another
# chain.
SWAP_SOURCE_pca_top ?= eco
SWAP_SOURCE = $(or $(SWAP_SOURCE_$(1)),route)
INPUTS_swap = flow/swap.tcl build/$(1)/$(call SWAP_SOURCE,$(1)).odb $(call FINISH,$(1))
FINAL_SOURCE_pca_top ?= swap
FINAL_SOURCE = $(or $(FINAL_SOURCE_$(1)),route)
INPUTS_final = flow/final.tcl build/$(1)/$(call FINAL_SOURCE,$(1)).odb

# The views come from the routed block. CI, which stops at placement, takes
# them from the placed one with ABSTRACT_STAGE=place.
ABSTRACT_STAGE ?= final
INPUTS_abstract = flow/abstract.tcl build/$(1)/$(ABSTRACT_STAGE).odb $(call CONSTRAINTS,$(1))

# Two makes may run at once (make signoff), so the new hash goes to a file of
# the shell's own and replaces the old one by a rename.
define hash_inputs
@mkdir -p $(@D)/logs $(@D)/reports $(@D)/tmp
@new=$@.$$$$; sha256sum $(sort $(filter-out FORCE,$^)) | sha256sum > $$new && \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# Make uses a pattern rule only once in a chain, so each stage has its own.
LEVEL_INPUTS = flow/settings.tcl flow/$$*.tcl FORCE

build/%/synth.hash: $$(call INPUTS_synth,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/floorplan.hash: $$(call INPUTS_floorplan,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/pdn.hash: $$(call INPUTS_pdn,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/place.hash: $$(call INPUTS_place,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/cts.hash: $$(call INPUTS_cts,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/global_route.hash: $$(call INPUTS_global_route,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/route.hash: $$(call INPUTS_route,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/eco.hash: $$(call INPUTS_eco,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/swap.hash: $$(call INPUTS_swap,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/final.hash: $$(call INPUTS_final,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

build/%/abstract.hash: $$(call INPUTS_abstract,$$*) $(LEVEL_INPUTS)
	$(hash_inputs)

# STAGES
# Yosys caches ABC's merged library in TMPDIR under a key that ignores the
# file order, so each level keeps its own. ABC hangs under a long TMPDIR when
# TERM is unset, as in CI, so the folder stays short and outside the checkout.
RUN = DESIGN=$* $(1) > build/$*/logs/$(2).log 2>&1 || { tail -40 build/$*/logs/$(2).log; exit 1; }

build/%/synth.v: build/%/synth.hash
	@mkdir -p /tmp/abc_$*
	$(call RUN,TMPDIR=/tmp/abc_$* yosys -c flow/synth.tcl,synth)

build/%/floorplan.odb: build/%/floorplan.hash
	$(call RUN,$(OPENROAD) flow/floorplan.tcl,floorplan)

build/%/pdn.odb: build/%/pdn.hash
	$(call RUN,$(OPENROAD) flow/pdn.tcl,pdn)

build/%/place.odb: build/%/place.hash
	$(call RUN,$(OPENROAD) flow/place.tcl,place)

build/%/cts.odb: build/%/cts.hash
	$(call RUN,$(OPENROAD) flow/cts.tcl,cts)

build/%/global_route.odb: build/%/global_route.hash
	$(call RUN,$(OPENROAD) flow/global_route.tcl,global_route)

build/%/route.odb: build/%/route.hash
	$(call RUN,$(OPENROAD) flow/route.tcl,route)

ECO_LEFS = $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(wildcard $(PLATFORM)/lef/fakeram*.lef)

build/%/eco.odb: build/%/eco.hash
	$(if $(call ECO_PATCH,$*),$(call RUN,python3 scripts/eco_cone.py build/$*/synth.v build/$*/tmp/eco_cone.tcl \
	  $(ECO_LEFS) $(wildcard build/*/abstract.lef) -- $$(grep -v '^#' $(call ECO_PATCH,$*)),eco_cone))
	$(call RUN,SOURCE=$(call ECO_SOURCE,$*) ECO_CONE=$(if $(call ECO_PATCH,$*),build/$*/tmp/eco_cone.tcl) $(OPENROAD) flow/eco.tcl,eco)

build/%/swap.odb: build/%/swap.hash
	$(call RUN,SOURCE=$(call SWAP_SOURCE,$*) PHASE=extract $(OPENROAD) flow/swap.tcl,swap_extract)
	$(call RUN,SOURCE=$(call SWAP_SOURCE,$*) PHASE=swap $(OPENROAD) flow/swap.tcl,swap)

# The netlist, written first, takes the hash; the DEF and the database follow
# it with no recipe, as the cluster's views follow its LEF. As one grouped
# rule, make ran the stage again when a second target met the remade hash
# (the cluster's GDS streamed again by make gds-pca_top).
build/%/final.v: build/%/final.hash
	$(call RUN,SOURCE=$(call FINAL_SOURCE,$*) $(OPENROAD) flow/final.tcl,final)

build/%/final.def build/%/final.odb: build/%/final.v ;

# GDS
KLAYOUT_TECHNOLOGY = $(PLATFORM)/KLayout/asap7.lyt
GDS_LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(wildcard $(PLATFORM)/lef/fakeram*.lef)
GDS_CELLS = $(foreach flavour,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_BLOCKS_pca_top = build/pca_cluster/abstract.lef build/pca_cluster/final.gds

build/%/final.gds: build/%/final.def scripts/stream_gds.py $$(GDS_BLOCKS_$$*)
	$(call RUN,$(PYTHON_EXE) scripts/stream_gds.py $< $@ $* $(KLAYOUT_TECHNOLOGY) $(GDS_LEFS) $(GDS_BLOCKS_$*) $(GDS_CELLS),gds)

# One recipe makes all four views, each corner in a session of its own. The
# LEF alone takes the hash: make ran a second rule on the same hash again on
# every call ("unknown reasons"), since the first had already remade it.
build/%/abstract.lef: build/%/abstract.hash
	$(call RUN,STAGE=$(ABSTRACT_STAGE) CORNER=slow $(OPENROAD) flow/abstract.tcl,abstract_slow)
	$(call RUN,STAGE=$(ABSTRACT_STAGE) CORNER=fast $(OPENROAD) flow/abstract.tcl,abstract_fast)
	$(call RUN,STAGE=$(ABSTRACT_STAGE) CORNER=typical $(OPENROAD) flow/abstract.tcl,abstract_typical)

build/%/abstract_slow.lib build/%/abstract_fast.lib build/%/abstract_typical.lib: build/%/abstract.lef ;

build/%/power_sources.toml: build/%/pdn.odb scripts/power_sources.tcl flow/settings.tcl flow/%.tcl
	$(call RUN,INPUT=$< $(OPENROAD) scripts/power_sources.tcl,power_sources)

synth-%: build/%/synth.v ;
floorplan-%: build/%/floorplan.odb ;
pdn-%: build/%/pdn.odb ;
place-%: build/%/place.odb ;
cts-%: build/%/cts.odb ;
global-route-%: build/%/global_route.odb ;
route-%: build/%/route.odb ;
eco-%: build/%/eco.odb ;
swap-%: build/%/swap.odb ;
final-%: build/%/final.odb ;
gds-%: build/%/final.gds ;
abstract-%: build/%/abstract.lef build/%/abstract_fast.lib build/%/abstract_typical.lib ;
bumps-%: build/%/power_sources.toml ;

# The top's bump sources are committed beside the configuration that includes them.
bumps-pca_top: signoff/pca_top.power.toml

signoff/pca_top.power.toml: build/pca_top/power_sources.toml
	{ echo "# Generated by scripts/power_sources.tcl from the top's grid (make bumps-pca_top)"; cat $<; } > $@

# CHECKS
check-floorplan-%: build/%/place.odb
	$(call RUN,INPUT=$< $(OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@cat build/$*/logs/check_floorplan.log | grep -E "^(CHECK|FAULT)"

# The bad case must fail, and on each of the faults that it was written with.
check-floorplan-bad:
	@mkdir -p build/tests
	@if DESIGN=pca_cluster INPUT=tests/cases/bad_floorplan.def $(OPENROAD) \
	    scripts/check_floorplan.tcl > build/tests/bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@grep FAULT build/tests/bad_floorplan.log
	@for fault in utilization orientation keep-out edge layer chain; do \
	  grep -q "FAULT.*$$fault" build/tests/bad_floorplan.log || \
	    { echo "check_floorplan missed the $$fault fault"; exit 1; }; done
	@echo "check_floorplan failed on the bad floorplan, as it must"

# PICTURES
PYTHON_EXE ?= python3

picture-%: build/%/place.odb
	DATABASE=$< TABLE=build/$*/cells.tsv openroad -threads $(THREADS) -no_init -exit flow/cells.tcl > build/$*/logs/cells.log 2>&1 \
	  || { tail -20 build/$*/logs/cells.log; exit 1; }
	@mkdir -p runs
	$(PYTHON_EXE) scripts/layout_picture.py build/$*/cells.tsv runs/$*_place.png

# TOP
top: place-pca_top check-floorplan-pca_top bumps-pca_top

# HAND-OFF VIEWS
# The rules are in mk/handoff.mk.

# SIGN-OFF
# Both levels from a clean checkout to GDS, their views, the sign-off command
# and their own checks (make signoff, by scripts/signoff_all.sh: the top's
# flow runs beside the cluster's sign-off), or one level alone
# (make signoff-LEVEL, in order), the cluster first since the top's run reads
# its verdict. A level whose flow stops keeps the other from nothing: each
# step runs whatever failed before it, and the target fails at the end. The
# times of each step go to build/signoff/times.txt.
SIGNOFF_PREPARE_pca_cluster = handoff-pca_cluster
SIGNOFF_PREPARE_pca_top = handoff-pca_top bumps-pca_top
# SIGNOFF_FLAGS=--release applies the release bars in the same run, and
# SIGNOFF_FLAGS_LEVEL to one level alone (--release where nothing is pending,
# --record where a new layout moves the recorded figures).
SIGNOFF_FLAGS ?=
SIGNOFF_FLAGS_pca_cluster ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_pca_top ?= $(SIGNOFF_FLAGS)
# Jobs of each level's sign-off run in make signoff: the cluster's runs beside
# the top's flow (14 threads); the top's DRC windows take most of its run
# (5,259 s at 11 jobs in T29S) and its own checks take the rest of the cores.
SIGNOFF_JOBS_pca_cluster ?= 3
SIGNOFF_JOBS_pca_top ?= 12
SIGNOFF_CHECKS_pca_cluster = scan-shift-pca_cluster slvt-pca_cluster clock-report-pca_cluster
SIGNOFF_CHECKS_pca_top = scan-shift-pca_top slvt-pca_top clock-report-pca_top four-state power-off-netlist
# Flat timing reads both levels' sign-off runs and the top's views.
SIGNOFF_LATE_CHECKS_pca_top = flat-timing

define signoff_steps
@mkdir -p build/signoff; status=0; \
step() { start=$$(date +%s); "$$@"; result=$$?; \
  echo "$$* | exit $$result | $$(( $$(date +%s) - start )) s" >> build/signoff/times.txt; return $$result; }; \
for level in $(1); do \
  case $$level in pca_cluster) prepare="$(SIGNOFF_PREPARE_pca_cluster)"; checks="$(SIGNOFF_CHECKS_pca_cluster)";; \
    *) prepare="$(SIGNOFF_PREPARE_pca_top)"; checks="$(SIGNOFF_CHECKS_pca_top) $(SIGNOFF_LATE_CHECKS_pca_top)";; esac; \
  step $(MAKE) $$prepare || { echo "FAILED: $$prepare"; status=1; }; \
  step signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_FLAGS_$(1)) || status=1; \
  for check in $$checks; do step $(MAKE) $$check || { echo "FAILED: $$check"; status=1; }; done; \
done; \
cat build/signoff/times.txt; \
exit $$status
endef

signoff:
	MAKE=make SIGNOFF_FLAGS_pca_cluster="$(SIGNOFF_FLAGS_pca_cluster)" \
	  SIGNOFF_FLAGS_pca_top="$(SIGNOFF_FLAGS_pca_top)" SIGNOFF_JOBS_pca_cluster=$(SIGNOFF_JOBS_pca_cluster) \
	  SIGNOFF_JOBS_pca_top=$(SIGNOFF_JOBS_pca_top) SIGNOFF_CHECKS_pca_cluster="$(SIGNOFF_CHECKS_pca_cluster)" \
	  SIGNOFF_CHECKS_pca_top="$(SIGNOFF_CHECKS_pca_top)" SIGNOFF_LATE_CHECKS_pca_top="$(SIGNOFF_LATE_CHECKS_pca_top)" \
	  bash scripts/signoff_all.sh

# One level alone, for a release of that level
$(addprefix signoff-,$(LEVELS)): signoff-%:
	@mkdir -p build/signoff; : > build/signoff/times.txt
	$(call signoff_steps,$*)

# MODELS
# The Murphi models of the coalescing table take too long for CI.
model:
	formal/run_models.sh

# CI
ci: ci-bench ci-flow ci-early ci-checks

# Bench, coverage and mutant checks, one signoff run a level. CI runs both
# levels beside the flow (make -j4), so the threads are shared out: the top's
# mutants take the longest.
CI_JOBS_pca_cluster ?= 3
CI_JOBS_pca_top ?= 6

ci-bench: ci-bench-pca_cluster ci-bench-pca_top

ci-bench-pca_cluster ci-bench-pca_top: ci-bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS_$*) --out build/signoff/$*.ci

# Own checks that need no layout, or only the placed cluster, and their bad cases
ci-checks: ci-flow
	$(MAKE) -j1 four-state checks-bad power-off-rtl power-off-bad
	$(MAKE) -j1 scan-shift-pca_cluster scan-shift-bad SCAN_STAGE=place

ci-flow: place-pca_cluster check-floorplan-pca_cluster check-floorplan-bad

ci-early: ci-flow synth-pca_top
	$(MAKE) abstract-pca_cluster ABSTRACT_STAGE=place
	signoff run signoff/pca_cluster.toml --early build/pca_cluster/place.odb --out build/signoff/pca_cluster.early
	signoff run signoff/pca_top.toml --early build/pca_top/synth.v --out build/signoff/pca_top.early

# OWN CHECKS
include $(wildcard mk/*.mk)

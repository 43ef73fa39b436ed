# Tinsnips-ROB implementation flow

THREADS ?= 8
STAGING_DEPTH ?= 3
export THREADS STAGING_DEPTH

PLATFORM_DIR := /opt/orfs/flow/platforms/asap7
OPENROAD := openroad -no_init -exit -threads $(THREADS)
STAGE := flow/lib/stage.sh

.PHONY: all kit ci-flow ci-early ci-floorplan ci early check-floorplan check-floorplan-bad \
	check-floorplan-bad-top clean

all: handoff

# Kit Liberty, unzipped once for ABC
KIT_GZ := $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_nldm_2*.lib.gz)
KIT_LIBS := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,build/kit/%,$(KIT_GZ))
kit: $(KIT_LIBS)
build/kit/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# RTL of each level, as its setup lists it
rtl_of = $(shell sed -n '/^set rtl_files {/,/^}/p' flow/$(1)/setup.tcl | grep -o 'rtl/[^ ]*')
FLOW_COMMON := flow/lib/kit.tcl flow/lib/open.tcl

# Stages after synthesis:
# $(call openroad_stage,LEVEL,STAGE,PREVIOUS,EXTRA INPUTS,EXTRA TARGETS,ENVIRONMENT)
define openroad_stage
$(1)-$(2): $(1)-$(3) $(5)
	@LEVEL=$(1) BUILD=build/$(1) $(STAGE) $(1)-$(2) build/$(1)/$(2).odb \
	  "$(if $(6),$(6) )$(OPENROAD) flow/lib/$(2).tcl" -- flow/lib/$(2).tcl $(FLOW_COMMON) \
	  flow/$(1)/setup.tcl $(wildcard flow/$(1)/$(2).tcl) $(wildcard constraints/$(1).*.sdc) \
	  $(if $(filter synth,$(3)),build/$(1)/synth.v,build/$(1)/$(3).odb) $(4)
endef

# $(call level_flow,LEVEL,FLOORPLAN INPUTS,FLOORPLAN TARGETS,GDS INPUTS,GDS TARGETS,
#   ENVIRONMENT TO REPAIR,TREE INPUTS,TREE TARGETS,ENVIRONMENT FROM THE TREE,
#   ENVIRONMENT OF DETAILED ROUTING,STAGE AFTER THE ECO)
# A stage after the ECO (flow/lib/STAGE.tcl) reads the ECO's database, and the
# final stage then reads its database in place of the ECO's.
define level_flow
$(1)-synth: kit
	@LEVEL=$(1) BUILD=build/$(1) $(STAGE) $(1)-synth build/$(1)/synth.v \
	  "yosys -c flow/lib/synth.tcl" -- flow/lib/synth.tcl flow/lib/kit.tcl \
	  flow/$(1)/setup.tcl $(call rtl_of,$(1))
$(call openroad_stage,$(1),floorplan,synth,$(2),$(3),$(6))
$(call openroad_stage,$(1),power,floorplan,,,$(6))
$(call openroad_stage,$(1),scan,power,,,$(6))
$(call openroad_stage,$(1),place,scan,,,$(6))
$(call openroad_stage,$(1),resize,place,,,$(6))
$(call openroad_stage,$(1),detail,resize,,,$(6))
$(call openroad_stage,$(1),chains,detail,,,$(6))
$(call openroad_stage,$(1),repair,chains,,,$(6))
$(call openroad_stage,$(1),cts,repair,$(7),$(8),$(9))
$(call openroad_stage,$(1),groute,cts,$(7),$(8),$(9))
$(call openroad_stage,$(1),route,groute,$(7),$(8),$(strip $(9) $(10)))
$(call openroad_stage,$(1),eco,route,$(7),$(8),$(strip $(9) $(10)))
$(if $(11),$(call openroad_stage,$(1),$(11),eco,$(7),$(8),$(strip $(9) $(10))))
$(1)-final: $(1)-$(or $(11),eco) $(8)
	@LEVEL=$(1) BUILD=build/$(1) $(STAGE) $(1)-final build/$(1)/final.odb \
	  "$(if $(9),$(9) )$(if $(11),FINAL_SOURCE=$(11) )$(OPENROAD) flow/lib/final.tcl" -- flow/lib/final.tcl \
	  $(FLOW_COMMON) flow/$(1)/setup.tcl $(wildcard constraints/$(1).*.sdc) build/$(1)/$(or $(11),eco).odb $(7)
$(1)-gds: $(1)-final $(5)
	@LEVEL=$(1) BUILD=build/$(1) $(STAGE) $(1)-gds build/$(1)/final.gds \
	  "scripts/write_gds $(1)" -- scripts/write_gds flow/$(1)/setup.tcl \
	  build/$(1)/final.def $(4)
endef

# The top is placed against the views of the slice after its clock tree, so
# that it can start before the slice is routed. From its own clock tree on it
# reads the routed slice's views: the post-CTS views give a larger insertion
# delay than the routed slice has, and a tree balanced to them is off by that.
slice_views = build/rob_slice/$(1)/rob_slice.lef \
	$(foreach corner,slow typical fast,build/rob_slice/$(1)/rob_slice_$(corner).lib)
SLICE_VIEWS := $(call slice_views,abstract)
SLICE_CTS_VIEWS := $(call slice_views,abstract-cts)

$(eval $(call level_flow,rob_slice))
# The top's detailed routing and ECO run on TOP_ROUTE_THREADS, pinned like
# THREADS, since the slice is done by then and the router scales with threads.
TOP_ROUTE_THREADS ?= 14
# After its ECO the top's router markers are repaired (flow/lib/clean.tcl).
# TOP_FINAL_SOURCE=eco gives the final stage the ECO's database as it is.
TOP_FINAL_SOURCE ?= clean
$(eval $(call level_flow,tinsnips_rob,$(SLICE_CTS_VIEWS),rob_slice-abstract-cts,build/rob_slice/final.gds,rob_slice-gds,SLICE_VIEWS=abstract-cts,$(SLICE_VIEWS) flow/tinsnips_rob/legalize.tcl flow/tinsnips_rob/skew.tcl,rob_slice-abstract,SLICE_VIEWS=abstract,THREADS=$(TOP_ROUTE_THREADS),$(filter-out eco,$(TOP_FINAL_SOURCE))))

# Slice abstract: the LEF, then each corner's Liberty in a session of its own
.PHONY: rob_slice-abstract
ABSTRACT_INPUTS := flow/lib/abstract.tcl $(FLOW_COMMON) flow/rob_slice/setup.tcl \
	$(wildcard constraints/rob_slice.*.sdc) build/rob_slice/final.odb build/rob_slice/final.spef
rob_slice-abstract: rob_slice-final
	@LEVEL=rob_slice BUILD=build/rob_slice VIEW=lef $(STAGE) rob_slice-abstract-lef \
	  build/rob_slice/abstract/rob_slice.lef "$(OPENROAD) flow/lib/abstract.tcl" -- $(ABSTRACT_INPUTS)
	@for corner in slow typical fast; do \
	  LEVEL=rob_slice BUILD=build/rob_slice VIEW=$$corner $(STAGE) rob_slice-abstract-$$corner \
	    build/rob_slice/abstract/rob_slice_$$corner.lib "VIEW=$$corner $(OPENROAD) flow/lib/abstract.tcl" \
	    -- $(ABSTRACT_INPUTS) || exit 1; \
	done

# Early views: from the repaired placement, for an early run of the top, and
# from the slice after its clock tree, which the top is built against
ABSTRACT_EARLY_INPUTS := flow/lib/abstract.tcl $(FLOW_COMMON) flow/rob_slice/setup.tcl \
	$(wildcard constraints/rob_slice.*.sdc)
.PHONY: rob_slice-abstract-placed rob_slice-abstract-cts
rob_slice-abstract-placed: rob_slice-repair
	@$(call early_abstract,repair)
rob_slice-abstract-cts: rob_slice-cts
	@$(call early_abstract,cts)
early_abstract = for view in lef slow typical fast; do \
	  output=build/rob_slice/abstract-$(1)/rob_slice_$$view.lib; \
	  [ $$view = lef ] && output=build/rob_slice/abstract-$(1)/rob_slice.lef; \
	  LEVEL=rob_slice BUILD=build/rob_slice $(STAGE) rob_slice-abstract-$(1)-$$view $$output \
	    "SOURCE=$(1) VIEW=$$view $(OPENROAD) flow/lib/abstract.tcl" -- $(ABSTRACT_EARLY_INPUTS) \
	    build/rob_slice/$(1).odb || exit 1; \
	done

# Hand-off views of a level from its final layout: the LEF, one Liberty view
# and one SDC of each mode for each corner, each in a session of its own, and
# the pin order. The GDS, DEF, netlist and SPEF are the final stage's.
HANDOFF_VIEWS := lef pins $(foreach corner,slow typical fast,lib-$(corner) \
	sdc-$(corner)-func sdc-$(corner)-shift)
handoff_file = $(strip $(if $(filter lef,$(2)),$(1).lef,$(if $(filter pins,$(2)),$(1).pins, \
	$(if $(filter lib-%,$(2)),$(1)_$(patsubst lib-%,%,$(2)).lib, \
	$(1)_$(word 3,$(subst -, ,$(2)))_$(word 2,$(subst -, ,$(2))).sdc))))
define handoff_views
.PHONY: $(1)-handoff
$(1)-handoff: $(1)-gds $(2)
$(foreach view,$(HANDOFF_VIEWS),
	@LEVEL=$(1) BUILD=build/$(1) VIEW=$(view) $(STAGE) $(1)-handoff-$(view) \
	  build/$(1)/handoff/$(call handoff_file,$(1),$(view)) \
	  "VIEW=$(view) $(OPENROAD) flow/lib/handoff.tcl" -- flow/lib/handoff.tcl $(FLOW_COMMON) \
	  flow/$(1)/setup.tcl $(wildcard constraints/$(1).*.sdc) build/$(1)/final.odb \
	  build/$(1)/final.spef $(3))
endef
$(eval $(call handoff_views,rob_slice,rob_slice-abstract,))
$(eval $(call handoff_views,tinsnips_rob,,$(SLICE_VIEWS)))
.PHONY: handoff
handoff: rob_slice-handoff tinsnips_rob-handoff

# Slice size at the lower staging depth, for the cell count only
.PHONY: rob_slice-depth2
rob_slice-depth2: kit
	@mkdir -p build/rob_slice/depth2
	@LEVEL=rob_slice BUILD=build/rob_slice/depth2 STAGING_DEPTH=2 $(STAGE) rob_slice-depth2 \
	  build/rob_slice/depth2/synth.v "yosys -c flow/lib/synth.tcl" -- flow/lib/synth.tcl \
	  flow/lib/kit.tcl flow/rob_slice/setup.tcl $(call rtl_of,rob_slice)
	@cat build/rob_slice/depth2/synth_cells.txt

# Continuous integration: the slice through global placement, the early
# sign-off runs of both levels, and the floorplan checks of the placed slice
ci-flow: rob_slice-place

ci-early: rob_slice-place rob_slice-abstract-placed tinsnips_rob-synth
	signoff run signoff/rob_slice.toml --early build/rob_slice/place.odb \
	  --out build/signoff/rob_slice.early -j $(THREADS)
	signoff run signoff/tinsnips_rob.toml --early build/tinsnips_rob/synth.v \
	  --out build/signoff/tinsnips_rob.early -j $(THREADS)

ci-floorplan: rob_slice-chains check-floorplan-bad
	scripts/check_floorplan rob_slice

# Landing checks, with the tally that CI reads
ci:
	scripts/ci.sh

# Early sign-off runs of both placed levels, outside CI
early: rob_slice-chains tinsnips_rob-chains
	signoff run signoff/rob_slice.toml --early build/rob_slice/chains.odb \
	  --out build/signoff/rob_slice.early.placed -j $(THREADS)
	signoff run signoff/tinsnips_rob.toml --early build/tinsnips_rob/chains.odb \
	  --out build/signoff/tinsnips_rob.early.placed -j $(THREADS)

# Floorplan and scan checks of the placed levels
check-floorplan: rob_slice-chains tinsnips_rob-chains
	scripts/check_floorplan rob_slice
	scripts/check_floorplan tinsnips_rob

# The same check on a deliberately damaged slice must fail each of its checks
check-floorplan-bad: rob_slice-chains
	@if scripts/check_floorplan rob_slice build/rob_slice/chains.odb \
	    tests/cases/floorplan_bad_slice.tcl > build/rob_slice/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad: the damaged slice passed"; exit 1; fi
	@for check in layers utilization pin_sides macros scan_chains; do \
	  grep -q "^FAIL $$check:" build/rob_slice/logs/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad: $$check did not fail"; exit 1; }; \
	done
	@echo "check-floorplan-bad: every check failed on the damaged slice, as it must"

check-floorplan-bad-top: tinsnips_rob-chains
	@if scripts/check_floorplan tinsnips_rob build/tinsnips_rob/chains.odb \
	    tests/cases/floorplan_bad_top.tcl > build/tinsnips_rob/logs/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan-bad-top: the damaged top passed"; exit 1; fi
	@for check in layers utilization pin_sides macros keep_out scan_chains; do \
	  grep -q "^FAIL $$check:" build/tinsnips_rob/logs/check_floorplan_bad.log || \
	    { echo "check-floorplan-bad-top: $$check did not fail"; exit 1; }; \
	done
	@echo "check-floorplan-bad-top: every check failed on the damaged top, as it must"

# Both levels to GDS, their sign-off runs and the project's own checks, the
# scan and reset simulations on the routed netlists. The slice comes first;
# scripts/signoff.sh then starts the slice's sign-off and brings the top to GDS
# beside it (TOP_MAKE_ARGS are passed to that make).
OWN_CHECKS ?= check-floorplan gatesim handoff check-spacing flat-timing check-targets clock-report
SLICE_JOBS ?= 4
.PHONY: signoff
signoff: rob_slice-gds rob_slice-abstract rob_slice-abstract-cts
	OWN_CHECKS="$(OWN_CHECKS)" THREADS=$(THREADS) SLICE_JOBS=$(SLICE_JOBS) \
	  TOP_MAKE_ARGS="$(TOP_MAKE_ARGS)" GATESIM_SLICE_DB=build/rob_slice/final.odb \
	  GATESIM_TOP_DB=build/tinsnips_rob/final.odb scripts/signoff.sh

clean:
	rm -rf build/rob_slice build/tinsnips_rob

# Protocol models, outside CI
include model/Makefile

# Targets kept in mk/
include $(wildcard mk/*.mk)

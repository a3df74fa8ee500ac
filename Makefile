SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

NUM_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
BUILD := build
LIB_DIR := $(BUILD)/lib

OPENROAD := openroad -no_init -no_splash -exit -threads $(NUM_THREADS)
YOSYS := yosys

export PLATFORM_DIR LIB_DIR NUM_THREADS

.PHONY: all engine engine-synth engine-floorplan engine-pdn engine-place engine-cts engine-route engine-eco engine-gds engine-views engine-check engine-image engine-routed-image engine-ci ci clean-engine FORCE
all: engine-place

# LIBERTY
# The kit ships most Liberty gzipped; both corners are unpacked into build/ for the tools.
LIB_GZ := $(wildcard $(foreach vt,L R SL,$(foreach corner,SS TT FF,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(corner)_nldm_2[12]????.lib.gz)))
LIBS := $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,$(LIB_DIR)/%,$(LIB_GZ))

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	@zcat $< > $@.tmp && mv $@.tmp $@

# CONTENT STAMPS
# A stamp holds the digest of a stage's inputs and settings, and is rewritten only when
# that digest changes, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(filter-out FORCE,$^); echo '$(1)'; yosys -V; openroad -version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Runs one stage, with its log and its time in seconds.
define run_stage
	@mkdir -p $(@D)/logs
	@echo "$(2) $(1)"
	@start=$$(date +%s); \
	( $(3) ) > $(@D)/logs/$(1).log 2>&1 || { tail -n 30 $(@D)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start ))" >> $(@D)/logs/times.txt
endef

# ENGINE
ENGINE := $(BUILD)/engine
ENGINE_RTL = $(sort $(wildcard rtl/common/*.sv rtl/engine/*.sv))
ENGINE_SDC := constraints/engine/flow.sdc constraints/engine/func.sdc constraints/engine/shift.sdc
ENGINE_CONFIG := flow/engine/config.tcl
ENGINE_ENV = LEVEL=engine STAGE_DIR=$(ENGINE)

engine: engine-place
engine-synth: $(ENGINE)/synth.v
engine-floorplan: $(ENGINE)/floorplan.odb
engine-pdn: $(ENGINE)/pdn.odb
engine-place: $(ENGINE)/placed.odb
engine-cts: $(ENGINE)/cts.odb
engine-route: $(ENGINE)/final.odb
engine-eco: $(ENGINE)/eco.odb
engine-gds: $(ENGINE)/final.gds
engine-views: $(ENGINE)/djt_engine.lef $(ENGINE)/djt_engine_slow.lib $(ENGINE)/djt_engine_typical.lib $(ENGINE)/djt_engine_fast.lib
engine-check: $(ENGINE)/check_floorplan.txt
engine-image: $(ENGINE)/placed.png
engine-ci: engine-place engine-check

# CONTINUOUS INTEGRATION
# The function checks and the layout checks run side by side (make -j2 ci).
SIGNOFF_CORES ?= 4
SIGNOFF := signoff run -j $(SIGNOFF_CORES)

.PHONY: ci ci-function ci-layout model-check fourstate latency engine-early tagger-early
ci:
	$(MAKE) -j2 ci-function ci-layout

ci-function: model-check fourstate latency
	$(SIGNOFF) signoff/engine.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/engine_ci
	$(SIGNOFF) signoff/tagger.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/tagger_ci

ci-layout: engine-ci engine-views tagger-ci
	$(MAKE) engine-early tagger-early slvt
	$(MAKE) scan-shift ENGINE_SCAN_STAGE=placed TAGGER_SCAN_STAGE=placed

model-check:
	python3 tests/test_model.py

fourstate:
	FOURSTATE_BUILD=$(BUILD)/fourstate bash scripts/fourstate.sh

latency:
	LATENCY_BUILD=$(BUILD)/latency bash scripts/latency.sh

.PHONY: flat-timing slvt
flat-timing: engine-place tagger-place | $(LIBS)
	bash scripts/flat_timing.sh

# The share of SLVT cells, on the placed levels in CI and on the routed ones at sign-off.
SLVT_STAGE ?= placed
TAGGER_SLVT_STAGE ?= $(if $(filter eco,$(SLVT_STAGE)),repair,$(SLVT_STAGE))
slvt: engine-place tagger-place
	DB=$(ENGINE)/$(SLVT_STAGE).odb $(OPENROAD) scripts/check_slvt.tcl
	DB=$(BUILD)/tagger/$(TAGGER_SLVT_STAGE).odb EXTRA_LEF=$(ENGINE)/djt_engine.lef $(OPENROAD) scripts/check_slvt.tcl

# SCAN SHIFT
# A pattern through every chain of each level, on the routed databases at sign-off and on the
# placed ones in CI. The two runs go one after the other, each with three threads.
ENGINE_SCAN_STAGE ?= eco
TAGGER_SCAN_STAGE ?= repair
.PHONY: scan-shift scan-shift-engine scan-shift-tagger
scan-shift:
	$(MAKE) scan-shift-engine
	$(MAKE) scan-shift-tagger

scan-shift-engine: $(ENGINE)/$(ENGINE_SCAN_STAGE).odb
	SCAN_SHIFT_BUILD=$(BUILD)/scan_shift bash scripts/scan_shift.sh engine $(ENGINE)/$(ENGINE_SCAN_STAGE).odb

scan-shift-tagger: $(BUILD)/tagger/$(TAGGER_SCAN_STAGE).odb $(ENGINE)/$(ENGINE_SCAN_STAGE).odb
	SCAN_SHIFT_BUILD=$(BUILD)/scan_shift bash scripts/scan_shift.sh tagger $(BUILD)/tagger/$(TAGGER_SCAN_STAGE).odb \
		$(ENGINE)/$(ENGINE_SCAN_STAGE).odb

# SIGN-OFF
# Both levels to GDS, the sign-off command at each level (the engine's run first, since the
# tagger's levels check reads it), then the own scripts on the routed levels. Each step runs
# whatever the one before it gave, so that one run shows every open item, and the target
# fails at the end if any step failed. The engine's layout stages run with eight threads, the
# top's with four, its routes with ten and its repair rounds with seven (flow/tagger.mk), since
# results can depend on the thread count and the recorded runs used these.
SIGNOFF_THREADS := 8
.PHONY: signoff
signoff:
	status=0; \
	$(MAKE) engine-gds NUM_THREADS=$(SIGNOFF_THREADS) || status=1; \
	$(MAKE) engine-views tagger-gds ENGINE_VIEW_SOURCE=eco NUM_THREADS=$(SIGNOFF_THREADS) || status=1; \
	$(SIGNOFF) signoff/engine.toml || status=1; \
	$(SIGNOFF) signoff/tagger.toml || status=1; \
	$(MAKE) -k flat-timing scan-shift fourstate latency slvt SLVT_STAGE=eco NUM_THREADS=$(SIGNOFF_THREADS) || status=1; \
	exit $$status

engine-early: $(ENGINE)/placed.odb
	$(SIGNOFF) signoff/engine.toml --early $(ENGINE)/placed.odb

tagger-early: $(BUILD)/tagger/placed.odb
	$(SIGNOFF) signoff/tagger.toml --early $(BUILD)/tagger/placed.odb

$(ENGINE)/synth.stamp: $(ENGINE_RTL) $(ENGINE_CONFIG) flow/common/synth.tcl $(LIB_GZ) FORCE
	$(call stamp,$(NUM_THREADS))

$(ENGINE)/synth.v: $(ENGINE)/synth.stamp | $(LIBS)
	$(call run_stage,synth,yosys,$(ENGINE_ENV) $(YOSYS) -c flow/common/synth.tcl)

$(ENGINE)/floorplan.stamp: $(ENGINE)/synth.v $(ENGINE_SDC) $(ENGINE_CONFIG) flow/common/load.tcl flow/common/floorplan.tcl \
		flow/engine/floorplan.tcl flow/engine/macros.tcl flow/engine/pins.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(ENGINE)/floorplan.odb: $(ENGINE)/floorplan.stamp | $(LIBS)
	$(call run_stage,floorplan,openroad,$(ENGINE_ENV) $(OPENROAD) flow/common/floorplan.tcl)

$(ENGINE)/pdn.stamp: $(ENGINE)/floorplan.odb $(ENGINE_CONFIG) flow/common/load.tcl flow/common/pdn.tcl flow/engine/pdn.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(ENGINE)/pdn.odb: $(ENGINE)/pdn.stamp | $(LIBS)
	$(call run_stage,pdn,openroad,$(ENGINE_ENV) $(OPENROAD) flow/common/pdn.tcl)

$(ENGINE)/place.stamp: $(ENGINE)/pdn.odb $(ENGINE_SDC) $(ENGINE_CONFIG) flow/common/load.tcl flow/common/place.tcl flow/common/stitch.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(ENGINE)/placed.odb: $(ENGINE)/place.stamp | $(LIBS)
	$(call run_stage,place,openroad,$(ENGINE_ENV) $(OPENROAD) flow/common/place.tcl)

# CLOCK TREE AND HOLD
# The tree and setup repair run at the slow corner, hold repair again in a fast-corner session.
$(ENGINE)/tree.stamp: $(ENGINE)/placed.odb $(ENGINE_SDC) $(ENGINE_CONFIG) flow/common/load.tcl flow/common/cts.tcl \
		flow/common/figures.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(ENGINE)/tree.odb: $(ENGINE)/tree.stamp | $(LIBS)
	$(call run_stage,cts,openroad,$(ENGINE_ENV) $(OPENROAD) flow/common/cts.tcl)

$(ENGINE)/hold.stamp: $(ENGINE)/tree.odb $(ENGINE_SDC) $(ENGINE_CONFIG) flow/common/load.tcl flow/common/hold.tcl \
		flow/common/figures.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(ENGINE)/cts.odb: $(ENGINE)/hold.stamp | $(LIBS)
	$(call run_stage,hold,openroad,$(ENGINE_ENV) CORNER=fast $(OPENROAD) flow/common/hold.tcl)

# ROUTING AND FILL
$(ENGINE)/route.stamp: $(ENGINE)/cts.odb $(ENGINE_SDC) $(ENGINE_CONFIG) flow/common/load.tcl flow/common/route.tcl \
		flow/common/figures.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(ENGINE)/final.odb $(ENGINE)/final.def &: $(ENGINE)/route.stamp | $(LIBS)
	$(call run_stage,route,openroad,$(ENGINE_ENV) $(OPENROAD) flow/common/route.tcl)

# HOLD ECO
# Hold is read again at FF with extracted parasitics, and repaired on the routed database
# where it is under the margin. Without a miss the database passes unchanged.
$(ENGINE)/eco.stamp: $(ENGINE)/final.odb $(ENGINE_SDC) $(ENGINE_CONFIG) flow/common/load.tcl flow/common/eco.tcl \
		flow/common/eco_apply.tcl flow/common/figures.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(ENGINE)/eco.odb $(ENGINE)/eco.def &: $(ENGINE)/eco.stamp | $(LIBS)
	$(call run_stage,eco,openroad,$(ENGINE_ENV) CORNER=fast $(OPENROAD) flow/common/eco.tcl && \
		$(ENGINE_ENV) $(OPENROAD) flow/common/eco_apply.tcl)

# GDS
# The kit's cell layouts replace the LEF views; the SRAMs have none and stay empty cells.
ENGINE_STREAM = DESIGN=djt_engine SOURCE_DEF=eco CELL_VTS="L R SL" EMPTY_CELLS="fakeregfile_64x64 fakeram7_128x64"

$(ENGINE)/gds.stamp: $(ENGINE)/eco.def flow/common/gds.py FORCE
	$(call stamp,$(ENGINE_STREAM))

$(ENGINE)/final.gds: $(ENGINE)/gds.stamp
	$(call run_stage,gds,klayout,$(ENGINE_ENV) $(ENGINE_STREAM) klayout -zz -r flow/common/gds.py)

# VIEWS
# From the routed database after the hold ECO once it exists, else from the placement (as in
# CI). Note that make looks for final.odb when it starts: after a route, run engine-views
# again, or give ENGINE_VIEW_SOURCE=eco.
ENGINE_VIEW_SOURCE ?= $(if $(wildcard $(ENGINE)/final.odb),eco,placed)

$(ENGINE)/views.stamp: $(ENGINE)/$(ENGINE_VIEW_SOURCE).odb $(ENGINE_SDC) $(ENGINE_CONFIG) flow/common/load.tcl \
		flow/common/views.tcl flow/common/figures.tcl FORCE
	$(call stamp,$(NUM_THREADS) $(ENGINE_VIEW_SOURCE))

# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
$(ENGINE)/djt_engine_slow.lib $(ENGINE)/djt_engine.lef &: $(ENGINE)/views.stamp | $(LIBS)
	$(call run_stage,views_slow,openroad,$(ENGINE_ENV) VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) CORNER=slow $(OPENROAD) flow/common/views.tcl)

$(ENGINE)/djt_engine_fast.lib: $(ENGINE)/views.stamp | $(LIBS)
	$(call run_stage,views_fast,openroad,$(ENGINE_ENV) VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) CORNER=fast $(OPENROAD) flow/common/views.tcl)

$(ENGINE)/djt_engine_typical.lib: $(ENGINE)/views.stamp | $(LIBS)
	$(call run_stage,views_typical,openroad,$(ENGINE_ENV) VIEW_SOURCE=$(ENGINE_VIEW_SOURCE) CORNER=typical $(OPENROAD) flow/common/views.tcl)

$(ENGINE)/check.stamp: $(ENGINE)/placed.odb $(ENGINE_CONFIG) scripts/check_floorplan.tcl FORCE
	$(call stamp,)

$(ENGINE)/check_floorplan.txt: $(ENGINE)/check.stamp | $(LIBS)
	$(call run_stage,check_floorplan,openroad,$(ENGINE_ENV) $(OPENROAD) scripts/check_floorplan.tcl)

$(ENGINE)/image.stamp: $(ENGINE)/placed.odb flow/common/image.tcl flow/common/image.py FORCE
	$(call stamp,)

$(ENGINE)/placed.png: $(ENGINE)/image.stamp
	$(call run_stage,image,klayout,$(ENGINE_ENV) $(OPENROAD) flow/common/image.tcl && $(ENGINE_ENV) klayout -zz -r flow/common/image.py)

# The routed picture is drawn from the GDS.
engine-routed-image: $(ENGINE)/final.gds
	$(ENGINE_ENV) klayout -zz -r flow/common/routed_image.py
	cp $(ENGINE)/routed.png runs/engine_routed.png

clean-engine:
	rm -rf $(ENGINE)

-include flow/tagger.mk

# TAGGER
TAGGER := $(BUILD)/tagger
TAGGER_RTL = $(sort $(wildcard rtl/common/*.sv rtl/tagger/*.sv))
TAGGER_SDC := constraints/tagger/flow.sdc constraints/tagger/func.sdc constraints/tagger/shift.sdc
TAGGER_CONFIG := flow/tagger/config.tcl
TAGGER_LOAD := $(TAGGER_CONFIG) flow/tagger/load.tcl flow/tagger/geometry.tcl

# The engine comes in by its abstract and its timing views.
ENGINE_LEF ?= $(ENGINE)/djt_engine.lef
ENGINE_LIB_SLOW ?= $(ENGINE)/djt_engine_slow.lib
ENGINE_LIB_FAST ?= $(ENGINE)/djt_engine_fast.lib
TAGGER_VIEWS = $(ENGINE_LEF) $(ENGINE_LIB_SLOW) $(ENGINE_LIB_FAST)
TAGGER_ENV = STAGE_DIR=$(TAGGER) ENGINE_LEF=$(ENGINE_LEF) ENGINE_LIB_SLOW=$(ENGINE_LIB_SLOW) \
	ENGINE_LIB_FAST=$(ENGINE_LIB_FAST)

.PHONY: tagger tagger-synth tagger-floorplan tagger-pdn tagger-place tagger-check tagger-image tagger-bumps tagger-ci \
	clean-tagger

tagger: tagger-place
tagger-synth: $(TAGGER)/synth.v
tagger-floorplan: $(TAGGER)/floorplan.odb
tagger-pdn: $(TAGGER)/pdn.odb
tagger-place: $(TAGGER)/placed.odb
tagger-check: $(TAGGER)/check_floorplan.txt
tagger-image: runs/tagger_placed.png
tagger-ci: tagger-place tagger-check

# The feed points are committed for the sign-off configuration, and the check holds them to the grid.
tagger-bumps: $(TAGGER)/pdn.odb
	cp $(TAGGER)/power_sources.toml flow/tagger/power_sources.toml

$(TAGGER)/synth.stamp: $(TAGGER_RTL) $(TAGGER_CONFIG) flow/tagger/synth.tcl $(ENGINE_LIB_SLOW) $(LIBS) FORCE
	$(call stamp,$(NUM_THREADS))

$(TAGGER)/synth.v: $(TAGGER)/synth.stamp
	$(call run_stage,synth,yosys,$(TAGGER_ENV) $(YOSYS) -c flow/tagger/synth.tcl)

$(TAGGER)/floorplan.stamp: $(TAGGER)/synth.v $(TAGGER_SDC) $(TAGGER_LOAD) $(TAGGER_VIEWS) flow/tagger/floorplan.tcl \
		flow/tagger/pins.tcl flow/tagger/fences.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(TAGGER)/floorplan.odb: $(TAGGER)/floorplan.stamp
	$(call run_stage,floorplan,openroad,$(TAGGER_ENV) $(OPENROAD) flow/tagger/floorplan.tcl)

$(TAGGER)/pdn.stamp: $(TAGGER)/floorplan.odb $(TAGGER_LOAD) flow/tagger/pdn.tcl flow/tagger/bumps.tcl flow/tagger/spine_load.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(TAGGER)/pdn.odb: $(TAGGER)/pdn.stamp
	$(call run_stage,pdn,openroad,$(TAGGER_ENV) $(OPENROAD) flow/tagger/pdn.tcl)

$(TAGGER)/place.stamp: $(TAGGER)/pdn.odb $(TAGGER_SDC) $(TAGGER_LOAD) flow/tagger/place.tcl flow/tagger/spine_load.tcl FORCE
	$(call stamp,$(NUM_THREADS))

$(TAGGER)/placed.odb: $(TAGGER)/place.stamp
	$(call run_stage,place,openroad,$(TAGGER_ENV) $(OPENROAD) flow/tagger/place.tcl)

$(TAGGER)/check.stamp: $(TAGGER)/placed.odb $(TAGGER_LOAD) flow/tagger/spine_load.tcl flow/tagger/power_sources.toml \
		scripts/check_tagger_floorplan.tcl FORCE
	$(call stamp,)

$(TAGGER)/check_floorplan.txt: $(TAGGER)/check.stamp
	$(call run_stage,check_floorplan,openroad,$(TAGGER_ENV) $(OPENROAD) scripts/check_tagger_floorplan.tcl)

# The picture is drawn by the common scripts, which render the placed shapes in KLayout.
$(TAGGER)/image.stamp: $(TAGGER)/placed.odb flow/common/image.tcl flow/common/image.py FORCE
	$(call stamp,)

$(TAGGER)/placed.png: $(TAGGER)/image.stamp
	$(call run_stage,image,klayout,$(TAGGER_ENV) $(OPENROAD) flow/common/image.tcl && $(TAGGER_ENV) klayout -zz -r flow/common/image.py)

runs/tagger_placed.png: $(TAGGER)/placed.png
	cp $< $@

clean-tagger:
	rm -rf $(TAGGER)

# Olivewood-RTU physical design flow

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

export FLOW_HOME ?= /opt/orfs/flow
export FLOW_DIR := flow
export BUILD_DIR := build
export TMPDIR := /tmp

B := $(BUILD_DIR)
TILE := $(B)/rtu_tile
TOP := $(B)/rtu_top

# sources
RTL_rtu_tile = $(shell tclsh flow/scripts/rtl_files.tcl rtu_tile)
RTL_rtu_top = $(shell tclsh flow/scripts/rtl_files.tcl rtu_top)
OPENROAD_SCRIPTS := flow/scripts/setup.tcl flow/scripts/helpers.tcl flow/scripts/kit.tcl
TILE_VIEWS := $(TILE)/rtu_tile.lef $(TILE)/rtu_tile_slow.lib $(TILE)/rtu_tile_fast.lib $(TILE)/rtu_tile_typical.lib
TOOLS := $(shell yosys -V; openroad -version 2>/dev/null)

# stage stamps
# A stamp holds the sha256 of a stage's inputs and tools, and is rewritten only when
# that differs, so a fresh checkout with old dates rebuilds nothing.
update_stamp = mkdir -p $(@D) && { echo "$(TOOLS)"; sha256sum $(1); } > $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

run_openroad = cd . && start=$$SECONDS && \
  LEVEL=$* OUT_DIR=$(B)/$* SDC_FUNC=flow/constraints/$*_func.sdc SDC_SHIFT=flow/constraints/$*_shift.sdc \
  openroad -no_init -exit flow/scripts/$(1).tcl > $(B)/$*/$(1).log 2>&1 || { tail -20 $(B)/$*/$(1).log; exit 1; } && \
  echo "$* $(1): $$((SECONDS - start)) s" | tee -a $(B)/$*/runtimes.txt

.PHONY: FORCE
FORCE:

# synthesis
$(B)/%/synth.stamp: FORCE
	@$(call update_stamp,$(RTL_$*) flow/$*.tcl flow/scripts/synth.tcl flow/scripts/kit.tcl)

$(B)/%/synth.v: $(B)/%/synth.stamp
	start=$$SECONDS; \
	LEVEL=$* OUT_DIR=$(B)/$* RTL="$(RTL_$*)" yosys -c flow/scripts/synth.tcl > $(B)/$*/synth.log 2>&1 || \
	  { tail -20 $(B)/$*/synth.log; exit 1; }; \
	echo "$* synth: $$((SECONDS - start)) s" | tee -a $(B)/$*/runtimes.txt

# floorplan
$(B)/%/floorplan.stamp: $(B)/%/synth.v FORCE
	@$(call update_stamp,$< flow/$*.tcl $(OPENROAD_SCRIPTS) flow/scripts/floorplan.tcl \
	  flow/scripts/top_outline.tcl flow/scripts/top_macros.tcl flow/constraints/$*_func.sdc \
	  flow/constraints/$*_shift.sdc $(if $(filter rtu_top,$*),$(TILE)/rtu_tile.lef))

$(B)/%/floorplan.odb: $(B)/%/floorplan.stamp
	$(call run_openroad,floorplan)

# The top's floorplan and grid need only the tile's abstract, and its placement the
# timing views too.
$(TOP)/floorplan.stamp: $(TILE)/rtu_tile.lef

# power grid
$(B)/%/pdn.stamp: $(B)/%/floorplan.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl $(OPENROAD_SCRIPTS) flow/scripts/pdn.tcl)

$(B)/%/pdn.odb: $(B)/%/pdn.stamp
	$(call run_openroad,pdn)

# placement
$(B)/%/place.stamp: $(B)/%/pdn.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl $(OPENROAD_SCRIPTS) flow/scripts/place.tcl flow/constraints/$*_func.sdc \
	  $(if $(filter rtu_top,$*),$(TILE_VIEWS)))

$(TOP)/place.stamp: $(TILE_VIEWS)

$(B)/%/place.odb: $(B)/%/place.stamp
	$(call run_openroad,place)

# spine drops, at the top only
$(B)/%/spine.stamp: $(B)/%/place.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl flow/$*_backend.tcl $(OPENROAD_SCRIPTS) flow/scripts/spine.tcl flow/constraints/$*_func.sdc)

$(B)/%/spine.odb: $(B)/%/spine.stamp
	$(call run_openroad,spine)

# scan chains
$(B)/%/scan.stamp: $(B)/%/place.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl flow/$*_backend.tcl $(OPENROAD_SCRIPTS) flow/scripts/scan.tcl \
	  $(if $(filter rtu_top,$*),$(TOP)/spine.odb))

$(TOP)/scan.stamp: $(TOP)/spine.odb

$(B)/%/scan.odb: $(B)/%/scan.stamp
	$(call run_openroad,scan)

# clock tree
$(B)/%/cts.stamp: $(B)/%/scan.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl flow/$*_backend.tcl $(OPENROAD_SCRIPTS) flow/scripts/cts.tcl \
	  flow/scripts/clock_balance.tcl flow/constraints/$*_func.sdc $(if $(filter rtu_top,$*),flow/scripts/clock_trunk.tcl))

$(B)/%/cts.odb: $(B)/%/cts.stamp
	$(call run_openroad,cts)

# routing
$(B)/%/route.stamp: $(B)/%/cts.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl flow/$*_backend.tcl $(OPENROAD_SCRIPTS) flow/scripts/route.tcl \
	  flow/constraints/$*_func.sdc)

$(B)/%/route.odb: $(B)/%/route.stamp
	$(call run_openroad,route)

# The top repairs before its global route rather than under it, and routes in two
# stages, so that a change to its detailed route keeps the global route.
$(TOP)/groute.stamp: $(B)/%/groute.stamp: $(B)/%/cts.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl flow/$*_backend.tcl $(OPENROAD_SCRIPTS) flow/scripts/groute_top.tcl \
	  flow/constraints/$*_func.sdc)

$(TOP)/groute.odb: $(B)/%/groute.odb: $(B)/%/groute.stamp
	$(call run_openroad,groute_top)

$(TOP)/route.stamp: $(B)/%/route.stamp: $(B)/%/groute.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl flow/$*_backend.tcl $(OPENROAD_SCRIPTS) flow/scripts/route_top.tcl)

$(TOP)/route.odb: $(B)/%/route.odb: $(B)/%/route.stamp
	$(call run_openroad,route_top)

# ECO on the routed layout
# The top runs its own repair (eco_top.tcl): threshold-voltage swaps, which move no
# wire, or, in its route mode, buffers and a detailed route of the touched nets. Its
# stamp still lists the shared stage's script, which the top no longer reads.
$(TOP)/eco.stamp: $(B)/%/eco.stamp: $(B)/%/route.odb FORCE
	@$(call update_stamp,$< $(B)/$*/route_drc.rpt flow/$*.tcl flow/$*_backend.tcl $(OPENROAD_SCRIPTS) \
	  flow/scripts/eco.tcl flow/scripts/eco_top.tcl flow/scripts/vt_swap.tcl flow/constraints/$*_func.sdc)

$(TOP)/eco.odb: $(B)/%/eco.odb: $(B)/%/eco.stamp
	$(call run_openroad,eco_top)

$(B)/%/eco.stamp: $(B)/%/route.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl flow/$*_backend.tcl $(OPENROAD_SCRIPTS) flow/scripts/eco.tcl flow/constraints/$*_func.sdc)

$(B)/%/eco.odb: $(B)/%/eco.stamp
	$(call run_openroad,eco)

# final database, netlist, DEF and parasitics
$(B)/%/final.stamp: $(B)/%/eco.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl flow/$*_backend.tcl $(OPENROAD_SCRIPTS) flow/scripts/finish.tcl flow/constraints/$*_func.sdc)

$(B)/%/final.odb: $(B)/%/final.stamp
	$(call run_openroad,finish)

$(B)/%/final.v $(B)/%/final.def $(B)/%/final.spef $(B)/%/final_slow.spef $(B)/%/final_fast.spef \
  $(B)/%/final_typical.spef: $(B)/%/final.odb ;

# GDS
KIT := $(FLOW_HOME)/platforms/asap7
CELL_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SRAMS := fakeram_256x128 fakeram7_64x256
GDS_LEFS_rtu_tile := $(CELL_LEFS)
GDS_LEFS_rtu_top := $(CELL_LEFS) $(foreach sram,$(SRAMS),$(KIT)/lef/$(sram).lef) $(TILE)/rtu_tile.lef
GDS_FILES_rtu_tile := $(CELL_GDS)
GDS_FILES_rtu_top := $(CELL_GDS) $(TILE)/final.gds

$(B)/%/gds.stamp: $(B)/%/final.def FORCE
	@$(call update_stamp,$< flow/scripts/gds.py $(GDS_FILES_$*))

$(B)/%/final.gds: $(B)/%/gds.stamp
	$(PYTHON_EXE) flow/scripts/gds.py $* $(B)/$*/final.def $@ "$(GDS_LEFS_$*)" "$(GDS_FILES_$*)" "$(SRAMS)" \
	  > $(B)/$*/gds.log 2>&1 || { tail -20 $(B)/$*/gds.log; exit 1; }

$(TOP)/gds.stamp: $(TILE)/final.gds

# tile views for the top
$(TILE)/views.stamp: $(TILE)/final.odb FORCE
	@$(call update_stamp,$< flow/rtu_tile.tcl $(OPENROAD_SCRIPTS) flow/scripts/views.tcl flow/constraints/rtu_tile_func.sdc)

# One session a corner; the slow one also writes the abstract.
$(TILE)/rtu_tile_%.lib: $(TILE)/views.stamp
	start=$$SECONDS; \
	LEVEL=rtu_tile OUT_DIR=$(TILE) CORNERS=$* SDC_FUNC=flow/constraints/rtu_tile_func.sdc \
	  openroad -no_init -exit flow/scripts/views.tcl > $(TILE)/views_$*.log 2>&1 || \
	  { tail -20 $(TILE)/views_$*.log; exit 1; }; \
	echo "rtu_tile views $*: $$((SECONDS - start)) s" | tee -a $(TILE)/runtimes.txt

$(TILE)/rtu_tile.lef: $(TILE)/rtu_tile_slow.lib

# checks
$(TILE)/check_floorplan.txt: $(TILE)/scan.odb flow/check_floorplan.tcl flow/rtu_tile.tcl flow/rtu_tile_backend.tcl
	LEVEL=rtu_tile OUT_DIR=$(TILE) openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@

$(TOP)/check_floorplan.txt: $(TOP)/scan.odb flow/check_floorplan.tcl flow/rtu_top.tcl flow/rtu_top_backend.tcl
	LEVEL=rtu_top OUT_DIR=$(TOP) openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@

# targets
.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-scan tile-cts tile-route tile-final tile-gds tile-views tile-check
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-place: $(TILE)/place.odb
tile-scan: $(TILE)/scan.odb
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/route.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-views: $(TILE_VIEWS)
tile-check: $(TILE)/check_floorplan.txt

.PHONY: top-synth top-floorplan top-pdn top-place top-spine top-scan top-cts top-groute top-route top-final top-gds top-check
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-spine: $(TOP)/spine.odb
top-scan: $(TOP)/scan.odb
top-cts: $(TOP)/cts.odb
top-groute: $(TOP)/groute.odb
top-route: $(TOP)/route.odb
top-final: $(TOP)/final.odb
top-gds: $(TOP)/final.gds
top-check: $(TOP)/check_floorplan.txt

# The top's early check in CI reads views of the placed tile, written here.
EARLY_VIEWS := $(B)/rtu_tile_early
$(EARLY_VIEWS)/rtu_tile_%.lib: $(TILE)/place.odb flow/scripts/early_views.tcl
	mkdir -p $(@D)
	LEVEL=rtu_tile OUT_DIR=$(TILE) VIEWS_DIR=$(@D) CORNERS=$* SDC_FUNC=flow/constraints/rtu_tile_func.sdc \
	  openroad -no_init -exit flow/scripts/early_views.tcl > $(@D)/views_$*.log 2>&1 || \
	  { tail -20 $(@D)/views_$*.log; exit 1; }

$(EARLY_VIEWS)/rtu_tile.lef: $(EARLY_VIEWS)/rtu_tile_slow.lib

.PHONY: tile-early-views
tile-early-views: $(EARLY_VIEWS)/rtu_tile.lef $(EARLY_VIEWS)/rtu_tile_fast.lib $(EARLY_VIEWS)/rtu_tile_typical.lib

.PHONY: ci-flow tile-early top-early
ci-flow: tile-scan tile-check

tile-early: $(TILE)/place.odb
	signoff run signoff/rtu_tile.toml --early $<

top-early: $(TOP)/synth.v tile-early-views
	signoff run signoff/rtu_top.toml --early $< -D tile_views=$(EARLY_VIEWS)

.PHONY: clean-tile clean-top
clean-tile:
	rm -rf $(TILE)
clean-top:
	rm -rf $(TOP)

# layout pictures
$(B)/%/place.def: $(B)/%/place.odb
	echo "read_db $<; write_def $@" | openroad -no_init -exit > $(B)/$*/def.log 2>&1

runs/layout_top.png: $(TOP)/place.def $(TILE)/rtu_tile.lef flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $< $@ $(TILE)/rtu_tile.lef

# The tile is drawn routed, before fill, which would cover every gap.
$(TILE)/droute.def: $(TILE)/route.odb
	echo "read_db $(TILE)/droute.odb; write_def $@" | openroad -no_init -exit > $(TILE)/def.log 2>&1

runs/layout_tile.png: $(TILE)/droute.def flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $< $@

# The top's detailed-route violations over its placement
runs/drc_map_top.png: $(TOP)/place.def $(TOP)/route_drc.rpt $(TILE)/rtu_tile.lef flow/scripts/drc_map.py
	$(PYTHON_EXE) flow/scripts/drc_map.py $(TOP)/place.def $(TOP)/route_drc.rpt $@ $(TILE)/rtu_tile.lef

.PHONY: pictures
pictures: runs/layout_top.png runs/layout_tile.png runs/drc_map_top.png

# model, cases and own checks
.PHONY: cases model-check latency-check rate-sweep ci
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/check_model.py

latency-check:
	python3 checks/tile_latency.py

rate-sweep:
	python3 checks/rate_sweep.py

ci:
	bash checks/ci.sh

# own checks of targets that the sign-off command does not measure
.PHONY: check-cell-mix check-four-state
check-cell-mix: $(TILE)/final.odb $(TOP)/final.odb
	LEVEL=rtu_tile DATABASE=$(TILE)/final.odb openroad -no_init -exit checks/cell_mix.tcl
	LEVEL=rtu_top DATABASE=$(TOP)/final.odb openroad -no_init -exit checks/cell_mix.tcl

check-four-state:
	bash checks/four_state.sh

# full sign-off, hours from a clean checkout
.PHONY: signoff
signoff:
	bash checks/signoff.sh

-include checks/gatesim.mk checks/timing.mk

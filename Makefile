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
	  flow/constraints/$*_shift.sdc $(if $(filter rtu_top,$*),$(TILE_VIEWS)))

$(B)/%/floorplan.odb: $(B)/%/floorplan.stamp
	$(call run_openroad,floorplan)

$(TOP)/floorplan.stamp: $(TILE_VIEWS)

# power grid
$(B)/%/pdn.stamp: $(B)/%/floorplan.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl $(OPENROAD_SCRIPTS) flow/scripts/pdn.tcl)

$(B)/%/pdn.odb: $(B)/%/pdn.stamp
	$(call run_openroad,pdn)

# placement
$(B)/%/place.stamp: $(B)/%/pdn.odb FORCE
	@$(call update_stamp,$< flow/$*.tcl $(OPENROAD_SCRIPTS) flow/scripts/place.tcl flow/constraints/$*_func.sdc)

$(B)/%/place.odb: $(B)/%/place.stamp
	$(call run_openroad,place)

# tile views for the top
$(TILE)/views.stamp: $(TILE)/place.odb FORCE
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
$(TILE)/check_floorplan.txt: $(TILE)/place.odb flow/check_floorplan.tcl flow/rtu_tile.tcl
	LEVEL=rtu_tile OUT_DIR=$(TILE) openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@

$(TOP)/check_floorplan.txt: $(TOP)/place.odb flow/check_floorplan.tcl flow/rtu_top.tcl
	LEVEL=rtu_top OUT_DIR=$(TOP) openroad -no_init -exit flow/check_floorplan.tcl 2>&1 | tee $@.log
	mv $@.log $@

# targets
.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-views tile-check
tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-pdn: $(TILE)/pdn.odb
tile-place: $(TILE)/place.odb
tile-views: $(TILE_VIEWS)
tile-check: $(TILE)/check_floorplan.txt

.PHONY: top-synth top-floorplan top-pdn top-place top-check
top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-pdn: $(TOP)/pdn.odb
top-place: $(TOP)/place.odb
top-check: $(TOP)/check_floorplan.txt

.PHONY: ci-flow tile-early top-early
ci-flow: tile-place tile-check

tile-early: $(TILE)/place.odb
	signoff run signoff/rtu_tile.toml --early $<

top-early: $(TOP)/synth.v
	signoff run signoff/rtu_top.toml --early $<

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

runs/layout_tile.png: $(TILE)/place.def flow/scripts/picture.py
	$(PYTHON_EXE) flow/scripts/picture.py $< $@

.PHONY: pictures
pictures: runs/layout_top.png runs/layout_tile.png

# model, cases and own checks
.PHONY: cases model-check latency-check ci
cases:
	python3 model/gen_cases.py

model-check:
	python3 model/check_model.py

latency-check:
	python3 checks/tile_latency.py

ci:
	bash checks/ci.sh

# own checks of targets that the sign-off command does not measure
.PHONY: check-cell-mix check-four-state
check-cell-mix: $(TILE)/place.odb $(TOP)/place.odb
	LEVEL=rtu_tile DATABASE=$(TILE)/place.odb openroad -no_init -exit checks/cell_mix.tcl
	LEVEL=rtu_top DATABASE=$(TOP)/place.odb openroad -no_init -exit checks/cell_mix.tcl

check-four-state:
	bash checks/four_state.sh

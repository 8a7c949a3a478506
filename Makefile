SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM := $(FLOW_HOME)/platforms/asap7
THREADS := 8
export FLOW_HOME THREADS

OPENROAD := openroad -no_init -no_splash -exit
SLICE := build/pmc_slice
TILE := build/pmc_tile
SLICE_DESIGN := designs/pmc_slice.json
TILE_DESIGN := designs/pmc_tile.json

design_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)
design_period_ps = $(shell python3 -c 'import json; print(round(1000 * json.load(open("$(1)"))["clocks"][0]["period_ns"]))' 2>/dev/null)

# A stage is redone when the content of its inputs changes, never their dates: each stage
# depends on a stamp that holds the hash of its inputs and is rewritten only when that hash moves.
define stamp
	@mkdir -p $(@D)/logs
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# layout to GDS with the kit's cells; the register files and the bond array
# have no layout and stay empty cells
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
define gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM)/KLayout/asap7.lyt \
		--output $(2)/klayout.lyt --reference-dir $(2) --lef-files $(CELL_LEFS) $(3)
	GDS_ALLOW_EMPTY='fakeregfile_.*|pmc_bond_array' klayout -zz -rd design_name=$(1) -rd in_def=$(2)/6_final.def \
		-rd in_files="$(CELL_GDS) $(4)" -rd seal_file= -rd out_file=$(2)/6_final_new.gds -rd tech_file=$(2)/klayout.lyt \
		-rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(2)/logs/6_gds.log 2>&1 || { tail -20 $(2)/logs/6_gds.log; exit 1; }
	mv $(2)/6_final_new.gds $@
endef

# run a flow step and keep its log
define run
	@echo "$(2)"
	@$(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef

# The repair stage on a routed database, in two rounds: 5_eco from the routed
# database 5_route.odb and its extraction, then 5_eco2 from 5_eco.odb and the
# extraction that its routing wrote. The second round repairs on the wires that
# the router laid for the first round's changes (run tile 23: setup -18.0 ps
# before the first round's routing, -53.3 ps after it, and 34 pins over the
# slew limit on nets of its new buffers). Each round is the repair
# (flow/eco.tcl), which writes STAGE_grt.odb, then the routing of the changed
# nets (flow/eco_route.tcl), each attempt in a session of its own from
# STAGE_grt.odb. An attempt that stops on a pin without access point adds it to
# STAGE_retry_pins, whose nets the next attempt routes again, and leaves the
# file STAGE_retry; after the sixth the stage fails. The pins are kept while
# the repair's database stands, so that make run again goes on with them (run
# slice 19's first round: each attempt stopped some 20 minutes in on a pin that
# the earlier ones had not met).
# $(1) build folder, $(2) environment, $(3) database read, $(4) stage written;
# the first round extracts 5_route.odb before it.
define eco_repair
	@rm -f $(1)/$(4)_retry $(1)/$(4)_retry_pins
	$(call run,$(2) CORNER="SS FF" ECO_FROM=$(3) ECO_TO=$(4) $(OPENROAD) flow/eco.tcl,$(1)/logs/$(4).log)
endef
define eco_route
	@rm -f $(1)/$(3)_retry
	@for attempt in 1 2 3 4 5 6; do \
	  echo "$(1)/logs/$(3)_route_$$attempt.log"; \
	  if $(2) CORNER="SS FF" ECO_TO=$(3) ATTEMPT=$$attempt $(if $(4),ROUTE_ROUNDS=$(4)) $(OPENROAD) flow/eco_route.tcl > $(1)/logs/$(3)_route_$$attempt.log 2>&1; then exit 0; fi; \
	  if [ ! -f $(1)/$(3)_retry ]; then tail -40 $(1)/logs/$(3)_route_$$attempt.log; exit 1; fi; \
	  rm -f $(1)/$(3)_retry; \
	done; \
	echo "routing of the repair stopped on pins without access point six times"; exit 1
endef
.PHONY: all slice tile slice-views tile-views synth floorplan place ci model clean-slice clean-tile FORCE
all: slice tile

# one level at a time, as in make place LEVEL=pmc_tile
LEVEL ?= pmc_slice
synth: build/$(LEVEL)/1_synth.v
floorplan: build/$(LEVEL)/2_pdn.odb
place: build/$(LEVEL)/reports/3_place.txt

# kit and project views
NLDM := $(PLATFORM)/lib/NLDM
REGFILE_LEFS := $(PLATFORM)/lef/fakeregfile_32x46.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
REGFILE_LIBS := $(NLDM)/fakeregfile_32x46.lib $(NLDM)/fakeregfile_128x64.lib
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))

# pmc_slice
SLICE_RTL = $(call design_files,$(SLICE_DESIGN))
SLICE_LEFS := $(REGFILE_LEFS) views/pmc_bond_array.lef
SLICE_LIBS_SS := $(REGFILE_LIBS) views/pmc_bond_array_ss.lib
SLICE_LIBS_TT := $(REGFILE_LIBS) views/pmc_bond_array_tt.lib
SLICE_LIBS_FF := $(REGFILE_LIBS) views/pmc_bond_array_ff.lib
SLICE_ENV = LEVEL=pmc_slice TOP=pmc_slice OUT=$(SLICE) VT_LIST="LVT RVT SLVT" \
	MACRO_LEFS="$(SLICE_LEFS)" MACRO_LIBS_SS="$(SLICE_LIBS_SS)" \
	MACRO_LIBS_TT="$(SLICE_LIBS_TT)" MACRO_LIBS_FF="$(SLICE_LIBS_FF)" \
	PLACE_SDC=constraints/pmc_slice_func.sdc REPORT_SDC=constraints/pmc_slice_func.sdc \
	VIEWS_SDC=constraints/pmc_slice_func.sdc

slice: $(SLICE)/6_final.gds slice-views
slice-views: $(SLICE)/pmc_slice.lef $(SLICE)/pmc_slice_ss.lib $(SLICE)/pmc_slice_tt.lib $(SLICE)/pmc_slice_ff.lib

$(SLICE)/1_synth.stamp: FORCE
	$(call stamp,$(SLICE_DESIGN) $(SLICE_RTL) flow/synth.tcl $(SLICE_LIBS_SS),$(SLICE_RTL) $(SLICE_ENV))
$(SLICE)/1_synth.v: $(SLICE)/1_synth.stamp
	$(call run,$(SLICE_ENV) RTL_FILES="$(SLICE_RTL)" BLACKBOXES="pmc_bond_array" \
		MACRO_LIBS="$(SLICE_LIBS_SS)" PERIOD_PS=$(call design_period_ps,$(SLICE_DESIGN)) \
		yosys -c flow/synth.tcl,$(SLICE)/logs/1_synth.log)

$(SLICE)/2_floorplan.stamp: $(SLICE)/1_synth.v FORCE
	$(call stamp,$< flow/setup.tcl flow/floorplan_slice.tcl flow/scan.tcl $(SLICE_LEFS) $(SLICE_LIBS_SS),$(SLICE_ENV))
$(SLICE)/2_floorplan.odb: $(SLICE)/2_floorplan.stamp
	$(call run,$(SLICE_ENV) CORNER=SS $(OPENROAD) flow/floorplan_slice.tcl,$(SLICE)/logs/2_floorplan.log)

$(SLICE)/2_taps.stamp: $(SLICE)/2_floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/taps.tcl,$(SLICE_ENV))
$(SLICE)/2_taps.odb: $(SLICE)/2_taps.stamp
	$(call run,$(SLICE_ENV) CORNER=SS $(OPENROAD) flow/taps.tcl,$(SLICE)/logs/2_taps.log)

$(SLICE)/2_pdn.stamp: $(SLICE)/2_taps.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn_slice.tcl flow/supply_check.tcl,$(SLICE_ENV))
$(SLICE)/2_pdn.odb: $(SLICE)/2_pdn.stamp
	$(call run,$(SLICE_ENV) CORNER=SS $(OPENROAD) flow/pdn_slice.tcl,$(SLICE)/logs/2_pdn.log)

$(SLICE)/3_place.stamp: $(SLICE)/2_pdn.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/place.tcl flow/scan.tcl flow/scan_timing.tcl $(CONSTRAINTS),$(SLICE_ENV))
$(SLICE)/3_place.odb: $(SLICE)/3_place.stamp
	$(call run,$(SLICE_ENV) CORNER=SS $(OPENROAD) flow/place.tcl,$(SLICE)/logs/3_place.log)
$(SLICE)/3_report.stamp: $(SLICE)/3_place.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/report.tcl $(CONSTRAINTS),$(SLICE_ENV))
$(SLICE)/reports/3_place.txt: $(SLICE)/3_report.stamp
	$(call run,$(SLICE_ENV) CORNER=SS STAGE=3_place $(OPENROAD) flow/report.tcl,$(SLICE)/logs/3_place_report.log)

$(SLICE)/4_cts.stamp: $(SLICE)/3_place.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/cts.tcl $(CONSTRAINTS) $(SLICE_LIBS_FF),$(SLICE_ENV))
$(SLICE)/4_cts.odb: $(SLICE)/4_cts.stamp
	$(call run,$(SLICE_ENV) CORNER=SS $(OPENROAD) flow/cts.tcl,$(SLICE)/logs/4_cts.log)

$(SLICE)/4_hold.stamp: $(SLICE)/4_cts.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/hold.tcl $(CONSTRAINTS),$(SLICE_ENV))
$(SLICE)/4_hold.odb: $(SLICE)/4_hold.stamp
	$(call run,$(SLICE_ENV) CORNER="SS FF" $(OPENROAD) flow/hold.tcl,$(SLICE)/logs/4_hold.log)

$(SLICE)/5_grt.stamp: $(SLICE)/4_hold.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/global_route.tcl $(CONSTRAINTS),$(SLICE_ENV))
$(SLICE)/5_grt.odb: $(SLICE)/5_grt.stamp
	$(call run,$(SLICE_ENV) CORNER=SS $(OPENROAD) flow/global_route.tcl,$(SLICE)/logs/5_grt.log)

$(SLICE)/5_route.stamp: $(SLICE)/5_grt.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/detail_route.tcl,$(SLICE_ENV))
$(SLICE)/5_route.odb: $(SLICE)/5_route.stamp
	$(call run,$(SLICE_ENV) CORNER=SS $(OPENROAD) flow/detail_route.tcl,$(SLICE)/logs/5_route.log)

$(SLICE)/5_eco.stamp: $(SLICE)/5_route.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/extract.tcl flow/scan_timing.tcl flow/eco.tcl $(CONSTRAINTS),$(SLICE_ENV))
$(SLICE)/5_eco_grt.odb: $(SLICE)/5_eco.stamp
	$(call run,$(SLICE_ENV) CORNER=SS STAGE=5_route $(OPENROAD) flow/extract.tcl,$(SLICE)/logs/5_extract.log)
	$(call eco_repair,$(SLICE),$(SLICE_ENV),5_route,5_eco)
$(SLICE)/5_eco_route.stamp: $(SLICE)/5_eco_grt.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/eco_route.tcl $(CONSTRAINTS),$(SLICE_ENV))
$(SLICE)/5_eco.odb: $(SLICE)/5_eco_route.stamp
	$(call eco_route,$(SLICE),$(SLICE_ENV),5_eco)
$(SLICE)/5_eco.spef: $(SLICE)/5_eco.odb

$(SLICE)/5_eco2.stamp: $(SLICE)/5_eco.odb FORCE
	$(call stamp,$< $(SLICE)/5_eco.spef flow/setup.tcl flow/scan_timing.tcl flow/eco.tcl $(CONSTRAINTS),$(SLICE_ENV))
$(SLICE)/5_eco2_grt.odb: $(SLICE)/5_eco2.stamp
	$(call eco_repair,$(SLICE),$(SLICE_ENV),5_eco,5_eco2)
$(SLICE)/5_eco2_route.stamp: $(SLICE)/5_eco2_grt.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/eco_route.tcl $(CONSTRAINTS),$(SLICE_ENV))
$(SLICE)/5_eco2.odb: $(SLICE)/5_eco2_route.stamp
	$(call eco_route,$(SLICE),$(SLICE_ENV),5_eco2)

# The slice's closing round (flow/eco_close.tcl) mends what the two rounds
# leave: unbuffered ports, a slew that only sign-off reads over the limit
# and lost setup. Its routing is that of the rounds, in up to 16 router rounds
# where theirs stop after ten.
$(SLICE)/5_eco3.stamp: $(SLICE)/5_eco2.odb FORCE
	$(call stamp,$< $(SLICE)/5_eco2.spef flow/setup.tcl flow/scan_timing.tcl flow/eco_close.tcl $(CONSTRAINTS),$(SLICE_ENV))
$(SLICE)/5_eco3_grt.odb: $(SLICE)/5_eco3.stamp
	@rm -f $(SLICE)/5_eco3_retry $(SLICE)/5_eco3_retry_pins
	$(call run,$(SLICE_ENV) CORNER="SS FF" $(OPENROAD) flow/eco_close.tcl,$(SLICE)/logs/5_eco3.log)
$(SLICE)/5_eco3_route.stamp: $(SLICE)/5_eco3_grt.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/eco_route.tcl $(CONSTRAINTS),$(SLICE_ENV) ROUTE_ROUNDS=16)
$(SLICE)/5_eco3.odb: $(SLICE)/5_eco3_route.stamp
	$(call eco_route,$(SLICE),$(SLICE_ENV),5_eco3,16)

$(SLICE)/6_final.stamp: $(SLICE)/5_eco3.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/finish.tcl,$(SLICE_ENV))
$(SLICE)/6_final.odb: $(SLICE)/6_final.stamp
	$(call run,$(SLICE_ENV) CORNER=SS ROUTED=5_eco3 $(OPENROAD) flow/finish.tcl,$(SLICE)/logs/6_final.log)
$(SLICE)/6_final.def $(SLICE)/6_final.v $(SLICE)/6_final.spef: $(SLICE)/6_final.odb

$(SLICE)/6_final.gds: $(SLICE)/6_final.odb
	$(call gds,pmc_slice,$(SLICE),$(SLICE_LEFS),)

$(SLICE)/views.stamp: $(SLICE)/6_final.odb FORCE
	$(call stamp,$< $(SLICE)/6_final.spef flow/setup.tcl flow/views.tcl $(CONSTRAINTS) $(SLICE_LIBS_TT) $(SLICE_LIBS_FF),$(SLICE_ENV))
$(SLICE)/pmc_slice.lef: $(SLICE)/views.stamp
	$(call run,$(SLICE_ENV) CORNER=SS VIEW=lef $(OPENROAD) flow/views.tcl,$(SLICE)/logs/views_lef.log)
$(SLICE)/pmc_slice_ss.lib: $(SLICE)/views.stamp
	$(call run,$(SLICE_ENV) CORNER=SS VIEW=lib $(OPENROAD) flow/views.tcl,$(SLICE)/logs/views_ss.log)
$(SLICE)/pmc_slice_tt.lib: $(SLICE)/views.stamp
	$(call run,$(SLICE_ENV) CORNER=TT VIEW=lib $(OPENROAD) flow/views.tcl,$(SLICE)/logs/views_tt.log)
$(SLICE)/pmc_slice_ff.lib: $(SLICE)/views.stamp
	$(call run,$(SLICE_ENV) CORNER=FF VIEW=lib $(OPENROAD) flow/views.tcl,$(SLICE)/logs/views_ff.log)

# Early slice views, from the globally routed slice with estimated wires, let the
# tile be built while the slice routes: make tile SLICE_VIEWS=early. Sign-off of
# the tile reads the final views whichever the tile was built on.
$(SLICE)/early/views.stamp: $(SLICE)/5_grt.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/views.tcl $(CONSTRAINTS) $(SLICE_LIBS_TT) $(SLICE_LIBS_FF),$(SLICE_ENV))
$(SLICE)/early/pmc_slice.lef: $(SLICE)/early/views.stamp
	$(call run,$(SLICE_ENV) VIEW_STAGE=5_grt VIEW_OUT=$(SLICE)/early CORNER=SS VIEW=lef $(OPENROAD) flow/views.tcl,$(SLICE)/logs/early_views_lef.log)
$(SLICE)/early/pmc_slice_%.lib: $(SLICE)/early/views.stamp
	$(call run,$(SLICE_ENV) VIEW_STAGE=5_grt VIEW_OUT=$(SLICE)/early CORNER=$(shell echo $* | tr a-z A-Z) VIEW=lib $(OPENROAD) flow/views.tcl,$(SLICE)/logs/early_views_$*.log)

SLICE_VIEWS ?= final
SLICE_VIEW_DIR := $(if $(filter early,$(SLICE_VIEWS)),$(SLICE)/early,$(SLICE))

# pmc_tile, with each slice as a hardened block
TILE_RTL = $(call design_files,$(TILE_DESIGN))
TILE_ENV = LEVEL=pmc_tile TOP=pmc_tile OUT=$(TILE) VT_LIST="LVT RVT SLVT" \
	MACRO_LEFS="$(SLICE_VIEW_DIR)/pmc_slice.lef" MACRO_LIBS_SS="$(SLICE_VIEW_DIR)/pmc_slice_ss.lib" \
	MACRO_LIBS_TT="$(SLICE_VIEW_DIR)/pmc_slice_tt.lib" MACRO_LIBS_FF="$(SLICE_VIEW_DIR)/pmc_slice_ff.lib" \
	PLACE_SDC=constraints/pmc_tile_func.sdc REPORT_SDC=constraints/pmc_tile_func.sdc

tile: $(TILE)/6_final.gds tile-views

$(TILE)/1_synth.stamp: FORCE
	$(call stamp,$(TILE_DESIGN) $(TILE_RTL) flow/synth.tcl $(SLICE_LIBS_SS),$(TILE_RTL) $(TILE_ENV))
$(TILE)/1_synth.v: $(TILE)/1_synth.stamp
	$(call run,$(TILE_ENV) RTL_FILES="$(TILE_RTL)" BLACKBOXES="pmc_slice" MACRO_LIBS="$(SLICE_LIBS_SS)" \
		PERIOD_PS=$(call design_period_ps,$(TILE_DESIGN)) \
		yosys -c flow/synth.tcl,$(TILE)/logs/1_synth.log)

$(TILE)/2_floorplan.stamp: $(TILE)/1_synth.v $(SLICE_VIEW_DIR)/pmc_slice.lef $(SLICE_VIEW_DIR)/pmc_slice_ss.lib FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/setup.tcl flow/floorplan_tile.tcl flow/scan.tcl,$(TILE_ENV))
$(TILE)/2_floorplan.odb: $(TILE)/2_floorplan.stamp
	$(call run,$(TILE_ENV) CORNER=SS $(OPENROAD) flow/floorplan_tile.tcl,$(TILE)/logs/2_floorplan.log)

$(TILE)/2_taps.stamp: $(TILE)/2_floorplan.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/taps.tcl,$(TILE_ENV))
$(TILE)/2_taps.odb: $(TILE)/2_taps.stamp
	$(call run,$(TILE_ENV) CORNER=SS $(OPENROAD) flow/taps.tcl,$(TILE)/logs/2_taps.log)

$(TILE)/2_pdn.stamp: $(TILE)/2_taps.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/pdn_tile.tcl flow/supply_check.tcl,$(TILE_ENV))
$(TILE)/2_pdn.odb: $(TILE)/2_pdn.stamp
	$(call run,$(TILE_ENV) CORNER=SS $(OPENROAD) flow/pdn_tile.tcl,$(TILE)/logs/2_pdn.log)

$(TILE)/3_place.stamp: $(TILE)/2_pdn.odb $(SLICE_VIEW_DIR)/pmc_slice_ss.lib FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/setup.tcl flow/place.tcl flow/place_tile.tcl flow/scan.tcl flow/scan_timing.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/3_place.odb: $(TILE)/3_place.stamp
	$(call run,$(TILE_ENV) CORNER=SS $(OPENROAD) flow/place.tcl,$(TILE)/logs/3_place.log)
$(TILE)/3_report.stamp: $(TILE)/3_place.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/report.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/reports/3_place.txt: $(TILE)/3_report.stamp
	$(call run,$(TILE_ENV) CORNER=SS STAGE=3_place $(OPENROAD) flow/report.tcl,$(TILE)/logs/3_place_report.log)

$(TILE)/4_cts.stamp: $(TILE)/3_place.odb $(SLICE_VIEW_DIR)/pmc_slice_tt.lib $(SLICE_VIEW_DIR)/pmc_slice_ff.lib FORCE
	$(call stamp,$(filter-out FORCE,$^) flow/setup.tcl flow/scan_timing.tcl flow/cts_tile.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/4_cts.odb: $(TILE)/4_cts.stamp
	$(call run,$(TILE_ENV) CORNER=SS $(OPENROAD) flow/cts_tile.tcl,$(TILE)/logs/4_cts.log)

$(TILE)/4_hold.stamp: $(TILE)/4_cts.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/hold.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/4_hold.odb: $(TILE)/4_hold.stamp
	$(call run,$(TILE_ENV) CORNER="SS FF" $(OPENROAD) flow/hold.tcl,$(TILE)/logs/4_hold.log)

$(TILE)/5_grt.stamp: $(TILE)/4_hold.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/global_route.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/5_grt.odb: $(TILE)/5_grt.stamp
	$(call run,$(TILE_ENV) CORNER="SS FF" $(OPENROAD) flow/global_route.tcl,$(TILE)/logs/5_grt.log)

$(TILE)/5_route.stamp: $(TILE)/5_grt.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/detail_route.tcl,$(TILE_ENV))
$(TILE)/5_route.odb: $(TILE)/5_route.stamp
	$(call run,$(TILE_ENV) CORNER=SS $(OPENROAD) flow/detail_route.tcl,$(TILE)/logs/5_route.log)

$(TILE)/5_eco.stamp: $(TILE)/5_route.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/extract.tcl flow/scan_timing.tcl flow/eco.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/5_eco_grt.odb: $(TILE)/5_eco.stamp
	$(call run,$(TILE_ENV) CORNER=SS STAGE=5_route $(OPENROAD) flow/extract.tcl,$(TILE)/logs/5_extract.log)
	$(call eco_repair,$(TILE),$(TILE_ENV),5_route,5_eco)
$(TILE)/5_eco_route.stamp: $(TILE)/5_eco_grt.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/eco_route.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/5_eco.odb: $(TILE)/5_eco_route.stamp
	$(call eco_route,$(TILE),$(TILE_ENV),5_eco)
$(TILE)/5_eco.spef: $(TILE)/5_eco.odb

$(TILE)/5_eco2.stamp: $(TILE)/5_eco.odb FORCE
	$(call stamp,$< $(TILE)/5_eco.spef flow/setup.tcl flow/scan_timing.tcl flow/eco.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/5_eco2_grt.odb: $(TILE)/5_eco2.stamp
	$(call eco_repair,$(TILE),$(TILE_ENV),5_eco,5_eco2)
$(TILE)/5_eco2_route.stamp: $(TILE)/5_eco2_grt.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/scan_timing.tcl flow/eco_route.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/5_eco2.odb: $(TILE)/5_eco2_route.stamp
	$(call eco_route,$(TILE),$(TILE_ENV),5_eco2)

$(TILE)/6_final.stamp: $(TILE)/5_eco2.odb FORCE
	$(call stamp,$< flow/setup.tcl flow/finish.tcl,$(TILE_ENV))
$(TILE)/6_final.odb: $(TILE)/6_final.stamp
	$(call run,$(TILE_ENV) CORNER=SS ROUTED=5_eco2 $(OPENROAD) flow/finish.tcl,$(TILE)/logs/6_final.log)
$(TILE)/6_final.def $(TILE)/6_final.v $(TILE)/6_final.spef: $(TILE)/6_final.odb

$(TILE)/6_final.gds: $(TILE)/6_final.odb $(SLICE)/6_final.gds
	$(call gds,pmc_tile,$(TILE),$(SLICE)/pmc_slice.lef,$(SLICE)/6_final.gds)

# pmc_tile hand-off views
TILE_VIEWS_ENV = $(TILE_ENV) VIEWS_SDC=constraints/pmc_tile_func.sdc
tile-views: $(TILE)/pmc_tile.lef $(TILE)/pmc_tile_ss.lib $(TILE)/pmc_tile_tt.lib $(TILE)/pmc_tile_ff.lib
$(TILE)/views.stamp: $(TILE)/6_final.odb FORCE
	$(call stamp,$< $(TILE)/6_final.spef flow/setup.tcl flow/views.tcl $(CONSTRAINTS),$(TILE_ENV))
$(TILE)/pmc_tile.lef: $(TILE)/views.stamp
	$(call run,$(TILE_VIEWS_ENV) CORNER=SS VIEW=lef $(OPENROAD) flow/views.tcl,$(TILE)/logs/views_lef.log)
$(TILE)/pmc_tile_ss.lib: $(TILE)/views.stamp
	$(call run,$(TILE_VIEWS_ENV) CORNER=SS VIEW=lib $(OPENROAD) flow/views.tcl,$(TILE)/logs/views_ss.log)
$(TILE)/pmc_tile_tt.lib: $(TILE)/views.stamp
	$(call run,$(TILE_VIEWS_ENV) CORNER=TT VIEW=lib $(OPENROAD) flow/views.tcl,$(TILE)/logs/views_tt.log)
$(TILE)/pmc_tile_ff.lib: $(TILE)/views.stamp
	$(call run,$(TILE_VIEWS_ENV) CORNER=FF VIEW=lib $(OPENROAD) flow/views.tcl,$(TILE)/logs/views_ff.log)

# sign-off of every level from a clean checkout, then the project's own checks
.PHONY: signoff checks scan_shift reset_x
signoff:
	$(MAKE) slice
	$(MAKE) tile
	status=0; \
	signoff run -j 6 signoff/pmc_slice.toml --out build/signoff/pmc_slice || status=1; \
	signoff run -j 6 signoff/pmc_tile.toml --out build/signoff/pmc_tile || status=1; \
	scripts/own_checks.sh all || status=1; \
	exit $$status

checks:
	scripts/own_checks.sh all

# gate-level scan shift and four-state reset of one netlist, as in
# make scan_shift LEVEL=pmc_tile NETLIST=build/pmc_tile/6_final.v
NETLIST ?= build/$(LEVEL)/6_final.v
SLICE_NETLIST ?= $(SLICE)/6_final.v
scan_shift reset_x:
	scripts/gatesim.sh $@ $(LEVEL) $(NETLIST) $(if $(filter pmc_tile,$(LEVEL)),$(SLICE_NETLIST))

# continuous integration
ci:
	signoff run -j 6 signoff/pmc_slice.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci/pmc_slice
	signoff run -j 6 signoff/pmc_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci/pmc_tile
	$(MAKE) $(SLICE)/reports/3_place.txt
	signoff run -j 6 signoff/pmc_slice.toml --early $(SLICE)/3_place.odb
	$(MAKE) $(TILE)/1_synth.v
	signoff run -j 6 signoff/pmc_tile.toml --early $(TILE)/1_synth.v
	ODB=$(SLICE)/3_place.odb $(OPENROAD) scripts/check_floorplan.tcl

model:
	$(MAKE) -C model/murphi

clean-slice:
	rm -rf $(SLICE)
clean-tile:
	rm -rf $(TILE)

FORCE:

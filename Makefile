# ----------------------------------------------------------------------------
# Makefile : Whiting-FDP build from RTL to GDS and views
# ----------------------------------------------------------------------------

REV       ?= a0
THREADS   ?= 4
PYTHON    ?= python3
FLOW_HOME ?= /opt/orfs/flow

LEVELS = fdp_slice fdp_top

# DFFHQx4 has no scan twin. The rest is the platform's own list, which make's
# command line replaces whole.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Settings of each level
TOP_LAYER_fdp_slice     = M6
TOP_LAYER_fdp_top       = M7
PLACE_DENSITY_fdp_slice = 0.62
PLACE_DENSITY_fdp_top   = 0.50

# The slice's per-source counters overflowed global routing by 4,908 after a
# timing-driven placement and by 23 after one that is routability-driven too.
# Once the completion buses were merged at the inner slices, the top's
# trial route overflowed 870 times at 0.62 and timing-driven alone, and 798
# at 0.45 and routability-driven, which lost 90 ps of setup (run 26). In
# run 37 the top's logic stood at the 0.62 target north of the egress
# buffer's western banks, where half of its 92 overflows lay, while the
# centre region holds it at about 30% on average, so the top's target is
# 0.50 and its placement stays timing-driven alone.
PLACE_MODE_fdp_slice    = -timing_driven -routability_driven
PLACE_MODE_fdp_top      = -timing_driven

# Scripts of the stages after placement. The top has its own chains and
# clock tree, and times its slices by their views in every later stage.
CHAINS_fdp_slice        = flow/chains.tcl
CHAINS_fdp_top          = flow/fdp_top/chains.tcl
CTS_fdp_slice           = flow/cts.tcl
CTS_fdp_top             = flow/fdp_top/cts.tcl
CTS_SOURCES_fdp_slice   = flow/gate_split.tcl flow/clock_balance.tcl flow/sram_clocks.tcl
CTS_SOURCES_fdp_top     = flow/gate_split.tcl flow/clock_balance.tcl flow/sram_clocks.tcl
GRT_fdp_slice           =
GRT_fdp_top             = flow/fdp_top/grt.tcl flow/fdp_top/route_layers.tcl
GLOBAL_ROUTE_fdp_slice  = flow/global_route.tcl
GLOBAL_ROUTE_fdp_top    = flow/fdp_top/global_route.tcl flow/fdp_top/route_layers.tcl
ROUTE_fdp_slice         = flow/route.tcl
ROUTE_fdp_top           = flow/fdp_top/route.tcl
FINAL_fdp_slice         = flow/final.tcl
FINAL_fdp_top           = flow/fdp_top/final.tcl
DRIVE_fdp_slice         = flow/slew_drive.tcl
DRIVE_fdp_top           = flow/slew_drive.tcl
CORNERS_fdp_slice       = flow/corners.tcl
CORNERS_fdp_top         = flow/fdp_top/corners.tcl flow/corners.tcl

# Views and GDS of each level
PLATFORM_DIR        = $(FLOW_HOME)/platforms/asap7
MACROS_fdp_slice    = fakeram7_64x256 fakeram_256x64 fakeregfile_64x64
MACROS_fdp_top      = fakeram7_64x256
LEFS_fdp_slice      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                      $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                      $(foreach macro,$(MACROS_fdp_slice),$(PLATFORM_DIR)/lef/$(macro).lef)
LEFS_fdp_top        = $(filter-out %fakeram_256x64.lef %fakeregfile_64x64.lef,$(LEFS_fdp_slice)) $(SLICE_VIEWS)/fdp_slice.lef
GDS_fdp_slice       = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_fdp_top         = $(GDS_fdp_slice) $(SLICE_VIEWS)/final.gds

SLICE_VIEWS = build/fdp_slice/$(REV)

.PHONY: all place route top signoff ci ci-flow check-floorplan model views clean $(foreach level,$(LEVELS),synth-$(level) cells-$(level) floorplan-$(level) macros-$(level) pdn-$(level) scan-$(level) global-$(level) place-$(level) report-$(level) chains-$(level) cts-$(level) grt-$(level) global_route-$(level) route-$(level) final-$(level) gds-$(level))
.DELETE_ON_ERROR:
.SUFFIXES:

all: place

# ============================================================================
# Content stamps
# ============================================================================
# A stamp is rewritten only when the content of its inputs or settings
# changes, so a checkout that leaves the files as they were reruns nothing,
# although build/ outlives it. Stages that depend on a stamp rerun when it
# changes, and on their generated inputs by date as usual.

define content_stamp
$(1): FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

# RTL of a level, as its design file lists it. The synthesis stamp holds the
# list and the files, not the design file, whose bench entries don't matter
# here.
rtl_of = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

# ============================================================================
# Stages of one level
# ============================================================================
# $(1) is the level. Every stage writes its database and log under
# build/LEVEL/REV.

define level_rules
$(1)_BUILD = build/$(1)/$(REV)
$(1)_RUN   = env FLOW_DIR=$(CURDIR)/flow BUILD=$(CURDIR)/build/$(1)/$(REV) LEVEL=$(1) \
               SDC=$(CURDIR)/constraints/$(1)_func.sdc SDC_FLOW=$(CURDIR)/constraints/$(1)_flow.sdc \
               TOP_LAYER=$(TOP_LAYER_$(1)) \
               PLACE_DENSITY=$(PLACE_DENSITY_$(1)) PLACE_MODE='$(PLACE_MODE_$(1))' SLICE_VIEWS=$(CURDIR)/$(SLICE_VIEWS) \
               DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen
$(1)_ORFS  = $(CURDIR)/build/$(1)/$(REV)/orfs

$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/synth,flow/$(1)/config.mk $(call rtl_of,$(1)),$(call rtl_of,$(1)) $(DONT_USE_CELLS)))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/cells,flow/cells.tcl flow/libraries.tcl,))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/floorplan,flow/libraries.tcl flow/$(1)/plan.tcl flow/$(1)/floorplan.tcl,))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/macros,flow/$(1)/plan.tcl flow/$(1)/macros.tcl flow/macro_placement.tcl,))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/pdn,flow/$(1)/pdn.tcl,))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/scan,flow/scan.tcl,))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/global,flow/global_place.tcl $(wildcard flow/$(1)/wire_rc.tcl) $(wildcard flow/$(1)/stages.tcl) $(wildcard flow/$(1)/buses.tcl) flow/libraries.tcl constraints/$(1)_flow.sdc constraints/$(1)_common.sdc,$(PLACE_DENSITY_$(1)) $(PLACE_MODE_$(1)) $(TOP_LAYER_$(1)) $(DONT_USE_CELLS)))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/place,flow/place.tcl $(wildcard flow/$(1)/wire_rc.tcl) flow/libraries.tcl constraints/$(1)_flow.sdc constraints/$(1)_common.sdc,$(TOP_LAYER_$(1)) $(DONT_USE_CELLS)))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/report,flow/report.tcl $(wildcard flow/$(1)/wire_rc.tcl) flow/libraries.tcl constraints/$(1)_func.sdc constraints/$(1)_common.sdc,$(TOP_LAYER_$(1))))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/chains,$(CHAINS_$(1)) $(wildcard flow/$(1)/wire_rc.tcl) flow/libraries.tcl constraints/$(1)_flow.sdc constraints/$(1)_common.sdc,$(TOP_LAYER_$(1)) $(DONT_USE_CELLS)))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/cts,$(CTS_$(1)) $(wildcard flow/$(1)/wire_rc.tcl) $(CTS_SOURCES_$(1)) $(CORNERS_$(1)) constraints/$(1)_flow.sdc constraints/$(1)_common.sdc,$(TOP_LAYER_$(1)) $(DONT_USE_CELLS)))
$(if $(GRT_$(1)),$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/grt,$(GRT_$(1)) $(wildcard flow/$(1)/wire_rc.tcl) $(CORNERS_$(1)) constraints/$(1)_flow.sdc constraints/$(1)_common.sdc,$(TOP_LAYER_$(1)) $(DONT_USE_CELLS))))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/global_route,$(GLOBAL_ROUTE_$(1)) $(wildcard flow/$(1)/wire_rc.tcl) $(CORNERS_$(1)) constraints/$(1)_flow.sdc constraints/$(1)_common.sdc,$(TOP_LAYER_$(1)) $(DONT_USE_CELLS)))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/route,$(ROUTE_$(1)),$(TOP_LAYER_$(1))))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/final,$(FINAL_$(1)) $(DRIVE_$(1)) $(CORNERS_$(1)) constraints/$(1)_func.sdc constraints/$(1)_common.sdc,))
$(eval $(call content_stamp,build/$(1)/$(REV)/stamps/gds,$(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,$(LEFS_$(1)) $(GDS_$(1))))

# Synthesis in OpenROAD-flow-scripts, started afresh whenever its inputs change
build/$(1)/$(REV)/synth.v: build/$(1)/$(REV)/stamps/synth
	@mkdir -p $$($(1)_BUILD)/logs
	rm -rf $$($(1)_ORFS)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$$($(1)_ORFS) FDP_REV=$(REV) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' \
	  $$($(1)_ORFS)/results/asap7/$(1)/base/1_2_yosys.v > $$($(1)_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $$($(1)_BUILD)/logs/synth.log; exit 1; }
	cp $$($(1)_ORFS)/results/asap7/$(1)/base/1_2_yosys.v $$@

# Cell count by unit after synthesis
build/$(1)/$(REV)/cells.txt: build/$(1)/$(REV)/synth.v build/$(1)/$(REV)/stamps/cells
	$$($(1)_RUN) openroad -threads $(THREADS) -no_splash -exit flow/cells.tcl > $$($(1)_BUILD)/logs/cells.log 2>&1 \
	  || { tail -30 $$($(1)_BUILD)/logs/cells.log; exit 1; }
	@cat $$@

# Own stages in OpenROAD, each reading the database of the one before
build/$(1)/$(REV)/floorplan.odb: build/$(1)/$(REV)/synth.v build/$(1)/$(REV)/stamps/floorplan
	$$(call openroad_stage,$(1),flow/$(1)/floorplan.tcl,floorplan)

build/$(1)/$(REV)/macros.odb: build/$(1)/$(REV)/floorplan.odb build/$(1)/$(REV)/stamps/macros
	$$(call openroad_stage,$(1),flow/$(1)/macros.tcl,macros)

build/$(1)/$(REV)/pdn.odb: build/$(1)/$(REV)/macros.odb build/$(1)/$(REV)/stamps/pdn
	$$(call openroad_stage,$(1),flow/$(1)/pdn.tcl,pdn)

build/$(1)/$(REV)/scan.odb: build/$(1)/$(REV)/pdn.odb build/$(1)/$(REV)/stamps/scan
	$$(call openroad_stage,$(1),flow/scan.tcl,scan)

build/$(1)/$(REV)/global.odb: build/$(1)/$(REV)/scan.odb build/$(1)/$(REV)/stamps/global
	$$(call openroad_stage,$(1),flow/global_place.tcl,global_place)

build/$(1)/$(REV)/place.odb: build/$(1)/$(REV)/global.odb build/$(1)/$(REV)/stamps/place
	$$(call openroad_stage,$(1),flow/place.tcl,place)

build/$(1)/$(REV)/reports/place.txt build/$(1)/$(REV)/place.png &: build/$(1)/$(REV)/place.odb build/$(1)/$(REV)/stamps/report
	$$(call openroad_stage,$(1),flow/report.tcl,report)

# Scan chains, clock tree and routing
build/$(1)/$(REV)/chains.odb: build/$(1)/$(REV)/place.odb build/$(1)/$(REV)/stamps/chains
	$$(call openroad_stage,$(1),$(CHAINS_$(1)),chains)

build/$(1)/$(REV)/cts.odb: build/$(1)/$(REV)/chains.odb build/$(1)/$(REV)/stamps/cts
	$$(call openroad_stage,$(1),$(CTS_$(1)),cts)

# A level with a route stage of its own saves its global route before the
# repair on it, so that the repair can start again from the routes.
ifneq ($(GRT_$(1)),)
build/$(1)/$(REV)/grt.odb: build/$(1)/$(REV)/cts.odb build/$(1)/$(REV)/stamps/grt
	$$(call openroad_stage,$(1),$(firstword $(GRT_$(1))),grt)

build/$(1)/$(REV)/global_route.odb: build/$(1)/$(REV)/grt.odb build/$(1)/$(REV)/stamps/global_route
	$$(call openroad_stage,$(1),$(firstword $(GLOBAL_ROUTE_$(1))),global_route)
else
build/$(1)/$(REV)/global_route.odb: build/$(1)/$(REV)/cts.odb build/$(1)/$(REV)/stamps/global_route
	$$(call openroad_stage,$(1),$(GLOBAL_ROUTE_$(1)),global_route)
endif

build/$(1)/$(REV)/route.odb: build/$(1)/$(REV)/global_route.odb build/$(1)/$(REV)/stamps/route
	$$(call openroad_stage,$(1),$(ROUTE_$(1)),route)

build/$(1)/$(REV)/final.odb build/$(1)/$(REV)/final.def build/$(1)/$(REV)/final.v build/$(1)/$(REV)/final.spef &: build/$(1)/$(REV)/route.odb build/$(1)/$(REV)/stamps/final
	$$(if $(DRIVE_$(1)),$$(call openroad_stage,$(1),$(DRIVE_$(1)),slew_drive))
	$$(call openroad_stage,$(1),$(FINAL_$(1)),final)

# GDS from the final DEF, merged with the kit's cells by the flow's own
# script. The kit has no layout for the SRAMs, which stay empty cells
# (GDS_ALLOW_EMPTY), and the technology file finds its LEFs relative to the
# DEF's folder.
build/$(1)/$(REV)/final.gds: build/$(1)/$(REV)/final.def build/$(1)/$(REV)/stamps/gds $(GDS_$(1))
	@echo "$(1): gds"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$($(1)_BUILD)/klayout.lyt --lef-files $(LEFS_$(1)) --reference-dir $$($(1)_BUILD)
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	  -rd in_def=$$($(1)_BUILD)/final.def -rd in_files="$(GDS_$(1))" -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$$($(1)_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $$($(1)_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $$($(1)_BUILD)/logs/gds.log; rm -f $$@; exit 1; }

synth-$(1):     build/$(1)/$(REV)/synth.v
cells-$(1):     build/$(1)/$(REV)/cells.txt
floorplan-$(1): build/$(1)/$(REV)/floorplan.odb
macros-$(1):    build/$(1)/$(REV)/macros.odb
pdn-$(1):       build/$(1)/$(REV)/pdn.odb
scan-$(1):      build/$(1)/$(REV)/scan.odb
global-$(1):    build/$(1)/$(REV)/global.odb
place-$(1):     build/$(1)/$(REV)/place.odb
report-$(1):    build/$(1)/$(REV)/reports/place.txt
chains-$(1):    build/$(1)/$(REV)/chains.odb
cts-$(1):       build/$(1)/$(REV)/cts.odb
grt-$(1):        build/$(1)/$(REV)/grt.odb
global_route-$(1): build/$(1)/$(REV)/global_route.odb
route-$(1):     build/$(1)/$(REV)/route.odb
final-$(1):     build/$(1)/$(REV)/final.odb
gds-$(1):       build/$(1)/$(REV)/final.gds
endef

# One OpenROAD stage: level, script, log name and further settings
define openroad_stage
@mkdir -p $($(1)_BUILD)/logs $($(1)_BUILD)/reports
@echo "$(1): $(3)"
@start=$$(date +%s); \
$($(1)_RUN) $(4) openroad -threads $(THREADS) -no_splash -exit $(2) > $($(1)_BUILD)/logs/$(3).log 2>&1 \
  || { tail -40 $($(1)_BUILD)/logs/$(3).log; exit 1; }; \
echo "$(1): $(3) took $$(( $$(date +%s) - start )) s"
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Slice views for the top
# ============================================================================
# Abstract and timing views, one corner a session, because with several
# corners loaded every view gets the slow corner's clock-to-output. They come
# from the routed slice (final), or from the slice after global placement
# (global) for CI and for the top's early stages, which must not wait for the
# slice's routing. The file names stay the same either way.

# The source is chosen when make reads this file, since the views' rules name
# it among their prerequisites: global unless given, and final from make
# route.
SLICE_VIEWS_FROM ?= global

$(eval $(call content_stamp,$(SLICE_VIEWS)/stamps/views,flow/views.tcl flow/libraries.tcl constraints/fdp_slice_func.sdc constraints/fdp_slice_common.sdc,$(SLICE_VIEWS_FROM)))

$(SLICE_VIEWS)/fdp_slice.lef $(SLICE_VIEWS)/fdp_slice_slow.lib &: $(SLICE_VIEWS)/$(SLICE_VIEWS_FROM).odb $(SLICE_VIEWS)/stamps/views
	$(call openroad_stage,fdp_slice,flow/views.tcl,views_slow,CORNER=SS VIEWS_FROM=$(SLICE_VIEWS_FROM))

$(SLICE_VIEWS)/fdp_slice_typ.lib: $(SLICE_VIEWS)/$(SLICE_VIEWS_FROM).odb $(SLICE_VIEWS)/stamps/views
	$(call openroad_stage,fdp_slice,flow/views.tcl,views_typ,CORNER=TT VIEWS_FROM=$(SLICE_VIEWS_FROM))

$(SLICE_VIEWS)/fdp_slice_fast.lib: $(SLICE_VIEWS)/$(SLICE_VIEWS_FROM).odb $(SLICE_VIEWS)/stamps/views
	$(call openroad_stage,fdp_slice,flow/views.tcl,views_fast,CORNER=FF VIEWS_FROM=$(SLICE_VIEWS_FROM))

views: $(SLICE_VIEWS)/fdp_slice.lef $(SLICE_VIEWS)/fdp_slice_slow.lib $(SLICE_VIEWS)/fdp_slice_typ.lib $(SLICE_VIEWS)/fdp_slice_fast.lib

build/fdp_top/$(REV)/synth.v: $(SLICE_VIEWS)/fdp_slice.lef $(SLICE_VIEWS)/fdp_slice_slow.lib
build/fdp_top/$(REV)/floorplan.odb: $(SLICE_VIEWS)/fdp_slice.lef
build/fdp_top/$(REV)/global.odb: $(SLICE_VIEWS)/fdp_slice_slow.lib
build/fdp_top/$(REV)/cts.odb: $(SLICE_VIEWS)/fdp_slice_fast.lib

# ============================================================================
# Targets
# ============================================================================

# Both levels through placement, with their cell counts, reports and pictures
place: $(foreach level,$(LEVELS),build/$(level)/$(REV)/cells.txt build/$(level)/$(REV)/reports/place.txt) views

# The slice routed, with its GDS, netlist, parasitics and views
route: build/fdp_slice/$(REV)/final.gds
	$(MAKE) --no-print-directory views SLICE_VIEWS_FROM=final

# The top routed on the routed slice's views, with its GDS
top: route
	$(MAKE) --no-print-directory gds-fdp_top SLICE_VIEWS_FROM=final

# Floorplan and scan targets on both placed levels
check-floorplan: $(foreach level,$(LEVELS),build/$(level)/$(REV)/place.odb)
	$(foreach level,$(LEVELS),$($(level)_RUN) DATABASE=$(CURDIR)/build/$(level)/$(REV)/place.odb openroad -no_splash -exit scripts/check_floorplan.tcl &&) true

# Protocol models, outside CI
model:
	sh model/murphi/run.sh build/model

clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)/$(REV))

# ============================================================================
# Continuous integration
# ============================================================================
# Landing checks, side by side: sign-off's RTL checks of both levels, the
# slice through global placement with its constraint checks, the slice's
# views and the top's synthesis on them, the early sign-off of the placed
# slice and of the synthesised top, and the floorplan targets of the placed
# slice. Each step writes its output to build/ci/STEP.log and prints one
# line when it ends, or the end of its log when it fails. The other steps
# go on (make -k), and ci fails at the end.

# Core budget
# The RTL runs of the two levels take CI_CORES_fdp_top and CI_CORES_fdp_slice
# cores, and the layout steps take CI_LAYOUT_THREADS. Placement runs on that
# many threads and every later layout step on one, in as many job slots, and
# make has one more slot for each RTL run. CI_SPARE cores are kept free
# because the sign-off command starts some short one-thread tools outside
# its -j count.
CI_CORES           ?= 15
CI_SPARE           ?= 1
CI_LAYOUT_THREADS  ?= $(shell expr $(CI_CORES) / 5)
CI_CORES_fdp_top   ?= $(shell expr \( $(CI_CORES) - $(CI_SPARE) - $(CI_LAYOUT_THREADS) \) \* 3 / 5)
CI_CORES_fdp_slice ?= $(shell expr $(CI_CORES) - $(CI_SPARE) - $(CI_LAYOUT_THREADS) - $(CI_CORES_fdp_top))
CI_JOBS             = $(shell expr $(CI_LAYOUT_THREADS) + 2)

CI_RTL_CHECKS = lock,design,bench,coverage,mutants
CI_PLACED     = $(CURDIR)/build/fdp_slice/$(REV)/global.odb

# Steps start in this order when a job slot is free. The top's RTL run and
# the chain from the slice's synthesis to the top's early run are the
# longest, so they start first.
CI_STEPS = ci-rtl-fdp_top ci-top ci-rtl-fdp_slice ci-early-fdp_slice ci-flow ci-floorplan

# One step: its name, then its command
define ci_step
@mkdir -p build/ci
@start=$$(date +%s); status=0; \
{ $(2); } > build/ci/$(1).log 2>&1 || status=$$?; \
took=$$(( $$(date +%s) - start )); \
if [ $$status -eq 0 ]; then \
  echo "$(1): passed in $$took s, at $$(date +%T)"; \
else \
  echo "$(1): FAILED with status $$status in $$took s, at $$(date +%T); end of build/ci/$(1).log:"; \
  tail -n 40 build/ci/$(1).log; exit 1; \
fi
endef

# Sign-off's RTL checks
ci-rtl-fdp_slice ci-rtl-fdp_top: ci-rtl-%:
	$(call ci_step,rtl-$*,signoff run signoff/$*.toml --only $(CI_RTL_CHECKS) --out build/signoff/ci-$* -j $(CI_CORES_$*))

# Slice through global placement
ci-place:
	$(call ci_step,place,$(MAKE) --no-print-directory global-fdp_slice THREADS=$(CI_LAYOUT_THREADS))

# Constraints, macros and supplies of the placed slice
ci-checks-func ci-checks-shift: ci-checks-%: ci-place
	$(call ci_step,checks-$*,$(fdp_slice_RUN) MODE=$* DATABASE=$(CI_PLACED) openroad -threads 1 -no_splash -exit flow/checks.tcl)

ci-flow: ci-checks-func ci-checks-shift

# Slice views, top synthesis on them and the top's early sign-off
# They share one job slot, so that the longest chain after placement never
# waits for a slot between its steps.
ci-top: ci-place
	$(call ci_step,synth-fdp_top,$(MAKE) --no-print-directory synth-fdp_top views THREADS=1)
	$(call ci_step,early-fdp_top,signoff run signoff/fdp_top.toml --early build/fdp_top/$(REV)/synth.v -j 1)

# Early sign-off of the placed slice
ci-early-fdp_slice: ci-place
	$(call ci_step,early-fdp_slice,signoff run signoff/fdp_slice.toml --early $(CI_PLACED) -j 1)

# Floorplan and scan targets
ci-floorplan: ci-place
	$(call ci_step,floorplan,$(fdp_slice_RUN) DATABASE=$(CI_PLACED) openroad -threads 1 -no_splash -exit scripts/check_floorplan.tcl)

# Every step, then the verdict
ci:
	@echo "ci: $(CI_CORES) cores, $(CI_CORES_fdp_top) for the top's RTL checks, $(CI_CORES_fdp_slice) for the slice's, $(CI_LAYOUT_THREADS) for the layout, $(CI_SPARE) spare"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) --output-sync=target $(CI_STEPS) || status=1; \
	took=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then echo "ci: passed in $$took s"; else echo "ci: FAILED in $$took s"; fi; \
	exit $$status

.PHONY: ci-place ci-checks-func ci-checks-shift $(CI_STEPS)

# ============================================================================
# Own checks
# ============================================================================
# Targets that the sign-off command does not measure. Each prints one line a
# target and fails on a miss, and also when it cannot run.

CHECK_THREADS ?= 2
CHECK_TIMEOUT ?= 1800
CELL_MODELS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Revision that the own checks judge. At a1 they read the ECO's final
# databases, the a1 sign-off's netlists and parasitics and the a1 slice's
# views, and the constraints take a1's figures.
CHECK_REV ?= $(REV)

# Four-state simulation in Icarus
# The clock gate is the kit's own model. FOURSTATE_RTL names another copy of
# rtl/, such as a mutant under build/.
FOURSTATE_RTL  ?= rtl
FOURSTATE_OUT  ?= build/fourstate
FOURSTATE_SEED ?= 1
FOURSTATE_SRC   = $(FOURSTATE_RTL)/fdp_pkg.sv tests/fdp_fourstate_tb.sv \
                  $(patsubst rtl/%,$(FOURSTATE_RTL)/%,$(filter-out rtl/fdp_pkg.sv,$(call rtl_of,fdp_top))) \
                  $(wildcard $(FOURSTATE_RTL)/models/*.sv) $(CELL_MODELS)

fourstate:
	@mkdir -p $(FOURSTATE_OUT)
	iverilog -g2012 -o $(FOURSTATE_OUT)/fdp_top.vvp -s fdp_fourstate_tb $(FOURSTATE_SRC) > $(FOURSTATE_OUT)/compile.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(FOURSTATE_OUT)/compile.log | tail -20; exit 1; }
	@status=0; timeout $(CHECK_TIMEOUT) vvp -n $(FOURSTATE_OUT)/fdp_top.vvp +seed=$(FOURSTATE_SEED) > $(FOURSTATE_OUT)/run.log 2>&1 || status=$$?; \
	grep -E '^(pass|FAIL|PASS|     )' $(FOURSTATE_OUT)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS: ' $(FOURSTATE_OUT)/run.log || grep -q '^FAIL' $(FOURSTATE_OUT)/run.log; then \
	  echo "FAIL: four-state simulation, exit status $$status, see $(FOURSTATE_OUT)/run.log"; exit 1; fi

.PHONY: fourstate

# CTRL read across a core reset, in Icarus
# The top's reset controller and APB block alone, because every trial waits
# out the drain interval. CORE_RESET_READ_RTL names another copy of rtl/.
CORE_RESET_READ_RTL ?= rtl
CORE_RESET_READ_OUT ?= build/core_reset_read
CORE_RESET_READ_SRC  = $(CORE_RESET_READ_RTL)/fdp_pkg.sv tests/fdp_core_reset_read_tb.sv \
                       $(patsubst rtl/%,$(CORE_RESET_READ_RTL)/%,$(filter-out rtl/fdp_pkg.sv,$(call rtl_of,fdp_top))) \
                       $(wildcard $(CORE_RESET_READ_RTL)/models/*.sv) $(CELL_MODELS)

core-reset-read:
	@mkdir -p $(CORE_RESET_READ_OUT)
	iverilog -g2012 -o $(CORE_RESET_READ_OUT)/fdp_apb.vvp -s fdp_core_reset_read_tb $(CORE_RESET_READ_SRC) > $(CORE_RESET_READ_OUT)/compile.log 2>&1 \
	  || { grep -v 'sorry: constant selects' $(CORE_RESET_READ_OUT)/compile.log | tail -20; exit 1; }
	@status=0; timeout $(CHECK_TIMEOUT) vvp -n $(CORE_RESET_READ_OUT)/fdp_apb.vvp > $(CORE_RESET_READ_OUT)/run.log 2>&1 || status=$$?; \
	grep -E '^(pass|FAIL|PASS|     )' $(CORE_RESET_READ_OUT)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS: ' $(CORE_RESET_READ_OUT)/run.log || grep -q '^FAIL' $(CORE_RESET_READ_OUT)/run.log; then \
	  echo "FAIL: core reset read, exit status $$status, see $(CORE_RESET_READ_OUT)/run.log"; exit 1; fi

.PHONY: core-reset-read

# Cell mix of a level: SLVT share and hold-buffer area
# The database is the level's final one unless CHECK_STAGE names another
# stage, or CHECK_DATABASE another file.
CHECK_STAGE ?= final

define cell_check_rules
check-cells-$(1):
	$$($(1)_RUN) DATABASE=$$(or $$(CHECK_DATABASE),$(CURDIR)/build/$(1)/$(CHECK_REV)/$(CHECK_STAGE).odb) \
	  timeout $(CHECK_TIMEOUT) openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/check_cells.tcl

.PHONY: check-cells-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call cell_check_rules,$(level))))

check-cells:
	@status=0; for level in $(LEVELS); do $(MAKE) --no-print-directory check-cells-$$level || status=1; done; exit $$status

.PHONY: check-cells

# Scan shift simulation in Verilator
# SCAN_NETLIST lists the netlists of the level and of any block inside it,
# or SCAN_DATABASE names a database to write the level's netlist from.
# SCAN_LIST, when given, is the stitching's chain list, whose lengths and
# inversions the chains must match. Cells come from the kit's Liberty by
# read_liberty, with tests/asap7_gate_models.sv for what that leaves out.
SCAN_TOP      ?= fdp_slice
SCAN_CHAINS   ?= 4
SCAN_OUT      ?= build/scan/$(CHECK_REV)/$(SCAN_TOP)
SCAN_DATABASE ?=
SCAN_NETLIST  ?= $(if $(SCAN_DATABASE),$(SCAN_OUT)/netlist.v,build/$(SCAN_TOP)/$(CHECK_REV)/final.v)
SCAN_LIST     ?=
SCAN_DEFINES   = -DFDP_SCAN_TOP=$(SCAN_TOP) -DFDP_SCAN_CHAINS=$(SCAN_CHAINS) $(if $(filter fdp_top,$(SCAN_TOP)),-DFDP_SCAN_PCLK)
SCAN_MODELS    = tests/asap7_gate_models.sv build/scan/cells.v
SCAN_MACROS    = rtl/models/fakeram7_64x256.sv rtl/models/fakeram_256x64.sv rtl/models/fakeregfile_64x64.sv
LIBERTY_DIR    = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBERTY   = $(foreach vt,LVT RVT SLVT,$(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(LIBERTY_DIR)/asap7sc7p5t_$(group)))

build/scan/cells.v:
	@mkdir -p $(@D)
	yosys -q -l $(@D)/cells.log -p "$(foreach lib,$(CELL_LIBERTY),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(SCAN_OUT)/netlist.v: $(SCAN_DATABASE)
	@mkdir -p $(@D)
	DATABASE=$(SCAN_DATABASE) NETLIST=$@ openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/write_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -20 $(@D)/netlist.log; exit 1; }

# The sign-off command writes the extracted netlists, and make has no rule
# for them. A missing one fails the check with this line.
build/signoff/%/layout/final.v:
	@echo "FAIL: $@ not found, the sign-off run of $* writes it"; exit 1

scan-shift: build/scan/cells.v $(SCAN_NETLIST)
	@mkdir -p $(SCAN_OUT)
	yosys -q -p "read_verilog -lib $(SCAN_MODELS); read_verilog -sv -lib $(SCAN_MACROS); read_verilog $(SCAN_NETLIST); \
	  hierarchy -top $(SCAN_TOP); flatten; tee -q -o $(SCAN_OUT)/flops.txt select -count t:SDF*"
	@grep -Eq '^[0-9]+ objects' $(SCAN_OUT)/flops.txt || { echo "FAIL: scan flop count not read from $(SCAN_OUT)/flops.txt"; exit 1; }
	@if [ -n "$(SCAN_LIST)" ]; then \
	  awk '$$1 == "chain" { print $$2, $$3, $$6 }' $(SCAN_LIST) | sort -n | cut -d' ' -f2- > $(SCAN_OUT)/lengths.txt; fi
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module fdp_scan_tb $(SCAN_DEFINES) \
	  --Mdir $(SCAN_OUT)/obj -j $(CHECK_THREADS) -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  tests/fdp_scan_tb.sv $(SCAN_MODELS) $(SCAN_MACROS) $(SCAN_NETLIST) > $(SCAN_OUT)/build.log 2>&1 \
	  || { grep -A3 '%Error' $(SCAN_OUT)/build.log | head -20; echo "FAIL: scan shift simulation did not build"; exit 1; }
	@echo "$(SCAN_TOP) $(SCAN_NETLIST)"
	@status=0; timeout $(CHECK_TIMEOUT) $(SCAN_OUT)/obj/Vfdp_scan_tb +flops=$$(cut -d' ' -f1 $(SCAN_OUT)/flops.txt) \
	  $(if $(SCAN_LIST),+lengths=$(SCAN_OUT)/lengths.txt) > $(SCAN_OUT)/run.log 2>&1 || status=$$?; \
	grep -E '^(pass|FAIL|PASS)' $(SCAN_OUT)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS: ' $(SCAN_OUT)/run.log || grep -q '^FAIL' $(SCAN_OUT)/run.log; then \
	  echo "FAIL: scan shift simulation, exit status $$status, see $(SCAN_OUT)/run.log"; exit 1; fi

# Chain list of the top with its slices: chain 4s+c of the top is chain c
# of slice s, and chains 16 to 19 are the top's own. The a1 ECO writes no
# chain list, so a1 is held to a0's, as at the slice.
TOP_SCAN_LIST = build/scan/top_chains.txt

# The lists come with each level's chains stage, so the list is made afresh
# on every call and fails if either is missing.
$(TOP_SCAN_LIST): FORCE
	@mkdir -p $(@D)
	awk '$$1 == "chain" { for (slice = 0; slice < 4; slice++) print "chain", 4 * slice + $$2, $$3, "-", "-", $$6 }' \
	  build/fdp_slice/$(REV)/scan_chains.txt > $@
	awk '$$1 == "chain"' build/fdp_top/$(REV)/scan_chains.txt >> $@

.PHONY: scan-shift

# Flat timing of the top with its four slices, and clock skew of one level
# Each mode and corner is a session of its own. The netlists and parasitics
# are those that the sign-off runs of both levels extract. FLAT_SPEF empty
# times the netlists without parasitics, as an estimate, which fails.
FLAT_TOP_OUT       ?= build/signoff/fdp_top-$(CHECK_REV)
FLAT_SLICE_OUT     ?= build/signoff/fdp_slice-$(CHECK_REV)
FLAT_TOP_NETLIST   ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE_OUT)/layout/final.v
FLAT_SPEF          ?= yes
FLAT_MODES         ?= func shift
FLAT_CORNERS       ?= SS FF
FLAT_OUT           ?= build/flat/$(CHECK_REV)
FLAT_TIMEOUT       ?= 3600

flat-timing:
	@mkdir -p $(FLAT_OUT)
	@status=0; for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  echo "flat timing: $$mode at $$corner"; \
	  env MODE=$$mode CORNER=$$corner REPORT=$(FLAT_OUT) FLOW_HOME=$(FLOW_HOME) FDP_REV=$(CHECK_REV) \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	    TOP_SPEF=$(if $(FLAT_SPEF),$(FLAT_TOP_OUT)/parasitics/$$corner.spef) \
	    SLICE_SPEF=$(if $(FLAT_SPEF),$(FLAT_SLICE_OUT)/parasitics/$$corner.spef) \
	    timeout $(FLAT_TIMEOUT) sta -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	  grep -E '^(pass|FAIL|PASS|     )' $(FLAT_OUT)/$${mode}_$$corner.log; \
	  grep -Eq '^(PASS|FAIL): flat timing' $(FLAT_OUT)/$${mode}_$$corner.log \
	    || { echo "FAIL: flat timing of $$mode at $$corner did not finish, see $(FLAT_OUT)/$${mode}_$$corner.log"; status=1; }; \
	done; done; exit $$status

# SKEW_SPEF empty estimates the parasitics from placement, which fails.
# Paths to and from a hardened block inside the level are left to flat
# timing.
BLOCKS_fdp_top = fdp_slice

define skew_rules
skew-$(1): SKEW_SPEF ?= $(CURDIR)/build/signoff/$(1)-$(CHECK_REV)/parasitics/SS.spef
skew-$(1):
	$$($(1)_RUN) FDP_REV=$(CHECK_REV) SLICE_VIEWS=$(CURDIR)/build/fdp_slice/$(CHECK_REV) \
	  DATABASE=$$(or $$(CHECK_DATABASE),$(CURDIR)/build/$(1)/$(CHECK_REV)/$(CHECK_STAGE).odb) \
	  SPEF=$$(SKEW_SPEF) BLOCKS='$$(BLOCKS_$(1))' \
	  timeout $(CHECK_TIMEOUT) openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/level_skew.tcl

.PHONY: skew-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call skew_rules,$(level))))

.PHONY: flat-timing

# Every own check but the floorplan's, on the final views of both levels at
# CHECK_REV. The a1 ECO leaves registers and chains as they are and writes
# no chain list, so a1 is held to a0's.
own-checks:
	@status=0; \
	$(MAKE) --no-print-directory fourstate || status=1; \
	$(MAKE) --no-print-directory core-reset-read || status=1; \
	$(MAKE) --no-print-directory check-cells || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=fdp_slice SCAN_CHAINS=4 SCAN_NETLIST=$(FLAT_SLICE_NETLIST) \
	  SCAN_LIST=build/fdp_slice/$(REV)/scan_chains.txt || status=1; \
	$(MAKE) --no-print-directory $(TOP_SCAN_LIST) && \
	$(MAKE) --no-print-directory scan-shift SCAN_TOP=fdp_top SCAN_CHAINS=20 \
	  SCAN_NETLIST="$(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST)" SCAN_LIST=$(TOP_SCAN_LIST) || status=1; \
	$(MAKE) --no-print-directory skew-fdp_slice || status=1; \
	$(MAKE) --no-print-directory skew-fdp_top || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	exit $$status

.PHONY: own-checks

# ============================================================================
# Revision a1 ECO
# ============================================================================
# The ECO reads a0's final database of a level and writes a1's final
# database, DEF, netlist, parasitics and GDS under build/LEVEL/a1. The top's
# ECO times its slices by the a1 slice's views. FDP_REV=a1 gives the
# constraints a1's hold uncertainty and transition limit.
#
# The a0 databases are prerequisites, so a clean checkout builds them
# first. To take a0 as it stands in build/, name it old:
#   make eco-fdp_slice -o build/fdp_slice/a0/final.odb

ECO_BASE = a0
ECO_REV  = a1

# Free memory that the ECO stage waits for, and the last round of its
# detailed route
ECO_ROUTE_GB     ?= 24
ECO_ROUTE_ROUNDS ?= 20

ECO_SLICE           = build/fdp_slice/$(ECO_REV)
ECO_SLICE_VIEWS     = $(ECO_SLICE)/fdp_slice.lef $(ECO_SLICE)/fdp_slice_slow.lib $(ECO_SLICE)/fdp_slice_typ.lib $(ECO_SLICE)/fdp_slice_fast.lib

ECO_LEFS_fdp_slice  = $(LEFS_fdp_slice)
ECO_LEFS_fdp_top    = $(filter-out %/fdp_slice.lef,$(LEFS_fdp_top)) $(ECO_SLICE)/fdp_slice.lef
ECO_GDS_fdp_slice   = $(GDS_fdp_slice)
ECO_GDS_fdp_top     = $(GDS_fdp_slice) $(ECO_SLICE)/final.gds
ECO_INPUTS_fdp_slice =
ECO_INPUTS_fdp_top  = $(ECO_SLICE_VIEWS) $(ECO_SLICE)/final.gds

define eco_rules
$(1)_ECO_BUILD = build/$(1)/$(ECO_REV)
$(1)_ECO_RUN   = env FLOW_DIR=$(CURDIR)/flow BUILD=$(CURDIR)/build/$(1)/$(ECO_REV) \
                   BASE=$(CURDIR)/build/$(1)/$(ECO_BASE) LEVEL=$(1) FDP_REV=$(ECO_REV) \
                   SDC=$(CURDIR)/constraints/$(1)_func.sdc SDC_FLOW=$(CURDIR)/constraints/$(1)_flow.sdc \
                   TOP_LAYER=$(TOP_LAYER_$(1)) SLICE_VIEWS=$(CURDIR)/$(ECO_SLICE) \
                   DONT_USE_CELLS='$(DONT_USE_CELLS)' FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen

$(eval $(call content_stamp,build/$(1)/$(ECO_REV)/stamps/eco,flow/eco.tcl flow/extract.tcl $(CORNERS_$(1)) $(wildcard flow/$(1)/wire_rc.tcl) flow/libraries.tcl constraints/$(1)_flow.sdc constraints/$(1)_common.sdc,$(ECO_BASE) $(TOP_LAYER_$(1)) $(DONT_USE_CELLS) $(ECO_ROUTE_ROUNDS)))
$(eval $(call content_stamp,build/$(1)/$(ECO_REV)/stamps/final,$(FINAL_$(1)) $(DRIVE_$(1)) $(CORNERS_$(1)) constraints/$(1)_func.sdc constraints/$(1)_common.sdc,))
$(eval $(call content_stamp,build/$(1)/$(ECO_REV)/stamps/gds,$(PLATFORM_DIR)/KLayout/asap7.lyt $(FLOW_HOME)/util/def2stream.py,$(ECO_LEFS_$(1)) $(ECO_GDS_$(1))))

# Repair, legal placement and the route of the changed nets on a0's
# database, then a second round on the first's extracted wires, then the
# drive step, fill and the final database as in a0. The route holds the
# whole level in memory, so each round waits for room.
build/$(1)/$(ECO_REV)/eco_first.odb: build/$(1)/$(ECO_BASE)/final.odb build/$(1)/$(ECO_BASE)/final.spef build/$(1)/$(ECO_REV)/stamps/eco $(ECO_INPUTS_$(1))
	$$(call eco_round,$(1),first)

build/$(1)/$(ECO_REV)/eco_first.spef: build/$(1)/$(ECO_REV)/eco_first.odb
	$$(call eco_stage,$(1),flow/extract.tcl,eco_first_extract,DATABASE=$$(CURDIR)/$$< SPEF=$$(CURDIR)/$$@)

build/$(1)/$(ECO_REV)/route.odb: build/$(1)/$(ECO_REV)/eco_first.odb build/$(1)/$(ECO_REV)/eco_first.spef build/$(1)/$(ECO_REV)/stamps/eco
	$$(call eco_round,$(1),second)

# One try of an ECO round. A route that stops on a pin without access adds
# it to the round's retry list, and the next try frees its net too.
eco-first-$(1):
	$$(call eco_stage,$(1),flow/eco.tcl,eco_first,ECO_ROUND=first ECO_WIRE_SCALE=1.0 ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_FROM=$(CURDIR)/build/$(1)/$(ECO_BASE)/final.odb ECO_SPEF=$(CURDIR)/build/$(1)/$(ECO_BASE)/final.spef ECO_TO=$(CURDIR)/build/$(1)/$(ECO_REV)/eco_first.odb)

eco-second-$(1):
	$$(call eco_stage,$(1),flow/eco.tcl,eco_second,ECO_ROUND=second ECO_WIRE_SCALE=1.1 ECO_ROUTE_ROUNDS=$(ECO_ROUTE_ROUNDS) ECO_FROM=$(CURDIR)/build/$(1)/$(ECO_REV)/eco_first.odb ECO_SPEF=$(CURDIR)/build/$(1)/$(ECO_REV)/eco_first.spef ECO_TO=$(CURDIR)/build/$(1)/$(ECO_REV)/route.odb)

build/$(1)/$(ECO_REV)/final.odb build/$(1)/$(ECO_REV)/final.def build/$(1)/$(ECO_REV)/final.v build/$(1)/$(ECO_REV)/final.spef &: build/$(1)/$(ECO_REV)/route.odb build/$(1)/$(ECO_REV)/stamps/final
	$$(if $(DRIVE_$(1)),$$(call eco_stage,$(1),$(DRIVE_$(1)),slew_drive))
	$$(call eco_stage,$(1),$(FINAL_$(1)),final)

build/$(1)/$(ECO_REV)/final.gds: build/$(1)/$(ECO_REV)/final.def build/$(1)/$(ECO_REV)/stamps/gds $(ECO_GDS_$(1))
	@echo "$(1): a1 gds"
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $$($(1)_ECO_BUILD)/klayout.lyt --lef-files $(ECO_LEFS_$(1)) --reference-dir $$($(1)_ECO_BUILD)
	GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=$(1) \
	  -rd in_def=$$($(1)_ECO_BUILD)/final.def -rd in_files="$(ECO_GDS_$(1))" -rd seal_file= \
	  -rd out_file=$$@ -rd tech_file=$$($(1)_ECO_BUILD)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $$($(1)_ECO_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $$($(1)_ECO_BUILD)/logs/gds.log; rm -f $$@; exit 1; }

eco-$(1): build/$(1)/$(ECO_REV)/final.gds

.PHONY: eco-$(1) eco-first-$(1) eco-second-$(1)
endef

# One ECO round of a level, with its tries: level and round
define eco_round
@until [ $$(awk '/MemAvailable/ { print int($$2 / 1048576) }' /proc/meminfo) -ge $(ECO_ROUTE_GB) ]; do \
  echo "$(1): $(ECO_REV) eco waits for $(ECO_ROUTE_GB) GB"; sleep 300; done
@for try in 1 2 3 4 5; do \
  $(MAKE) --no-print-directory eco-$(2)-$(1) && exit 0; \
  grep -q "joins the retry list" $($(1)_ECO_BUILD)/logs/eco_$(2).log || exit 1; \
done; exit 1
endef

# One OpenROAD stage of the ECO: level, script, log name and further settings
define eco_stage
@mkdir -p $($(1)_ECO_BUILD)/logs $($(1)_ECO_BUILD)/reports
@echo "$(1): $(ECO_REV) $(3)"
@start=$$(date +%s); \
$($(1)_ECO_RUN) $(4) openroad -threads $(THREADS) -no_splash -exit $(2) > $($(1)_ECO_BUILD)/logs/$(3).log 2>&1 \
  || { tail -40 $($(1)_ECO_BUILD)/logs/$(3).log; exit 1; }; \
echo "$(1): $(ECO_REV) $(3) took $$(( $$(date +%s) - start )) s"
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# a1 slice views for the top, from the slice's a1 database, one corner a
# session as in a0
$(eval $(call content_stamp,$(ECO_SLICE)/stamps/views,flow/views.tcl flow/libraries.tcl constraints/fdp_slice_func.sdc constraints/fdp_slice_common.sdc,final))

$(ECO_SLICE)/fdp_slice.lef $(ECO_SLICE)/fdp_slice_slow.lib &: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef $(ECO_SLICE)/stamps/views
	$(call eco_stage,fdp_slice,flow/views.tcl,views_slow,CORNER=SS VIEWS_FROM=final)

$(ECO_SLICE)/fdp_slice_typ.lib: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef $(ECO_SLICE)/stamps/views
	$(call eco_stage,fdp_slice,flow/views.tcl,views_typ,CORNER=TT VIEWS_FROM=final)

$(ECO_SLICE)/fdp_slice_fast.lib: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef $(ECO_SLICE)/stamps/views
	$(call eco_stage,fdp_slice,flow/views.tcl,views_fast,CORNER=FF VIEWS_FROM=final)

eco-views: $(ECO_SLICE_VIEWS)

.PHONY: eco-views

# Registers, clock gates and macros of the a1 level where a0 placed them
define flop_check_rules
check-flops-$(1):
	$$($(1)_ECO_RUN) DATABASE=$$(or $$(CHECK_DATABASE),$(CURDIR)/build/$(1)/$(ECO_REV)/final.odb) \
	  START=$(CURDIR)/build/$(1)/$(ECO_BASE)/final.odb \
	  timeout $(CHECK_TIMEOUT) openroad -threads $(CHECK_THREADS) -no_splash -exit scripts/check_flops.tcl

.PHONY: check-flops-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call flop_check_rules,$(level))))

# ============================================================================
# Sign-off
# ============================================================================
# Every level from RTL to GDS at a0 and through the ECO at a1, each judged
# by the sign-off command and the own checks at its revision. The steps run
# in turn and each ends with one line. A step runs even when an earlier one
# failed, unless a step that builds its inputs failed, and then it fails
# without running. The target fails at the end if any step failed.
#
# Every step is a make of its own that takes the slice's views from its final
# database, as make top does. With the default, the ECO of the top would
# rebuild the a0 top on the slice's global views.

SIGNOFF_MAKE = $(MAKE) --no-print-directory SLICE_VIEWS_FROM=final

# Sign-off command of one level at one revision, as signoff-LEVEL-REV
SIGNOFF_RUNS = $(foreach rev,$(ECO_BASE) $(ECO_REV),$(foreach level,$(LEVELS),signoff-$(level)-$(rev)))

$(SIGNOFF_RUNS): signoff-%:
	signoff run signoff/$(firstword $(subst -, ,$*)).toml -D rev=$(lastword $(subst -, ,$*))

# One step: its name, the steps that build its inputs, and its goals
define signoff_step
blocked=; for step in $(2); do case " $$failed " in *" $$step "*) blocked="$$blocked $$step";; esac; done; \
if [ -n "$$blocked" ]; then \
  echo "FAIL: $(1) not run, since$$blocked failed"; failed="$$failed $(1)"; \
else \
  start=$$(date +%s); code=0; $(SIGNOFF_MAKE) $(3) || code=$$?; took=$$(( $$(date +%s) - start )); \
  if [ $$code -eq 0 ]; then echo "signoff: $(1) passed in $$took s"; \
  else echo "FAIL: $(1), exit status $$code after $$took s"; failed="$$failed $(1)"; fi; \
fi;
endef

# The line is marked recursive (+), so that make -n runs the steps' makes
# dry and prints their commands.
signoff:
	+@failed=; \
	$(call signoff_step,route,,route) \
	$(call signoff_step,top,route,top) \
	$(call signoff_step,signoff-fdp_slice-$(ECO_BASE),route,signoff-fdp_slice-$(ECO_BASE)) \
	$(call signoff_step,signoff-fdp_top-$(ECO_BASE),top,signoff-fdp_top-$(ECO_BASE)) \
	$(call signoff_step,own-checks-$(ECO_BASE),,own-checks CHECK_REV=$(ECO_BASE)) \
	$(call signoff_step,eco-fdp_slice,route,eco-fdp_slice) \
	$(call signoff_step,eco-views,eco-fdp_slice,eco-views) \
	$(call signoff_step,check-flops-fdp_slice,eco-fdp_slice,check-flops-fdp_slice) \
	$(call signoff_step,signoff-fdp_slice-$(ECO_REV),eco-fdp_slice,signoff-fdp_slice-$(ECO_REV)) \
	$(call signoff_step,eco-fdp_top,top eco-views,eco-fdp_top) \
	$(call signoff_step,check-flops-fdp_top,eco-fdp_top,check-flops-fdp_top) \
	$(call signoff_step,signoff-fdp_top-$(ECO_REV),eco-fdp_top,signoff-fdp_top-$(ECO_REV)) \
	$(call signoff_step,own-checks-$(ECO_REV),,own-checks CHECK_REV=$(ECO_REV)) \
	if [ -n "$$failed" ]; then echo "FAIL: signoff, failed steps:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

.PHONY: $(SIGNOFF_RUNS)

# ============================================================================
# Hand-off views
# ============================================================================
# Views, parasitics, constraints and timing reports of both revisions, each
# level's from its final database, which the rules above build: a0 by the
# stages and a1 by the ECO. Everything goes to build/handoff/REV/LEVEL, with
# a manifest a revision. Each Liberty view and each timing report is an
# OpenROAD session with one corner loaded. To take databases as they stand
# in build/, name each of their files old:
#   make handoff -o build/fdp_slice/a0/final.odb -o build/fdp_slice/a0/final.def ...

HANDOFF         = build/handoff
HANDOFF_REVS    = $(ECO_BASE) $(ECO_REV)
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_VIEW_SS = slow
HANDOFF_VIEW_TT = typ
HANDOFF_VIEW_FF = fast

# The a0 databases have rules only while REV is a0
ifneq ($(filter handoff% signoff,$(MAKECMDGOALS)),)
ifneq ($(REV),$(ECO_BASE))
$(error make handoff and make signoff build both revisions and need REV=$(ECO_BASE), not $(REV))
endif
endif

# The top is timed by the slice's hand-off views of its revision
handoff_blocks = $(if $(filter fdp_top,$(2)),$(HANDOFF)/$(1)/fdp_slice/fdp_slice.lef $(HANDOFF)/$(1)/fdp_slice/fdp_slice_$(3).lib)

handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2)/,$(2).gds $(2).lef $(2).v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(HANDOFF_VIEW_$(corner)).lib $(2)_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc $(foreach corner,$(HANDOFF_CORNERS),reports/$(mode)_$(corner).txt)) \
                  reports/pins.txt)

# $(1) is the revision and $(2) the level
define handoff_rules
handoff_$(1)_$(2)_BUILD = $(HANDOFF)/$(1)/$(2)
handoff_$(1)_$(2)_RUN   = env FLOW_DIR=$(CURDIR)/flow FLOW_HOME=$(FLOW_HOME) LEVEL=$(2) FDP_REV=$(1) \
                            BUILD=$(CURDIR)/build/$(2)/$(1) VIEWS=$(CURDIR)/$(HANDOFF)/$(1)/$(2) \
                            SLICE_VIEWS=$(CURDIR)/$(HANDOFF)/$(1)/fdp_slice QT_QPA_PLATFORM=offscreen

$(eval $(call content_stamp,$(HANDOFF)/$(1)/$(2)/stamps/extract,flow/extract.tcl,$(HANDOFF_CORNERS)))
$(eval $(call content_stamp,$(HANDOFF)/$(1)/$(2)/stamps/views,flow/views.tcl flow/libraries.tcl constraints/$(2)_func.sdc constraints/$(2)_common.sdc,))
$(eval $(call content_stamp,$(HANDOFF)/$(1)/$(2)/stamps/pins,scripts/pin_report.tcl,))
$(eval $(call content_stamp,$(HANDOFF)/$(1)/$(2)/stamps/reports,scripts/timing_report.tcl flow/libraries.tcl $(foreach mode,$(HANDOFF_MODES),constraints/$(2)_$(mode).sdc) constraints/$(2)_common.sdc,))

# GDS and netlist as the final stage wrote them
$(HANDOFF)/$(1)/$(2)/$(2).gds: build/$(2)/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2)/$(2).v: build/$(2)/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

# Parasitics at each corner
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)/$(2)_$(corner).spef) &: build/$(2)/$(1)/final.odb $(HANDOFF)/$(1)/$(2)/stamps/extract
	$$(call openroad_stage,handoff_$(1)_$(2),flow/extract.tcl,extract,DATABASE=$(CURDIR)/build/$(2)/$(1)/final.odb CORNERS='$(HANDOFF_CORNERS)')

# Pins by edge and layer
$(HANDOFF)/$(1)/$(2)/reports/pins.txt: build/$(2)/$(1)/final.odb $(HANDOFF)/$(1)/$(2)/stamps/pins
	$$(call openroad_stage,handoff_$(1)_$(2),scripts/pin_report.tcl,pins,DATABASE=$(CURDIR)/build/$(2)/$(1)/final.odb \
	  REPORT=$(CURDIR)/$$@)

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_view_rule,$(1),$(2),$(corner),$(HANDOFF_VIEW_$(corner)))))
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_report_rule,$(1),$(2),$(mode),$(corner)))))

handoff-$(1)-$(2): $(call handoff_files,$(1),$(2))

.PHONY: handoff-$(1)-$(2)
endef

# Abstract and timing view at one corner, from the functional constraints:
# revision, level, corner and view. The abstract comes with the slow view.
define handoff_view_rule
$(if $(filter SS,$(3)),$(HANDOFF)/$(1)/$(2)/$(2).lef) $(HANDOFF)/$(1)/$(2)/$(2)_$(4).lib &: build/$(2)/$(1)/final.odb $(HANDOFF)/$(1)/$(2)/$(2)_$(3).spef $(HANDOFF)/$(1)/$(2)/stamps/views $(call handoff_blocks,$(1),$(2),$(4))
	$$(call openroad_stage,handoff_$(1)_$(2),flow/views.tcl,views_$(4),CORNER=$(3) VIEWS_FROM=final \
	  SDC=$(CURDIR)/constraints/$(2)_func.sdc SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(2)/$(2)_$(3).spef)
endef

# Timing report of one mode at one corner, on the final netlist and that
# corner's parasitics: revision, level, mode and corner. The session at SS
# also writes the mode's constraints as applied.
define handoff_report_rule
$(HANDOFF)/$(1)/$(2)/reports/$(3)_$(4).txt $(if $(filter SS,$(4)),$(HANDOFF)/$(1)/$(2)/$(2)_$(3).sdc) &: $(HANDOFF)/$(1)/$(2)/$(2).v $(HANDOFF)/$(1)/$(2)/$(2)_$(4).spef $(HANDOFF)/$(1)/$(2)/stamps/reports $(call handoff_blocks,$(1),$(2),$(HANDOFF_VIEW_$(4)))
	$$(call openroad_stage,handoff_$(1)_$(2),scripts/timing_report.tcl,report_$(3)_$(4),MODE=$(3) CORNER=$(4) \
	  SDC=$(CURDIR)/constraints/$(2)_$(3).sdc NETLIST=$(CURDIR)/$(HANDOFF)/$(1)/$(2)/$(2).v \
	  SPEF=$(CURDIR)/$(HANDOFF)/$(1)/$(2)/$(2)_$(4).spef REPORT=$(CURDIR)/$(HANDOFF)/$(1)/$(2)/reports/$(3)_$(4).txt \
	  $(if $(filter SS,$(4)),SDC_OUT=$(CURDIR)/$(HANDOFF)/$(1)/$(2)/$(2)_$(3).sdc))
endef

$(foreach rev,$(HANDOFF_REVS),$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(rev),$(level)))))

# Manifest of a revision, written afresh on every run, so that it names the
# commit that the files stand for
define handoff_manifest_rule
$(HANDOFF)/$(1)/manifest.txt: $(foreach level,$(LEVELS),$(call handoff_files,$(1),$(level))) FORCE
	@echo "handoff $(1): manifest"
	sh scripts/manifest.sh $(HANDOFF) $(1) $(foreach level,$(LEVELS),$(call handoff_files,$(1),$(level)))

handoff-$(1): $(HANDOFF)/$(1)/manifest.txt

.PHONY: handoff-$(1)
endef

$(foreach rev,$(HANDOFF_REVS),$(eval $(call handoff_manifest_rule,$(rev))))

handoff: $(foreach rev,$(HANDOFF_REVS),handoff-$(rev))

.PHONY: handoff

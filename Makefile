# Lovebird-LRO implementation

LEVEL ?= lro_slice
NUM_THREADS ?= 8
SLICES ?= 8

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR NUM_THREADS SLICES

# build folder of the levels
BUILD_ROOT ?= build

YOSYS ?= yosys
OPENROAD ?= openroad
OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)
STAMP = flow/stamp.sh

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE synth floorplan place_global place abstract picture ci-place clean-level \
  cts route_global route final gds views clock-report flat-timing route-pictures

# sources per level; the top reads the slice as a black box
COMMON_RTL ?= $(sort $(wildcard rtl/common/*.sv))
SLICE_RTL ?= $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/top/*.sv))
RTL_lro_slice = $(COMMON_RTL) $(SLICE_RTL)
RTL_lro_top = $(COMMON_RTL) $(TOP_RTL) $(SLICE_RTL)

# constraints, with a fallback for bring-up before constraints/ holds the level
SDC_lro_slice ?= $(firstword $(wildcard constraints/lro_slice_func.sdc) build/sdc/lro_slice_func.sdc)
SDC_lro_top ?= $(firstword $(wildcard constraints/lro_top_func.sdc) build/sdc/lro_top_func.sdc)

# kit Liberty unpacked for Yosys and ABC, which read no compressed files
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
SYNTH_LIBS := $(foreach vt,LVT RVT,$(foreach group,AO_$(vt)_SS_nldm_211120 INVBUF_$(vt)_SS_nldm_220122 \
  OA_$(vt)_SS_nldm_211120 SIMPLE_$(vt)_SS_nldm_211120 SEQ_$(vt)_SS_nldm_220123,build/lib/asap7sc7p5t_$(group).lib))

build/lib/%.lib:
	@mkdir -p $(@D)
	if [ -f $(KIT_LIB)/$*.lib.gz ]; then zcat $(KIT_LIB)/$*.lib.gz > $@; else cp $(KIT_LIB)/$*.lib $@; fi

# stage inputs
SETTINGS = flow/$*/settings.tcl
OPENROAD_SETUP = flow/setup.tcl flow/timing.tcl flow/digest.tcl $(SETTINGS)
SLICE_VIEWS = $(BUILD_ROOT)/lro_slice/abstract/lro_slice.lef $(BUILD_ROOT)/lro_slice/abstract/lro_slice_SS.lib \
  $(BUILD_ROOT)/lro_slice/abstract/lro_slice_TT.lib $(BUILD_ROOT)/lro_slice/abstract/lro_slice_FF.lib
SLICE_ROUTED_VIEWS = $(BUILD_ROOT)/lro_slice/views/lro_slice.lef $(BUILD_ROOT)/lro_slice/views/lro_slice_SS.lib \
  $(BUILD_ROOT)/lro_slice/views/lro_slice_TT.lib $(BUILD_ROOT)/lro_slice/views/lro_slice_FF.lib

# synthesis
$(BUILD_ROOT)/%/synth.stamp: FORCE $(SYNTH_LIBS)
	@$(STAMP) $@ flow/synth.tcl flow/abc.script flow/scan_flops.v $(SETTINGS) $(RTL_$*) $(SYNTH_LIBS) \
	  RTL="$(RTL_$*)" $(if $(filter lro_top,$*),SLICES=$(SLICES))

$(BUILD_ROOT)/%/synth.v: $(BUILD_ROOT)/%/synth.stamp
	@mkdir -p $(BUILD_ROOT)/$*/reports $(BUILD_ROOT)/$*/logs
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* RTL_FILES="$(RTL_$*)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  $(YOSYS) -q -l $(BUILD_ROOT)/$*/logs/synth.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" $(BUILD_ROOT)/$*/reports/synth_stat.txt | tail -2

# floorplan, macros, pins, taps and power grid
$(BUILD_ROOT)/lro_top/floorplan.stamp: $(SLICE_ROUTED_VIEWS)
$(BUILD_ROOT)/%/floorplan.stamp: $(BUILD_ROOT)/%/synth.v FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/synth.v flow/floorplan.tcl $(OPENROAD_SETUP) $(wildcard flow/$*/*.tcl) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_ROUTED_VIEWS)) SDC=$(SDC_$*)

$(BUILD_ROOT)/%/floorplan.odb: $(BUILD_ROOT)/%/floorplan.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/floorplan.log flow/floorplan.tcl

# global placement
$(BUILD_ROOT)/%/place_global.stamp: $(BUILD_ROOT)/%/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/floorplan.odb flow/place_global.tcl flow/scan.tcl $(wildcard flow/$*/regions.tcl) \
	  $(OPENROAD_SETUP) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_ROUTED_VIEWS) $(BUILD_ROOT)/lro_slice/reports/scan_chains.txt) \
	  SDC=$(SDC_$*) NUM_THREADS=$(NUM_THREADS)

$(BUILD_ROOT)/%/place_global.odb: $(BUILD_ROOT)/%/place_global.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/place_global.log flow/place_global.tcl

# repair and detailed placement
$(BUILD_ROOT)/%/place.stamp: $(BUILD_ROOT)/%/place_global.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/place_global.odb flow/place.tcl flow/reports.tcl $(OPENROAD_SETUP) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_ROUTED_VIEWS)) SDC=$(SDC_$*) NUM_THREADS=$(NUM_THREADS)

$(BUILD_ROOT)/%/place.odb: $(BUILD_ROOT)/%/place.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/place.log flow/place.tcl

# slice views for the top: abstract LEF and one timing model a corner, each
# in a session of its own, from the constraints without driving cells
$(BUILD_ROOT)/lro_slice/abstract.stamp: $(BUILD_ROOT)/lro_slice/place.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/lro_slice/place.odb flow/abstract.tcl flow/setup.tcl flow/timing.tcl \
	  flow/lro_slice/settings.tcl $(SDC_lro_slice)

$(BUILD_ROOT)/lro_slice/abstract/model.sdc: $(BUILD_ROOT)/lro_slice/abstract.stamp
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_lro_slice) > $@

$(BUILD_ROOT)/lro_slice/abstract/lro_slice_%.lib: $(BUILD_ROOT)/lro_slice/abstract/model.sdc
	LEVEL=lro_slice BUILD=$(BUILD_ROOT)/lro_slice SDC=$< CORNER=$* \
	  $(OPENROAD_RUN) -log $(BUILD_ROOT)/lro_slice/logs/abstract_$*.log flow/abstract.tcl

$(BUILD_ROOT)/lro_slice/abstract/lro_slice.lef: $(BUILD_ROOT)/lro_slice/abstract/lro_slice_SS.lib

# placed picture
$(BUILD_ROOT)/%/place.png: $(BUILD_ROOT)/%/place.odb flow/picture.tcl
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* xvfb-run -a -s "-screen 0 1920x1080x24" $(OPENROAD) -no_init -no_splash -gui -threads $(NUM_THREADS) flow/picture.tcl \
	  > $(BUILD_ROOT)/$*/logs/picture.log 2>&1
	@test -s $@

# stage inputs from the clock tree on, timed at several corners
OPENROAD_CORNERS = flow/corners.tcl flow/timing.tcl flow/hold.tcl flow/digest.tcl $(SETTINGS)

# clock tree, repair at the slow and fast corners, detailed placement
$(BUILD_ROOT)/lro_top/cts.stamp: $(SLICE_ROUTED_VIEWS)
$(BUILD_ROOT)/%/cts.stamp: $(BUILD_ROOT)/%/place.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/place.odb flow/cts.tcl $(if $(filter lro_top,$*),flow/clock_balance.tcl) $(OPENROAD_CORNERS) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_ROUTED_VIEWS)) SDC=$(SDC_$*) NUM_THREADS=$(NUM_THREADS)

$(BUILD_ROOT)/%/cts.odb: $(BUILD_ROOT)/%/cts.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/cts.log flow/cts.tcl

# global route
$(BUILD_ROOT)/%/route_global.stamp: $(BUILD_ROOT)/%/cts.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/cts.odb flow/route_global.tcl $(OPENROAD_CORNERS) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_ROUTED_VIEWS)) SDC=$(SDC_$*) NUM_THREADS=$(NUM_THREADS)

$(BUILD_ROOT)/%/route_global.odb: $(BUILD_ROOT)/%/route_global.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/route_global.log flow/route_global.tcl

# detailed route
$(BUILD_ROOT)/%/route.stamp: $(BUILD_ROOT)/%/route_global.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/route_global.odb flow/route.tcl flow/corners.tcl flow/digest.tcl $(SETTINGS) NUM_THREADS=$(NUM_THREADS)

$(BUILD_ROOT)/%/route.odb: $(BUILD_ROOT)/%/route.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/route.log flow/route.tcl

# Flat timing of the top ahead of its ECO's hold repair, at FF in both modes,
# on the swapped netlist and the routed extraction. It lists the top's
# endpoints within 10 ps of a hold miss, which the ECO delays where flat
# timing reads less than the top's own. Its verdict is not judged here; a run
# that writes no list stops the stage.
ECO_FLAT = $(BUILD_ROOT)/lro_top/eco_flat
ECO_FLAT_TIMING = rm -rf $(ECO_FLAT) && mkdir -p $(ECO_FLAT) && for mode in func shift; do \
	  BUILD_ROOT=$(BUILD_ROOT) FLAT_REPORTS=$(ECO_FLAT) FLAT_PARASITICS=extracted MODE=$$mode CORNER=FF \
	    FLAT_TOP_NETLIST=$(BUILD_ROOT)/lro_top/eco_swapped.v FLAT_TOP_SPEF=$(BUILD_ROOT)/lro_top/eco_before.spef \
	    FLAT_HOLD_LIST=$(ECO_FLAT)/hold_$$mode.txt FLAT_HOLD_LIMIT=10 \
	    $(STA) -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/flat_timing.tcl > $(ECO_FLAT)/flat_$$mode.log 2>&1; \
	  test -f $(ECO_FLAT)/hold_$$mode.txt || { echo "eco: flat timing in $$mode mode listed nothing, see $(ECO_FLAT)/flat_$$mode.log"; exit 1; }; \
	  tail -n 1 $(ECO_FLAT)/flat_$$mode.log; \
	done && cat $(ECO_FLAT)/hold_func.txt $(ECO_FLAT)/hold_shift.txt > $(ECO_FLAT)/hold.txt

FLAT_INPUTS = $(BUILD_ROOT)/lro_slice/final.v $(BUILD_ROOT)/lro_slice/final.spef scripts/flat_timing.tcl \
  $(foreach mode,func shift,constraints/lro_top_$(mode).sdc constraints/lro_slice_$(mode).sdc)

# timing repair on the routed wires, and routing of the changed nets
$(BUILD_ROOT)/%/eco.stamp: $(BUILD_ROOT)/%/route.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/route.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_hold.tcl $(OPENROAD_CORNERS) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_ROUTED_VIEWS) $(FLAT_INPUTS)) SDC=$(SDC_$*) NUM_THREADS=$(NUM_THREADS)

$(BUILD_ROOT)/%/eco.odb: $(BUILD_ROOT)/%/eco.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/eco.log flow/eco.tcl
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/eco_apply.log flow/eco_apply.tcl
	$(if $(filter lro_top,$*),$(ECO_FLAT_TIMING))
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(if $(filter lro_top,$*),ECO_FLAT_HOLD=$(ECO_FLAT)/hold.txt) \
	  $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/eco_hold.log flow/eco_hold.tcl

# fill, final database, DEF, netlist, parasitics and routed timing
$(BUILD_ROOT)/%/final.stamp: $(BUILD_ROOT)/%/eco.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/eco.odb flow/finish.tcl $(OPENROAD_CORNERS) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_ROUTED_VIEWS)) SDC=$(SDC_$*) NUM_THREADS=$(NUM_THREADS)

$(BUILD_ROOT)/%/final.odb: $(BUILD_ROOT)/%/final.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/finish.log flow/finish.tcl

$(BUILD_ROOT)/%/final.def $(BUILD_ROOT)/%/final.v $(BUILD_ROOT)/%/final.spef: $(BUILD_ROOT)/%/final.odb
	@test -s $@

# The KLayout technology finds its LEFs relative to the DEF's folder, so
# each level gets a copy of it that lists them from there.
STREAM_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach name,fakeram_256x128 fakeram_256x64 fakeram7_256x32 fakeram7_64x28,$(PLATFORM_DIR)/lef/$(name).lef) \
  $(if $(filter lro_top,$*),$(BUILD_ROOT)/lro_slice/views/lro_slice.lef)
STREAM_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(if $(filter lro_top,$*),$(BUILD_ROOT)/lro_slice/final.gds)

$(BUILD_ROOT)/%/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(STREAM_LEFS) --reference-dir $(@D)

# GDS from the DEF and the kit's cell layouts; the SRAMs have no layout and stay empty
$(BUILD_ROOT)/%/final.gds: $(BUILD_ROOT)/%/final.def $(BUILD_ROOT)/%/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=$< -rd in_files="$(STREAM_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(BUILD_ROOT)/$*/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_ROOT)/$*/logs/gds.log 2>&1 || (tail $(BUILD_ROOT)/$*/logs/gds.log; rm -f $@; false)
	@grep -E "ERROR|WARN" $(BUILD_ROOT)/$*/logs/gds.log | head -20 || true

# routed slice views for the top, each corner in a session of its own, from
# the constraints without driving cells
$(BUILD_ROOT)/lro_slice/views.stamp: $(BUILD_ROOT)/lro_slice/final.spef FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/lro_slice/final.odb $(BUILD_ROOT)/lro_slice/final.spef flow/views.tcl flow/setup.tcl \
	  flow/lro_slice/settings.tcl $(SDC_lro_slice)

$(BUILD_ROOT)/lro_slice/views/model.sdc: $(BUILD_ROOT)/lro_slice/views.stamp
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_lro_slice) > $@

$(BUILD_ROOT)/lro_slice/views/lro_slice_%.lib: $(BUILD_ROOT)/lro_slice/views/model.sdc
	LEVEL=lro_slice BUILD=$(BUILD_ROOT)/lro_slice SDC=$< CORNER=$* \
	  $(OPENROAD_RUN) -log $(BUILD_ROOT)/lro_slice/logs/views_$*.log flow/views.tcl

$(BUILD_ROOT)/lro_slice/views/lro_slice.lef: $(BUILD_ROOT)/lro_slice/views/lro_slice_SS.lib

# clock tree figures at each corner, for the tree stage or the final database
CLOCK_STAGE ?= final
clock-report: $(BUILD_ROOT)/$(LEVEL)/$(CLOCK_STAGE).odb
	for corner in SS TT FF; do \
	  LEVEL=$(LEVEL) BUILD=$(BUILD_ROOT)/$(LEVEL) SDC=$(SDC_$(LEVEL)) STAGE=$(CLOCK_STAGE) CORNERS=$$corner \
	    $(OPENROAD_RUN) -log $(BUILD_ROOT)/$(LEVEL)/logs/clock_$(CLOCK_STAGE)_$$corner.log scripts/clock_report.tcl > /dev/null || exit 1; \
	  cat $(BUILD_ROOT)/$(LEVEL)/reports/clock_$(CLOCK_STAGE)_$$corner.txt; \
	done

# flat timing of the top with every slice on both levels' extracted parasitics,
# one sta session for each mode and corner
STA ?= sta
FLAT_REPORTS ?= $(BUILD_ROOT)/lro_top/reports
FLAT_LOGS ?= $(BUILD_ROOT)/lro_top/logs
flat-timing: $(foreach level,lro_slice lro_top,$(BUILD_ROOT)/$(level)/final.v $(BUILD_ROOT)/$(level)/final.spef)
	@mkdir -p $(FLAT_REPORTS) $(FLAT_LOGS)
	@failed=0; \
	for mode in func shift; do for corner in SS FF; do \
	  log=$(FLAT_LOGS)/flat_$${mode}_$$corner.log; \
	  BUILD_ROOT=$(BUILD_ROOT) FLAT_REPORTS=$(FLAT_REPORTS) FLAT_PARASITICS=extracted MODE=$$mode CORNER=$$corner \
	    $(STA) -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	  grep -E "^flat $$mode $$corner: (PASS|FAIL) " $$log || { echo "flat $$mode $$corner: FAIL without a summary, log $$log"; failed=1; }; \
	done; done; \
	exit $$failed

# layout checks of both routed levels; every report is written before a failure stops make
.PHONY: layout-checks
layout-checks: $(BUILD_ROOT)/lro_slice/final.odb $(BUILD_ROOT)/lro_top/final.odb
	status=0; for level in lro_slice lro_top; do \
	  mkdir -p $(BUILD_ROOT)/$$level/reports; \
	  DATABASE=$(BUILD_ROOT)/$$level/final.odb LEVEL=$$level STAGE=routed $(OPENROAD_RUN) scripts/check_floorplan.tcl \
	    > $(BUILD_ROOT)/$$level/reports/layout_checks.txt 2>&1 || status=1; \
	  cat $(BUILD_ROOT)/$$level/reports/layout_checks.txt; \
	done; exit $$status

# Cell counts of both routed levels by origin, against the cell budget, and the
# hold cells of LEVEL by the endpoint that they serve. Their inputs are checked
# here and not named as prerequisites, so that neither target can rebuild a
# stage of the build that it reads.
.PHONY: cell-counts hold-cells
cell-counts: FORCE
	@for file in $(BUILD_ROOT)/lro_slice/final.odb $(BUILD_ROOT)/lro_top/final.odb; do \
	  test -f $$file || { echo "cell counts: FAIL, no $$file"; exit 1; }; \
	done
	BUILD_ROOT=$(BUILD_ROOT) $(OPENROAD_RUN) scripts/cell_counts.tcl

hold-cells: FORCE
	@for file in $(BUILD_ROOT)/$(LEVEL)/final.odb $(if $(filter lro_top,$(LEVEL)),$(BUILD_ROOT)/lro_slice/views/lro_slice_FF.lib); do \
	  test -f $$file || { echo "hold cells: FAIL, no $$file"; exit 1; }; \
	done
	LEVEL=$(LEVEL) BUILD_ROOT=$(BUILD_ROOT) $(OPENROAD_RUN) scripts/hold_cells.tcl

# Hold slack of LEVEL's endpoints at FF at the tree stage, at global route, on
# the flow's routed extraction and on sign-off's, with the move of each class
# from one to the next. It reads the level's sign-off run.
.PHONY: hold-shift
hold-shift: FORCE
	LEVEL=$(LEVEL) BUILD=$(BUILD_ROOT)/$(LEVEL) $(if $(filter lro_top,$(LEVEL)),SLICES=$(SLICES)) \
	  $(OPENROAD_RUN) scripts/hold_shift.tcl

# bump feed points for the top's sign-off, from the M9 straps of its grid
.PHONY: bump-sources
bump-sources: $(BUILD_ROOT)/lro_top/floorplan.odb
	DATABASE=$< OUTPUT=signoff/lro_top.bumps.toml $(OPENROAD_RUN) scripts/bump_sources.tcl

# congestion after global route, and the routed layout
ROUTE_PICTURE = LEVEL=$* BUILD=$(BUILD_ROOT)/$* STAGE=$(basename $(@F)) xvfb-run -a -s "-screen 0 1920x1080x24" \
  $(OPENROAD) -no_init -no_splash -gui -threads $(NUM_THREADS) flow/route_picture.tcl > $(BUILD_ROOT)/$*/logs/picture_$(basename $(@F)).log 2>&1

$(BUILD_ROOT)/%/route_global.png: $(BUILD_ROOT)/%/route_global.odb flow/route_picture.tcl
	$(ROUTE_PICTURE)
	@test -s $@

$(BUILD_ROOT)/%/final.png: $(BUILD_ROOT)/%/final.odb flow/route_picture.tcl
	$(ROUTE_PICTURE)
	@test -s $@

# checks for continuous integration, on the global placement
ci-place: $(BUILD_ROOT)/$(LEVEL)/place_global.odb
	LEVEL=$(LEVEL) BUILD=$(BUILD_ROOT)/$(LEVEL) SDC=$(SDC_$(LEVEL)) \
	  $(OPENROAD_RUN) -log $(BUILD_ROOT)/$(LEVEL)/logs/ci_checks.log flow/ci_checks.tcl

# stage targets for LEVEL
synth: $(BUILD_ROOT)/$(LEVEL)/synth.v
floorplan: $(BUILD_ROOT)/$(LEVEL)/floorplan.odb
place_global: $(BUILD_ROOT)/$(LEVEL)/place_global.odb
place: $(BUILD_ROOT)/$(LEVEL)/place.odb
abstract: $(SLICE_VIEWS)
picture: $(BUILD_ROOT)/$(LEVEL)/place.png
cts: $(BUILD_ROOT)/$(LEVEL)/cts.odb
route_global: $(BUILD_ROOT)/$(LEVEL)/route_global.odb
route: $(BUILD_ROOT)/$(LEVEL)/route.odb
eco: $(BUILD_ROOT)/$(LEVEL)/eco.odb
final: $(BUILD_ROOT)/$(LEVEL)/final.odb
gds: $(BUILD_ROOT)/$(LEVEL)/final.gds
views: $(BUILD_ROOT)/lro_slice/views/lro_slice.lef $(foreach corner,SS TT FF,$(BUILD_ROOT)/lro_slice/views/lro_slice_$(corner).lib)
route-pictures: $(BUILD_ROOT)/$(LEVEL)/route_global.png $(BUILD_ROOT)/$(LEVEL)/final.png

clean-level:
	rm -rf $(BUILD_ROOT)/$(LEVEL)

# test command of continuous integration
.PHONY: test
test:
	bash scripts/run_tests.sh

# reduced layout pictures for the run records
.PHONY: runs-pictures
runs-pictures: $(BUILD_ROOT)/lro_slice/place.png $(BUILD_ROOT)/lro_top/place.png
	convert $(BUILD_ROOT)/lro_slice/place.png -resize 600x -colors 64 runs/lro_slice_place.png
	convert $(BUILD_ROOT)/lro_top/place.png -resize 1200x -colors 64 runs/lro_top_place.png

# four-state reset simulation in Icarus Verilog
.PHONY: four-state
four-state:
	bash scripts/four_state.sh

# reduced routed pictures of both levels for the run records
.PHONY: runs-route-pictures
runs-route-pictures: $(BUILD_ROOT)/lro_slice/final.png $(BUILD_ROOT)/lro_top/final.png
	convert $(BUILD_ROOT)/lro_slice/final.png -resize 600x -colors 64 runs/lro_slice_route.png
	convert $(BUILD_ROOT)/lro_top/final.png -resize 1200x -colors 64 runs/lro_top_route.png

# idle and partial-load power ratios on the routed netlists, and the check of
# the ratio script against spoiled reports of the last run
.PHONY: power-ratio power-ratio-selftest
power-ratio:
	BUILD_ROOT=$(BUILD_ROOT) POWER_THREADS=3 bash scripts/power_ratio.sh

power-ratio-selftest:
	BUILD_ROOT=$(BUILD_ROOT) bash scripts/power_ratio.sh selftest

# power of the whole workload run, its mass-expiry window and the full-load
# window on the routed netlists, one method for all three
.PHONY: power-windows
power-windows:
	BUILD_ROOT=$(BUILD_ROOT) POWER_THREADS=3 bash scripts/power_windows.sh

# proof of the shift-mode reset exception on the top's netlist, and its
# failure in functional mode
.PHONY: reset-bypass
reset-bypass:
	BUILD_ROOT=$(BUILD_ROOT) $(STA) -no_splash -exit scripts/reset_bypass.tcl
	! BUILD_ROOT=$(BUILD_ROOT) TEST_MODE=0 $(STA) -no_splash -exit scripts/reset_bypass.tcl > $(BUILD_ROOT)/lro_top/logs/reset_bypass_func.log 2>&1
	@grep -q "reset bypass: FAIL" $(BUILD_ROOT)/lro_top/logs/reset_bypass_func.log
	@echo "reset bypass: functional mode fails, as it must ($(BUILD_ROOT)/lro_top/logs/reset_bypass_func.log)"

# IR map at 1.25 times the workload power from the sign-off's voltage files,
# and its check against spoiled inputs; IR_PICTURE=runs/lro_top_ir_map.png
# also writes the picture of the top's rails for the documents
.PHONY: ir-map ir-map-selftest
ir-map:
	python3 scripts/ir_map.py --signoff $(BUILD_ROOT)/signoff --out $(BUILD_ROOT)/ir_map $(if $(IR_PICTURE),--picture $(IR_PICTURE))

ir-map-selftest:
	python3 tests/cases/ir_map_cases.py --out $(BUILD_ROOT)/ir_map/selftest

# routed top views for the chip, each corner in a session of its own, from
# the constraints without driving cells, as for the slice
$(BUILD_ROOT)/lro_top/views.stamp: $(BUILD_ROOT)/lro_top/final.spef FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/lro_top/final.odb $(BUILD_ROOT)/lro_top/final.spef flow/top_views.tcl flow/setup.tcl \
	  flow/lro_top/settings.tcl $(SDC_lro_top) $(SLICE_ROUTED_VIEWS)

$(BUILD_ROOT)/lro_top/views/model.sdc: $(BUILD_ROOT)/lro_top/views.stamp
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_lro_top) > $@

$(BUILD_ROOT)/lro_top/views/lro_top_%.lib: $(BUILD_ROOT)/lro_top/views/model.sdc
	LEVEL=lro_top BUILD=$(BUILD_ROOT)/lro_top SDC=$< CORNER=$* \
	  $(OPENROAD_RUN) -log $(BUILD_ROOT)/lro_top/logs/views_$*.log flow/top_views.tcl

$(BUILD_ROOT)/lro_top/views/lro_top.lef: $(BUILD_ROOT)/lro_top/views/lro_top_SS.lib

.PHONY: top-views
top-views: $(BUILD_ROOT)/lro_top/views/lro_top.lef $(foreach corner,SS TT FF,$(BUILD_ROOT)/lro_top/views/lro_top_$(corner).lib)

# hand-off views of both levels with their manifest
HANDOFF_INPUTS = $(foreach level,lro_slice lro_top,$(BUILD_ROOT)/$(level)/final.gds $(BUILD_ROOT)/$(level)/final.v \
  $(BUILD_ROOT)/$(level)/final.spef $(BUILD_ROOT)/$(level)/views/$(level).lef \
  $(foreach corner,SS TT FF,$(BUILD_ROOT)/$(level)/views/$(level)_$(corner).lib))

.PHONY: handoff
handoff: $(HANDOFF_INPUTS)
	BUILD_ROOT=$(BUILD_ROOT) bash scripts/handoff.sh

# scan shift through every chain of a routed level
SCAN_STAGE ?= final
.PHONY: scan-shift
scan-shift: $(BUILD_ROOT)/$(LEVEL)/$(SCAN_STAGE).odb $(if $(filter lro_top,$(LEVEL)),$(BUILD_ROOT)/lro_slice/$(SCAN_STAGE).odb)
	SCAN_STAGE=$(SCAN_STAGE) tclsh scripts/scan_shift.tcl $(LEVEL) $(BUILD_ROOT)

# Rebuild both levels to GDS, sign them off and run the project's own checks,
# going on past a failure. Under make -n the script lists its steps.
RECORD ?= 0
RELEASE ?= 0
.PHONY: signoff
signoff:
	+BUILD_ROOT=$(BUILD_ROOT) NUM_THREADS=$(NUM_THREADS) RECORD=$(RECORD) RELEASE=$(RELEASE) MAKE="$(MAKE)" \
	  DRY_RUN=$(findstring n,$(firstword -$(MAKEFLAGS))) bash scripts/signoff_all.sh

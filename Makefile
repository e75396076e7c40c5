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
.PHONY: FORCE synth floorplan place_global place abstract picture ci-place clean-level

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
OPENROAD_SETUP = flow/setup.tcl flow/timing.tcl $(SETTINGS)
SLICE_VIEWS = $(BUILD_ROOT)/lro_slice/abstract/lro_slice.lef $(BUILD_ROOT)/lro_slice/abstract/lro_slice_SS.lib \
  $(BUILD_ROOT)/lro_slice/abstract/lro_slice_TT.lib $(BUILD_ROOT)/lro_slice/abstract/lro_slice_FF.lib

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
$(BUILD_ROOT)/lro_top/floorplan.stamp: $(SLICE_VIEWS)
$(BUILD_ROOT)/%/floorplan.stamp: $(BUILD_ROOT)/%/synth.v FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/synth.v flow/floorplan.tcl $(OPENROAD_SETUP) $(wildcard flow/$*/*.tcl) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_VIEWS)) SDC=$(SDC_$*)

$(BUILD_ROOT)/%/floorplan.odb: $(BUILD_ROOT)/%/floorplan.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/floorplan.log flow/floorplan.tcl

# global placement
$(BUILD_ROOT)/%/place_global.stamp: $(BUILD_ROOT)/%/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/floorplan.odb flow/place_global.tcl flow/scan.tcl $(OPENROAD_SETUP) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_VIEWS) $(BUILD_ROOT)/lro_slice/reports/scan_chains.txt) \
	  SDC=$(SDC_$*) NUM_THREADS=$(NUM_THREADS)

$(BUILD_ROOT)/%/place_global.odb: $(BUILD_ROOT)/%/place_global.stamp
	LEVEL=$* BUILD=$(BUILD_ROOT)/$* SDC=$(SDC_$*) $(OPENROAD_RUN) -log $(BUILD_ROOT)/$*/logs/place_global.log flow/place_global.tcl

# repair and detailed placement
$(BUILD_ROOT)/%/place.stamp: $(BUILD_ROOT)/%/place_global.odb FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/$*/place_global.odb flow/place.tcl flow/reports.tcl $(OPENROAD_SETUP) $(SDC_$*) \
	  $(if $(filter lro_top,$*),$(SLICE_VIEWS)) SDC=$(SDC_$*) NUM_THREADS=$(NUM_THREADS)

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

# ECO 1: non-IP headers hashed over their MAC addresses

ECO1 = $(BUILD_ROOT)/lro_top_eco1
ECO1_SOURCES = $(ECO1)/src
ECO1_PATCHES = eco/rtl.patch eco/tb.patch
ECO1_RTL_lro_top = $(patsubst %,$(ECO1_SOURCES)/%,$(RTL_lro_top))

.PHONY: eco1-sources eco1-synth

# patch copies of the locked RTL and bench, never the files themselves
$(ECO1)/sources.stamp: FORCE
	@$(STAMP) $@ $(ECO1_PATCHES) $(sort $(wildcard rtl/*/*.sv tb/*.sv tb/*.txt))

$(ECO1_SOURCES)/patched: $(ECO1)/sources.stamp
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	for patch_file in $(ECO1_PATCHES); do [ -s $$patch_file ] || continue; patch -p1 --no-backup-if-mismatch -d $(ECO1_SOURCES) < $$patch_file || exit 1; done
	touch $@

eco1-sources: $(ECO1_SOURCES)/patched

# patched RTL through the frozen synthesis script, the equivalence reference only
$(ECO1)/synth.stamp: $(ECO1_SOURCES)/patched FORCE $(SYNTH_LIBS)
	@$(STAMP) $@ flow/synth.tcl flow/abc.script flow/scan_flops.v flow/lro_top/settings.tcl $(ECO1_RTL_lro_top) \
	  $(SYNTH_LIBS) RTL="$(RTL_lro_top)" SLICES=$(SLICES)

$(ECO1)/synth/synth.v: $(ECO1)/synth.stamp
	@mkdir -p $(ECO1)/synth/reports $(ECO1)/synth/logs
	LEVEL=lro_top BUILD=$(ECO1)/synth RTL_FILES="$(ECO1_RTL_lro_top)" SYNTH_LIBS="$(SYNTH_LIBS)" \
	  $(YOSYS) -q -l $(ECO1)/synth/logs/synth.log -c flow/synth.tcl
	@grep -E "Number of cells|Chip area" $(ECO1)/synth/reports/synth_stat.txt | tail -2

eco1-synth: $(ECO1)/synth/synth.v

# the EtherType decode, mapped by Yosys for the ECO script
$(ECO1)/decode.stamp: FORCE $(SYNTH_LIBS)
	@$(STAMP) $@ eco/eco1_decode.v eco/eco1_decode.tcl $(SYNTH_LIBS)

$(ECO1)/decode.v: $(ECO1)/decode.stamp
	@mkdir -p $(ECO1)/logs
	BUILD=$(ECO1) SYNTH_LIBS="$(filter-out %SEQ_LVT_SS_nldm_220123.lib %SEQ_RVT_SS_nldm_220123.lib,$(SYNTH_LIBS))" \
	  $(YOSYS) -q -l $(ECO1)/logs/decode.log -c eco/eco1_decode.tcl
	@grep -E "cells$$" $(ECO1)/decode_stat.txt

# The ECO on the frozen top's final database: new cells, legalized with every
# start cell locked, and their nets routed
ECO1_RUN = LEVEL=lro_top BUILD=$(ECO1) SDC=$(SDC_lro_top)

$(ECO1)/route.stamp: $(BUILD_ROOT)/lro_top/final.odb $(ECO1)/decode.v FORCE
	@$(STAMP) $@ $(BUILD_ROOT)/lro_top/final.odb $(ECO1)/decode.v eco/eco1.tcl flow/corners.tcl flow/digest.tcl \
	  flow/lro_top/settings.tcl $(SLICE_ROUTED_VIEWS) NUM_THREADS=$(NUM_THREADS)

$(ECO1)/route.odb: $(ECO1)/route.stamp
	@mkdir -p $(ECO1)/reports $(ECO1)/logs
	$(ECO1_RUN) ECO_START=$(BUILD_ROOT)/lro_top/final.odb $(OPENROAD_RUN) -log $(ECO1)/logs/eco1.log eco/eco1.tcl

# the frozen flow's timing repair in place, with flat hold of the ECO's netlist
ECO1_FLAT = $(ECO1)/eco_flat
$(ECO1)/eco.stamp: $(ECO1)/route.odb FORCE
	@$(STAMP) $@ $(ECO1)/route.odb flow/eco.tcl flow/eco_apply.tcl flow/eco_hold.tcl flow/corners.tcl flow/timing.tcl \
	  flow/hold.tcl flow/digest.tcl flow/lro_top/settings.tcl $(SDC_lro_top) $(SLICE_ROUTED_VIEWS) $(FLAT_INPUTS) \
	  NUM_THREADS=$(NUM_THREADS)

$(ECO1)/eco.odb: $(ECO1)/eco.stamp
	$(ECO1_RUN) $(OPENROAD_RUN) -log $(ECO1)/logs/eco.log flow/eco.tcl
	$(ECO1_RUN) $(OPENROAD_RUN) -log $(ECO1)/logs/eco_apply.log flow/eco_apply.tcl
	rm -rf $(ECO1_FLAT) && mkdir -p $(ECO1_FLAT) && for mode in func shift; do \
	  BUILD_ROOT=$(BUILD_ROOT) FLAT_REPORTS=$(ECO1_FLAT) FLAT_PARASITICS=extracted MODE=$$mode CORNER=FF \
	    FLAT_TOP_NETLIST=$(ECO1)/eco_swapped.v FLAT_TOP_SPEF=$(ECO1)/eco_before.spef \
	    FLAT_HOLD_LIST=$(ECO1_FLAT)/hold_$$mode.txt FLAT_HOLD_LIMIT=10 \
	    $(STA) -no_init -no_splash -exit -threads $(NUM_THREADS) scripts/flat_timing.tcl > $(ECO1_FLAT)/flat_$$mode.log 2>&1; \
	  test -f $(ECO1_FLAT)/hold_$$mode.txt || { echo "eco1: flat timing in $$mode mode listed nothing, see $(ECO1_FLAT)/flat_$$mode.log"; exit 1; }; \
	  tail -n 1 $(ECO1_FLAT)/flat_$$mode.log; \
	done && cat $(ECO1_FLAT)/hold_func.txt $(ECO1_FLAT)/hold_shift.txt > $(ECO1_FLAT)/hold.txt
	$(ECO1_RUN) ECO_FLAT_HOLD=$(ECO1_FLAT)/hold.txt $(OPENROAD_RUN) -log $(ECO1)/logs/eco_hold.log flow/eco_hold.tcl

# fill, final database, DEF, netlist, parasitics and GDS by the frozen scripts
$(ECO1)/final.stamp: $(ECO1)/eco.odb FORCE
	@$(STAMP) $@ $(ECO1)/eco.odb flow/finish.tcl flow/corners.tcl flow/timing.tcl flow/hold.tcl flow/digest.tcl \
	  flow/lro_top/settings.tcl $(SDC_lro_top) $(SLICE_ROUTED_VIEWS) NUM_THREADS=$(NUM_THREADS)

$(ECO1)/final.odb: $(ECO1)/final.stamp
	$(ECO1_RUN) $(OPENROAD_RUN) -log $(ECO1)/logs/finish.log flow/finish.tcl

$(ECO1)/final.def $(ECO1)/final.v $(ECO1)/final.spef: $(ECO1)/final.odb
	@test -s $@

$(ECO1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(filter-out $(BUILD_ROOT)/lro_slice/%,$(STREAM_LEFS)) $(BUILD_ROOT)/lro_slice/views/lro_slice.lef \
	  --reference-dir $(@D)

$(ECO1)/final.gds: $(ECO1)/final.def $(ECO1)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=lro_top -rd in_def=$< \
	  -rd in_files="$(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(BUILD_ROOT)/lro_slice/final.gds" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(ECO1)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO1)/logs/gds.log 2>&1 || (tail $(ECO1)/logs/gds.log; rm -f $@; false)

.PHONY: eco1 eco1-route
eco1-route: $(ECO1)/route.odb
eco1: $(ECO1)/final.gds $(ECO1)/synth/synth.v

# routed views of the ECO'd top for the chip, by the frozen views script
$(ECO1)/views.stamp: $(ECO1)/final.spef FORCE
	@$(STAMP) $@ $(ECO1)/final.odb $(ECO1)/final.spef flow/top_views.tcl flow/setup.tcl \
	  flow/lro_top/settings.tcl $(SDC_lro_top) $(SLICE_ROUTED_VIEWS)

$(ECO1)/views/model.sdc: $(ECO1)/views.stamp
	@mkdir -p $(@D)
	grep -v set_driving_cell $(SDC_lro_top) > $@

$(ECO1)/views/lro_top_%.lib: $(ECO1)/views/model.sdc
	LEVEL=lro_top BUILD=$(ECO1) SDC=$< CORNER=$* \
	  $(OPENROAD_RUN) -log $(ECO1)/logs/views_$*.log flow/top_views.tcl

$(ECO1)/views/lro_top.lef: $(ECO1)/views/lro_top_SS.lib

# The project's checks and views of the top, each run on the ECO'd top by the
# frozen top's target, with its results in the ECO's folder; make -k
# eco1-checks goes on past a failed check. Hold shift reads the repair stages
# of a built level and stays with the frozen top.
ECO1_TOP = TOP_DIR=$(ECO1) TOP_START=$(BUILD_ROOT)/lro_top TOP_DESIGN=designs/lro_top_eco1.json \
  TOP_SIGNOFF=$(BUILD_ROOT)/signoff/lro_top_eco1 TOP_SOURCES=$(ECO1_SOURCES)
ECO1_CHECKS = flat-timing layout-checks cell-counts hold-cells scan-shift four-state power-ratio power-windows \
  reset-bypass ir-map
.PHONY: eco1-checks eco1-top-views $(addprefix eco1-,$(ECO1_CHECKS))
$(addprefix eco1-,$(ECO1_CHECKS) top-views): eco1-%:
	+$(MAKE) --no-print-directory $* LEVEL=lro_top SCAN_STAGE=final $(ECO1_TOP)

eco1-four-state: $(ECO1_SOURCES)/patched
eco1-checks: $(addprefix eco1-,$(ECO1_CHECKS))

# Measure the non-IP header rate of the frozen RTL, with the patched bench hashing
# non-IP headers over zeros as release 1.1 does.
.PHONY: eco1-before
eco1-before: $(ECO1_SOURCES)/patched
	BUILD_ROOT=$(BUILD_ROOT) NUM_THREADS=$(NUM_THREADS) bash scripts/non_ip_before.sh

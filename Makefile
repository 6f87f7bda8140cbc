# ==============================================================================
# Makefile  Flow and checks of the huge-page engine
# ==============================================================================

LEVEL       ?= hpe_mover
REV         ?= base
NUM_THREADS ?= 4

export LEVEL REV NUM_THREADS

BUILD  := build/$(LEVEL)-$(REV)
STAMPS := $(BUILD)/stamps
LOGS   := $(BUILD)/logs

PYTHON     ?= python3
YOSYS      := yosys
OPENROAD   := openroad -no_init -no_splash -exit
ODB_PYTHON := openroad -no_init -no_splash -python -exit

.PHONY: synth floorplan pdn place stitch cts route eco final views bench early own own-hpe_mover own-hpe reset-check gate-idle-check own-selftests clean-level FORCE
.DELETE_ON_ERROR:
FORCE:

# ------------------------------------------------------------------------------
# Stage inputs
# ------------------------------------------------------------------------------

# Settings that change a stage's result go into its hash, beside its files
CORE_PERIOD_PS := 1000
export CORE_PERIOD_PS

TOOL_VERSIONS = "$$($(YOSYS) -V)" "$$(openroad -version 2>&1 | tail -n 1)"

PLATFORM_FILES = flow/platform.tcl
SDC_FILES      = constraints/$(LEVEL).sdc constraints/common.tcl

# The top reads the mover's abstract and timing views from the mover's run
BLOCK_VIEWS = $$(ls build/hpe_mover-$(REV)/hpe_mover*.lef build/hpe_mover-$(REV)/hpe_mover_*.lib 2>/dev/null)
ifneq ($(LEVEL),hpe)
BLOCK_VIEWS =
endif

# ------------------------------------------------------------------------------
# Revision sources
# ------------------------------------------------------------------------------

ifeq ($(REV),final)
RTL_DIR := build/rtl-final/rtl
RTL_READY := build/rtl-final/patched
else
RTL_DIR := rtl
RTL_READY :=
endif
export RTL_DIR

# The final revision is the base RTL with the ECO patches of eco/final applied
# to a copy, in the order of their names
FINAL_PATCHES = $$(ls eco/final/*.patch 2>/dev/null | sort)

build/rtl-final/patched: build/rtl-final/stamp
	rm -rf build/rtl-final/rtl build/rtl-final/tb
	mkdir -p build/rtl-final
	cp -r rtl tb build/rtl-final/
	test -n "$(FINAL_PATCHES)" || { echo "eco/final holds no patch: the final revision cannot be built"; exit 1; }
	for patch in $(FINAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -d build/rtl-final -p1 --batch --forward < $$patch || exit 1; \
	done
	touch $@

build/rtl-final/stamp: FORCE
	$(PYTHON) flow/stamp.py $@ --files rtl/*.sv tb/*.sv $(FINAL_PATCHES)

# ------------------------------------------------------------------------------
# 1 Synthesis
# ------------------------------------------------------------------------------

synth: $(BUILD)/1_synth.v

$(STAMPS)/synth: $(RTL_READY) FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files flow/synth.tcl $(PLATFORM_FILES) $(RTL_DIR)/*.sv $(BLOCK_VIEWS) \
	  --settings LEVEL=$(LEVEL) REV=$(REV) CORE_PERIOD_PS=$(CORE_PERIOD_PS) $(TOOL_VERSIONS)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	mkdir -p $(LOGS)
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl
	cat $(BUILD)/reports/synth_summary.txt

# ------------------------------------------------------------------------------
# 2 Floorplan, scan flops, macros and pins
# ------------------------------------------------------------------------------

floorplan: $(BUILD)/2_floorplan.odb

FLOORPLAN_FILES = flow/floorplan.tcl flow/$(LEVEL).cfg flow/level_settings.py \
                  flow/scan_replace.py flow/place_macros.py flow/place_pins.py

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files $(BUILD)/1_synth.v $(FLOORPLAN_FILES) $(PLATFORM_FILES) $(SDC_FILES) $(BLOCK_VIEWS) \
	  --settings NUM_THREADS=$(NUM_THREADS) $(TOOL_VERSIONS)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log flow/floorplan.tcl
	$(ODB_PYTHON) flow/scan_replace.py $(BUILD)/2_1_floorplan.odb $(BUILD)/2_2_scan.odb > $(LOGS)/2_2_scan.log
	$(ODB_PYTHON) flow/place_macros.py $(BUILD)/2_2_scan.odb $(BUILD)/2_3_macros.odb > $(LOGS)/2_3_macros.log
	$(ODB_PYTHON) flow/place_pins.py $(BUILD)/2_3_macros.odb $@ > $(LOGS)/2_4_pins.log

# ------------------------------------------------------------------------------
# 3 Power grid
# ------------------------------------------------------------------------------

pdn: $(BUILD)/3_pdn.odb

$(STAMPS)/pdn: $(BUILD)/2_floorplan.odb FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files $(BUILD)/2_floorplan.odb flow/pdn.tcl flow/$(LEVEL).cfg $(PLATFORM_FILES) \
	  --settings NUM_THREADS=$(NUM_THREADS) $(TOOL_VERSIONS)

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/pdn.tcl

# ------------------------------------------------------------------------------
# 4 Placement
# ------------------------------------------------------------------------------

place: $(BUILD)/4_place.odb

$(STAMPS)/place: $(BUILD)/3_pdn.odb FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files $(BUILD)/3_pdn.odb flow/place.tcl flow/check_stage.tcl flow/wire_rc.tcl flow/$(LEVEL).cfg \
	          $(PLATFORM_FILES) $(SDC_FILES) $(BLOCK_VIEWS) \
	  --settings NUM_THREADS=$(NUM_THREADS) $(TOOL_VERSIONS)

$(BUILD)/4_place.odb: $(STAMPS)/place
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/4_place.log flow/place.tcl
	$(OPENROAD) -log $(LOGS)/4_check.log flow/check_stage.tcl || { mv $@ $(BUILD)/4_place_failed.odb; exit 1; }

# ------------------------------------------------------------------------------
# 4 Scan chains
# ------------------------------------------------------------------------------

# The chains are stitched on the placed database. The stitch adds no cell and
# moves none, and the clock tree stage legalizes again after its repair.
stitch: $(BUILD)/4_stitch.odb

$(STAMPS)/stitch: $(BUILD)/4_place.odb FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files $(BUILD)/4_place.odb flow/scan_stitch.py \
	  --settings $(TOOL_VERSIONS)

$(BUILD)/4_stitch.odb: $(STAMPS)/stitch
	mkdir -p $(LOGS)
	$(ODB_PYTHON) flow/scan_stitch.py $(BUILD)/4_place.odb $@ $(BUILD)/scan_chains.json > $(LOGS)/4_stitch.log

# ------------------------------------------------------------------------------
# 5 Clock tree
# ------------------------------------------------------------------------------

cts: $(BUILD)/5_cts.odb

# The top reorders its chains by clock leaf after the tree
CTS_LEVEL_FILES =
ifeq ($(LEVEL),hpe)
CTS_LEVEL_FILES = flow/scan_reorder.tcl flow/scan_reorder.py flow/level_settings.py flow/hpe_buffers.tcl
endif

$(STAMPS)/cts: $(BUILD)/4_stitch.odb FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files $(BUILD)/4_stitch.odb flow/cts.tcl $(wildcard flow/cts_$(LEVEL).tcl) flow/wire_rc.tcl flow/$(LEVEL).cfg \
	          $(CTS_LEVEL_FILES) $(PLATFORM_FILES) $(SDC_FILES) $(BLOCK_VIEWS) \
	  --settings NUM_THREADS=$(NUM_THREADS) $(TOOL_VERSIONS)

# A level that reorders its chains after the tree records the new order,
# traced again from the database
$(BUILD)/5_cts.odb: $(STAMPS)/cts
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/cts.tcl
	$(ODB_PYTHON) flow/scan_reorder.py $@ $(BUILD)/scan_chains.json > $(LOGS)/5_scan_chains.log || { mv $@ $(BUILD)/5_cts_failed.odb; exit 1; }

# ------------------------------------------------------------------------------
# 6 Routing and the last repairs
# ------------------------------------------------------------------------------

route: $(BUILD)/6_route.odb

$(STAMPS)/route: $(BUILD)/5_cts.odb FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files $(BUILD)/5_cts.odb flow/route.tcl flow/wire_rc.tcl flow/$(LEVEL).cfg \
	          $(PLATFORM_FILES) $(SDC_FILES) $(BLOCK_VIEWS) \
	  --settings NUM_THREADS=$(NUM_THREADS) $(TOOL_VERSIONS)

$(BUILD)/6_route.odb: $(STAMPS)/route
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/6_route.log flow/route.tcl

eco: $(BUILD)/6_eco.odb

# The top's ECO stage checks the mover outputs' buffers again
ECO_LEVEL_FILES =
ifeq ($(LEVEL),hpe)
ECO_LEVEL_FILES = flow/hpe_buffers.tcl
endif

$(STAMPS)/eco: $(BUILD)/6_route.odb FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files $(BUILD)/6_route.odb flow/eco.tcl flow/extract.tcl $(wildcard flow/eco_$(LEVEL).tcl) flow/$(LEVEL).cfg \
	          $(ECO_LEVEL_FILES) \
	          $(PLATFORM_FILES) $(SDC_FILES) $(BLOCK_VIEWS) \
	  --settings NUM_THREADS=$(NUM_THREADS) $(TOOL_VERSIONS)

$(BUILD)/6_eco.odb: $(STAMPS)/eco
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/6_eco.log flow/eco.tcl

# ------------------------------------------------------------------------------
# 7 Fill, database, netlist and GDS
# ------------------------------------------------------------------------------

final: $(BUILD)/7_final.gds

# The top's GDS takes in the mover's own
BLOCK_GDS = $$(ls build/hpe_mover-$(REV)/7_final.gds 2>/dev/null)
ifneq ($(LEVEL),hpe)
BLOCK_GDS =
endif

$(STAMPS)/final: $(BUILD)/6_eco.odb FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files $(BUILD)/6_eco.odb flow/final.tcl flow/stream_gds.py flow/$(LEVEL).cfg \
	          $(PLATFORM_FILES) $(SDC_FILES) $(BLOCK_VIEWS) $(BLOCK_GDS) \
	  --settings NUM_THREADS=$(NUM_THREADS) $(TOOL_VERSIONS) "$$(klayout -v)"

$(BUILD)/7_final.gds: $(STAMPS)/final
	mkdir -p $(LOGS)
	$(OPENROAD) -log $(LOGS)/7_final.log flow/final.tcl
	klayout -zz -rd level=$(LEVEL) -rd build=$(BUILD) -rd blocks="$(BLOCK_GDS)" \
	  -r flow/stream_gds.py > $(LOGS)/7_stream.log 2>&1 || { cat $(LOGS)/7_stream.log; exit 1; }

# ------------------------------------------------------------------------------
# 8 Hand-off views
# ------------------------------------------------------------------------------

# Each timing view is written in a session of its own, because with several
# corners loaded every view takes the slow corner's clock to output. The top
# holds scan and reset inputs constant by mode, so it has a view of each
# signed-off mode. The mover's flow mode holds no input constant and times
# the paths of both modes, so one view of each corner serves the top in
# every mode.
VIEW_CORNERS = slow typical fast

ifeq ($(LEVEL),hpe)
VIEW_MODES   = func shift
TIMING_VIEWS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(mode)_$(corner).lib))
else
VIEW_MODES   = flow
TIMING_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(LEVEL)_$(corner).lib)
endif

views: $(lastword $(TIMING_VIEWS))

$(STAMPS)/views: $(BUILD)/7_final.gds FORCE
	$(PYTHON) flow/stamp.py $@ \
	  --files $(BUILD)/7_final.odb $(BUILD)/7_final.gds flow/views.tcl scripts/view_check.py \
	          $(PLATFORM_FILES) $(SDC_FILES) \
	  --settings NUM_THREADS=$(NUM_THREADS) $(TOOL_VERSIONS)

$(lastword $(TIMING_VIEWS)): $(STAMPS)/views
	mkdir -p $(LOGS)
	for mode in $(VIEW_MODES); do \
	  for corner in $(VIEW_CORNERS); do \
	    SIGNOFF_MODE=$$mode CORNER=$$corner $(OPENROAD) -log $(LOGS)/8_views_$${mode}_$$corner.log flow/views.tcl || exit 1; \
	  done; \
	done
	$(PYTHON) scripts/view_check.py --sdc-dir $(BUILD)/views $(TIMING_VIEWS)

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

bench:
	signoff run signoff/hpe.toml --only design,bench --out build/signoff-bench

early: $(BUILD)/4_place.odb
	signoff run signoff/$(LEVEL).toml -D rev=$(REV) --early $(BUILD)/4_place.odb --out build/signoff-early-$(LEVEL)-$(REV)

# ------------------------------------------------------------------------------
# The project's own sign-off scripts
# ------------------------------------------------------------------------------

# What the sign-off command does not measure: flat timing and skew across the
# hierarchy, utilization and SLVT share, scan shift, idle power, and outputs
# known after reset
RESET_OUTPUTS = host_req_ready host_fwd_valid ahb_hreadyout ahb_hresp irq \
  $(foreach k,0 1 2 3,axi$(k)_arvalid axi$(k)_rready axi$(k)_awvalid axi$(k)_wvalid axi$(k)_wlast axi$(k)_bready)

own: own-$(LEVEL)

own-hpe_mover:
	$(PYTHON) scripts/flat_sta.py hpe_mover --rev $(REV)
	$(ODB_PYTHON) scripts/level_targets.py hpe_mover --rev $(REV)
	$(PYTHON) scripts/scan_shift.py hpe_mover --rev $(REV)
	$(PYTHON) scripts/idle_power.py hpe_mover --rev $(REV)

own-hpe: reset-check gate-idle-check
	scripts/release_proof.sh build/release-proof
	$(PYTHON) scripts/flat_sta.py hpe --rev $(REV)
	$(ODB_PYTHON) scripts/level_targets.py hpe --rev $(REV)
	$(PYTHON) scripts/scan_shift.py hpe --rev $(REV)
	$(PYTHON) scripts/idle_power.py hpe --rev $(REV)

# The revision's RTL folder exists only once its patches are applied, so the
# sources are listed by the shell
reset-check: $(RTL_READY)
	$(PYTHON) scripts/reset_xcheck.py $(RTL_DIR)/hpe_pkg.sv $$(ls $(RTL_DIR)/*.sv | grep -v '/hpe_pkg.sv$$') \
	  macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv tests/models/icg_model.sv --top hpe \
	  --build build/reset-xcheck/hpe-$(REV) \
	  --clock core_clk:1.0 --clock fabric_clk:2.5 \
	  --reset core_rst_n:core_clk=16,fabric_clk=4 --reset fabric_rst_n:fabric_clk=8,core_clk=8 \
	  --set "ahb_hready=1'b1" --check $(RESET_OUTPUTS)

# Every root and mover clock gate passes no edge once the engine is idle, after
# the closing delays of the specification
gate-idle-check: $(RTL_READY)
	$(PYTHON) scripts/gate_idle_check.py $(RTL_DIR)/hpe_pkg.sv $$(ls $(RTL_DIR)/*.sv | grep -v '/hpe_pkg.sv$$') \
	  macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv tests/models/icg_model.sv \
	  --build build/gate-idle/hpe-$(REV)

own-selftests:
	$(PYTHON) scripts/flat_sta.py --selftest
	$(ODB_PYTHON) scripts/level_targets.py --selftest
	$(PYTHON) scripts/scan_shift.py hpe_mover --selftest
	$(PYTHON) scripts/idle_power.py hpe_mover --selftest
	$(ODB_PYTHON) scripts/floorplan_check.py build/hpe_mover-$(REV)/7_final.odb --selftest
	scripts/release_proof.sh --selftest build/release-proof-bad
	! $(PYTHON) scripts/reset_xcheck.py tests/cases/unreset_output.sv --top unreset_output \
	  --clock clk:1.0 --reset rst_n:clk=4 --check valid --build build/reset-check-bad
	mkdir -p build/view-case
	SIGNOFF_MODE=func  VIEW_CASE_DIR=build/view-case $(OPENROAD) -log build/view-case/func.log  tests/cases/view_case.tcl
	SIGNOFF_MODE=shift VIEW_CASE_DIR=build/view-case $(OPENROAD) -log build/view-case/shift.log tests/cases/view_case.tcl
	! $(PYTHON) scripts/view_check.py --sdc-dir build/view-case build/view-case/view_case_func.lib
	$(PYTHON) scripts/view_check.py --sdc-dir build/view-case build/view-case/view_case_func.lib build/view-case/view_case_shift.lib

# The protocol models define their own target, model
-include proto/model.mk

clean-level:
	rm -rf $(BUILD)

# Sign-off of every level and the hand-off views define their own targets
-include flow/release.mk

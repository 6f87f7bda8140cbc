# ==============================================================================
# release.mk  Sign-off of every level and the hand-off views
# ==============================================================================

.PHONY: signoff signoff-summary handoff handoff-level

# ------------------------------------------------------------------------------
# Sign-off of every level
# ------------------------------------------------------------------------------

# Levels in build order, as LEVEL:REV:NUM_THREADS:CONFIGURATION. The top reads
# its mover's views and sign-off report of the same revision. Placement and
# routing results depend on the thread count, which is also part of every
# stage's hash, so each level is built at its own fixed count.
RELEASE_LEVELS = hpe_mover:base:6:signoff/hpe_mover.toml \
                 hpe_mover:final:3:signoff/hpe_mover_final.toml \
                 hpe:base:8:signoff/hpe.toml \
                 hpe:final:8:signoff/hpe_final.toml

RELEASE_DIR ?= build/release

# Under make -n the driver still runs, and only lists its steps
DRY_RUN = $(if $(findstring n,$(firstword -$(MAKEFLAGS))),--dry-run)

signoff:
	+scripts/signoff_all.sh $(DRY_RUN) --results $(RELEASE_DIR) $(RELEASE_LEVELS)

signoff-summary:
	scripts/signoff_all.sh --collect --results $(RELEASE_DIR) $(RELEASE_LEVELS)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

HANDOFF_DIR ?= build/handoff-$(REV)
HANDOFF_OUT  = $(HANDOFF_DIR)/$(LEVEL)
HANDOFF_LOGS = $(HANDOFF_DIR)/logs

export HANDOFF_OUT

handoff:
	$(MAKE) handoff-level LEVEL=hpe_mover
	$(MAKE) handoff-level LEVEL=hpe

# Views that the flow writes are taken as built. The hand-off never starts
# the flow, so it cannot rebuild a signed-off level; a view older than the
# final database stops it instead. The timing views are those of the
# Makefile's views rule, one a corner for the mover and one a mode and corner
# for the top.
FLOW_VIEWS = $(BUILD)/7_final.gds $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL).v $(BUILD)/$(LEVEL).spef \
             $(TIMING_VIEWS)

# One corner a session, as for the timing views. The kit has one set of
# extraction rules, so the corners get the same RC.
define SPEF_SESSION
source flow/platform.tcl
load_design build/$$level-$$rev/7_final.odb $$::env(CORNER)
extract_parasitics -ext_model_file $$platform_dir/rcx_patterns.rules
write_spef $$::env(HANDOFF_OUT)/$${level}_$$::env(CORNER).spef
endef

# The mode's clocks, case analysis and port delays, written as plain SDC
define SDC_SESSION
source flow/platform.tcl
load_design build/$$level-$$rev/7_final.odb
set ::clock_tree_built 1
read_sdc constraints/$$level.sdc
write_sdc -no_timestamp $$::env(HANDOFF_OUT)/$${level}_$$::env(SIGNOFF_MODE).sdc
endef

export SPEF_SESSION SDC_SESSION

handoff-level:
	@for view in $(FLOW_VIEWS); do \
	  test $$view -nt $(BUILD)/7_final.odb || \
	    { echo "handoff: $$view is missing or older than 7_final.odb (make views LEVEL=$(LEVEL) REV=$(REV))"; exit 1; }; \
	done
	rm -rf $(HANDOFF_OUT)
	mkdir -p $(HANDOFF_OUT) $(HANDOFF_LOGS)

# Layout, abstract, netlist, timing views and slow parasitics of the flow
	cp $(BUILD)/7_final.gds $(HANDOFF_OUT)/$(LEVEL).gds
	cp $(BUILD)/$(LEVEL).lef $(BUILD)/$(LEVEL).v $(HANDOFF_OUT)/
	cp $(TIMING_VIEWS) $(HANDOFF_OUT)/
	cp $(BUILD)/$(LEVEL).spef $(HANDOFF_OUT)/$(LEVEL)_slow.spef

# Parasitics at the other corners
	printf '%s\n' "$$SPEF_SESSION" | CORNER=typical $(OPENROAD) -log $(HANDOFF_LOGS)/$(LEVEL)_spef_typical.log /dev/stdin
	printf '%s\n' "$$SPEF_SESSION" | CORNER=fast    $(OPENROAD) -log $(HANDOFF_LOGS)/$(LEVEL)_spef_fast.log    /dev/stdin

# Constraints of the signed-off modes
	printf '%s\n' "$$SDC_SESSION" | SIGNOFF_MODE=func  $(OPENROAD) -log $(HANDOFF_LOGS)/$(LEVEL)_sdc_func.log  /dev/stdin
	printf '%s\n' "$$SDC_SESSION" | SIGNOFF_MODE=shift $(OPENROAD) -log $(HANDOFF_LOGS)/$(LEVEL)_sdc_shift.log /dev/stdin

	cd $(HANDOFF_OUT) && sha256sum * > SHA256SUMS
	@echo "handoff: $(HANDOFF_OUT)"

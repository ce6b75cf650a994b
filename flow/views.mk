# ===========================================================================
# views.mk : hand-off views for chip integration and their check
# ===========================================================================

# Included by back_end.mk, whose variables and stages it uses.

FINAL_DIR       ?= $(BUILD_DIR)
VIEWS_DIR       ?= $(BUILD_DIR)/views
VIEWS_CHECK_DIR ?= $(BUILD_DIR)/checks/views

VIEW_CORNERS  = ss tt ff
VIEW_MODES    = func shift
VIEW_SCRIPTS  = $(PROJECT_DIR)/flow/views.tcl $(PROJECT_DIR)/flow/settings.tcl
VIEW_SESSION  = FINAL_DIR=$(FINAL_DIR) VIEWS_DIR=$(VIEWS_DIR) $(OPENROAD)

# The SRAM views come from the Makefile's SRAM stage and have no rule of
# their own, so they count as inputs only where they exist.
SRAM_LEF = $(wildcard $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef)
SRAM_LIB = $(wildcard $(SRAM_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib)

GDS_VIEW        = $(VIEWS_DIR)/finial_cmv.gds
ABSTRACT_VIEW   = $(VIEWS_DIR)/finial_cmv.lef
NETLIST_VIEWS   = $(VIEWS_DIR)/finial_cmv.v $(VIEWS_DIR)/finial_cmv_pg.v
PARASITIC_VIEWS = $(VIEW_CORNERS:%=$(VIEWS_DIR)/finial_cmv_%.spef)
TIMING_VIEWS    = $(VIEW_CORNERS:%=$(VIEWS_DIR)/finial_cmv_%.lib)
SDC_VIEWS       = $(VIEW_MODES:%=$(VIEWS_DIR)/finial_cmv_%.sdc)

.PHONY: views check_views

views: $(GDS_VIEW) $(ABSTRACT_VIEW) $(NETLIST_VIEWS) $(PARASITIC_VIEWS) $(TIMING_VIEWS) $(SDC_VIEWS)

# ===========================================================================
# Layout
# ===========================================================================
$(GDS_VIEW): $(FINAL_DIR)/final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(ABSTRACT_VIEW): $(FINAL_DIR)/final.odb $(VIEW_SCRIPTS) $(SRAM_LEF)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW=abstract $(VIEW_SESSION) -log $(LOG_DIR)/view_abstract.log $(PROJECT_DIR)/flow/views.tcl

# ===========================================================================
# Netlists
# ===========================================================================
$(NETLIST_VIEWS) &: $(FINAL_DIR)/final.odb $(FINAL_DIR)/final.v $(VIEW_SCRIPTS) $(SRAM_LEF)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW=netlist $(VIEW_SESSION) -log $(LOG_DIR)/view_netlist.log $(PROJECT_DIR)/flow/views.tcl

# ===========================================================================
# Parasitics and timing models
# ===========================================================================
# One session for each corner and view. A model reads its corner's
# parasitics.
$(PARASITIC_VIEWS): $(VIEWS_DIR)/finial_cmv_%.spef: $(FINAL_DIR)/final.odb $(VIEW_SCRIPTS) $(SRAM_LEF)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW=parasitics VIEW_CORNER=$* $(VIEW_SESSION) -log $(LOG_DIR)/view_parasitics_$*.log $(PROJECT_DIR)/flow/views.tcl

$(TIMING_VIEWS): $(VIEWS_DIR)/finial_cmv_%.lib: $(VIEWS_DIR)/finial_cmv_%.spef $(FINAL_DIR)/final.odb \
                 $(VIEW_SCRIPTS) $(PROJECT_DIR)/constraints/func.sdc $(SRAM_LEF) $(SRAM_LIB)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW=timing VIEW_CORNER=$* $(VIEW_SESSION) -log $(LOG_DIR)/view_timing_$*.log $(PROJECT_DIR)/flow/views.tcl

# ===========================================================================
# Constraints
# ===========================================================================
# Each mode's constraints as read on the final layout, with the port
# budgets resolved against their reference pins (flow/views.tcl).
$(SDC_VIEWS): $(VIEWS_DIR)/finial_cmv_%.sdc: $(PROJECT_DIR)/constraints/%.sdc $(VIEWS_DIR)/finial_cmv_ss.spef \
              $(FINAL_DIR)/final.odb $(VIEW_SCRIPTS) $(SRAM_LEF) $(SRAM_LIB)
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	VIEW=constraints VIEW_MODE=$* $(VIEW_SESSION) -log $(LOG_DIR)/view_constraints_$*.log $(PROJECT_DIR)/flow/views.tcl

# ===========================================================================
# Check
# ===========================================================================
# The check reads the views as they stand, so that a missing one fails
# rather than being built; make views check_views builds them first.
check_views:
	THREADS=$(THREADS) SRAM_VIEWS=$(SRAM_VIEWS) \
	    $(PROJECT_DIR)/scripts/check_views.sh $(VIEWS_DIR) $(VIEWS_CHECK_DIR)

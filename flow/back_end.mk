# ===========================================================================
# back_end.mk : clock tree, routing, ECO, finishing and hand-off views
# ===========================================================================

# Included by the Makefile, whose variables and stages it uses.

BACK_END_SETTINGS = $(STAGE_SETTINGS) constraints/shift.sdc
VIEWS_DIR         = $(BUILD_DIR)/views
SIGNOFF_DIR      ?= $(PROJECT_DIR)/build/signoff/finial_cmv
ECO_MODES        ?= func

export SIGNOFF_DIR

.PHONY: cts route eco antenna diodes slew finish views

# ===========================================================================
# Content stamps
# ===========================================================================
# A stage reruns when the hash of its inputs changes, not their dates. The
# stamp is rewritten only when the hashes differ, so make sees a new date
# exactly then.
define stamp
$(BUILD_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $(BUILD_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,cts,flow/cts.tcl $(BACK_END_SETTINGS) $(BUILD_DIR)/6_cts_trial.odb))
$(eval $(call stamp,route,flow/route.tcl $(BACK_END_SETTINGS) $(BUILD_DIR)/6_cts.odb))
$(eval $(call stamp,eco,flow/eco.tcl $(BACK_END_SETTINGS) $(BUILD_DIR)/7_route.odb))
$(eval $(call stamp,antenna,flow/antenna.tcl $(BACK_END_SETTINGS) $(BUILD_DIR)/8_eco.odb))
$(eval $(call stamp,diodes,flow/diodes.tcl $(BACK_END_SETTINGS) $(BUILD_DIR)/8_antenna.odb))
$(eval $(call stamp,slew,flow/slew.tcl $(BACK_END_SETTINGS) $(BUILD_DIR)/8_diodes.odb))
$(eval $(call stamp,finish,flow/finish.tcl $(BACK_END_SETTINGS) $(BUILD_DIR)/8_diodes.odb))

# ===========================================================================
# Clock tree
# ===========================================================================
cts: $(BUILD_DIR)/6_cts.odb

$(BUILD_DIR)/6_cts.odb: $(BUILD_DIR)/cts.stamp
	MODE=shift $(OPENROAD) -log $(LOG_DIR)/6_cts_shift.log flow/cts.tcl
	MODE=func  $(OPENROAD) -log $(LOG_DIR)/6_cts.log flow/cts.tcl

# ===========================================================================
# Routing
# ===========================================================================
route: $(BUILD_DIR)/7_route.odb

$(BUILD_DIR)/7_route.odb: $(BUILD_DIR)/route.stamp
	$(OPENROAD) -log $(LOG_DIR)/7_route.log flow/route.tcl

# ===========================================================================
# ECO
# ===========================================================================
# Each mode in ECO_MODES gets one round on 8_eco.odb, which starts as the
# routed database with its extracted parasitics. The copies keep their
# dates, so that a later sign-off extraction counts as newer.
eco: $(BUILD_DIR)/8_eco.odb

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/eco.stamp
	cp -p $(BUILD_DIR)/7_route.odb $@
	cp -p $(BUILD_DIR)/7_route_ss.spef $(BUILD_DIR)/8_eco_ss.spef
	cp -p $(BUILD_DIR)/7_route_ff.spef $(BUILD_DIR)/8_eco_ff.spef
	for mode in $(ECO_MODES); do \
	    MODE=$$mode $(OPENROAD) -log $(LOG_DIR)/8_eco_$$mode.log flow/eco.tcl || exit 1; \
	done
	touch $@

# ===========================================================================
# Antenna repair by gate size
# ===========================================================================
antenna: $(BUILD_DIR)/8_antenna.odb

# The stage reads router errors back from its standard output, which the
# logger flushes at every message, unlike the log file.

$(BUILD_DIR)/8_antenna.odb: $(BUILD_DIR)/antenna.stamp
	$(OPENROAD) -log $(LOG_DIR)/8_antenna.log flow/antenna.tcl | tee $(LOG_DIR)/8_antenna.out

# ===========================================================================
# Diodes after the last repair
# ===========================================================================
diodes: $(BUILD_DIR)/8_diodes.odb

$(BUILD_DIR)/8_diodes.odb: $(BUILD_DIR)/diodes.stamp
	$(OPENROAD) -log $(LOG_DIR)/8_diodes.log flow/diodes.tcl | tee $(LOG_DIR)/8_diodes.out

# ===========================================================================
# Slew repair after the last reroute
# ===========================================================================
# Each round extracts its input in one session and repairs in another, up
# to three rounds, until a round finds no pin over its limit. The result
# is written to a new name first, so that a stopped run leaves no database
# that make would take as done. The stage is not part of the sign-off
# chain: finishing reads the diode stage's database. On the S3 layout its
# three rounds took the slew misses from 91 pins to 7, but its reroutes
# cost the AES round path 63 ps of setup (-0.013 ns) and brought one
# register clock net over the clock slew limit at tt (run S4).
slew: $(BUILD_DIR)/8_slew.odb

SLEW_ROUNDS ?= 3

$(BUILD_DIR)/8_slew.odb: $(BUILD_DIR)/slew.stamp
	rm -f $@ $(BUILD_DIR)/8_slew_round.odb
	input=$(BUILD_DIR)/8_diodes.odb; \
	for round in $$(seq $(SLEW_ROUNDS)); do \
	    SLEW_STEP=extract SLEW_IN=$$input \
	        $(OPENROAD) -log $(LOG_DIR)/8_slew_extract_$$round.log flow/slew.tcl || exit 1; \
	    SLEW_STEP=repair SLEW_IN=$$input SLEW_OUT=$(BUILD_DIR)/8_slew_round.odb \
	        $(OPENROAD) -log $(LOG_DIR)/8_slew_$$round.log flow/slew.tcl | tee $(LOG_DIR)/8_slew.out || exit 1; \
	    input=$(BUILD_DIR)/8_slew_round.odb; \
	    if grep -q '^slew: clean' $(LOG_DIR)/8_slew.out; then break; fi; \
	done; \
	grep -q '^slew: clean' $(LOG_DIR)/8_slew.out || echo "slew: no round found the layout clean; the last round's result is not counted here"
	mv $(BUILD_DIR)/8_slew_round.odb $@

# ===========================================================================
# Finishing
# ===========================================================================
finish: $(BUILD_DIR)/final.gds

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/finish.stamp
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOG_DIR)/9_finish.log flow/finish.tcl

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.gds

# ===========================================================================
# Hand-off views
# ===========================================================================
# GDS, abstract, netlist, the constraints of each mode, and Liberty and
# parasitics for each corner. The Liberty files take one session each.
VIEW_CORNERS = ss tt ff
VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/finial_cmv_$(corner).lib) \
        $(VIEWS_DIR)/finial_cmv.gds $(VIEWS_DIR)/finial_cmv.v \
        $(VIEWS_DIR)/finial_cmv_func.sdc $(VIEWS_DIR)/finial_cmv_shift.sdc

views: $(VIEWS)

$(VIEWS_DIR)/finial_cmv_%.lib: $(BUILD_DIR)/final.gds flow/finish.tcl
	VIEW_CORNER=$* $(OPENROAD) -log $(LOG_DIR)/view_$*.log flow/finish.tcl

$(VIEWS_DIR)/finial_cmv.gds: $(BUILD_DIR)/final.gds
	cp $< $@

$(VIEWS_DIR)/finial_cmv.v: $(BUILD_DIR)/final.v
	cp $< $@

$(VIEWS_DIR)/finial_cmv_%.sdc: constraints/%.sdc
	cp $< $@

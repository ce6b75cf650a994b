# ===========================================================================
# back_end.mk : clock tree, routing, ECO, finishing and hand-off views
# ===========================================================================

# Included by the Makefile, whose variables and stages it uses.

BACK_END_SETTINGS = $(STAGE_SETTINGS) constraints/shift.sdc
SIGNOFF_DIR      ?= $(PROJECT_DIR)/build/signoff/finial_cmv
ECO_MODES        ?= func shift
ECO_ROUNDS       ?= 2

export SIGNOFF_DIR

.PHONY: cts route eco finish views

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
$(eval $(call stamp,finish,flow/finish.tcl $(BACK_END_SETTINGS) $(BUILD_DIR)/8_eco.odb))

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
	MODE=shift $(OPENROAD) -log $(LOG_DIR)/7_route_shift.log flow/route.tcl
	MODE=func  $(OPENROAD) -log $(LOG_DIR)/7_route.log flow/route.tcl

# ===========================================================================
# ECO
# ===========================================================================
# Each round extracts its input and repairs one mode on that extraction,
# func then shift, until a round finds nothing to repair in either. A step
# whose input has more signal pins over their limits than the step before
# had undoes that step's repair and ends the rounds. A last extraction
# counts what the final round left. The result takes a new name first, so
# that a stopped run leaves nothing that make would take as done. A step
# with nothing to repair passes its input on with Tcl's file copy, which
# keeps the time in whole seconds: in run S10 the result came out older
# than the stamp written in the same second, and the next make ran the
# stage again, so the result is touched last.
# The stage fails where its result is worse than its input in either mode
# (flow/eco_verdict.tcl): in trial E2 a repair of 1,751 cells detoured nets
# in the AES core and took setup at ss from +0.014 to -3.661 ns, and the
# undo guard, which compares counts of different modes, kept it.
eco: $(BUILD_DIR)/8_eco.odb

$(BUILD_DIR)/8_eco.odb: $(BUILD_DIR)/eco.stamp
	rm -f $@ $(BUILD_DIR)/8_eco_work.odb $(BUILD_DIR)/8_eco_next.odb $(BUILD_DIR)/8_eco_previous.odb
	cp $(BUILD_DIR)/7_route.odb $(BUILD_DIR)/8_eco_work.odb
	ECO_STEP=extract ECO_IN=$(BUILD_DIR)/8_eco_work.odb \
	    $(OPENROAD) -log $(LOG_DIR)/8_eco_extract_input.log flow/eco.tcl
	for mode in $(ECO_MODES); do \
	    MODE=$$mode ECO_STEP=check ECO_IN=$(BUILD_DIR)/8_eco_work.odb \
	        $(OPENROAD) -log $(LOG_DIR)/8_eco_input_$$mode.log flow/eco.tcl || exit 1; \
	done
	previous=; \
	for round in $$(seq $(ECO_ROUNDS)); do \
	    unchanged=0; \
	    for mode in $(ECO_MODES); do \
	        if [ $$round -gt 1 ] || [ $$mode != $(firstword $(ECO_MODES)) ]; then \
	            ECO_STEP=extract ECO_IN=$(BUILD_DIR)/8_eco_work.odb \
	                $(OPENROAD) -log $(LOG_DIR)/8_eco_extract_$${round}_$$mode.log flow/eco.tcl || exit 1; \
	        fi; \
	        MODE=$$mode ECO_STEP=repair ECO_IN=$(BUILD_DIR)/8_eco_work.odb ECO_OUT=$(BUILD_DIR)/8_eco_next.odb \
	            ECO_PREVIOUS_SIGNAL=$$previous \
	            $(OPENROAD) -log $(LOG_DIR)/8_eco_$${round}_$$mode.log flow/eco.tcl | tee $(LOG_DIR)/8_eco_$$mode.out || exit 1; \
	        if grep -q 'which is undone' $(LOG_DIR)/8_eco_$$mode.out; then \
	            mv $(BUILD_DIR)/8_eco_previous.odb $(BUILD_DIR)/8_eco_work.odb; break 2; \
	        fi; \
	        previous=$$(sed -n 's/^eco .* before: .*, \([0-9]*\) of them on signal nets,.*/\1/p' $(LOG_DIR)/8_eco_$$mode.out); \
	        [ -n "$$previous" ] || { echo "eco: no signal count in the $$mode step's output"; exit 1; }; \
	        mv $(BUILD_DIR)/8_eco_work.odb $(BUILD_DIR)/8_eco_previous.odb; \
	        mv $(BUILD_DIR)/8_eco_next.odb $(BUILD_DIR)/8_eco_work.odb; \
	        if grep -q 'nothing to repair' $(LOG_DIR)/8_eco_$$mode.out; then unchanged=$$((unchanged + 1)); fi; \
	    done; \
	    if [ $$unchanged -eq $(words $(ECO_MODES)) ]; then break; fi; \
	done
	ECO_STEP=extract ECO_IN=$(BUILD_DIR)/8_eco_work.odb \
	    $(OPENROAD) -log $(LOG_DIR)/8_eco_extract_final.log flow/eco.tcl
	for mode in $(ECO_MODES); do \
	    MODE=$$mode ECO_STEP=check ECO_IN=$(BUILD_DIR)/8_eco_work.odb \
	        $(OPENROAD) -log $(LOG_DIR)/8_eco_check_$$mode.log flow/eco.tcl || exit 1; \
	done
	tclsh flow/eco_verdict.tcl $(LOG_DIR) $(ECO_MODES)
	rm -f $(BUILD_DIR)/8_eco_previous.odb
	mv $(BUILD_DIR)/8_eco_work.odb $@
	touch $@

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
include flow/views.mk

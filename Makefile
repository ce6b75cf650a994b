# ===========================================================================
# Makefile : finial_cmv flow from synthesis to the trial clock tree
# ===========================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DELETE_ON_ERROR:

PROJECT_DIR  := $(abspath .)
BUILD_DIR    ?= $(PROJECT_DIR)/build/flow
THREADS      ?= 8
RTL_FILES    ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))

SRAM_VIEWS   := $(BUILD_DIR)/sram
LOG_DIR      := $(BUILD_DIR)/logs
ORFS_WORK    := $(BUILD_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/sky130hd/finial_cmv/base
ORFS_REPORTS := $(ORFS_WORK)/reports/sky130hd/finial_cmv/base

export PROJECT_DIR BUILD_DIR SRAM_VIEWS THREADS

ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT_DIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
            VERILOG_FILES="$(RTL_FILES)" NUM_CORES=$(THREADS)
OPENROAD  = openroad -exit -no_init -no_splash -threads $(THREADS)

STAGE_SETTINGS = flow/settings.tcl flow/timing_report.tcl $(wildcard flow/outline.tcl) flow/pins.tcl constraints/func.sdc

.PHONY: all synth floorplan pdn scan place cts_trial check_floorplan clock_report image clean FORCE
all: cts_trial check_floorplan

# ===========================================================================
# Content stamps
# ===========================================================================
# A stage reruns when the hash of its inputs changes, not their dates. The
# stamp is rewritten only when the hashes differ, so make sees a new date
# exactly then. A stage's output depends on its stamp alone: the stamp
# names the stage before as an input, so that one is built first, and a
# rebuilt input with the same content reruns nothing.
define stamp
$(BUILD_DIR)/$(1).stamp: $(2) FORCE
	@mkdir -p $(BUILD_DIR)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call stamp,sram,flow/sram_views.tcl))
$(eval $(call stamp,synth,$(RTL_FILES) flow/config.mk $(BUILD_DIR)/sram.done))
$(eval $(call stamp,floorplan,flow/floorplan.tcl $(STAGE_SETTINGS) $(BUILD_DIR)/1_synth.v))
$(eval $(call stamp,pdn,flow/pdn.tcl $(STAGE_SETTINGS) $(BUILD_DIR)/2_floorplan.odb))
$(eval $(call stamp,scan,flow/scan.tcl $(STAGE_SETTINGS) $(BUILD_DIR)/3_pdn.odb))
$(eval $(call stamp,place,flow/place.tcl $(STAGE_SETTINGS) $(BUILD_DIR)/4_scan.odb))
$(eval $(call stamp,cts_trial,flow/cts_trial.tcl $(STAGE_SETTINGS) $(BUILD_DIR)/5_place.odb))

# ===========================================================================
# SRAM views
# ===========================================================================
$(BUILD_DIR)/sram.done: $(BUILD_DIR)/sram.stamp
	tclsh flow/sram_views.tcl $(SRAM_VIEWS)
	cd $(SRAM_VIEWS) && sha256sum * > $@

# ===========================================================================
# Synthesis
# ===========================================================================
synth: $(BUILD_DIR)/1_synth.v

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/synth.stamp
	@mkdir -p $(LOG_DIR)
	$(ORFS) SRAM_VIEWS=$(SRAM_VIEWS) PROJECT_DIR=$(PROJECT_DIR) clean_synth
	$(ORFS) SRAM_VIEWS=$(SRAM_VIEWS) PROJECT_DIR=$(PROJECT_DIR) synth 2>&1 | tail -n 20
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(BUILD_DIR)/reports_synth_stat.txt

# ===========================================================================
# Own stages
# ===========================================================================
floorplan: $(BUILD_DIR)/2_floorplan.odb
pdn:       $(BUILD_DIR)/3_pdn.odb
scan:      $(BUILD_DIR)/4_scan.odb
place:     $(BUILD_DIR)/5_place.odb
cts_trial: $(BUILD_DIR)/6_cts_trial.odb

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/floorplan.stamp
	@mkdir -p $(LOG_DIR)
	$(OPENROAD) -log $(LOG_DIR)/2_floorplan.log flow/floorplan.tcl

$(BUILD_DIR)/3_pdn.odb: $(BUILD_DIR)/pdn.stamp
	$(OPENROAD) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

$(BUILD_DIR)/4_scan.odb: $(BUILD_DIR)/scan.stamp
	$(OPENROAD) -log $(LOG_DIR)/4_scan.log flow/scan.tcl

$(BUILD_DIR)/5_place.odb: $(BUILD_DIR)/place.stamp
	$(OPENROAD) -log $(LOG_DIR)/5_place.log flow/place.tcl

$(BUILD_DIR)/6_cts_trial.odb: $(BUILD_DIR)/cts_trial.stamp
	$(OPENROAD) -log $(LOG_DIR)/6_cts_trial.log flow/cts_trial.tcl

# ===========================================================================
# Checks and measurements
# ===========================================================================
check_floorplan: $(BUILD_DIR)/5_place.odb
	$(OPENROAD) -log $(LOG_DIR)/check_floorplan.log scripts/check_floorplan.tcl

clock_report: $(BUILD_DIR)/6_cts_trial.odb
	THREADS=$(THREADS) scripts/clock_report.sh $< $(BUILD_DIR)/checks/clock_report

image: $(BUILD_DIR)/place.png

$(BUILD_DIR)/place.png: $(BUILD_DIR)/5_place.odb
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(LOG_DIR)/image.log flow/image.tcl

clean:
	rm -rf $(BUILD_DIR)

# ===========================================================================
# Back end and own checks
# ===========================================================================
include flow/back_end.mk
include flow/checks.mk

# ===========================================================================
# Sign-off and continuous integration
# ===========================================================================
SIGNOFF_CONFIG := signoff/finial_cmv.toml
SIGNOFF_OUT    := $(PROJECT_DIR)/build/signoff

.PHONY: model function early ci signoff

model:
	OPENBLAS_NUM_THREADS=1 python3 -m unittest discover -s model
	OPENBLAS_NUM_THREADS=1 python3 model/gen_cases.py --check

function:
	signoff lock
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

early: $(BUILD_DIR)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/5_place.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

# The function checks run beside the flow through placement, each with a
# thread count of its own, and every step prints its time.
CI_FUNCTION_THREADS ?= 6
CI_FLOW_THREADS     ?= 8

define timed
@start=$$(date +%s); status=0; $(2) || status=$$?; \
echo "ci step $(1): $$(( $$(date +%s) - start )) s, exit status $$status"; exit $$status
endef

.PHONY: ci_function ci_flow
ci:
	$(call timed,model,$(MAKE) --no-print-directory model)
	$(call timed,function and flow,$(MAKE) --no-print-directory -j 2 ci_function ci_flow)
	$(call timed,early,$(MAKE) --no-print-directory early THREADS=$(CI_FLOW_THREADS))
	$(call timed,check_floorplan,$(MAKE) --no-print-directory check_floorplan THREADS=$(CI_FLOW_THREADS))

ci_function:
	$(call timed,function,$(MAKE) --no-print-directory function THREADS=$(CI_FUNCTION_THREADS))
	$(call timed,clock gates,$(MAKE) --no-print-directory clock_gates)
	$(call timed,mutant proofs,$(MAKE) --no-print-directory mutant_proofs)
	$(call timed,scan reset,$(MAKE) --no-print-directory scan_reset)
	$(call timed,lockstep,$(MAKE) --no-print-directory lockstep)
	$(call timed,pass timing,$(MAKE) --no-print-directory pass_timing)
	$(call timed,interface timing,$(MAKE) --no-print-directory interface_timing)
	$(call timed,eco verdict,$(MAKE) --no-print-directory eco_verdict)

# Unit clock gates stop while their units are idle, which the top-level
# bench cannot see from the ports.
.PHONY: clock_gates
clock_gates:
	tests/unit/top/run_gates.sh

# A front-end reset in scan mode acts with scan_clk stopped: a copy reset
# with no clock edge matches one reset with edges (catches mutant 9).
.PHONY: scan_reset
scan_reset:
	tests/unit/capture/run_scan_reset.sh

# Twelve channels in lockstep share the keystream, run here with seven
# lanes (tb/run_bench.sh runs the case with the design's four).
.PHONY: lockstep
lockstep:
	BENCH_LANES=7 BENCH_BUILD=build/bench_lanes7 tb/run_bench.sh lockstep

# Verify run times against 27 x LANES + 2,047 x PASSES + 40 cycles, and the
# lanes' marker margins, for 4 to 7 lanes.
.PHONY: pass_timing
pass_timing:
	tests/unit/top/run_pass_timing.sh

# Register port latencies, host wait behind pass loads and write-back,
# status, snapshot_done and fe_ready latencies, residue_test withdrawal and
# CHANNEL_MASK 0, with four and seven lanes.
.PHONY: interface_timing
interface_timing:
	tests/unit/top/run_interface_timing.sh

# The ECO stage's verdict on written status lines: one passing case, and
# one failing case for each of its rules.
.PHONY: eco_verdict
eco_verdict:
	tests/unit/flow/run_eco_verdict.sh

# Surviving mutants proved equivalent, or shown to differ, at unit level.
.PHONY: mutant_proofs
mutant_proofs:
	tests/formal/run_proofs.sh

ci_flow:
	$(call timed,place,$(MAKE) --no-print-directory place THREADS=$(CI_FLOW_THREADS))

# The command runs first, and its extraction serves the own checks on the
# final layout. Every step runs, and the target fails if any of them fails.
FINAL_SPEF = $(SIGNOFF_OUT)/finial_cmv/parasitics

.PHONY: final_clock_report
final_clock_report: $(BUILD_DIR)/final.odb
	CLOCK_SPEF_SS=$(FINAL_SPEF)/ss_100C_1v60.spef CLOCK_SPEF_TT=$(FINAL_SPEF)/tt_025C_1v80.spef \
	CLOCK_SPEF_FF=$(FINAL_SPEF)/ff_n40C_1v95.spef THREADS=$(THREADS) \
	    scripts/clock_report.sh $< $(BUILD_DIR)/checks/final_clock_report

signoff: finish views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(SIGNOFF_OUT)/finial_cmv --record || status=1; \
	$(MAKE) --no-print-directory scan_shift SCAN_DB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) --no-print-directory reset_xsim RESET_NETLIST=$(BUILD_DIR)/final.v || status=1; \
	$(MAKE) --no-print-directory capture_report CAPTURE_DB=$(BUILD_DIR)/final.odb \
	    CAPTURE_SPEF="$(FINAL_SPEF)/ss_100C_1v60.spef $(FINAL_SPEF)/ff_n40C_1v95.spef" || status=1; \
	$(MAKE) --no-print-directory final_clock_report || status=1; \
	$(MAKE) --no-print-directory check_views || status=1; \
	exit $$status

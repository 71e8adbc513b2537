# ==============================================================================
#  Makefile
#  Build stages of the ppd block and their checks
# ==============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

# ------------------------------------------------------------------------------
#  Tools and folders
# ------------------------------------------------------------------------------
THREADS     ?= 4
SDC         := constraints/ppd.sdc constraints/ppd_longlife.sdc
OPENROAD    := openroad -no_init -no_splash -exit -threads $(THREADS)
IMAGE       := QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit -gui -threads $(THREADS)
YOSYS       := TMPDIR=/tmp yosys -c

# ------------------------------------------------------------------------------
#  Level
# ------------------------------------------------------------------------------
# ppd by default; make LEVEL=ppd_lane builds the derivative beside it. The
# flow scripts read PPD_LEVEL, and a level's settings take ppd's and
# override what differs.
LEVEL       ?= ppd
ifeq ($(LEVEL),ppd)
BUILD       := build/flow
SETTINGS    := flow/settings.tcl
SIGNOFF     := signoff/ppd.toml
DESIGN      := design.json
PIN_SOURCE  := flow/pins.csv
else ifeq ($(LEVEL),ppd_lane)
BUILD       := build/ppd_lane
SETTINGS    := flow/settings.tcl flow/settings_ppd_lane.tcl
SIGNOFF     := signoff/ppd_lane.toml
DESIGN      := designs/ppd_lane.json
PIN_SOURCE  := flow/pins_ppd_lane.csv
else
$(error LEVEL is ppd or ppd_lane, not '$(LEVEL)')
endif
export PPD_LEVEL := $(LEVEL)

RTL         := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)
TOOLS       := $(shell openroad -version 2>/dev/null; yosys -V 2>/dev/null)

# A stage fails on an error, and on any constraint that matches nothing.
FAULTS      := ^\[ERROR|^ERROR|\[WARNING STA-[0-9]+\] .* not found|\[WARNING STA-0471\]

# ------------------------------------------------------------------------------
#  Stage runner
# ------------------------------------------------------------------------------
# $(call stage,NAME,INPUTS,COMMAND,CHECKPOINT)
# A stage runs again only when the content of one of its inputs, the tool
# versions or its command change; the thread count is left out of the key.
define stage
	@mkdir -p $(BUILD)/reports
	@key=$$( { sha256sum $(2); echo '$(subst -threads $(THREADS),,$(3))'; echo '$(TOOLS)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$key" = "$$(cat $(BUILD)/$(1).sha256 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    echo "$(1): running"; \
	    rm -f $(BUILD)/$(1).sha256; \
	    if ! $(3) > $(BUILD)/$(1).log 2>&1; then \
	        tail -n 30 $(BUILD)/$(1).log; \
	        echo "$(1): failed, see $(BUILD)/$(1).log"; \
	        exit 1; \
	    fi; \
	    if grep -E '$(FAULTS)' $(BUILD)/$(1).log; then \
	        echo "$(1): failed on the lines above, see $(BUILD)/$(1).log"; \
	        exit 1; \
	    fi; \
	    echo "$$key" > $(BUILD)/$(1).sha256; \
	fi
endef

# ------------------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------------------
.PHONY: synth floorplan place stitch cts grt route eco final gds power-sources signoff check-floorplan check-floorplan-case early validate ci clean-flow

synth:
	$(call stage,1_synth,$(RTL) $(wildcard $(DESIGN)) $(SETTINGS) flow/synth.tcl,$(YOSYS) flow/synth.tcl,$(BUILD)/1_synth.v)

floorplan: synth
	$(call stage,2_floorplan,$(BUILD)/1_synth.sha256 $(SETTINGS) $(SDC) flow/floorplan.tcl,$(OPENROAD) flow/floorplan.tcl,$(BUILD)/2_floorplan.odb)
	$(call stage,3_macros,$(BUILD)/2_floorplan.sha256 $(SETTINGS) flow/macros.tcl $(PIN_SOURCE),$(OPENROAD) flow/macros.tcl,$(BUILD)/3_macros.odb)
	$(call stage,4_pins,$(BUILD)/3_macros.sha256 $(SETTINGS) flow/pins.tcl $(PIN_SOURCE),$(OPENROAD) flow/pins.tcl,$(BUILD)/4_pins.odb)
	$(call stage,5_scan,$(BUILD)/4_pins.sha256 $(SETTINGS) $(SDC) flow/scan.tcl,$(OPENROAD) flow/scan.tcl,$(BUILD)/5_scan.odb)
	$(call stage,6_pdn,$(BUILD)/5_scan.sha256 $(SETTINGS) flow/pdn.tcl,$(OPENROAD) flow/pdn.tcl,$(BUILD)/6_pdn.odb)

place: floorplan
	$(call stage,7_place,$(BUILD)/6_pdn.sha256 $(SETTINGS) $(SDC) flow/rc.tcl flow/clock_regions.tcl flow/place.tcl,$(OPENROAD) flow/place.tcl,$(BUILD)/7_place.odb)
	$(call stage,7_report,$(BUILD)/7_place.sha256 $(SETTINGS) $(SDC) flow/rc.tcl flow/report_place.tcl,$(OPENROAD) flow/report_place.tcl,$(BUILD)/reports/7_place_summary.txt)
	$(call stage,7_image,$(BUILD)/7_place.sha256 $(SETTINGS) flow/image.tcl,$(IMAGE) flow/image.tcl,$(BUILD)/reports/7_place.png)

BACKEND     := $(SETTINGS) $(SDC) flow/load.tcl flow/rc.tcl

stitch: place
	$(call stage,8_stitch,$(BUILD)/7_place.sha256 $(SETTINGS) $(SDC) flow/rc.tcl flow/stitch.tcl flow/check_chains.tcl,$(OPENROAD) flow/stitch.tcl,$(BUILD)/8_stitch.odb)

# The tree and setup repair, then hold at the fast corner unaged and at the
# slow corner aged, each corner in a session of its own.
cts: stitch
	$(call stage,9_tree,$(BUILD)/8_stitch.sha256 $(BACKEND) flow/clock_regions.tcl flow/trunk_rule.tcl flow/cts.tcl,$(OPENROAD) flow/cts.tcl,$(BUILD)/9_cts_setup.odb)
	$(call stage,9_hold_fast,$(BUILD)/9_tree.sha256 $(BACKEND) flow/hold.tcl,HOLD_CORNER=fast $(OPENROAD) flow/hold.tcl,$(BUILD)/9_hold_fast.odb)
	$(call stage,9_cts,$(BUILD)/9_hold_fast.sha256 $(BACKEND) flow/hold.tcl,HOLD_CORNER=slow $(OPENROAD) flow/hold.tcl,$(BUILD)/9_cts.odb)

grt: cts
	$(call stage,10_grt,$(BUILD)/9_cts.sha256 $(BACKEND) flow/grt.tcl,$(OPENROAD) flow/grt.tcl,$(BUILD)/10_grt.odb)
	$(call stage,10_image,$(BUILD)/10_grt.sha256 $(SETTINGS) flow/image.tcl,PPD_IMAGE=grt $(IMAGE) flow/image.tcl,$(BUILD)/reports/10_grt_congestion.png)

# The trunks are routed alone first, given their antenna diodes, and routed
# again where two of them are closer than the rule, each in a session of its
# own, and held through the full route.
HOLD        := flow/trunk_hold.tcl flow/wire_patches.tcl

route: grt
	$(call stage,10_trunks,$(BUILD)/10_grt.sha256 $(BACKEND) $(HOLD) flow/trunk_rule.tcl flow/trunks.tcl,$(OPENROAD) flow/trunks.tcl,$(BUILD)/10_trunks_pass.odb)
	$(call stage,10_trunk_antennas,$(BUILD)/10_trunks.sha256 $(BACKEND) $(HOLD) flow/pin_access.tcl flow/trunk_antennas.tcl,$(OPENROAD) flow/trunk_antennas.tcl,$(BUILD)/10_trunks_diodes.odb)
	$(call stage,10_trunk_spacing,$(BUILD)/10_trunk_antennas.sha256 $(BACKEND) $(HOLD) flow/pin_access.tcl flow/trunk_spacing.tcl,$(OPENROAD) flow/trunk_spacing.tcl,$(BUILD)/10_trunks.odb)
	$(call stage,11_route,$(BUILD)/10_trunk_spacing.sha256 $(BACKEND) $(HOLD) flow/pin_access.tcl flow/route.tcl,$(OPENROAD) flow/route.tcl,$(BUILD)/11_route.odb)

# Repair on the routed extraction, in rounds that are each rerouted and
# extracted again.
eco: route
	$(call stage,11_eco,$(BUILD)/11_route.sha256 $(BACKEND) flow/extract.tcl flow/extract_db.tcl $(HOLD) flow/pin_access.tcl flow/eco.tcl,$(OPENROAD) flow/eco.tcl,$(BUILD)/11_eco.odb)

final: eco
	$(call stage,12_final,$(BUILD)/11_eco.sha256 $(BACKEND) flow/extract.tcl flow/final.tcl,$(OPENROAD) flow/final.tcl,$(BUILD)/final.odb)
	$(call stage,12_image,$(BUILD)/12_final.sha256 $(SETTINGS) flow/image.tcl,PPD_IMAGE=final $(IMAGE) flow/image.tcl,$(BUILD)/reports/12_final.png)
	$(call stage,12_units,$(BUILD)/12_final.sha256 $(SETTINGS) flow/image.tcl,PPD_IMAGE=units $(IMAGE) flow/image.tcl,$(BUILD)/reports/12_final_units.png)
	$(call stage,12_report_slow,$(BUILD)/12_final.sha256 $(BACKEND) flow/report_final.tcl,PPD_CORNER=slow $(OPENROAD) flow/report_final.tcl,$(BUILD)/reports/12_final_slow_summary.txt)
	$(call stage,12_report_fast,$(BUILD)/12_final.sha256 $(BACKEND) flow/report_final.tcl,PPD_CORNER=fast $(OPENROAD) flow/report_final.tcl,$(BUILD)/reports/12_final_fast_summary.txt)

gds: final
	$(call stage,12_gds,$(BUILD)/12_final.sha256 flow/stream.sh,bash flow/stream.sh,$(BUILD)/final.gds)

# ------------------------------------------------------------------------------
#  Hand-off views
# ------------------------------------------------------------------------------
# One openroad session for each view, corner and mode; each timing model and
# report reads the SPEF of its corner. handoff-views takes the final database
# and GDS as they stand in $(BUILD).
HANDOFF     := $(BUILD)/handoff
HANDOFF_TCL := flow/handoff.tcl
HANDOFF_IN  := $(SETTINGS) flow/rc.tcl $(HANDOFF_TCL)
MODE_SDC    := $(SDC) constraints/ppd_scan.sdc
SPEF_SLOW   := $(BUILD)/13_handoff_spef_slow.sha256
SPEF_FAST   := $(BUILD)/13_handoff_spef_fast.sha256

.PHONY: handoff handoff-views handoff-check handoff-check-case handoff-case

handoff: gds
	@$(MAKE) --no-print-directory handoff-views handoff-check THREADS=$(THREADS)

handoff-views:
	@mkdir -p $(HANDOFF)
	$(call stage,13_handoff_setup,constraints/ppd_longlife.sdc flow/pins.csv $(wildcard flow/trunk_rule.tcl) $(HANDOFF_TCL),HANDOFF_VIEW=setup $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_longlife.sdc)
	@grep -h '^handoff: SKIPPED' $(BUILD)/13_handoff_setup.log || true
	$(call stage,13_handoff_abstract,$(BUILD)/12_final.sha256 $(BUILD)/12_gds.sha256 $(HANDOFF_IN),HANDOFF_VIEW=abstract $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd.lef)
	$(call stage,13_handoff_spef_slow,$(BUILD)/12_final.sha256 $(HANDOFF_IN) flow/extract.tcl,HANDOFF_VIEW=spef HANDOFF_CORNER=slow $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_slow.spef)
	$(call stage,13_handoff_spef_fast,$(BUILD)/12_final.sha256 $(HANDOFF_IN) flow/extract.tcl,HANDOFF_VIEW=spef HANDOFF_CORNER=fast $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_fast.spef)
	$(call stage,13_handoff_sdc_func_slow,$(BUILD)/12_final.sha256 $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=sdc HANDOFF_MODE=func HANDOFF_CORNER=slow $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_func_slow.sdc)
	$(call stage,13_handoff_sdc_func_fast,$(BUILD)/12_final.sha256 $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=sdc HANDOFF_MODE=func HANDOFF_CORNER=fast $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_func_fast.sdc)
	$(call stage,13_handoff_sdc_shift_slow,$(BUILD)/12_final.sha256 $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=sdc HANDOFF_MODE=shift HANDOFF_CORNER=slow $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_shift_slow.sdc)
	$(call stage,13_handoff_sdc_shift_fast,$(BUILD)/12_final.sha256 $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=sdc HANDOFF_MODE=shift HANDOFF_CORNER=fast $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_shift_fast.sdc)
	$(call stage,13_handoff_lib_func_slow,$(SPEF_SLOW) $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=slow $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_func_slow.lib)
	$(call stage,13_handoff_lib_func_fast,$(SPEF_FAST) $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=timing HANDOFF_MODE=func HANDOFF_CORNER=fast $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_func_fast.lib)
	$(call stage,13_handoff_lib_shift_slow,$(SPEF_SLOW) $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=slow $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_shift_slow.lib)
	$(call stage,13_handoff_lib_shift_fast,$(SPEF_FAST) $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=timing HANDOFF_MODE=shift HANDOFF_CORNER=fast $(OPENROAD) $(HANDOFF_TCL),$(HANDOFF)/ppd_shift_fast.lib)
	$(call stage,13_handoff_report_func_slow,$(SPEF_SLOW) $(HANDOFF_IN) $(MODE_SDC) signoff/ppd.power.toml,HANDOFF_VIEW=report HANDOFF_MODE=func HANDOFF_CORNER=slow $(OPENROAD) $(HANDOFF_TCL),$(BUILD)/reports/13_handoff_func_slow_summary.txt)
	$(call stage,13_handoff_report_func_fast,$(SPEF_FAST) $(HANDOFF_IN) $(MODE_SDC) signoff/ppd.power.toml,HANDOFF_VIEW=report HANDOFF_MODE=func HANDOFF_CORNER=fast $(OPENROAD) $(HANDOFF_TCL),$(BUILD)/reports/13_handoff_func_fast_summary.txt)
	$(call stage,13_handoff_report_shift_slow,$(SPEF_SLOW) $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=report HANDOFF_MODE=shift HANDOFF_CORNER=slow $(OPENROAD) $(HANDOFF_TCL),$(BUILD)/reports/13_handoff_shift_slow_summary.txt)
	$(call stage,13_handoff_report_shift_fast,$(SPEF_FAST) $(HANDOFF_IN) $(MODE_SDC),HANDOFF_VIEW=report HANDOFF_MODE=shift HANDOFF_CORNER=fast $(OPENROAD) $(HANDOFF_TCL),$(BUILD)/reports/13_handoff_shift_fast_summary.txt)
	@mkdir -p $(HANDOFF)/reports
	@cp $(BUILD)/reports/13_handoff_*_summary.txt $(BUILD)/reports/13_handoff_*_timing.txt $(BUILD)/reports/13_handoff_*_slew.txt $(HANDOFF)/reports/
	@ls -l $(HANDOFF)

# Every view read back in fresh sessions: the LEF against the GDS in
# KLayout, each timing model and SDC by OpenSTA on the netlist.
handoff-check:
	tests/handoff/check_handoff.sh $(HANDOFF) $(BUILD)/handoff-check

# A truncated LEF must fail the read-back.
handoff-check-case:
	@rm -rf $(BUILD)/handoff-check-case/views
	@mkdir -p $(BUILD)/handoff-check-case/views
	@ln -s $(abspath $(HANDOFF))/ppd* $(BUILD)/handoff-check-case/views/
	@rm $(BUILD)/handoff-check-case/views/ppd.lef
	@cp tests/cases/handoff_truncated.lef $(BUILD)/handoff-check-case/views/ppd.lef
	@if tests/handoff/check_handoff.sh $(BUILD)/handoff-check-case/views $(BUILD)/handoff-check-case \
	    > $(BUILD)/handoff-check-case/case.log 2>&1; then \
	    cat $(BUILD)/handoff-check-case/case.log; \
	    echo "handoff-check passed a truncated LEF"; \
	    exit 1; \
	fi
	@grep -E '^FAIL lef' $(BUILD)/handoff-check-case/case.log
	@echo "handoff-check rejects the truncated LEF"

# The placed database has no wires: the SPEF view must refuse it.
handoff-case: place
	@mkdir -p $(BUILD)/handoff-case
	@cp $(BUILD)/7_place.odb $(BUILD)/handoff-case/final.odb
	@if PPD_BUILD_DIR=$(BUILD)/handoff-case HANDOFF_VIEW=spef HANDOFF_CORNER=slow $(OPENROAD) $(HANDOFF_TCL) \
	    > $(BUILD)/handoff-case/case.log 2>&1; then \
	    cat $(BUILD)/handoff-case/case.log; \
	    echo "handoff wrote a SPEF from an unrouted database"; \
	    exit 1; \
	fi
	@grep -E 'is not routed \([0-9]+ nets without wires\)' $(BUILD)/handoff-case/case.log
	@echo "handoff rejects the unrouted database"

# The whole sign-off run and the project's own checks, after every stage to
# the GDS.
signoff:
	bash tests/signoff.sh

# The feed points of the IR analysis follow the power grid; the file is
# committed, so that sign-off reads the same points in every run.
power-sources: floorplan
	$(OPENROAD) flow/power_sources.tcl

# ------------------------------------------------------------------------------
#  Checks
# ------------------------------------------------------------------------------
check-floorplan: place
	CHECK_SETTINGS=flow/settings.tcl CHECK_FLOORPLAN=$(BUILD)/2_floorplan.odb CHECK_PLACED=$(BUILD)/7_place.odb \
	    $(OPENROAD) flow/check_floorplan.tcl

# Placed density of the lane band, the stack columns, the centre column and
# the channels.
.PHONY: regions

regions: place
	$(OPENROAD) flow/report_regions.tcl

# Scan chains: the shift simulation of the stitched netlist, and the cases
# that the simulation and the chain check must reject.
.PHONY: scan-shift scan-shift-case check-chains-case

scan-shift: stitch
	tests/scan/run_shift.sh $(BUILD)/8_stitch.v $(BUILD)/reports/8_stitch_chains.json $(BUILD)/scan_shift

scan-shift-case: stitch
	tests/scan/run_shift_case.sh $(BUILD)/8_stitch.v $(BUILD)/reports/8_stitch_chains.json $(BUILD)/scan_shift_case

check-chains-case: stitch
	tests/scan/run_stitch_case.sh $(BUILD)/8_stitch.odb $(BUILD)/check_chains_case

# ppd's hand-written case breaks the targets on purpose: the check must fail.
# ppd_lane's case is its placed database with one window macro turned, the
# plan-state macro moved over the south pins and reg_req moved down onto
# the west stack.
ifeq ($(LEVEL),ppd)
check-floorplan-case:
	@mkdir -p $(BUILD)
	@if CHECK_SETTINGS=flow/settings.tcl CHECK_FLOORPLAN=tests/cases/floorplan_wrong.def CHECK_PLACED=tests/cases/floorplan_wrong.def \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1; then \
	    cat $(BUILD)/check_floorplan_case.log; \
	    echo "check_floorplan passed a wrong floorplan"; \
	    exit 1; \
	fi
	@grep -E '^FAIL' $(BUILD)/check_floorplan_case.log
	@grep -q 'floorplan check failed' $(BUILD)/check_floorplan_case.log
	@echo "check_floorplan rejects the wrong floorplan"
else
check-floorplan-case: place
	@mkdir -p $(BUILD)/check-floorplan-case
	@CASE_INPUT=$(BUILD)/7_place.odb CASE_OUTPUT=$(BUILD)/check-floorplan-case/broken.odb \
	    $(OPENROAD) tests/cases/floorplan_ppd_lane_break.tcl > $(BUILD)/check-floorplan-case/break.log 2>&1 \
	    || { tail -n 20 $(BUILD)/check-floorplan-case/break.log; echo "floorplan case not built"; exit 1; }
	@grep '^broken:' $(BUILD)/check-floorplan-case/break.log
	@if CHECK_SETTINGS=flow/settings.tcl CHECK_FLOORPLAN=$(BUILD)/2_floorplan.odb CHECK_PLACED=$(BUILD)/check-floorplan-case/broken.odb \
	    $(OPENROAD) flow/check_floorplan.tcl > $(BUILD)/check-floorplan-case/check.log 2>&1; then \
	    cat $(BUILD)/check-floorplan-case/check.log; \
	    echo "check_floorplan passed a wrong floorplan"; \
	    exit 1; \
	fi
	@grep -q 'floorplan check failed' $(BUILD)/check-floorplan-case/check.log
	@missed=0; for item in macro.lane3 pins.south_clear.plan pins.west_clear pins.west_order; do \
	    grep "^FAIL $$item:" $(BUILD)/check-floorplan-case/check.log || { echo "no failure on $$item"; missed=1; }; \
	done; \
	[ $$missed -eq 0 ]
	@echo "check_floorplan rejects the wrong floorplan"
endif

# ------------------------------------------------------------------------------
#  Own checks: four-state run, starting utilization, clock tree, clock trunks
# ------------------------------------------------------------------------------
XSIM_NETLIST ?= $(BUILD)/final.v
XSIM_FRAMES  ?= 1
TRUNKS_DB    ?= $(BUILD)/final.odb
GCD_CASE     := build/trunks-case
GCD_ROUTED   := $(GCD_CASE)/gcd/results/ihp-sg13g2/gcd/base/5_route.odb
GCD_RULE     := $(GCD_CASE)/gcd_rule/results/ihp-sg13g2/gcd/base/5_route.odb

.PHONY: xsim xsim-case utilization utilization-case clock-report clock-report-case trunks trunks-case trunks-spacing-case trunks-gate-case

xsim:
	python3 tests/xsim/run_xsim.py $(XSIM_NETLIST) --out $(BUILD)/xsim --frames $(XSIM_FRAMES)

# The cut reset leaves egr_frame unknown after reset: the run must fail on it.
xsim-case:
	@mkdir -p $(BUILD)/xsim-case
	@if python3 tests/xsim/run_xsim.py $(XSIM_NETLIST) --out $(BUILD)/xsim-case --frames 0 \
	    --cut tests/cases/xsim_unreset.txt > $(BUILD)/xsim-case/case.log 2>&1; then \
	    cat $(BUILD)/xsim-case/case.log; \
	    echo "xsim passed a netlist with a cut reset"; \
	    exit 1; \
	fi
	@tail -n 1 $(BUILD)/xsim-case/case.log | grep -E '^XSIM FAIL egr_frame [0-9.]+$$'
	@echo "xsim rejects the cut reset"

utilization: floorplan
	@mkdir -p $(BUILD)/reports
	UTILIZATION_INPUT=$(BUILD)/2_floorplan.odb $(OPENROAD) flow/report_utilization.tcl \
	    | tee $(BUILD)/reports/2_utilization.txt

# One outline holds too little, the other stands on its short edge.
UTILIZATION_CASE := $(if $(filter ppd,$(LEVEL)),utilization,utilization_$(LEVEL))

utilization-case:
	@mkdir -p $(BUILD)
	@for outline in low tall; do \
	    if UTILIZATION_INPUT=tests/cases/$(UTILIZATION_CASE)_$$outline.def $(OPENROAD) flow/report_utilization.tcl \
	        > $(BUILD)/utilization_$$outline.log 2>&1; then \
	        cat $(BUILD)/utilization_$$outline.log; \
	        echo "report_utilization passed the $$outline outline"; \
	        exit 1; \
	    fi; \
	    grep -q 'utilization check failed' $(BUILD)/utilization_$$outline.log || exit 1; \
	done
	@grep '^FAIL utilization' $(BUILD)/utilization_low.log
	@grep -E '^FAIL (aspect|long_edge)' $(BUILD)/utilization_tall.log
	@echo "report_utilization rejects both outlines"

# Arrivals, skew, gate-to-register skew, depth and hold buffers, one corner a
# session; both corners run before the verdict.
CLOCK_DB    ?= $(BUILD)/9_cts.odb
CLOCK_CASE  := $(BUILD)/clock-case

clock-report:
	@mkdir -p $(BUILD)/reports
	@status=0; for corner in slow fast; do \
	    CLOCK_INPUT=$(CLOCK_DB) CLOCK_CORNER=$$corner CLOCK_TABLE=$(BUILD)/reports/clock_$$corner.txt \
	        $(OPENROAD) flow/report_clock.tcl > $(BUILD)/reports/clock_$$corner.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL)' $(BUILD)/reports/clock_$$corner.log | sed "s/^/$$corner /"; \
	    cat $(BUILD)/reports/clock_$$corner.txt 2>/dev/null || tail -n 5 $(BUILD)/reports/clock_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "clock report failed"; exit 1; fi

# One clock gate drives its registers through three delay cells: the report
# must fail on that gate's skew to its registers.
clock-report-case:
	@mkdir -p $(CLOCK_CASE)
	@CLOCK_INPUT=$(CLOCK_DB) CLOCK_OUTPUT=$(CLOCK_CASE)/late_gate.odb \
	    $(OPENROAD) tests/cases/clock_late_gate.tcl > $(CLOCK_CASE)/make.log 2>&1 \
	    || { tail -n 20 $(CLOCK_CASE)/make.log; echo "clock case not built"; exit 1; }
	@if CLOCK_INPUT=$(CLOCK_CASE)/late_gate.odb CLOCK_CORNER=slow CLOCK_TABLE=$(CLOCK_CASE)/clock_slow.txt \
	    $(OPENROAD) flow/report_clock.tcl > $(CLOCK_CASE)/report.log 2>&1; then \
	    cat $(CLOCK_CASE)/report.log; \
	    echo "report_clock passed a gate with delayed registers"; \
	    exit 1; \
	fi
	@grep '^FAIL clk.gate_to_register' $(CLOCK_CASE)/report.log
	@grep -q 'clock report failed' $(CLOCK_CASE)/report.log
	@echo "report_clock rejects the delayed gate"

TRUNKS_TXT   ?= $(BUILD)/reports/trunks.txt

trunks:
	@mkdir -p $(BUILD)/reports
	@if ! TRUNKS_INPUT=$(TRUNKS_DB) $(OPENROAD) flow/report_trunks.tcl > $(TRUNKS_TXT) 2>&1; then \
	    grep -vE '^(SEG|SPACE)' $(TRUNKS_TXT) | tail -n 30; \
	    echo "trunk check failed, see $(TRUNKS_TXT)"; \
	    exit 1; \
	fi
	@grep -vE '^(SEG|NET|SPACE)' $(TRUNKS_TXT) | tail -n 15

# The stock gcd routes its clock on Metal2 and Metal3 at minimum width.
trunks-case:
	@mkdir -p $(GCD_CASE)
	@bash tests/cases/trunks_gcd.sh stock $(GCD_CASE) > $(GCD_CASE)/gcd.log 2>&1 \
	    || { tail -n 30 $(GCD_CASE)/gcd.log; echo "gcd run failed"; exit 1; }
	@if TRUNKS_INPUT=$(GCD_ROUTED) TRUNKS_CLOCKS=clk $(OPENROAD) flow/report_trunks.tcl \
	    > $(GCD_CASE)/trunks.log 2>&1; then \
	    cat $(GCD_CASE)/trunks.log; \
	    echo "report_trunks passed the stock gcd clock"; \
	    exit 1; \
	fi
	@grep '^FAIL trunks.layers_width' $(GCD_CASE)/trunks.log
	@grep -q 'trunk check failed' $(GCD_CASE)/trunks.log
	@echo "report_trunks rejects the stock gcd clock"

# The rerouted gcd with one foreign wire 0.25 um beside a trunk, and again
# with a foreign patch alone (a RECT of a wire, which the path iterator
# skips). Its own landing stubs on Metal2 and Metal3 already fail, so each
# case counts failing segments against the unmodified database.
SPACING_KINDS := wire patch

trunks-spacing-case:
	@mkdir -p $(GCD_CASE)
	@bash tests/cases/trunks_gcd.sh rule $(GCD_CASE) > $(GCD_CASE)/gcd_rule.log 2>&1 \
	    || { tail -n 30 $(GCD_CASE)/gcd_rule.log; echo "gcd run failed"; exit 1; }
	@TRUNKS_INPUT=$(GCD_RULE) TRUNKS_CLOCKS=clk $(OPENROAD) flow/report_trunks.tcl > $(GCD_CASE)/trunks_rule.log 2>&1 || true
	@count() { sed -n "s/^[A-Z]* trunks\.$$1: \([0-9][0-9]*\) of .*/\1/p" $$2; }; \
	for kind in $(SPACING_KINDS); do \
	    CASE_KIND=$$kind CASE_INPUT=$(GCD_RULE) CASE_OUTPUT=$(GCD_CASE)/spacing_$$kind.odb $(OPENROAD) tests/cases/trunks_spacing.tcl \
	        > $(GCD_CASE)/spacing_$$kind.log 2>&1 || { tail -n 30 $(GCD_CASE)/spacing_$$kind.log; echo "spacing case $$kind not built"; exit 1; }; \
	    grep '^case_spacing' $(GCD_CASE)/spacing_$$kind.log; \
	    log=$(GCD_CASE)/trunks_spacing_$$kind.log; \
	    if TRUNKS_INPUT=$(GCD_CASE)/spacing_$$kind.odb TRUNKS_CLOCKS=clk $(OPENROAD) flow/report_trunks.tcl > $$log 2>&1; then \
	        cat $$log; echo "report_trunks passed the foreign $$kind"; exit 1; \
	    fi; \
	    grep -q 'trunk check failed' $$log || { tail -n 30 $$log; echo "report_trunks stopped before its verdict"; exit 1; }; \
	    grep '^FAIL trunks.spacing' $$log || { echo "no spacing verdict for the foreign $$kind"; exit 1; }; \
	    base_space=$$(count spacing $(GCD_CASE)/trunks_rule.log); \
	    base_width=$$(count layers_width $(GCD_CASE)/trunks_rule.log); \
	    case_space=$$(count spacing $$log); \
	    case_width=$$(count layers_width $$log); \
	    echo "$$kind: failing segments, unmodified and case: spacing $$base_space $$case_space, layers_width $$base_width $$case_width"; \
	    [ -n "$$base_space" ] && [ -n "$$base_width" ] && [ -n "$$case_space" ] && [ -n "$$case_width" ] \
	        || { echo "trunk report verdict lines missing"; exit 1; }; \
	    [ $$case_space -gt $$base_space ] || { echo "the foreign $$kind added no spacing failure"; exit 1; }; \
	    [ $$case_width -le $$base_width ] || { echo "the foreign $$kind added layer or width failures"; exit 1; }; \
	    echo "report_trunks rejects the foreign $$kind beside a trunk"; \
	done

# The trunk into the most clock gates loses its rule and is drawn again at
# minimum width on Metal2 and Metal3, from the trunk stage's database.
GATE_DB     ?= $(BUILD)/10_trunks.odb
GATE_CASE   := $(BUILD)/trunks-gate-case

trunks-gate-case:
	@mkdir -p $(GATE_CASE)
	@CASE_INPUT=$(GATE_DB) CASE_OUTPUT=$(GATE_CASE)/gate.odb $(OPENROAD) tests/cases/trunks_gate.tcl \
	    > $(GATE_CASE)/case.log 2>&1 || { tail -n 20 $(GATE_CASE)/case.log; echo "gate case not built"; exit 1; }
	@grep '^case_gate' $(GATE_CASE)/case.log
	@if TRUNKS_INPUT=$(GATE_CASE)/gate.odb $(OPENROAD) flow/report_trunks.tcl > $(GATE_CASE)/trunks.log 2>&1; then \
	    grep -vE '^(SEG|NET|SPACE)' $(GATE_CASE)/trunks.log; \
	    echo "report_trunks passed a net into clock gates on Metal2 and Metal3"; \
	    exit 1; \
	fi
	@grep -q 'trunk check failed' $(GATE_CASE)/trunks.log || { tail -n 30 $(GATE_CASE)/trunks.log; echo "report_trunks stopped before its verdict"; exit 1; }
	@grep '^FAIL trunks.layers_width' $(GATE_CASE)/trunks.log
	@net=$$(sed -n 's/^case_gate \([^ ]*\) .*/\1/p' $(GATE_CASE)/case.log); \
	failing=$$(awk -v net="$$net" '$$1 == "SEG" && $$2 == net && ($$3 == "Metal2" || $$3 == "Metal3") && / FAIL /' $(GATE_CASE)/trunks.log | wc -l); \
	echo "$$net: $$failing failing segments on Metal2 and Metal3"; \
	[ "$$failing" -gt 0 ] || { echo "no failing segment of $$net"; exit 1; }
	@echo "report_trunks rejects the net into clock gates at minimum width"

early: stitch
	signoff run $(SIGNOFF) --early $(BUILD)/8_stitch.odb

validate:
	signoff validate $(SIGNOFF)

# ------------------------------------------------------------------------------
#  Reference model and continuous integration
# ------------------------------------------------------------------------------
include tests/compare/compare.mk
include tests/equivalence/equivalence.mk

# Function, model comparison, flow through placement and its checks, and the
# early sign-off run; the closing line counts the steps.
ci:
	bash tests/ci.sh

clean-flow:
	rm -rf $(BUILD)

# ======================================================================
# Makefile
# Flow of lucknow-ilv from synthesis to placement
# ======================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

DESIGN   := lucknow_ilv
BUILD    := build/$(DESIGN)
STAMPS   := $(BUILD)/stamps
LOGS     := $(BUILD)/logs
OPENROAD := openroad -no_splash -exit -threads 4
SIGNOFF  := signoff/$(DESIGN).toml
PYTHON_EXE ?= python3
SIGNOFF_FLAGS ?=

export BUILD_DIR := $(BUILD)

RTL := design.json $(shell sed -n 's/^ *"\(rtl\/[^"]*\.sv\)".*/\1/p' design.json)

# Inputs of each stage
SYNTH_IN     := $(RTL) flow/synth.tcl flow/config.tcl
FLOORPLAN_IN := $(BUILD)/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl \
                flow/scan_insert.tcl flow/config.tcl constraints/func.sdc
PDN_IN       := $(BUILD)/floorplan.odb flow/pdn.tcl flow/config.tcl
PLACE_IN     := $(BUILD)/pdn.odb flow/place.tcl flow/scan_insert.tcl flow/config.tcl \
                constraints/func.sdc
REPORT_IN    := $(BUILD)/placed.odb flow/report_timing.tcl flow/config.tcl constraints/func.sdc

# ----------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------

# A stage reruns when the content of its inputs differs from the hash
# kept in its stamp, whatever the file dates say.
# $(call stage,name,inputs,command,output)
define stage
	@mkdir -p $(STAMPS) $(LOGS)
	@hash=$$(sha256sum $(2) | sha256sum | cut -c1-64) || exit 1; \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged"; \
	else \
	    rm -f $(STAMPS)/$(1); \
	    echo "$(1): running, log in $(LOGS)/$(1).log"; \
	    start=$$(date +%s); \
	    if ! $(3) > $(LOGS)/$(1).log 2>&1; then \
	        tail -n 20 $(LOGS)/$(1).log; \
	        echo "$(1): failed"; \
	        exit 1; \
	    fi; \
	    echo "$$hash" > $(STAMPS)/$(1); \
	    echo "$(1): done in $$(( $$(date +%s) - start )) s"; \
	fi
endef

.NOTPARALLEL:

# ONLY=1 runs the named stage alone on the databases already built, for
# work on one stage while its inputs are being changed elsewhere.
after = $(if $(ONLY),,$(1))

.PHONY: all synth floorplan place report early check-floorplan \
        check-floorplan-bad function model-tests ci cts clock-report route final signoff clean \
        eco extract clock-report-final clock-report-bad cell-report cell-report-bad scan-shift-final picture \
        views views-bad

all: report

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth:
	$(call stage,synth,$(SYNTH_IN),yosys -c flow/synth.tcl,$(BUILD)/synth.v)

floorplan: synth
	$(call stage,floorplan,$(FLOORPLAN_IN),$(OPENROAD) flow/floorplan.tcl,$(BUILD)/floorplan.odb)
	$(call stage,pdn,$(PDN_IN),$(OPENROAD) flow/pdn.tcl,$(BUILD)/pdn.odb)

place: floorplan
	$(call stage,place,$(PLACE_IN),$(OPENROAD) flow/place.tcl,$(BUILD)/placed.odb)

# The picture needs the GUI, which renders offscreen.
report: place
	$(call stage,report,$(REPORT_IN),QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/report_timing.tcl,$(BUILD)/reports/place_summary.txt)
	@cat $(BUILD)/reports/place_summary.txt

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

early: place
	signoff run $(SIGNOFF) --early $(BUILD)/placed.odb

check-floorplan: place
	CHECK_ODB=$(BUILD)/placed.odb $(OPENROAD) scripts/check_floorplan.tcl

# A copy with one bank moved 4 um west must fail the check.
check-floorplan-bad: place
	@printf '%s\n' \
	    'read_db $(BUILD)/placed.odb' \
	    'set block [ord::get_db_block]' \
	    'foreach inst [$$block getInsts] {' \
	    '    if {[[$$inst getMaster] isBlock]} {' \
	    '        $$inst setPlacementStatus PLACED' \
	    '        lassign [$$inst getLocation] x y' \
	    '        $$inst setLocation [expr {$$x - [$$block micronsToDbu 4]}] $$y' \
	    '        break' \
	    '    }' \
	    '}' \
	    'write_db $(BUILD)/placed_bad.odb' | $(OPENROAD) > $(LOGS)/placed_bad.log 2>&1
	@if CHECK_ODB=$(BUILD)/placed_bad.odb $(OPENROAD) scripts/check_floorplan.tcl; then \
	    echo "check-floorplan-bad: the check passed a moved bank"; \
	    exit 1; \
	fi
	@echo "check-floorplan-bad: the check rejected the moved bank as expected"

# Sign-off's function checks on the RTL and its bench
function:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff/function -j 8

model-tests:
	python3 -m pytest -q tests

# Every check runs, and the target fails if any of them failed.
ci:
	@status=0; passed=0; failed=0; \
	for check in function model-tests four-state four-state-bad early check-floorplan check-floorplan-bad; do \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        status=1; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	exit $$status

# ----------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------

CTS_IN          := $(BUILD)/placed.odb flow/cts.tcl flow/clock_trim.tcl flow/config.tcl constraints/func.sdc
CTS_REPAIR_IN   := $(BUILD)/cts_tree.odb flow/cts.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl constraints/func.sdc
CLOCK_REPORT_IN := $(BUILD)/cts.odb scripts/clock_report.tcl flow/config.tcl constraints/func.sdc

cts: place
	$(call stage,cts_tree,$(CTS_IN),CTS_STEP=tree $(OPENROAD) flow/cts.tcl,$(BUILD)/cts_tree.odb)
	$(call stage,cts,$(CTS_REPAIR_IN),CTS_STEP=repair $(OPENROAD) flow/cts.tcl,$(BUILD)/cts.odb)

# One corner in each session, because two corners loaded together mix
# the divided clocks' latencies
clock-report: cts
	$(call stage,clock_slow,$(CLOCK_REPORT_IN),CLOCK_CORNER=slow $(OPENROAD) scripts/clock_report.tcl,$(BUILD)/reports/clock_slow.txt)
	$(call stage,clock_fast,$(CLOCK_REPORT_IN),CLOCK_CORNER=fast $(OPENROAD) scripts/clock_report.tcl,$(BUILD)/reports/clock_fast.txt)
	@cat $(BUILD)/reports/clock_slow.txt $(BUILD)/reports/clock_fast.txt

# ----------------------------------------------------------------------
# Later stages
# ----------------------------------------------------------------------

ROUTE_OPENROAD := openroad -no_splash -exit -threads 12
GRT_IN    := $(BUILD)/cts.odb flow/route.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl \
             constraints/func.sdc
SPLIT_IN  := $(BUILD)/grt_repair.odb flow/route.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl \
             constraints/func.sdc
TRIM_IN   := $(BUILD)/grt_split.odb flow/route.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl \
             constraints/func.sdc
HOLD_IN   := $(BUILD)/grt.odb flow/route.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl \
             constraints/func.sdc
HOLD_FAST_IN  := $(BUILD)/grt_hold.odb flow/route.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl \
                 constraints/func.sdc
HOLD_SHIFT_IN := $(BUILD)/grt_hold_fast.odb flow/route.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl \
                 constraints/shift.sdc
HOLD_SHIFT_SLOW_IN := $(BUILD)/grt_hold_shift.odb flow/route.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl \
                      constraints/shift.sdc
CLOSE_IN  := $(BUILD)/grt_hold_shift_slow.odb flow/route.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl \
             constraints/func.sdc
DRT_IN    := $(BUILD)/grt_close.odb flow/route.tcl flow/clock_trim.tcl flow/common.tcl flow/config.tcl \
             constraints/func.sdc
ECO_SPEF_IN := $(BUILD)/routed.odb flow/extract.tcl flow/common.tcl flow/config.tcl
ECO_COMMON := $(BUILD)/routed.spef flow/eco.tcl flow/common.tcl flow/config.tcl
ECO_CLOCK_IN := $(BUILD)/routed.odb $(ECO_COMMON) constraints/func.sdc flow/clock_trim.tcl
ECO_SETUP_IN := $(BUILD)/eco_clock.odb $(ECO_COMMON) constraints/func.sdc
ECO_SLOW_IN  := $(BUILD)/eco_setup.odb $(ECO_COMMON) constraints/func.sdc
ECO_FAST_IN  := $(BUILD)/eco_hold_slow.odb $(ECO_COMMON) constraints/func.sdc
ECO_SHIFT_IN := $(BUILD)/eco_hold_fast.odb $(ECO_COMMON) constraints/shift.sdc
ECO_SHIFT_SLOW_IN := $(BUILD)/eco_hold_shift.odb $(ECO_COMMON) constraints/shift.sdc
ECO_APPLY_IN := $(BUILD)/routed.odb $(BUILD)/eco_swaps.odb flow/eco.tcl
ECO_INSERT_IN := $(BUILD)/eco.odb $(ECO_COMMON) constraints/func.sdc \
                 $(foreach step,hold_slow hold_fast hold_shift hold_shift_slow,$(BUILD)/reports/eco_hold_left_$(step).txt)
ECO_REROUTE_IN := $(BUILD)/eco_placed.odb flow/eco_reroute.tcl flow/common.tcl flow/config.tcl
# The database that the final stage starts from: eco_insert, after the
# flavour swaps and delay cells on the routed database (flow/eco.tcl),
# eco (swaps only) or routed
FINAL_FROM ?= eco_insert
FINAL_IN  := $(BUILD)/$(FINAL_FROM).odb flow/final.tcl flow/common.tcl flow/config.tcl
GDS_IN    := $(BUILD)/final.def scripts/stream_gds.py

route: $(call after,cts)
	$(call stage,grt,$(GRT_IN),ROUTE_STEP=global $(ROUTE_OPENROAD) flow/route.tcl,$(BUILD)/grt_repair.odb)
	$(call stage,grt_split,$(SPLIT_IN),ROUTE_STEP=split $(ROUTE_OPENROAD) flow/route.tcl,$(BUILD)/grt_split.odb)
	$(call stage,grt_trim,$(TRIM_IN),ROUTE_STEP=trim $(ROUTE_OPENROAD) flow/route.tcl,$(BUILD)/grt.odb)
	$(call stage,grt_hold,$(HOLD_IN),ROUTE_STEP=hold $(ROUTE_OPENROAD) flow/route.tcl,$(BUILD)/grt_hold.odb)
	$(call stage,grt_hold_fast,$(HOLD_FAST_IN),ROUTE_STEP=hold_fast $(ROUTE_OPENROAD) flow/route.tcl,$(BUILD)/grt_hold_fast.odb)
	$(call stage,grt_hold_shift,$(HOLD_SHIFT_IN),ROUTE_STEP=hold_shift SDC_FILE=constraints/shift.sdc $(ROUTE_OPENROAD) flow/route.tcl,$(BUILD)/grt_hold_shift.odb)
	$(call stage,grt_hold_shift_slow,$(HOLD_SHIFT_SLOW_IN),ROUTE_STEP=hold_shift_slow SDC_FILE=constraints/shift.sdc $(ROUTE_OPENROAD) flow/route.tcl,$(BUILD)/grt_hold_shift_slow.odb)
	$(call stage,grt_close,$(CLOSE_IN),ROUTE_STEP=close $(ROUTE_OPENROAD) flow/route.tcl,$(BUILD)/grt_close.odb)
	$(call stage,drt,$(DRT_IN),ROUTE_STEP=detail $(ROUTE_OPENROAD) flow/route.tcl,$(BUILD)/routed.odb)

# Flavour swaps for the last setup and hold misses on the routed
# database, with its extraction, one corner and mode a session
eco: $(call after,route)
	$(call stage,extract_routed,$(ECO_SPEF_IN),EXTRACT_STAGE=routed $(OPENROAD) flow/extract.tcl,$(BUILD)/routed.spef)
	$(call stage,eco_clock,$(ECO_CLOCK_IN),ECO_STEP=clock $(OPENROAD) flow/eco.tcl,$(BUILD)/eco_clock.odb)
	$(call stage,eco_setup,$(ECO_SETUP_IN),ECO_STEP=setup $(OPENROAD) flow/eco.tcl,$(BUILD)/eco_setup.odb)
	$(call stage,eco_hold_slow,$(ECO_SLOW_IN),ECO_STEP=hold_slow $(OPENROAD) flow/eco.tcl,$(BUILD)/eco_hold_slow.odb)
	$(call stage,eco_hold_fast,$(ECO_FAST_IN),ECO_STEP=hold_fast $(OPENROAD) flow/eco.tcl,$(BUILD)/eco_hold_fast.odb)
	$(call stage,eco_hold_shift,$(ECO_SHIFT_IN),ECO_STEP=hold_shift SDC_FILE=constraints/shift.sdc $(OPENROAD) flow/eco.tcl,$(BUILD)/eco_hold_shift.odb)
	$(call stage,eco_hold_shift_slow,$(ECO_SHIFT_SLOW_IN),ECO_STEP=hold_shift_slow SDC_FILE=constraints/shift.sdc $(OPENROAD) flow/eco.tcl,$(BUILD)/eco_swaps.odb)
	$(call stage,eco_apply,$(ECO_APPLY_IN),ECO_STEP=apply $(OPENROAD) flow/eco.tcl,$(BUILD)/eco.odb)
	$(call stage,eco_insert,$(ECO_INSERT_IN),ECO_STEP=insert $(OPENROAD) flow/eco.tcl,$(BUILD)/eco_placed.odb)
	$(call stage,eco_reroute,$(ECO_REROUTE_IN),$(ROUTE_OPENROAD) flow/eco_reroute.tcl,$(BUILD)/eco_insert.odb)

final: $(call after,$(if $(filter eco eco_insert,$(FINAL_FROM)),eco,route))
	$(call stage,final,$(FINAL_IN),FINAL_FROM=$(FINAL_FROM) $(OPENROAD) flow/final.tcl,$(BUILD)/final.odb)
	$(call stage,gds,$(GDS_IN),$(PYTHON_EXE) scripts/stream_gds.py $(BUILD)/final.def $(BUILD)/final.gds,$(BUILD)/final.gds)

EXTRACT_IN := $(BUILD)/final.odb flow/extract.tcl flow/common.tcl flow/config.tcl

extract: $(call after,final)
	$(call stage,extract,$(EXTRACT_IN),$(OPENROAD) flow/extract.tcl,$(BUILD)/final.spef)

# Clock report on the routed database with its extracted parasitics, in
# a report folder of its own
FINAL_CLOCK := CLOCK_ODB=$(BUILD)/final.odb CLOCK_SPEF=$(BUILD)/final.spef BUILD_DIR=$(BUILD)/routed_clock

clock-report-final: $(call after,extract)
	@status=0; \
	for corner in slow fast; do \
	    rm -f $(BUILD)/routed_clock/reports/clock_$$corner.txt; \
	    CLOCK_CORNER=$$corner $(FINAL_CLOCK) $(OPENROAD) scripts/clock_report.tcl \
	        > $(LOGS)/clock_final_$$corner.log 2>&1 || status=1; \
	    cat $(BUILD)/routed_clock/reports/clock_$$corner.txt || status=1; \
	done; \
	exit $$status

# A copy with one SRAM's clock pin eight buffers late must fail the
# clock report.
clock-report-bad: $(call after,cts)
	@$(OPENROAD) scripts/late_macro_clock.tcl > $(LOGS)/clock_bad.log 2>&1
	@if CLOCK_ODB=$(BUILD)/clock_bad.odb BUILD_DIR=$(BUILD)/bad_clock \
	        $(OPENROAD) scripts/clock_report.tcl > $(LOGS)/clock_bad_report.log 2>&1; then \
	    echo "clock-report-bad: the report passed a late SRAM clock"; \
	    exit 1; \
	fi
	@grep -A 12 '^domain' $(BUILD)/bad_clock/reports/clock_slow.txt
	@echo "clock-report-bad: the late SRAM clock was found as expected"

# The picture needs the GUI, which renders offscreen.
# doc/routed.png, the README's picture, is this picture reduced.
picture: $(call after,final)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui scripts/routed_picture.tcl > $(LOGS)/picture.log 2>&1
	convert $(BUILD)/routed.png -resize 640x -colors 64 doc/routed.png
	@ls -l $(BUILD)/routed.png doc/routed.png

cell-report: $(call after,final)
	$(OPENROAD) scripts/cell_report.tcl

# A copy with every logic cell swapped to its SLVT twin must fail.
cell-report-bad: $(call after,final)
	@printf '%s\n' \
	    'read_db $(BUILD)/final.odb' \
	    'set db [ord::get_db]' \
	    'foreach inst [[ord::get_db_block] getInsts] {' \
	    '    set name [[$$inst getMaster] getName]' \
	    '    if {[regsub {_ASAP7_75t_(L|R)$$} $$name {_ASAP7_75t_SL} twin]} {' \
	    '        set master [$$db findMaster $$twin]' \
	    '        if {$$master ne "NULL"} { $$inst swapMaster $$master }' \
	    '    }' \
	    '}' \
	    'write_db $(BUILD)/final_bad.odb' | $(OPENROAD) > $(LOGS)/final_bad.log 2>&1
	@if CELL_ODB=$(BUILD)/final_bad.odb $(OPENROAD) scripts/cell_report.tcl; then \
	    echo "cell-report-bad: the report passed an all-SLVT copy"; \
	    exit 1; \
	fi
	@echo "cell-report-bad: the all-SLVT copy was rejected as expected"

scan-shift-final: $(call after,final)
	python3 scripts/scan_shift.py --database $(BUILD)/final.odb --build build/dft_final

# The full sign-off, then the project's own scripts. A script that fails
# is open when its key stands in signoff/pending, and fails the target
# otherwise.
OWN_CHECKS := clock_report:clock-report-final clock_report_bad:clock-report-bad \
              slvt_share:cell-report \
              slvt_share_bad:cell-report-bad four_state:four-state \
              four_state_bad:four-state-bad scan_shift:scan-shift-final

signoff: $(call after,final) extract picture
	@status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) || status=1; \
	for entry in $(OWN_CHECKS); do \
	    key=$${entry%%:*}; target=$${entry#*:}; \
	    if $(MAKE) --no-print-directory $$target; then \
	        echo "own check $$key: passed"; \
	    elif grep -q "^$$key " signoff/pending; then \
	        echo "own check $$key: failed, listed in signoff/pending"; \
	    else \
	        echo "own check $$key: failed"; \
	        status=1; \
	    fi; \
	done; \
	if ! $(MAKE) --no-print-directory views; then \
	    echo "views: failed"; \
	    status=1; \
	fi; \
	exit $$status

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

VIEWS          := $(BUILD)/views
VIEWS_OPENROAD := openroad -no_splash -exit -threads 2
VIEWS_STA      := sta -no_splash -exit
VIEW_WRITE     := $(VIEWS_OPENROAD) flow/views.tcl
VIEW_READ      := $(VIEWS_OPENROAD) scripts/views_readback.tcl
VIEW_READ_STA  := $(VIEWS_STA) scripts/views_readback.tcl
VIEW_REFERENCE := $(VIEWS)/work/reference.txt

# VIEWS_SKIP="gds spef" leaves out the views that an unrouted database
# cannot give, for trials on a copy of an earlier one.
VIEWS_SKIP ?=
VIEW_SPEF  := $(if $(filter spef,$(VIEWS_SKIP)),,$(BUILD)/final.spef)

# $(call view,log name,view,command)
define view
	@echo "views: $(2)"; \
	if ! { $(3); } > $(LOGS)/views_$(1).log 2>&1; then \
	    tail -n 20 $(LOGS)/views_$(1).log; \
	    echo "views: $(2) failed, log in $(LOGS)/views_$(1).log"; \
	    exit 1; \
	fi
endef

# The SS and FF SPEF are copies of one extraction, as the platform has
# a single rules file for every corner.
views: $(call after,extract)
	@rm -rf $(VIEWS)
	@mkdir -p $(VIEWS)/work $(LOGS)
	@for view in $(VIEWS_SKIP); do \
	    case $$view in \
	        gds|spef) echo "views: $$view SKIPPED (VIEWS_SKIP), not built or read back" ;; \
	        *) echo "views: VIEWS_SKIP may name gds and spef, not $$view"; exit 1 ;; \
	    esac; \
	done
	$(if $(filter gds,$(VIEWS_SKIP)),,$(call view,gds,$(DESIGN).gds,cp $(BUILD)/final.gds $(VIEWS)/$(DESIGN).gds))
	$(if $(filter spef,$(VIEWS_SKIP)),,$(call view,spef,$(DESIGN)_ss.spef and $(DESIGN)_ff.spef,\
	    cp $(BUILD)/final.spef $(VIEWS)/$(DESIGN)_ss.spef && cp $(BUILD)/final.spef $(VIEWS)/$(DESIGN)_ff.spef))
	$(call view,layout,$(DESIGN).lef $(DESIGN).v $(DESIGN)_pg.v,VIEW_STEP=layout $(VIEW_WRITE))
	@sed '/^[[:space:]]*set_driving_cell/d' constraints/func.sdc > $(VIEWS)/work/func_model.sdc
	$(call view,model_ss,$(DESIGN)_ss.lib,VIEW_STEP=model VIEW_CORNER=slow SDC_FILE=$(VIEWS)/work/func_model.sdc \
	    VIEW_SPEF=$(VIEW_SPEF) $(VIEW_WRITE))
	$(call view,model_ff,$(DESIGN)_ff.lib,VIEW_STEP=model VIEW_CORNER=fast SDC_FILE=$(VIEWS)/work/func_model.sdc \
	    VIEW_SPEF=$(VIEW_SPEF) $(VIEW_WRITE))
	$(call view,sdc_func,$(DESIGN)_func.sdc,VIEW_STEP=constraints SDC_FILE=constraints/func.sdc \
	    VIEW_SPEF=$(VIEW_SPEF) $(VIEW_WRITE))
	$(call view,sdc_shift,$(DESIGN)_shift.sdc,VIEW_STEP=constraints SDC_FILE=constraints/shift.sdc \
	    VIEW_SPEF=$(VIEW_SPEF) $(VIEW_WRITE))
	$(call view,reference,reference of $(BUILD)/final.odb,VIEW_CHECK=reference $(VIEW_READ))
	$(if $(filter gds,$(VIEWS_SKIP)),,$(call view,read_gds,read-back of $(DESIGN).gds,\
	    $(PYTHON_EXE) scripts/views_readback.py $(VIEWS)/$(DESIGN).gds $(VIEW_REFERENCE)))
	$(call view,read_lef,read-back of $(DESIGN).lef,VIEW_CHECK=lef VIEW_FILE=$(VIEWS)/$(DESIGN).lef $(VIEW_READ))
	$(call view,read_lib_ss,read-back of $(DESIGN)_ss.lib,VIEW_CHECK=liberty VIEW_FILE=$(VIEWS)/$(DESIGN)_ss.lib $(VIEW_READ_STA))
	$(call view,read_lib_ff,read-back of $(DESIGN)_ff.lib,VIEW_CHECK=liberty VIEW_FILE=$(VIEWS)/$(DESIGN)_ff.lib $(VIEW_READ_STA))
	$(call view,read_netlist,read-back of $(DESIGN).v,VIEW_CHECK=netlist VIEW_FILE=$(VIEWS)/$(DESIGN).v $(VIEW_READ))
	$(call view,read_netlist_pg,read-back of $(DESIGN)_pg.v,VIEW_CHECK=netlist_pg VIEW_FILE=$(VIEWS)/$(DESIGN)_pg.v $(VIEW_READ))
	$(if $(filter spef,$(VIEWS_SKIP)),,$(call view,read_spef_ss,read-back of $(DESIGN)_ss.spef,\
	    VIEW_CHECK=spef VIEW_FILE=$(VIEWS)/$(DESIGN)_ss.spef $(VIEW_READ_STA)))
	$(if $(filter spef,$(VIEWS_SKIP)),,$(call view,read_spef_ff,read-back of $(DESIGN)_ff.spef,\
	    VIEW_CHECK=spef VIEW_FILE=$(VIEWS)/$(DESIGN)_ff.spef $(VIEW_READ_STA)))
	$(call view,read_sdc_func,read-back of $(DESIGN)_func.sdc,VIEW_CHECK=sdc VIEW_FILE=$(VIEWS)/$(DESIGN)_func.sdc $(VIEW_READ_STA))
	$(call view,read_sdc_shift,read-back of $(DESIGN)_shift.sdc,VIEW_CHECK=sdc VIEW_FILE=$(VIEWS)/$(DESIGN)_shift.sdc $(VIEW_READ_STA))
	@ls -l $(VIEWS)
	@echo "views: built and read back in $(VIEWS)$(if $(VIEWS_SKIP),; SKIPPED: $(VIEWS_SKIP))"

# Each read-back must reject a damaged copy of its view: a truncated
# GDS, LEF, netlist and SPEF, a Liberty without the block's cell, the
# netlist without supply pins given as the one with them, and an SDC
# that names a missing port.
VIEWS_BAD := $(BUILD)/views_bad

# $(call rejects,view,command)
define rejects
	@if { $(2); } > $(LOGS)/views_bad_$(1).log 2>&1; then \
	    echo "views-bad: the read-back passed a damaged $(1)"; \
	    exit 1; \
	elif ! grep 'rejected' $(LOGS)/views_bad_$(1).log; then \
	    tail -n 20 $(LOGS)/views_bad_$(1).log; \
	    echo "views-bad: the read-back of the damaged $(1) failed without rejecting it"; \
	    exit 1; \
	fi
endef

views-bad: $(call after,views)
	@rm -rf $(VIEWS_BAD)
	@mkdir -p $(VIEWS_BAD) $(LOGS)
	@for view in $(VIEWS_SKIP); do echo "views-bad: $$view SKIPPED (VIEWS_SKIP)"; done
	@set -e; cd $(VIEWS); bad=$(abspath $(VIEWS_BAD)); \
	half() { head -n $$(( $$(wc -l < $$1) / 2 )) $$1 > $$bad/$$1; }; \
	half $(DESIGN).lef; \
	half $(DESIGN).v; \
	cp $(DESIGN).v $$bad/$(DESIGN)_pg.v; \
	sed 's/cell ("$(DESIGN)")/cell ("$(DESIGN)_other")/' $(DESIGN)_ss.lib > $$bad/$(DESIGN)_ss.lib; \
	cp $(DESIGN)_func.sdc $$bad/; \
	echo 'set_input_delay 0 -clock clk_core [get_ports no_such_port]' >> $$bad/$(DESIGN)_func.sdc; \
	$(if $(filter gds,$(VIEWS_SKIP)),,head -c $$(( $$(stat -c %s $(DESIGN).gds) / 2 )) $(DESIGN).gds > $$bad/$(DESIGN).gds;) \
	$(if $(filter spef,$(VIEWS_SKIP)),,half $(DESIGN)_ss.spef;) \
	true
	$(if $(filter gds,$(VIEWS_SKIP)),,$(call rejects,gds,$(PYTHON_EXE) scripts/views_readback.py $(VIEWS_BAD)/$(DESIGN).gds $(VIEW_REFERENCE)))
	$(call rejects,lef,VIEW_CHECK=lef VIEW_FILE=$(VIEWS_BAD)/$(DESIGN).lef $(VIEW_READ))
	$(call rejects,liberty,VIEW_CHECK=liberty VIEW_FILE=$(VIEWS_BAD)/$(DESIGN)_ss.lib $(VIEW_READ_STA))
	$(call rejects,netlist,VIEW_CHECK=netlist VIEW_FILE=$(VIEWS_BAD)/$(DESIGN).v $(VIEW_READ))
	$(call rejects,netlist_pg,VIEW_CHECK=netlist_pg VIEW_FILE=$(VIEWS_BAD)/$(DESIGN)_pg.v $(VIEW_READ))
	$(if $(filter spef,$(VIEWS_SKIP)),,$(call rejects,spef,VIEW_CHECK=spef VIEW_FILE=$(VIEWS_BAD)/$(DESIGN)_ss.spef $(VIEW_READ_STA)))
	$(call rejects,sdc,VIEW_CHECK=sdc VIEW_FILE=$(VIEWS_BAD)/$(DESIGN)_func.sdc $(VIEW_READ_STA))
	@echo "views-bad: every damaged view was rejected as expected$(if $(VIEWS_SKIP), (SKIPPED: $(VIEWS_SKIP)))"

clean:
	rm -rf $(STAMPS) $(LOGS) $(BUILD)/reports
	rm -f $(BUILD)/floorplan.odb $(BUILD)/pdn.odb $(BUILD)/placed.odb $(BUILD)/placed_bad.odb $(BUILD)/placed.png
	rm -f $(BUILD)/cts_tree.odb $(BUILD)/cts.odb $(BUILD)/grt_repair.odb $(BUILD)/grt_split.odb $(BUILD)/grt.odb $(BUILD)/grt_hold.odb \
	      $(BUILD)/grt_hold_fast.odb $(BUILD)/grt_hold_shift.odb $(BUILD)/routed.odb
	rm -f $(BUILD)/routed.spef $(BUILD)/eco_setup.odb $(BUILD)/eco_hold_slow.odb $(BUILD)/eco_hold_fast.odb $(BUILD)/eco.odb $(BUILD)/eco_placed.odb $(BUILD)/eco_insert.odb
	rm -f $(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.gds
	rm -f $(BUILD)/final.spef $(BUILD)/final_bad.odb $(BUILD)/clock_bad.odb

# ----------------------------------------------------------------------
# Test simulations
# ----------------------------------------------------------------------

.PHONY: four-state four-state-bad four-state-netlist scan-shift scan-shift-bad

# Status 1 of a script is a failed check and 2 a run that could not be
# made, so a negative target passes on status 1 only.
four-state:
	python3 scripts/four_state.py

four-state-bad:
	@python3 scripts/four_state.py --cut-reset; status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "four-state-bad: the run with a cut reset gave status $$status, not a failed check"; \
	    exit 1; \
	fi; \
	echo "four-state-bad: the cut reset was found as expected"

# The same run on the synthesized netlist, where an unknown condition is
# not taken as false as it is in an RTL if statement
four-state-netlist: synth
	python3 scripts/four_state.py --netlist $(BUILD)/synth.v

scan-shift: place
	python3 scripts/scan_shift.py

scan-shift-bad: place
	@python3 scripts/scan_shift.py --break-chain; status=$$?; \
	if [ $$status -ne 1 ]; then \
	    echo "scan-shift-bad: the run with a broken chain gave status $$status, not a failed check"; \
	    exit 1; \
	fi; \
	echo "scan-shift-bad: the broken chain was found as expected"

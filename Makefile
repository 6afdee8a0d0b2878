SHELL := /bin/bash
BLOCK ?= push_lane
BLOCKS := push_lane fgp_array
THREADS ?= 4

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR := /tmp
export BLOCK THREADS
export BUILD_DIR := build/$(BLOCK)
PYTHON ?= python3
export PYTHON_EXE ?= /opt/eda/bin/python3

# build/ is absent in a fresh checkout; every step writes under it.
$(shell mkdir -p build)

# RTL as the design description lists it; RTL_FILES on the command line wins.
rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"] or []))')
RTL_FILES ?= $(call rtl_files,$(BLOCK))
export RTL_FILES

OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit
LOG = $(BUILD_DIR)/logs

.PHONY: all synth floorplan place cts route eco patch trim final views check-floorplan clean $(foreach b,$(BLOCKS),$(b)-synth $(b)-floorplan $(b)-place $(b)-cts $(b)-route $(b)-final $(b)-views $(b)-check-floorplan)

all: place

# FLOW STAGES
synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb
cts: $(BUILD_DIR)/4_cts.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
patch: $(BUILD_DIR)/5_4_patch.odb
trim: $(BUILD_DIR)/5_5_trim.odb
final: $(BUILD_DIR)/6_final.gds

# STAGE STAMPS
# A stage runs again when the content of its inputs changes, whatever their
# dates: each stamp holds a hash of the stage's inputs and of the stamp before
# it, and is rewritten only when that hash changes.
STAMPS = $(BUILD_DIR)/stamps
FLOW_COMMON = flow/lib/platform.tcl flow/lib/libraries.tcl flow/lib/checks.tcl

# The top is placed with the partition's views.
HARD_VIEWS = $(if $(filter fgp_array,$(BLOCK)),build/push_lane/views/push_lane.lef $(foreach corner,SS TT FF,build/push_lane/views/push_lane_$(corner).lib))
# The top's trim balances its clock against the partition's port registers.
HARD_CLOCKS = $(if $(filter fgp_array,$(BLOCK)),$(foreach corner,SS FF,build/push_lane/views/push_lane_$(corner).clock))

STAGE_INPUTS_synth = $(RTL_FILES) flow/lib/synth.tcl flow/lib/libraries.tcl flow/$(BLOCK)/setup.tcl
STAGE_INPUTS_floorplan = $(STAMPS)/synth.sha flow/lib/floorplan.tcl flow/lib/scan.tcl $(FLOW_COMMON) \
                         flow/$(BLOCK)/setup.tcl flow/$(BLOCK)/floorplan.tcl constraints/$(BLOCK).sdc $(HARD_VIEWS)
STAGE_INPUTS_place = $(STAMPS)/floorplan.sha flow/lib/place.tcl flow/lib/chains.tcl flow/lib/reports.tcl
STAGE_INPUTS_cts = $(STAMPS)/place.sha flow/lib/cts.tcl flow/$(BLOCK)/clock.tcl flow/lib/reports.tcl
STAGE_INPUTS_route = $(STAMPS)/cts.sha flow/lib/route.tcl flow/lib/reports.tcl
STAGE_INPUTS_eco = $(STAMPS)/route.sha flow/lib/eco.tcl flow/$(BLOCK)/eco.tcl $(sort $(wildcard eco/$(BLOCK)/*.tcl))
STAGE_INPUTS_patch = $(STAMPS)/eco.sha flow/lib/patch.tcl flow/$(BLOCK)/patch.tcl
STAGE_INPUTS_trim = $(STAMPS)/patch.sha flow/lib/trim.tcl $(if $(filter fgp_array,$(BLOCK)),flow/lib/balance.tcl) flow/$(BLOCK)/trim.tcl $(HARD_CLOCKS)
STAGE_INPUTS_final = $(STAMPS)/trim.sha flow/lib/final.tcl flow/lib/reports.tcl
STAGE_INPUTS_gds = $(STAMPS)/final.sha scripts/gds_fixed_dates.py $(if $(filter fgp_array,$(BLOCK)),build/push_lane/6_final.gds)
STAGE_INPUTS_views = $(STAMPS)/final.sha flow/lib/views.tcl $(FLOW_COMMON)

.SECONDEXPANSION:
$(STAMPS)/%.sha: FORCE $$(STAGE_INPUTS_$$*)
	@mkdir -p $(STAMPS)
	@cat $(STAGE_INPUTS_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# FLOW STAGES
$(BUILD_DIR)/1_synth.v: $(STAMPS)/synth.sha
	mkdir -p $(BUILD_DIR)/reports $(LOG)
	yosys -c flow/lib/synth.tcl > $(LOG)/1_synth.log 2>&1 || (tail -20 $(LOG)/1_synth.log; exit 1)
	grep -A3 "Chip area" $(BUILD_DIR)/reports/synth_stat.txt | head -3

$(BUILD_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha | $(BUILD_DIR)/1_synth.v
	$(OPENROAD) flow/lib/floorplan.tcl > $(LOG)/2_floorplan.log 2>&1 || (tail -30 $(LOG)/2_floorplan.log; exit 1)

$(BUILD_DIR)/3_place.odb: $(STAMPS)/place.sha | $(BUILD_DIR)/2_floorplan.odb
	$(OPENROAD) flow/lib/place.tcl > $(LOG)/3_place.log 2>&1 || (tail -30 $(LOG)/3_place.log; exit 1)

$(BUILD_DIR)/4_cts.odb: $(STAMPS)/cts.sha | $(BUILD_DIR)/3_place.odb
	$(OPENROAD) flow/lib/cts.tcl > $(LOG)/4_cts.log 2>&1 || (tail -30 $(LOG)/4_cts.log; exit 1)

$(BUILD_DIR)/5_route.odb: $(STAMPS)/route.sha | $(BUILD_DIR)/4_cts.odb
	$(OPENROAD) flow/lib/route.tcl > $(LOG)/5_route.log 2>&1 || (tail -30 $(LOG)/5_route.log; exit 1)

# Hold and any listed edits on the routed database, in one incremental round
$(BUILD_DIR)/5_3_eco.odb: $(STAMPS)/eco.sha | $(BUILD_DIR)/5_route.odb
	$(OPENROAD) flow/lib/eco.tcl > $(LOG)/5_3_eco.log 2>&1 || (tail -30 $(LOG)/5_3_eco.log; exit 1)

# The last misses mended on the routed database, routing only the patched nets
$(BUILD_DIR)/5_4_patch.odb: $(STAMPS)/patch.sha | $(BUILD_DIR)/5_3_eco.odb
	PATCH_LOG=$(LOG)/5_4_patch.log $(OPENROAD) flow/lib/patch.tcl > $(LOG)/5_4_patch.log 2>&1 || (tail -30 $(LOG)/5_4_patch.log; exit 1)

# Hold misses left after routing, mended by slower threshold voltages of the
# same footprint, with no new wire
$(BUILD_DIR)/5_5_trim.odb: $(STAMPS)/trim.sha | $(BUILD_DIR)/5_4_patch.odb
	TRIM_STEP=choose $(OPENROAD) flow/lib/trim.tcl > $(LOG)/5_5_trim.log 2>&1 || (tail -30 $(LOG)/5_5_trim.log; exit 1)
	TRIM_STEP=apply $(OPENROAD) flow/lib/trim.tcl > $(LOG)/5_5_trim_apply.log 2>&1 || (tail -30 $(LOG)/5_5_trim_apply.log; exit 1)

$(BUILD_DIR)/6_final.odb: $(STAMPS)/final.sha | $(BUILD_DIR)/5_5_trim.odb
	$(OPENROAD) flow/lib/final.tcl > $(LOG)/6_final.log 2>&1 || (tail -30 $(LOG)/6_final.log; exit 1)

# GDS: the kit's cells, the partition's own GDS at the top, and the SRAMs as
# their LEF outlines, since the kit has no GDS for fakeram7_256x32. The
# layer file's LEF paths count from the DEF's folder. The stream's dates are
# fixed, so that a stream written again from the same database is the same
# file, and a sign-off run that judged it still matches it.
KIT = $(FLOW_HOME)/platforms/asap7
STREAM_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(KIT)/lef/fakeram7_256x32.lef $(if $(filter fgp_array,$(BLOCK)),build/push_lane/views/push_lane.lef)
STREAM_GDS = $(foreach vt,L R SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(if $(filter fgp_array,$(BLOCK)),build/push_lane/6_final.gds)

$(BUILD_DIR)/6_final.gds: $(STAMPS)/gds.sha | $(BUILD_DIR)/6_final.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fakeram7_256x32' klayout -zz -rd design_name=$(BLOCK) -rd in_def=$(BUILD_DIR)/6_final.def \
	  -rd in_files="$(STREAM_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(LOG)/6_stream.log 2>&1 || (tail -20 $(LOG)/6_stream.log; rm -f $@; exit 1)
	! grep -q "ERROR" $(LOG)/6_stream.log || (grep ERROR $(LOG)/6_stream.log | head; rm -f $@; exit 1)
	$(PYTHON) scripts/gds_fixed_dates.py $@ || (rm -f $@; exit 1)

# Abstract and timing views of the final partition, one corner a session
views: $(BUILD_DIR)/views/$(BLOCK)_SS.lib $(BUILD_DIR)/views/$(BLOCK)_TT.lib $(BUILD_DIR)/views/$(BLOCK)_FF.lib

$(BUILD_DIR)/views/$(BLOCK).lef: $(BUILD_DIR)/views/$(BLOCK)_SS.lib
$(BUILD_DIR)/views/$(BLOCK)_%.clock: $(BUILD_DIR)/views/$(BLOCK)_%.lib

$(BUILD_DIR)/views/$(BLOCK)_%.lib: $(STAMPS)/views.sha | $(BUILD_DIR)/6_final.odb
	VIEW_CORNER=$* $(OPENROAD) flow/lib/views.tcl > $(LOG)/views_$*.log 2>&1 || (tail -30 $(LOG)/views_$*.log; exit 1)

# Layout picture of the top's final GDS for runs/ (scripts/layout_picture.py)
.PHONY: picture
picture:
	$(PYTHON_EXE) scripts/layout_picture.py build/fgp_array/6_final.gds runs/fgp_array_final.png 1800 480

# Floorplan picture of the top for the README (scripts/floorplan_picture.py)
.PHONY: floorplan-picture
floorplan-picture:
	$(PYTHON_EXE) scripts/floorplan_picture.py build/fgp_array/6_final.def build/push_lane/6_final.def \
	  build/push_lane/views/push_lane.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef runs/fgp_array_floorplan.png 1800 480

# Floorplan and scan targets, on the placed database
check-floorplan: | $(BUILD_DIR)/3_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG)/check_floorplan.log | grep -E "^(PASS|FAIL|OPEN)|floorplan:"; test $${PIPESTATUS[0]} -eq 0

ifeq ($(BLOCK),fgp_array)
$(HARD_VIEWS) $(HARD_CLOCKS) build/push_lane/6_final.gds &: FORCE
	$(MAKE) views final BLOCK=push_lane RTL_FILES="$(call rtl_files,push_lane)"
endif

.PHONY: FORCE
FORCE:

# Per-level aliases, such as make push_lane-place
$(foreach b,$(BLOCKS),$(b)-synth $(b)-floorplan $(b)-place $(b)-cts $(b)-route $(b)-final $(b)-views $(b)-check-floorplan): %:
	$(MAKE) $(patsubst $(firstword $(subst -, ,$@))-%,%,$@) BLOCK=$(firstword $(subst -, ,$@)) RTL_FILES="$(call rtl_files,$(firstword $(subst -, ,$@)))"

clean:
	rm -rf $(foreach b,$(BLOCKS),build/$(b)) build/signoff/*.early

# TESTS AND MODELS
SIGNOFF = signoff run -j $(THREADS)

.PHONY: test model-check unit-check bench-check idle-enables coverage-check mutants-check flow-check early-check

test: model-check unit-check reset-xcheck bench-check idle-enables coverage-check mutants-check flow-check early-check
	@echo "make test: all steps passed"

# The generated cases must equal what the model writes now.
model-check:
	$(PYTHON) -m model.arith --selftest
	$(PYTHON) -m model.gen_cases > build/model_cases.log
	$(PYTHON) tests/cases/extra_cases.py >> build/model_cases.log
	git diff --exit-code --stat -- tests/cases
	$(PYTHON) scripts/check_push_schedule.py
	! $(PYTHON) scripts/check_push_schedule.py --table tests/cases/push_schedule_conflict.txt --cpc 1 > build/schedule_bad.log 2>&1
	@echo "schedule check fails on the conflicting table, as it must"

unit-check:
	$(PYTHON) tests/unit/gds_dates_test.py
	$(PYTHON) tests/unit/push_unit_test.py
	tests/unit/run_push_lane.sh

bench-check:
	$(SIGNOFF) signoff/push_lane.toml --only lock,design,bench --out build/signoff/push_lane.bench
	$(SIGNOFF) signoff/fgp_array.toml --only lock,design,bench --out build/signoff/fgp_array.bench

coverage-check:
	$(SIGNOFF) signoff/push_lane.toml --only coverage --out build/signoff/push_lane.coverage
	$(SIGNOFF) signoff/fgp_array.toml --only coverage --out build/signoff/fgp_array.coverage

# Mutant runs only simulate, so they take every core that CI has.
MUTANT_JOBS ?= 12

mutants-check:
	signoff run -j $(MUTANT_JOBS) signoff/push_lane.toml --only mutants --out build/signoff/push_lane.mutants
	signoff run -j $(MUTANT_JOBS) signoff/fgp_array.toml --only mutants --out build/signoff/fgp_array.mutants

# The partition through global placement with the flow's own checks, then the
# floorplan check on it and on a damaged copy, which must fail.
flow-check:
	$(MAKE) place check-floorplan BLOCK=push_lane RTL_FILES="$(call rtl_files,push_lane)"
	openroad -no_init -no_splash -threads $(THREADS) -exit scripts/damage_floorplan.tcl > build/push_lane/logs/damage.log 2>&1
	! FLOORPLAN_DB=build/push_lane/damaged.odb $(MAKE) check-floorplan BLOCK=push_lane > build/push_lane/logs/damaged_check.log 2>&1
	grep -q "^FAIL macros" build/push_lane/logs/damaged_check.log
	grep -q "^FAIL chains" build/push_lane/logs/damaged_check.log
	@echo "floorplan check fails on the damaged copy (macros and chains), as it must"

early-check:
	$(MAKE) synth BLOCK=fgp_array RTL_FILES="$(call rtl_files,fgp_array)"
	$(SIGNOFF) signoff/push_lane.toml --early build/push_lane/3_place.odb --out build/signoff/push_lane.early
	$(SIGNOFF) signoff/fgp_array.toml --early build/fgp_array/1_synth.v --out build/signoff/fgp_array.early

# Four-state reset check of both levels, and of the top with tck stopped and trst_n held
# low. A copy of the partition without the slot's reset, and one of the top whose tdo_en has
# no reset, must fail it first, so that a pass below means something.
.PHONY: reset-xcheck reset-xcheck-netlist

XCHECK ?= build/reset_xcheck

reset-xcheck:
	mkdir -p $(XCHECK)
	$(PYTHON) scripts/reset_xcheck.py push_lane --fault tests/faults/slot_particle_reset.patch --out $(XCHECK) | tee $(XCHECK)/fault.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL lane_busy" $(XCHECK)/fault.log
	@echo "reset check fails on the copy without the slot reset, as it must"
	$(PYTHON) scripts/reset_xcheck.py fgp_array --tck-stopped --fault tests/faults/tap_tdo_enable_reset.patch --out $(XCHECK) | tee $(XCHECK)/tck_stopped_fault.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL tdo_en" $(XCHECK)/tck_stopped_fault.log
	@echo "reset check with tck stopped fails on the copy whose tdo_en has no reset, as it must"
	$(PYTHON) scripts/reset_xcheck.py push_lane fgp_array --out $(XCHECK)
	$(PYTHON) scripts/reset_xcheck.py fgp_array --tck-stopped --out $(XCHECK)

# The netlist copy whose pin reset register feeds back its own output never leaves reset,
# and the top netlist whose trst_n is never asserted never resets its TAP.
reset-xcheck-netlist:
	mkdir -p $(XCHECK)
	$(PYTHON) scripts/reset_xcheck.py push_lane --netlists --files build/push_lane/6_final.v --loop 'reset_pin$$_DFF_P_' --out $(XCHECK) | tee $(XCHECK)/netlist_looped.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL lane_busy" $(XCHECK)/netlist_looped.log
	$(PYTHON) scripts/reset_xcheck.py fgp_array --netlists --files build/fgp_array/6_final.v build/push_lane/6_final.v --no-trst --out $(XCHECK) | tee $(XCHECK)/netlist_no_trst.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL result_out_tvalid" $(XCHECK)/netlist_no_trst.log
	@echo "reset check fails on the netlist copy that never resets and on the top without trst_n, as it must"
	$(PYTHON) scripts/reset_xcheck.py push_lane --netlists --files build/push_lane/6_final.v --out $(XCHECK)
	$(PYTHON) scripts/reset_xcheck.py fgp_array --netlists --files build/fgp_array/6_final.v build/push_lane/6_final.v --out $(XCHECK)
	$(PYTHON) scripts/reset_xcheck.py fgp_array --netlists --files build/fgp_array/6_final.v build/push_lane/6_final.v --tck-stopped --out $(XCHECK)

# Clock gates and SRAM reads off while the array is idle, in the top bench on the RTL
# with IDLE_ENABLES. Each sign-off mutant that only keeps a gate or reads on must fail it
# first, in a copy of the RTL under $(IDLE).

IDLE ?= build/idle_enables

idle-enables:
	mkdir -p $(IDLE)
	! $(PYTHON) scripts/idle_enables.py --mutant 14 --out $(IDLE) > $(IDLE)/mutant_14.log 2>&1
	grep -q "^FAIL mutant 14 .*clock gate u_gate_mbist enabled" $(IDLE)/mutant_14.log
	! $(PYTHON) scripts/idle_enables.py --mutant 103 --out $(IDLE) > $(IDLE)/mutant_103.log 2>&1
	grep -q "^FAIL mutant 103 .*SRAM u_lane_2.u_cache.u_bank_._a read" $(IDLE)/mutant_103.log
	! $(PYTHON) scripts/idle_enables.py --mutant 107 --out $(IDLE) > $(IDLE)/mutant_107.log 2>&1
	grep -q "^FAIL mutant 107 .*clock gate u_lane_6.u_\(root\|output\)_gate enabled" $(IDLE)/mutant_107.log
	@echo "idle check fails on mutants 14, 103 and 107, as it must"
	$(PYTHON) scripts/idle_enables.py --out $(IDLE)

# NETLIST SIMULATIONS
# Scan shift and memory test on the final netlists. A partition copy with one
# flop cut out of chain 1 and one with the first lockup of chain 0 bypassed
# must fail the scan check, and so must a run with scan_en pulsed low in the
# middle of a shift cycle. MBIST must flag the one macro with a stuck bit, and
# the top bench on the RTL must fail on its assertions when trst_n is never
# asserted, before the clean runs count.
.PHONY: scan-shift mbist-netlist

NETSIM ?= build/netsim

scan-shift:
	mkdir -p $(NETSIM)
	$(PYTHON) scripts/scan_shift.py push_lane --damage skip --damage-chain 1 --out $(NETSIM) | tee $(NETSIM)/scan_skip.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL chain  1: .*differs from" $(NETSIM)/scan_skip.log
	$(PYTHON) scripts/scan_shift.py push_lane --damage lockup --damage-chain 0 --out $(NETSIM) | tee $(NETSIM)/scan_lockup.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^MISS push_lane chain 0: " $(NETSIM)/scan_lockup.log
	$(PYTHON) scripts/scan_shift.py push_lane --break-protocol 100 --out $(NETSIM) | tee $(NETSIM)/scan_protocol.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL scan protocol: .*scan_en changed 8.000 ns after the shift-cycle boundary" $(NETSIM)/scan_protocol.log
	@echo "scan check fails on the damaged copies and on scan_en pulsed mid shift cycle, as it must"
	$(PYTHON) scripts/scan_shift.py push_lane --out $(NETSIM)
	$(PYTHON) scripts/scan_shift.py fgp_array --out $(NETSIM)

mbist-netlist:
	mkdir -p $(NETSIM)
	$(PYTHON) scripts/mbist_netlist.py top lane --stuck --out $(NETSIM) | tee $(NETSIM)/mbist_stuck.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL top: .*(u_lane_6 macro 5)$$" $(NETSIM)/mbist_stuck.log
	grep -q "^FAIL push_lane alone: .*: macro 5$$" $(NETSIM)/mbist_stuck.log
	@echo "MBIST flags the macro with the stuck bit, as it must"
	$(PYTHON) scripts/mbist_netlist.py top --rtl --no-trst --out $(NETSIM) | tee $(NETSIM)/mbist_no_trst.log; test $${PIPESTATUS[0]} -eq 1
	grep -q "^FAIL top RTL, trst_n never asserted: .*failed assertions at rtl/top/lane_credits.v:42" $(NETSIM)/mbist_no_trst.log
	@echo "the top bench fails on its assertions when trst_n is never asserted, as it must"
	$(PYTHON) scripts/mbist_netlist.py top --rtl --out $(NETSIM)
	$(PYTHON) scripts/mbist_netlist.py top lane --out $(NETSIM)

# FLAT TIMING AND SKEW ACROSS THE LEVELS
# A flat run without the SPEF of u_lane_5 must fail the annotation check, one
# whose mean clock arrival helper is not found must fail, and a skew run with
# the clock of u_lane_5 100 ps late must fail the limit, first.
FLAT_ENV = TIMING_LEVEL=flat SIGNOFF_MODE=func TOP_NETLIST=build/fgp_array/6_final.v TOP_SPEF=build/fgp_array/6_final.spef \
           PARTITION_NETLIST=build/push_lane/6_final.v PARTITION_SPEF=build/push_lane/6_final.spef
STA = sta -no_init -no_splash -threads $(THREADS) -exit

.PHONY: flat-timing port-skew

flat-timing:
	mkdir -p build/flat
	! $(PYTHON) scripts/flat_timing.py --levels flat --modes func --corners SS --omit-spef u_lane_5 --out build/flat/unannotated > build/flat/unannotated.log 2>&1
	grep -q "^FAIL flat func SS: annotation" build/flat/unannotated.log
	@echo "flat timing fails without the SPEF of u_lane_5, as it must"
	! env FLAT_LATENCY_HELPER=::clock_arrival::no_such_helper $(PYTHON) scripts/flat_timing.py --levels flat --modes func --corners SS --out build/flat/unfiltered > build/flat/unfiltered.log 2>&1
	grep -q "^FAIL flat func SS: flat: the SDC helpers define no" build/flat/unfiltered.log
	@echo "flat timing fails when the mean clock arrival helper is not found, as it must"
	$(PYTHON) scripts/flat_timing.py --out build/flat

port-skew:
	mkdir -p build/flat/skew build/flat/skew_shifted
	! env $(FLAT_ENV) TIMING_CORNER=SS TIMING_OUT=build/flat/skew_shifted PORT_SKEW_SHIFT="u_lane_5 100" $(STA) scripts/port_skew.tcl > build/flat/skew_shifted/port_skew.log 2>&1
	grep -q "^FAIL port skew SS" build/flat/skew_shifted/port_skew.log
	@echo "port skew fails with the clock of u_lane_5 shifted, as it must"
	status=0; for corner in SS FF; do \
	  env $(FLAT_ENV) TIMING_CORNER=$$corner TIMING_OUT=build/flat/skew $(STA) scripts/port_skew.tcl > build/flat/skew/port_skew_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL) " build/flat/skew/port_skew_$$corner.log || { echo "FAIL port skew $$corner: no verdict in build/flat/skew/port_skew_$$corner.log"; status=1; }; \
	done; exit $$status

# PHYSICAL TARGETS
# Utilization, SLVT share, idle power and scaled static IR drop on the final
# databases. Each check first runs on a damaged copy of the partition and must
# fail there on its figures, not for want of an input.
PARTITION_DB ?= build/push_lane/6_final.odb
TOP_DB ?= build/fgp_array/6_final.odb
PHYSICAL = openroad -no_init -no_splash -threads $(THREADS) -exit
PHYSICAL_DIR = build/physcripts
AT_PARTITION = BLOCK=push_lane BUILD_DIR=build/push_lane
AT_TOP = BLOCK=fgp_array BUILD_DIR=build/fgp_array PARTITION_DB=$(PARTITION_DB)
ACTIVITY = $(PHYSICAL_DIR)/workload/activity.txt

# $(call physical_run,LOG,COMMAND) keeps the log and shows the verdict line.
physical_run = $(2) 2>&1 | tee $(PHYSICAL_DIR)/$(1).log | grep -E "^(PASS|FAIL) "; test $${PIPESTATUS[0]} -eq 0
# $(call physical_refusal,LOG,COMMAND,CHECK) must fail with figures.
physical_refusal = $(2) > $(PHYSICAL_DIR)/$(1).log 2>&1; test $$? -eq 1 && grep -E "^FAIL $(3) " $(PHYSICAL_DIR)/$(1).log | grep -v "could not run\|no database\|no partition figures" \
                   && echo "$(3) fails on the damaged partition, as it must"

.PHONY: physical-check utilization-check slvt-check idle-power-check ir-check

physical-check: utilization-check slvt-check idle-power-check ir-check

$(ACTIVITY): $(call rtl_files,push_lane) $(call rtl_files,fgp_array) tb/*.sv scripts/workload_activity.py
	$(PYTHON) scripts/workload_activity.py --jobs $(THREADS)

# $(call physical_damage,FAULT) writes the damaged copy of the partition. The
# databases are no prerequisites here, so that a check never starts the flow.
physical_damage = mkdir -p $(PHYSICAL_DIR); DAMAGE=$(1) DATABASE=$(PARTITION_DB) $(PHYSICAL) scripts/physcripts_damage.tcl > $(PHYSICAL_DIR)/damage_$(1).log 2>&1

utilization-check:
	$(call physical_damage,utilization)
	$(call physical_refusal,utilization_damaged,$(AT_PARTITION) DATABASE=$(PHYSICAL_DIR)/damaged_utilization.odb $(PHYSICAL) scripts/utilization.tcl,utilization)
	$(call physical_run,utilization_push_lane,$(AT_PARTITION) DATABASE=$(PARTITION_DB) $(PHYSICAL) scripts/utilization.tcl)
	$(call physical_run,utilization_fgp_array,$(AT_TOP) DATABASE=$(TOP_DB) $(PHYSICAL) scripts/utilization.tcl)

slvt-check:
	$(call physical_damage,slvt)
	$(call physical_refusal,slvt_share_damaged,$(AT_PARTITION) PARTITION_DB=$(PHYSICAL_DIR)/damaged_slvt.odb TOP_DB=$(TOP_DB) $(PHYSICAL) scripts/slvt_share.tcl,slvt_share)
	$(call physical_run,slvt_share,$(AT_PARTITION) PARTITION_DB=$(PARTITION_DB) TOP_DB=$(TOP_DB) $(PHYSICAL) scripts/slvt_share.tcl)

idle-power-check: $(ACTIVITY)
	$(call physical_damage,gating)
	$(call physical_refusal,idle_power_damaged,$(AT_PARTITION) DATABASE=$(PHYSICAL_DIR)/damaged_gating.odb $(PHYSICAL) scripts/idle_power.tcl,idle_power)
	$(call physical_run,idle_power_push_lane,$(AT_PARTITION) DATABASE=$(PARTITION_DB) $(PHYSICAL) scripts/idle_power.tcl)
	$(call physical_run,idle_power_fgp_array,$(AT_TOP) DATABASE=$(TOP_DB) $(PHYSICAL) scripts/idle_power.tcl)

ir-check: $(ACTIVITY)
	$(call physical_damage,grid)
	$(call physical_refusal,ir_scaled_damaged,$(AT_PARTITION) DATABASE=$(PHYSICAL_DIR)/damaged_grid.odb $(PHYSICAL) scripts/ir_scaled.tcl,ir_scaled)
	$(call physical_run,ir_scaled_push_lane,$(AT_PARTITION) DATABASE=$(PARTITION_DB) $(PHYSICAL) scripts/ir_scaled.tcl)
	$(call physical_run,ir_scaled_fgp_array,$(AT_TOP) DATABASE=$(TOP_DB) $(PHYSICAL) scripts/ir_scaled.tcl)

# IR MAPS
# The scaled IR run of both levels into IR_MAP_DIR, then one picture a level
# and rail for runs/, each level's two on one colour scale.
IR_MAP_DIR ?= build/ir_maps

.PHONY: ir-maps

ir-maps: $(ACTIVITY)
	mkdir -p $(IR_MAP_DIR)
	PHYSCRIPTS_DIR=$(IR_MAP_DIR) $(AT_PARTITION) DATABASE=$(PARTITION_DB) $(PHYSICAL) scripts/ir_scaled.tcl 2>&1 \
	  | tee $(IR_MAP_DIR)/ir_scaled_push_lane.log | grep -E "^(PASS|FAIL) "; test $${PIPESTATUS[0]} -eq 0
	PHYSCRIPTS_DIR=$(IR_MAP_DIR) $(AT_TOP) DATABASE=$(TOP_DB) $(PHYSICAL) scripts/ir_scaled.tcl 2>&1 \
	  | tee $(IR_MAP_DIR)/ir_scaled_fgp_array.log | grep -E "^(PASS|FAIL) "; test $${PIPESTATUS[0]} -eq 0
	for level in push_lane fgp_array; do \
	  figures=$(IR_MAP_DIR)/ir_scaled_$${level}_6_final.txt; \
	  read width height supply < <(awk '$$1 == "die_width_um" {w = $$2} $$1 == "die_height_um" {h = $$2} $$1 == "supply_v" {s = $$2} END {print w, h, s}' $$figures); \
	  for rail in VDD VSS; do \
	    $(PYTHON) scripts/ir_map.py --rail $$rail --die $$width $$height --blocks $(IR_MAP_DIR)/blocks_$${level}_6_final.csv \
	      $(IR_MAP_DIR)/ir_$${level}_6_final_VDD.csv $(IR_MAP_DIR)/ir_$${level}_6_final_VSS.csv $$supply runs/ir_map_$${level}_$$rail.png || exit 1; \
	  done; \
	done

# HANDOFF
# GDS, LEF abstract, Liberty, netlists, SPEF, the SDC of every mode at each
# kit corner and the scan chains of both levels, from the signed-off final
# databases, with a manifest. The SDC read-back must refuse the committed
# SDC, which needs the sign-off command's helpers, and the manifest a handoff
# without the top's FF view, before the real runs count.
HANDOFF = build/handoff
HANDOFF_LOGS = $(HANDOFF)/logs
HANDOFF_MODES = func shift capture mbist
HANDOFF_CORNERS = SS TT FF
AT_LEVEL = BLOCK=$$level BUILD_DIR=build/$$level HANDOFF_DIR=$(HANDOFF)/$$level HANDOFF_LOGS=$(HANDOFF_LOGS)
# $(call sdc_check,SDC,FIGURES) reads an SDC back in sta on the handed-off netlist.
sdc_check = BLOCK=$$level SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF) HANDOFF_SDC=$(1) HANDOFF_FIGURES=$(2) $(STA) scripts/handoff_sdc_check.tcl

# $(call handoff_run,LOG,COMMAND) keeps the log and shows its end on a failure.
handoff_run = $(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }

.PHONY: handoff

handoff:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_LOGS) $(foreach level,$(BLOCKS),$(HANDOFF)/$(level))
	$(PYTHON) scripts/handoff_manifest.py --start
	for level in $(BLOCKS); do for suffix in gds v spef; do cp build/$$level/6_final.$$suffix $(HANDOFF)/$$level/$$level.$$suffix || exit 1; done; done
	cp build/push_lane/views/push_lane.lef $(foreach corner,SS TT FF,build/push_lane/views/push_lane_$(corner).lib) $(HANDOFF)/push_lane/
	for corner in SS TT FF; do \
	  $(call handoff_run,views_fgp_array_$$corner,BLOCK=fgp_array BUILD_DIR=build/fgp_array HANDOFF_DIR=$(HANDOFF)/fgp_array VIEW_CORNER=$$corner $(OPENROAD) scripts/handoff_views.tcl); \
	done
	for level in $(BLOCKS); do $(call handoff_run,netlists_$$level,$(AT_LEVEL) $(OPENROAD) scripts/handoff_netlists.tcl); done
	level=push_lane mode=func corner=SS; ! $(call sdc_check,constraints/push_lane.sdc,/dev/null) > $(HANDOFF_LOGS)/sdc_committed.log 2>&1
	grep -q "^FAIL sdc push_lane func SS: constraints/push_lane.sdc line [0-9]*: set is not an SDC command" $(HANDOFF_LOGS)/sdc_committed.log
	@echo "SDC read-back refuses the committed SDC, which needs the sign-off helpers, as it must"
	for level in $(BLOCKS); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  $(call handoff_run,sdc_$${level}_$${mode}_$$corner,$(AT_LEVEL) SIGNOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(OPENROAD) scripts/handoff_sdc.tcl); \
	  $(call sdc_check,$(HANDOFF)/$$level/sdc/$${level}_$${mode}_$$corner.sdc,$(HANDOFF_LOGS)/$${level}_$${mode}_$$corner.figures) \
	    > $(HANDOFF_LOGS)/sdc_check_$${level}_$${mode}_$$corner.log 2>&1; \
	  grep "^PASS sdc $$level $$mode $$corner:" $(HANDOFF_LOGS)/sdc_check_$${level}_$${mode}_$$corner.log || { tail -5 $(HANDOFF_LOGS)/sdc_check_$${level}_$${mode}_$$corner.log; exit 1; }; \
	done; done; done
	$(PYTHON) scripts/handoff_scan.py push_lane --netlist $(HANDOFF)/push_lane/push_lane.v --order build/push_lane/scan_order.csv \
	  --out $(HANDOFF)/push_lane/scan
	$(PYTHON) scripts/handoff_scan.py fgp_array --netlist $(HANDOFF)/fgp_array/fgp_array.v --order build/fgp_array/scan_order.csv \
	  --partition push_lane $(HANDOFF)/push_lane/push_lane.v build/push_lane/scan_order.csv --out $(HANDOFF)/fgp_array/scan
	! $(PYTHON) scripts/handoff_manifest.py --omit fgp_array/fgp_array_FF.lib --out $(HANDOFF_LOGS)/manifest_omitted.csv > $(HANDOFF_LOGS)/manifest_omitted.log 2>&1
	grep -q "^FAIL manifest: fgp_array/fgp_array_FF.lib is missing" $(HANDOFF_LOGS)/manifest_omitted.log
	@echo "manifest fails without the top's FF view, as it must"
	$(PYTHON) scripts/handoff_manifest.py --out $(HANDOFF)/manifest.csv

# SIGN-OFF
# Every level from the committed files to GDS, the sign-off command on each,
# partition first, and the project's own checks on the final netlists and
# databases. The own checks run beside the top's sign-off run, OWN_JOBS at a
# time on OWN_THREADS threads each, since none of them reads what that run
# writes. SIGNOFF_FLAGS passes options to both sign-off runs: --record
# writes the figures to runs/signoff.csv, and --release, in a run of its
# own, applies the release bars, which compare with that record. Each step
# runs even when one before it fails, and the target fails if any did. Each
# step's wall time goes to build/signoff/times.log, each sign-off run's
# output to build/signoff/NAME.log.
.PHONY: signoff own-checks

OWN_CHECKS = reset-xcheck reset-xcheck-netlist scan-shift mbist-netlist flat-timing port-skew utilization-check slvt-check idle-power-check ir-check
SIGNOFF_FLAGS ?=
OWN_JOBS ?= 4
OWN_THREADS ?= 2
SIGNOFF_TIMES = build/signoff/times.log

# $(call timed,STEP,COMMAND) runs COMMAND and appends its wall time and exit status.
timed = start=$$(date +%s); $(2); rc=$$?; echo "$(1) $$(( $$(date +%s) - start )) s exit $$rc" >> $(SIGNOFF_TIMES); test $$rc -eq 0

own-checks: $(addprefix own-,$(OWN_CHECKS))

# Both read the workload activity, which is written once ahead of them.
own-idle-power-check own-ir-check: $(ACTIVITY)

own-%:
	@mkdir -p build/signoff
	@$(call timed,$*,$(MAKE) $* THREADS=$(OWN_THREADS) > build/signoff/$*.log 2>&1) && echo "PASS $*" || { echo "FAIL $* (build/signoff/$*.log)"; exit 1; }

signoff:
	mkdir -p build/signoff
	echo "make signoff started $$(date -u '+%Y-%m-%d %H:%M') UTC, commit $$(git rev-parse HEAD), THREADS=$(THREADS), SIGNOFF_FLAGS=$(SIGNOFF_FLAGS)" > $(SIGNOFF_TIMES)
	status=0; \
	$(call timed,flow push_lane,$(MAKE) final views BLOCK=push_lane RTL_FILES="$(call rtl_files,push_lane)") || status=1; \
	$(call timed,flow fgp_array,$(MAKE) final BLOCK=fgp_array RTL_FILES="$(call rtl_files,fgp_array)") || status=1; \
	$(call timed,signoff push_lane,$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/push_lane.toml --out build/signoff/push_lane > build/signoff/push_lane.log 2>&1); \
	test $$rc -eq 0 || status=1; tail -1 build/signoff/push_lane.log; \
	( $(call timed,signoff fgp_array,$(SIGNOFF) $(SIGNOFF_FLAGS) signoff/fgp_array.toml --out build/signoff/fgp_array > build/signoff/fgp_array.log 2>&1) ) & top=$$!; \
	$(MAKE) -k -j $(OWN_JOBS) own-checks || status=1; \
	wait $$top || status=1; tail -1 build/signoff/fgp_array.log; \
	exit $$status

# Atka-ENC build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := ci

.PHONY: FORCE
FORCE:

# ===========================================================================
# Verification: model, unit benches, top-level bench, coverage and mutants
# ===========================================================================

SIGNOFF_CONFIG = signoff/atka_enc.toml
UNIT_BUILD = $(CURDIR)/build/units

.PHONY: ci model units bench verify early

# Everything that CI runs, from RTL to the placed database. The RTL checks
# run beside the flow, each make on its own, and their log follows the flow's.
# The checks of the placed database run side by side once it is built, and
# not before, since the flow's own make must not run its stages in parallel.
CI_LOG = $(CURDIR)/build/ci_verify.log
ci:
	@mkdir -p build; rm -f $(CI_LOG).rc; \
	echo "ci: model, unit benches and verify in the background, log $(CI_LOG)"; \
	{ $(MAKE) --no-print-directory model units verify eco1-bench eco1-units > $(CI_LOG) 2>&1; echo $$? > $(CI_LOG).rc; } & \
	$(MAKE) --no-print-directory place-global CI_PLACE=quick && \
		$(MAKE) --no-print-directory -j6 --output-sync=target ci-flow early scan-sim reset-sim CI_PLACE=quick; flow=$$?; \
	wait; cat $(CI_LOG); verify=$$(cat $(CI_LOG).rc 2>/dev/null || echo 1); \
	echo "ci: flow checks exit $$flow, RTL checks exit $$verify"; \
	[ $$flow -eq 0 ] && [ $$verify -eq 0 ]

model:
	python3 model/test_model.py

units:
	mkdir -p $(UNIT_BUILD)
	FRONT_BUILD=$(UNIT_BUILD)/front/obj tests/unit/front/run.sh
	ATKA_DCT_WORK=$(UNIT_BUILD)/dct tests/unit/dct_lane/run.sh
	ATKA_ESTIMATOR_WORK=$(UNIT_BUILD)/estimator tests/unit/estimator/run.sh
	ATKA_BACKEND_WORK=$(UNIT_BUILD)/backend tests/unit/backend/run.sh
	$(MAKE) -C tests/unit/control run random-start icarus BUILD=$(UNIT_BUILD)/control
	ATKA_TOP_WORK=$(UNIT_BUILD)/top tb/random_start.sh

# The top-level bench alone
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# Bench, coverage and mutants, as sign-off judges them
verify:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_verify

# ===========================================================================
# Implementation flow: synthesis to detailed placement
# ===========================================================================

FLOW_HOME ?= /opt/orfs/flow
ATKA_KEEPOUT := $(shell sed -n "s/^export ATKA_KEEPOUT = //p" flow/floorplan.mk)
NUM_CORES ?= 8
ATKA_DESIGN ?= $(CURDIR)/design.json
FLOW_BUILD ?= $(CURDIR)/build

ORFS_WORK = $(FLOW_BUILD)/orfs
RESULTS = $(ORFS_WORK)/results/asap7/atka_enc/base
LOGS = $(ORFS_WORK)/logs/asap7/atka_enc/base
REPORTS = $(ORFS_WORK)/reports/asap7/atka_enc/base
STAMPS = $(FLOW_BUILD)/stamps
SCRATCH = $(FLOW_BUILD)/flow_scratch

RTL_FILES = $(shell flow/design_files $(ATKA_DESIGN))

# The platform's list plus DFFHQx4, which has no scan twin. The platform
# overwrites DONT_USE_CELLS unless make's command line gives it.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
# Scan flip-flops and clock gates may be resized once they are placed.
PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	ATKA_ROOT=$(CURDIR) ATKA_DESIGN=$(ATKA_DESIGN)

FLOW_SDC = flow/atka_enc_flow.sdc constraints/atka_enc_func.sdc
SYNTH_INPUTS = $(ATKA_DESIGN) $(RTL_FILES) flow/config.mk flow/synth.mk $(FLOW_SDC)
FLOORPLAN_INPUTS = $(STAMPS)/synth.sum flow/floorplan.mk flow/floorplan.tcl \
	flow/scan_swap.tcl flow/keepout.tcl flow/pins.tcl flow/macro_place.tcl \
	flow/pdn.tcl
PLACE_GLOBAL_INPUTS = $(STAMPS)/floorplan.sum flow/place.mk flow/global_place_post.tcl flow/scan_stitch.tcl
PLACE_DETAIL_INPUTS = $(STAMPS)/place_global.sum flow/place.mk flow/repair_place.tcl \
	flow/report_place.tcl

.PHONY: synth floorplan place-global place flow-times ir-estimate ci-flow \
	check-flow check-floorplan check-floorplan-bad flow-clean

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place-global: $(RESULTS)/3_3_place_gp.odb
place: $(RESULTS)/3_place.odb

# CI_PLACE=quick places without timing and routability driving, in a few
# minutes instead of a quarter of an hour. CI uses it: its checks judge names,
# constraints, the floorplan, taps and scan, none of them the placement's
# quality, which the whole flow judges with the stock settings. The setting
# enters the stage's checksum, so a quick placement is never carried on.
CI_PLACE ?= full
ifeq ($(CI_PLACE),quick)
GPL_QUICK = GPL_TIMING_DRIVEN=0 GPL_ROUTABILITY_DRIVEN=0
else ifneq ($(CI_PLACE),full)
$(error CI_PLACE is full or quick, not $(CI_PLACE))
endif

# Stage checksums, rewritten only when an input's content changes
$(STAMPS)/synth.sum: FORCE
	@flow/checksum $@ "$(SYNTH_DONT_USE)" $(SYNTH_INPUTS)

$(STAMPS)/floorplan.sum: $(RESULTS)/1_synth.odb FORCE
	@flow/checksum $@ "$(PLACE_DONT_USE)" $(FLOORPLAN_INPUTS)

$(STAMPS)/place_global.sum: $(RESULTS)/2_floorplan.odb FORCE
	@flow/checksum $@ "$(PLACE_DONT_USE)$(if $(GPL_QUICK), $(GPL_QUICK))" $(PLACE_GLOBAL_INPUTS)

$(STAMPS)/place_detail.sum: $(RESULTS)/3_3_place_gp.odb FORCE
	@flow/checksum $@ "$(PLACE_DONT_USE)" $(PLACE_DETAIL_INPUTS)

# Stages
$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place_global.sum
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" $(GPL_QUICK) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(STAMPS)/place_detail.sum
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ---------------------------------------------------------------------------
# Clock tree, routing and the final database
# ---------------------------------------------------------------------------

CTS_INPUTS = $(STAMPS)/place_detail.sum flow/cts.mk flow/cts_pre.tcl flow/cts_post.tcl \
	flow/clock_procs.tcl flow/clock_ndr.tcl
GRT_INPUTS = $(STAMPS)/cts.sum flow/route.mk $(wildcard flow/route_pre.tcl)
DRT_INPUTS = $(STAMPS)/grt.sum flow/route.mk
FINAL_INPUTS = $(STAMPS)/drt.sum flow/final.mk $(wildcard flow/final_pre.tcl)

.PHONY: cts grt route final

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.gds

$(STAMPS)/cts.sum: $(RESULTS)/3_place.odb FORCE
	@flow/checksum $@ "$(PLACE_DONT_USE)" $(CTS_INPUTS)

$(STAMPS)/grt.sum: $(RESULTS)/4_cts.odb FORCE
	@flow/checksum $@ "$(PLACE_DONT_USE)" $(GRT_INPUTS)

$(STAMPS)/drt.sum: $(RESULTS)/5_1_grt.odb FORCE
	@flow/checksum $@ "$(PLACE_DONT_USE)" $(DRT_INPUTS)

$(STAMPS)/final.sum: $(RESULTS)/5_route.odb FORCE
	@flow/checksum $@ "$(PLACE_DONT_USE)" $(FINAL_INPUTS)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-4_1_cts do-4_cts

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_1_grt

$(RESULTS)/5_route.odb: $(STAMPS)/drt.sum
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.gds: $(STAMPS)/final.sum
	$(ORFS) DONT_USE_CELLS="$(PLACE_DONT_USE)" do-finish do-gds

# Timing of a stage's database: make stage-timing STAGE=5_1_grt PARASITICS=global_route
STAGE ?= 5_1_grt
PARASITICS ?= global_route

.PHONY: stage-timing
stage-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_stage.tcl RUN_LOG_NAME_STEM=timing_$(STAGE) \
		ATKA_STAGE_ODB=$(STAGE).odb ATKA_STAGE_SDC=$(STAGE).sdc ATKA_STAGE_NAME=$(STAGE) \
		ATKA_PARASITICS=$(PARASITICS)

flow-times:
	@$(ORFS) elapsed

# Static drop of the placed design at the planned power: 90 mW of logic
# spread by cell area and 3 mW for each SRAM, at the typical supply
ir-estimate: $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ir_estimate.tcl RUN_LOG_NAME_STEM=ir_estimate \
		ATKA_LOGIC_MW=90 ATKA_SRAM_MW=3 ATKA_SUPPLY_V=0.7

# ---------------------------------------------------------------------------
# Flow checks, run in CI from synthesis to global placement
# ---------------------------------------------------------------------------

CHECK_ODB ?= $(RESULTS)/3_3_place_gp.odb

ci-flow: check-flow check-floorplan check-floorplan-bad

# Unconstrained endpoints, unmatched names, illegal SRAMs, loose supplies
check-flow: $(CHECK_ODB)
	@echo "Flow check of $(notdir $(CHECK_ODB)) in the functional mode"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_func \
		ATKA_CHECK_ODB=$(CHECK_ODB) ATKA_CHECK_SDC=$(CURDIR)/constraints/atka_enc_func.sdc ATKA_CHECK_ENDPOINTS=1
	@echo "Flow check of $(notdir $(CHECK_ODB)) in the shift mode"
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_flow.tcl RUN_LOG_NAME_STEM=check_flow_shift \
		ATKA_CHECK_ODB=$(CHECK_ODB) ATKA_CHECK_SDC=$(CURDIR)/constraints/atka_enc_shift.sdc ATKA_CHECK_ENDPOINTS=0

# Utilization, outline, keep-out, pin sides, SRAM orientations, layers
check-floorplan: $(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		ATKA_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb ATKA_PLACED_ODB=$(CHECK_ODB)

# The same check on a copy with an SRAM in the keep-out must fail
check-floorplan-bad: $(CHECK_ODB)
	@mkdir -p $(SCRATCH)
	ATKA_PLACED_ODB=$(CHECK_ODB) ATKA_BAD_ODB=$(SCRATCH)/sram_in_keepout.odb \
		openroad -no_splash -exit flow/misplace_sram.tcl
	@if $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
		ATKA_FLOORPLAN_ODB=$(RESULTS)/2_1_floorplan.odb ATKA_PLACED_ODB=$(SCRATCH)/sram_in_keepout.odb; then \
		echo "FAIL: the floorplan check passed an SRAM in the keep-out"; exit 1; \
	else \
		echo "PASS: the floorplan check failed on an SRAM in the keep-out, as it must"; \
	fi

# ---------------------------------------------------------------------------
# Routing ECO and clock trim on the final database, written as the flow
# variant eco
# ---------------------------------------------------------------------------

ECO_RESULTS = $(ORFS_WORK)/results/asap7/atka_enc/eco
ECO_INPUTS = $(STAMPS)/final.sum flow/eco.mk flow/eco_faults.py flow/eco_route.sh flow/eco_route.tcl flow/hold_trim.tcl \
	flow/clock_trim.tcl flow/clock_procs.tcl flow/eco_extract.tcl flow/slew_repair.tcl flow/slew_procs.tcl
FAULT_RUN = $(FLOW_BUILD)/signoff_faults
include flow/eco.mk

.PHONY: eco

eco: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/eco.sum: $(RESULTS)/6_final.gds FORCE
	@flow/checksum $@ "$(PLACE_DONT_USE)" $(ECO_INPUTS)

# Sign-off's routing check on the base database gives the faults. The ECO
# reroutes every net around each, the slew repair splits every net with a load
# over its slew limit, and the trims then balance the two clock trees and
# take up hold. Each step after a routing change reads an extraction made in
# a session of its own (flow/eco_extract.tcl), which never writes the
# database, since extraction drops the wires' patches.
$(ECO_RESULTS)/6_final.gds: $(STAMPS)/eco.sum
	@mkdir -p $(ECO_RESULTS)
	-signoff run $(SIGNOFF_CONFIG) --only routing -D variant=base --out $(FAULT_RUN)
	python3 flow/eco_faults.py $(FAULT_RUN)/report.json > $(ECO_RESULTS)/faults.txt
	flow/eco_route.sh $(LOGS)/eco_route.log $(ECO_RESULTS)/pins.txt 2 \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=eco_route \
		ATKA_ECO_DIR=$(ECO_RESULTS) ATKA_ECO_FAULTS=$(ECO_RESULTS)/faults.txt \
		DONT_USE_CELLS="$(PLACE_DONT_USE)"
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_route \
		ATKA_EXTRACT_INPUT=5_4_eco ATKA_EXTRACT_SPEF=$(ECO_RESULTS)/5_4_eco.spef
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/slew_repair.tcl RUN_LOG_NAME_STEM=slew_repair \
		ATKA_SLEW_INPUT=5_4_eco ATKA_SLEW_SPEF=$(ECO_RESULTS)/5_4_eco.spef ATKA_SLEW_OUTPUT=5_5_slew \
		DONT_USE_CELLS="$(PLACE_DONT_USE)"
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco_extract_slew \
		ATKA_EXTRACT_INPUT=5_5_slew ATKA_EXTRACT_SPEF=$(ECO_RESULTS)/5_5_slew.spef
	$(ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/clock_trim.tcl RUN_LOG_NAME_STEM=clock_trim \
		ATKA_TRIM_INPUT=5_5_slew ATKA_TRIM_SPEF=$(ECO_RESULTS)/5_5_slew.spef ATKA_TRIM_OUTPUT=6_1_fill \
		DONT_USE_CELLS="$(PLACE_DONT_USE)"
	$(ORFS) FLOW_VARIANT=eco DONT_USE_CELLS="$(PLACE_DONT_USE)" do-6_report do-gds

# ---------------------------------------------------------------------------
# Scan shift and four-state reset simulations of a netlist
# ---------------------------------------------------------------------------

SIM_ODB ?= $(RESULTS)/3_3_place_gp.odb
SIM_WORK = $(FLOW_BUILD)/simulation/$(basename $(notdir $(SIM_ODB)))
SIM_NETLIST = $(SIM_WORK)/atka_enc.v

.PHONY: scan-sim reset-sim scan-sim-pass scan-sim-break reset-sim-pass reset-sim-break

$(SIM_NETLIST): $(SIM_ODB)
	@mkdir -p $(SIM_WORK)
	ATKA_NETLIST_ODB=$(SIM_ODB) ATKA_NETLIST_V=$@ openroad -no_splash -exit scripts/write_netlist.tcl

# Shift a pattern through every chain, then check that a chain with one
# scan enable tied low fails
scan-sim: scan-sim-pass scan-sim-break

scan-sim-pass: $(SIM_NETLIST)
	python3 scripts/scan_shift_sim.py $(SIM_NETLIST) --work $(SIM_WORK)/scan_shift

scan-sim-break: $(SIM_NETLIST)
	@if python3 scripts/scan_shift_sim.py $(SIM_NETLIST) --work $(SIM_WORK)/scan_shift_bad --break scan-enable; then \
		echo "FAIL: the scan shift simulation passed a chain with a broken scan enable"; exit 1; \
	else \
		echo "PASS: the scan shift simulation failed on a broken scan enable, as it must"; \
	fi

# No control output unknown after both resets at their minimum length, then
# check that a flip-flop with its reset cut fails
reset-sim: reset-sim-pass reset-sim-break

reset-sim-pass: $(SIM_NETLIST)
	python3 scripts/reset_x_sim.py $(SIM_NETLIST) --work $(SIM_WORK)/reset_x

reset-sim-break: $(SIM_NETLIST)
	@if python3 scripts/reset_x_sim.py $(SIM_NETLIST) --work $(SIM_WORK)/reset_x_bad --break reset-cut; then \
		echo "FAIL: the reset simulation passed a flip-flop with its reset cut"; exit 1; \
	else \
		echo "PASS: the reset simulation failed on a cut reset, as it must"; \
	fi

# ---------------------------------------------------------------------------
# Checks of the routed design that signoff does not make
# ---------------------------------------------------------------------------

ROUTED_ODB ?= $(ECO_RESULTS)/6_final.odb
ROUTED_SPEF ?= $(FLOW_BUILD)/signoff/atka_enc/parasitics

.PHONY: layout-checks check-layout check-overflow clock-skew

layout-checks: check-layout check-overflow clock-skew

# Keep-out, signal layers, Vt mix and pin edges, then three bad copies that
# must each fail
check-layout: $(ROUTED_ODB)
	@mkdir -p $(SCRATCH)
	ATKA_LAYOUT_ODB=$(ROUTED_ODB) ATKA_KEEPOUT=$(ATKA_KEEPOUT) openroad -no_splash -exit scripts/check_layout.tcl
	@for kind in cell wire m8; do \
		ATKA_LAYOUT_ODB=$(ROUTED_ODB) ATKA_KEEPOUT=$(ATKA_KEEPOUT) ATKA_BREAK=$$kind \
			ATKA_BAD_ODB=$(SCRATCH)/layout_$$kind.odb openroad -no_splash -exit scripts/break_layout.tcl || exit 1; \
		if ATKA_LAYOUT_ODB=$(SCRATCH)/layout_$$kind.odb ATKA_KEEPOUT=$(ATKA_KEEPOUT) \
			openroad -no_splash -exit scripts/check_layout.tcl > $(SCRATCH)/layout_$$kind.log 2>&1; then \
			echo "FAIL: the layout check passed a copy with a fault ($$kind)"; exit 1; \
		else \
			echo "PASS: the layout check failed on a copy with a fault ($$kind), as it must"; \
		fi; \
	done

# Zero global-route overflow, then a copy of the log with overflow that
# must fail
OVERFLOW_LOG ?= $(LOGS)/5_1_grt.log

check-overflow: $(RESULTS)/5_1_grt.odb
	@mkdir -p $(SCRATCH)
	python3 scripts/check_overflow.py --log $(OVERFLOW_LOG) --reports $(REPORTS)
	@sed -E '/^(M3|Total) /s/[0-9]+ *$$/7/' $(OVERFLOW_LOG) > $(SCRATCH)/5_1_grt_overflow.log
	@if python3 scripts/check_overflow.py --log $(SCRATCH)/5_1_grt_overflow.log --reports $(REPORTS); then \
		echo "FAIL: the overflow check passed a log with overflow"; exit 1; \
	else \
		echo "PASS: the overflow check failed on a log with overflow, as it must"; \
	fi

# Insertion delay and skew at port registers and SRAMs, each corner and mode
clock-skew: $(ROUTED_ODB)
	FLOW_HOME=$(FLOW_HOME) ATKA_SKEW_ODB=$(ROUTED_ODB) ATKA_SKEW_SPEF=$(ROUTED_SPEF) \
		ATKA_SKEW_WORK=$(SCRATCH)/clock_skew openroad -no_splash -exit scripts/clock_skew.tcl

.PHONY: picture

# Routed layout picture for the README: make picture PICTURE=runs/NAME/routed.png
PICTURE ?= $(FLOW_BUILD)/routed.png
picture: $(ROUTED_ODB)
	@mkdir -p $(dir $(PICTURE))
	ATKA_PICTURE_ODB=$(ROUTED_ODB) ATKA_PICTURE_PNG=$(PICTURE) \
		ATKA_PICTURE_ROUTING=1 ATKA_PICTURE_PIXELS=400 xvfb-run -a openroad -gui -no_splash -exit scripts/layout_picture.tcl
	@test -s $(PICTURE) || { echo "picture: no image written"; exit 1; }

# ---------------------------------------------------------------------------
# Whole sign-off, from a clean checkout to GDS
# ---------------------------------------------------------------------------

.PHONY: signoff signoff-1.0

# Release 1.0: the flow to GDS, the hand-off views from sign-off's own
# extraction (the rebuilt check compares views/ with them), the command in
# every mode and corner, then the project's own checks. Misses that stand in
# signoff/pending leave the verdict OPEN.
signoff-1.0: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff; views=$$?; \
	signoff run $(SIGNOFF_CONFIG); verdict=$$?; \
	$(MAKE) --no-print-directory layout-checks scan-sim reset-sim check-views SIM_ODB=$(ECO_RESULTS)/6_final.odb \
		|| exit 1; [ $$views -eq 0 ] || exit 1; exit $$verdict

# ---------------------------------------------------------------------------
# Hand-off views for the top level
# ---------------------------------------------------------------------------

HANDOFF = $(FLOW_BUILD)/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff_work
HANDOFF_ODB ?= $(ROUTED_ODB)
HANDOFF_GDS ?= $(HANDOFF_ODB:.odb=.gds)
PARASITICS_OUT ?= $(FLOW_BUILD)/signoff_parasitics
# Definitions for sign-off's extraction, such as -D variant=NAME for a copy
SIGNOFF_DEFINES ?=
HANDOFF_SPEF ?= $(PARASITICS_OUT)/parasitics
VIEW_CORNERS = SS:WC TT:TC FF:BC

.PHONY: pin-map

# The integration notes' pin table, from the committed abstract
pin-map: views/atka_enc.lef
	python3 scripts/pin_map.py $< > doc/pin_map.rst

.PHONY: handoff

# Sign-off's own extraction, run alone, because the whole sign-off run
# compares the committed views with these and empties its folder first. It
# reads the database that the configuration names, the routed one.
$(PARASITICS_OUT)/parasitics/SS.spef: $(HANDOFF_ODB)
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_DEFINES) --only parasitics --out $(PARASITICS_OUT)
	@for corner in SS TT FF; do \
		test -s $(@D)/$$corner.spef || { echo "handoff: sign-off wrote no $$corner parasitics"; exit 1; }; \
	done

# GDS, LEF, a Liberty view per corner, netlist, SPEF and SDC. Each Liberty
# view is written in a session of its own with only its corner loaded.
handoff: $(HANDOFF_ODB) $(HANDOFF_SPEF)/SS.spef
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(HANDOFF_GDS) $(HANDOFF)/atka_enc.gds
	cp constraints/atka_enc_func.sdc constraints/atka_enc_shift.sdc $(HANDOFF)/
	sed -E '/^ *set_(driving_cell|load) /d' constraints/atka_enc_func.sdc > $(HANDOFF_WORK)/views.sdc
	@abstract=1; \
	for pair in $(VIEW_CORNERS); do \
		corner=$${pair%%:*}; \
		cp $(HANDOFF_SPEF)/$$corner.spef $(HANDOFF)/atka_enc_$$corner.spef || exit 1; \
		echo "Writing the $$corner views"; \
		$(ORFS) run CORNERS= CORNER=$${pair##*:} RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
			RUN_LOG_NAME_STEM=views_$$corner ATKA_VIEW_ODB=$(HANDOFF_ODB) \
			ATKA_VIEW_SPEF=$(HANDOFF_SPEF)/$$corner.spef ATKA_VIEW_SDC=$(HANDOFF_WORK)/views.sdc \
			ATKA_VIEW_CORNER=$$corner ATKA_VIEW_DIR=$(HANDOFF) ATKA_VIEW_WORK=$(HANDOFF_WORK) \
			ATKA_VIEW_ABSTRACT=$$abstract ATKA_KEEPOUT=$(ATKA_KEEPOUT) || exit 1; \
		abstract=0; \
	done
	@ls -l $(HANDOFF)

# ---------------------------------------------------------------------------
# Read-back of the hand-off views
# ---------------------------------------------------------------------------

VIEWS ?= $(HANDOFF)
VIEWS_WORK = $(SCRATCH)/check_views
VIEWS_TOLERANCE_PS = 2
CHECK_VIEWS_RUN = $(ORFS) run CORNERS= RUN_SCRIPT=$(CURDIR)/scripts/check_views.tcl \
	ATKA_CHECK_WORK=$(VIEWS_WORK) ATKA_CHECK_SDC=$(VIEWS_WORK)/views.sdc \
	ATKA_CHECK_ODB=$(HANDOFF_ODB) ATKA_CHECK_TOP=$(CURDIR)/scripts/views_top.v \
	ATKA_CHECK_LEF=$(VIEWS)/atka_enc.lef ATKA_CHECK_TOLERANCE_PS=$(VIEWS_TOLERANCE_PS)
CHECK_LEF_RUN = $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_views_lef.tcl \
	ATKA_LAYOUT_ODB=$(HANDOFF_ODB) ATKA_KEEPOUT=$(ATKA_KEEPOUT)

.PHONY: check-views

# Each Liberty view against the routed block at its corner, the LEF against
# the database and the floorplan, then a Liberty view with one arc 20 ps
# late, a LEF with one pin moved and one with the keep-out covered, which
# must each fail
check-views: $(HANDOFF_ODB)
	@mkdir -p $(VIEWS_WORK)
	sed '/^ *set_driving_cell /d' constraints/atka_enc_func.sdc > $(VIEWS_WORK)/views.sdc
	@for pair in $(VIEW_CORNERS); do \
		corner=$${pair%%:*}; \
		echo "Liberty read-back at $$corner"; \
		$(CHECK_VIEWS_RUN) CORNER=$${pair##*:} RUN_LOG_NAME_STEM=check_views_flat_$$corner \
			ATKA_CHECK_DESIGN=flat ATKA_CHECK_CORNER=$$corner \
			ATKA_CHECK_SPEF=$(HANDOFF)/atka_enc_$$corner.spef > $(VIEWS_WORK)/flat_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS_WORK)/flat_$$corner.log; exit 1; }; \
		$(CHECK_VIEWS_RUN) CORNER=$${pair##*:} RUN_LOG_NAME_STEM=check_views_view_$$corner \
			ATKA_CHECK_DESIGN=view ATKA_CHECK_CORNER=$$corner ATKA_CHECK_LIB=$(VIEWS)/atka_enc_$$corner.lib \
			ATKA_CHECK_FLAT=$(VIEWS_WORK)/arcs_flat_$$corner.tsv > $(VIEWS_WORK)/view_$$corner.log 2>&1; \
		status=$$?; \
		sed -n '/^Arcs in ps/,$$p' $(VIEWS_WORK)/view_$$corner.log | grep -v '^make'; \
		[ $$status -eq 0 ] || exit 1; \
	done
	$(CHECK_LEF_RUN) RUN_LOG_NAME_STEM=check_views_lef ATKA_CHECK_LEF=$(VIEWS)/atka_enc.lef
	python3 scripts/check_views_break.py --lib-arc 'sin_valid setup_rising 20' \
		$(VIEWS)/atka_enc_SS.lib $(VIEWS_WORK)/late_arc_SS.lib
	@if $(CHECK_VIEWS_RUN) CORNER=WC RUN_LOG_NAME_STEM=check_views_bad_arc \
		ATKA_CHECK_DESIGN=view ATKA_CHECK_CORNER=SS ATKA_CHECK_LIB=$(VIEWS_WORK)/late_arc_SS.lib \
		ATKA_CHECK_FLAT=$(VIEWS_WORK)/arcs_flat_SS.tsv > $(VIEWS_WORK)/bad_arc.log 2>&1; then \
		echo "FAIL: the Liberty read-back passed a view with an arc 20 ps late"; exit 1; \
	elif grep -E '^sin_valid +clk +setup .*FAIL$$' $(VIEWS_WORK)/bad_arc.log; then \
		echo "PASS: the Liberty read-back failed on a view with an arc 20 ps late, as it must"; \
	else \
		echo "FAIL: the Liberty read-back failed on a view with an arc 20 ps late, but not at that arc"; exit 1; \
	fi
	@for fault in pin:sin_sof keepout:M4; do \
		python3 scripts/check_views_break.py --lef-$${fault%%:*} $(VIEWS)/atka_enc.lef $(VIEWS_WORK)/bad_$${fault%%:*}.lef || exit 1; \
		if $(CHECK_LEF_RUN) RUN_LOG_NAME_STEM=check_views_lef_$${fault%%:*} ATKA_CHECK_LEF=$(VIEWS_WORK)/bad_$${fault%%:*}.lef \
			> $(VIEWS_WORK)/bad_$${fault%%:*}.log 2>&1; then \
			echo "FAIL: the LEF check passed a LEF with a fault ($${fault%%:*})"; exit 1; \
		elif grep "^FAIL .*first $${fault##*:})" $(VIEWS_WORK)/bad_$${fault%%:*}.log; then \
			echo "PASS: the LEF check failed on a LEF with a fault ($${fault%%:*}), as it must"; \
		else \
			echo "FAIL: the LEF check failed on a LEF with a fault ($${fault%%:*}), but not at $${fault##*:}"; exit 1; \
		fi; \
	done

# Constraints and taps on the globally placed database, in every mode
early: $(RESULTS)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_3_place_gp.odb

flow-clean:
	rm -rf $(ORFS_WORK) $(STAMPS) $(SCRATCH)

# ===========================================================================
# ECO 1 on release 1.0 (release 1.1): the half-carry limit
# ===========================================================================
# Release 1.0's rtl/ and tb/ stay as they are, so that make signoff still
# rebuilds 1.0's databases. Every change of the ECO to the RTL, the model, the
# bench and its cases is a patch under eco/eco1/, applied in name order to a
# copy under build/eco1/src. The copy's design.json names the copy's files by
# their paths from the project's root, as sign-off reads them.

ECO1_SRC = build/eco1/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED = rtl tb model tests design.json

.PHONY: eco1-src eco1-bench eco1-verify

eco1-src: $(ECO1_SRC)/design.json

# The ECO configuration's bench on the patched copy
ECO1_CONFIG = signoff/atka_enc_eco1.toml
eco1-bench: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out build/eco1/signoff_bench

# The control unit bench on the patched register file
.PHONY: eco1-units
eco1-units: $(ECO1_SRC)/design.json
	$(MAKE) -C $(ECO1_SRC)/tests/unit/control run random-start icarus BUILD=$(CURDIR)/build/eco1/units/control

# Bench, coverage and mutants of the patched design
eco1-verify: $(ECO1_SRC)/design.json
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants --out build/eco1/signoff_verify

$(ECO1_SRC)/design.json: $(ECO1_PATCHES) $(wildcard eco/eco1/*.sh) design.json $(RTL_FILES) \
		$(wildcard tb/*) $(wildcard model/*.py) $(shell find tests -type f 2>/dev/null) eco/eco1_design.py
	rm -rf $(ECO1_SRC); mkdir -p $(ECO1_SRC)
	cp -r $(ECO1_COPIED) $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
		echo "Applying $$patch"; \
		patch -d $(ECO1_SRC) -p1 --forward --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@if [ -x eco/eco1/post.sh ]; then echo "Running eco/eco1/post.sh"; (cd $(ECO1_SRC) && $(CURDIR)/eco/eco1/post.sh) || exit 1; fi
	cp $(ECO1_SRC)/design.json $(ECO1_SRC)/design_flow.json
	python3 eco/eco1_design.py $(ECO1_SRC)/design.json $(ECO1_SRC)

# Synthesis of the patched RTL with release 1.0's settings. The flow reads
# design_flow.json, whose paths count from the copy's folder.
ECO1_BUILD = $(CURDIR)/build/eco1
ECO1_SYNTH = $(ECO1_BUILD)/orfs/results/asap7/atka_enc/base/1_2_yosys.v

.PHONY: eco1-synth

eco1-synth: $(ECO1_SRC)/design.json
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO1_BUILD) ATKA_DESIGN=$(CURDIR)/$(ECO1_SRC)/design_flow.json

# ---------------------------------------------------------------------------
# ECO 1 stage on release 1.0's final database, written as the flow variant
# eco1
# ---------------------------------------------------------------------------

ECO1_RESULTS = $(ORFS_WORK)/results/asap7/atka_enc/eco1
ECO1_WORK = $(FLOW_BUILD)/eco1/stage
ECO1_SYNTH_ODB = $(ECO1_BUILD)/orfs/results/asap7/atka_enc/base/1_synth.odb
ECO1_LIBERTY = $(foreach group,AO OA SIMPLE INVBUF,$(foreach vt,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib.gz)))
ECO1_STAGE_FILES = flow/eco1/dump_netlist.tcl flow/eco1/dump_nets.tcl flow/eco1/cones.py \
	flow/eco1/apply.tcl flow/eco1/route.tcl flow/eco1/finish.tcl flow/eco1/count_rerouted.py \
	flow/eco_extract.tcl flow/eco1/setup_trim.tcl

# Hold slack that each changed register reaches before routing (ps), on 1.0's
# parasitics with the new nets unloaded, and the delay cell that adds to it
ECO1_HOLD_TARGET = 15
ECO1_HOLD_BUFFER = HB4xp67_ASAP7_75t_R
# Setup slack (ps) that the setup trim reaches at the slow corner on the
# flow's extraction, and the hold slack (ps) below which it undoes a move
ECO1_SETUP_TARGET = 3
ECO1_SETUP_HOLD_FLOOR = 5
ECO1_RUN = $(ORFS) FLOW_VARIANT=eco1 DONT_USE_CELLS="$(PLACE_DONT_USE)" run ATKA_ECO1_WORK=$(ECO1_WORK)

.PHONY: eco1

eco1: $(ECO1_RESULTS)/6_final.gds

$(STAMPS)/eco1.sum: $(ECO_RESULTS)/6_final.gds eco1-synth FORCE
	@flow/checksum $@ "$(PLACE_DONT_USE) $(ECO1_HOLD_TARGET) $(ECO1_HOLD_BUFFER) $(ECO1_SETUP_TARGET) $(ECO1_SETUP_HOLD_FLOOR)" $(STAMPS)/eco.sum $(ECO1_BUILD)/stamps/synth.sum $(ECO1_STAGE_FILES)

# The patch is the patched netlist's cone of every register whose next state
# changed, and the new cells go in with every other cell locked. The nets
# whose pins changed lose their wires and get new guides from an incremental
# global route around the edit; the detailed router then runs on the whole
# database in its ECO mode, keeping every other net's wire as it finds it and
# moving one only where a new wire needs the room. A setup trim then moves
# cells of paths below the target to a faster flavour of the same layout, on
# a separate session's extraction. The nets whose wires changed are counted
# against release 1.0's database.
$(ECO1_RESULTS)/6_final.gds: $(STAMPS)/eco1.sum
	@rm -rf $(ECO1_WORK); mkdir -p $(ECO1_RESULTS) $(ECO1_WORK)
	cp $(ECO_RESULTS)/6_final.odb $(ECO1_RESULTS)/6_base.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_base.sdc
	ATKA_DUMP_ODB=$(RESULTS)/1_synth.odb ATKA_DUMP_OUT=$(ECO1_WORK)/base_synth.txt \
		openroad -no_splash -exit flow/eco1/dump_netlist.tcl
	ATKA_DUMP_ODB=$(ECO1_SYNTH_ODB) ATKA_DUMP_OUT=$(ECO1_WORK)/eco1_synth.txt \
		openroad -no_splash -exit flow/eco1/dump_netlist.tcl
	ATKA_DUMP_ODB=$(ECO1_RESULTS)/6_base.odb ATKA_DUMP_OUT=$(ECO1_WORK)/base_nets.txt \
		openroad -no_splash -exit flow/eco1/dump_nets.tcl
	python3 flow/eco1/cones.py $(ECO1_WORK)/base_synth.txt $(ECO1_WORK)/eco1_synth.txt \
		$(ECO1_WORK)/base_nets.txt $(ECO1_WORK)/patch.txt $(ECO1_LIBERTY)
	$(ECO1_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco1/apply.tcl RUN_LOG_NAME_STEM=eco1_apply \
		ATKA_ECO1_INPUT=6_base ATKA_ECO1_PATCH=$(ECO1_WORK)/patch.txt ATKA_ECO1_CHAINS=$(RESULTS)/scan_chains.txt \
		ATKA_ECO1_SPEF=$(ECO_RESULTS)/6_final.spef ATKA_ECO1_HOLD_TARGET=$(ECO1_HOLD_TARGET) \
		ATKA_ECO1_HOLD_BUFFER=$(ECO1_HOLD_BUFFER)
	$(ECO1_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco1/route.tcl RUN_LOG_NAME_STEM=eco1_route ATKA_ECO1_INPUT=5_1_eco1_edit
	$(ECO1_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco1/finish.tcl RUN_LOG_NAME_STEM=eco1_finish ATKA_ECO1_INPUT=5_2_eco1_route
	$(ORFS) FLOW_VARIANT=eco1 run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=eco1_extract \
		ATKA_EXTRACT_INPUT=6_1_fill ATKA_EXTRACT_SPEF=$(ECO1_RESULTS)/6_1_fill.spef
	$(ECO1_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco1/setup_trim.tcl RUN_LOG_NAME_STEM=eco1_setup_trim \
		ATKA_SETUP_SPEF=$(ECO1_RESULTS)/6_1_fill.spef ATKA_SETUP_TARGET=$(ECO1_SETUP_TARGET) \
		ATKA_SETUP_HOLD_FLOOR=$(ECO1_SETUP_HOLD_FLOOR)
	$(ORFS) FLOW_VARIANT=eco1 DONT_USE_CELLS="$(PLACE_DONT_USE)" do-6_report do-gds
	openroad -python -no_splash -exit flow/eco1/count_rerouted.py $(ECO1_RESULTS)/6_base.odb \
		$(ECO1_RESULTS)/6_final.odb $(ECO1_WORK)/touched_nets.txt $(ECO1_WORK)/rerouted_nets.txt

# ---------------------------------------------------------------------------
# Sign-off of release 1.1
# ---------------------------------------------------------------------------

ECO1_OUT = $(FLOW_BUILD)/eco1
ECO1_VIEW_VARS = HANDOFF=$(ECO1_OUT)/handoff HANDOFF_WORK=$(ECO1_OUT)/handoff_work \
	HANDOFF_ODB=$(ECO1_RESULTS)/6_final.odb PARASITICS_OUT=$(ECO1_OUT)/signoff_parasitics \
	SIGNOFF_CONFIG=$(ECO1_CONFIG) SCRATCH=$(ECO1_OUT)/flow_scratch
ECO1_CHECK_VARS = ROUTED_ODB=$(ECO1_RESULTS)/6_final.odb ROUTED_SPEF=$(ECO1_OUT)/signoff_parasitics/parasitics \
	SIM_ODB=$(ECO1_RESULTS)/6_final.odb SIM_WORK=$(ECO1_OUT)/simulation SCRATCH=$(ECO1_OUT)/flow_scratch

.PHONY: handoff-eco1 check-views-eco1 checks-eco1

handoff-eco1: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory handoff $(ECO1_VIEW_VARS)

check-views-eco1: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory check-views $(ECO1_VIEW_VARS) VIEWS=$(ECO1_OUT)/handoff

# Layout, scan shift and four-state reset on the ECO's database; the overflow
# check reads release 1.0's global route, then a global route of the ECO's
# final placement (flow/eco1/grt_check.tcl), since the ECO's incremental
# global route prints no congestion table
checks-eco1: $(ECO1_RESULTS)/6_final.gds
	python3 flow/eco1/frozen_except.py $(ECO1_CONFIG) $(ECO1_WORK) --check
	$(MAKE) --no-print-directory check-layout scan-sim reset-sim check-overflow $(ECO1_CHECK_VARS)
	$(ECO1_RUN) RUN_SCRIPT=$(CURDIR)/flow/eco1/grt_check.tcl RUN_LOG_NAME_STEM=eco1_grt_check
	$(MAKE) --no-print-directory check-overflow $(ECO1_CHECK_VARS) \
		OVERFLOW_LOG=$(ORFS_WORK)/logs/asap7/atka_enc/eco1/eco1_grt_check.log

# Release 1.1: the flow to release 1.0's final database, the ECO stage, then
# the steps that only read the ECO's database side by side. The layout,
# scan and reset checks start at once; the views follow sign-off's own
# extraction, and the command, the views' read-back and the tree balance run
# together once the views are written. Release 1.0's own sign-off is the
# target signoff-1.0 on the same build.
signoff: $(ECO1_RESULTS)/6_final.gds
	@mkdir -p $(ECO1_OUT)
	{ $(MAKE) --no-print-directory checks-eco1 > $(ECO1_OUT)/checks.log 2>&1; echo $$? > $(ECO1_OUT)/checks.rc; } & \
	$(MAKE) --no-print-directory handoff-eco1; views=$$?; \
	{ $(MAKE) --no-print-directory check-views-eco1 > $(ECO1_OUT)/check_views.log 2>&1; echo $$? > $(ECO1_OUT)/check_views.rc; } & \
	{ $(MAKE) --no-print-directory clock-skew $(ECO1_CHECK_VARS) > $(ECO1_OUT)/clock_skew.log 2>&1; echo $$? > $(ECO1_OUT)/clock_skew.rc; } & \
	signoff run $(ECO1_CONFIG); verdict=$$?; wait; \
	for step in checks check_views clock_skew; do \
		echo "== $$step"; cat $(ECO1_OUT)/$$step.log; \
		rc=$$(cat $(ECO1_OUT)/$$step.rc 2>/dev/null || echo 1); echo "$$step exit $$rc"; [ $$rc -eq 0 ] || verdict=1; \
	done; [ $$views -eq 0 ] || exit 1; exit $$verdict

# lujan-fbd build

NUM_CORES = 8
PYTHON = python3
BUILD = build
STAMPS = $(BUILD)/stamps
RESULTS = $(BUILD)/flow/results/ihp-sg13g2/fbd_chip/base
LOGS = $(BUILD)/flow/logs/ihp-sg13g2/fbd_chip/base
# The flow's steps run one at a time. Under make -j, CI's sub-make ran 3_4
# and 3_5 side by side, and 3_5 found no 3_4 database.
ORFS = $(MAKE) --no-print-directory -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(CURDIR)/$(BUILD)/flow NUM_CORES=$(NUM_CORES)

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SETTINGS = flow/config.mk constraints/func.sdc flow/set_rc.tcl

.PHONY: all synth floorplan global-place detail-place place timing-place views-place clean-flow FORCE \
        cts grt route final gds eco timing-cts timing-grt timing-final timing-eco \
        model bench mutants coverage early check-floorplan check-reset ci
all: place

# A stage reruns when the content of its inputs changes. Its stamp holds
# their checksums and is rewritten only when one of them differs. The
# previous stage's result is an ordinary prerequisite and stays out of the
# stamp, because it may not exist yet when the stamp is taken.
define content_stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# synthesis
# Synthesis reads only the top, the RTL files and their include folders from
# design.json, so the bench's part of it stays out of the stamp.
$(STAMPS)/design_rtl.json: FORCE
	@mkdir -p $(STAMPS)
	@$(PYTHON) -c 'import json; d = json.load(open("design.json")); print(json.dumps({k: d[k] for k in ("top", "files", "inc")}))' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth.sum: $(STAMPS)/design_rtl.json FORCE
	$(call content_stamp,$(STAMPS)/design_rtl.json $(RTL) $(FLOW_SETTINGS))

$(RESULTS)/1_synth.odb: $(STAMPS)/synth.sum
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth

synth: $(RESULTS)/1_synth.odb

# floorplan: pads, scan flops, macros, grid
FLOORPLAN_INPUTS = $(FLOW_SETTINGS) flow/pad_ring.tcl flow/keep_cells.tcl flow/scan_replace.tcl \
  flow/make_tracks.tcl flow/fastroute.tcl flow/floorplan.py flow/tapcell.tcl flow/pdn.tcl flow/connect_supplies.tcl

$(STAMPS)/floorplan.sum: FORCE
	$(call content_stamp,$(FLOORPLAN_INPUTS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum $(RESULTS)/1_synth.odb
	$(ORFS) do-2_1_floorplan
	FLOORPLAN_IN=$(RESULTS)/2_1_floorplan.odb FLOORPLAN_OUT=$(RESULTS)/2_2_floorplan_macro.odb \
	  openroad -python -exit flow/floorplan.py > $(LOGS)/2_2_floorplan_macro.log 2>&1 \
	  || (cat $(LOGS)/2_2_floorplan_macro.log; exit 1)
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

floorplan: $(RESULTS)/2_floorplan.odb

# placement
PLACE_INPUTS = $(FLOW_SETTINGS) flow/connect_supplies.tcl flow/after_global_place.tcl flow/pad_cells.tcl \
  flow/scan_stitch.tcl flow/scan_stitch.py flow/place_groups.tcl flow/ties.tcl flow/buffer_trees.tcl \
  flow/place_resize.tcl flow/after_resize.tcl flow/place_repair.tcl flow/after_place_repair.tcl flow/remove_rebuffer_chains.tcl

$(STAMPS)/place.sum: FORCE
	$(call content_stamp,$(PLACE_INPUTS))

# Setup is repaired once the cells are placed, and the repaired database
# becomes the stage's result.
$(RESULTS)/3_place.odb: $(STAMPS)/place.sum $(RESULTS)/2_floorplan.odb
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

place: $(RESULTS)/3_place.odb

# global placement alone, for continuous integration
$(RESULTS)/3_3_place_gp.odb: $(STAMPS)/place.sum $(RESULTS)/2_floorplan.odb
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

global-place: $(RESULTS)/3_3_place_gp.odb

# detailed placement without timing repair, where the keep-out is enforced
$(RESULTS)/3_5_place_dp.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp

detail-place: $(RESULTS)/3_5_place_dp.odb

# slow-corner setup and fast-corner hold, one corner a session
timing-place: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/reports
	for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$(RESULTS)/3_place.odb SDC=constraints/func.sdc REPORT=$(BUILD)/reports/place \
	    openroad -threads $(NUM_CORES) -exit flow/report_timing.tcl > $(BUILD)/reports/place_$$corner.log 2>&1 \
	    || { cat $(BUILD)/reports/place_$$corner.log; exit 1; }; \
	done

# layout picture and RUDY map
views-place: $(RESULTS)/3_place.odb
	@mkdir -p $(BUILD)/reports
	openroad -python -exit flow/place_views.py --odb $(RESULTS)/3_place.odb \
	  --picture $(BUILD)/reports/place_layout.png --rudy $(BUILD)/reports/place_rudy.csv

# Back-end settings count for every stage from the clock tree on. They stay
# out of the earlier stamps, because no earlier stage reads them.
BACKEND_SETTINGS = $(FLOW_SETTINGS) flow/backend.mk flow/connect_supplies.tcl

# clock tree, with timing repaired on the built tree
# Steps follow on the built tree, each in sessions of its own. The SDRAM
# read return is balanced with one corner loaded at a time (setup at the slow
# corner, then hold at the fast one), because a generated clock's latency
# mixes the corners when both are loaded. Shift-mode hold is then repaired,
# one corner a session, because the two modes' constraints cannot both be
# loaded, and then capture
# hold across the functional domains' trees, one corner a session. A failed step
# removes the database, which would otherwise pass for a finished stage.
$(STAMPS)/cts.sum: FORCE
	$(call content_stamp,$(BACKEND_SETTINGS) flow/before_cts.tcl flow/after_cts.tcl flow/clock_nets.tcl flow/clock_balance.tcl flow/gate_balance.tcl \
	  flow/read_return.tcl constraints/shift.sdc flow/shift_hold.tcl flow/legalise.tcl constraints/capture.sdc \
	  flow/capture_hold.tcl flow/output_hold.tcl)

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sum $(RESULTS)/3_place.odb
	$(ORFS) do-cts
	for corner in slow fast; do \
	  READ_RETURN_CORNER=$$corner READ_RETURN_DATABASE=$(abspath $@) $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/read_return.tcl \
	    RUN_LOG_NAME_STEM=4_2_read_return_$$corner run || { rm -f $@; exit 1; }; \
	done
	for corner in fast slow; do \
	  SHIFT_HOLD_CORNER=$$corner SHIFT_HOLD_DATABASE=$(abspath $@) $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl \
	    RUN_LOG_NAME_STEM=4_3_shift_hold_$$corner run || { rm -f $@; exit 1; }; \
	done
	for corner in slow fast; do \
	  CAPTURE_HOLD_CORNER=$$corner CAPTURE_HOLD_DATABASE=$(abspath $@) $(ORFS) RUN_SCRIPT=$(CURDIR)/flow/capture_hold.tcl \
	    RUN_LOG_NAME_STEM=4_4_capture_hold_$$corner run || { rm -f $@; exit 1; }; \
	done

cts: $(RESULTS)/4_cts.odb

# global route, with the scan enable buffered, diodes beside the SRAM inputs
# and antenna repair
$(STAMPS)/grt.sum: FORCE
	$(call content_stamp,$(BACKEND_SETTINGS) flow/fastroute.tcl flow/before_global_route.tcl constraints/shift.sdc \
	  flow/legalise.tcl)

$(RESULTS)/5_1_grt.odb: $(STAMPS)/grt.sum $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# detailed route, antenna repair and fill cells
$(STAMPS)/route.sum: FORCE
	$(call content_stamp,$(BACKEND_SETTINGS))

# Antennas are left to the eco stage. On pass-3 the route ended clean after
# 57 minutes, and then the stage stopped when two of the diodes that its
# antenna repair had inserted could not be legalised (DPL-0036), without
# writing the routed database.
$(RESULTS)/5_route.odb: $(STAMPS)/route.sum $(RESULTS)/5_1_grt.odb
	$(ORFS) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

# final database, DEF, netlist and parasitics (nominal, slow and fast)
$(STAMPS)/final.sum: FORCE
	$(call content_stamp,$(BACKEND_SETTINGS) flow/write_spef.tcl)

$(RESULTS)/6_final.odb: $(STAMPS)/final.sum $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

final: $(RESULTS)/6_final.odb

# GDS of a variant's final database, with the seal ring and fill added
SEAL_FILL = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
  klayout -n sg13g2 -zz -r flow/seal_fill.py

# $(1) flow variant
define stream_gds
	$(ORFS) FLOW_VARIANT=$(1) do-klayout_tech do-klayout do-klayout_wrap do-gds-merged
	$(SEAL_FILL) -rd input=$(dir $@)6_1_merged.gds -rd output=$@ \
	  > $(BUILD)/flow/logs/ihp-sg13g2/fbd_chip/$(1)/6_2_seal_fill.log 2>&1 \
	  || { tail -20 $(BUILD)/flow/logs/ihp-sg13g2/fbd_chip/$(1)/6_2_seal_fill.log; exit 1; }
endef

$(STAMPS)/gds.sum: FORCE
	$(call content_stamp,$(BACKEND_SETTINGS) flow/seal_fill.py)

$(RESULTS)/6_final.gds: $(STAMPS)/gds.sum $(RESULTS)/6_final.odb
	$(call stream_gds,base)

gds: $(RESULTS)/6_final.gds

# repair of the routed database, written as the eco variant
ECO_RESULTS = $(BUILD)/flow/results/ihp-sg13g2/fbd_chip/eco

$(STAMPS)/eco.sum: FORCE
	$(call content_stamp,$(BACKEND_SETTINGS) flow/eco.tcl flow/eco_round.tcl flow/wire_drivers.tcl flow/capture_trim.tcl flow/sram_balance.tcl flow/write_spef.tcl)

$(ECO_RESULTS)/6_final.odb: $(STAMPS)/eco.sum $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_routed.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_routed.sdc
	rm -f $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco ROUTED_DIR=$(abspath $(RESULTS)) ROUTE_DRC=$(abspath $(REPORTS))/5_route_drc.rpt \
	  RUN_SCRIPT=$(CURDIR)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco run
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report

$(ECO_RESULTS)/6_final.gds: $(STAMPS)/gds.sum $(ECO_RESULTS)/6_final.odb
	$(call stream_gds,eco)

eco: $(ECO_RESULTS)/6_final.gds

# slow-corner setup and fast-corner hold of both modes after the tree, at
# global route and on the extracted final database, one corner a session
# $(1) report name, $(2) database, $(3) parasitics (placement, global_route or extracted)
define stage_timing
	@mkdir -p $(BUILD)/reports
	for mode in func shift; do for corner in slow fast; do \
	  CORNER=$$corner DATABASE=$(2) SDC=constraints/$$mode.sdc CLOCK_TREE_BUILT=1 PARASITICS=$(3) \
	    REPORT=$(BUILD)/reports/$(1)_$$mode openroad -threads $(NUM_CORES) -exit flow/report_timing.tcl \
	    > $(BUILD)/reports/$(1)_$${mode}_$$corner.log 2>&1 || { cat $(BUILD)/reports/$(1)_$${mode}_$$corner.log; exit 1; }; \
	done; done
endef

timing-cts: $(RESULTS)/4_cts.odb
	$(call stage_timing,cts,$<,placement)

timing-grt: $(RESULTS)/5_1_grt.odb
	$(call stage_timing,grt,$<,global_route)

timing-final: $(RESULTS)/6_final.odb
	$(call stage_timing,final,$<,extracted)

timing-eco: $(ECO_RESULTS)/6_final.odb
	$(call stage_timing,eco,$<,extracted)

clean-flow:
	rm -rf $(BUILD)/flow $(STAMPS)

# cache protocol models (outside continuous integration)
model:
	$(MAKE) -C model

# sign-off groups while the design is open; each gets its own folder
SIGNOFF = signoff run signoff/fbd_chip.toml -j $(NUM_CORES)

bench:
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) --only lock,design,bench,coverage --out $(BUILD)/signoff/coverage

early: $(RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) --early $(RESULTS)/3_3_place_gp.odb --out $(BUILD)/signoff/early

# the project's own checks
check-floorplan: $(RESULTS)/3_5_place_dp.odb
	openroad -python -exit scripts/check_floorplan.py --odb $(RESULTS)/3_5_place_dp.odb \
	  --config flow/config.mk --pending signoff/pending --stitched

check-reset: $(RESULTS)/1_synth.odb
	scripts/check_reset_x.sh $(RESULTS)/1_2_yosys.v $(BUILD)/reset_x

# The project's checks, each run on broken copies of its inputs, where it
# must fail. The inputs are not prerequisites, because a missing one must fail
# the target rather than start the flow.
.PHONY: check-selftest
SELFTEST_ODB ?= $(ECO_RESULTS)/6_final.odb
SELFTEST_NETLIST ?= $(RESULTS)/1_2_yosys.v
SELFTEST_SCAN_REPORT ?= $(BUILD)/flow/reports/ihp-sg13g2/fbd_chip/base/scan_chains.rpt
SELFTEST_GDS ?= $(ECO_RESULTS)/6_final.gds
SELFTEST_JOBS ?= 3

check-selftest:
	$(PYTHON) tests/checks/selftest.py --odb $(SELFTEST_ODB) --netlist $(SELFTEST_NETLIST) \
	  --scan-report $(SELFTEST_SCAN_REPORT) --gds $(SELFTEST_GDS) --work $(BUILD)/check_selftest -j $(SELFTEST_JOBS)

# CI runs the bench with its mutants and coverage in one sign-off run, so
# the bench is simulated once, and that run goes alongside the flow to
# global placement and the checks on its database.
.PHONY: ci-bench ci-flow
ci:
	$(MAKE) --no-print-directory -j 2 ci-bench ci-flow

ci-bench:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci

ci-flow:
	$(MAKE) --no-print-directory global-place
	$(MAKE) --no-print-directory early check-floorplan check-reset

# scan chains, stitched by flow/scan_stitch.tcl after global placement
.PHONY: stitch check-scan check-capture
REPORTS = $(BUILD)/flow/reports/ihp-sg13g2/fbd_chip/base
SCAN_ODB ?= $(RESULTS)/3_3_place_gp.odb

stitch: $(RESULTS)/3_3_place_gp.odb
	cat $(REPORTS)/scan_chains.rpt

# shift through every chain on the netlist of SCAN_ODB (for example 6_final.odb)
check-scan: $(SCAN_ODB)
	scripts/check_scan_shift.sh $(SCAN_ODB) $(REPORTS)/scan_chains.rpt $(BUILD)/scan_shift

# load, one capture frame and unload on the same netlist, against a zero-delay capture
check-capture: $(SCAN_ODB)
	scripts/check_scan_capture.sh $(SCAN_ODB) $(REPORTS)/scan_chains.rpt $(BUILD)/scan_capture

# sign-off of the final database
# The whole run takes power and IR drop from the functional workload, and a
# second run of those two checks takes them from the shift workload. Every
# step runs even when one before it fails, so that one pass lists all the
# open items, and the target fails at the end if any step did.
# It judges the eco variant, the routed database after its last repairs.
FINAL_ODB = $(ECO_RESULTS)/6_final.odb
FINAL_GDS = $(ECO_RESULTS)/6_final.gds


# hand-off views and reports, from the final database and its sign-off runs
# Each corner's Liberty model is written in a session of its own, with the
# parasitics that the final stage wrote beside the database (the typical
# corner takes the nominal extraction). The SDC of every mode in the sign-off
# configuration is handed over, so a listed mode without its file fails.
HANDOFF = $(BUILD)/handoff
HANDOFF_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SPEF_slow_1p08V_125C = $(ECO_RESULTS)/6_final_slow.spef
HANDOFF_SPEF_typ_1p20V_25C = $(ECO_RESULTS)/6_final.spef
HANDOFF_SPEF_fast_1p32V_m40C = $(ECO_RESULTS)/6_final_fast.spef
HANDOFF_SDC = $(shell $(PYTHON) -c 'import tomllib; print(*(f for m in tomllib.load(open("signoff/fbd_chip.toml", "rb"))["mode"] for f in m["sdc"]))')
SIGNOFF_OUTPUT = $(BUILD)/signoff/fbd_chip/report.json $(BUILD)/signoff/fbd_chip-shift/report.json
.PHONY: handoff pinout strap-views

# $(1) corner
define handoff_model
	cp $(HANDOFF_SPEF_$(1)) $(HANDOFF)/fbd_chip_$(1).spef
	CORNER=$(1) DATABASE=$(FINAL_ODB) SDC=constraints/func.sdc SPEF=$(HANDOFF_SPEF_$(1)) MODEL=$(HANDOFF)/fbd_chip_$(1).lib \
	  openroad -threads $(NUM_CORES) -exit flow/handoff/timing_model.tcl > $(HANDOFF)/logs/model_$(1).log 2>&1 \
	  || { cat $(HANDOFF)/logs/model_$(1).log; exit 1; }

endef

handoff: $(FINAL_ODB) $(FINAL_GDS) $(SIGNOFF_OUTPUT)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/logs $(HANDOFF)/sdc $(HANDOFF)/reports
	cp $(HANDOFF_SDC) $(HANDOFF)/sdc/
	klayout -b -r flow/handoff/check_gds.py -rd gds=$(FINAL_GDS) > $(HANDOFF)/logs/check_gds.log 2>&1 \
	  || { cat $(HANDOFF)/logs/check_gds.log; exit 1; }
	cp $(FINAL_GDS) $(HANDOFF)/fbd_chip.gds
	DATABASE=$(FINAL_ODB) HANDOFF=$(HANDOFF) openroad -exit flow/handoff/views.tcl > $(HANDOFF)/logs/views.log 2>&1 \
	  || { cat $(HANDOFF)/logs/views.log; exit 1; }
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model,$(corner)))
	$(PYTHON) flow/handoff/reports.py --config signoff/fbd_chip.toml --signoff $(BUILD)/signoff \
	  --odb $(FINAL_ODB) --gds $(FINAL_GDS) --out $(HANDOFF)/reports

# pictures of two supply pad straps in the final GDS
strap-views: $(FINAL_GDS)
	@mkdir -p $(BUILD)/reports
	klayout -zz -r flow/strap_views.py -rd gds=$(FINAL_GDS) -rd out=$(BUILD)/reports

pinout: $(FINAL_ODB)
	openroad -python -exit flow/handoff/pinout.py --odb $(FINAL_ODB) --out doc/pinout.rst
SIGNOFF_STEPS = signoff-run check-drc-windows signoff-shift-power check-final-floorplan check-hold-share check-final-scan \
  check-reset check-scan-enable check-final-capture
.PHONY: signoff $(SIGNOFF_STEPS)

signoff: $(FINAL_ODB) $(FINAL_GDS)
	$(MAKE) --no-print-directory -k $(SIGNOFF_STEPS)

# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, which
# is then committed with the run's record; later runs are held to them.
SIGNOFF_FLAGS =
signoff-run: $(FINAL_ODB) $(FINAL_GDS)
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/fbd_chip

signoff-shift-power: $(FINAL_ODB)
	$(SIGNOFF) --only power,ir -D variant=-shift -D power_mode=shift -D power_run=test=shift \
	  --out $(BUILD)/signoff/fbd_chip-shift

check-final-floorplan: $(FINAL_ODB)
	openroad -python -exit scripts/check_floorplan.py --odb $(FINAL_ODB) \
	  --config flow/config.mk --pending signoff/pending --stitched

check-hold-share: $(FINAL_ODB)
	openroad -python -exit scripts/check_hold_share.py --odb $(FINAL_ODB) --pending signoff/pending

# the scan enable behind the scan-pin exceptions of both modes
check-scan-enable: $(FINAL_ODB)
	DATABASE=$(FINAL_ODB) openroad -exit scripts/check_scan_enable.tcl

check-final-scan: $(FINAL_ODB)
	$(MAKE) --no-print-directory check-scan SCAN_ODB=$(FINAL_ODB)

check-final-capture: $(FINAL_ODB)
	$(MAKE) --no-print-directory check-capture SCAN_ODB=$(FINAL_ODB)

# the kit's main deck and extra rules on windows of the GDS: the pad band
# all round and a row across the core (the sign-off command leaves the extra
# rules out at this size); it needs a Python with the klayout module. Its
# windows take about 310 core-minutes, the two with SRAM columns 30 to 40
# minutes each, so it starts beside the sign-off run.
DRC_WINDOW_JOBS ?= 6
check-drc-windows: $(FINAL_GDS)
	test -n "$(PYTHON_EXE)" || { echo "check-drc-windows: PYTHON_EXE (a Python with klayout) is not set"; exit 1; }
	$(PYTHON_EXE) scripts/check_drc_windows.py --gds $(FINAL_GDS) --work $(BUILD)/drc_windows \
	  --pending signoff/pending -j $(DRC_WINDOW_JOBS) > $(BUILD)/drc_windows.log 2>&1; code=$$?; cat $(BUILD)/drc_windows.log; exit $$code

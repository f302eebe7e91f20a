# fbd_chip on ihp-sg13g2

FBD_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

export DESIGN_NAME = fbd_chip
export DESIGN_NICKNAME = fbd_chip
export PLATFORM = ihp-sg13g2

# sources
export VERILOG_FILES := $(addprefix $(FBD_ROOT)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FBD_ROOT)/design.json))
export SDC_FILE = $(FBD_ROOT)/constraints/func.sdc
export FBD_SDC_FILE = $(SDC_FILE)

# macros
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_TYP_LIBS = $(ADDITIONAL_LIBS)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export CORNERS = slow fast

# synthesis
# Pads are kept out of mapping, or ABC uses input pads as buffers.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS = sg13g2_IOPad*
export SYNTH_MEMORY_MAX_BITS = 4096

# floorplan
# The core side is fixed for 53% utilisation of the final database. After
# the clock trees, their balancing delay cells and the hold repair, run cts-2
# held 2.384 mm2 of cells (60.2% of the 2,540 um core it was placed in).
# Antenna diodes and the repair of the routed database are taken as another
# 0.05 mm2, which makes about 2.43 mm2. With 1.501 mm2 of macros that is
# 3.93 mm2, or 7.42 mm2 of core at 53%, a 2,724 um side. The side is rounded
# to a multiple of 30.24 um, the least common multiple of the 3.78 um row and
# the 0.48 um site, so that the rows fill a square core exactly (2,721.6 um).
# The die adds a 60 um gap for the core ring, the 180 um pad cells and 140 um
# for bond pads and seal ring.
CORE_SIDE_TARGET ?= 2722
export CORE_SIDE := $(shell python3 -c 'print(round(round($(CORE_SIDE_TARGET) / 30.24) * 30.24, 2))')
export PAD_GAP = 60
CORE_LOW := $(shell python3 -c 'import math; print(round(math.ceil(($(PAD_GAP) + 180 + 140) / 30.24) * 30.24, 2))')
CORE_HIGH := $(shell python3 -c 'print(round($(CORE_LOW) + $(CORE_SIDE), 2))')
DIE_SIDE := $(shell python3 -c 'print(round(2 * $(CORE_LOW) + $(CORE_SIDE), 2))')
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_LOW) $(CORE_LOW) $(CORE_HIGH) $(CORE_HIGH)
export FOOTPRINT_TCL = $(FBD_ROOT)/flow/pad_ring.tcl
export PRE_FLOORPLAN_TCL = $(FBD_ROOT)/flow/keep_cells.tcl
export POST_FLOORPLAN_TCL = $(FBD_ROOT)/flow/scan_replace.tcl
export MAKE_TRACKS = $(FBD_ROOT)/flow/make_tracks.tcl
export FASTROUTE_TCL = $(FBD_ROOT)/flow/fastroute.tcl
export TAPCELL_TCL = $(FBD_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(FBD_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(FBD_ROOT)/flow/connect_supplies.tcl
export DONT_BUFFER_PORTS = 1
export MACRO_PLACE_HALO = 20 20

# signals route on Metal2 to Metal5, over Metal1 pins and rails
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Every estimate uses the wire values fitted to pass-9's extracted routed
# nets, in place of the platform's, whose Metal5 capacitance is half the
# extracted value and whose resistances are two to six times too high.
export LAYER_PARASITICS_FILE = $(FBD_ROOT)/flow/set_rc.tcl
export POST_GLOBAL_ROUTE_TCL = $(FBD_ROOT)/flow/connect_supplies.tcl

# placement
# At a density of 0.55 the cells covered 63% of the free core and left its
# east and south nearly empty. After the trees and the hold repair the logic
# there stood near 70%, and the detailed route of pass-2 did not converge
# (28,381 violations after three rounds, 92% of them Metal2 shorts and
# spacing at the pins). A density of 0.50 spreads the cells over about 80%
# of the free core, and one site of padding on each side leaves a Metal2
# track free between neighbours for pin access.
export PLACE_DENSITY = 0.50
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# With buf_1 and buf_2 kept out of the design repair, the larger buffers
# found no free site within the default search beside the keep-out
# (DPL-0036 in the trial of runs/corr-1.rst), so the search reaches 600 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {600 600}
# Timing-driven placement is off because its rebuffering stops with RSZ-2008
# on a long-wire buffer, whether or not its changes are kept. Timing is
# repaired after placement instead.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100

# Once the cells are placed, the pad-side cells are moved beside their pads,
# the scan chains are stitched by location, tie cells are shared and the
# reset and scan-enable nets get buffer trees.
export POST_GLOBAL_PLACE_TCL = $(FBD_ROOT)/flow/after_global_place.tcl

# repair_design runs with the test pins free, so that the nets they hold
# constant in functional mode are buffered too.
export PRE_RESIZE_TCL = $(FBD_ROOT)/flow/place_resize.tcl

# Repair steps add cells with their supply pins open, so each is followed
# by a global_connect, here and after the tree and global routing.
export POST_RESIZE_TCL = $(FBD_ROOT)/flow/after_resize.tcl
# The timing repair reads the functional constraints again, for the
# exceptions that name scan pins.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FBD_ROOT)/flow/place_repair.tcl

# The repair can leave long chains of rebuffer cells on side paths. They are
# taken out and setup is repaired once more, which also connects supplies.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FBD_ROOT)/flow/after_place_repair.tcl

# clock tree (its settings are in backend.mk)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FBD_ROOT)/flow/connect_supplies.tcl

# reports
export SKIP_REPORT_METRICS = 1

include $(FBD_ROOT)/flow/backend.mk

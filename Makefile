SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Every tool runs on a pinned number of threads; THREADS=4 when two runs go side
# by side.
THREADS ?= 8

# PLATFORM
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# LVT comes first, so registers and clock buffers take it; RVT and SLVT are
# there for leakage and for the critical paths.
VT_FLAVOURS := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
libs_at = $(foreach vt,$(VT_FLAVOURS), \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
export LIB_FILES_SLOW := $(call libs_at,SS)
export LIB_FILES_FAST := $(call libs_at,FF)
export LIB_FILES_TYPICAL := $(call libs_at,TT)
export MACRO_LIB_FILES_ALL := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
export TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEF_FILES := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
export MACRO_LEF_FILES_ALL := $(LEF_DIR)/fakeram_256x128.lef $(LEF_DIR)/fakeram7_256x32.lef

# Cells that no step may choose: DFFHQx4 has no scan twin, the scan flops come
# only from the scan swap, registers stay on LVT, and the platform bars the
# fractional sizes to ease routing.
NO_SCAN_TWIN := DFFHQx4_* DFFLQx4_*
SLOW_REGISTERS := DFF*_75t_R DFF*_75t_SL SDF*_75t_R SDF*_75t_SL ICG*_75t_R ICG*_75t_SL
export DONT_USE := $(NO_SCAN_TWIN) $(SLOW_REGISTERS) *x1p*_ASAP7* *xp*_ASAP7*
export SYNTH_DONT_USE := $(DONT_USE) SDF*
export LAYOUT_DONT_USE := $(DONT_USE) SDF* ICG*
export SYNTH_CLOCK_GATE := ICGx1_ASAP7_75t_L

# SOURCES
# The RTL file lists are the design descriptions' own.
rtl_of = $(or $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null),$(error $(1) gives no list of RTL files))
TILE_RTL ?= $(call rtl_of,designs/aln_tile.json)
TOP_RTL ?= $(call rtl_of,design.json)

# CONTENT STAMPS
# A stage depends on a stamp that holds the hashes of its inputs and settings.
# The stamp is rewritten only when that content changes, so a stage reruns on new
# content and never on a new date alone.
.PHONY: FORCE
FORCE:
define write_stamp
	@mkdir -p $(@D)
	@{ echo '$(strip $(2))'; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

TILE := build/aln_tile
TOP := build/aln_top
COMMON_FLOW := $(wildcard flow/common/*.tcl)

.PHONY: all aln_tile aln_top
all: aln_tile aln_top
aln_tile: aln_tile-place aln_tile-abstract aln_tile-views
aln_top: aln_top-synth aln_top-place

# TILE SYNTHESIS
TILE_SYNTH := $(TILE)/synth
TILE_NETLIST := $(TILE_SYNTH)/aln_tile.v
TILE_SDC := constraints/aln_tile.func.sdc
TILE_SYNTH_SETTINGS := $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(LIB_FILES_SLOW) $(TILE_PARAMETERS)

.PHONY: aln_tile-synth
aln_tile-synth: $(TILE_NETLIST)

$(TILE_SYNTH).stamp: FORCE
	$(call write_stamp,$(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(TILE_SYNTH_SETTINGS))

$(TILE_NETLIST): export SYNTH_TOP := aln_tile
$(TILE_NETLIST): export SYNTH_OUT := $(TILE_SYNTH)
$(TILE_NETLIST): export SYNTH_FILES = $(TILE_RTL)
$(TILE_NETLIST): export SYNTH_SDC := $(TILE_SDC)
$(TILE_NETLIST): export SYNTH_BLACKBOXES :=
$(TILE_NETLIST): export SYNTH_PARAMETERS := $(TILE_PARAMETERS)
$(TILE_NETLIST): export SYNTH_RESETS := core_rst_n
$(TILE_NETLIST): export LIB_FILES := $(LIB_FILES_SLOW)
$(TILE_NETLIST): export MACRO_LIB_FILES :=
$(TILE_NETLIST): export THREADS := $(THREADS)
$(TILE_NETLIST): $(TILE_SYNTH).stamp
	@mkdir -p $(@D)
	$(call run_synth,$(TILE_SYNTH)/synth.log)

# TILE LAYOUT
# Each stage reads the database of the one before and writes a database and a DEF.
export TILE_BUILD := $(TILE)
$(TILE)/%: export CORNERS := slow
$(TILE)/%: export MACRO_LEF_FILES :=
$(TILE)/%: export MACRO_LIB_FILES :=
runs/aln_tile_placed.png: export MACRO_LEF_FILES :=
TILE_SETUP := flow/aln_tile/setup.tcl $(COMMON_FLOW)

.PHONY: aln_tile-floorplan aln_tile-pdn aln_tile-place aln_tile-picture aln_tile-abstract aln_tile-views
aln_tile-floorplan: $(TILE)/1_floorplan.odb
aln_tile-pdn: $(TILE)/2_pdn.odb
aln_tile-place: $(TILE)/3_place.odb runs/aln_tile_placed.png
aln_tile-picture: runs/aln_tile_placed.png
aln_tile-abstract: $(TILE)/aln_tile.lef

$(TILE)/1_floorplan.stamp: $(TILE_NETLIST) FORCE
	$(call write_stamp,$(TILE_NETLIST) $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/floorplan.tcl,$(LAYOUT_DONT_USE))
$(TILE)/1_floorplan.odb: $(TILE)/1_floorplan.stamp
	$(call run_pnr,flow/aln_tile/floorplan.tcl,$(TILE)/1_floorplan.log)

$(TILE)/2_pdn.stamp: $(TILE)/1_floorplan.odb FORCE
	$(call write_stamp,$(TILE)/1_floorplan.odb $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/pdn.tcl)
$(TILE)/2_pdn.odb: $(TILE)/2_pdn.stamp
	$(call run_pnr,flow/aln_tile/pdn.tcl,$(TILE)/2_pdn.log)

$(TILE)/3_place.stamp: $(TILE)/2_pdn.odb FORCE
	$(call write_stamp,$(TILE)/2_pdn.odb $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/place.tcl)
$(TILE)/3_place.odb: $(TILE)/3_place.stamp
	$(call run_pnr,flow/aln_tile/place.tcl,$(TILE)/3_place.log)
	@grep -h "^3_place:" $(TILE)/3_place.log

$(TILE)/3_place.def: $(TILE)/3_place.odb

runs/aln_tile_placed.png: export PICTURE_DEF := $(TILE)/3_place.def
# The picture is committed, so it is cut to a palette of 32 colours.
runs/aln_tile_placed.png: export PICTURE_FILE := runs/aln_tile_placed.png
runs/aln_tile_placed.png: $(TILE)/3_place.def flow/common/picture.tcl
	@mkdir -p runs
	$(call run_viewer,flow/common/picture.tcl,$(TILE)/picture.log)
	convert $@ -colors 32 PNG8:$@

$(TILE)/aln_tile.lef: $(TILE)/3_place.odb flow/aln_tile/abstract.tcl
	$(call run_pnr,flow/aln_tile/abstract.tcl,$(TILE)/abstract.log)

# TILE TIMING VIEWS
# The views come from constraints without the ports' driving cell, which would
# otherwise count into every arc. Until the tile is routed they rest on placement.
TILE_CORNERS := slow typical fast
aln_tile-views: $(foreach corner,$(TILE_CORNERS),$(TILE)/aln_tile_$(corner).lib)

$(TILE)/views.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TILE)/aln_tile_%.lib: export CORNERS = $*
$(TILE)/aln_tile_%.lib: export VIEW_SDC = $(TILE)/views.sdc
$(TILE)/aln_tile_%.lib: $(TILE)/3_place.odb $(TILE)/views.sdc flow/aln_tile/views.tcl
	$(call run_pnr,flow/aln_tile/views.tcl,$(TILE)/views_$*.log)

# TILE CHECKS
# Floorplan and scan targets on the placed tile: exits 1 on a finding, 2 when it
# cannot run.
aln_tile-check: $(TILE)/3_place.def
	$(call run_viewer,flow/aln_tile/check_floorplan.tcl,$(TILE)/check_floorplan.log) || { grep -h "^FAIL\|^check_floorplan" $(TILE)/check_floorplan.log; exit 1; }
	@grep -h "^check" $(TILE)/check_floorplan.log

aln_tile-early: $(TILE)/3_place.def
	signoff run signoff/aln_tile.toml -j $(THREADS) --early $(TILE)/3_place.def

# TOP SYNTHESIS
# The tile is a black box here; its timing view comes from the tile's layout.
TOP_SYNTH := $(TOP)/synth
TOP_NETLIST := $(TOP_SYNTH)/aln_top.v
TOP_SDC := constraints/aln_top.func.sdc
TOP_SYNTH_SETTINGS := $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(LIB_FILES_SLOW) $(MACRO_LIB_FILES_ALL) $(TOP_PARAMETERS)

.PHONY: aln_top-synth
aln_top-synth: $(TOP_NETLIST)

$(TOP_SYNTH).stamp: FORCE
	$(call write_stamp,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(TOP_SYNTH_SETTINGS))

$(TOP_NETLIST): export SYNTH_TOP := aln_top
$(TOP_NETLIST): export SYNTH_OUT := $(TOP_SYNTH)
$(TOP_NETLIST): export SYNTH_FILES = $(TOP_RTL)
$(TOP_NETLIST): export SYNTH_SDC := $(TOP_SDC)
$(TOP_NETLIST): export SYNTH_BLACKBOXES := aln_tile
$(TOP_NETLIST): export SYNTH_PARAMETERS := $(TOP_PARAMETERS)
$(TOP_NETLIST): export SYNTH_RESETS := core_rst_n ring_rst_n
$(TOP_NETLIST): export LIB_FILES := $(LIB_FILES_SLOW)
$(TOP_NETLIST): export MACRO_LIB_FILES := $(MACRO_LIB_FILES_ALL)
$(TOP_NETLIST): export THREADS := $(THREADS)
$(TOP_NETLIST): $(TOP_SYNTH).stamp
	@mkdir -p $(@D)
	$(call run_synth,$(TOP_SYNTH)/synth.log)

# TOP LAYOUT
# The tile enters as its abstract and, once written, its slow timing view.
export TOP_BUILD := $(TOP)
TILE_LEF := $(TILE)/aln_tile.lef
TILE_SLOW_LIB := $(TILE)/aln_tile_slow.lib
$(TOP)/%: export CORNERS := slow
$(TOP)/%: export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(TILE_LEF)
$(TOP)/%: export MACRO_LIB_FILES := $(MACRO_LIB_FILES_ALL) $(wildcard $(TILE_SLOW_LIB))
runs/aln_top_placed.png: export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(TILE_LEF)
TOP_SETUP := flow/aln_top/setup.tcl $(COMMON_FLOW)

.PHONY: aln_top-floorplan aln_top-pdn aln_top-place aln_top-picture aln_top-check
aln_top-floorplan: $(TOP)/1_floorplan.odb
aln_top-pdn: $(TOP)/2_pdn.odb
aln_top-place: $(TOP)/3_place.odb runs/aln_top_placed.png
aln_top-picture: runs/aln_top_placed.png

$(TOP)/1_floorplan.stamp: $(TOP_NETLIST) $(TILE_LEF) FORCE
	$(call write_stamp,$(TOP_NETLIST) $(TILE_LEF) $(wildcard $(TILE_SLOW_LIB)) $(TOP_SDC) $(TOP_SETUP) flow/aln_top/floorplan.tcl,$(LAYOUT_DONT_USE))
$(TOP)/1_floorplan.odb: $(TOP)/1_floorplan.stamp
	$(call run_pnr,flow/aln_top/floorplan.tcl,$(TOP)/1_floorplan.log)

$(TOP)/2_pdn.stamp: $(TOP)/1_floorplan.odb FORCE
	$(call write_stamp,$(TOP)/1_floorplan.odb $(TOP_SDC) $(TOP_SETUP) flow/aln_top/pdn.tcl)
$(TOP)/2_pdn.odb: $(TOP)/2_pdn.stamp
	$(call run_pnr,flow/aln_top/pdn.tcl,$(TOP)/2_pdn.log)

$(TOP)/3_place.stamp: $(TOP)/2_pdn.odb FORCE
	$(call write_stamp,$(TOP)/2_pdn.odb $(TOP_SDC) $(TOP_SETUP) flow/aln_top/place.tcl)
$(TOP)/3_place.odb: $(TOP)/3_place.stamp
	$(call run_pnr,flow/aln_top/place.tcl,$(TOP)/3_place.log)
	@grep -h "^3_place:" $(TOP)/3_place.log

$(TOP)/3_place.def: $(TOP)/3_place.odb

runs/aln_top_placed.png: export PICTURE_DEF := $(TOP)/3_place.def
runs/aln_top_placed.png: export PICTURE_FILE := runs/aln_top_placed.png
runs/aln_top_placed.png: $(TOP)/3_place.def flow/aln_top/picture.tcl
	@mkdir -p runs
	$(call run_viewer,flow/aln_top/picture.tcl,$(TOP)/picture.log)

# Floorplan targets on the placed top: exits 1 on a finding, 2 when it cannot run.
aln_top-check: export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(TILE_LEF)
aln_top-check: $(TOP)/3_place.def
	$(call run_viewer,flow/aln_top/check_floorplan.tcl,$(TOP)/check_floorplan.log) || { grep -h "^FAIL\|^check_floorplan" $(TOP)/check_floorplan.log; exit 1; }
	@grep -h "^check" $(TOP)/check_floorplan.log

.PHONY: check-floorplan
check-floorplan: aln_tile-check aln_top-check

.PHONY: clean-aln_tile clean-aln_top
clean-aln_tile:
	rm -rf $(TILE)
clean-aln_top:
	rm -rf $(TOP_SYNTH) $(TOP_SYNTH).stamp $(TOP)/[123]_* $(TOP)/reports

include tools/tools.mk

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

# STAGE LOG CHECK
# A placed stage fails on an unconstrained endpoint or on a constraint that
# matched no object, as its log reports them.
check_stage_log = ! grep -hE "There are [0-9]+ unconstrained endpoints|\[WARNING STA-[0-9]+\] .* not found" $(1) || { echo "$(1): unconstrained endpoints or unmatched constraints"; exit 1; }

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
ECO := build/eco1

# PICTURES
# The flow draws its pictures under build/; make pictures copies them to runs/,
# where they are committed, so that a build never changes a committed file.
PICTURES := build/pictures
COMMON_FLOW := $(wildcard flow/common/*.tcl)

.PHONY: all aln_tile aln_top
all: aln_tile aln_top
aln_tile: aln_tile-place aln_tile-final aln_tile-abstract aln_tile-views
aln_top: aln_top-synth aln_top-place aln_top-final

# TILE SYNTHESIS
TILE_SYNTH := $(TILE)/synth
TILE_NETLIST := $(TILE_SYNTH)/aln_tile.v
TILE_SDC := constraints/aln_tile.func.sdc
TILE_SYNTH_SDC := $(TILE_SDC)
TILE_SYNTH_SETTINGS := $(SYNTH_DONT_USE) $(SYNTH_CLOCK_GATE) $(LIB_FILES_SLOW) $(TILE_PARAMETERS)

.PHONY: aln_tile-synth
aln_tile-synth: $(TILE_NETLIST)

$(TILE_SYNTH).stamp: FORCE
	$(call write_stamp,$(TILE_RTL) $(TILE_SYNTH_SDC) tools/synth.tcl,$(TILE_SYNTH_SETTINGS))

$(TILE_NETLIST): export SYNTH_TOP := aln_tile
$(TILE_NETLIST): export SYNTH_OUT := $(TILE_SYNTH)
$(TILE_NETLIST): export SYNTH_FILES = $(TILE_RTL)
$(TILE_NETLIST): export SYNTH_SDC := $(TILE_SYNTH_SDC)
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
$(PICTURES)/aln_tile_placed.png: export MACRO_LEF_FILES :=
TILE_SETUP := flow/aln_tile/setup.tcl $(COMMON_FLOW)

.PHONY: aln_tile-floorplan aln_tile-pdn aln_tile-place aln_tile-picture aln_tile-abstract aln_tile-views
aln_tile-floorplan: $(TILE)/1_floorplan.odb
aln_tile-pdn: $(TILE)/2_pdn.odb
aln_tile-place: $(TILE)/3_place.odb $(PICTURES)/aln_tile_placed.png
aln_tile-picture: $(PICTURES)/aln_tile_placed.png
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
	$(call check_stage_log,$(TILE)/3_place.log)

$(TILE)/3_place.def: $(TILE)/3_place.odb

$(PICTURES)/aln_tile_placed.png: export PICTURE_DEF := $(TILE)/3_place.def
# The committed copy is cut to a palette of 32 colours.
$(PICTURES)/aln_tile_placed.png: export PICTURE_FILE := $(PICTURES)/aln_tile_placed.png
$(PICTURES)/aln_tile_placed.png: $(TILE)/3_place.def flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call run_viewer,flow/common/picture.tcl,$(TILE)/picture.log)
	convert $@ -colors 32 PNG8:$@

# TILE CLOCK TREE AND ROUTING
# Timing is repaired at the slow and the fast corner together from the tree on.
.PHONY: aln_tile-cts aln_tile-route aln_tile-eco aln_tile-final aln_tile-routed-picture
aln_tile-cts: $(TILE)/4_cts.odb
aln_tile-route: $(TILE)/5_route.odb
aln_tile-eco: $(TILE)/5_eco.odb
aln_tile-final: $(TILE)/aln_tile.gds $(PICTURES)/aln_tile_routed.png
aln_tile-routed-picture: $(PICTURES)/aln_tile_routed.png

$(TILE)/4_cts.stamp: $(TILE)/3_place.odb FORCE
	$(call write_stamp,$(TILE)/3_place.odb $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/cts.tcl)
$(TILE)/4_cts.odb: export CORNERS := slow fast
$(TILE)/4_cts.odb: $(TILE)/4_cts.stamp
	$(call run_pnr,flow/aln_tile/cts.tcl,$(TILE)/4_cts.log)
	@grep -h "^4_cts:" $(TILE)/4_cts.log

$(TILE)/4_cts.def: $(TILE)/4_cts.odb

$(TILE)/5_route.stamp: $(TILE)/4_cts.odb FORCE
	$(call write_stamp,$(TILE)/4_cts.odb $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/route.tcl)
$(TILE)/5_route.odb: export CORNERS := slow fast
$(TILE)/5_route.odb: $(TILE)/5_route.stamp
	$(call run_pnr,flow/aln_tile/route.tcl,$(TILE)/5_route.log)
	@grep -h "^5_[0-9a-z_]*:" $(TILE)/5_route.log

$(TILE)/5_route.def $(TILE)/5_route.spef: $(TILE)/5_route.odb

# The ECO stage repairs what the routed tile misses at the slow and the fast
# corner on its extracted parasitics, and writes the routed database again
# where nothing misses. A trial may raise its hold target with ECO_HOLD_MARGIN
# (ps), which the stamp holds with the router's options of hold repair.
$(TILE)/5_eco.stamp: $(TILE)/5_route.odb FORCE
	$(call write_stamp,$(TILE)/5_route.odb $(TILE)/5_route.spef $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/eco.tcl flow/common/eco/repair.tcl,$(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS))
$(TILE)/5_eco.odb: export CORNERS := slow fast
$(TILE)/5_eco.odb: $(TILE)/5_eco.stamp
	$(call run_pnr,flow/aln_tile/eco.tcl,$(TILE)/5_eco.log)
	@grep -h "^5_eco:" $(TILE)/5_eco.log

$(TILE)/5_eco.def: $(TILE)/5_eco.odb

# The final stage writes the database, DEF, netlist and extracted parasitics of
# the routed tile. The GDS merges the cells' layouts into its DEF and carries the
# tile's name, as its abstract and timing views do.
$(TILE)/6_final.stamp: $(TILE)/5_eco.odb FORCE
	$(call write_stamp,$(TILE)/5_eco.odb $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/final.tcl)
$(TILE)/6_final.odb: export CORNERS := slow fast
$(TILE)/6_final.odb: $(TILE)/6_final.stamp
	$(call run_pnr,flow/aln_tile/final.tcl,$(TILE)/6_final.log)
	@grep -h "^6_final:" $(TILE)/6_final.log

$(TILE)/6_final.def $(TILE)/6_final.spef: $(TILE)/6_final.odb

# The DEF has no recipe of its own, so the database stands for it as the
# prerequisite and a new final stage always streams again.
$(TILE)/aln_tile.gds: $(TILE)/6_final.odb flow/common/gds.py
	python3 flow/common/gds.py --def $(TILE)/6_final.def --out $@ --top aln_tile \
		--lef $(TECH_LEF) $(SC_LEF_FILES) \
		--gds $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) \
		> $(TILE)/gds.log 2>&1 || { tail -5 $(TILE)/gds.log; exit 1; }
	@tail -1 $(TILE)/gds.log

$(PICTURES)/aln_tile_routed.png: export PICTURE_DEF := $(TILE)/6_final.def
$(PICTURES)/aln_tile_routed.png: export PICTURE_FILE := $(PICTURES)/aln_tile_routed.png
$(PICTURES)/aln_tile_routed.png: export MACRO_LEF_FILES :=
$(PICTURES)/aln_tile_routed.png: $(TILE)/6_final.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call run_viewer,flow/common/picture.tcl,$(TILE)/routed_picture.log)
	convert $@ -colors 32 PNG8:$@

$(TILE)/aln_tile.lef: $(TILE)/6_final.odb flow/aln_tile/abstract.tcl
	$(call run_pnr,flow/aln_tile/abstract.tcl,$(TILE)/abstract.log)

# TILE TIMING VIEWS
# The views come from constraints without the ports' driving cell, which would
# otherwise count into every arc. They rest on the routed tile and its extracted
# parasitics.
TILE_CORNERS := slow typical fast
aln_tile-views: $(foreach corner,$(TILE_CORNERS),$(TILE)/aln_tile_$(corner).lib)

$(TILE)/views.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TILE)/aln_tile_%.lib: export CORNERS = $*
$(TILE)/aln_tile_%.lib: export VIEW_SDC = $(TILE)/views.sdc
$(TILE)/aln_tile_%.lib: $(TILE)/6_final.odb $(TILE)/6_final.spef $(TILE)/views.sdc flow/aln_tile/views.tcl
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
# The tile enters as the abstract and the slow timing view of its routed
# layout, which the top's floorplan waits for.
export TOP_BUILD := $(TOP)
TILE_LEF := $(TILE)/aln_tile.lef
TILE_SLOW_LIB := $(TILE)/aln_tile_slow.lib
$(TOP)/%: export CORNERS := slow
$(TOP)/%: export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(TILE_LEF)
$(TOP)/%: export MACRO_LIB_FILES := $(MACRO_LIB_FILES_ALL) $(TILE_SLOW_LIB)
$(PICTURES)/aln_top_placed.png: export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(TILE_LEF)
TOP_SETUP := flow/aln_top/setup.tcl $(COMMON_FLOW)

.PHONY: aln_top-floorplan aln_top-pdn aln_top-place aln_top-picture aln_top-check
aln_top-floorplan: $(TOP)/1_floorplan.odb
aln_top-pdn: $(TOP)/2_pdn.odb
aln_top-place: $(TOP)/3_place.odb $(PICTURES)/aln_top_placed.png
aln_top-picture: $(PICTURES)/aln_top_placed.png

$(TOP)/1_floorplan.stamp: $(TOP_NETLIST) $(TILE_LEF) $(TILE_SLOW_LIB) FORCE
	$(call write_stamp,$(TOP_NETLIST) $(TILE_LEF) $(TILE_SLOW_LIB) $(TOP_SDC) $(TOP_SETUP) flow/aln_top/floorplan.tcl,$(LAYOUT_DONT_USE))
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
	$(call check_stage_log,$(TOP)/3_place.log)

$(TOP)/3_place.def: $(TOP)/3_place.odb

$(PICTURES)/aln_top_placed.png: export PICTURE_DEF := $(TOP)/3_place.def
$(PICTURES)/aln_top_placed.png: export PICTURE_FILE := $(PICTURES)/aln_top_placed.png
$(PICTURES)/aln_top_placed.png: $(TOP)/3_place.def $(TOP)/3_place.odb flow/aln_top/picture.tcl
	@mkdir -p $(@D)
	$(call run_viewer,flow/aln_top/picture.tcl,$(TOP)/picture.log)

# Floorplan targets on the placed top: exits 1 on a finding, 2 when it cannot run.
aln_top-check: export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(TILE_LEF)
aln_top-check: $(TOP)/3_place.def
	$(call run_viewer,flow/aln_top/check_floorplan.tcl,$(TOP)/check_floorplan.log) || { grep -h "^FAIL\|^check_floorplan" $(TOP)/check_floorplan.log; exit 1; }
	@grep -h "^check" $(TOP)/check_floorplan.log

.PHONY: check-floorplan
check-floorplan: aln_tile-check aln_top-check

# TOP CLOCK TREE AND ROUTING
# From the tree on, timing is repaired at the slow and the fast corner together,
# each with the routed tile's own view of that corner.
TOP_ROUTED_SETUP := $(TOP_SETUP) flow/aln_top/corners.tcl
TILE_VIEWS := $(foreach corner,slow fast typical,$(TILE)/aln_tile_$(corner).lib)
TOP_ROUTED_STAGES := $(TOP)/4_cts.odb $(TOP)/5_route.odb $(TOP)/5_eco.odb $(TOP)/6_final.odb
$(TOP_ROUTED_STAGES): export CORNERS := slow fast
$(TOP_ROUTED_STAGES): export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(TILE)/aln_tile.lef
$(TOP_ROUTED_STAGES): export MACRO_LIB_FILES := $(MACRO_LIB_FILES_ALL)
$(TOP_ROUTED_STAGES): export TILE_LIB_SLOW := $(TILE)/aln_tile_slow.lib
$(TOP_ROUTED_STAGES): export TILE_LIB_FAST := $(TILE)/aln_tile_fast.lib
$(TOP_ROUTED_STAGES): export TILE_LIB_TYPICAL := $(TILE)/aln_tile_typical.lib

.PHONY: aln_top-cts aln_top-route aln_top-eco aln_top-final aln_top-routed-picture
aln_top-cts: $(TOP)/4_cts.odb
aln_top-route: $(TOP)/5_route.odb
aln_top-eco: $(TOP)/5_eco.odb
aln_top-final: $(TOP)/aln_top.gds $(PICTURES)/aln_top_routed.png
aln_top-routed-picture: $(PICTURES)/aln_top_routed.png

$(TOP)/4_cts.stamp: $(TOP)/3_place.odb $(TILE_VIEWS) FORCE
	$(call write_stamp,$(TOP)/3_place.odb $(TILE_VIEWS) $(TOP_SDC) $(TOP_ROUTED_SETUP) flow/aln_top/cts.tcl)
$(TOP)/4_cts.odb: $(TOP)/4_cts.stamp
	$(call run_pnr,flow/aln_top/cts.tcl,$(TOP)/4_cts.log)
	@grep -h "^4_cts:" $(TOP)/4_cts.log

$(TOP)/4_cts.def: $(TOP)/4_cts.odb

$(TOP)/5_route.stamp: $(TOP)/4_cts.odb FORCE
	$(call write_stamp,$(TOP)/4_cts.odb $(TILE_VIEWS) $(TOP_SDC) $(TOP_ROUTED_SETUP) flow/aln_top/route.tcl)
$(TOP)/5_route.odb: $(TOP)/5_route.stamp
	$(call run_pnr,flow/aln_top/route.tcl,$(TOP)/5_route.log)
	@grep -h "^5_[0-9a-z_]*:" $(TOP)/5_route.log

$(TOP)/5_route.def $(TOP)/5_route.spef: $(TOP)/5_route.odb

$(TOP)/5_eco.stamp: $(TOP)/5_route.odb FORCE
	$(call write_stamp,$(TOP)/5_route.odb $(TOP)/5_route.spef $(TILE_VIEWS) $(TOP_SDC) $(TOP_ROUTED_SETUP) flow/aln_top/eco.tcl flow/common/eco/repair.tcl,$(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS))
$(TOP)/5_eco.odb: $(TOP)/5_eco.stamp
	$(call run_pnr,flow/aln_top/eco.tcl,$(TOP)/5_eco.log)
	@grep -h "^5_eco:" $(TOP)/5_eco.log

$(TOP)/5_eco.def: $(TOP)/5_eco.odb

# The final stage also reports, at the typical corner too, the clock arrivals
# and the clock slew at the registers.
$(TOP)/6_final.stamp: $(TOP)/5_eco.odb FORCE
	$(call write_stamp,$(TOP)/5_eco.odb $(TILE_VIEWS) $(TOP_SDC) $(TOP_ROUTED_SETUP) flow/aln_top/final.tcl)
$(TOP)/6_final.odb: export CORNERS := slow typical fast
$(TOP)/6_final.odb: $(TOP)/6_final.stamp
	$(call run_pnr,flow/aln_top/final.tcl,$(TOP)/6_final.log)
	@grep -h "^6_final:" $(TOP)/6_final.log

# The DEF, parasitics and netlist come with the database. Rules that read them
# name the database too, since make takes a file without a recipe of its own as
# unchanged.
$(TOP)/6_final.def $(TOP)/6_final.spef $(TOP)/6_final.v: $(TOP)/6_final.odb

# The tiles take their drawing from the tile's GDS. The SRAMs have no layout in
# the kit and stay empty cells.
$(TOP)/aln_top.gds: $(TOP)/6_final.def $(TOP)/6_final.odb $(TILE)/aln_tile.gds $(TILE)/aln_tile.lef flow/common/gds.py
	python3 flow/common/gds.py --def $< --out $@ --top aln_top \
		--lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES_ALL) $(TILE)/aln_tile.lef \
		--gds $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) $(TILE)/aln_tile.gds \
		--black-boxes 'fakeram*' > $(TOP)/gds.log 2>&1 || { tail -5 $(TOP)/gds.log; exit 1; }
	@tail -1 $(TOP)/gds.log

$(PICTURES)/aln_top_routed.png: export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(TILE)/aln_tile.lef
$(PICTURES)/aln_top_routed.png: export PICTURE_DEF := $(TOP)/6_final.def
$(PICTURES)/aln_top_routed.png: export PICTURE_FILE := $(PICTURES)/aln_top_routed.png
$(PICTURES)/aln_top_routed.png: $(TOP)/6_final.def $(TOP)/6_final.odb flow/aln_top/picture.tcl
	@mkdir -p $(@D)
	$(call run_viewer,flow/aln_top/picture.tcl,$(TOP)/routed_picture.log)

# HAND-OFF
# What chip integration takes of each level: GDS, abstract, netlists with and
# without supply pins, a timing view and parasitics per corner, constraints per
# mode and a manifest. Everything comes from the final layout and the full
# sign-off run of the level (make signoff), which this section never rebuilds: a
# missing input fails it, and the manifest fails where the layout has changed
# since its run.
# RELEASE=1.1 takes the ECO's layouts and sign-off runs in place of release
# 1.0's, and RELEASE=2.0 the grade's, each into a folder of its own. The grade's
# constraints carry its suffix where it has its own for a mode.
RELEASE ?= 1.0
ifeq ($(RELEASE),1.0)
HANDOFF_BUILDS := build
HANDOFF_RUN_SUFFIX :=
HANDOFF := build/handoff
else ifeq ($(RELEASE),1.1)
HANDOFF_BUILDS := $(ECO)
HANDOFF_RUN_SUFFIX := -eco1
HANDOFF := build/handoff-1.1
else ifeq ($(RELEASE),2.0)
HANDOFF_BUILDS := build/grade
HANDOFF_RUN_SUFFIX := _1200
HANDOFF_SDC_SUFFIX := _1200
HANDOFF := build/handoff-2.0
else
$(error RELEASE is $(RELEASE), not 1.0, 1.1 or 2.0)
endif
handoff_sdc = $(firstword $(wildcard constraints/$(1)$(HANDOFF_SDC_SUFFIX).$(2).sdc) constraints/$(1).$(2).sdc)
HANDOFF_TILE := $(HANDOFF_BUILDS)/aln_tile
HANDOFF_TOP := $(HANDOFF_BUILDS)/aln_top
HANDOFF_WORK := $(HANDOFF)/work
SIGNOFF_RUNS := build/signoff
HANDOFF_LEVELS := aln_tile aln_top
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
handoff_commit = $(shell git describe --always --dirty --abbrev=12) ($(shell git rev-parse HEAD))

# The scripts of both levels lie in a folder of their own, because every layout
# stage takes the scripts of flow/common into its stamp.
HANDOFF_FLOW := flow/common/handoff

# Sign-off names the corners by their libraries.
corner_tag = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

handoff_files = $(1).gds $(1).lef $(1).v $(1).pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib $(1)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
handoff_macro_libs_aln_tile :=
handoff_macro_libs_aln_top := $(MACRO_LIB_FILES_ALL)

.PHONY: handoff handoff-check
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/manifest.tsv)

# Copies of the layout and of the sign-off run, and the constraints of each mode
# with the sign-off procedure resolved on the final database and the sign-off
# parasitics of every corner.
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: $(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/report.json
	@mkdir -p $$(@D)
	cp $(HANDOFF_BUILDS)/$(1)/$(1).gds $$@

$(HANDOFF)/$(1)/$(1).v: $(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/layout/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).pg.v: $(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/layout/final.pg.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.spef: $(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/report.json
	@mkdir -p $$(@D)
	cp $(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/parasitics/$$(call corner_tag,$$*).spef $$@

$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/$(1).$(mode).sdc: export HANDOFF_CONSTRAINTS := $(call handoff_sdc,$(1),$(mode))
$(HANDOFF)/$(1)/$(1).$(mode).sdc: $(call handoff_sdc,$(1),$(mode))
)
$(HANDOFF)/$(1)/$(1).%.sdc: export CORNERS := $(HANDOFF_CORNERS)
$(HANDOFF)/$(1)/$(1).%.sdc: export MACRO_LIB_FILES := $(handoff_macro_libs_$(1))
$(HANDOFF)/$(1)/$(1).%.sdc: export TILE_LIB_SLOW := $(HANDOFF_TILE)/aln_tile_slow.lib
$(HANDOFF)/$(1)/$(1).%.sdc: export TILE_LIB_TYPICAL := $(HANDOFF_TILE)/aln_tile_typical.lib
$(HANDOFF)/$(1)/$(1).%.sdc: export TILE_LIB_FAST := $(HANDOFF_TILE)/aln_tile_fast.lib
$(HANDOFF)/$(1)/$(1).%.sdc: export HANDOFF_LEVEL := $(1)
$(HANDOFF)/$(1)/$(1).%.sdc: export HANDOFF_MODE = $$*
$(HANDOFF)/$(1)/$(1).%.sdc: export HANDOFF_DATABASE := $(HANDOFF_BUILDS)/$(1)/6_final.odb
$(HANDOFF)/$(1)/$(1).%.sdc: export HANDOFF_PARASITICS := $(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/parasitics
$(HANDOFF)/$(1)/$(1).%.sdc: export HANDOFF_SDC = $$@
$(HANDOFF)/$(1)/$(1).%.sdc: export HANDOFF_COMMIT = $$(handoff_commit)
$(HANDOFF)/$(1)/$(1).%.sdc: $(HANDOFF_FLOW)/sdc.tcl $(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/report.json
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	$$(call run_pnr,$(HANDOFF_FLOW)/sdc.tcl,$(HANDOFF_WORK)/$(1).$$*.sdc.log) || { tail -3 $(HANDOFF_WORK)/$(1).$$*.sdc.log; exit 1; }
	@grep -h "^handoff sdc:" $(HANDOFF_WORK)/$(1).$$*.sdc.log
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# The tile's abstract and timing views are those that the top was built and
# signed off with.
$(HANDOFF)/aln_tile/aln_tile.lef: $(SIGNOFF_RUNS)/aln_top$(HANDOFF_RUN_SUFFIX)/report.json
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE)/aln_tile.lef $@

$(HANDOFF)/aln_tile/aln_tile_%.lib: $(SIGNOFF_RUNS)/aln_top$(HANDOFF_RUN_SUFFIX)/report.json
	@mkdir -p $(@D)
	cp $(HANDOFF_TILE)/aln_tile_$*.lib $@

# The top's abstract is the L, with the notch obstructed on every layer that
# the floorplan obstructs there.
$(HANDOFF)/aln_top/aln_top.lef: export HANDOFF_LEF = $@
$(HANDOFF)/aln_top/aln_top.lef: export TOP_BUILD := $(HANDOFF_TOP)
$(HANDOFF)/aln_top/aln_top.lef: flow/aln_top/abstract.tcl $(SIGNOFF_RUNS)/aln_top$(HANDOFF_RUN_SUFFIX)/report.json
	@mkdir -p $(@D) $(HANDOFF_WORK)
	$(call run_pnr,flow/aln_top/abstract.tcl,$(HANDOFF_WORK)/aln_top.abstract.log) || { tail -3 $(HANDOFF_WORK)/aln_top.abstract.log; exit 1; }
	@grep -h "^abstract:" $(HANDOFF_WORK)/aln_top.abstract.log

# The top's timing views, like the tile's, come from constraints without the
# ports' driving cell, one corner a session, each with the tile's view of its
# corner.
$(HANDOFF_WORK)/aln_top.views.sdc: $(call handoff_sdc,aln_top,func)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/aln_top/aln_top_%.lib: export CORNERS = $*
$(HANDOFF)/aln_top/aln_top_%.lib: export MACRO_LIB_FILES := $(MACRO_LIB_FILES_ALL)
$(HANDOFF)/aln_top/aln_top_%.lib: export TILE_LIB_SLOW := $(HANDOFF_TILE)/aln_tile_slow.lib
$(HANDOFF)/aln_top/aln_top_%.lib: export TILE_LIB_TYPICAL := $(HANDOFF_TILE)/aln_tile_typical.lib
$(HANDOFF)/aln_top/aln_top_%.lib: export TILE_LIB_FAST := $(HANDOFF_TILE)/aln_tile_fast.lib
$(HANDOFF)/aln_top/aln_top_%.lib: export VIEW_SDC = $(HANDOFF_WORK)/aln_top.views.sdc
$(HANDOFF)/aln_top/aln_top_%.lib: export VIEW_LIB = $@
$(HANDOFF)/aln_top/aln_top_%.lib: export TOP_BUILD := $(HANDOFF_TOP)
$(HANDOFF)/aln_top/aln_top_%.lib: $(HANDOFF_WORK)/aln_top.views.sdc flow/aln_top/views.tcl $(SIGNOFF_RUNS)/aln_top$(HANDOFF_RUN_SUFFIX)/report.json
	@mkdir -p $(@D)
	$(call run_pnr,flow/aln_top/views.tcl,$(HANDOFF_WORK)/aln_top.views_$*.log) || { tail -3 $(HANDOFF_WORK)/aln_top.views_$*.log; exit 1; }

# MANIFEST
# Rewritten on every call, so that a layout changed since its sign-off run is
# always caught. The top's run also read the tile's abstract, views and GDS.
handoff_copies = $(1).gds=$(HANDOFF_BUILDS)/$(1)/$(1).gds \
	$(1).v=$(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/layout/final.v $(1).pg.v=$(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/layout/final.pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef=$(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/parasitics/$(call corner_tag,$(corner)).spef)
handoff_constraints = $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc=$(call handoff_sdc,$(1),$(mode)),$(HANDOFF_BUILDS)/$(1)/6_final.odb,$(SIGNOFF_RUNS)/$(1)$(HANDOFF_RUN_SUFFIX)/parasitics)

$(HANDOFF)/aln_tile/manifest.tsv: $(addprefix $(HANDOFF)/aln_tile/,$(call handoff_files,aln_tile)) FORCE
	python3 $(HANDOFF_FLOW)/manifest.py --level aln_tile --folder $(@D) --run $(SIGNOFF_RUNS)/aln_tile$(HANDOFF_RUN_SUFFIX) \
		--layout $(HANDOFF_TILE)/aln_tile.gds $(HANDOFF_TILE)/6_final.def \
		--copy $(call handoff_copies,aln_tile) aln_tile.lef=$(HANDOFF_TILE)/aln_tile.lef \
			$(foreach corner,$(HANDOFF_CORNERS),aln_tile_$(corner).lib=$(HANDOFF_TILE)/aln_tile_$(corner).lib) \
		--made $(call handoff_constraints,aln_tile)

$(HANDOFF)/aln_top/manifest.tsv: $(addprefix $(HANDOFF)/aln_top/,$(call handoff_files,aln_top)) FORCE
	python3 $(HANDOFF_FLOW)/manifest.py --level aln_top --folder $(@D) --run $(SIGNOFF_RUNS)/aln_top$(HANDOFF_RUN_SUFFIX) \
		--layout $(HANDOFF_TOP)/aln_top.gds $(HANDOFF_TOP)/6_final.def $(HANDOFF_TILE)/aln_tile.gds $(HANDOFF_TILE)/aln_tile.lef \
			$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TILE)/aln_tile_$(corner).lib) \
		--copy $(call handoff_copies,aln_top) \
		--made aln_top.lef=$(HANDOFF_TOP)/6_final.odb \
			$(foreach corner,$(HANDOFF_CORNERS),aln_top_$(corner).lib=$(HANDOFF_TOP)/6_final.odb,$(HANDOFF_TOP)/6_final.spef,$(HANDOFF_TILE)/aln_tile_$(corner).lib) \
			$(call handoff_constraints,aln_top)

# READ-BACK
# Each view is read once by a tool other than the one that wrote it, and a
# figure that both give is compared: the abstract against the GDS, the netlists
# against the database, each timing view against the level's own timing of its
# ports, and the netlist, parasitics and constraints together against the
# sign-off run's slack. The figures go to $(HANDOFF_CHECK)/summary.tsv. It exits
# 1 on a mismatch and 2 when it cannot run. HANDOFF_CHECK_PARTS picks some of
# abstract, netlists, views and timing.
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_CHECK_PARTS ?= abstract netlists views timing

handoff-check: export TIMER_COMMAND = $(handoff_timer)
handoff-check: export STA_COMMAND = $(handoff_sta)
handoff-check: export YOSYS_COMMAND = $(handoff_yosys)
handoff-check: export LAYOUT_PYTHON = $(PYTHON_EXE)
handoff-check:
	python3 $(HANDOFF_FLOW)/check.py --handoff $(HANDOFF) --runs $(SIGNOFF_RUNS) --out $(HANDOFF_CHECK) \
		--builds $(HANDOFF_BUILDS) --run-suffix='$(HANDOFF_RUN_SUFFIX)' --constraints-suffix='$(HANDOFF_SDC_SUFFIX)' \
		--levels $(HANDOFF_LEVELS) --only $(HANDOFF_CHECK_PARTS)

# CONTINUOUS INTEGRATION
# Function checks on the RTL, the flow of both levels through global placement
# with the tile's equivalence check, the floorplan checks, and the early sign-off
# of both levels on their placed layouts, for release 1.x and for the grade.
# Each sign-off run has its own folder.
CI := build/ci

# The function checks, the layout and the grade's layout with its early
# sign-off run side by side, as they share no files; the grade runs on four
# threads.
.PHONY: ci ci-function ci-layout ci-grade ci-early
ci:
	$(MAKE) eco-source grade-source
	$(MAKE) -j 3 ci-function ci-layout ci-grade
	$(MAKE) ci-early

ci-function:
	signoff run signoff/aln_top.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/aln_top-function
	signoff run signoff/aln_tile.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI)/aln_tile-function
	$(MAKE) eco-source
	signoff run signoff/aln_tile_eco1.toml --only lock,design,bench -j $(THREADS) --out $(CI)/aln_tile-eco1-function
	signoff run signoff/aln_top_eco1.toml --only lock,design,bench -j $(THREADS) --out $(CI)/aln_top-eco1-function
	$(MAKE) gate-check SIMULATION_CHECKS=$(CI)/own_checks
	$(MAKE) gate-check SIMULATION_CHECKS=$(CI)/eco_own_checks CHECK_SOURCE=$(ECO_SOURCE)

ci-layout:
	$(MAKE) aln_tile-place aln_tile-equiv-place aln_tile-views aln_top-place
	$(MAKE) check-floorplan

ci-grade:
	$(MAKE) grade-place grade-equiv THREADS=4
	$(MAKE) grade-early THREADS=4

ci-early:
	signoff run signoff/aln_tile.toml --early $(TILE)/3_place.def -j $(THREADS) --out $(CI)/aln_tile-early
	signoff run signoff/aln_top.toml --early $(TOP)/3_place.def -j $(THREADS) --out $(CI)/aln_top-early

# FULL SIGN-OFF
# Both levels from their sources to GDS, the sign-off of the tile and then of the
# top, and the project's own checks on those runs. Every step runs even when an
# earlier one fails, and the target fails if any did. It runs outside CI, and
# RECORD=--record writes the runs' figures to runs/signoff.csv.
RECORD ?=

.PHONY: signoff
signoff:
	$(MAKE) aln_tile-final aln_tile-abstract aln_tile-views aln_top-final
	status=0; \
	signoff run signoff/aln_tile.toml -j $(THREADS) $(RECORD) --out $(TILE_SIGNOFF) || status=1; \
	signoff run signoff/aln_top.toml -j $(THREADS) $(RECORD) --out $(TOP_SIGNOFF) || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# RELEASE 1.1
# The ECO's RTL and test changes are patches in eco/. They apply to a copy of the
# sources under $(ECO_SOURCE), whose design descriptions the ECO's sign-off
# configurations read, and the copy's generators write its test cases again. The
# released sources stay as they are, so that make signoff still builds release 1.0.
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCE_FILES := $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/*.sv model/*.py designs/*.json) design.json
ECO_CASE_GENERATORS := model/gen_tile_cases.py

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

$(ECO_SOURCE).stamp: FORCE
	$(call write_stamp,$(ECO_SOURCE_FILES) $(ECO_PATCHES),$(ECO_CASE_GENERATORS))

$(ECO_SOURCE)/design.json: $(ECO_SOURCE).stamp
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)/tests
	rsync -a rtl tb model designs design.json $(ECO_SOURCE)/
	rsync -a tests/cases $(ECO_SOURCE)/tests/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	cd $(ECO_SOURCE) && for generator in $(ECO_CASE_GENERATORS); do python3 $$generator > /dev/null || exit 1; done

# ECO REFERENCE
# The copy's RTL, synthesized once per level as the reference for equivalence.
ECO_TILE := $(ECO)/aln_tile
ECO_TOP := $(ECO)/aln_top
ECO_TILE_NETLIST := $(ECO_TILE)/synth/aln_tile.v
ECO_TOP_NETLIST := $(ECO_TOP)/synth/aln_top.v
ECO_TILE_RTL := $(addprefix $(ECO_SOURCE)/,$(TILE_RTL))
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

.PHONY: eco-synth
eco-synth: $(ECO_TILE_NETLIST) $(ECO_TOP_NETLIST)

$(ECO_TILE)/synth.stamp: $(ECO_SOURCE)/design.json FORCE
	$(call write_stamp,$(ECO_TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(TILE_SYNTH_SETTINGS))

$(ECO_TILE_NETLIST): export SYNTH_TOP := aln_tile
$(ECO_TILE_NETLIST): export SYNTH_OUT := $(ECO_TILE)/synth
$(ECO_TILE_NETLIST): export SYNTH_FILES = $(ECO_TILE_RTL)
$(ECO_TILE_NETLIST): export SYNTH_SDC := $(TILE_SDC)
$(ECO_TILE_NETLIST): export SYNTH_BLACKBOXES :=
$(ECO_TILE_NETLIST): export SYNTH_PARAMETERS := $(TILE_PARAMETERS)
$(ECO_TILE_NETLIST): export SYNTH_RESETS := core_rst_n
$(ECO_TILE_NETLIST): export LIB_FILES := $(LIB_FILES_SLOW)
$(ECO_TILE_NETLIST): export MACRO_LIB_FILES :=
$(ECO_TILE_NETLIST): export THREADS := $(THREADS)
$(ECO_TILE_NETLIST): $(ECO_TILE)/synth.stamp
	@mkdir -p $(@D)
	$(call run_synth,$(@D)/synth.log)

$(ECO_TOP)/synth.stamp: $(ECO_SOURCE)/design.json FORCE
	$(call write_stamp,$(ECO_TOP_RTL) $(TOP_SDC) tools/synth.tcl,$(TOP_SYNTH_SETTINGS))

$(ECO_TOP_NETLIST): export SYNTH_TOP := aln_top
$(ECO_TOP_NETLIST): export SYNTH_OUT := $(ECO_TOP)/synth
$(ECO_TOP_NETLIST): export SYNTH_FILES = $(ECO_TOP_RTL)
$(ECO_TOP_NETLIST): export SYNTH_SDC := $(TOP_SDC)
$(ECO_TOP_NETLIST): export SYNTH_BLACKBOXES := aln_tile
$(ECO_TOP_NETLIST): export SYNTH_PARAMETERS := $(TOP_PARAMETERS)
$(ECO_TOP_NETLIST): export SYNTH_RESETS := core_rst_n ring_rst_n
$(ECO_TOP_NETLIST): export LIB_FILES := $(LIB_FILES_SLOW)
$(ECO_TOP_NETLIST): export MACRO_LIB_FILES := $(MACRO_LIB_FILES_ALL)
$(ECO_TOP_NETLIST): export THREADS := $(THREADS)
$(ECO_TOP_NETLIST): $(ECO_TOP)/synth.stamp
	@mkdir -p $(@D)
	$(call run_synth,$(@D)/synth.log)

# TILE ECO
# The released routed tile with the reset inputs of its gates' enable logic
# tied, routed again where pins changed; it takes the routed stage's place in
# the ECO's build folder, whose ECO and final stages then run the released
# scripts.
$(ECO_TILE)/%: export TILE_BUILD := $(ECO_TILE)
$(ECO_TILE)/%: export ECO_START := $(TILE)
$(ECO_TILE)/%: export CORNERS := slow fast
$(ECO_TILE)/%: export MACRO_LEF_FILES :=
$(ECO_TILE)/%: export MACRO_LIB_FILES :=
ECO_GATING_FLOW := flow/common/eco/reset_gating.tcl flow/common/eco/reset_change.tcl

.PHONY: eco-aln_tile
eco-aln_tile: $(ECO_TILE)/aln_tile.gds $(ECO_TILE)/aln_tile.lef \
	$(foreach corner,$(TILE_CORNERS),$(ECO_TILE)/aln_tile_$(corner).lib) $(ECO_TILE_NETLIST) \
	$(PICTURES)/aln_tile_eco1_routed.png

$(ECO_TILE)/5_route.stamp: $(TILE)/6_final.odb FORCE
	$(call write_stamp,$(TILE)/6_final.odb $(TILE)/6_final.spef $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/eco_reset_gating.tcl $(ECO_GATING_FLOW))
$(ECO_TILE)/5_route.odb: $(ECO_TILE)/5_route.stamp
	$(call run_pnr,flow/aln_tile/eco_reset_gating.tcl,$(ECO_TILE)/eco_reset_gating.log)
	@grep -h "^eco_reset_gating:" $(ECO_TILE)/eco_reset_gating.log

$(ECO_TILE)/5_route.spef: $(ECO_TILE)/5_route.odb

$(ECO_TILE)/5_eco.stamp: $(ECO_TILE)/5_route.odb FORCE
	$(call write_stamp,$(ECO_TILE)/5_route.odb $(ECO_TILE)/5_route.spef $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/eco.tcl flow/common/eco/repair.tcl,$(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS))
$(ECO_TILE)/5_eco.odb: $(ECO_TILE)/5_eco.stamp
	$(call run_pnr,flow/aln_tile/eco.tcl,$(ECO_TILE)/5_eco.log)
	@grep -h "^5_eco:" $(ECO_TILE)/5_eco.log

$(ECO_TILE)/6_final.stamp: $(ECO_TILE)/5_eco.odb FORCE
	$(call write_stamp,$(ECO_TILE)/5_eco.odb $(TILE_SDC) $(TILE_SETUP) flow/aln_tile/final.tcl)
$(ECO_TILE)/6_final.odb: $(ECO_TILE)/6_final.stamp
	$(call run_pnr,flow/aln_tile/final.tcl,$(ECO_TILE)/6_final.log)
	@grep -h "^6_final:" $(ECO_TILE)/6_final.log

$(ECO_TILE)/6_final.def $(ECO_TILE)/6_final.spef $(ECO_TILE)/6_final.v: $(ECO_TILE)/6_final.odb

$(ECO_TILE)/aln_tile.gds: $(ECO_TILE)/6_final.odb flow/common/gds.py
	python3 flow/common/gds.py --def $(ECO_TILE)/6_final.def --out $@ --top aln_tile \
		--lef $(TECH_LEF) $(SC_LEF_FILES) \
		--gds $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) \
		> $(ECO_TILE)/gds.log 2>&1 || { tail -5 $(ECO_TILE)/gds.log; exit 1; }
	@tail -1 $(ECO_TILE)/gds.log

$(PICTURES)/aln_tile_eco1_routed.png: export PICTURE_DEF := $(ECO_TILE)/6_final.def
$(PICTURES)/aln_tile_eco1_routed.png: export PICTURE_FILE := $(PICTURES)/aln_tile_eco1_routed.png
$(PICTURES)/aln_tile_eco1_routed.png: export MACRO_LEF_FILES :=
$(PICTURES)/aln_tile_eco1_routed.png: $(ECO_TILE)/6_final.odb flow/common/picture.tcl
	@mkdir -p $(@D)
	$(call run_viewer,flow/common/picture.tcl,$(ECO_TILE)/routed_picture.log)
	convert $@ -colors 32 PNG8:$@

$(ECO_TILE)/aln_tile.lef: $(ECO_TILE)/6_final.odb flow/aln_tile/abstract.tcl
	$(call run_pnr,flow/aln_tile/abstract.tcl,$(ECO_TILE)/abstract.log)

$(ECO_TILE)/views.sdc: $(TILE_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(ECO_TILE)/aln_tile_%.lib: export CORNERS = $*
$(ECO_TILE)/aln_tile_%.lib: export VIEW_SDC = $(ECO_TILE)/views.sdc
$(ECO_TILE)/aln_tile_%.lib: $(ECO_TILE)/6_final.odb $(ECO_TILE)/6_final.spef $(ECO_TILE)/views.sdc flow/aln_tile/views.tcl
	$(call run_pnr,flow/aln_tile/views.tcl,$(ECO_TILE)/views_$*.log)

# TOP ECO
# The released routed top with the same retie and the coverage pair's access
# gates, timed with the changed tile's views; its ECO and final stages run the
# released scripts, and its GDS takes the changed tile's.
ECO_TILE_VIEWS := $(foreach corner,slow fast typical,$(ECO_TILE)/aln_tile_$(corner).lib)
$(ECO_TOP)/%: export TOP_BUILD := $(ECO_TOP)
$(ECO_TOP)/%: export ECO_START := $(TOP)
$(ECO_TOP)/%: export CORNERS := slow fast
$(ECO_TOP)/%: export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(ECO_TILE)/aln_tile.lef
$(ECO_TOP)/%: export MACRO_LIB_FILES := $(MACRO_LIB_FILES_ALL)
$(ECO_TOP)/%: export TILE_LIB_SLOW := $(ECO_TILE)/aln_tile_slow.lib
$(ECO_TOP)/%: export TILE_LIB_FAST := $(ECO_TILE)/aln_tile_fast.lib
$(ECO_TOP)/%: export TILE_LIB_TYPICAL := $(ECO_TILE)/aln_tile_typical.lib

.PHONY: eco eco-aln_top
eco: eco-aln_tile eco-aln_top
eco-aln_top: $(ECO_TOP)/aln_top.gds $(ECO_TOP_NETLIST) $(PICTURES)/aln_top_eco1_routed.png

$(ECO_TOP)/5_route.stamp: $(TOP)/6_final.odb $(ECO_TILE_VIEWS) FORCE
	$(call write_stamp,$(TOP)/6_final.odb $(TOP)/6_final.spef $(ECO_TILE_VIEWS) $(TOP_SDC) $(TOP_ROUTED_SETUP) flow/aln_top/eco_reset_gating.tcl $(ECO_GATING_FLOW))
$(ECO_TOP)/5_route.odb: $(ECO_TOP)/5_route.stamp
	$(call run_pnr,flow/aln_top/eco_reset_gating.tcl,$(ECO_TOP)/eco_reset_gating.log)
	@grep -h "^eco_reset_gating:" $(ECO_TOP)/eco_reset_gating.log

$(ECO_TOP)/5_route.spef: $(ECO_TOP)/5_route.odb

$(ECO_TOP)/5_eco.stamp: $(ECO_TOP)/5_route.odb FORCE
	$(call write_stamp,$(ECO_TOP)/5_route.odb $(ECO_TOP)/5_route.spef $(ECO_TILE_VIEWS) $(TOP_SDC) $(TOP_ROUTED_SETUP) flow/aln_top/eco.tcl flow/common/eco/repair.tcl,$(ECO_HOLD_MARGIN) $(ECO_HOLD_OPTIONS))
$(ECO_TOP)/5_eco.odb: $(ECO_TOP)/5_eco.stamp
	$(call run_pnr,flow/aln_top/eco.tcl,$(ECO_TOP)/5_eco.log)
	@grep -h "^5_eco:" $(ECO_TOP)/5_eco.log

$(ECO_TOP)/6_final.stamp: $(ECO_TOP)/5_eco.odb FORCE
	$(call write_stamp,$(ECO_TOP)/5_eco.odb $(ECO_TILE_VIEWS) $(TOP_SDC) $(TOP_ROUTED_SETUP) flow/aln_top/final.tcl)
$(ECO_TOP)/6_final.odb: export CORNERS := slow typical fast
$(ECO_TOP)/6_final.odb: $(ECO_TOP)/6_final.stamp
	$(call run_pnr,flow/aln_top/final.tcl,$(ECO_TOP)/6_final.log)
	@grep -h "^6_final:" $(ECO_TOP)/6_final.log

$(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.spef $(ECO_TOP)/6_final.v: $(ECO_TOP)/6_final.odb

$(ECO_TOP)/aln_top.gds: $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.odb $(ECO_TILE)/aln_tile.gds $(ECO_TILE)/aln_tile.lef flow/common/gds.py
	python3 flow/common/gds.py --def $< --out $@ --top aln_top \
		--lef $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES_ALL) $(ECO_TILE)/aln_tile.lef \
		--gds $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds) $(ECO_TILE)/aln_tile.gds \
		--black-boxes 'fakeram*' > $(ECO_TOP)/gds.log 2>&1 || { tail -5 $(ECO_TOP)/gds.log; exit 1; }
	@tail -1 $(ECO_TOP)/gds.log

$(PICTURES)/aln_top_eco1_routed.png: export MACRO_LEF_FILES := $(MACRO_LEF_FILES_ALL) $(ECO_TILE)/aln_tile.lef
$(PICTURES)/aln_top_eco1_routed.png: export PICTURE_DEF := $(ECO_TOP)/6_final.def
$(PICTURES)/aln_top_eco1_routed.png: export PICTURE_FILE := $(PICTURES)/aln_top_eco1_routed.png
$(PICTURES)/aln_top_eco1_routed.png: $(ECO_TOP)/6_final.def $(ECO_TOP)/6_final.odb flow/aln_top/picture.tcl
	@mkdir -p $(@D)
	$(call run_viewer,flow/aln_top/picture.tcl,$(ECO_TOP)/routed_picture.log)

# COMMITTED PICTURES
# Copies of whatever pictures the build has drawn, for runs/.
.PHONY: pictures
pictures:
	@test -n "$(wildcard $(PICTURES)/*.png)" || { echo "pictures: none drawn under $(PICTURES)"; exit 1; }
	cp $(wildcard $(PICTURES)/*.png) runs/

# ECO SIGN-OFF
# The ECO of both levels, the sign-off of the tile and then of the top, and the
# own checks on those runs, as make signoff does for release 1.0.
.PHONY: eco-signoff
eco-signoff:
	$(MAKE) eco
	status=0; \
	signoff run signoff/aln_tile_eco1.toml -j $(THREADS) $(RECORD) --out $(ECO_SIGNOFF_TILE) || status=1; \
	signoff run signoff/aln_top_eco1.toml -j $(THREADS) $(RECORD) --out $(ECO_SIGNOFF_TOP) || status=1; \
	$(MAKE) eco-own-checks || status=1; \
	exit $$status

# DRC WINDOWS
# Sign-off's DRC checks a sample of each die's 10 um windows, and --seed draws
# another. Each seed of each ECO level runs with its own output folder, and
# drc-windows gives the share of each ECO'd die's windows, and of its routed
# signal wire, that the level's full run and its seeds checked together, judged
# at 90% of the wire.
DRC_SEEDS ?= 1 2
DRC_SEED_RUNS := build/drc-seeds
DRC_DIE_aln_tile := 93.528 47.52
DRC_DIE_aln_top := 525.312 226.8

.PHONY: eco-drc-seeds drc-windows
eco-drc-seeds:
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/aln_tile_eco1.toml --only drc --seed $$seed -j $(THREADS) --out $(DRC_SEED_RUNS)/aln_tile-eco1-seed$$seed || exit 1; \
	  signoff run signoff/aln_top_eco1.toml --only drc --seed $$seed -j $(THREADS) --out $(DRC_SEED_RUNS)/aln_top-eco1-seed$$seed || exit 1; \
	done

drc-windows:
	$(PYTHON_EXE) signoff/drc_windows.py --die $(DRC_DIE_aln_tile) --def $(ECO_TILE)/6_final.def --min-wire-pct 90 \
		--runs $(ECO_SIGNOFF_TILE) $(wildcard $(DRC_SEED_RUNS)/aln_tile-eco1-seed*)
	$(PYTHON_EXE) signoff/drc_windows.py --die $(DRC_DIE_aln_top) --def $(ECO_TOP)/6_final.def --min-wire-pct 90 \
		--runs $(ECO_SIGNOFF_TOP) $(wildcard $(DRC_SEED_RUNS)/aln_top-eco1-seed*)

# LAYOUT DIGESTS
# Byte counts and SHA-256 of the final DEF, netlist and GDS of the four layouts,
# and of each GDS without the dates that its stream-out writes, for comparing
# two builds. DIGEST_BUILD names another build folder to read.
DIGEST_BUILD ?= build
DIGEST_FILES = $(foreach level,aln_tile aln_top eco1/aln_tile eco1/aln_top,\
	$(DIGEST_BUILD)/$(level)/6_final.def $(DIGEST_BUILD)/$(level)/6_final.v \
	$(DIGEST_BUILD)/$(level)/$(notdir $(level)).gds)

.PHONY: layout-digests
layout-digests:
	python3 signoff/gds_digest.py $(DIGEST_FILES)

# ECO OWN CHECKS
# The project's own checks on the ECO's layouts and sign-off runs, with the
# patched copy's bench. The four-state reset run takes the final netlists, and
# the held-reset power ratio is judged.
ECO_SIGNOFF_TILE := build/signoff/aln_tile-eco1
ECO_SIGNOFF_TOP := build/signoff/aln_top-eco1
ECO_OWN_CHECKS := $(ECO)/own_checks

.PHONY: eco-own-checks
eco-own-checks:
	$(MAKE) -k own-checks TILE_BUILD=$(ECO_TILE) TOP_BUILD=$(ECO_TOP) \
		TILE_SIGNOFF=$(ECO_SIGNOFF_TILE) TOP_SIGNOFF=$(ECO_SIGNOFF_TOP) \
		OWN_CHECKS=$(ECO_OWN_CHECKS) SIMULATION_CHECKS=$(ECO_OWN_CHECKS) \
		TILE_LAYOUT_DB=$(ECO_TILE)/6_final.odb TOP_LAYOUT_DB=$(ECO_TOP)/6_final.odb \
		TILE_LAYOUT_SPEF=$(ECO_TILE)/6_final.spef TOP_LAYOUT_SPEF=$(ECO_TOP)/6_final.spef \
		TILE_VIEWS_FOLDER=$(ECO_TILE) CHECK_SOURCE=$(ECO_SOURCE) RESET_X_NETLIST=final \
		POWER_RESET_HOLD_MAX_PCT=15

.PHONY: clean-aln_tile clean-aln_top
clean-aln_tile:
	rm -rf $(TILE)
clean-aln_top:
	rm -rf $(TOP_SYNTH) $(TOP_SYNTH).stamp $(TOP)/[1-6]_* $(TOP)/aln_top.gds $(TOP)/reports

# OWN TIMING CHECKS
# Targets that sign-off does not measure. Each check reads what the layout and
# the full sign-off runs left and builds nothing, so a missing input fails it. It
# exits 1 on a missed target and 2 when it cannot run.
OWN_CHECKS := build/own_checks
TOP_SIGNOFF ?= build/signoff/aln_top
TILE_SIGNOFF ?= build/signoff/aln_tile

.PHONY: own-checks flat-timing flat-timing-placed shares clock-report ir-split
own-checks: flat-timing shares clock-report ir-split

flat-timing flat-timing-placed: export TIMER_COMMAND = $(timer_command)
flat-timing:
	signoff/flat_timing.sh $(TOP_SIGNOFF) $(TILE_SIGNOFF) $(OWN_CHECKS)/flat

# Every flat endpoint that comes within FLAT_MARGIN_PS of failing setup, with a
# class from its start, the tile pins that it crosses and its end, in one
# session of the functional mode at SS.
FLAT_MARGIN_PS ?= 110
.PHONY: flat-margin
flat-margin:
	@mkdir -p $(OWN_CHECKS)/flat-margin
	FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP_RUN=$(TOP_SIGNOFF) FLAT_TILE_RUN=$(TILE_SIGNOFF) \
		FLAT_OUT=$(OWN_CHECKS)/flat-margin FLAT_MARGIN_PS=$(FLAT_MARGIN_PS) \
		$(timer_command) signoff/flat_timing.tcl > $(OWN_CHECKS)/flat-margin/func.SS.log 2>&1 || \
		{ tail -3 $(OWN_CHECKS)/flat-margin/func.SS.log; exit 2; }
	grep "^flat_timing func SS" $(OWN_CHECKS)/flat-margin/func.SS.log

# Before the top's full run, a database of its layout with estimated parasitics
# stands in for it.
FLAT_TOP_DATABASE ?= $(TOP)/3_place.odb
flat-timing-placed: export FLAT_DATABASE = $(FLAT_TOP_DATABASE)
flat-timing-placed: export FLAT_STANDIN = $(OWN_CHECKS)/aln_top-placed
flat-timing-placed: export MACRO_LIB_FILES = $(MACRO_LIB_FILES_ALL) $(TILE_SLOW_LIB)
flat-timing-placed:
	@mkdir -p $(OWN_CHECKS)
	$(TIMER_COMMAND) signoff/flat_placed.tcl > $(OWN_CHECKS)/flat_placed.log 2>&1 || \
		{ tail -3 $(OWN_CHECKS)/flat_placed.log; echo "FAIL flat_timing: could not run: no stand-in for the top"; exit 2; }
	signoff/flat_timing.sh $(FLAT_STANDIN) $(TILE_SIGNOFF) $(OWN_CHECKS)/flat-placed

# Gated registers, SLVT cells and utilization, from each level's floorplan and
# its last layout database (the placed one until a level is routed).
TILE_LAYOUT_DB ?= $(TILE)/6_final.odb
TOP_LAYOUT_DB ?= $(TOP)/6_final.odb
shares: export TIMER_COMMAND = $(timer_command)
shares:
	signoff/shares.sh $(TILE)/1_floorplan.odb $(TILE_LAYOUT_DB) $(TOP)/1_floorplan.odb $(TOP_LAYOUT_DB) $(OWN_CHECKS)/shares

# Clock latency and skew of each level's routed layout with its extraction. A
# clock tree database takes estimate as its parasitics.
TILE_LAYOUT_SPEF ?= $(TILE)/6_final.spef
TOP_LAYOUT_SPEF ?= $(TOP)/6_final.spef
clock-report: export TIMER_COMMAND = $(timer_command)
TILE_VIEWS_FOLDER ?= $(TILE)
clock-report:
	signoff/clock_report.sh $(TILE_LAYOUT_DB) $(TILE_LAYOUT_SPEF) $(TOP_LAYOUT_DB) $(TOP_LAYOUT_SPEF) $(TILE_VIEWS_FOLDER) \
		$(OWN_CHECKS)/clock_report

# Static drop of the two levels together, from their full sign-off runs.
ir-split:
	python3 signoff/ir_split.py $(TILE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json

# OWN CHECKS
# Scan shift through every chain, the four-state reset run and the power ratios,
# on whatever netlists the flow has written, and the gate check on the RTL. The
# simulations run on 4 threads beside the layout jobs.
CHECK_THREADS ?= 4
SIMULATION_CHECKS := build/own_checks

.PHONY: own-checks scan-shift reset-x power-ratio gate-check
own-checks: scan-shift reset-x power-ratio gate-check

scan-shift:
	signoff/scan_shift.sh $(SIMULATION_CHECKS)/scan_shift

reset-x:
	signoff/reset_x.sh $(SIMULATION_CHECKS)/reset_x

# The reset and power runs take the bench from CHECK_SOURCE (the project when
# unset), and the held-reset ratio is judged only where POWER_RESET_HOLD_MAX_PCT
# gives its limit.
power-ratio:
	signoff/power_ratio.sh $(SIMULATION_CHECKS)/power_ratio

# Every clock gate and SRAM read register of the top against the plan's gate
# table, from watchers bound into the RTL, which sign-off's testbench may not
# hold, and the SRAM accesses per clip. It takes the bench from CHECK_SOURCE.
gate-check:
	signoff/gate_check.sh $(SIMULATION_CHECKS)/gate_check

# RELEASE 2.0: THE 1.2 GHZ GRADE
# The grade builds release 1.1's sources (the ECO's patched copy) again from
# synthesis, for 833 ps, with the targets above run on build folders of its own.
# The router runs in a copy of the flow and the constraints, where each level's
# setup is release 1.x's followed by the grade's settings (setup_1200.tcl). The
# tile is mapped at release 1.x's 943 ps, so that it enters placement inside its
# utilization band, and layout closes it at 833 ps by cell flavour and sizing.
GRADE := $(abspath build/grade)
GRADE_WORK := $(GRADE)/work
GRADE_TILE_SDC := constraints/aln_tile_1200.func.sdc
GRADE_TOP_SDC := constraints/aln_top_1200.func.sdc
grade_make = $(MAKE) PNR_DIR=$(GRADE_WORK) TILE=$(GRADE)/aln_tile TOP=$(GRADE)/aln_top PICTURES=$(GRADE)/pictures \
	TILE_RTL='$(ECO_TILE_RTL)' TOP_RTL='$(ECO_TOP_RTL)' \
	TILE_SDC=$(GRADE_TILE_SDC) TILE_SYNTH_SDC=$(TILE_SDC) TOP_SDC=$(GRADE_TOP_SDC) \
	TILE_SETUP='flow/aln_tile/setup.tcl $(GRADE_TILE_FLOW) $(COMMON_FLOW)' \
	TOP_SETUP='flow/aln_top/setup.tcl $(GRADE_TOP_FLOW) $(COMMON_FLOW)'

# GRADE SOURCES
# The grade's design descriptions are release 1.1's with the patches in grade/
# applied: the core clock at 833 ps, so that the benches run at the grade's
# period, and the grade's constraints. Their RTL and benches stay the ECO copy's.
GRADE_SOURCE := build/grade/src
GRADE_PATCHES := $(sort $(wildcard grade/*.patch))

.PHONY: grade-source
grade-source: $(GRADE_SOURCE)/design.json

$(GRADE_SOURCE).stamp: $(ECO_SOURCE)/design.json FORCE
	$(call write_stamp,$(ECO_SOURCE)/design.json $(ECO_SOURCE)/designs/aln_tile.json $(GRADE_PATCHES))

$(GRADE_SOURCE)/design.json: $(GRADE_SOURCE).stamp
	rm -rf $(GRADE_SOURCE) && mkdir -p $(GRADE_SOURCE)/designs
	cp $(ECO_SOURCE)/design.json $(GRADE_SOURCE)/
	cp $(ECO_SOURCE)/designs/aln_tile.json $(GRADE_SOURCE)/designs/
	for patch in $(GRADE_PATCHES); do patch -p1 -s -d $(GRADE_SOURCE) < $$patch || exit 1; done

# PIN PLAN
# The grade and every build's top keep release 1.1's pins. Their shapes are taken
# once from release 1.1's routed layouts into a plan per level, which is
# committed, and the floorplans place and fix every pin from it.
PIN_PLAN_BUILD ?= $(ECO)

.PHONY: grade-pin-plan
grade-pin-plan:
	for level in aln_tile aln_top; do \
	  PIN_PLAN_DATABASE=$(PIN_PLAN_BUILD)/$$level/6_final.odb PIN_PLAN_FILE=flow/$$level/pins_1200.tcl \
	    $(call run_pnr,flow/common/grade/pin_plan.tcl,$(GRADE)/pin_plan_$$level.log) || exit 1; \
	  grep "^pin_plan:" $(GRADE)/pin_plan_$$level.log; \
	done

# In the copy, each script that the grade adds to (NAME_1200.tcl) is release
# 1.x's followed by the grade's part. The copy is made again on every call. The
# stages' stamps hold the project's own files, so a new copy alone reruns nothing.
GRADE_PARTS := $(wildcard flow/aln_tile/*_1200.tcl flow/aln_top/*_1200.tcl)
GRADE_TILE_FLOW := $(filter flow/aln_tile/%,$(GRADE_PARTS)) $(wildcard flow/common/grade/*.tcl)
GRADE_TOP_FLOW := $(filter flow/aln_top/%,$(GRADE_PARTS)) $(wildcard flow/common/grade/*.tcl)
# A part that reads its stage's database itself takes the place of release 1.x's
# script of that stage in the copy; the others follow release 1.x's script.
GRADE_STAGES := flow/aln_tile/eco_1200.tcl flow/aln_top/eco_1200.tcl

.PHONY: grade-work grade-place grade-layout grade-equiv grade-early
grade-work: grade-source
	rm -rf $(GRADE_WORK) && mkdir -p $(GRADE_WORK)
	rsync -a flow constraints $(GRADE_WORK)/
	for part in $(filter-out %/pins_1200.tcl $(GRADE_STAGES),$(GRADE_PARTS)); do \
	  cat $${part%_1200.tcl}.tcl $$part > $(GRADE_WORK)/$${part%_1200.tcl}.tcl || exit 1; \
	done
	for part in $(GRADE_STAGES); do \
	  cp $$part $(GRADE_WORK)/$${part%_1200.tcl}.tcl || exit 1; \
	done

grade-place: grade-work
	$(grade_make) aln_tile-place aln_tile-views aln_top-place

grade-layout: grade-work
	$(grade_make) aln_tile-place aln_tile-final aln_tile-abstract aln_tile-views aln_top-place aln_top-final

grade-equiv: grade-work
	$(grade_make) aln_tile-equiv-place

grade-early:
	signoff run signoff/aln_tile_1200.toml --early $(GRADE)/aln_tile/3_place.def -j $(THREADS) --out $(CI)/aln_tile_1200-early
	signoff run signoff/aln_top_1200.toml --early $(GRADE)/aln_top/3_place.def -j $(THREADS) --out $(CI)/aln_top_1200-early

# GRADE SIGN-OFF
# Both levels from their sources to GDS, the sign-off of the tile and then of the
# top, and the own checks on them, as make signoff does for release 1.0.
GRADE_SIGNOFF_TILE := build/signoff/aln_tile_1200
GRADE_SIGNOFF_TOP := build/signoff/aln_top_1200
GRADE_OWN_CHECKS := $(GRADE)/own_checks

.PHONY: grade-signoff grade-own-checks grade-pictures
grade-signoff:
	$(MAKE) grade-layout
	status=0; \
	signoff run signoff/aln_tile_1200.toml -j $(THREADS) $(RECORD) --out $(GRADE_SIGNOFF_TILE) || status=1; \
	signoff run signoff/aln_top_1200.toml -j $(THREADS) $(RECORD) --out $(GRADE_SIGNOFF_TOP) || status=1; \
	$(MAKE) grade-own-checks || status=1; \
	exit $$status

# The own checks on the grade's layouts and sign-off runs, with the patched copy's
# bench run at 833 ps. GRADE_CHECKS picks some of them.
GRADE_CHECKS ?= own-checks
grade-own-checks:
	$(MAKE) -k $(GRADE_CHECKS) TILE=$(GRADE)/aln_tile TOP=$(GRADE)/aln_top \
		TILE_BUILD=$(GRADE)/aln_tile TOP_BUILD=$(GRADE)/aln_top \
		TILE_SIGNOFF=$(GRADE_SIGNOFF_TILE) TOP_SIGNOFF=$(GRADE_SIGNOFF_TOP) \
		OWN_CHECKS=$(GRADE_OWN_CHECKS) SIMULATION_CHECKS=$(GRADE_OWN_CHECKS) \
		CHECK_SOURCE=$(ECO_SOURCE) RESET_X_NETLIST=final POWER_RESET_HOLD_MAX_PCT=15 \
		CONSTRAINTS_SUFFIX=_1200 POWER_PERIOD_PS=833 FLAT_SDC_STEM=constraints/aln_top_1200
	$(MAKE) grade-lef-compare

# The grade's abstracts against release 1.1's, whose top abstract is written
# here as the hand-off writes it. The comparison is first seen to fail on a copy
# of the tile's abstract with one pin moved.
LEF_REFERENCE_BUILD ?= $(ECO)
GRADE_LEF_CHECK := $(GRADE)/lef_compare

.PHONY: grade-lef-compare
grade-lef-compare:
	@mkdir -p $(GRADE_LEF_CHECK)
	signoff/lef_compare_selftest.sh $(LEF_REFERENCE_BUILD)/aln_tile/aln_tile.lef $(GRADE_LEF_CHECK)/selftest
	signoff/lef_compare.py $(LEF_REFERENCE_BUILD)/aln_tile/aln_tile.lef $(GRADE)/aln_tile/aln_tile.lef
	TOP_BUILD=$(LEF_REFERENCE_BUILD)/aln_top HANDOFF_LEF=$(abspath $(GRADE_LEF_CHECK))/aln_top_reference.lef \
		$(call run_pnr,flow/aln_top/abstract.tcl,$(GRADE_LEF_CHECK)/reference.log)
	TOP_BUILD=$(GRADE)/aln_top HANDOFF_LEF=$(abspath $(GRADE_LEF_CHECK))/aln_top.lef \
		$(call run_pnr,flow/aln_top/abstract.tcl,$(GRADE_LEF_CHECK)/grade.log)
	signoff/lef_compare.py $(GRADE_LEF_CHECK)/aln_top_reference.lef $(GRADE_LEF_CHECK)/aln_top.lef

# Sign-off's DRC on more of each grade die, and the share of its routed signal
# wire that the full runs and the seeds checked together, as for release 1.1.
.PHONY: grade-drc-seeds grade-drc-windows
grade-drc-seeds:
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/aln_tile_1200.toml --only drc --seed $$seed -j $(THREADS) --out $(DRC_SEED_RUNS)/aln_tile_1200-seed$$seed || exit 1; \
	  signoff run signoff/aln_top_1200.toml --only drc --seed $$seed -j $(THREADS) --out $(DRC_SEED_RUNS)/aln_top_1200-seed$$seed || exit 1; \
	done

grade-drc-windows:
	$(PYTHON_EXE) signoff/drc_windows.py --die $(DRC_DIE_aln_tile) --def $(GRADE)/aln_tile/6_final.def --min-wire-pct 90 \
		--runs $(GRADE_SIGNOFF_TILE) $(wildcard $(DRC_SEED_RUNS)/aln_tile_1200-seed*)
	$(PYTHON_EXE) signoff/drc_windows.py --die $(DRC_DIE_aln_top) --def $(GRADE)/aln_top/6_final.def --min-wire-pct 90 \
		--runs $(GRADE_SIGNOFF_TOP) $(wildcard $(DRC_SEED_RUNS)/aln_top_1200-seed*)

grade-pictures:
	for picture in aln_tile_placed aln_tile_routed aln_top_placed aln_top_routed; do \
	  cp $(GRADE)/pictures/$$picture.png runs/$${picture%_*}_1200_$${picture##*_}.png || exit 1; \
	done

include tools/tools.mk

# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
VIEWER := openroad

# SYNTHESIS
# The script reads its settings from the exported SYNTH_* variables. Constraints
# that source the sign-off command's SDC procedures need its folder readable.
run_synth = TMPDIR=/tmp $(SYNTH) tools/synth.tcl > $(1) 2>&1 && grep -h "FLOW-040\|PROOF-001" $(1)

# LAYOUT
# $(1): stage script, $(2): log. With PNR_DIR set, the router runs in that folder,
# where a build keeps its own copy of the scripts and constraints; the log's path
# must then be absolute.
run_pnr = $(if $(PNR_DIR),cd $(PNR_DIR) && )$(PNR) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# ECO
# laypnr's hold repair also pads ends that meet the hold target narrowly
# (hundreds of buffers at the top for five ends short). The ECO stage mends
# only the ends that miss.
export ECO_HOLD_OPTIONS := -hold_missed_only

# PICTURES
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -threads $(THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links, so
# each job runs in the real build folder with its inputs one folder below.
# $(1): job folder (real path), $(2): log
run_equiv = cd $(1) && $(EQUIV) --config job.yaml > $(2) 2>&1; status=$$?; tail -3 $(2); exit $$status

# Reference for the checker: the RTL as word-level cells. Once the chains are
# stitched, $(4) removes the scan outputs (--remove-port), which the RTL ties low.
# $(1): top, $(2): output, $(3): sources, $(4): extra options, $(5): libraries
run_reference = TMPDIR=/tmp $(SYNTH) ref --top $(1) -o $(2) --findings $(2).findings \
	$(foreach lib,$(5),--lib $(lib)) --threads $(THREADS) $(4) $(3)

# Job for a netlist against the reference, both under in/, guided by the
# synthesis stages. Scan inputs are held at 0, so the check is of the function.
# $(1): job folder, $(2): top, $(3): clocks, $(4): libraries
comma := ,
define write_equiv_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(strip $(foreach lib,$(4),'$(lib)')))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(eval) ,$(comma) ,$(strip $(3)))]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: 3600"; \
	  echo "threads: $(THREADS)"; \
	  echo "report_json: report.json"; } > $(1)/job.yaml
endef

# TILE EQUIVALENCE
# The synthesized netlist against the RTL. Only exit 0 of the checker passes.
TILE_EQUIV = $(shell mkdir -p $(TILE) && realpath $(TILE))/equiv
.PHONY: aln_tile-equiv aln_tile-equiv-place
aln_tile-equiv: $(TILE_NETLIST)
	rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	$(call run_reference,aln_tile,$(TILE_EQUIV)/in/reference.v,$(TILE_RTL),$(addprefix -G,$(TILE_PARAMETERS)),$(LIB_FILES_SLOW))
	cp $(TILE_NETLIST) $(TILE_EQUIV)/in/netlist.v
	cp -r $(TILE_SYNTH)/stages $(TILE_EQUIV)/in/stages
	$(call write_equiv_job,$(TILE_EQUIV),aln_tile,core_clk,$(LIB_FILES_SLOW))
	$(call run_equiv,$(TILE_EQUIV),$(TILE_EQUIV)/equiv.log)

# The placed netlist carries the stitched chains: its scan outputs come off a copy
# of it and off the reference, and the scan enable is held at 0.
aln_tile-equiv-place: export NETLIST_DB = $(TILE)/3_place.odb
aln_tile-equiv-place: export NETLIST_FILE = $(TILE_EQUIV)/in/netlist.v
aln_tile-equiv-place: export NETLIST_DROP_PORTS = scan_out[0] scan_out[1]
aln_tile-equiv-place: $(TILE)/3_place.odb $(TILE_NETLIST)
	rm -rf $(TILE_EQUIV) && mkdir -p $(TILE_EQUIV)/in
	$(call run_reference,aln_tile,$(TILE_EQUIV)/in/reference.v,$(TILE_RTL),$(addprefix -G,$(TILE_PARAMETERS)) --remove-port scan_out,$(LIB_FILES_SLOW))
	$(call run_pnr,flow/common/netlist.tcl,$(TILE_EQUIV)/netlist.log)
	cp -r $(TILE_SYNTH)/stages $(TILE_EQUIV)/in/stages
	$(call write_equiv_job,$(TILE_EQUIV),aln_tile,core_clk,$(LIB_FILES_SLOW))
	$(call run_equiv,$(TILE_EQUIV),$(TILE_EQUIV)/equiv.log)

# OWN TIMING CHECKS
# Flat timing, shares and the clock report run their scripts in the router's
# timer, on four threads beside the layout runs.
timer_command = $(PNR) -threads 4 -no_init -no_splash -exit

# HAND-OFF READ-BACK
# Each view is read back by a tool other than the one that wrote it: the
# router's timing views, abstract and constraints by OpenSTA and KLayout, the
# netlists by Yosys. The router's timer gives the layout's own figures.
handoff_timer = $(timer_command)
handoff_sta = sta -threads $(THREADS) -no_init -no_splash -exit
handoff_yosys = yosys -q

# OWN CHECKS
# The checks' scripts expand these lines (eval) with their own shell variables,
# so that every option of the tools stays here. The simulator runs in four
# states, netlists with the cells' Liberty functions and without delays; the
# activity run records the design under its testbench ($dut_scope) and ends at
# the window's end ($to_ps).
export CHECK_SIM = $(SIM) sim --threads $(CHECK_THREADS) --seed 1
export CHECK_SIM_NETLIST = $(CHECK_SIM) -nospecify
export CHECK_SIM_ACTIVITY = $(CHECK_SIM_NETLIST) --activity "$$activity_file" --activity-scope "$$dut_scope" \
	--activity-from "$$from_ps" -timeout "$$to_ps"
# The same runs with the design's state drawn at random in two states, so that
# nets which four states leave unknown take values.
export CHECK_SIM_NETLIST_RANDOM = $(CHECK_SIM_NETLIST) --two-state=random:1 --two-state-scope "$$dut_scope"
export CHECK_SIM_ACTIVITY_RANDOM = $(CHECK_SIM_ACTIVITY) --two-state=random:1 --two-state-scope "$$dut_scope"
export CHECK_CELL_MODELS = TMPDIR=/tmp $(SYNTH) models $(foreach lib,$(LIB_FILES_SLOW),--lib $(lib)) -o "$$models_file"
export CHECK_LAYOUT = $(PNR) -threads $(CHECK_THREADS) -no_init -no_splash -exit

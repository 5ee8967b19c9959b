# NLF build

include tools/tools.mk

# Speed grade: nlf (P = 5, release 1.0) or p8 (P = 8), each with its own build folder and flow settings
# Both builds have the top nlf. block_name is the cell of the grade's hand-off views, so that one chip library
# can hold both grades.
GRADE ?= nlf
ifeq ($(GRADE),nlf)
level := nlf
block_name := nlf
lanes := 5
design := design.json
grade_out := build
flow_config := flow/config.mk
floorplan_tcl := flow/floorplan.tcl
pdn_tcl := flow/pdn.tcl
place_tcl :=
grade_defines :=
tile_band := 56.14 2.16 82.06 86.16
sources_command := make sources
else ifeq ($(GRADE),p8)
level := nlf_p8
block_name := nlf_p8
lanes := 8
design := design_p8.json
grade_out := build/p8
flow_config := flow/config_p8.mk
floorplan_tcl := flow/floorplan_p8.tcl
pdn_tcl := flow/pdn.tcl flow/pdn_p8.tcl
place_tcl := flow/band_density_p8.tcl flow/place_repair.tcl
grade_defines := NLF_LANES=8
tile_band := 56.14 1.08 90.70 103.44
sources_command := make sources GRADE=p8
else
$(error GRADE is nlf or p8, not $(GRADE))
endif
SYNTH_DEFINES := $(grade_defines)

build := $(abspath $(or $(FLOW_BUILD),$(grade_out)/flow))
results := $(build)/results/asap7/nlf/base
rtl_files := rtl/nlf_pkg.sv $(filter-out rtl/nlf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
func_sdc := constraints/nlf_func.sdc
flow := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(flow_config)) \
	WORK_HOME=$(build) NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$(build)/synth/nlf.v $(FLOW_TOOLS)
picture = LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl

.PHONY: synth floorplan place check_floorplan picture congestion_picture signoff bench lanes idle_run test clean

synth: $(results)/1_synth.odb
floorplan: $(build)/nlf_floorplan.def
place: $(build)/nlf_placed.def $(build)/nlf_placed.rpt $(build)/nlf_placed.png

# Synthesis
$(build)/synth/nlf.v: $(rtl_files) tools/synth.tcl $(func_sdc)
	@test -f rtl/nlf.sv || { echo "no RTL in rtl/"; exit 1; }
	mkdir -p $(build)/synth
	$(SYNTH_RUN) $(build)/synth $(func_sdc) $(rtl_files) > $(build)/synth/synth.log 2>&1 \
		|| { tail -20 $(build)/synth/synth.log; exit 1; }
	@grep -E 'FLOW-040|synth:' $(build)/synth/synth.log

$(results)/1_synth.odb: $(build)/synth/nlf.v flow/config.mk $(flow_config) tools/flow_setup.tcl
	mkdir -p $(results)
	cp $(build)/synth/nlf.v $(results)/1_2_yosys.v
	cp $(func_sdc) $(results)/1_2_yosys.sdc
	$(flow) do-1_synth

# Floorplan, scan flops and power grid
$(results)/2_floorplan.odb: $(results)/1_synth.odb flow/outline.tcl $(floorplan_tcl) flow/scan_swap.tcl $(pdn_tcl)
	$(flow) clean_floorplan
	$(flow) do-floorplan

$(build)/nlf_floorplan.def: $(results)/2_floorplan.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl

# Placement
$(results)/3_place.odb: $(results)/2_floorplan.odb flow/post_global_place.tcl flow/scan_stitch.tcl flow/scan_procs.tcl \
		flow/spares.tcl flow/port_buffers.tcl flow/config.mk $(place_tcl)
	$(flow) clean_place
	$(flow) do-place

$(build)/nlf_placed.def: $(results)/3_place.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl

$(build)/nlf_placed.rpt: $(results)/3_place.odb flow/report_placed.tcl
	$(flow) run RUN_SCRIPT=$(abspath flow/report_placed.tcl) RUN_LOG_NAME_STEM=3_report > /dev/null
	grep -v '^read' $(build)/logs/asap7/nlf/base/3_report.log > $@
	@grep 'placed:' $@

$(build)/nlf_placed.png: $(build)/nlf_placed.def flow/picture.tcl
	$(picture)

.PHONY: cts route final

# Clock tree and its timing repair
cts: $(results)/4_cts.odb

$(results)/4_cts.odb: $(results)/3_place.odb flow/cts_setup.tcl flow/repair_setup.tcl flow/layer_rc.tcl flow/shift_timing.tcl flow/cts.tcl \
		flow/scan_restitch.tcl flow/scan_procs.tcl flow/report_port_clocks.tcl
	$(flow) clean_cts
	$(flow) do-cts

# Global routing, then detailed routing, Vt recovery and fill
route: $(results)/5_route.odb

$(results)/5_1_grt.odb: $(results)/4_cts.odb flow/repair_setup.tcl flow/layer_rc.tcl
	$(flow) clean_route
	$(flow) do-5_1_grt

$(results)/5_2_route.odb: $(results)/5_1_grt.odb
	$(flow) do-5_2_route

# Vt recovery and fill
$(results)/5_route.odb: $(results)/5_2_route.odb flow/vt_recovery.tcl flow/vt_session.tcl flow/vt_swap.tcl flow/extract.tcl
	$(flow) do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -h '^vt_recovery:' $(build)/logs/asap7/nlf/base/5_3_fillcell.log || true

# Vt recovery hook on bad swaps, on the routed database as it stands
.PHONY: vt_recovery_bad
vt_recovery_bad:
	@test -f $(results)/5_2_route.odb || { echo "vt_recovery_bad: no routed database $(results)/5_2_route.odb"; exit 1; }
	rm -rf $(build)/vt_recovery_bad
	VT_BAD_ODB=$(results)/5_2_route.odb VT_BAD_DIR=$(build)/vt_recovery_bad VT_BAD_HOOK=flow/vt_recovery.tcl \
		$(PNR_RUN) tests/vt_recovery/bad_swaps.tcl 2>&1 | grep 'vt_bad:'; \
		test "$$(grep -c '^vt_bad: PASS' $(build)/vt_recovery_bad/result.txt 2>/dev/null)" = 1

# Final database, GDS and netlist
final: $(build)/nlf_final.def $(build)/nlf_final.gds $(build)/nlf_final.v

$(results)/6_final.gds: $(results)/5_route.odb flow/final_timing.tcl flow/extract.tcl flow/report_port_clocks.tcl
	$(flow) clean_finish
	$(flow) do-finish
	$(flow) do-gds

$(build)/nlf_final.%: $(results)/6_final.gds
	cp $(results)/6_final.$* $@

# Worst setup and hold of each mode and corner on the final extraction, one corner a session
# TIMING_SPEF=$(results)/6_final.spef times the router's own extraction instead.
TIMING_SPEF ?= $(results)/6_final_rcx.spef
.PHONY: mode_timing
mode_timing: $(results)/6_final.gds flow/mode_timing.tcl
	for corner in slow fast; do for mode in func shift; do \
		$(flow) run RUN_SCRIPT=$(abspath flow/mode_timing.tcl) RUN_LOG_NAME_STEM=6_timing_$${mode}_$${corner} \
			CORNERS=$$corner TIMING_SDC=$(abspath constraints/nlf_$$mode.sdc) TIMING_SPEF=$(abspath $(TIMING_SPEF)) | grep '^mode_timing:' || exit 1; \
	done; done

# Floorplan and scan check on the placed design
check_floorplan: $(build)/nlf_placed.def
	PLACED_DEF=$< openroad -no_init -exit flow/check_floorplan.tcl

# Where the registers of each unit stand on the placed DEF, which it reads as it stands
.PHONY: units
units:
	python3 flow/unit_places.py $(build)/nlf_placed.def

# Final placement coloured by unit, from the final DEF as it stands
.PHONY: unit_picture
unit_picture:
	python3 flow/unit_picture.py $(FINAL_DEF) doc/$(level)_units.png $(addprefix --lef ,$(cell_lefs) $(macro_lefs)) \
		--title "$(level): placed cells by unit"

# Small copy of the layout picture for the documents
picture: $(build)/nlf_placed.def
	convert $(build)/nlf_placed.png -resize 640x -colors 16 doc/$(level)_placed.png

# Static drop map of a sign-off run, VDD left and VSS right, red at DROP_SCALE percent of the supply
# DROP_RUN names the run's folder, whose ir step wrote the voltage files. The map takes its die from FINAL_DEF.
.PHONY: drop_picture
DROP_RUN ?= build/signoff/$(level)
DROP_SCALE ?= 2.0

drop_picture:
	python3 flow/drop_picture.py $(DROP_RUN)/ir doc/$(level)_drop.png --def $(FINAL_DEF) --scale $(DROP_SCALE)

# Bump feed points and early static drop
# Both read the placed DEF as it stands and never rebuild it, so that a changed RTL does not start a
# new synthesis.
.PHONY: sources ir_early

sources:
	python3 flow/bumps.py $(build)/nlf_placed.def --toml signoff/$(level).sources.toml --vsrc $(build)/nlf_bumps \
		--command "$(sources_command)"

ir_early:
	python3 flow/bumps.py $(build)/nlf_placed.def --vsrc $(build)/nlf_bumps
	PROJECT_DIR=$(CURDIR) PLACED_DEF=$(build)/nlf_placed.def IR_VSRC=$(build)/nlf_bumps IR_REPORT=$(build)/ir_early.rpt \
		openroad -no_init -exit -threads $(NUM_CORES) flow/ir_early.tcl > $(build)/ir_early.log 2>&1 \
		|| { tail -20 $(build)/ir_early.log; exit 1; }
	@cat $(build)/ir_early.rpt

# Project checks: scan shift of the final netlist, four-state reset, equivalence
# None of them rebuilds its netlist, so that a check never starts the flow. The RTL checks read the RTL with the
# grade's defines, as synthesis does.
.PHONY: scan_shift reset_check equiv

checks := $(abspath $(grade_out)/checks)

# Final files that the checks and reports read, or another layout's
FINAL_DEF ?= $(build)/nlf_final.def
FINAL_NETLIST ?= $(build)/nlf_final.v
FINAL_SPEF ?= $(wildcard $(results)/6_final.spef)
SCAN_CHAINS ?= $(build)/nlf_scan_chains.txt

scan_shift:
	SIM_RUN="$(SIM_RUN)" NUM_CORES=$(NUM_CORES) python3 tests/scan_shift/run_scan_shift.py \
		--netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --build $(checks)/scan_shift

reset_check:
	SIM_RUN="$(SIM_RUN)" NUM_CORES=$(NUM_CORES) python3 tests/reset_check/run_reset_check.py \
		--netlist $(build)/synth/nlf.v --build $(checks)/reset_check --lanes $(lanes) \
		$(addprefix --define ,$(grade_defines))

equiv:
	$(EQUIV_RUN) --final $(FINAL_NETLIST) --synth $(build)/synth/nlf.v --hints $(build)/synth/hints \
		--build $(checks)/equiv $(addprefix --define ,$(grade_defines)) $(rtl_files)

# Input ports against the clock-gate enables of the synthesized netlist
# No input but the clocks may reach a gate's enable through logic in the same cycle, and only scan_en its test pin.
.PHONY: port_gate_check
PORT_GATE_NETLIST ?= $(build)/synth/nlf.v

port_gate_check:
	mkdir -p $(checks)
	python3 flow/port_gate_check.py --netlist $(PORT_GATE_NETLIST) --clock core_clk --clock cfg_clk --test-enable scan_en \
		$(addprefix --lib ,$(call corner_libs,SS)) --report $(checks)/port_gate_check.rpt

# Surviving mutants: open proofs and four-state runs by default, or SURVIVORS="--prove 13" and the like
# The sign-off draws the mutants of each grade on its own, so each grade has its own survivors and lemmas.
.PHONY: survivors
survivors_nlf := --prove-open 25 95 111 16 --fails-open 0 1 2 3 4 5 6 --simulate 13 --test workload --control
survivors_p8 := --prove-open 25 95 112 17 90 94 16 --fails-open 0 1 2 3 4 5 6 7 8 9 10 11 12
SURVIVORS ?= $(survivors_$(GRADE))

survivors:
	EQUIV_RUN="$(EQUIV_RUN)" SIM_RUN="$(SIM_RUN)" python3 tests/mutants/run_survivors.py --lanes $(lanes) \
		--build $(checks)/mutants --synth $(build)/synth/nlf.v --hints $(build)/synth/hints \
		$(addprefix --define ,$(grade_defines)) $(SURVIVORS)

# Vt mix, leakage and idle power of the final database
# Each reads the final files as they stand and never rebuilds them, so that a report never starts the flow.
.PHONY: vt_mix leakage idle_ratio

power := $(abspath $(grade_out)/power)
platform := $(FLOW_HOME)/platforms/asap7
cell_lefs := $(foreach vt,R L SL,$(platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
macro_lefs := $(foreach name,fakeram_256x64 fakeram_256x128,$(platform)/lef/$(name).lef)
typical_libs := $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(platform)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*))) \
	$(foreach name,fakeram_256x64 fakeram_256x128,$(platform)/lib/NLDM/$(name).lib)

vt_mix:
	mkdir -p $(power)
	python3 flow/vt_mix.py $(FINAL_DEF) $(addprefix --lef ,$(cell_lefs) $(macro_lefs)) --report $(power)/vt_mix.rpt

# Spare cell clusters of the final layout, each register's distance to the nearest full cluster, and the report in
# doc/. SPARE_REPORT can name another file, such as one in the build folder for another layout's DEF.
.PHONY: spare_report
spare_cells = $(shell sed -n 's/^export SPARE_CELLS = //p' flow/config.mk) TIELOx1
spare_command := make spare_report$(if $(filter p8,$(GRADE)), GRADE=p8)
SPARE_REPORT ?= doc/spares_$(level).rst

spare_report:
	python3 flow/spare_report.py $(FINAL_DEF) $(addprefix --lef ,$(cell_lefs) $(macro_lefs)) --cells "$(spare_cells)" \
		--design $(level) --command "$(spare_command)" --out $(SPARE_REPORT)

# Standard-cell leakage at TT and SS. The leakage at each corner must not exceed LEAKAGE_CEILING, in uW, which holds
# release 1.2's figures (runs r46 and r47). With LEAKAGE_REFERENCE set to another routed DEF (such as release
# 1.1's), it must also be at least LEAKAGE_REDUCTION percent below the reference's. The SRAM macros, fillers, decaps
# and taps are left out.
leakage_ceiling_nlf := TT:86.495 SS:714.989
leakage_ceiling_p8 := TT:135.784 SS:1080.196
LEAKAGE_CEILING ?= $(leakage_ceiling_$(GRADE))
LEAKAGE_REFERENCE ?=
LEAKAGE_REDUCTION ?= 30
leakage_libs = $(filter-out $(platform)/lib/NLDM/fakeram_%,$(call corner_libs,$(1)))

leakage:
	mkdir -p $(power)
	python3 flow/leakage.py $(FINAL_DEF) $(addprefix --lef ,$(cell_lefs) $(macro_lefs)) \
		$(foreach corner,TT SS,--libs $(corner) "$(call leakage_libs,$(corner))") \
		$(addprefix --ceiling ,$(LEAKAGE_CEILING)) \
		$(if $(LEAKAGE_REFERENCE),--reference-def $(LEAKAGE_REFERENCE) --min-reduction $(LEAKAGE_REDUCTION)) \
		--report $(power)/leakage.rpt

idle_ratio:
	mkdir -p $(power)
	python3 flow/idle_ratio.py --netlist $(FINAL_NETLIST) --spef "$(FINAL_SPEF)" --def $(FINAL_DEF) \
		--rc $(platform)/setRC.tcl --sdc $(func_sdc) $(addprefix --lib ,$(typical_libs)) \
		$(addprefix --lef ,$(platform)/lef/asap7_tech_1x_201209.lef $(cell_lefs) $(macro_lefs)) \
		--cell-models $(platform)/verilog/stdcell --sim "$(GATE_SIM)" --design $(design) --lanes $(lanes) \
		--build $(power) $(IDLE_RATIO_FLAGS)

# Hand-off views of the final database
# Like the reports above, the views read the final files as they stand and never rebuild them. Each timing view
# and each mode's constraints at each corner are written in a session of their own, with that corner alone loaded.
.PHONY: views views_abstract views_timing views_sdc views_copies views_rename_check views_power views_readback

views_out := $(abspath $(grade_out)/views)
view_corners := SS TT FF
view_modes := func shift
corner_libs = $(filter-out %_250407.lib.gz,$(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(platform)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) \
	$(foreach name,fakeram_256x64 fakeram_256x128,$(platform)/lib/NLDM/$(name).lib)
tech_lef := $(platform)/lef/asap7_tech_1x_201209.lef
FINAL_ODB ?= $(results)/6_final.odb

views: views_abstract views_timing views_sdc views_copies views_power
	@$(MAKE) --no-print-directory views_rename_check
	@echo "views: written to $(views_out)"

views_abstract:
	@test -f $(FINAL_ODB) || { echo "views: no final database $(FINAL_ODB), run make final"; exit 1; }
	mkdir -p $(views_out)/logs
	FINAL_ODB=$(FINAL_ODB) VIEWS_LEF=$(views_out)/$(block_name).lef VIEWS_CELL=$(block_name) $(PNR_RUN) flow/views_abstract.tcl \
		> $(views_out)/logs/abstract.log 2>&1 || { tail -20 $(views_out)/logs/abstract.log; exit 1; }
	@grep 'views_abstract:' $(views_out)/logs/abstract.log

# The timing views come from each mode's constraints less their driving cells. The shift mode's keep scan_en held at
# 1, and views_timing.tcl frees it only for the scan enable's own arcs.
shift_sdc := constraints/nlf_shift.sdc
view_name = $(block_name)_$(if $(filter shift,$(1)),shift_)$(2)

views_timing: views_abstract
	@test -f "$(FINAL_SPEF)" || { echo "views: no final SPEF in $(results)"; exit 1; }
	mkdir -p $(views_out)/timing
	grep -q '^set_driving_cell' $(func_sdc)
	grep -v '^set_driving_cell' $(func_sdc) > $(views_out)/timing/nlf_func_model.sdc
	grep -q '^set_case_analysis 1 \[get_ports scan_en\]' $(shift_sdc)
	grep -v '^set_driving_cell' $(shift_sdc) > $(views_out)/timing/nlf_shift_model.sdc
	$(foreach mode,$(view_modes),$(foreach corner,$(view_corners),\
		VIEWS_MODE=$(mode) VIEWS_CORNER=$(corner) VIEWS_LIBS="$(call corner_libs,$(corner))" VIEWS_CELL=$(block_name) \
		VIEWS_LIB=$(views_out)/$(call view_name,$(mode),$(corner)).lib FINAL_ODB=$(FINAL_ODB) FINAL_SPEF=$(FINAL_SPEF) \
		VIEWS_MODEL_SDC=$(views_out)/timing/nlf_$(mode)_model.sdc VIEWS_TIMER_SETUP=$(PNR_VIEWS_SETUP) \
		$(PNR_RUN) flow/views_timing.tcl > $(views_out)/logs/timing_$(mode)_$(corner).log 2>&1 \
		|| { tail -20 $(views_out)/logs/timing_$(mode)_$(corner).log; exit 1; }; \
		grep 'views_timing:' $(views_out)/logs/timing_$(mode)_$(corner).log;))

# Sign-off resolves each reference pin of the project SDC in an OpenROAD session of one mode and corner, so the
# hand-off constraints are resolved the same way.
views_sdc:
	mkdir -p $(views_out)/sdc/resolved $(views_out)/logs
	$(foreach mode,$(view_modes),$(foreach corner,$(view_corners),\
		VIEWS_LEFS="$(tech_lef) $(cell_lefs) $(macro_lefs)" VIEWS_LIBS="$(call corner_libs,$(corner))" \
		FINAL_DEF=$(FINAL_DEF) FINAL_SPEF=$(FINAL_SPEF) VIEWS_MODE_SDC=constraints/nlf_$(mode).sdc \
		VIEWS_RESOLVED_SDC=$(views_out)/sdc/resolved/nlf_$(mode)_$(corner).sdc \
		VIEWS_REFERENCES=$(views_out)/sdc/resolved/nlf_$(mode)_$(corner).references \
		openroad -no_init -exit -threads $(NUM_CORES) flow/views_sdc.tcl > $(views_out)/logs/sdc_$(mode)_$(corner).log 2>&1 \
		|| { tail -20 $(views_out)/logs/sdc_$(mode)_$(corner).log; exit 1; }; \
		python3 flow/views_sdc.py $(views_out)/sdc/resolved/nlf_$(mode)_$(corner).sdc \
			$(views_out)/sdc/resolved/nlf_$(mode)_$(corner).references --source constraints/nlf_$(mode).sdc \
			--corner $(corner) --design $(block_name) --out $(views_out)/sdc/$(block_name)_$(mode)_$(corner).sdc || exit 1;))

# GDS, netlist with its scan chains, and parasitics, with the top renamed to the views' cell
# ASAP7 has one set of extraction rules, so sign-off's three corners share the flow's one SPEF.
views_copies:
	mkdir -p $(views_out)
	python3 flow/views_rename.py gds $(build)/nlf_final.gds $(views_out)/$(block_name).gds --from nlf --to $(block_name)
	python3 flow/views_rename.py verilog $(FINAL_NETLIST) $(views_out)/$(block_name).v --from nlf --to $(block_name)
	cp $(build)/nlf_scan_chains.txt $(views_out)/$(block_name)_scan_chains.txt
	python3 flow/views_rename.py spef $(FINAL_SPEF) $(views_out)/$(block_name).spef --from nlf --to $(block_name)

# Abstract against the released one: size, pins, pin order and pin shapes must be equal, obstructions may differ
.PHONY: lef_compare
LEF_RELEASED ?= views/$(block_name).lef
LEF_NEW ?= $(views_out)/$(block_name).lef

lef_compare:
	python3 flow/lef_compare.py $(LEF_RELEASED) $(LEF_NEW)

# Renamed views against the signed-off files, which they must equal but for the top's name
views_rename_check:
	python3 flow/views_rename_check.py --from nlf --to $(block_name) \
		--gds $(build)/nlf_final.gds $(views_out)/$(block_name).gds \
		--netlist $(FINAL_NETLIST) $(views_out)/$(block_name).v --spef $(FINAL_SPEF) $(views_out)/$(block_name).spef \
		--lef $(views_out)/$(block_name).lef \
		$(foreach mode,$(view_modes),$(foreach corner,$(view_corners),--lib $(views_out)/$(call view_name,$(mode),$(corner)).lib))

views_power:
	$(MAKE) --no-print-directory vt_mix leakage idle_ratio
	mkdir -p $(views_out)/power
	cp $(power)/vt_mix.rpt $(power)/leakage.rpt $(power)/idle_ratio.rpt $(views_out)/power/

# Read-back of the views against the flat layout, at every corner; not part of CI
# Options of the read-back, such as READBACK_ARGS="--model-derate none"
READBACK_ARGS ?=

views_readback:
	python3 flow/views_readback.py --views $(views_out) --rtl rtl/nlf.sv --tech-lef $(tech_lef) \
		--lefs "$(tech_lef) $(cell_lefs) $(macro_lefs)" --def $(FINAL_DEF) --spef $(FINAL_SPEF) --sdc $(func_sdc) --shift-sdc $(shift_sdc) \
		$(foreach corner,$(view_corners),--libs $(corner) "$(call corner_libs,$(corner))") \
		--cell $(block_name) --openroad "openroad -no_init -exit -threads 1" --jobs $(NUM_CORES) --out $(views_out)/readback $(READBACK_ARGS)

# Hand-off SDCs against the project SDC, port by port, on the final netlist with its SPEF
# Each mode at each corner is timed twice, under each SDC, in sessions of their own. HANDOFF_SDC can name another
# folder of hand-off SDCs, such as an earlier release's, and HANDOFF_COMPARE_OUT the folder for the report.
.PHONY: views_sdc_compare
HANDOFF_SDC ?= $(views_out)/sdc
HANDOFF_COMPARE_OUT ?= $(views_out)/sdc_compare

views_sdc_compare:
	python3 flow/views_sdc_compare.py --handoff $(HANDOFF_SDC) --design $(block_name) \
		--handoff-netlist $(views_out)/$(block_name).v --handoff-spef $(views_out)/$(block_name).spef \
		$(foreach mode,$(view_modes),--project $(mode) constraints/nlf_$(mode).sdc) \
		$(foreach corner,$(view_corners),--libs $(corner) "$(call corner_libs,$(corner))") \
		--lefs "$(tech_lef) $(cell_lefs) $(macro_lefs)" --netlist $(FINAL_NETLIST) --spef $(FINAL_SPEF) \
		--openroad "openroad -no_init -exit -threads 1" --jobs $(NUM_CORES) --out $(abspath $(HANDOFF_COMPARE_OUT))

# Clock tree report and hold buffer census of the final database
# Both read the final files as they stand and never rebuild them. CLOCK_RESULTS and CLOCK_LOGS can name another
# run's results and logs, and CLOCK_OUT the folder for the two reports.
.PHONY: clock_report hold_buffers

CLOCK_RESULTS ?= $(results)
CLOCK_LOGS ?= $(build)/logs/asap7/nlf/base
CLOCK_OUT ?= $(build)/reports/asap7/nlf/base
clock_out := $(abspath $(CLOCK_OUT))
clock_run = $(flow) run RESULTS_DIR=$(abspath $(CLOCK_RESULTS)) HOLD_LOGS=$(abspath $(CLOCK_LOGS))

clock_report:
	mkdir -p $(clock_out)
	rm -f $(clock_out)/clock_report.rpt
	$(clock_run) RUN_SCRIPT=$(abspath flow/clock_report.tcl) RUN_LOG_NAME_STEM=6_clock_report \
		CLOCK_REPORT=$(clock_out)/clock_report.rpt > /dev/null \
		|| { tail -20 $(build)/logs/asap7/nlf/base/6_clock_report.log; exit 1; }
	@cat $(clock_out)/clock_report.rpt

hold_buffers:
	mkdir -p $(clock_out)
	rm -f $(clock_out)/hold_buffers.rpt
	$(clock_run) RUN_SCRIPT=$(abspath flow/hold_buffers.tcl) RUN_LOG_NAME_STEM=6_hold_buffers \
		HOLD_REPORT=$(clock_out)/hold_buffers.rpt > /dev/null \
		|| { tail -20 $(build)/logs/asap7/nlf/base/6_hold_buffers.log; exit 1; }
	@cat $(clock_out)/hold_buffers.rpt

# Worst setup and hold slack from each stream input, after the clock tree (PORT_PATHS_STAGE=4_cts) or at the end
.PHONY: port_paths
PORT_PATHS_STAGE ?= 6_final

port_paths:
	mkdir -p $(clock_out)
	rm -f $(clock_out)/port_paths_$(PORT_PATHS_STAGE).rpt
	$(clock_run) RUN_SCRIPT=$(abspath flow/port_paths.tcl) RUN_LOG_NAME_STEM=6_port_paths PORT_PATHS_STAGE=$(PORT_PATHS_STAGE) \
		PORT_PATHS_REPORT=$(clock_out)/port_paths_$(PORT_PATHS_STAGE).rpt > /dev/null \
		|| { tail -20 $(build)/logs/asap7/nlf/base/6_port_paths.log; exit 1; }
	@cat $(clock_out)/port_paths_$(PORT_PATHS_STAGE).rpt

# Picture of the global route's demand over the tracks
# It reads the global route and the placed DEF alone, so that the speed grade can be judged before any
# detailed route. The macros are fixed from the floorplan on, so the placed DEF draws them as the final one.
congestion_picture: $(build)/nlf_placed.def
	@test -f $(results)/5_1_grt.odb || { echo "congestion_picture: no global route $(results)/5_1_grt.odb"; exit 1; }
	GRT_ODB=$(results)/5_1_grt.odb SEGMENTS_FILE=$(build)/route_segments.txt $(PNR_RUN) flow/route_segments.tcl \
		> $(build)/route_segments.log 2>&1 || { tail -20 $(build)/route_segments.log; exit 1; }
	python3 flow/congestion_picture.py $< $(build)/route_segments.txt doc/$(level)_congestion.png \
		$(addprefix --lef ,$(macro_lefs)) --window $(tile_band)

# Global route, and global route again with a wider reserve on the vertical layers
# The second route keeps VERTICAL_RESERVE of the M3, M5 and M7 tracks free and reports the tile band's worst
# bin against what is left, so that the band's margin is judged before any detailed route.
.PHONY: groute groute_reserve
VERTICAL_RESERVE ?= 0.30
reserve_out := $(build)/reserve

groute: $(results)/5_1_grt.odb

groute_reserve: $(build)/nlf_placed.def
	@test -f $(results)/5_1_grt.odb || { echo "groute_reserve: no global route $(results)/5_1_grt.odb"; exit 1; }
	mkdir -p $(reserve_out)
	rm -f $(reserve_out)/congestion.rpt
	GRT_ODB=$(results)/5_1_grt.odb VERTICAL_RESERVE=$(VERTICAL_RESERVE) CONGESTION_REPORT=$(reserve_out)/congestion.rpt \
		SEGMENTS_FILE=$(reserve_out)/route_segments.txt $(PNR_RUN) flow/groute_reserve.tcl > $(reserve_out)/groute.log 2>&1 \
		|| { tail -20 $(reserve_out)/groute.log; exit 1; }
	@echo "groute_reserve: $$(cat $(reserve_out)/congestion.rpt 2>/dev/null | grep -c 'violation type') gcell edges over capacity"
	python3 flow/congestion_picture.py $< $(reserve_out)/route_segments.txt $(reserve_out)/congestion.png \
		$(addprefix --lef ,$(macro_lefs)) --vertical-adjustment $(VERTICAL_RESERVE) --window $(tile_band)

# Whole sign-off of the layout, then the project's own checks
# Every check runs, so that one report shows all that is open. The views are written first, because sign-off
# compares the committed ones with them, and their power reports hold the Vt mix, leakage and idle ratio checks.
# The spare report goes to the build folder, so that the committed one stays as it is.
# Sign-off options, such as SIGNOFF_ARGS=--record
SIGNOFF_ARGS ?=
project_checks := lef_compare views_rename_check views_sdc_compare views_readback port_gate_check port_buffer_check \
	spare_report scan_shift reset_check equiv
on_eco = FLOW_BUILD=$(eco_build)

signoff: final
	status=0; \
	$(MAKE) --no-print-directory views_abstract views_timing views_sdc views_copies || status=1; \
	signoff run signoff/$(level).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory views_power || status=1; \
	for check in $(project_checks); do \
		$(MAKE) --no-print-directory $$check SPARE_REPORT=$(checks)/spares_$(level).rst || status=1; done; \
	exit $$status

# The same for the ECO's layout, under the ECO's configuration
.PHONY: signoff_eco
signoff_eco: final
	$(MAKE) --no-print-directory eco
	status=0; \
	$(MAKE) --no-print-directory views_abstract views_timing views_sdc views_copies $(on_eco) || status=1; \
	signoff run signoff/$(level)_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory views_power $(on_eco) || status=1; \
	for check in $(project_checks); do \
		$(MAKE) --no-print-directory $$check $(on_eco) SPARE_REPORT=$(checks)/spares_$(level)_eco.rst || status=1; done; \
	exit $$status

# Tests
bench:
	NLF_BENCH_BUILD=$(grade_out)/tb/bench NLF_BENCH_DEFINES="$(grade_defines)" bash tests/run_bench.sh

lanes:
	bash tests/run_lanes.sh

idle_run:
	IDLE_RUN_BUILD=$(grade_out)/tests/idle_run IDLE_RUN_DEFINES="$(grade_defines)" bash tests/idle_run/run_idle_run.sh

# Register-port reset that cuts an open request, at P = 5, 8 and 10, and the same test on its bad input
.PHONY: csr_reset_cut csr_reset_cut_bad
csr_reset_cut:
	SIM_RUN="$(SIM_RUN)" CSR_RESET_CUT_BUILD=build/tests/csr_reset_cut bash tests/csr_reset_cut/run_csr_reset_cut.sh

csr_reset_cut_bad:
	SIM_RUN="$(SIM_RUN)" CSR_RESET_CUT_BUILD=build/tests/csr_reset_cut bash tests/csr_reset_cut/run_bad_input.sh

# Measurement runs for the figures of the interface document, a log for each case and lane count (run r56)
.PHONY: interface_figures
interface_figures:
	SIM_RUN="$(SIM_RUN)" INTERFACE_FIGURES_BUILD=build/tests/interface_figures bash tests/interface_figures/run_interface_figures.sh

test:
	bash tests/ci.sh

clean:
	rm -rf $(build)

# Pin map, keep-outs and clock arrival at each corner, for the integration notes
# Each corner is timed in a session of its own, because latencies mix when several corners share one. The SRAM
# Liberty is the typical view at every corner. corner_libs is defined with the views above.
.PHONY: integration
INTEGRATION_CORNERS ?= SS TT FF
integration_out := $(abspath $(grade_out)/integration)
corner_log = $(integration_out)/clock_$(1).log
corner_run = echo "integration: clock arrival at $(1)"; \
	CORNER=$(1) CORNER_LIBS="$(call corner_libs,$(1))" CORNER_NETLIST=$(FINAL_NETLIST) CORNER_SPEF="$(FINAL_SPEF)" \
	CORNER_SDC=$(func_sdc) sta -no_init -no_splash -threads 1 -exit flow/clock_corners.tcl > $(call corner_log,$(1)) 2>&1; \
	grep -q "^CLOCK CORNERS DONE" $(call corner_log,$(1)) || { tail -20 $(call corner_log,$(1)); exit 1; }; \
	sed -n '/^clock arrival/,$$p' $(call corner_log,$(1));

integration:
	mkdir -p $(integration_out)
	python3 flow/pin_table.py $(FINAL_DEF)
	@$(foreach corner,$(INTEGRATION_CORNERS),$(call corner_run,$(corner)))

# Digests of the final DEF, GDS and netlist, compared with another flow build when LAYOUT_REFERENCE names one
# The GDS digest leaves out its time stamps, which differ between runs of the same layout.
.PHONY: layout_digest
LAYOUT_REFERENCE ?=

layout_digest:
	python3 flow/layout_digest.py $(build) $(if $(LAYOUT_REFERENCE),--against $(abspath $(LAYOUT_REFERENCE)))

# Input port buffers of the final DEF, which it reads as it stands
# Every input but the clocks must drive exactly one buffer or inverter, at most PORT_BUFFER_DISTANCE um from its pin.
.PHONY: port_buffer_check
PORT_BUFFER_DISTANCE ?= 40

port_buffer_check:
	python3 flow/check_port_buffers.py $(FINAL_DEF) --sdc $(func_sdc) --distance $(PORT_BUFFER_DISTANCE) \
		$(addprefix --lib ,$(call corner_libs,SS))

# Input buffering of the placement step on the flow's own database before it, with scan_en's case analysis held
# and then removed, to show why scan_en was left without a port buffer
.PHONY: port_buffer_probe
port_buffer_probe:
	$(foreach free,0 1,PROBE_LIBS="$(call corner_libs,SS)" PROBE_ODB=$(results)/3_2_place_iop.odb PROBE_SDC=$(func_sdc) \
		PROBE_BUFFER=BUFx3_ASAP7_75t_SL PROBE_FREE=$(free) $(PNR_RUN) flow/port_buffer_probe.tcl 2>&1 | grep 'port_buffer_probe:';)

# ECO on the routed database of the released layout
# The start must equal the released layout, whose digests are committed in flow/frozen_GRADE.sha256. The ECO writes the database and SDC of the
# fill step into a flow folder of its own, and the flow's final report and GDS merge run there, so that every
# target that reads a flow folder takes FLOW_BUILD=$(grade_out)/eco.
.PHONY: eco eco_start
eco_build := $(abspath $(grade_out)/eco)
eco_results := $(eco_build)/results/asap7/nlf/base
eco_flow := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(flow_config)) \
	WORK_HOME=$(eco_build) NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$(build)/synth/nlf.v $(FLOW_TOOLS)
frozen_digests := flow/frozen_$(GRADE).sha256

# ECO settings: a fixed thread count, so that the ECO repeats exactly, timing targets in ps for the functional
# mode at every corner, and the slack thresholds of the Vt steps
ECO_THREADS := 4
ECO_SETUP_TARGET ?= 12
ECO_HOLD_TARGET ?= 5
ECO_VT_STEPS ?= 150 100 70 50 40 32 26 21 17
ECO_PORT_BUFFER ?= BUFx4f_ASAP7_75t_L
eco_fill := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

eco: $(eco_build)/nlf_final.def

$(eco_results)/6_1_fill.odb $(eco_build)/nlf_final.def: override NUM_CORES = $(ECO_THREADS)

eco_start:
	python3 flow/layout_digest.py $(build) --expect $(frozen_digests)

$(eco_results)/6_1_fill.odb: $(results)/6_final.odb $(results)/6_final.spef $(frozen_digests) flow/eco.tcl flow/vt_swap.tcl \
		$(PNR_VIEWS_SETUP) $(func_sdc)
	$(MAKE) --no-print-directory eco_start
	rm -rf $(eco_build)
	mkdir -p $(eco_results) $(eco_build)/eco $(eco_build)/logs/asap7/nlf/base
	ECO_LIBS_SS="$(call corner_libs,SS)" ECO_LIBS_TT="$(call corner_libs,TT)" ECO_LIBS_FF="$(call corner_libs,FF)" \
		ECO_START_ODB=$(results)/6_final.odb ECO_START_SPEF=$(results)/6_final.spef ECO_SDC=$(func_sdc) \
		ECO_TIMER_SETUP=$(PNR_VIEWS_SETUP) ECO_SET_RC=$(platform)/setRC.tcl ECO_RCX_RULES=$(platform)/rcx_patterns.rules \
		ECO_SIGNAL_LAYERS=M2-M7 ECO_CLOCK_LAYERS=M4-M7 ECO_LAYER_ADJUSTMENT=0.25 ECO_FILL_CELLS="$(eco_fill)" \
		ECO_SETUP_TARGET=$(ECO_SETUP_TARGET) ECO_HOLD_TARGET=$(ECO_HOLD_TARGET) ECO_VT_STEPS="$(ECO_VT_STEPS)" \
		ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_REPORT=$(eco_build)/eco/eco.rpt ECO_DRC_REPORT=$(eco_build)/eco/drc.rpt \
		ECO_OUT_ODB=$(eco_results)/6_1_fill.odb.tmp \
		$(PNR_RUN) flow/eco.tcl > $(eco_build)/eco/eco.log 2>&1 || { tail -30 $(eco_build)/eco/eco.log; exit 1; }
	@grep '^eco:' $(eco_build)/eco/eco.log
	cp $(results)/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(results)/6_final.sdc $(eco_results)/6_final.sdc
	mv $(eco_results)/6_1_fill.odb.tmp $@

$(eco_build)/nlf_final.def: $(eco_results)/6_1_fill.odb flow/report_port_clocks.tcl
	$(eco_flow) do-6_report do-gds
	cp $(eco_results)/6_final.def $(eco_build)/nlf_final.def
	cp $(eco_results)/6_final.gds $(eco_build)/nlf_final.gds
	cp $(eco_results)/6_final.v $(eco_build)/nlf_final.v
	cp -p $(build)/nlf_scan_chains.txt $(eco_build)/nlf_scan_chains.txt
	rm -rf $(eco_build)/synth
	cp -r $(build)/synth $(eco_build)/synth

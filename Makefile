# NLF build

include tools/tools.mk

build := $(abspath $(or $(FLOW_BUILD),build/flow))
results := $(build)/results/asap7/nlf/base
rtl_files := rtl/nlf_pkg.sv $(filter-out rtl/nlf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
func_sdc := constraints/nlf_func.sdc
flow := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/config.mk) \
	WORK_HOME=$(build) NUM_CORES=$(NUM_CORES) SYNTH_NETLIST_FILES=$(build)/synth/nlf.v $(FLOW_TOOLS)
picture = LAYOUT_DEF=$< LAYOUT_PNG=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -gui -exit flow/picture.tcl

.PHONY: synth floorplan place check_floorplan picture bench lanes test clean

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

$(results)/1_synth.odb: $(build)/synth/nlf.v flow/config.mk
	mkdir -p $(results)
	cp $(build)/synth/nlf.v $(results)/1_2_yosys.v
	cp $(func_sdc) $(results)/1_2_yosys.sdc
	$(flow) do-1_synth

# Floorplan, scan flops and power grid
$(results)/2_floorplan.odb: $(results)/1_synth.odb flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
	$(flow) clean_floorplan
	$(flow) do-floorplan

$(build)/nlf_floorplan.def: $(results)/2_floorplan.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_RUN) $(FLOW_HOME)/scripts/write_def.tcl

# Placement
$(results)/3_place.odb: $(results)/2_floorplan.odb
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

# Floorplan and scan check on the placed design
check_floorplan: $(build)/nlf_placed.def
	PLACED_DEF=$< openroad -no_init -exit flow/check_floorplan.tcl

# Small copy of the layout picture for the documents
picture: $(build)/nlf_placed.def
	convert $(build)/nlf_placed.png -resize 640x -colors 16 doc/nlf_placed.png

# Tests
bench:
	bash tests/run_bench.sh

lanes:
	bash tests/run_lanes.sh

test:
	bash tests/ci.sh

clean:
	rm -rf $(build)

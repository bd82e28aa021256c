# Calw-ME ECO 1: held extra-beat counts, on release 1.0's routed database

.PHONY: eco1 eco1-src eco1-synth eco1-gds eco1-reports eco1-bench picture-eco1

ECO1 := build/eco1
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_SCOPES := u_writer_n u_writer_n1 u_writer_n2 u_writer_n3 u_vector_band.u_writer
ECO1_SOURCES := $(RTL_SOURCES) $(RTL_LIST) design.json $(wildcard tb/*.sv tb/*.sh) $(ECO1_PATCHES) eco/eco1/source.sh

eco1-src: $(ECO1)/src/design.json
eco1-synth: $(ECO1)/synth/$(DESIGN).v
eco1: $(ECO1)/$(DESIGN).odb
eco1-gds: $(ECO1)/$(DESIGN).gds

STAMP_SOURCES_eco1_src := $(ECO1_SOURCES)
STAMP_SOURCES_eco1_synth := flow/synth.tcl $(SETTINGS)
STAMP_SOURCES_eco1_edit := eco/eco1/eco.tcl eco/eco1/cones.py flow/reroute.tcl $(SETTINGS) $(TIMING)
STAMP_SOURCES_eco1_route := eco/eco1/route.tcl eco/eco1/antenna.tcl eco/eco1/finish.tcl eco/eco1/fix.tcl eco/eco1/size.tcl eco/eco1/outputs.tcl eco/eco1/procs.tcl flow/trunks.tcl flow/reroute.tcl $(SETTINGS) $(TIMING)

# Patched copy of the RTL and testbench
$(ECO1)/src/design.json: build/stamps/eco1_src.sha256
	eco/eco1/source.sh $(ECO1)/src

# Synthesis of the patched copy, for equivalence and the cell count
$(ECO1)/synth/$(DESIGN).v: build/stamps/eco1_synth.sha256 $(ECO1)/src/design.json
	@mkdir -p $(ECO1)/synth
	SYNTH_OUT=$(ECO1)/synth RTL_LIST=$(ECO1)/src/files.f $(YOSYS) -c flow/synth.tcl 2>&1 | tee $(ECO1)/synth/synth.log | (grep -E '^synth:|ERROR' || true)
	@cat $(ECO1)/synth/cells.rpt

# Edit and place the change on the released database
$(ECO1)/$(DESIGN)_placed.odb: build/stamps/eco1_edit.sha256 $(ECO1)/synth/$(DESIGN).v build/final/$(DESIGN).odb build/mfg/rules.tcl
	python3 eco/eco1/cones.py build/final/$(DESIGN).v $(ECO1)/synth/$(DESIGN).v $(ECO1)/cones.tcl $(ECO1_SCOPES) 2>&1 | tee $(ECO1)/cones.log | (grep -v '^cones:  ' || true)
	$(OPENROAD) -no_init -exit eco/eco1/eco.tcl 2>&1 | tee $(ECO1)/eco.log | (grep -E '^(eco1|constraints)|ERROR|Error' | grep -v -E 'clocked from' || true)

# Route the changed nets, repair antennas in up to three sessions of their own, fill and extract,
# then take out the timing repair's buffer chains on the routed database, and size up the ECO's
# cells on paths that still miss setup on the extracted wires
$(ECO1)/$(DESIGN).odb: build/stamps/eco1_route.sha256 $(ECO1)/$(DESIGN)_placed.odb
	$(OPENROAD) -no_init -exit eco/eco1/route.tcl 2>&1 | tee $(ECO1)/route.log | (grep -E '^(eco1|trunks)|Number of violations|ERROR|Error' || true)
	for round in 1 2 3; do \
	  $(OPENROAD) -no_init -exit eco/eco1/antenna.tcl 2>&1 | tee $(ECO1)/antenna_$$round.log | (grep -E '^(eco1|trunks)|ERROR|Error' || true) || exit 1; \
	done
	$(OPENROAD) -no_init -exit eco/eco1/finish.tcl 2>&1 | tee $(ECO1)/finish.log | (grep -E '^(eco1|trunks|setup|hold)|ERROR|Error' || true)
	$(OPENROAD) -no_init -exit eco/eco1/fix.tcl 2>&1 | tee $(ECO1)/fix.log | (grep -E '^(eco1|trunks|setup|hold)|ERROR|Error' || true)
	$(OPENROAD) -no_init -exit eco/eco1/size.tcl 2>&1 | tee $(ECO1)/size.log | (grep -E '^(eco1|trunks|setup|hold)|ERROR|Error' || true)

# Stream out as the block's GDS is streamed
$(ECO1)/$(DESIGN).gds: $(ECO1)/$(DESIGN).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO1)/$(DESIGN).lyt --reference-dir $(ECO1) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(ECO1)/$(DESIGN).def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" -rd seal_file= \
	  -rd out_file=$(ECO1)/$(DESIGN).gds -rd tech_file=$(ECO1)/$(DESIGN).lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1)/gds.log | (grep -E 'ERROR|WARNING|Error' || true)
	@test -s $(ECO1)/$(DESIGN).gds && echo "gds: $(ECO1)/$(DESIGN).gds"

# Own checks on the ECO database
eco1-reports: $(ECO1)/$(DESIGN).odb
	CLOCK_DB=$(ECO1)/$(DESIGN).odb $(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl 2>&1 | tee $(ECO1)/clock_tree_report.log | (grep -E '^(PASS|FAIL|INFO|clock_tree_report)|ERROR|Error' || true)
	MFG_DB=$(ECO1)/$(DESIGN).odb MFG_REPORT=$(ECO1)/mfg_rules.rpt $(OPENROAD) -no_init -exit scripts/mfg_rules_report.tcl 2>&1 | tee $(ECO1)/mfg_rules_report.log | (grep -E '^(PASS|FAIL|mfg_rules_report)|ERROR|Error' || true)
	UTIL_DB=$(ECO1)/$(DESIGN).odb $(OPENROAD) -no_init -exit scripts/utilization_report.tcl 2>&1 | tee $(ECO1)/utilization_report.log | (grep -E '^(PASS|FAIL|INFO|utilization_report)|ERROR|Error' || true)

# Testbench runs on the patched copy
ECO1_RUNS ?=
eco1-bench: $(ECO1)/src/design.json
	TB_OUT=out $(ECO1)/src/tb/run.sh $(ECO1_RUNS)

# Layout picture of the ECO, from the image that its last step writes
picture-eco1: $(ECO1)/$(DESIGN).odb
	convert $(ECO1)/$(DESIGN).png -resize 1200x -colors 64 runs/$(DESIGN)_eco1.png
	@echo "picture-eco1: runs/$(DESIGN)_eco1.png from $(ECO1)/$(DESIGN).png"

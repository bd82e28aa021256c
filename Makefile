# Calw-ME implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
YOSYS ?= yosys
OPENROAD ?= openroad
RTL_LIST ?= rtl/files.f
export THREADS RTL_LIST
export QT_QPA_PLATFORM := offscreen

RTL_LISTED := $(shell sed -e 's|//.*||' -e 's|\#.*||' $(RTL_LIST) 2>/dev/null)
RTL_SOURCES := $(wildcard $(RTL_LISTED) $(addprefix $(dir $(RTL_LIST)),$(RTL_LISTED)))
SETTINGS := flow/settings.tcl
TIMING := flow/timing.tcl constraints/func.sdc
DESIGN := calw_me

.PHONY: synth floorplan mfg pdn place cts grt route final gds check-floorplan congestion flow-ci clean-flow

synth: build/synth/$(DESIGN).v
floorplan: build/floorplan/$(DESIGN).odb
mfg: build/mfg/rules.tcl
pdn: build/pdn/$(DESIGN).odb
place: build/place/$(DESIGN).odb
cts: build/cts/$(DESIGN).odb
grt: build/grt/$(DESIGN).odb
route: build/route/$(DESIGN).odb
final: build/final/$(DESIGN).odb
gds: build/final/$(DESIGN).gds

# Content stamps. A stage depends on its sources through a stamp that is rewritten only when
# their content changes, so that a fresh checkout, whose files all carry new dates, rebuilds
# nothing that the kept build folder already holds, and a changed source rebuilds its stage.
STAMP_SOURCES_synth := flow/synth.tcl $(SETTINGS) $(RTL_LIST) $(RTL_SOURCES)
STAMP_SOURCES_floorplan := flow/floorplan.tcl $(SETTINGS) $(TIMING)
STAMP_SOURCES_mfg := flow/mfg_rules.tcl $(SETTINGS)
STAMP_SOURCES_pdn := flow/pdn.tcl $(SETTINGS)
STAMP_SOURCES_place := flow/place.tcl flow/scan.tcl $(SETTINGS) $(TIMING)
STAMP_SOURCES_cts := flow/cts.tcl $(SETTINGS) $(TIMING)
STAMP_SOURCES_grt := flow/grt.tcl $(SETTINGS) $(TIMING)
STAMP_SOURCES_route := flow/route.tcl flow/trunk_route.tcl flow/trunk_repair.tcl flow/trunks.tcl flow/reroute.tcl flow/eco.tcl $(SETTINGS) $(TIMING)
STAMP_SOURCES_final := flow/final.tcl $(SETTINGS) $(TIMING)
.PHONY: FORCE
build/stamps/%.sha256: FORCE
	@mkdir -p build/stamps
	@sha256sum $(STAMP_SOURCES_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $* sources changed"; fi

# Synthesis
build/synth/$(DESIGN).v: build/stamps/synth.sha256
	@mkdir -p build/synth
	@echo "synth: $(RTL_LIST)"
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee build/synth/synth.log | (grep -E '^synth:|ERROR' || true)
	@cat build/synth/cells.rpt

# Floorplan, scan flops, macros, pins and tie cells
build/floorplan/$(DESIGN).odb: build/stamps/floorplan.sha256 build/synth/$(DESIGN).v
	@mkdir -p build/floorplan
	$(OPENROAD) -no_init -exit flow/floorplan.tcl 2>&1 | tee build/floorplan/floorplan.log | (grep -E '^(floorplan|constraints):|ERROR|Error' || true)

# Manufacturability rules from the kit and the floorplan
build/mfg/rules.tcl: build/stamps/mfg.sha256 build/floorplan/$(DESIGN).odb
	@mkdir -p build/mfg
	$(OPENROAD) -no_init -exit flow/mfg_rules.tcl 2>&1 | tee build/mfg/mfg_rules.log | (grep -E '^mfg_rules:|ERROR|Error' || true)

# Power grid
build/pdn/$(DESIGN).odb: build/stamps/pdn.sha256 build/mfg/rules.tcl build/floorplan/$(DESIGN).odb
	@mkdir -p build/pdn
	$(OPENROAD) -no_init -exit flow/pdn.tcl 2>&1 | tee build/pdn/pdn.log | (grep -E '^pdn:|PSM-0040|ERROR|Error' || true)

# Global and detailed placement
build/place/$(DESIGN).odb: build/stamps/place.sha256 build/mfg/rules.tcl build/pdn/$(DESIGN).odb
	@mkdir -p build/place
	$(OPENROAD) -no_init -exit flow/place.tcl 2>&1 | tee build/place/place.log | (grep -E '^(constraints|scan|setup|hold|utilization)|^Design area|GPL-1014|RSZ-003[4-8]|ERROR|Error' || true)

# Clock trees, then setup and hold repair at both corners
build/cts/$(DESIGN).odb: build/stamps/cts.sha256 build/mfg/rules.tcl build/place/$(DESIGN).odb
	@mkdir -p build/cts
	$(OPENROAD) -no_init -exit flow/cts.tcl 2>&1 | tee build/cts/cts.log | (grep -E '^(constraints|cts|setup|hold|utilization)|CTS-00(37|98)|RSZ-00(3[4-8]|4[0-9]|6[0-9])|ERROR|Error' || true)

# Global route and antenna repair
build/grt/$(DESIGN).odb: build/stamps/grt.sha256 build/mfg/rules.tcl build/cts/$(DESIGN).odb
	@mkdir -p build/grt
	$(OPENROAD) -no_init -exit flow/grt.tcl 2>&1 | tee build/grt/grt.log | (grep -E '^(constraints|setup|hold|utilization)|GRT-0(096|097|101|103|115|118)|^Total|ANT-|ERROR|Error' || true)

# Detailed route
build/route/$(DESIGN).odb: build/stamps/route.sha256 build/grt/$(DESIGN).odb
	@mkdir -p build/route
	$(OPENROAD) -no_init -exit flow/route.tcl 2>&1 | tee build/route/route.log | (grep -E '^(constraints|route|eco|trunks):|DRT-0(195|198|199)|^\[INFO DRT-0267|Number of violations|ANT-|ERROR|Error' || true)

# Fill, final database, netlist and extracted timing
build/final/$(DESIGN).odb: build/stamps/final.sha256 build/route/$(DESIGN).odb
	@mkdir -p build/final
	$(OPENROAD) -no_init -exit flow/final.tcl 2>&1 | tee build/final/final.log | (grep -E '^(constraints|setup|hold)|ERROR|Error' || true)

# Stream out with the platform's layer map, from the DEF's own folder so that the LEF paths resolve.
# The kit's SRAM GDS holds its BITKIT cells empty, so those are allowed to stay empty.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS := RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
build/final/$(DESIGN).gds: build/final/$(DESIGN).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output build/final/$(DESIGN).lyt --reference-dir build/final --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAMS:%=$(SRAM_DIR)/lef/%.lef)
	GDS_ALLOW_EMPTY='RM_IHPSG13_1P_BITKIT_.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=build/final/$(DESIGN).def \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)" -rd seal_file= \
	  -rd out_file=build/final/$(DESIGN).gds -rd tech_file=build/final/$(DESIGN).lyt \
	  -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee build/final/gds.log | (grep -E 'ERROR|WARNING|Error' || true)
	@test -s build/final/$(DESIGN).gds && echo "gds: build/final/$(DESIGN).gds"

# Floorplan and scan targets on the placed design
check-floorplan: build/place/$(DESIGN).odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee build/place/check_floorplan.log | (grep -E '^(PASS|FAIL|SKIP|check_floorplan)|ERROR|Error' || true)

# Global route estimate of congestion, outside CI
congestion: build/place/$(DESIGN).odb
	$(OPENROAD) -no_init -exit flow/congestion.tcl 2>&1 | tee build/place/congestion.log | (grep -E '^(setup)|GRT-0096|^Metal|^Total|ERROR|Error' || true)

# Continuous integration: through global placement and its checks
flow-ci: place check-floorplan

clean-flow:
	rm -rf build/synth build/floorplan build/mfg build/pdn build/place build/cts build/grt build/route build/final

# Verification targets
include $(wildcard mk/*.mk)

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

.PHONY: synth floorplan mfg pdn place check-floorplan congestion flow-ci clean-flow

synth: build/synth/$(DESIGN).v
floorplan: build/floorplan/$(DESIGN).odb
mfg: build/mfg/rules.tcl
pdn: build/pdn/$(DESIGN).odb
place: build/place/$(DESIGN).odb

# Synthesis
build/synth/$(DESIGN).v: flow/synth.tcl $(SETTINGS) $(RTL_LIST) $(RTL_SOURCES)
	@mkdir -p build/synth
	@echo "synth: $(RTL_LIST)"
	$(YOSYS) -c flow/synth.tcl 2>&1 | tee build/synth/synth.log | (grep -E '^synth:|ERROR' || true)
	@cat build/synth/cells.rpt

# Floorplan, scan flops, macros, pins and tie cells
build/floorplan/$(DESIGN).odb: flow/floorplan.tcl $(SETTINGS) $(TIMING) build/synth/$(DESIGN).v
	@mkdir -p build/floorplan
	$(OPENROAD) -no_init -exit flow/floorplan.tcl 2>&1 | tee build/floorplan/floorplan.log | (grep -E '^(floorplan|constraints):|ERROR|Error' || true)

# Manufacturability rules from the kit and the floorplan
build/mfg/rules.tcl: flow/mfg_rules.tcl $(SETTINGS) build/floorplan/$(DESIGN).odb
	@mkdir -p build/mfg
	$(OPENROAD) -no_init -exit flow/mfg_rules.tcl 2>&1 | tee build/mfg/mfg_rules.log | (grep -E '^mfg_rules:|ERROR|Error' || true)

# Power grid
build/pdn/$(DESIGN).odb: flow/pdn.tcl $(SETTINGS) build/mfg/rules.tcl build/floorplan/$(DESIGN).odb
	@mkdir -p build/pdn
	$(OPENROAD) -no_init -exit flow/pdn.tcl 2>&1 | tee build/pdn/pdn.log | (grep -E '^pdn:|PSM-0040|ERROR|Error' || true)

# Global and detailed placement
build/place/$(DESIGN).odb: flow/place.tcl $(SETTINGS) $(TIMING) build/mfg/rules.tcl build/pdn/$(DESIGN).odb
	@mkdir -p build/place
	$(OPENROAD) -no_init -exit flow/place.tcl 2>&1 | tee build/place/place.log | (grep -E '^(constraints|setup|hold|utilization)|^Design area|GPL-1014|RSZ-003[4-8]|ERROR|Error' || true)

# Floorplan and scan targets on the placed design
check-floorplan: build/place/$(DESIGN).odb
	$(OPENROAD) -no_init -exit scripts/check_floorplan.tcl 2>&1 | tee build/place/check_floorplan.log | (grep -E '^(PASS|FAIL|SKIP|check_floorplan)|ERROR|Error' || true)

# Global route estimate of congestion, outside CI
congestion: build/place/$(DESIGN).odb
	$(OPENROAD) -no_init -exit flow/congestion.tcl 2>&1 | tee build/place/congestion.log | (grep -E '^(setup)|GRT-0096|^Metal|^Total|ERROR|Error' || true)

# Continuous integration: through global placement and its checks
flow-ci: place check-floorplan

clean-flow:
	rm -rf build/synth build/floorplan build/mfg build/pdn build/place

# Verification targets
include $(wildcard mk/*.mk)

# Calw-ME hand-off views

.PHONY: handoff check-views check-views-fault pin-table scan-enable-report

PYTHON_EXE ?= python3
HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_SPEF := $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.spef)
HANDOFF_VIEWS := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_sim.v \
  $(HANDOFF_SPEF) $(HANDOFF_CORNERS:%=$(HANDOFF)/$(DESIGN)_%.lib) $(HANDOFF_MODES:%=$(HANDOFF)/$(DESIGN)_%.sdc) \
  $(HANDOFF)/$(DESIGN).mfg.rpt

# Every view, the view check, and a list of the files with their checksums
handoff: $(HANDOFF_VIEWS)
	@echo "handoff: check-views"
	@$(REPORT_MAKE) --no-print-directory check-views
	@cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_VIEWS)) $(DESIGN).mfg.log > MANIFEST.sha256
	@ls -l $(HANDOFF_VIEWS) | awk '{printf "handoff: %12d  %s\n", $$5, $$9}'
	@echo "handoff: manufacturability rules: $$(tail -1 $(HANDOFF)/$(DESIGN).mfg.log)"

# GDS as sign-off reads it
$(HANDOFF)/$(DESIGN).gds: build/final/$(DESIGN).gds flow/handoff/gds.py
	@mkdir -p $(HANDOFF)/logs
	$(PYTHON_EXE) flow/handoff/gds.py 2>&1 | tee $(HANDOFF)/logs/gds.log

# LEF abstract
$(HANDOFF)/$(DESIGN).lef: build/final/$(DESIGN).odb build/mfg/rules.tcl flow/handoff/lef.tcl
	@mkdir -p $(HANDOFF)/logs
	$(OPENROAD) -no_init -exit flow/handoff/lef.tcl 2>&1 | tee $(HANDOFF)/logs/lef.log | (grep -E '^handoff_lef|ERROR|Error' || true)

# Layout netlist and simulation netlist
$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_sim.v &: build/final/$(DESIGN).odb build/final/$(DESIGN).v flow/handoff/netlist.tcl
	@mkdir -p $(HANDOFF)/logs
	$(OPENROAD) -no_init -exit flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF)/logs/netlist.log | (grep -E '^handoff_netlist|ERROR|Error' || true)
	@touch $(HANDOFF)/$(DESIGN).v

# SPEF at every corner, from one extraction
$(HANDOFF_SPEF) &: build/final/$(DESIGN).odb flow/handoff/spef.tcl flow/timing.tcl
	@mkdir -p $(HANDOFF)/logs
	$(OPENROAD) -no_init -exit flow/handoff/spef.tcl 2>&1 | tee $(HANDOFF)/logs/spef.log | (grep -E '^handoff_spef|ERROR|Error' || true)

# Plain SDC of each mode
$(HANDOFF)/$(DESIGN)_%.sdc: constraints/%.sdc build/final/$(DESIGN).odb flow/handoff/sdc.tcl
	@mkdir -p $(HANDOFF)/logs
	MODE=$* $(OPENROAD) -no_init -exit flow/handoff/sdc.tcl 2>&1 | tee $(HANDOFF)/logs/sdc_$*.log | (grep -E '^(handoff_sdc|constraints)|ERROR|Error' || true)

# Timing model of each corner, each in a session of its own
$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN)_%.spef $(HANDOFF)/$(DESIGN)_func.sdc build/final/$(DESIGN).odb flow/handoff/liberty.tcl
	@mkdir -p $(HANDOFF)/logs
	CORNER=$* $(OPENROAD) -no_init -exit flow/handoff/liberty.tcl 2>&1 | tee $(HANDOFF)/logs/liberty_$*.log | (grep -E '^handoff_liberty|ERROR|Error' || true)

# Manufacturability-rule report of the final database. Its verdict is kept and printed, and a
# failing rule does not stop the hand-off, but a report that did not run does.
$(HANDOFF)/$(DESIGN).mfg.rpt: build/final/$(DESIGN).odb build/mfg/rules.tcl scripts/mfg_rules_report.tcl
	@mkdir -p $(HANDOFF)
	MFG_DB=build/final/$(DESIGN).odb MFG_REPORT=$@ $(OPENROAD) -no_init -exit scripts/mfg_rules_report.tcl > $(HANDOFF)/$(DESIGN).mfg.log 2>&1 || true
	@grep -E '^(PASS|FAIL|mfg_rules_report)' $(HANDOFF)/$(DESIGN).mfg.log
	@grep -q '^mfg_rules_report: violations listed in' $(HANDOFF)/$(DESIGN).mfg.log || \
	  { echo "handoff: the manufacturability-rule report did not run, see $(HANDOFF)/$(DESIGN).mfg.log"; rm -f $@; exit 1; }

# Views against the final database; VIEWS names another folder of views
check-views:
	@mkdir -p $(HANDOFF)/logs
	$(OPENROAD) -no_init -exit scripts/check_views.tcl 2>&1 | tee $(HANDOFF)/logs/check_views.log | (grep -E '^(PASS|FAIL|INFO|check_views)|ERROR|Error' || true)

# The view check fails on a LEF that lacks a pin
check-views-fault:
	tests/faults/lef_pin_dropped.sh
	@if VIEWS=build/handoff_fault $(OPENROAD) -no_init -exit scripts/check_views.tcl > build/handoff_fault/check_views.log 2>&1; then \
	  echo "check-views-fault: the check passed on the damaged LEF"; exit 1; fi
	@grep -E '^(FAIL|check_views)' build/handoff_fault/check_views.log
	@grep -q '^FAIL  lef_pins ' build/handoff_fault/check_views.log
	@echo "check-views-fault: the check failed on the damaged LEF, as it must"

# Pin table of the integration guide, from the LEF
pin-table: $(HANDOFF)/$(DESIGN).lef
	python3 scripts/pin_table.py $(HANDOFF)/$(DESIGN).lef doc/integration_pins.rst

# Arrival of scan_en at the scan flops and clock gates, shift mode at the slow corner
scan-enable-report: $(HANDOFF)/$(DESIGN)_shift.sdc
	@mkdir -p $(HANDOFF)/logs
	$(OPENROAD) -no_init -exit scripts/scan_enable_arrival.tcl 2>&1 | tee $(HANDOFF)/logs/scan_enable_arrival.log | (grep -E '^scan_enable_arrival|ERROR|Error' || true)

# Calw-ME hand-off views

PYTHON_EXE ?= python3
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

# The release from the final database
HANDOFF_DB := build/final/$(DESIGN).odb
HANDOFF_GDS := build/final/$(DESIGN).gds
HANDOFF_NETLIST := build/final/$(DESIGN).v
HANDOFF_SPEF := build/final/$(DESIGN)
HANDOFF_OUT := build/handoff

# Views of one release: name, database, GDS, netlist, SPEF prefix, views folder.
# The SPEF prefix is the name up to the corner, so build/final/calw_me reads build/final/calw_me_slow.spef.
define handoff_views
handoff_files_$(1) := $(6)/$(DESIGN).gds $(6)/$(DESIGN).lef $(6)/$(DESIGN).v $(6)/$(DESIGN)_sim.v \
  $(HANDOFF_CORNERS:%=$(6)/$(DESIGN)_%.spef) $(HANDOFF_CORNERS:%=$(6)/$(DESIGN)_%.lib) \
  $(HANDOFF_MODES:%=$(6)/$(DESIGN)_%.sdc) $(6)/$(DESIGN).mfg.rpt

.PHONY: handoff-$(1) check-views-$(1) check-views-fault-$(1) pin-table-$(1) scan-enable-report-$(1)

# The netlist and SPEF have no rule of their own, since the step that writes the database writes
# them too. Order them after it, so that make -n and a parallel make find them.
$(4) $(5)_slow.spef $(5)_fast.spef: | $(2)

# Every view, the view check, and a list of the files with their checksums
handoff-$(1): $$(handoff_files_$(1))
	@echo "handoff-$(1): check-views-$(1)"
	@$$(REPORT_MAKE) --no-print-directory check-views-$(1)
	@cd $(6) && sha256sum $$(notdir $$(handoff_files_$(1))) $(DESIGN).mfg.log > MANIFEST.sha256
	@ls -l $$(handoff_files_$(1)) | awk '{printf "handoff-$(1): %12d  %s\n", $$$$5, $$$$9}'
	@echo "handoff-$(1): manufacturability rules: $$$$(tail -1 $(6)/$(DESIGN).mfg.log)"

# GDS as sign-off reads it
$(6)/$(DESIGN).gds: $(3) flow/handoff/gds.py
	@mkdir -p $(6)/logs
	HANDOFF_GDS=$(3) HANDOFF_OUT=$(6) $$(PYTHON_EXE) flow/handoff/gds.py 2>&1 | tee $(6)/logs/gds.log

# LEF abstract
$(6)/$(DESIGN).lef: $(2) build/mfg/rules.tcl flow/handoff/lef.tcl
	@mkdir -p $(6)/logs
	HANDOFF_DB=$(2) HANDOFF_OUT=$(6) $$(OPENROAD) -no_init -exit flow/handoff/lef.tcl 2>&1 | tee $(6)/logs/lef.log | (grep -E '^handoff_lef|ERROR|Error' || true)

# Layout netlist and simulation netlist
$(6)/$(DESIGN).v $(6)/$(DESIGN)_sim.v &: $(2) $(4) flow/handoff/netlist.tcl
	@mkdir -p $(6)/logs
	HANDOFF_DB=$(2) HANDOFF_NETLIST=$(4) HANDOFF_OUT=$(6) $$(OPENROAD) -no_init -exit flow/handoff/netlist.tcl 2>&1 | tee $(6)/logs/netlist.log | (grep -E '^handoff_netlist|ERROR|Error' || true)
	@touch $(6)/$(DESIGN).v

# SPEF at every corner, from one extraction
$(HANDOFF_CORNERS:%=$(6)/$(DESIGN)_%.spef) &: $(2) flow/handoff/spef.tcl flow/timing.tcl
	@mkdir -p $(6)/logs
	HANDOFF_DB=$(2) HANDOFF_OUT=$(6) $$(OPENROAD) -no_init -exit flow/handoff/spef.tcl 2>&1 | tee $(6)/logs/spef.log | (grep -E '^handoff_spef|ERROR|Error' || true)

# Plain SDC of each mode
$(6)/$(DESIGN)_%.sdc: constraints/%.sdc $(2) $(5)_slow.spef $(5)_fast.spef flow/handoff/sdc.tcl
	@mkdir -p $(6)/logs
	MODE=$$* HANDOFF_DB=$(2) HANDOFF_SPEF=$(5) HANDOFF_OUT=$(6) $$(OPENROAD) -no_init -exit flow/handoff/sdc.tcl 2>&1 | tee $(6)/logs/sdc_$$*.log | (grep -E '^(handoff_sdc|constraints)|ERROR|Error' || true)

# Timing model of each corner, each in a session of its own
$(6)/$(DESIGN)_%.lib: $(6)/$(DESIGN)_%.spef $(6)/$(DESIGN)_func.sdc $(2) flow/handoff/liberty.tcl
	@mkdir -p $(6)/logs
	CORNER=$$* HANDOFF_DB=$(2) HANDOFF_OUT=$(6) $$(OPENROAD) -no_init -exit flow/handoff/liberty.tcl 2>&1 | tee $(6)/logs/liberty_$$*.log | (grep -E '^handoff_liberty|ERROR|Error' || true)

# Manufacturability-rule report of the database. Its verdict is kept and printed, and a failing
# rule does not stop the hand-off, but a report that did not run does.
$(6)/$(DESIGN).mfg.rpt: $(2) build/mfg/rules.tcl scripts/mfg_rules_report.tcl
	@mkdir -p $(6)
	MFG_DB=$(2) MFG_REPORT=$$@ $$(OPENROAD) -no_init -exit scripts/mfg_rules_report.tcl > $(6)/$(DESIGN).mfg.log 2>&1 || true
	@grep -E '^(PASS|FAIL|mfg_rules_report)' $(6)/$(DESIGN).mfg.log
	@grep -q '^mfg_rules_report: violations listed in' $(6)/$(DESIGN).mfg.log || \
	  { echo "handoff-$(1): the manufacturability-rule report did not run, see $(6)/$(DESIGN).mfg.log"; rm -f $$@; exit 1; }

# Views against their database
check-views-$(1):
	@mkdir -p $(6)/logs
	HANDOFF_DB=$(2) HANDOFF_SPEF=$(5) HANDOFF_OUT=$(6) $$(OPENROAD) -no_init -exit scripts/check_views.tcl 2>&1 | tee $(6)/logs/check_views.log | (grep -E '^(PASS|FAIL|INFO|check_views)|ERROR|Error' || true)

# The view check fails on a LEF that lacks a pin
check-views-fault-$(1):
	HANDOFF_OUT=$(6) tests/faults/lef_pin_dropped.sh
	@if HANDOFF_DB=$(2) HANDOFF_SPEF=$(5) HANDOFF_OUT=$(6)_fault $$(OPENROAD) -no_init -exit scripts/check_views.tcl > $(6)_fault/check_views.log 2>&1; then \
	  echo "check-views-fault-$(1): the check passed on the damaged LEF"; exit 1; fi
	@grep -E '^(FAIL|check_views)' $(6)_fault/check_views.log
	@grep -q '^FAIL  lef_pins ' $(6)_fault/check_views.log
	@echo "check-views-fault-$(1): the check failed on the damaged LEF, as it must"

# Pin table of the integration guide, from the LEF
pin-table-$(1): $(6)/$(DESIGN).lef
	python3 scripts/pin_table.py $(6)/$(DESIGN).lef doc/integration_pins.rst

# Arrival of scan_en at the scan flops and clock gates, shift mode at the slow corner
scan-enable-report-$(1): $(6)/$(DESIGN)_shift.sdc
	@mkdir -p $(6)/logs
	HANDOFF_DB=$(2) HANDOFF_SPEF=$(5) HANDOFF_OUT=$(6) $$(OPENROAD) -no_init -exit scripts/scan_enable_arrival.tcl 2>&1 | tee $(6)/logs/scan_enable_arrival.log | (grep -E '^scan_enable_arrival|ERROR|Error' || true)
endef

$(eval $(call handoff_views,block,$(HANDOFF_DB),$(HANDOFF_GDS),$(HANDOFF_NETLIST),$(HANDOFF_SPEF),$(HANDOFF_OUT)))

.PHONY: handoff check-views check-views-fault pin-table scan-enable-report
handoff: handoff-block
check-views: check-views-block
check-views-fault: check-views-fault-block
pin-table: pin-table-block
scan-enable-report: scan-enable-report-block

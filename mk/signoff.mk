# Calw-ME sign-off targets

.PHONY: clock-report mfg-report utilization-report reports signoff picture-routed congestion-map

# Clock insertion delay and skew with the macro clock pins
clock-report: build/final/$(DESIGN).odb
	CLOCK_DB=build/final/$(DESIGN).odb $(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl 2>&1 | tee build/final/clock_tree_report.log | (grep -E '^(PASS|FAIL|INFO|clock_tree_report)|ERROR|Error' || true)

# Manufacturability-rule violations on the routed database
mfg-report: build/final/$(DESIGN).odb
	MFG_DB=build/final/$(DESIGN).odb $(OPENROAD) -no_init -exit scripts/mfg_rules_report.tcl 2>&1 | tee build/final/mfg_rules_report.log | (grep -E '^(PASS|FAIL|mfg_rules_report)|ERROR|Error' || true)

# Utilization of the final database
utilization-report: build/final/$(DESIGN).odb
	UTIL_DB=build/final/$(DESIGN).odb $(OPENROAD) -no_init -exit scripts/utilization_report.tcl 2>&1 | tee build/final/utilization_report.log | (grep -E '^(PASS|FAIL|INFO|utilization_report)|ERROR|Error' || true)

reports: clock-report mfg-report utilization-report

# Full sign-off: the block to GDS, its hand-off views with their check, signoff run, and the
# project's own checks on the final database. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
# The recipe calls make through REPORT_MAKE, not $(MAKE), because make -n runs every recipe
# line that names $(MAKE), and would start the whole sign-off run.
SIGNOFF_FLAGS ?=
REPORT_MAKE := $(MAKE)
signoff:
	REPORT_MAKE="$(REPORT_MAKE)" SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" scripts/signoff.sh

# Layout picture of the routed block, from the final stage's image
picture-routed: build/final/$(DESIGN).odb
	convert build/final/$(DESIGN).png -resize 1200x -colors 64 runs/$(DESIGN)_routed.png
	@echo "picture-routed: runs/$(DESIGN)_routed.png from build/final/$(DESIGN).png"

# Congestion map of the global route, from the GUI's heat map
congestion-map: build/grt/$(DESIGN).odb
	$(OPENROAD) -gui -no_init flow/congestion_map.tcl 2>&1 | tee build/grt/congestion_map.log | (grep -E '^congestion_map|ERROR|Error' || true)
	python3 scripts/congestion_map.py build/grt/congestion_map.csv build/grt/congestion_map.ppm
	convert build/grt/congestion_map.ppm -scale 200% runs/$(DESIGN)_congestion.png
	@echo "congestion-map: runs/$(DESIGN)_congestion.png from build/grt/congestion_map.csv"

# Calw-ME verification targets

SIGNOFF ?= signoff
SIGNOFF_CONFIG := signoff/calw_me.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci rtl-list-check model-test cases-check xcheck recursion formal unit bench scan-shift early

# Model self-checks
model-test:
	python3 model/test_model.py

# Generated cases equal their generator's output
cases-check:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	@echo "cases-check: tests/cases equals the generator's output"

# Four-state reset check in Icarus
xcheck:
	scripts/xcheck.sh

# Recursion bound from the workload run
recursion:
	scripts/recursion.sh

# Equivalence proofs of the mutation survivors
formal:
	scripts/formal_mutants.sh

# Unit tests that catch mutation survivors, each also run on its mutant
unit:
	tests/unit/line_pointer/run.sh

# Sign-off function checks on the RTL
bench:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(THREADS) --out build/signoff/ci

# Shift every scan chain of the placed netlist
scan-shift: build/place/$(DESIGN).odb
	scripts/scan_shift.sh

# Sign-off's early checks on the placed database
early: build/place/$(DESIGN).odb
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early build/place/$(DESIGN).odb -j $(THREADS) --out build/signoff/early

# Continuous integration
ci: rtl-list-check model-test cases-check xcheck recursion formal unit bench flow-ci scan-shift early
	@echo "ci: every check passed"

# The flow's file list equals the design's
rtl-list-check:
	python3 -c "import json, sys; listed = json.load(open('design.json'))['files']; flow = open('rtl/files.f').read().split(); sys.exit(0 if listed == flow else 'rtl/files.f differs from design.json')"
	@echo "rtl-list-check: rtl/files.f equals design.json"

# Layout picture for the README, from the placement stage's image
picture: build/place/$(DESIGN).odb
	convert build/place/$(DESIGN).png -resize 1200x -colors 64 runs/$(DESIGN)_placed.png
	@echo "picture: runs/$(DESIGN)_placed.png from build/place/$(DESIGN).png"

# IQ crosspoint: simulation, implementation and sign-off

SIGNOFF_CONFIG := signoff/iq_crosspoint.toml
SIGNOFF_JOBS   ?= 4

include flow/flow.mk

.PHONY: bench function early check-floorplan scan-shift check signoff

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out build/signoff/function

# PLACED DESIGN
early: $(OUTLINE_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -D outline=$(OUTLINE) -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early-$(OUTLINE)

check-floorplan: $(OUTLINE_DIR)/4_place.odb
	$(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

scan-shift: $(OUTLINE_DIR)/4_place.odb
	sh scripts/scan_shift.sh $< $(OUTLINE_DIR)/reports/scan_chains.txt $(OUTLINE_DIR)/scan_shift

# CI
check:
	sh scripts/run_checks.sh

# IQ crosspoint: simulation, implementation and sign-off

SIGNOFF_CONFIG := signoff/iq_crosspoint.toml
SIGNOFF_JOBS   ?= 4

include flow/flow.mk

.PHONY: bench function early check-floorplan scan-shift reset-unknowns latency cases check signoff

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/function

# PLACED DESIGN
early: $(OUTLINE_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -D outline=$(OUTLINE) -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early-$(OUTLINE)

check-floorplan: $(OUTLINE_DIR)/4_place.odb
	$(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

scan-shift: $(OUTLINE_DIR)/4_place.odb
	sh scripts/scan_shift.sh $< $(OUTLINE_DIR)/reports/scan_chains.txt $(OUTLINE_DIR)/scan_shift

# RTL CHECKS
reset-unknowns:
	sh scripts/rtl_checks.sh UNKNOWN rtl build/rtl_checks/unknown

latency:
	sh scripts/rtl_checks.sh LATENCY rtl build/rtl_checks/latency

# FAILING CASES
# Each of the project's own checks on faulty inputs, which it must fail. The
# scan case starts from the placed base design (make place).
cases:
	sh tests/cases/scan_shift_bad.sh
	sh tests/cases/rtl_checks_bad.sh

# CI
check:
	sh scripts/run_checks.sh

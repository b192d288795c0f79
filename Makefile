# IQ crosspoint: simulation, implementation and sign-off

SIGNOFF_CONFIG := signoff/iq_crosspoint.toml
SIGNOFF_JOBS   ?= 4

include flow/flow.mk

.PHONY: bench function early check-floorplan scan-shift reset-unknowns latency reset-domains cases check signoff power-sources

# FUNCTION
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out build/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage,faults --out build/signoff/function

# PLACED DESIGN
early: $(OUTLINE_DIR)/4_place.odb
	signoff run $(SIGNOFF_CONFIG) -D outline=$(OUTLINE) -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early-$(OUTLINE)

check-floorplan: $(OUTLINE_DIR)/4_place.odb
	$(OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl

# The placed database in CI, the final one in make signoff (SCAN_STAGE=final)
SCAN_STAGE ?= 4_place

scan-shift: $(OUTLINE_DIR)/$(SCAN_STAGE).odb
	sh scripts/scan_shift.sh $< $(OUTLINE_DIR)/reports/scan_chains.txt $(OUTLINE_DIR)/scan_shift_$(SCAN_STAGE)

# RTL CHECKS
reset-unknowns:
	sh scripts/rtl_checks.sh UNKNOWN rtl build/rtl_checks/unknown

latency:
	sh scripts/rtl_checks.sh LATENCY rtl build/rtl_checks/latency

reset-domains:
	sh scripts/reset_domains.sh rtl build/rtl_checks/reset_domains

# HAND-OFF VIEWS
# Each view of the outline read back as the chip's integration reads it, and
# the same reading on spoiled copies, which it must fail. Both need the
# routed database, so the cases have a target of their own.
.PHONY: read-views read-views-cases

read-views: views
	sh scripts/read_views.sh $(OUTLINE_DIR) $(OUTLINE_DIR)/read_views

read-views-cases: views
	sh tests/cases/read_views_bad.sh $(OUTLINE_DIR)

# SRAM FOOTPRINTS
# The drc of signoff takes the kit's SRAM as a black box, so the kit's deck is
# run here inside each SRAM footprint of the GDS.
.PHONY: sram-drc

sram-drc: $(OUTLINE_DIR)/final.gds
	$(PYTHON_EXE) scripts/sram_drc.py $< $(OUTLINE_DIR)/sram_drc --expected 8 --jobs 4

# GDS ANTENNA RATIOS
# The antenna check of signoff reads the database and the LEF, so it sees
# neither the metal and gates inside the kit's SRAMs nor the nets that the
# router's shorts join in the GDS. This measures the ratios on the GDS.
.PHONY: gds-antenna

gds-antenna: $(OUTLINE_DIR)/final.gds
	$(PYTHON_EXE) scripts/gds_antenna.py $< $(OUTLINE_DIR)/gds_antenna --threads 2

# FAILING CASES
# Each of the project's own checks on faulty inputs, which it must fail. The
# scan case starts from the placed base design (make place). The ECO's
# ranking is also checked on a small path of known order.
cases:
	sh tests/cases/scan_shift_bad.sh
	sh tests/cases/rtl_checks_bad.sh
	$(OPENROAD) tests/cases/eco_ranking_bad.tcl
	sh tests/cases/sram_drc_bad.sh
	sh tests/cases/gds_antenna_bad.sh

# CI
check:
	sh scripts/run_checks.sh

# POWER SOURCES
# Feed points for the IR analysis, from the power grid of the outline
power-sources: $(OUTLINE_DIR)/power_sources.toml

$(OUTLINE_DIR)/power_sources.toml: $(OUTLINE_DIR)/3_pdn.odb $(FLOW_DIR)/scripts/power_sources.tcl
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/power_sources.log $(OPENROAD) $(FLOW_DIR)/scripts/power_sources.tcl

# SIGN-OFF
# Builds both outlines to their hand-off views side by side, each with
# NUM_THREADS threads, runs signoff on each and then the project's own checks,
# and writes build/signoff/summary.txt. The floorplan
# check and the scan shift run for each outline, the other checks once, as the
# make targets listed in PROJECT_CHECKS. SIGNOFF_RECORD=1 writes the
# figures to runs/signoff.csv.
SIGNOFF_OUTLINES ?= base revb
PROJECT_CHECKS   ?= reset-unknowns latency reset-domains cases
SIGNOFF_RECORD   ?= 0

signoff:
	sh scripts/run_signoff.sh build/signoff/summary.txt "$(SIGNOFF_OUTLINES)" "$(PROJECT_CHECKS)" \
	    -j $(SIGNOFF_JOBS) $(if $(filter 1,$(SIGNOFF_RECORD)),--record)

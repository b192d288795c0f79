FLOW_MK_DIR  := $(dir $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(FLOW_MK_DIR)..)
FLOW_DIR     := $(PROJECT_ROOT)/flow
BUILD_DIR    ?= $(PROJECT_ROOT)/build
OUTLINE      ?= base
NUM_THREADS  ?= 8
PLACE_TIMING_DRIVEN ?= 0
# RX_REPEATERS=1 adds the trial repeaters on the RX buses at the channel mouths (run 126)
RX_REPEATERS ?= 0
RTL_FILES    ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk

ifeq ($(filter $(OUTLINE),base revb),)
$(error OUTLINE must be base or revb, not '$(OUTLINE)')
endif

SYNTH_DIR    := $(BUILD_DIR)/synth
SCAN_DIR     := $(BUILD_DIR)/scan
OUTLINE_DIR  := $(BUILD_DIR)/$(OUTLINE)
SRAM_LIB     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB_COPY := $(BUILD_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LEF     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LEF_COPY := $(BUILD_DIR)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_GDS     := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
PYTHON_EXE   ?= python3
ORFS_RESULTS := $(SYNTH_DIR)/results/sky130hd/iq_crosspoint/base
ORFS_REPORTS := $(SYNTH_DIR)/reports/sky130hd/iq_crosspoint/base

SETUP_SCRIPTS := $(FLOW_DIR)/scripts/setup.tcl $(FLOW_DIR)/constraints/flow.sdc $(FLOW_DIR)/constraints/func.sdc

# ROUTE SETTINGS
# Neither outline routes without global-route overflow, so the released
# database is routed past it. The detailed router stops after iteration
# ROUTE_END_ITERATION in the route stage (counted from 0): nine iterations of
# about 12 minutes each on 6 threads in the base, and two of 30 and 22 minutes
# in Revision B (runs 133 and 135). The ECO stage sets its own end iteration.
# ROUTE_PAST_OVERFLOW=0 stops the route stage at an overflowing global route
# instead.
# The end iteration is chosen here for the outline of this make, since a
# value exported by a parent make for another outline would take precedence
# over a conditional default (run 134 ran Revision B to the base's iteration).
ROUTE_PAST_OVERFLOW ?= 1
ROUTE_END_ITERATION_base ?= 8
ROUTE_END_ITERATION_revb ?= 1
override ROUTE_END_ITERATION := $(ROUTE_END_ITERATION_$(OUTLINE))
# ROUTE_GRT_REPAIR=1 repairs slew, capacitance, setup and hold at the global
# route, before the detailed router (flow/scripts/grt_repair.tcl). Revision B
# takes it: setup at ss at the global route went from -6.997 to -1.465 ns and
# hold from -0.151 to -0.016 ns, for 326,398 violations after the detailed
# router's first iteration against 282,469 (run 143). The base does not: its
# setup went from -10.853 to -11.238 ns after the legalization and
# incremental route that follow the repair, and the router's first iteration
# counted 209,834 violations against 81,335 (runs 133 and 143).
ROUTE_GRT_REPAIR_base ?= 0
ROUTE_GRT_REPAIR_revb ?= 1
override ROUTE_GRT_REPAIR := $(ROUTE_GRT_REPAIR_$(OUTLINE))

export PROJECT_ROOT FLOW_DIR BUILD_DIR OUTLINE NUM_THREADS SRAM_LIB_COPY PLACE_TIMING_DRIVEN RX_REPEATERS
export SRAM_LEF_COPY ROUTE_PAST_OVERFLOW ROUTE_END_ITERATION ROUTE_GRT_REPAIR
OPENROAD := openroad -no_init -no_splash -threads $(NUM_THREADS) -exit
RUN_LOGGED := sh $(FLOW_DIR)/scripts/run_logged.sh

.PHONY: synth scan floorplan pdn place grt cts route eco finish views handoff final-images flow-all FORCE

synth: $(SYNTH_DIR)/iq_crosspoint.v
scan: $(SCAN_DIR)/1_scan.odb
floorplan: $(OUTLINE_DIR)/2_floorplan.odb
pdn: $(OUTLINE_DIR)/3_pdn.odb
place: $(OUTLINE_DIR)/4_place.odb
grt: $(OUTLINE_DIR)/5_grt.odb
cts: $(OUTLINE_DIR)/6_cts.odb
route: $(OUTLINE_DIR)/7_route.odb
eco: $(OUTLINE_DIR)/8_eco.odb
finish: $(OUTLINE_DIR)/final.odb
VIEWS := $(addprefix $(OUTLINE_DIR)/,final.gds final.v final_pg.v final.ss.spef final.tt.spef final.ff.spef \
    final_abstract.lef final_ss.lib final_tt.lib final_ff.lib final_func.sdc final_shift.sdc final_pins.txt)
views: $(VIEWS)
flow-all: views

# Hand-off views of both outlines
handoff:
	$(MAKE) --no-print-directory views OUTLINE=base
	$(MAKE) --no-print-directory views OUTLINE=revb

# KEYS
# A stage reruns when the content of its inputs changes, not their dates. Its
# key holds the hashes of those inputs (FILES) and the settings (WORDS), and is
# rewritten only when they differ. Paths are taken relative to the checkout,
# so a build folder serves another checkout of the same files. Scan and floorplan hash the netlist that
# they read, so a rerun that writes the same netlist stops there.
# The new key goes to a file named by the shell's process number, since the
# two outlines' makes of make signoff check the shared synthesis and scan keys
# at the same time: with one file name, one make compared the other's half
# written key, found a change and synthesized again while the other make's
# synthesis ran, which stopped Revision B (run 142).
define key
	@mkdir -p $(dir $@)
	@test -n "$(strip $(1))" || { echo "no input files for $@" >&2; exit 1; }
	@new=$@.new.$$$$; { echo '$(strip $(2))'; sha256sum $(1) | sed 's| $(PROJECT_ROOT)/| |'; } > $$new && \
	if cmp -s $$new $@; then rm -f $$new; else mv $$new $@; echo "inputs changed: $(notdir $@)"; fi
endef

$(SYNTH_DIR)/synth.key: FORCE
	$(call key,$(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/scripts/sram_liberty.sh $(SRAM_LIB))

$(SCAN_DIR)/scan.key: $(SYNTH_DIR)/iq_crosspoint.v FORCE
	$(call key,$(SYNTH_DIR)/iq_crosspoint.v $(FLOW_DIR)/scripts/scan.tcl $(FLOW_DIR)/scripts/setup.tcl)

$(OUTLINE_DIR)/floorplan.key: $(SCAN_DIR)/1_scan.odb FORCE
	$(call key,$(SCAN_DIR)/1_scan.v $(FLOW_DIR)/scripts/floorplan.tcl $(FLOW_DIR)/scripts/zones.tcl $(FLOW_DIR)/scripts/budget.tcl $(FLOW_DIR)/pin_order.txt $(FLOW_DIR)/scripts/setup.tcl,$(OUTLINE))

$(OUTLINE_DIR)/pdn.key: $(OUTLINE_DIR)/2_floorplan.odb FORCE
	$(call key,$(OUTLINE_DIR)/floorplan.key $(FLOW_DIR)/scripts/pdn.tcl $(FLOW_DIR)/scripts/setup.tcl,$(OUTLINE))

$(OUTLINE_DIR)/place.key: $(OUTLINE_DIR)/3_pdn.odb FORCE
	$(call key,$(OUTLINE_DIR)/pdn.key $(FLOW_DIR)/scripts/place.tcl $(FLOW_DIR)/scripts/tiles.tcl $(FLOW_DIR)/scripts/fences.tcl $(FLOW_DIR)/scripts/legalize.tcl $(FLOW_DIR)/scripts/scan_stitch.tcl $(FLOW_DIR)/scripts/trunk.tcl $(FLOW_DIR)/scripts/rx_repeaters.tcl $(FLOW_DIR)/scripts/zones.tcl $(FLOW_DIR)/scripts/timing_report.tcl $(SETUP_SCRIPTS),$(OUTLINE) timing_driven=$(PLACE_TIMING_DRIVEN) rx_repeaters=$(RX_REPEATERS))

$(OUTLINE_DIR)/grt.key: $(OUTLINE_DIR)/4_place.odb FORCE
	$(call key,$(OUTLINE_DIR)/place.key $(FLOW_DIR)/scripts/grt.tcl $(FLOW_DIR)/scripts/route_layers.tcl $(FLOW_DIR)/scripts/overflow_split.tcl $(FLOW_DIR)/scripts/zones.tcl $(FLOW_DIR)/scripts/region_table.tcl $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/images.tcl $(SETUP_SCRIPTS),$(OUTLINE))

$(OUTLINE_DIR)/cts.key: $(OUTLINE_DIR)/4_place.odb FORCE
	$(call key,$(OUTLINE_DIR)/place.key $(FLOW_DIR)/scripts/cts.tcl $(FLOW_DIR)/scripts/legalize.tcl $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/stage_reports.tcl $(SETUP_SCRIPTS),$(OUTLINE))

$(OUTLINE_DIR)/route.key: $(OUTLINE_DIR)/6_cts.odb FORCE
	$(call key,$(OUTLINE_DIR)/cts.key $(FLOW_DIR)/scripts/clock_root.tcl $(FLOW_DIR)/scripts/route_layers.tcl $(FLOW_DIR)/scripts/route.tcl $(FLOW_DIR)/scripts/grt_repair.tcl $(FLOW_DIR)/scripts/legalize.tcl $(FLOW_DIR)/scripts/overflow_split.tcl $(FLOW_DIR)/scripts/detail_route.tcl $(FLOW_DIR)/scripts/guides.tcl $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/sram_lef.sh $(SRAM_LEF) $(FLOW_DIR)/scripts/parasitics.tcl $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/stage_reports.tcl $(SETUP_SCRIPTS),$(OUTLINE) past_overflow=$(ROUTE_PAST_OVERFLOW) end_iteration=$(ROUTE_END_ITERATION) grt_repair=$(ROUTE_GRT_REPAIR))

$(OUTLINE_DIR)/eco.key: $(OUTLINE_DIR)/7_route.odb FORCE
	$(call key,$(OUTLINE_DIR)/route.key $(FLOW_DIR)/scripts/eco.tcl $(FLOW_DIR)/scripts/guides.tcl $(FLOW_DIR)/scripts/eco_ranking.tcl $(FLOW_DIR)/scripts/legalize.tcl $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/stage_reports.tcl $(FLOW_DIR)/constraints/flow.sdc $(FLOW_DIR)/constraints/func.sdc,$(OUTLINE))

$(OUTLINE_DIR)/finish.key: $(OUTLINE_DIR)/8_eco.odb FORCE
	$(call key,$(OUTLINE_DIR)/eco.key $(FLOW_DIR)/scripts/finish.tcl $(FLOW_DIR)/scripts/clock_report.tcl $(FLOW_DIR)/scripts/parasitics.tcl $(FLOW_DIR)/scripts/timing_report.tcl $(FLOW_DIR)/scripts/stage_reports.tcl $(SETUP_SCRIPTS),$(OUTLINE))

$(OUTLINE_DIR)/views.key: $(OUTLINE_DIR)/final.odb FORCE
	$(call key,$(OUTLINE_DIR)/finish.key $(FLOW_DIR)/scripts/views.tcl $(FLOW_DIR)/scripts/abstract.tcl $(FLOW_DIR)/constraints/func.sdc $(FLOW_DIR)/constraints/shift.sdc,$(OUTLINE))

$(OUTLINE_DIR)/gds.key: $(OUTLINE_DIR)/final.odb FORCE
	$(call key,$(OUTLINE_DIR)/finish.key $(SRAM_GDS) $(PLATFORM_DIR)/sky130hd.lyt $(wildcard $(PLATFORM_DIR)/gds/*.gds),$(OUTLINE))

# SYNTHESIS
# ORFS decides by dates, so its own outputs are cleared to make it run
$(SYNTH_DIR)/iq_crosspoint.v: $(SYNTH_DIR)/synth.key
	sh $(FLOW_DIR)/scripts/sram_liberty.sh $(SRAM_LIB) $(SRAM_LIB_COPY)
	rm -rf $(SYNTH_DIR)/results $(SYNTH_DIR)/logs $(SYNTH_DIR)/reports $(SYNTH_DIR)/objects
	env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_DIR)/config.mk WORK_HOME=$(SYNTH_DIR) \
	    VERILOG_FILES="$(RTL_FILES)" NUM_CORES=$(NUM_THREADS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@.tmp
	cp $(ORFS_REPORTS)/synth_stat.txt $(SYNTH_DIR)/synth_stat.txt
	mv $@.tmp $@

# OWN STAGES
$(SCAN_DIR)/1_scan.odb: $(SCAN_DIR)/scan.key
	mkdir -p $(SCAN_DIR)/logs
	$(RUN_LOGGED) $(SCAN_DIR)/logs/scan.log $(OPENROAD) $(FLOW_DIR)/scripts/scan.tcl

$(OUTLINE_DIR)/2_floorplan.odb: $(OUTLINE_DIR)/floorplan.key
	mkdir -p $(OUTLINE_DIR)/logs $(OUTLINE_DIR)/reports
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/2_floorplan.log $(OPENROAD) $(FLOW_DIR)/scripts/floorplan.tcl

$(OUTLINE_DIR)/3_pdn.odb: $(OUTLINE_DIR)/pdn.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/3_pdn.log $(OPENROAD) $(FLOW_DIR)/scripts/pdn.tcl

$(OUTLINE_DIR)/4_place.odb: $(OUTLINE_DIR)/place.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/4_place.log $(OPENROAD) $(FLOW_DIR)/scripts/place.tcl

$(OUTLINE_DIR)/5_grt.odb: $(OUTLINE_DIR)/grt.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/5_grt.log env QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -threads $(NUM_THREADS) -exit $(FLOW_DIR)/scripts/grt.tcl

$(OUTLINE_DIR)/6_cts.odb: $(OUTLINE_DIR)/cts.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/6_cts.log $(OPENROAD) $(FLOW_DIR)/scripts/cts.tcl

# Both outlines' route stages write the shared LEF copy, so they take turns
$(OUTLINE_DIR)/7_route.odb: $(OUTLINE_DIR)/route.key
	mkdir -p $(dir $(SRAM_LEF_COPY))
	flock $(SRAM_LEF_COPY).lock sh $(FLOW_DIR)/scripts/sram_lef.sh $(SRAM_LEF) $(SRAM_LEF_COPY)
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/7_root.log $(OPENROAD) $(FLOW_DIR)/scripts/clock_root.tcl
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/7_route.log $(OPENROAD) $(FLOW_DIR)/scripts/route.tcl
	grep -E 'Start [0-9]+(st|nd|rd|th) optimization iteration|Number of violations =' $(OUTLINE_DIR)/logs/7_route.log \
	    > $(OUTLINE_DIR)/reports/7_route_iterations.txt

$(OUTLINE_DIR)/8_eco.odb: $(OUTLINE_DIR)/eco.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/8_eco.log $(OPENROAD) $(FLOW_DIR)/scripts/eco.tcl

$(OUTLINE_DIR)/final.odb: $(OUTLINE_DIR)/finish.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/final.log $(OPENROAD) $(FLOW_DIR)/scripts/finish.tcl

# PICTURES
# Routed layout, for the run records
final-images: $(OUTLINE_DIR)/final.odb
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/final_images.log env QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -no_splash -gui -threads $(NUM_THREADS) -exit $(FLOW_DIR)/scripts/final_images.tcl

# HAND-OFF VIEWS
# finish writes the netlist and the ss and ff parasitics beside the database
$(addprefix $(OUTLINE_DIR)/,final.v final.ss.spef final.ff.spef): $(OUTLINE_DIR)/final.odb
	test -s $@

# One session for each corner's Liberty and for each mode's SDC. The tt
# session extracts its own parasitics.
$(OUTLINE_DIR)/final_ss.lib $(OUTLINE_DIR)/final_ff.lib: $(OUTLINE_DIR)/final_%.lib: $(OUTLINE_DIR)/views.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/views_liberty_$*.log env VIEW=liberty VIEW_CORNER=$* $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl

$(OUTLINE_DIR)/final_tt.lib $(OUTLINE_DIR)/final.tt.spef &: $(OUTLINE_DIR)/views.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/views_liberty_tt.log env VIEW=liberty VIEW_CORNER=tt $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl

$(OUTLINE_DIR)/final_func.sdc $(OUTLINE_DIR)/final_shift.sdc: $(OUTLINE_DIR)/final_%.sdc: $(OUTLINE_DIR)/views.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/views_sdc_$*.log env VIEW=sdc VIEW_MODE=$* VIEW_CORNER=ss $(OPENROAD) $(FLOW_DIR)/scripts/views.tcl

# LEF abstract, netlist with supplies and pin order
$(OUTLINE_DIR)/final_abstract.lef $(OUTLINE_DIR)/final_pg.v $(OUTLINE_DIR)/final_pins.txt &: $(OUTLINE_DIR)/views.key
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/views_abstract.log $(OPENROAD) $(FLOW_DIR)/scripts/abstract.tcl

# KLayout takes the LEF paths of its technology file relative to the DEF's
# folder, so the file is generated for that folder. Streamed with paths that
# miss, the GDS would lose its vias with only a warning.
$(OUTLINE_DIR)/final.gds: $(OUTLINE_DIR)/gds.key
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sky130hd.lyt \
	    --output $(OUTLINE_DIR)/klayout.lyt --reference-dir $(OUTLINE_DIR) \
	    --lef-files $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF_COPY)
	$(RUN_LOGGED) $(OUTLINE_DIR)/logs/final_gds.log klayout -zz -rd design_name=iq_crosspoint \
	    -rd in_def=$(OUTLINE_DIR)/final.def -rd in_files="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(SRAM_GDS)" \
	    -rd seal_file= -rd layer_map= -rd out_file=$(OUTLINE_DIR)/final.partial.gds -rd tech_file=$(OUTLINE_DIR)/klayout.lyt \
	    -r $(FLOW_HOME)/util/def2stream.py
	mv $(OUTLINE_DIR)/final.partial.gds $@

FORCE:

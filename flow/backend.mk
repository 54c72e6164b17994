# Ruian-SCB back end

FINAL := $(BUILD)/final
SRAM_GDS := $(SRAM_KIT)/gds/$(SRAM).gds
CELL_GDS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds
SIGNOFF_CONFIG ?= signoff/ruian_scb.toml

.PHONY: cts route eco final gds clock-report eco-report congestion-picture clock-picture signoff

# Clock tree, then timing repair with the tree's latencies
cts: place
	$(STAGE) cts $(STAGES)/9_cts.odb flow/cts.tcl flow/clock_balance.tcl $(TIMED) $(STAGES)/8_detail_place.odb -- $(OPENROAD) flow/cts.tcl
	$(STAGE) cts_repair $(STAGES)/10_cts_repair.odb flow/cts_repair.tcl $(TIMED) $(STAGES)/9_cts.odb -- $(OPENROAD) flow/cts_repair.tcl

# Global route with antenna repair, then detailed route
route: cts
	$(STAGE) global_route $(STAGES)/11_global_route.odb flow/global_route.tcl flow/clock_balance.tcl $(TIMED) $(STAGES)/10_cts_repair.odb -- $(OPENROAD) flow/global_route.tcl
	$(STAGE) detail_route $(STAGES)/12_detail_route.odb flow/detail_route.tcl flow/antenna.tcl $(TIMED) $(STAGES)/11_global_route.odb -- $(OPENROAD) flow/detail_route.tcl

# ECO on the routed design, three rounds: extraction at the slow and fast
# corners, then transition, setup and hold repair and an incremental route.
# Only the first round adds clock buffers (flow/eco.tcl), so that two
# rounds extract and time them.
# A last round, flow/eco_slew.tcl, then mends the transition of data nets
# that the third round's hold repair left over the limit.
ECO_ROUNDS := 13_eco:12_detail_route 14_eco:13_eco 15_eco:14_eco
ECO_SLEW := 16_eco_slew:15_eco
ECO_LAST := 16_eco_slew

eco: route
	for round in $(ECO_ROUNDS) $(ECO_SLEW); do \
	  output=$${round%%:*}; input=$${round##*:}; \
	  for corner in $(CORNERS); do \
	    EXTRACT_DB=$(STAGES)/$$input.odb EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(BUILD)/eco/$$input/$$corner.spef \
	    $(STAGE) extract_$${input}_$$corner $(BUILD)/eco/$$input/$$corner.spef flow/extract.tcl $(FLOW) $(STAGES)/$$input.odb -- \
	      $(OPENROAD) flow/extract.tcl || exit 1; \
	  done; \
	  if [ $$round = $(ECO_SLEW) ]; then \
	    ECO_INPUT=$(STAGES)/$$input.odb ECO_OUTPUT=$(STAGES)/$$output.odb ECO_SPEF_DIR=$(BUILD)/eco/$$input \
	    $(STAGE) $$output $(STAGES)/$$output.odb flow/eco_slew.tcl flow/antenna.tcl $(TIMED) $(STAGES)/$$input.odb \
	      $(foreach corner,$(CORNERS),$(BUILD)/eco/$$input/$(corner).spef) -- $(OPENROAD) flow/eco_slew.tcl || exit 1; \
	  else \
	    ECO_INPUT=$(STAGES)/$$input.odb ECO_OUTPUT=$(STAGES)/$$output.odb ECO_SPEF_DIR=$(BUILD)/eco/$$input \
	    $(STAGE) $$output $(STAGES)/$$output.odb flow/eco.tcl flow/antenna.tcl flow/clock_balance.tcl $(TIMED) $(STAGES)/$$input.odb \
	      $(foreach corner,$(CORNERS),$(BUILD)/eco/$$input/$(corner).spef) -- $(OPENROAD) flow/eco.tcl || exit 1; \
	  fi; \
	done

# Fill, final checks and the hand-off database, DEF and netlist
final: eco
	FINISH_INPUT=$(STAGES)/$(ECO_LAST).odb \
	$(STAGE) finish $(FINAL)/ruian_scb.odb flow/finish.tcl $(TIMED) $(STAGES)/$(ECO_LAST).odb -- $(OPENROAD) flow/finish.tcl

# Layout, streamed from the final DEF with the SRAM and cell layouts
gds: final
	$(STAGE) gds $(FINAL)/ruian_scb.gds flow/stream_gds.py $(FINAL)/ruian_scb.def $(FINAL)/ruian_scb.odb $(SRAM_GDS) $(CELL_GDS) $(VIEWS)/$(SRAM).lef -- \
	  klayout -zz -rd def_file=$(FINAL)/ruian_scb.def -rd gds_file=$(FINAL)/ruian_scb.gds \
	  -rd lef_files="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(CURDIR)/$(VIEWS)/$(SRAM).lef" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd tech_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -r flow/stream_gds.py

# Reports
CLOCK_DB ?= $(FINAL)/ruian_scb.odb
CLOCK_SPEF ?= $(FINAL)/ruian_scb.spef
ECO_DB ?= $(FINAL)/ruian_scb.odb

clock-report:
	CLOCK_DB=$(CLOCK_DB) CLOCK_SPEF=$(CLOCK_SPEF) $(OPENROAD) scripts/clock_report.tcl

eco-report:
	ECO_DB=$(ECO_DB) $(OPENROAD) scripts/eco_report.tcl

congestion-picture:
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) scripts/congestion_picture.tcl

# Clock tree picture of the final database (CLOCK_PICTURE_DB, CLOCK_PICTURE to change)
clock-picture:
	QT_QPA_PLATFORM=offscreen openroad -gui -no_init -threads $(THREADS) scripts/clock_tree_picture.tcl

# Full sign-off of both revisions, each followed by the project's own checks.
# The ECO revision starts from the base's final database and reads the base
# sign-off run's parasitics.
ECO_FINAL_DB := build/revision_eco/final/ruian_scb.odb

.PHONY: signoff-base signoff-eco eco-compare

signoff: signoff-base signoff-eco

signoff-base: gds
	$(MAKE) --no-print-directory handoff REVISION=base
	signoff run $(SIGNOFF_CONFIG) --out build/signoff_full
	$(MAKE) --no-print-directory check-views REVISION=base
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL)/ruian_scb.v SCAN_CHAINS=$(STAGES)/6_stitch.chains
	$(MAKE) --no-print-directory x-check
	$(MAKE) --no-print-directory clock-report
	$(MAKE) --no-print-directory eco-report ECO_SPEF_DIR=build/signoff_full/parasitics

signoff-eco:
	$(MAKE) --no-print-directory eco-revision-gds
	$(MAKE) --no-print-directory handoff REVISION=eco
	signoff run signoff/ruian_scb_eco.toml --out build/signoff_eco
	$(MAKE) --no-print-directory check-views REVISION=eco
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=build/revision_eco/final/ruian_scb.v SCAN_CHAINS=$(STAGES)/6_stitch.chains
	$(MAKE) --no-print-directory clock-report CLOCK_DB=$(ECO_FINAL_DB) CLOCK_SPEF=build/revision_eco/final/ruian_scb.spef \
	  CLOCK_REPORT=build/revision_eco/reports/clock_report.txt
	$(MAKE) --no-print-directory eco-report ECO_DB=$(ECO_FINAL_DB) ECO_SPEF_DIR=build/signoff_eco/parasitics \
	  ECO_REPORT=build/revision_eco/reports/eco_report.txt
	$(MAKE) --no-print-directory eco-compare

# The ECO revision against its base: macros, power grid, instance budget and hold buffers
eco-compare:
	ECO_BASE_DB=$(FINAL)/ruian_scb.odb ECO_DB=$(ECO_FINAL_DB) $(OPENROAD) scripts/eco_compare.tcl

# Picture of the ECO revision's changes, from the comparison's lists
eco-picture:
	klayout -zz -r scripts/eco_picture.py -rd def_file=build/revision_eco/final/ruian_scb.def \
	  -rd compare_report=build/revision_eco/reports/eco_compare.txt -rd out=doc/images/eco_changes.png

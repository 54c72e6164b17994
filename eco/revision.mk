# Ruian-SCB ECO revision: four rounds on the routed base, fill and layout

ECO_BUILD := build/revision_eco
ECO_STAGES := $(ECO_BUILD)/stages
ECO_FINAL := $(ECO_BUILD)/final
ECO_REPORTS := $(ECO_BUILD)/reports
ECO_SIGNOFF_SPEF ?= build/signoff_full/parasitics
ECO_SIGNOFF_CONFIG ?= signoff/ruian_scb_eco.toml
ECO_INPUTS := eco/revision.tcl eco/revision.sdc flow/antenna.tcl $(TIMED)

.PHONY: eco-revision eco-revision-gds

# Round 1 times the base on sign-off's parasitics; each later round times the
# round before on a fresh extraction. Rounds 2 and 3 catch the nets that the
# rerouting of the round before moved over the limit, and a last round
# (flow/eco_slew.tcl, as in the base flow) the data nets over 0.77 ns that
# the third round's hold repair left.
ECO_LATER_ROUNDS := 2_eco:1_eco 3_eco:2_eco

eco-revision:
	ECO_INPUT=$(FINAL)/ruian_scb.odb ECO_OUTPUT=$(ECO_STAGES)/1_eco.odb ECO_SPEF_DIR=$(ECO_SIGNOFF_SPEF) \
	ECO_REPORTS=$(ECO_REPORTS)/1_eco \
	$(STAGE) eco_revision_1 $(ECO_STAGES)/1_eco.odb $(ECO_INPUTS) $(FINAL)/ruian_scb.odb \
	  $(foreach corner,$(CORNERS),$(ECO_SIGNOFF_SPEF)/$(corner).spef) -- $(OPENROAD) eco/revision.tcl
	for round in $(ECO_LATER_ROUNDS); do \
	  output=$${round%%:*}; input=$${round##*:}; \
	  for corner in $(CORNERS); do \
	    EXTRACT_DB=$(ECO_STAGES)/$$input.odb EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(ECO_BUILD)/spef/$$input/$$corner.spef \
	    $(STAGE) eco_extract_$${input}_$$corner $(ECO_BUILD)/spef/$$input/$$corner.spef flow/extract.tcl $(FLOW) \
	      $(ECO_STAGES)/$$input.odb -- $(OPENROAD) flow/extract.tcl || exit 1; \
	  done; \
	  ECO_INPUT=$(ECO_STAGES)/$$input.odb ECO_OUTPUT=$(ECO_STAGES)/$$output.odb ECO_SPEF_DIR=$(ECO_BUILD)/spef/$$input \
	  ECO_REPORTS=$(ECO_REPORTS)/$$output \
	  $(STAGE) eco_revision_$$output $(ECO_STAGES)/$$output.odb $(ECO_INPUTS) $(ECO_STAGES)/$$input.odb \
	    $(foreach corner,$(CORNERS),$(ECO_BUILD)/spef/$$input/$(corner).spef) -- $(OPENROAD) eco/revision.tcl || exit 1; \
	done
	for corner in $(CORNERS); do \
	  EXTRACT_DB=$(ECO_STAGES)/3_eco.odb EXTRACT_CORNER=$$corner EXTRACT_SPEF=$(ECO_BUILD)/spef/3_eco/$$corner.spef \
	  $(STAGE) eco_extract_3_eco_$$corner $(ECO_BUILD)/spef/3_eco/$$corner.spef flow/extract.tcl $(FLOW) \
	    $(ECO_STAGES)/3_eco.odb -- $(OPENROAD) flow/extract.tcl || exit 1; \
	done
	ECO_INPUT=$(ECO_STAGES)/3_eco.odb ECO_OUTPUT=$(ECO_STAGES)/4_eco_slew.odb ECO_SPEF_DIR=$(ECO_BUILD)/spef/3_eco \
	ECO_SDC=eco/revision.sdc ECO_SLEW_BOUND=0.77 ECO_REPORTS=$(ECO_REPORTS)/4_eco_slew \
	$(STAGE) eco_revision_4_eco_slew $(ECO_STAGES)/4_eco_slew.odb flow/eco_slew.tcl flow/antenna.tcl eco/revision.sdc $(TIMED) \
	  $(ECO_STAGES)/3_eco.odb $(foreach corner,$(CORNERS),$(ECO_BUILD)/spef/3_eco/$(corner).spef) -- $(OPENROAD) flow/eco_slew.tcl
	ECO_INPUT=$(ECO_STAGES)/4_eco_slew.odb ECO_FINAL=$(ECO_FINAL) ECO_REPORTS=$(ECO_REPORTS)/finish \
	$(STAGE) eco_finish $(ECO_FINAL)/ruian_scb.odb eco/finish.tcl $(TIMED) eco/revision.sdc $(ECO_STAGES)/4_eco_slew.odb -- \
	  $(OPENROAD) eco/finish.tcl

eco-revision-gds: eco-revision
	$(STAGE) eco_gds $(ECO_FINAL)/ruian_scb.gds flow/stream_gds.py $(ECO_FINAL)/ruian_scb.def $(ECO_FINAL)/ruian_scb.odb $(SRAM_GDS) $(CELL_GDS) $(VIEWS)/$(SRAM).lef -- \
	  klayout -zz -rd def_file=$(ECO_FINAL)/ruian_scb.def -rd gds_file=$(ECO_FINAL)/ruian_scb.gds \
	  -rd lef_files="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(CURDIR)/$(VIEWS)/$(SRAM).lef" \
	  -rd gds_files="$(CELL_GDS) $(SRAM_GDS)" -rd tech_file=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt -r flow/stream_gds.py

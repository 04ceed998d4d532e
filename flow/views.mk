# Hand-off views

VIEWS_DIR := build/views
VIEWS_DB ?= $(FLOW_DIR)/10_final.odb
VIEWS_SPEF ?= $(FLOW_DIR)/10_final.spef
VIEWS_GDS ?= $(FLOW_DIR)/final.gds
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_SCRIPTS := flow/views.tcl $(FLOW_SCRIPTS)
VIEWS_OPENROAD := VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) FLOW_THREADS=2 \
	openroad -no_init -threads 2 -exit flow/views.tcl

# Views taken from the flow's own database wait for the gds stage. Any
# other database is used as it is.
VIEWS_FLOW := $(if $(filter $(FLOW_DIR)/10_final.odb,$(VIEWS_DB)),gds)


.PHONY: views view_lef view_netlist view_liberty view_sdc view_spef view_gds view_check clean_views

views: $(VIEWS_FLOW) view_lef view_netlist view_liberty view_sdc view_spef view_gds view_check
	@echo "views: in $(VIEWS_DIR)"
	@cat $(VIEWS_DIR)/readback.txt

view_lef: $(VIEWS_FLOW)
	$(call stage,lef,$(VIEWS_DB) $(VIEWS_SCRIPTS),$(VIEWS_DIR)/tangiero_fa.lef, \
	  VIEWS_STEP=lef $(VIEWS_OPENROAD),,$(VIEWS_DIR))

view_netlist: $(VIEWS_FLOW)
	$(call stage,netlist,$(VIEWS_DB) $(VIEWS_SCRIPTS),$(VIEWS_DIR)/tangiero_fa.v $(VIEWS_DIR)/tangiero_fa_pg.v, \
	  VIEWS_STEP=netlist $(VIEWS_OPENROAD),,$(VIEWS_DIR))

# One corner for each session, so that no corner's clock tree stands in
# for another's
view_liberty: $(addprefix view_liberty_,$(VIEWS_CORNERS))
view_liberty_%: $(VIEWS_FLOW)
	$(call stage,liberty_$*,$(VIEWS_DB) $(VIEWS_SPEF) constraints/func.sdc constraints/tangiero_fa.sdc $(VIEWS_SCRIPTS), \
	  $(VIEWS_DIR)/tangiero_fa_$*.lib,VIEWS_STEP=model VIEWS_CORNER=$* $(VIEWS_OPENROAD),,$(VIEWS_DIR))

view_sdc: $(addprefix view_sdc_,$(VIEWS_MODES))
view_sdc_%: $(VIEWS_FLOW)
	$(call stage,sdc_$*,$(VIEWS_DB) $(VIEWS_SPEF) constraints/$*.sdc constraints/tangiero_fa.sdc $(VIEWS_SCRIPTS), \
	  $(VIEWS_DIR)/tangiero_fa_$*.sdc,VIEWS_STEP=sdc VIEWS_MODE=$* $(VIEWS_OPENROAD),,$(VIEWS_DIR))

# The parasitics are those that the final stage extracted
view_spef: $(VIEWS_FLOW)
	$(call stage,spef,$(VIEWS_SPEF),$(VIEWS_DIR)/tangiero_fa.spef, \
	  cp $(VIEWS_SPEF) $(VIEWS_DIR)/tangiero_fa.spef,,$(VIEWS_DIR))

view_gds: $(VIEWS_FLOW)
	$(call stage,gds,$(VIEWS_GDS),$(VIEWS_DIR)/tangiero_fa.gds, \
	  cp $(VIEWS_GDS) $(VIEWS_DIR)/tangiero_fa.gds,,$(VIEWS_DIR))

# Read the views back: abstract against models, models at a small top,
# each mode's constraints on the netlist
VIEWS_CHECKED := $(VIEWS_DIR)/tangiero_fa.lef $(VIEWS_DIR)/tangiero_fa.v \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/tangiero_fa_$(corner).lib) \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/tangiero_fa_$(mode).sdc)
view_check: view_lef view_netlist view_liberty view_sdc
	$(call stage,check,$(VIEWS_CHECKED) flow/views.tcl,$(VIEWS_DIR)/readback.txt, \
	  VIEWS_STEP=check_model $(VIEWS_OPENROAD) && \
	  $(foreach mode,$(VIEWS_MODES),VIEWS_STEP=check_sdc VIEWS_MODE=$(mode) $(VIEWS_OPENROAD) &&) \
	  grep -hE "^(LEF|Liberty|model|SDC|abstract)" $(VIEWS_DIR)/lef.log $(VIEWS_DIR)/check.log > $(VIEWS_DIR)/readback.txt,,$(VIEWS_DIR))

clean_views:
	rm -rf $(VIEWS_DIR)

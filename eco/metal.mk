# Metal-only ECO

# eco/metal_patch.tcl sources the patch script, which connects spares and
# moves pins, and plans the route. eco/metal_hold.py writes a scratch
# layout in which every other net is held as special wiring, cut free of
# the pins that its net lost. eco/metal_route.tcl routes the new nets and
# each base net's branches on M2 to M4 there, and eco/metal_final.tcl
# adds that wiring to the patched database and extracts it. A route with
# any violation stops the stage. eco/tapped_slew.tcl then reports the
# transition of each tapped net before and after.
METAL_SCRIPTS := eco/metal_names.tcl eco/metal_patch.tcl eco/metal_hold.py eco/metal_route.tcl eco/metal_final.tcl \
	eco/tapped_slew.tcl eco/progress.tcl $(FLOW_SCRIPTS) $(CONSTRAINTS)

# Step $(1): the patch script $(2) on base layout $(3) (.odb and .spef),
# with results $(5).* and intermediate layouts $(6)_* in folder $(4), and
# the revision's SDC files $(7)
define metal_eco
	$(call stage,$(1),$(3).odb $(3).spef $(2) $(7) $(METAL_SCRIPTS),$(addprefix $(4)/$(5).,odb def v spef), \
	  export FLOW_DIR=$(4) ECO_BASE=$(3).odb ECO_PATCH=$(2) ECO_NAME=$(5) ECO_PREFIX=$(6) ECO_SDC="$(7)" && \
	  $(OPENROAD) eco/metal_patch.tcl && \
	  python3 eco/metal_hold.py hold --plan $(4)/$(5).plan.txt --trimmed $(4)/$(5).cut.txt \
	    --def $(4)/$(6)_patched.def --out $(4)/$(6)_scratch.def && \
	  $(OPENROAD) eco/metal_route.tcl && \
	  python3 eco/metal_hold.py merge --plan $(4)/$(5).plan.txt --trimmed $(4)/$(5).cut.txt \
	    --routed $(4)/$(6)_routed_scratch.def --out $(4)/$(5).wiring.txt && \
	  $(OPENROAD) eco/metal_final.tcl && \
	  for layout in $(3) $(4)/$(5); do \
	    SLEW_DB=$$layout.odb SLEW_SPEF=$$layout.spef SLEW_NETS=$(4)/$(5).tapped.txt \
	      SLEW_REPORT=$(4)/tapped_slew_$$(basename $$layout).rpt $(OPENROAD) eco/tapped_slew.tcl || exit 1; \
	  done,$(LEVEL_SETTINGS),$(4))
endef

# SETTINGS
VIEWS_DIR ?= $(FLOW_BUILD)/views
# Constraints by mode are VIEWS_CONSTRAINTS_MODE.sdc. The B0 views take constraints/synp_b0.
VIEWS_CONSTRAINTS ?= constraints/synp
# The typical corner takes the same releases of the libraries as the slow one.
LIB_FILES_TT = $(subst _SS_,_TT_,$(LIB_FILES_SS))
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift

export VIEWS_DIR LIB_FILES_TT

VIEWS = $(addprefix $(VIEWS_DIR)/,synp.gds synp.lef synp.v synp.spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/synp_$(mode).sdc) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/synp_$(corner).lib)

# SOURCES
# The views follow the content of the routed database and its GDS, and never start the flow, so a
# frozen database (A0, or the ECO's B0) is taken as it stands.
views_source = $(VIEWS_DIR)/stamps/$(1).sha256

$(VIEWS_DIR)/stamps/%.sha256: FORCE
	@mkdir -p $(@D)
	@test -f $(FLOW_BUILD)/$* || (echo "$(FLOW_BUILD)/$* is missing"; false)
	@sha256sum $(FLOW_BUILD)/$* | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# session SCRIPT, LOG, ENVIRONMENT
define views_session
	@mkdir -p $(VIEWS_DIR)/logs
	$(3) $(LAYOUT_TOOL) flow/$(1).tcl > $(VIEWS_DIR)/logs/$(2).log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/$(2).log; false)
endef

# GDS
$(VIEWS_DIR)/synp.gds: $(call views_source,6_final.gds)
	cp $(FLOW_BUILD)/6_final.gds $@

# ABSTRACT, NETLIST AND PARASITICS
$(VIEWS_DIR)/synp.lef $(VIEWS_DIR)/synp.v $(VIEWS_DIR)/synp.spef &: $(call views_source,6_final.odb) flow/views.tcl
	$(call views_session,views,views)

# CONSTRAINTS BY MODE
# The port drivers are written with the slow corner's library, which a session at another corner
# lacks. The cell's name alone finds the driver in whichever corner is loaded.
$(VIEWS_DIR)/synp_%.sdc: $(call views_source,6_final.odb) $(VIEWS_DIR)/synp.spef flow/views_sdc.tcl $(SDC_FILES)
	$(call views_session,views_sdc,sdc_$*,VIEWS_MODE=$* VIEWS_SDC=$(VIEWS_CONSTRAINTS)_$*.sdc)
	sed -i 's/^set_driving_cell -library [^ ]* /set_driving_cell /' $@

# TIMING MODELS
# One session a corner, since with several corners loaded the fast model would take the slow
# clock-to-output. The models are written from the functional constraints less their port drivers.
$(VIEWS_DIR)/model/synp_func.sdc: $(VIEWS_DIR)/synp_func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_DIR)/synp_%.lib: $(call views_source,6_final.odb) $(VIEWS_DIR)/synp.spef $(VIEWS_DIR)/model/synp_func.sdc flow/views_liberty.tcl
	$(call views_session,views_liberty,liberty_$*,VIEWS_CORNER=$*)

# TARGETS
# views writes every stepping's views, A0's and C0's from the flow, B0's and B1's from their ECOs. views_of
# writes those of the database in FLOW_BUILD alone.
views_of: $(VIEWS)

# Each call names its folder, since VIEWS_DIR is exported and would otherwise stay A0's.
views: final gds eco eco_b1
	$(MAKE) views_of VIEWS_DIR=$(FLOW_BUILD)/views
	$(MAKE) views_of FLOW_BUILD=$(ECO_BUILD) VIEWS_DIR=$(ECO_BUILD)/views VIEWS_CONSTRAINTS=constraints/synp_b0
	$(MAKE) views_of FLOW_BUILD=$(B1_BUILD) VIEWS_DIR=$(B1_BUILD)/views VIEWS_CONSTRAINTS=constraints/synp_b0
	$(MAKE) views_c0

clean_views:
	rm -rf $(VIEWS_DIR)

.PHONY: views views_of clean_views

# views of the finished top for the hand-off
# the Liberty views read both levels' netlists with sign-off's parasitics, as the flat timing does, so they
# can only be written once both levels have passed sign-off. The lane's own views and the flow's extraction
# were both seen to miss the flat port timing by more than 0.1 ns (run views-1).
SIGNOFF_OUT_emi_lane ?= build/signoff/emi_lane
SIGNOFF_OUT_emi_scan ?= build/signoff/emi_scan
FLAT_CORNER_typ := typ_1p20V_25C
FLAT_LIBS_typ = $(KIT_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(sort $(MACRO_TYP_LIBS_emi_lane) $(MACRO_TYP_LIBS_emi_scan))

# abstract
# the top's ring lies inside the die, so no obstruction reaches past the outline and the cut at the pins
# finds nothing; it runs all the same, as for the lane
$(TOP_VIEWS)/emi_scan.lef: $(call FINAL,emi_scan)/6_final.odb flow/write_top_views.tcl scripts/clip_obstructions.py
	@mkdir -p $(@D)
	ODB=$< LEF=$@ $(PNR) -exit flow/write_top_views.tcl > $(@D)/emi_scan_lef.log 2>&1 || { tail $(@D)/emi_scan_lef.log; exit 1; }
	python3 scripts/clip_obstructions.py $@ $(LANE_SIGNAL_LAYERS)

# the instances of the lane in the top's netlist
$(TOP_VIEWS)/emi_scan_lanes.txt: $(FLAT_NETLIST_emi_scan)
	@mkdir -p $(@D)
	awk '$$1 == "emi_lane" { print $$2, $$1 }' $< > $@
	test "$$(wc -l < $@)" = 4

$(TOP_VIEWS)/emi_lane.v: $(FLAT_NETLIST_emi_lane)
	@mkdir -p $(@D)
	cp $< $@

# timing views, one corner a session, in sign-off's functional mode and without the drivers
$(TOP_VIEWS)/views.sdc: constraints/emi_scan_func.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

define top_corner_views
$(TOP_VIEWS)/emi_scan_$(1).lib: $(TOP_VIEWS)/views.sdc flow/write_top_views.tcl scripts/flat_load.tcl \
    $(FLAT_NETLIST_emi_lane) $(FLAT_NETLIST_emi_scan) \
    $(SIGNOFF_OUT_emi_lane)/parasitics/$(FLAT_CORNER_$(1)).spef $(SIGNOFF_OUT_emi_scan)/parasitics/$(FLAT_CORNER_$(1)).spef
	$$(call flat_env,func,$(1)) SDC=$$< LIB=$$@ $$(PNR) -threads $$(THREADS) -no_splash -exit flow/write_top_views.tcl \
	  > $$(@:.lib=.log) 2>&1 || { grep -E "^FAULT|rror" $$(@:.lib=.log); exit 1; }
	test -s $$@

$(TOP_VIEWS)/emi_scan_$(1).spef: $(SIGNOFF_OUT_emi_scan)/parasitics/$(FLAT_CORNER_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@

$(TOP_VIEWS)/emi_lane_$(1).spef: $(SIGNOFF_OUT_emi_lane)/parasitics/$(FLAT_CORNER_$(1)).spef
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach corner,$(TOP_VIEW_CORNERS),$(eval $(call top_corner_views,$(corner))))

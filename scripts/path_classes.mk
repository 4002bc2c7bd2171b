# setup at SS and hold at FF by path class, on a level's routed netlist and
# the parasitics of its sign-off run, in mode func at a given period
PATH_CLASSES_BUILD = $(BUILD)/path_classes
PATH_CLASSES_MARGIN = 91
PATH_CLASSES_TOOL = openroad -no_splash -threads 1 -exit
PATH_CLASSES_LEFS = $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(FEC_SLICE_MACRO_LEFS)
PATH_CLASSES_CORNERS = SS:setup FF:hold

# Arguments: run name, top, netlist, sign-off configuration, class table,
# slice views or nothing, SDC.
define path_classes_run
.PHONY: path-classes-$(1)
path-classes-$(1): $(3) scripts/path_classes.tcl $(5) $(7)
	@mkdir -p $(PATH_CLASSES_BUILD)
	@for pair in $(PATH_CLASSES_CORNERS); do \
	  corner=$$$${pair%%:*}; check=$$$${pair##*:}; \
	  env TOP=$(2) NETLIST=$(3) LEFS='$(strip $(PATH_CLASSES_LEFS) $(if $(6),$(6)/fec_slice.lef))' \
	    LIBS="$$$$(echo '$(strip $(FEC_SLICE_SLOW_LIBS) $(FEC_SLICE_MACRO_LIBS))' | sed "s/_SS_/_$$$${corner}_/g") \
	      $(if $(6),$(6)/fec_slice_$$$${corner}.lib)" \
	    SPEF=$(BUILD)/signoff/$(4)/parasitics/$$$$corner.spef SDC=$(7) CLASSES=$(5) CHECKS=$$$$check \
	    MARGIN=$(PATH_CLASSES_MARGIN) PHYSICAL_CELLS='TAPCELL* FILLER* DECAP*' \
	    REPORT=$(PATH_CLASSES_BUILD)/$(1)_$$$$corner.rpt ENDPOINTS=$(PATH_CLASSES_BUILD)/$(1)_$$$$corner.tsv \
	    $(PATH_CLASSES_TOOL) scripts/path_classes.tcl > $(PATH_CLASSES_BUILD)/$(1)_$$$$corner.log 2>&1 || \
	    { tail -5 $(PATH_CLASSES_BUILD)/$(1)_$$$$corner.log; exit 1; }; \
	  echo "$(1) $$$$corner: $(PATH_CLASSES_BUILD)/$(1)_$$$$corner.rpt"; \
	done
endef

# release 2.0's and 2.1's layouts at 1,000 ps and at the grade's 909 ps,
# and release 3.0's at 909 ps
PATH_CLASSES_SLICE = scripts/path_classes_slice.tsv
PATH_CLASSES_TOP = scripts/path_classes_top.tsv
$(eval $(call path_classes_run,slice_1_0,fec_slice,$(BUILD)/fec_slice/final.v,fec_slice,$(PATH_CLASSES_SLICE),,constraints/fec_slice/func.sdc))
$(eval $(call path_classes_run,slice_2_0,fec_slice,$(BUILD)/fec_slice_2_0/final.v,fec_slice_2_0,$(PATH_CLASSES_SLICE),,constraints/fec_slice/func.sdc))
$(eval $(call path_classes_run,slice_2_0_at_909,fec_slice,$(BUILD)/fec_slice_2_0/final.v,fec_slice_2_0,$(PATH_CLASSES_SLICE),,constraints/fec_slice_3_0/func.sdc))
$(eval $(call path_classes_run,slice_3_0,fec_slice,$(BUILD)/fec_slice_3_0/final.v,fec_slice_3_0,$(PATH_CLASSES_SLICE),,constraints/fec_slice_3_0/func.sdc))
$(eval $(call path_classes_run,top_2_1,irrawaddy_fec,$(BUILD)/irrawaddy_fec_2_1/final.v,irrawaddy_fec_2_1,$(PATH_CLASSES_TOP),$(BUILD)/fec_slice_2_0/views,constraints/irrawaddy_fec/func.sdc))
$(eval $(call path_classes_run,top_2_1_at_909,irrawaddy_fec,$(BUILD)/irrawaddy_fec_2_1/final.v,irrawaddy_fec_2_1,$(PATH_CLASSES_TOP),$(BUILD)/fec_slice_2_0/views,constraints/irrawaddy_fec_3_0/func.sdc))
$(eval $(call path_classes_run,top_3_0,irrawaddy_fec,$(BUILD)/irrawaddy_fec_3_0/final.v,irrawaddy_fec_3_0,$(PATH_CLASSES_TOP),$(BUILD)/fec_slice_3_0/views,constraints/irrawaddy_fec_3_0/func.sdc))

.PHONY: path-classes
path-classes: path-classes-slice_2_0 path-classes-slice_2_0_at_909 path-classes-slice_3_0 \
  path-classes-top_2_1 path-classes-top_2_1_at_909 path-classes-top_3_0

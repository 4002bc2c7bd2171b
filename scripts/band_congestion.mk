# M6 and M5 use of a slice's global routes over its north and south macro
# bands, from the router's gcell grid in the global route's database
# (make band-congestion BAND_CONGESTION_BUILD=build/fec_slice_4_1)
BAND_CONGESTION_BUILD ?= $(BUILD)/fec_slice
BAND_CONGESTION_LIMIT ?= 85
BAND_CONGESTION_ADJUSTMENT ?= $(FEC_SLICE_ROUTE_ADJUSTMENT)
BAND_CONGESTION_LAYERS ?= M2-M6
# region reserves of the route, as layer, share and box in um, repeated
BAND_CONGESTION_REGIONS ?=

.PHONY: band-congestion
band-congestion: $(BAND_CONGESTION_BUILD)/07_gcell_usage.rpt scripts/band_congestion.py scripts/layout_reader.py
	python3 scripts/band_congestion.py --usage $< --def $(BAND_CONGESTION_BUILD)/07_global_route.def \
	  --lef $(FEC_SLICE_MACRO_LEFS) --limit $(BAND_CONGESTION_LIMIT) > $(BAND_CONGESTION_BUILD)/band_congestion.txt; \
	  status=$$?; cat $(BAND_CONGESTION_BUILD)/band_congestion.txt; exit $$status

$(BAND_CONGESTION_BUILD)/07_gcell_usage.rpt: $(BAND_CONGESTION_BUILD)/07_global_route.odb flow/fec_slice_5_0/gcell_usage.tcl
	env INPUT_DB=$< REPORT=$@.new REPORT_LAYERS='M2 M3 M4 M5 M6' ROUTING_LAYERS=$(BAND_CONGESTION_LAYERS) \
	  ROUTE_ADJUSTMENT=$(BAND_CONGESTION_ADJUSTMENT) $(if $(BAND_CONGESTION_REGIONS),REGION_ADJUSTMENTS='$(BAND_CONGESTION_REGIONS)') \
	  $(PNR) flow/fec_slice_5_0/gcell_usage.tcl \
	  > $(BAND_CONGESTION_BUILD)/07_gcell_usage.log 2>&1 || { tail -5 $(BAND_CONGESTION_BUILD)/07_gcell_usage.log; exit 1; }
	mv $@.new $@

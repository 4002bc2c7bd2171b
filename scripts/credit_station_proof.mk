# Sign-off's mutant check leaves one survivor on the top: the credit stations'
# reset removed (spine_rst_n stuck at 1 in their block). A miter of the top and
# a copy with that change proves them equal at the ports under the reset rule
# of the document Interface, section Reset. The second target shows that the
# same check fails when the east port's credit register loses its reset,
# which lets a credit from cycle H + 3 count.
CREDIT_STATION_BUILD = $(BUILD)/credit_station_proof
CREDIT_STATION_RTL ?= $(ECO_4_0_SOURCES)/rtl
CREDIT_STATION_SOURCES ?= eco-4-0-sources
CREDIT_STATION_SBY = tests/formal/credit_station_reset/credit_station_reset.sby

# $(call credit_station_pair,RUN,FILE,LINE,MUTATED LINE) copies the RTL twice
# and changes exactly one line of FILE in the second copy.
define credit_station_pair
	rm -rf $(CREDIT_STATION_BUILD)/$(1)
	mkdir -p $(CREDIT_STATION_BUILD)/$(1)
	cp -r $(CREDIT_STATION_RTL) $(CREDIT_STATION_BUILD)/$(1)/original
	cp -r $(CREDIT_STATION_RTL) $(CREDIT_STATION_BUILD)/$(1)/mutant
	test "$$(grep -cF "$(3)" $(CREDIT_STATION_BUILD)/$(1)/mutant/$(2))" = 1
	sed -i "s/$(3)/$(4)/" $(CREDIT_STATION_BUILD)/$(1)/mutant/$(2)
	test "$$(diff $(CREDIT_STATION_BUILD)/$(1)/original/$(2) $(CREDIT_STATION_BUILD)/$(1)/mutant/$(2) | grep -c '^>')" = 1
endef

.PHONY: credit-station-reset-proof credit-station-reset-proof-fails
credit-station-reset-proof: $(CREDIT_STATION_SOURCES)
	$(call credit_station_pair,equivalent,irrawaddy_fec.sv,if (!spine_rst_n) begin,if (!1'b1) begin)
	CREDIT_STATION_DESIGNS=$(CREDIT_STATION_BUILD)/equivalent TMPDIR=/tmp \
	  sby -f -d $(CREDIT_STATION_BUILD)/equivalent/proof $(CREDIT_STATION_SBY) proof

# SBY exits with 2 only for a failed assertion with its trace. The proof
# fails first on the registers it asserts, so a second run asserts the
# boundary alone, and its trace shows the difference at the ports.
credit-station-reset-proof-fails: $(CREDIT_STATION_SOURCES)
	$(call credit_station_pair,not_equivalent,east_port.sv,if (!rst_n) begin,if (!1'b1) begin)
	for task in proof ports; do \
	  status=0; \
	  CREDIT_STATION_DESIGNS=$(CREDIT_STATION_BUILD)/not_equivalent TMPDIR=/tmp \
	    sby -f -d $(CREDIT_STATION_BUILD)/not_equivalent/$$task $(CREDIT_STATION_SBY) $$task || status=$$?; \
	  test $$status = 2 || exit 1; \
	  test -s $(CREDIT_STATION_BUILD)/not_equivalent/$$task/engine_0/trace.vcd || exit 1; \
	done

POWER_SCRIPT = scripts/power/bump_sources.py
POWER_BUILD = build/power
POWER_DEF ?= $(FLOW_RESULTS)/6_final.def
POWER_TEST_DEF ?= $(FLOW_RESULTS)/3_place.def

.PHONY: power-sources power-self-test

# FEED POINTS UNDER THE BUMPS
power-sources: $(POWER_DEF)
	python3 $(POWER_SCRIPT) $< --pads signoff/urmia_cse.power.toml --single signoff/urmia_cse.single.toml
	signoff validate $(SIGNOFF_CONFIG)
	signoff validate signoff/urmia_cse.single.toml

# BAD INPUT
# The generator must pass on the placed design and fail once the VSS straps on M9
# are taken out of it.
power-self-test: $(POWER_TEST_DEF)
	mkdir -p $(POWER_BUILD)
	rm -f $(POWER_BUILD)/bad_pads.toml $(POWER_BUILD)/bad_single.toml
	python3 $(POWER_SCRIPT) $< --pads $(POWER_BUILD)/good_pads.toml --single $(POWER_BUILD)/good_single.toml
	awk '/^SPECIALNETS/ { special = 1 } /^END SPECIALNETS/ { special = 0 } special && $$1 == "-" { net = $$2 } \
	  !(special && net == "VSS" && $$1 == "NEW" && $$2 == "M9")' $< > $(POWER_BUILD)/no_vss_straps.def
	! python3 $(POWER_SCRIPT) $(POWER_BUILD)/no_vss_straps.def --pads $(POWER_BUILD)/bad_pads.toml \
	  --single $(POWER_BUILD)/bad_single.toml > $(POWER_BUILD)/bad.log 2>&1
	grep -q "FAIL VSS: no M9 strap of VSS under the pad" $(POWER_BUILD)/bad.log
	test ! -e $(POWER_BUILD)/bad_pads.toml
	@echo "power-self-test: the feed point generator failed on a design without VSS straps"

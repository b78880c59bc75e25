POWER_SCRIPT = scripts/power/bump_sources.py
POWER_BUILD = build/power
POWER_DEF ?= $(FLOW_RESULTS)/6_final.def
POWER_TEST_DEF ?= $(FLOW_RESULTS)/3_place.def

POWER_HALF_PITCH = 25
POWER_MOVED = signoff/urmia_cse.half_x.toml signoff/urmia_cse.half_y.toml signoff/urmia_cse.half_xy.toml \
  signoff/urmia_cse.corner_vdd.toml signoff/urmia_cse.corner_vss.toml \
  signoff/urmia_cse.corner_vdd_fed.toml signoff/urmia_cse.corner_vss_fed.toml
POWER_CORNER_PAD = 220.5 331.5

.PHONY: power-sources power-moved power-self-test

# FEED POINTS UNDER THE BUMPS
power-sources: $(POWER_DEF)
	python3 $(POWER_SCRIPT) $< --pads signoff/urmia_cse.power.toml --single signoff/urmia_cse.single.toml
	signoff validate $(SIGNOFF_CONFIG)
	signoff validate signoff/urmia_cse.single.toml

# MOVED BUMP ARRAY
# The quadrant may place the block at any offset of its bump array. Each
# configuration keeps its own head and gets new pad points at its end. The two
# corner offsets drop the pad column at x = 220.6 um over the die edge and put the
# next row 25 um south of the page-request table (222.2, 310.3), which leaves one
# rail's nearest pad as far from that table as the die allows. The fed cases add
# a pad of that rail in the die's corner, 1.15 um below the north edge so that
# every point stays on the straps, which end at y = 338.3 um.
power-moved: $(POWER_DEF)
	python3 $(POWER_SCRIPT) $< --pads signoff/urmia_cse.half_x.toml --offset $(POWER_HALF_PITCH) 0
	python3 $(POWER_SCRIPT) $< --pads signoff/urmia_cse.half_y.toml --offset 0 $(POWER_HALF_PITCH)
	python3 $(POWER_SCRIPT) $< --pads signoff/urmia_cse.half_xy.toml --offset $(POWER_HALF_PITCH) $(POWER_HALF_PITCH)
	python3 $(POWER_SCRIPT) $< --pads signoff/urmia_cse.corner_vdd.toml --offset -4.4 10.3
	python3 $(POWER_SCRIPT) $< --pads signoff/urmia_cse.corner_vss.toml --offset 20.6 35.3
	python3 $(POWER_SCRIPT) $< --pads signoff/urmia_cse.corner_vdd_fed.toml --offset -4.4 10.3 \
	  --extra-pad VDD $(POWER_CORNER_PAD)
	python3 $(POWER_SCRIPT) $< --pads signoff/urmia_cse.corner_vss_fed.toml --offset 20.6 35.3 \
	  --extra-pad VSS $(POWER_CORNER_PAD)
	for config in $(POWER_MOVED); do signoff validate $$config || exit 1; done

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

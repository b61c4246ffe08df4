BUMPS_CASE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# BUMP MAP CASE
# Release 1.0's lattice (origin 4 and 14 um) on the compact die, with its keep-out rule,
# moves a VDD pad beside the keep-out onto a VSS pad, so the bump map must fail on it. The
# same die with the lattice centred and the moved pads kept clear must pass.
BUMPS_CASE_BUILD ?= $(BUMPS_CASE_ROOT)/build/bump_study
BUMPS_CASE_DEF = $(BUMPS_CASE_ROOT)/tests/cases/bump_overlap_compact.def
bumps_case = python3 $(BUMPS_CASE_ROOT)/scripts/bump_map.py --def $(BUMPS_CASE_DEF) --pitch 50 --pad 16 --keepout 40 30 5
.PHONY: bump-map-case
bump-map-case:
	mkdir -p $(BUMPS_CASE_BUILD)
	! $(bumps_case) --origin 4 14 > $(BUMPS_CASE_BUILD)/bump_case_release.log 2>&1
	grep "^FAIL pads VDD at .* and VSS at .*, overlapping" $(BUMPS_CASE_BUILD)/bump_case_release.log
	$(bumps_case) --centre --keepout-rule clear > $(BUMPS_CASE_BUILD)/bump_case_centred.log 2>&1 \
	    || { cat $(BUMPS_CASE_BUILD)/bump_case_centred.log; exit 1; }
	cat $(BUMPS_CASE_BUILD)/bump_case_centred.log
	@echo "The bump map fails on release 1.0's lattice on the compact die and passes centred, as it must"

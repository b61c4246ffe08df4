# CLOCK SKEW ACROSS THE LEVELS
# Insertion delay of every register group, and the skew of the top's registers at each
# lane's pins against that lane's boundary registers, on both levels' final netlists and
# parasitics from their whole sign-off runs, at SS and FF.
.PHONY: clock-skew clock-skew-case
clock-skew:
	cd $(ROOT) && $(call timing_session,scripts/clock_skew.tcl)

# The check must fail on both sides of u_lane2 at both corners when that lane's clock
# arrives 300 ps late, and the top's registers then lie over 150 ps ahead of it.
CLOCK_CASE = $(BUILD)/clock_skew_case
clock-skew-case:
	mkdir -p $(CLOCK_CASE)
	cd $(ROOT) && ! CLOCK_SKEW_EXTRA_SDC=$(ROOT)/tests/cases/clock_skew_lane_late.sdc CLOCK_SKEW_LOG_FOLDER=$(CLOCK_CASE) \
	    $(call timing_session,scripts/clock_skew.tcl) > $(CLOCK_CASE)/clock_skew.log 2>&1
	awk '$$4 == "skew" && $$5 == "u_lane2" && $$11 < -150 && $$NF == "FAIL" { count++ } END { exit count != 4 }' \
	    $(CLOCK_CASE)/clock_skew.log
	grep -q "^CLOCK SKEW FAIL" $(CLOCK_CASE)/clock_skew.log
	@echo "The clock skew check fails on the bad case, as it must"

# Place-and-route tool

# The flow's make runs every stage in this tool, which takes OpenROAD's commands
export OPENROAD_EXE ?= $(shell command -v laypnr)

# Checks of a placed level. The session stops where a constraint matches nothing,
# and ends in failure on an illegal placement or macro, a supply pin on no net, a
# register without a clock, or an end that no constraint times. $(1) is the record.
# At the top, the partitions' timing models note pins that one net drives or ties
# (STA-3792, STA-3793); those notes pass.
PNR_CHECK_ARGS = --no-guess --allow STA-3792,STA-3793 --run-record $(1)
PNR_CHECK_TCL := $(CURDIR)/tools/pnr_checks.tcl

# Clock tree balance on the global routes, which the global route hooks run; a level
# may bound its skew by CLOCK_BALANCE_SKEW
export CLOCK_BALANCE_TCL := $(CURDIR)/tools/clock_balance.tcl

# Repair settings that the top's global route hook applies before its repair
export TOP_REPAIR_SETTINGS_TCL := $(CURDIR)/tools/repair_settings.tcl

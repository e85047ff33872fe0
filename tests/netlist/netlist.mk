# ============================================================================
# netlist.mk  Shift, BIST and four-state checks of the final netlists
# ============================================================================
# Each check prints one PASS or FAIL line and fails on any missing input.
# A *-fails target runs its check on a bad input and passes only when the
# check fails there. NETLIST_TOP_STAGE names an earlier top database (for
# example 3_place) whose netlist stands in while the top has no final one.

BUILD                 ?= build
NETLIST_WORK          := $(BUILD)/netlist
NETLIST_GROUP_RESULTS := $(BUILD)/spm_group/results/ihp-sg13g2/spm_group/base
NETLIST_TOP_STAGE     ?= 6_final

# The group's final netlist is the one its sign-off configuration names,
# after the ECO; its chains are those stitched at placement. The top's
# final database and its chains lie in the folder that its configuration
# names. An earlier top stage exists only in the flow's base folder, since
# the ECO variants start from the routed database.
NETLIST_GROUP_ODB     := $(shell sed -n '/^\[files\]/,/^\[/s/^odb *= *"\(.*\)"/\1/p' signoff/spm_group.toml)
NETLIST_TOP_FINAL     := $(patsubst %/,%,$(dir $(shell sed -n '/^\[files\]/,/^\[/s/^odb *= *"\(.*\)"/\1/p' signoff/spm.toml)))
NETLIST_TOP_RESULTS   := $(if $(filter 6_final,$(NETLIST_TOP_STAGE)),$(NETLIST_TOP_FINAL),$(BUILD)/spm/results/ihp-sg13g2/spm/base)
NETLIST_GROUP_NETLIST := $(NETLIST_GROUP_ODB:.odb=.v)
NETLIST_THREADS       ?= 2

NETLIST_CHECK = NETLIST_WORK=$(NETLIST_WORK) \
                NETLIST_GROUP_RESULTS=$(NETLIST_GROUP_RESULTS) \
                NETLIST_GROUP_NETLIST=$(NETLIST_GROUP_NETLIST) \
                NETLIST_TOP_RESULTS=$(NETLIST_TOP_RESULTS) \
                NETLIST_TOP_STAGE=$(NETLIST_TOP_STAGE) \
                NETLIST_THREADS=$(NETLIST_THREADS) \
                tests/netlist/netlist_check.sh

.PHONY: scan-shift-group scan-shift bist-netlist reset-four-state \
        scan-shift-group-fails scan-shift-fails bist-netlist-fails reset-four-state-fails

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
scan-shift-group:
	$(NETLIST_CHECK) scan-group

scan-shift:
	$(NETLIST_CHECK) scan-top

bist-netlist:
	$(NETLIST_CHECK) bist

reset-four-state:
	$(NETLIST_CHECK) reset

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# A group flip-flop bypassed in chain 0, the top's groups 1 and 2 on each
# other's shift phase, a stuck data-out bit in bank 5's macro, and the
# apb_ready register without its reset.
scan-shift-group-fails:
	$(NETLIST_CHECK) scan-group bad

scan-shift-fails:
	$(NETLIST_CHECK) scan-top bad

bist-netlist-fails:
	$(NETLIST_CHECK) bist bad

reset-four-state-fails:
	$(NETLIST_CHECK) reset bad

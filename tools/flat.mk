# Flat timing tool command

LAYPNR ?= /usr/local/bin/laypnr
FLAT_TIMER ?= $(LAYPNR)
FLAT_THREADS ?= 4

# One session of scripts/flat_timing.tcl, whose inputs come in FLAT_* variables set ahead of the call;
# $(1) is the report's path without .tsv, and the session's log lies beside it. The design is linked
# from Liberty alone, so the timer's warning that no LEF was read is expected; any other warning or
# error fails the session.
RUN_FLAT = FLAT_REPORT=$(1).tsv $(FLAT_TIMER) -exit -no_init -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	> $(1).log 2>&1 || { tail -5 $(1).log; echo "flat timing: the session failed, see $(1).log"; exit 1; }; \
	if grep -E '^\[(ERROR|WARNING)' $(1).log | grep -v 'LPN-0068'; then \
	  echo "flat timing: messages in $(1).log"; exit 1; fi

# Pumori-SDE own checks

FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
DB ?= $(FLOW_DIR)/6_final.odb
SDC ?=
# A SPEF beside the database, where the flow wrote one, replaces the placement estimate
SPEF ?= $(wildcard $(DB:.odb=.spef))
OWN_DIR ?= build/own
OWN_THREADS ?= 4
OWN_TIMEOUT ?= 1800
OWN_PYTHON ?= python3

own_checks = own-scan own-chains own-xcheck own-fanout own-stage-slack own-vt own-physical
own_bad = $(OWN_DIR)/bad
own_make = $(MAKE) --no-print-directory -f scripts/own.mk

.PHONY: own $(own_checks) $(own_checks:=-fails)

# Run one check script in openroad under a time limit, and name it when it stops
own_openroad = @mkdir -p $(OWN_DIR); \
	timeout $(OWN_TIMEOUT) env DB=$(DB) SDC=$(SDC) SPEF=$(SPEF) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(OWN_THREADS) \
	$(OPENROAD) -no_init -no_splash -threads $(OWN_THREADS) -exit scripts/$(1).tcl \
	|| { echo "$(1): FAIL openroad stopped with status $$?"; exit 1; }

# Build a bad input with an openroad script from the database under test
own_bad_db = @mkdir -p $(own_bad); \
	DB=$(DB) BAD_DB=$(own_bad)/$(2) $(OPENROAD) -no_init -no_splash -exit scripts/$(1).tcl

# Run a check on a bad input; pass only when it fails and prints the expected line
define own_expect_failure
	@echo "$(1)-fails: running $(1) $(2)"
	@if $(own_make) $(1) $(2) > $(own_bad)/$(1).log 2>&1; then \
		echo "$(1)-fails: FAIL the check passed the bad input"; exit 1; fi
	@grep -E '$(3)' $(own_bad)/$(1).log || { echo "$(1)-fails: FAIL no line matches '$(3)'"; exit 1; }
	@echo "$(1)-fails: PASS the check failed on the bad input"
endef

# Checks
own-scan:
	timeout $(OWN_TIMEOUT) env FLOW_HOME=$(FLOW_HOME) $(OWN_PYTHON) -B scripts/scan_shift.py --db $(DB) --work $(OWN_DIR)/scan

own-chains:
	$(call own_openroad,check_chains)

own-xcheck:
	timeout $(OWN_TIMEOUT) env FLOW_HOME=$(FLOW_HOME) $(OWN_PYTHON) -B scripts/xcheck.py --db $(DB) --work $(OWN_DIR)/xcheck

own-fanout:
	$(call own_openroad,fanout)

own-stage-slack:
	$(call own_openroad,stage_slack)

own-vt:
	$(call own_openroad,vt_share)

own-physical:
	$(call own_openroad,physical_figures)

# Bad inputs
own-scan-fails:
	$(call own_bad_db,scan_cut_chain,scan_cut.odb)
	$(call own_expect_failure,own-scan,DB=$(own_bad)/scan_cut.odb OWN_DIR=$(own_bad),chain +5: .*BROKEN)
	$(call own_bad_db,scan_loose_copy,scan_loose.odb)
	$(call own_expect_failure,own-scan,DB=$(own_bad)/scan_loose.odb OWN_DIR=$(own_bad),VIOLATION .*CLONE[0-9]+_ is in no chain)

own-chains-fails:
	$(call own_bad_db,scan_loose_copy,scan_loose.odb)
	$(call own_expect_failure,own-chains,DB=$(own_bad)/scan_loose.odb,VIOLATION 1 of [0-9]+ scan flops are in no chain)

own-xcheck-fails:
	$(call own_bad_db,xcheck_float_output,float_output.odb)
	$(call own_expect_failure,own-xcheck,DB=$(own_bad)/float_output.odb OWN_DIR=$(own_bad),m_disp_tvalid +UNKNOWN)

own-fanout-fails:
	$(call own_bad_db,fanout_extra_loads,extra_loads.odb)
	$(call own_expect_failure,own-fanout,DB=$(own_bad)/extra_loads.odb,dm_s9_frame_last.* [3-9][0-9]$$)

# Doubling the clock period leaves every arithmetic stage far more than a quarter period to spare
own-stage-slack-fails:
	@mkdir -p $(own_bad)
	sed 's/-period 941 /-period 1882 /' constraints/pumori_sde_func.sdc > $(own_bad)/func_slow_clock.sdc
	$(call own_expect_failure,own-stage-slack,SDC=$(own_bad)/func_slow_clock.sdc,VIOLATION dm_s6 .* to spare)

own-vt-fails:
	$(call own_bad_db,vt_swap_slvt,slvt.odb)
	$(call own_expect_failure,own-vt,DB=$(own_bad)/slvt.odb,FAIL SLVT is)

own-physical-fails:
	$(call own_bad_db,physical_no_clock,no_clock.odb)
	$(call own_expect_failure,own-physical,DB=$(own_bad)/no_clock.odb,FAIL clk reaches no register)

# Every check and every bad input, going on past a failure
own:
	@failed=""; \
	for target in $(own_checks) $(own_checks:=-fails); do \
		$(own_make) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own: FAIL$$failed"; exit 1; fi; \
	echo "own: PASS"

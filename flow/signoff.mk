# Whole sign-off from a clean checkout, level by level: every stage to GDS, the views, the sign-off
# command and the project checks for release 1.2, then for revision 2 and for the derivative
# sounding_correlator_u6, each through its own flow (flow/levels.mk). make signoff

SIGNOFF_LOG = $(B)/logs/signoff_run.log
CHECKS_LOG = $(B)/logs/project_checks.log
LEVEL_LOGS = $(SIGNOFF_LOG):$(CHECKS_LOG) $(REV2_SIGNOFF_LOG):$(REV2_CHECKS_LOG) $(U6_SIGNOFF_LOG):$(U6_CHECKS_LOG)

# Verdict and project checks of each level, given as SIGNOFF_LOG:CHECKS_LOG. The status fails
# unless every level is PASS or OPEN and none of its project checks failed.
define signoff_verdicts
status=0; \
for pair in $(1); do \
  run=$${pair%%:*}; checks=$${pair#*:}; \
  grep "^SIGNOFF " $$run || echo "no sign-off verdict in $$run"; \
  grep "^project checks:" $$checks || echo "no project checks summary in $$checks"; \
  grep -q "^SIGNOFF \(PASS\|OPEN\)" $$run && grep -q "^project checks:" $$checks \
    && ! grep -q "^project checks:.* [1-9][0-9]* failed" $$checks || status=1; \
done; \
exit $$status
endef

# The levels run one after the other, each in a make of its own, so that no two detailed routes
# run side by side: the block's peaked at 26.9 GB on 8 threads, on a machine of 48 GB without swap.
# The logs of the last sign-off go first, so that a level that stops early cannot pass on an old
# verdict. Each level's peak memory by stage follows its run.
signoff:
	rm -f $(subst :, ,$(LEVEL_LOGS))
	-$(MAKE) --no-print-directory signoff-run project-checks
	-$(MAKE) --no-print-directory -s memory-report
	-$(MAKE) --no-print-directory rev2-signoff-run rev2-project-checks
	-$(MAKE) --no-print-directory -s rev2-memory-report
	-$(MAKE) --no-print-directory u6-signoff-run u6-project-checks
	-$(MAKE) --no-print-directory -s u6-memory-report
	@$(call signoff_verdicts,$(LEVEL_LOGS))

.PHONY: signoff signoff-run project-checks

signoff-run: gds views $(MACRO_VIEWS)
	@mkdir -p $(B)/logs
	-signoff run signoff/sounding_correlator.toml -j $(NUM_THREADS) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG)

project-checks: gds views
	@mkdir -p $(B)/logs
	-NUM_THREADS=$(NUM_THREADS) scripts/project_checks.sh $(B) 2>&1 | tee $(CHECKS_LOG)

# Sign-off of every level from a clean checkout: the partition to GDS and its run, then the top,
# then the project's own checks. It takes hours and runs outside CI. Every step runs even when one
# before it fails, and the target fails if any did. SIGNOFF_FLAGS=--record renews the main figures
# in runs/signoff.csv, to be committed after a run that moved them.

.PHONY: signoff signoff-checks stage-md5
SIGNOFF_FLAGS ?=

signoff:
	@failed=; \
	$(MAKE) --no-print-directory link-signoff || failed="$$failed link-signoff"; \
	$(MAKE) --no-print-directory top-signoff || failed="$$failed top-signoff"; \
	$(MAKE) --no-print-directory signoff-checks || failed="$$failed signoff-checks"; \
	scripts/stage_md5.sh $(BUILD) | tee $(BUILD)/stage_md5.txt || failed="$$failed stage-md5"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and every own check ran; read the verdicts above"

# the targets that the sign-off command does not measure, each beside its refusal of a broken input
# Both lines run in full (-k) even when one check fails; the target fails at the end.
signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory -k check-xprop check-scan check-strobe check-latency checks-layout || status=1; \
	$(MAKE) --no-print-directory -k check-xprop-bad check-scan-bad check-strobe-bad check-latency-bad checks-layout-bad || status=1; \
	$(MAKE) --no-print-directory -k check-macro-edges check-top-macro-edges link-antenna-strict top-antenna-strict || status=1; \
	$(MAKE) --no-print-directory -k check-macro-edges-bad antenna-strict-bad || status=1; \
	exit $$status

# md5 of every stage database, which the record of a clean run lists
stage-md5:
	scripts/stage_md5.sh $(BUILD)

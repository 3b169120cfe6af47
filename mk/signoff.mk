# Sign-off of every level from a clean checkout: the partition to GDS and its run, then the top,
# then the project's own checks. It takes hours and runs outside CI.

.PHONY: signoff signoff-checks

signoff:
	$(MAKE) --no-print-directory link-signoff
	$(MAKE) --no-print-directory top-signoff
	$(MAKE) --no-print-directory signoff-checks
	@echo "signoff: every level and every own check ran; read the verdicts above"

# the targets that the sign-off command does not measure, each beside its refusal of a broken input
signoff-checks:
	$(MAKE) --no-print-directory check-xprop check-scan check-strobe check-latency checks-layout
	$(MAKE) --no-print-directory check-xprop-bad check-scan-bad check-strobe-bad check-latency-bad checks-layout-bad

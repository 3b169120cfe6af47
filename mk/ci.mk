# Checks that run on every landing (the README's test command is `make ci`)

CI_OUT := build/ci

.PHONY: ci ci-function ci-flow ci-top-synth ci-early

ci:
	mkdir -p $(CI_OUT)
	$(MAKE) --no-print-directory -j3 ci-function ci-flow ci-top-synth
	$(MAKE) --no-print-directory ci-early
	@echo "ci: every check passed"

# testbench, design description, coverage and mutants at both levels
ci-function:
	signoff run signoff/jrx_link.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/jrx_link.function
	signoff run signoff/jrx.toml -j 6 --only lock,design,bench,coverage,mutants --out $(CI_OUT)/jrx.function

# the partition through global placement, with its constraint, macro, supply and floorplan checks
# (the floorplan check is also run on a broken copy and must fail there)
ci-flow:
	$(MAKE) --no-print-directory link-ci

# the top's synthesized netlist, with the partition as a black box
ci-top-synth:
	$(MAKE) --no-print-directory top-ci

# constraints and taps before routing, at both levels
ci-early:
	signoff run signoff/jrx_link.toml --early $(LINK_BUILD)/5_1_global.odb --out $(CI_OUT)/jrx_link.early
	signoff run signoff/jrx.toml --early $(TOP_BUILD)/synth.v --out $(CI_OUT)/jrx.early

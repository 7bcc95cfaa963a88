.PHONY: ci

# the README's test command
ci:
	bash .ci/steps
include tools/scan.mk

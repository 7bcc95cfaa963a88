.PHONY: ci

# the README's test command
ci:
	bash .ci/steps

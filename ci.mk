.PHONY: ci

# Connection trial of the spare clusters on the routed layout
.PHONY: connection-trial connection-trial-test
connection-trial connection-trial-test:
	@echo "$@: not written yet"; exit 1

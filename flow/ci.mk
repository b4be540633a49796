# Continuous integration, run by .ci/run

.PHONY: ci ci-flow

# the function checks and the flow share no files, so CI runs them side by side
ci-flow: place check-floorplan check-floorplan-negative early

ci:
	$(MAKE) -j 2 test ci-flow

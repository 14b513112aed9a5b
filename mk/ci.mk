# Continuous integration and sign-off

CI_DIR := $(BUILD)/ci

.PHONY: ci signoff-function signoff-early

# Run every CI step and count the results
ci:
	bash scripts/ci_steps.sh

# Check the bench, coverage and mutants of both levels
signoff-function:
	signoff run signoff/rxfe_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/lane_function
	signoff run signoff/rxfe_top.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/top_function

# Check both levels' constraints and taps on the placed layouts
signoff-early: place-lane place-top
	signoff run signoff/rxfe_lane.toml --early $(BUILD)/lane/place.def --out $(CI_DIR)/lane_early
	signoff run signoff/rxfe_top.toml --early $(BUILD)/top/place.def --out $(CI_DIR)/top_early

# Rebuild both levels to GDS and sign them off, outside CI
.PHONY: signoff
signoff:
	$(MAKE) gds-lane views-lane
	signoff run signoff/rxfe_lane.toml --out $(BUILD)/signoff/rxfe_lane
	$(MAKE) gds-top
	signoff run signoff/rxfe_top.toml --out $(BUILD)/signoff/rxfe_top
	$(MAKE) checks

# Scale the routed top's picture for the README
.PHONY: readme-picture
readme-picture: picture-route-top
	convert $(BUILD)/top/route.png -resize 800x doc/images/rxfe_top_route.png

# PIN TABLE
# Every signal pin of the top stands where the committed table places it. make pin-plan rewrites the table from
# the pin plan and the floorplan numbers.
PIN_PLAN = flow/espoo_tex/pins.csv
PIN_PLAN_FLOORPLAN ?= $(BUILD)/espoo_tex/floorplan/floorplan.tcl

.PHONY: pin-plan

# The floorplan numbers are taken as they stand, so that writing the table never rebuilds a layout.
pin-plan:
	@test -f $(PIN_PLAN_FLOORPLAN) || { echo "pin-plan: no floorplan numbers at $(PIN_PLAN_FLOORPLAN)"; exit 1; }
	python3 -B flow/espoo_tex/pin_plan.py --floorplan $(PIN_PLAN_FLOORPLAN) --out $(PIN_PLAN)

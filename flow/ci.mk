# Landing checks (make ci)
CI_OUT := build/signoff/ci

.PHONY: ci ci-model ci-function ci-part-flow ci-early
ci: ci-model ci-function ci-part-flow ci-early check-equiv-cordic
	@echo "ci: 5 passed, 0 failed"

# Reference model and the cases it writes
ci-model:
	python3 model/test_model.py
	python3 tests/gen_cases.py --check

# Design, bench, coverage and mutants at both levels
ci-function:
	signoff run signoff/lovage_dpe.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/lovage_dpe
	signoff run signoff/dpe_part.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/dpe_part

# The partition through placement, held to its floorplan and scan targets
ci-part-flow: dpe_part-place dpe_part-check

# Constraints and taps before routing, at every level
# The top is judged on its synthesized netlist, with the partition's views
# that the top's flow writes from the partition's floorplan, so that CI does
# not route the partition.
ci-early: ci-part-flow
	$(MAKE) lovage_dpe-synth lovage_dpe-views PART_SOURCE=floorplan
	signoff run signoff/dpe_part.toml --early build/dpe_part/3_place.odb --out $(CI_OUT)/dpe_part.early
	signoff run signoff/lovage_dpe.toml --early build/lovage_dpe/1_synth.v -D part_views=build/lovage_dpe/part --out $(CI_OUT)/lovage_dpe.early

# Project targets: protocol models, packages, continuous integration

SIGNOFF_CONFIG = signoff/ers.toml
CI_DIR = $(BUILD_DIR)/ci

.PHONY: model setup ci ci-function ci-early test-model

# Protocol models, outside CI (about four minutes on four threads)
model:
	protocol/run_models.sh

# Debian packages that the project's targets use beyond the machine's tools
setup:
	apt-get update -qq
	apt-get install -y -qq rumur

# Reference model against its directed cases
test-model:
	$(PYTHON) -m pytest -q tests/test_model.py

# Specification checks of the sources and the bench
ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

# Constraints and taps of the placed design in every mode and corner
ci-early: $(PLACE_DIR)/ers.odb
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/ers.def --out $(CI_DIR)/early

# Everything that CI runs, in order of cost
ci: test-model test-checks ci-function place equiv check-floorplan ci-early
	@echo "ci: PASS"

# Reference model targets

MODEL_PYTHON ?= python3

.PHONY: model-check model-cases

# Run the model checks
model-check:
	$(MODEL_PYTHON) model/check_model.py

# Regenerate the test cases
model-cases:
	$(MODEL_PYTHON) tests/cases/gen_images.py

# Reference model tests and protocol model checks

PYTHON ?= python3

.PHONY: test model

test:
	$(PYTHON) -m pytest -q -p no:cacheprovider test_gsw_model.py

model:
	bash run_models.sh

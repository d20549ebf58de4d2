PYTHON ?= python3
export PYTHONDONTWRITEBYTECODE := 1
CASES := ../tests/cases
SCRATCH := ../build/model/reference

.PHONY: test cases check-cases

test:
	$(PYTHON) -m unittest -v test_psc_model

cases:
	$(PYTHON) make_cases.py --out $(CASES)
	$(PYTHON) make_quadrant_cases.py --out $(CASES)

check-cases:
	rm -rf $(SCRATCH)/cases
	$(PYTHON) make_cases.py --out $(SCRATCH)/cases
	$(PYTHON) make_quadrant_cases.py --out $(SCRATCH)/cases
	diff -r $(SCRATCH)/cases $(CASES)

# ----------------------------------------------------------------------------
# model.mk  Reference model and test case targets
# ----------------------------------------------------------------------------

PYTHON    ?= python3
MODEL_ENV := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1

.PHONY: cases model-test

cases:
	$(MODEL_ENV) $(PYTHON) model/make_cases.py

model-test:
	cd model && $(MODEL_ENV) $(PYTHON) -m unittest test_model

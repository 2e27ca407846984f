# ----------------------------------------------------------------------------
# closure.mk  Closure record generator on good and bad inputs
# ----------------------------------------------------------------------------

.PHONY: closure-unit

closure-unit:
	python3 tests/unit/closure_test.py

PYTHON ?= python3
export PYTHONPATH := $(CURDIR)$(if $(PYTHONPATH),:$(PYTHONPATH))

.PHONY: test ci

test:
	$(PYTHON) -m pytest -q tests

ci: test

# PYTHON MODULES
# The patch step of the late change imports pycosat and numpy, which the
# machine's Python need not hold. Both are installed by name at pinned
# versions from the package registry into the build folder, and the steps
# that import them put that folder first on the module path, so that a new
# machine needs no hand work and every machine runs the same versions.
PYTHON := python3
PY_MODULES_DIR := $(BUILD)/python
PY_PACKAGES := pycosat==0.6.6 numpy==2.4.6
PY_MODULES := $(PY_MODULES_DIR)/installed
PY_ENV = PYTHONPATH=$(abspath $(PY_MODULES_DIR)/site)

.PHONY: python-modules
python-modules: $(PY_MODULES)

$(PY_MODULES_DIR)/modules.key: FORCE
	$(call update_key,$(PYTHON) --version 2>&1; echo $(PY_PACKAGES))

# pip's own cache stays off, so that the step runs with an empty HOME.
$(PY_MODULES): $(PY_MODULES_DIR)/modules.key
	@rm -rf $(PY_MODULES_DIR)/site $@
	$(PYTHON) -m pip install --no-deps --no-cache-dir --disable-pip-version-check --no-input \
	  --target $(PY_MODULES_DIR)/site $(PY_PACKAGES) > $(PY_MODULES_DIR)/pip.log 2>&1 \
	  || { tail -20 $(PY_MODULES_DIR)/pip.log; echo "python-modules: pip could not install $(PY_PACKAGES)"; exit 1; }
	$(PY_ENV) $(PYTHON) -c 'import sys, pycosat, numpy; \
	  found = ["pycosat==" + pycosat.__version__, "numpy==" + numpy.__version__]; \
	  sys.exit(0 if found == "$(PY_PACKAGES)".split() else "python-modules: found %s" % found)'
	@echo "$(PY_PACKAGES)" > $@

MODEL_DIR = $(BUILD)/model

.PHONY: model-test lane-vectors model-cases

# pytest exits 5 when it collects nothing, which fails the target like any other error
model-test:
	@mkdir -p $(MODEL_DIR)
	$(PYTHON) -m pytest -q -p no:cacheprovider model/tests --junitxml=$(MODEL_DIR)/pytest.xml

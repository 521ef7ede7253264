# ============================================================================
# boardmodels.mk  SRAM and flash models and the host-side checkers
# ============================================================================

BOARDMODELS_OUT := $(BUILD)/boardmodels
BOARDMODELS_PY   = PYTHONDONTWRITEBYTECODE=1 $(PYTHON)

.PHONY: board-models

TEST_TARGETS += board-models

# Model self-tests with their planted faults, then the checkers on bad logs
board-models:
	mkdir -p $(BOARDMODELS_OUT)
	$(BOARDMODELS_PY) tb/board/spy_check.py sram-model --out $(BOARDMODELS_OUT)/sram --cases tests/cases/board
	$(BOARDMODELS_PY) tb/board/flash_check.py flash-model --out $(BOARDMODELS_OUT)/flash --cases tests/cases/board
	$(BOARDMODELS_PY) tb/board/readout_check.py selftest --cases tests/cases/board
	$(BOARDMODELS_PY) tb/board/spy_check.py selftest --cases tests/cases/board
	$(BOARDMODELS_PY) tb/board/flash_check.py selftest --cases tests/cases/board
	$(BOARDMODELS_PY) tb/board/early_check.py selftest

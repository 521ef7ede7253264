# ============================================================================
# boardtb.mk  Trigger board at the pins against the model and the host
# ============================================================================

BOARDTB_OUT  := $(BUILD)/boardtb
BOARDTB_JOBS ?= 6
BOARDTB_RUN   = PYTHONDONTWRITEBYTECODE=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) tb/board/run_boardtb.py \
                --out $(BOARDTB_OUT) --jobs $(BOARDTB_JOBS)

# Output timing that gives exactly 32 crossings at the pins, passed from the
# testbench only, to show that the corrected values pass
BOARDTB_RELEASE       ?= 29
BOARDTB_LAUNCH_CYCLES ?= 0

.PHONY: board-tb-build board-tb board-tb-standin board-tb-errors board-tb-resets board-tb-tables board-tb-readout \
        board-tb-spy-flash board-tb-clockloss board-tb-icarus board-tb-fixed board-tb-tables-full board-tb-long board-tb-long32 \
        board-tb-long35 board-tb-spread-drift board-tb-clockloss-drift board-tb-swap-retry board-tb-clean \
        board-tb-edges board-tb-late-ack board-tb-spy-modes board-tb-build-spill board-tb-proto \
        board-tb-spy-wrap board-tb-spy-oneshot board-tb-spy-long board-tb-bc0-move board-tb-lockdrop

TEST_TARGETS += board-tb board-tb-standin board-tb-errors board-tb-resets board-tb-tables board-tb-readout \
                board-tb-spy-flash board-tb-clockloss board-tb-icarus board-tb-spread-drift board-tb-swap-retry \
                board-tb-clockloss-drift board-tb-edges board-tb-late-ack board-tb-spy-modes board-tb-build-spill \
                board-tb-proto board-tb-bc0-move board-tb-lockdrop

# ============================================================================
# CI cases, Verilator, on one shared build
# ============================================================================

# The build holds one make job while its compiler uses BOARDTB_JOBS
board-tb-build:
	$(BOARDTB_RUN) ci --build-only

# Trigger path with Ethernet traffic, then the corrupted-input cases
board-tb: board-tb-build
	$(BOARDTB_RUN) ci --negative

# Planted link, fast-command and frame faults with drifting clocks
board-tb-errors: board-tb-build
	$(BOARDTB_RUN) errors --negative

# Off-time BC0 in mid-traffic and the on-time BC0 that returns the counter
board-tb-bc0-move: board-tb-build
	$(BOARDTB_RUN) bc0_move --negative

# Every domain reset alone in mid-traffic
board-tb-resets: board-tb-build
	$(BOARDTB_RUN) resets --negative

# Shadow table load and swap in mid-traffic
board-tb-tables: board-tb-build
	$(BOARDTB_RUN) tables --negative

# Readout records with flow control and resets of either side
board-tb-readout: board-tb-build
	$(BOARDTB_RUN) readout --negative

# Spy capture read back, flash program, protection and reload
board-tb-spy-flash: board-tb-build
	$(BOARDTB_RUN) spy_flash --negative

# Experiment clock lost and back in mid-traffic, with register requests and
# Ethernet resets through the fallback and the relock
board-tb-clockloss: board-tb-build
	$(BOARDTB_RUN) clockloss --negative

# An access in the first cycle after each domain reset
board-tb-edges: board-tb-build
	$(BOARDTB_RUN) edges --negative

# Bridge acknowledges held past the timeout, ended by the late acknowledge
# and by a joint reset
board-tb-late-ack: board-tb-build
	$(BOARDTB_RUN) late_ack --negative

# Spy modes 1 and 2 and a capture overflow
board-tb-spy-modes: board-tb-build
	$(BOARDTB_RUN) spy_modes --negative

# Counterexamples of the protocol models replayed at the pins
board-tb-proto: board-tb-build
	$(BOARDTB_RUN) proto --negative

# BUILD read in the edges run against the interface document's row
board-tb-build-spill: board-tb-edges
	$(PYTHON) tb/board/build_check.py selftest --cases tests/cases/board
	$(PYTHON) tb/board/build_check.py check $(BOARDTB_OUT)/edges/host.log

# Host model and Ethernet checks against the stand-in board (Icarus)
board-tb-standin:
	$(BOARDTB_RUN) standin --negative

# Four-state run under Icarus to 150 us, past board_valid, pin checks only
board-tb-icarus:
	$(BOARDTB_RUN) ci --simulator icarus --tag _icarus --smoke-us 150 --negative

# ============================================================================
# Outside CI
# ============================================================================

# Same case with the corrected output timing
board-tb-fixed:
	$(BOARDTB_RUN) ci --tag _fixed --release $(BOARDTB_RELEASE) --launch-cycles $(BOARDTB_LAUNCH_CYCLES)

# All 16 units' tables loaded over Ethernet and swapped in mid-traffic
board-tb-tables-full: board-tb-build
	$(BOARDTB_RUN) tables_full --negative

# Links late by 0 and 1 crossings against D = 16, fast-command link drifting,
# a core reset and a resync
board-tb-spread-drift: board-tb-build
	$(BOARDTB_RUN) spread_drift --negative

# The clock-loss case with the fast-command link drifting
board-tb-clockloss-drift: board-tb-build
	$(BOARDTB_RUN) clockloss_drift --negative

# Multiplier lock lost in RUN, relock on the local reference and switch back
# with the output word late in the core crossing
board-tb-lockdrop: board-tb-build
	$(BOARDTB_RUN) lockdrop --negative

# Swap arm whose answer an Ethernet reset cuts, retried in the old session
board-tb-swap-retry: board-tb-build
	$(BOARDTB_RUN) swap_retry --negative

# Long case at both map sizes; make -j2 runs them side by side
board-tb-long: board-tb-long32 board-tb-long35

board-tb-long32:
	$(BOARDTB_RUN) long32

board-tb-long35:
	$(BOARDTB_RUN) long35

# Spy captures through the SRAM address wrap and to the end of a one-shot;
# make -j2 runs them side by side
board-tb-spy-long: board-tb-spy-wrap board-tb-spy-oneshot

board-tb-spy-wrap: board-tb-build
	$(BOARDTB_RUN) spy_wrap --negative

board-tb-spy-oneshot: board-tb-build
	$(BOARDTB_RUN) spy_oneshot --negative

board-tb-clean:
	rm -rf $(BOARDTB_OUT)

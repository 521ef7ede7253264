# ============================================================================
# link.mk  Link receivers: lint, bring-up simulation, synthesis and timing
# ============================================================================

LINK_RTL     := $(sort $(wildcard rtl/link/*.v))
LINK_TB      := rtl/link/smoke/link_smoke_tb.v
LINK_SWEEP_TB := rtl/link/smoke/link_sweep_tb.v
LINK_FAULTS  := $(sort $(wildcard tests/cases/link/*.sed))
LINK_MODELS  := sim/ecp5/IDDRX2F.v sim/ecp5/DELAYF.v sim/ecp5/CLKDIVF.v sim/ecp5/ECLKSYNCB.v
LINK_BUILD   := $(BUILD)/link
LINK_SEED    ?= 1
LINK_CELLS    = $$(yosys-config --datdir)/ecp5/cells_bb.v
LINK_VERILATE = verilator --lint-only -Wall --top-module link_top rtl/link/link_lint.vlt $(LINK_CELLS)

.PHONY: link-lint link-smoke link-faults link-area link-synth link-ooc link-ooc-seeds link-scenarios link-window link-relock \
        link-acquire-labels

TEST_TARGETS += link-lint link-smoke

# ----------------------------------------------------------------------------
# Lint, with one injected unused signal that must be caught
# ----------------------------------------------------------------------------

link-lint:
	mkdir -p $(LINK_BUILD)/lint_fault
	$(LINK_VERILATE) $(LINK_RTL)
	sed 's/history <= window\[10:0\];/history <= window;/' rtl/link/link_word.v > $(LINK_BUILD)/lint_fault/link_word.v
	! $(LINK_VERILATE) $(filter-out rtl/link/link_word.v,$(LINK_RTL)) $(LINK_BUILD)/lint_fault/link_word.v \
	    > $(LINK_BUILD)/lint_fault/lint.log 2>&1
	grep -q "WIDTHTRUNC.*link_word.v" $(LINK_BUILD)/lint_fault/lint.log
	@echo "link-lint: clean, planted fault caught"

# ----------------------------------------------------------------------------
# Bring-up simulation at the pins, the link-state scenario, the eye search
# bench, and the bring-up run with shifted expectations
# ----------------------------------------------------------------------------

$(LINK_BUILD)/smoke.vvp: $(LINK_RTL) $(LINK_TB) $(LINK_MODELS)
	mkdir -p $(LINK_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s link_smoke_tb $(LINK_RTL) $(LINK_TB) $(LINK_MODELS)

$(LINK_BUILD)/sweep.vvp: rtl/link/link_sweep.v $(LINK_SWEEP_TB)
	mkdir -p $(LINK_BUILD)
	iverilog -g2012 -Wall -Wno-timescale -o $@ -s link_sweep_tb rtl/link/link_sweep.v $(LINK_SWEEP_TB)

# The runs take three cores. The acquisition run follows the short sweep
# run, so both end before the link-state run.
link-smoke: $(LINK_BUILD)/smoke.vvp $(LINK_BUILD)/sweep.vvp
	vvp -n $(LINK_BUILD)/smoke.vvp > $(LINK_BUILD)/smoke.log & \
	vvp -n $(LINK_BUILD)/smoke.vvp +states > $(LINK_BUILD)/states.log & \
	( vvp -n $(LINK_BUILD)/sweep.vvp > $(LINK_BUILD)/sweep.log; \
	  vvp -n $(LINK_BUILD)/smoke.vvp +acquire > $(LINK_BUILD)/acquire.log ) & \
	wait
	grep -q "^PASS link smoke" $(LINK_BUILD)/smoke.log
	grep -q "^PASS link smoke" $(LINK_BUILD)/states.log
	grep -q "^PASS link sweep" $(LINK_BUILD)/sweep.log
	grep -q "^PASS link smoke" $(LINK_BUILD)/acquire.log
	grep -q "^acquisition checks: 0 failures" $(LINK_BUILD)/acquire.log
	vvp -n $(LINK_BUILD)/smoke.vvp +fault > $(LINK_BUILD)/smoke_fault.log
	grep -q "^fault run: word [1-9][0-9]*, fast word [1-9][0-9]*, command [1-9][0-9]*, arrival [1-9]" \
	    $(LINK_BUILD)/smoke_fault.log
	@grep -h "words compared\|rotations aligned\|side alignment\|good bit" $(LINK_BUILD)/smoke.log $(LINK_BUILD)/states.log
	@grep "^cases" $(LINK_BUILD)/sweep.log
	@grep "^acquisition" $(LINK_BUILD)/acquire.log
	@echo "link-smoke: passed, fault run caught by every check"

# ----------------------------------------------------------------------------
# Planted faults, outside CI: each copy of a source must fail its named check
# ----------------------------------------------------------------------------

# A fault file names the source on its first line ("# file: rtl/link/x.v"),
# the run on its second ("# run: sweep", "# run: states" or "# run: acquire")
# and on its third the report line that must show the failure
# ("# fails: <pattern>").
link-faults: $(LINK_FAULTS)
	@test -n "$(LINK_FAULTS)"
	@mkdir -p $(LINK_BUILD)/faults
	@for fault in $(LINK_FAULTS); do \
	    name=$$(basename $$fault .sed); dir=$(LINK_BUILD)/faults/$$name; mkdir -p $$dir; \
	    file=$$(sed -n 's/^# file: //p' $$fault); run=$$(sed -n 's/^# run: //p' $$fault); \
	    expect=$$(sed -n 's/^# fails: //p' $$fault); \
	    sed -f $$fault $$file > $$dir/$$(basename $$file); \
	    if cmp -s $$file $$dir/$$(basename $$file); then echo "$$name: the fault changes nothing"; exit 1; fi; \
	    sources=$$(echo " $(LINK_RTL) " | sed "s| $$file | |"); rm -f $$dir/missed; \
	    if [ "$$run" = sweep ]; then \
	        iverilog -g2012 -Wno-timescale -o $$dir/run.vvp -s link_sweep_tb $$dir/link_sweep.v $(LINK_SWEEP_TB) || exit 1; \
	        args=""; \
	    else \
	        iverilog -g2012 -Wno-timescale -o $$dir/run.vvp -s link_smoke_tb $$sources $$dir/$$(basename $$file) \
	            $(LINK_TB) $(LINK_MODELS) || exit 1; \
	        args="+$$run"; \
	    fi; \
	    ( vvp -n $$dir/run.vvp $$args > $$dir/run.log 2>&1; \
	      if grep -q "^PASS" $$dir/run.log || ! grep -q "$$expect" $$dir/run.log; then \
	          echo "$$name: NOT caught"; touch $$dir/missed; \
	      else echo "$$name: caught ($$(grep -o "$$expect" $$dir/run.log | head -1))"; rm -f $$dir/missed; fi ) & \
	    while [ $$(jobs -r | wc -l) -ge 4 ]; do sleep 5; done; \
	done; wait
	@! ls $(LINK_BUILD)/faults/*/missed > /dev/null 2>&1
	@echo "link-faults: every planted fault caught"

# Area of the link receivers, synthesized alone with the board's settings
link-area:
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/area.log \
	    -p "read_verilog $(LINK_RTL); synth_ecp5 -cmp2softlogic -top link_top -run begin:map_gates; \
	        techmap -map +/techmap.v t:\$$alu r:Y_WIDTH<=$(SOFT_ALU_WIDTH) %i; \
	        synth_ecp5 -cmp2softlogic -top link_top -run map_gates:; stat" > /dev/null
	grep -A60 "=== design hierarchy ===" $(LINK_BUILD)/area.log | grep -E "LUT4|CCU2C|TRELLIS_FF|TRELLIS_DPR16X4|PFUMX|L6MUX21"

# ----------------------------------------------------------------------------
# Runs outside CI
# ----------------------------------------------------------------------------

# Reset, resync and new-offset scenarios with the bring-up sweep settings
link-scenarios:
	mkdir -p $(LINK_BUILD)
	iverilog -g2012 -Wno-timescale -o $(LINK_BUILD)/scenarios.vvp -s link_smoke_tb \
	    -Plink_smoke_tb.RUN_CROSSINGS=60000 $(LINK_RTL) $(LINK_TB) $(LINK_MODELS)
	stdbuf -oL vvp -n $(LINK_BUILD)/scenarios.vvp +right_reset +core_reset +resync +new_offset \
	    > $(LINK_BUILD)/scenarios.log
	grep -q "^PASS link smoke" $(LINK_BUILD)/scenarios.log

# Acquisition run with a flipped label bit in place of each malformed idle
# word on link 0. It fails on the present design, which counts the next idle
# word after a bad label as a second label error.
link-acquire-labels: $(LINK_BUILD)/smoke.vvp
	vvp -n $(LINK_BUILD)/smoke.vvp +acquire +labels > $(LINK_BUILD)/acquire_labels.log
	@grep "^acquisition" $(LINK_BUILD)/acquire_labels.log
	grep -q "^PASS link smoke" $(LINK_BUILD)/acquire_labels.log

# Arrival window: links late by 24 to 35 bits on the left, 8 to 19 on the right
link-window:
	mkdir -p $(LINK_BUILD)
	iverilog -g2012 -Wno-timescale -o $(LINK_BUILD)/window.vvp -s link_smoke_tb \
	    -Plink_smoke_tb.RUN_CROSSINGS=30000 $(LINK_RTL) $(LINK_TB) $(LINK_MODELS)
	stdbuf -oL vvp -n $(LINK_BUILD)/window.vvp +window > $(LINK_BUILD)/window.log
	grep "^window link" $(LINK_BUILD)/window.log
	grep -q "^PASS link smoke" $(LINK_BUILD)/window.log

# Relock with the production sweep and link-state settings: every tap, 32
# words per test
link-relock:
	mkdir -p $(LINK_BUILD)
	iverilog -g2012 -Wno-timescale -o $(LINK_BUILD)/relock.vvp -s link_smoke_tb \
	    -Plink_smoke_tb.DWELL=32 -Plink_smoke_tb.MIN_GOOD=8 -Plink_smoke_tb.TAP_SHIFT=0 \
	    -Plink_smoke_tb.HOLDOFF=2048 -Plink_smoke_tb.RESTART_WAIT=480960 -Plink_smoke_tb.DEADLINE=480960 \
	    -Plink_smoke_tb.RUN_CROSSINGS=200000 -Plink_smoke_tb.CHECK_CROSSINGS=300 \
	    $(LINK_RTL) $(LINK_TB) $(LINK_MODELS)
	stdbuf -oL vvp -n $(LINK_BUILD)/relock.vvp > $(LINK_BUILD)/relock.log
	grep "side alignment\|rotations aligned" $(LINK_BUILD)/relock.log
	grep -q "^PASS link smoke" $(LINK_BUILD)/relock.log

link-synth:
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/synth.log \
	    -p "read_verilog $(LINK_RTL); synth_ecp5 -top link_top; stat" > /dev/null
	grep -A40 "=== link_top ===" $(LINK_BUILD)/synth.log | grep -E "LUT4|CCU2C|TRELLIS_FF|DPR16X4|PFUMX|L6MUX21"

# Fabric timing with register stand-ins for the pin cells, clocks at their
# frequencies. Each clock must reach a third over its frequency (160.32 MHz)
# and meet hold. Choose the placement seed with LINK_SEED, or time seeds 1, 2
# and 3 side by side with link-ooc-seeds.
$(LINK_BUILD)/link_ooc.json: $(LINK_RTL) rtl/link/ooc/link_phy_stub.v
	mkdir -p $(LINK_BUILD)
	yosys -q -l $(LINK_BUILD)/ooc_synth.log \
	    -p "read_verilog $(filter-out rtl/link/link_phy.v,$(LINK_RTL)) rtl/link/ooc/link_phy_stub.v; \
	        synth_ecp5 -top link_top -json $@" > /dev/null

LINK_MARGIN := 0.33333

link-ooc: $(LINK_BUILD)/link_ooc.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
	    --json $(LINK_BUILD)/link_ooc.json --pre-pack rtl/link/link_clocks.py \
	    --log $(LINK_BUILD)/ooc_seed$(LINK_SEED).log --report $(LINK_BUILD)/ooc_seed$(LINK_SEED).json \
	    --seed $(LINK_SEED) > /dev/null 2>&1
	grep -E "Max frequency for clock" $(LINK_BUILD)/ooc_seed$(LINK_SEED).log | tail -2
	$(PYTHON) flow/check_timing.py $(LINK_BUILD)/ooc_seed$(LINK_SEED).json --log $(LINK_BUILD)/ooc_seed$(LINK_SEED).log \
	    --clocks rtl/link/ooc/clocks.csv --margin $(LINK_MARGIN)

link-ooc-seeds: $(LINK_BUILD)/link_ooc.json
	$(MAKE) --no-print-directory -k -j3 link-ooc-seed-1 link-ooc-seed-2 link-ooc-seed-3

link-ooc-seed-%: $(LINK_BUILD)/link_ooc.json
	$(MAKE) --no-print-directory link-ooc LINK_SEED=$*

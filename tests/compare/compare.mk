# ==============================================================================
#  compare.mk
#  Reference model self-check, RTL comparison and jitter targets
# ==============================================================================

MODEL_BUILD      ?= build/model
MODEL_CASES      ?= $(filter-out tests/cases/lane_%,$(wildcard tests/cases/*.json))
MODEL_LANE_CASES ?= $(wildcard tests/cases/lane_*.json)
MODEL_PYTHON     ?= python3
MODEL_JOBS       ?= 3

.PHONY: model-self model-check jitter jitter-current jitter-case jitter-rtl loop-deadline
.PHONY: model-self-lane model-check-lane jitter-lane jitter-lane-table jitter-lane-sweep jitter-rtl-lane jitter-lane-case

# ------------------------------------------------------------------------------
#  Model alone: flagged J1s against the generated SPE content
# ------------------------------------------------------------------------------
model-self:
	$(MODEL_PYTHON) model/ppd_model.py selfcheck --build $(MODEL_BUILD)/self $(MODEL_CASES)

# ------------------------------------------------------------------------------
#  RTL under Verilator against the model, word by word
# ------------------------------------------------------------------------------
# A case with "expect": "fail" passes only when the comparison finds a difference.
ifeq ($(LEVEL),ppd_lane)
model-check: model-check-lane
else
model-check:
	$(MODEL_PYTHON) tests/compare/run_compare.py --build $(MODEL_BUILD) --jobs 2 --threads 4 $(MODEL_CASES)
endif

# ------------------------------------------------------------------------------
#  Pointer jitter of the emitted payload
# ------------------------------------------------------------------------------
# The table fails while any test sequence misses its limit through the
# demapper smoothing, and the sweep while any family's worst case does.
# jitter runs the spread plan, jitter-current the leak cap plan that the
# RTL implements.
ifeq ($(LEVEL),ppd_lane)
jitter: jitter-lane
else
jitter:
	@mkdir -p $(MODEL_BUILD)/jitter
	$(MODEL_PYTHON) model/jitter.py table --plan spread --jobs 4 | tee $(MODEL_BUILD)/jitter/table.txt
	$(MODEL_PYTHON) model/jitter.py sweep --jobs 4 | tee $(MODEL_BUILD)/jitter/sweep.txt
endif

jitter-current:
	@mkdir -p $(MODEL_BUILD)/jitter
	$(MODEL_PYTHON) model/jitter.py table --plan current --build $(MODEL_BUILD)/jitter | tee $(MODEL_BUILD)/jitter/current.txt

# A byte step and two leaks in one span must fail, one leak and a byte
# spread over 350 ms must pass, and the sweep must fail behind a smoothing
# wider than 8.39 Hz; then the spread plan at its range edges.
jitter-case:
	$(MODEL_PYTHON) model/jitter.py plan tests/cases/leak_plan_step.txt tests/cases/leak_plan_spread.txt \
	    tests/cases/leak_plan_one_bit.txt tests/cases/leak_plan_two_bits.txt
	$(MODEL_PYTHON) model/jitter.py sweep --jobs 4 --case tests/cases/leak_sweep_wide.txt
	$(MODEL_PYTHON) model/jitter.py hazards

# Loop deadline margin of the binding step for each read lead and order
loop-deadline:
	$(MODEL_PYTHON) model/deadline.py

# One sequence on the RTL, compared emission by emission on every STS-1
jitter-rtl:
	$(MODEL_PYTHON) tests/compare/run_compare.py --build $(MODEL_BUILD) --jobs 1 --threads 4 tests/cases/jitter_bursts.json
	$(MODEL_PYTHON) model/jitter.py rtl $(MODEL_BUILD)/jitter_bursts --sts1 1-192

# ------------------------------------------------------------------------------
#  Level ppd_lane
# ------------------------------------------------------------------------------
model-self-lane:
	$(MODEL_PYTHON) model/ppd_model.py selfcheck --build $(MODEL_BUILD)/lane_self $(MODEL_LANE_CASES)

model-check-lane:
	$(MODEL_PYTHON) tests/compare/run_compare.py --level ppd_lane --build $(MODEL_BUILD)/lane --jobs 2 --threads 2 \
	    $(MODEL_LANE_CASES)

# Table 9 of ppd_lane from each channel's emitted stream: every sequence in
# both directions, then the sweep. The log keeps the exit status of the run.
jitter-lane: jitter-lane-table jitter-lane-sweep

jitter-lane-table:
	@mkdir -p $(MODEL_BUILD)/jitter_lane
	$(MODEL_PYTHON) model/lane_jitter.py table --jobs $(MODEL_JOBS) --build $(MODEL_BUILD)/jitter_lane \
	    > $(MODEL_BUILD)/jitter_lane/table.txt 2>&1; status=$$?; cat $(MODEL_BUILD)/jitter_lane/table.txt; exit $$status

jitter-lane-sweep:
	@mkdir -p $(MODEL_BUILD)/jitter_lane
	$(MODEL_PYTHON) model/lane_jitter.py sweep --jobs $(MODEL_JOBS) \
	    > $(MODEL_BUILD)/jitter_lane/sweep.txt 2>&1; status=$$?; cat $(MODEL_BUILD)/jitter_lane/sweep.txt; exit $$status

# Jitter sequences on the RTL, compared emission by emission on every
# STS-1: the bursts leak nothing within their frames, lane_rate leaks four
# bits a channel at the rate of its estimate.
jitter-rtl-lane:
	$(MODEL_PYTHON) tests/compare/run_compare.py --level ppd_lane --build $(MODEL_BUILD)/lane --jobs 2 --threads 2 \
	    tests/cases/lane_jitter_bursts.json tests/cases/lane_rate.json
	$(MODEL_PYTHON) model/jitter.py rtl $(MODEL_BUILD)/lane/lane_jitter_bursts --sts1 1-192
	$(MODEL_PYTHON) model/jitter.py rtl $(MODEL_BUILD)/lane/lane_rate --sts1 1-192

# The lane measure must fail behind a smoothing wider than 8.39 Hz and on a
# read side that leaves H3 out, and pass one decrement at 8 Hz.
jitter-lane-case:
	$(MODEL_PYTHON) model/lane_jitter.py case tests/cases/lane_jitter_wide.txt tests/cases/lane_jitter_no_h3.txt \
	    tests/cases/lane_jitter_single.txt

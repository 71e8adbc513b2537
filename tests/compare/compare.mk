# ==============================================================================
#  compare.mk
#  Reference model self-check, RTL comparison and jitter targets
# ==============================================================================

MODEL_BUILD  ?= build/model
MODEL_CASES  ?= $(wildcard tests/cases/*.json)
MODEL_PYTHON ?= python3

.PHONY: model-self model-check jitter jitter-current jitter-case jitter-rtl loop-deadline

# ------------------------------------------------------------------------------
#  Model alone: flagged J1s against the generated SPE content
# ------------------------------------------------------------------------------
model-self:
	$(MODEL_PYTHON) model/ppd_model.py selfcheck --build $(MODEL_BUILD)/self $(MODEL_CASES)

# ------------------------------------------------------------------------------
#  RTL under Verilator against the model, word by word
# ------------------------------------------------------------------------------
# A case with "expect": "fail" passes only when the comparison finds a difference.
model-check:
	$(MODEL_PYTHON) tests/compare/run_compare.py --build $(MODEL_BUILD) --jobs 2 --threads 4 $(MODEL_CASES)

# ------------------------------------------------------------------------------
#  Pointer jitter of the emitted payload
# ------------------------------------------------------------------------------
# The table fails while any test sequence misses its limit through the
# demapper smoothing, and the sweep while any family's worst case does.
# jitter runs the spread plan, jitter-current the leak cap plan that the
# RTL implements.
jitter:
	@mkdir -p $(MODEL_BUILD)/jitter
	$(MODEL_PYTHON) model/jitter.py table --plan spread --jobs 4 | tee $(MODEL_BUILD)/jitter/table.txt
	$(MODEL_PYTHON) model/jitter.py sweep --jobs 4 | tee $(MODEL_BUILD)/jitter/sweep.txt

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

# UNKNOWN CONTROL OUTPUTS
# The top after reset in the four-state simulator, with every control output judged at each edge of its clock.
NO_X_DIR = $(BUILD)/four_state_x
NO_X_THREADS ?= 4
NO_X_UNDRIVEN ?= llr_tlast

.PHONY: sim-no-x sim-no-x-selftest

sim-no-x:
	@OUT=$(NO_X_DIR) SIMULATE='$(SIM_RUN)' THREADS=$(NO_X_THREADS) bash tests/four_state_x/run_no_x.sh

# The bench must fail on a copy of the top with one control output left open.
sim-no-x-selftest:
	@OUT=$(NO_X_DIR)/selftest SIMULATE='$(SIM_RUN)' THREADS=$(NO_X_THREADS) UNDRIVEN=$(NO_X_UNDRIVEN) \
	  bash tests/four_state_x/run_no_x.sh --selftest

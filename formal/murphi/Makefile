# =============================================================================
# Makefile : rumur runs of the control protocol models
# =============================================================================

export BUILD   ?= $(abspath ../../build/murphi)
export THREADS ?= 2
export TIMEOUT ?= 300

RUN = ./run_model.sh

.PHONY: all models counterexamples clean

all: models counterexamples

# A host that skips the numbers of malformed requests needs a fifth sequence
# number, and with lease expiry the run exceeds five minutes, so the skips are
# checked without it.
SKIPS := HOST_SKIPS=1,SEQ_MOD=5,LEASE_EXPIRY=false

# Nominal models, all must finish without error
models:
	$(RUN) control_messages m1_nominal - pass
	$(RUN) control_messages m1_skips   $(SKIPS) pass
	$(RUN) control_pipeline m2_nominal - pass

# Each design switch flipped alone must give its documented error. One thread
# keeps the search order, and with it the first error, the same on every run.
counterexamples: export THREADS = 1
counterexamples:
	$(RUN) control_messages m1_sequence_wrap        MAX_AGE=3               "reply to another operation"
	$(RUN) control_messages m1_key_without_host     KEY_HAS_HOST=false      "OK for a request never executed"
	$(RUN) control_messages m1_reset_without_quiet  QUIET_AFTER_RESET=false "current request dropped as stale"
	$(RUN) control_messages m1_sequence_per_session HOST_WIDE_SEQ=false     "OK for a request never executed"
	$(RUN) control_messages m1_owner_cannot_reopen  OWNER_REOPENS=false     "OK for a request never executed"
	$(RUN) control_messages m1_window_of_one        $(SKIPS),SEQ_WINDOW=1   "current request dropped as stale"
	$(RUN) control_messages m1_window_too_wide      $(SKIPS),SEQ_WINDOW=4   "stale request executed"
	$(RUN) control_pipeline m2_no_execute_stall     STALL_EXECUTE=false     "reply session differs from atomic board"
	$(RUN) control_pipeline m2_no_end_stall         STALL_END=false         "reply session differs from atomic board"
	$(RUN) control_pipeline m2_no_match_bypass      BYPASS_MATCH=false      "reply status differs from atomic board"
	$(RUN) control_pipeline m2_owned_registered     OWNED_LIVE=false        "request dropped that the atomic board answers"
	$(RUN) control_pipeline m2_no_write_bypass      BYPASS_WRITE=false      "reply session differs from atomic board"
	$(RUN) control_pipeline m2_valid_in_ebr         VALID_IN_FLOPS=false    "idle pipeline matches atomic board"
	$(RUN) control_pipeline m2_lease_anytime        LEASE_WHEN_IDLE=false   "idle pipeline matches atomic board"

clean:
	rm -rf $(BUILD)

# PROTOCOL MODELS

PROTOCOL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROTOCOL_BUILD ?= build/protocol
PROTOCOL_TIMEOUT ?= 300
PROTOCOL_THREADS ?= 4
PROTOCOL_CC ?= cc -std=c11 -O2 -mcx16
PROTOCOL_RUMUR ?= rumur --quiet --pack-state off --set-capacity 1073741824

# Each run is name:model:settings:outcome. The settings replace constants of
# the model, and the outcome is pass or the message of the property that must
# fail first, with underscores for spaces. Counterexample runs use one thread
# so that their traces do not change from run to run.
PROTOCOL_RUNS := \
  messages:messages:TAGS=3:pass \
  messages_faults:messages:TAGS=2,FAULTS=1:pass \
  messages_empty_rows:messages:TAGS=2,EMPTY_ROWS_LEGAL=true:load_retired_with_a_row_still_in_flight \
  pipeline:pipeline:TAGS=3:pass \
  pipeline_one_column:pipeline:TAGS=2,COLUMNS=1:pass \
  pipeline_faults:pipeline:TAGS=2,FAULTS=1:pass \
  pipeline_no_guard:pipeline:TAGS=2,FAULTS=1,FRESH_GUARD=false:row_granted_to_one_load_written_into_a_later_one \
  pipeline_closed_gates:pipeline:TAGS=2,FLAWED_RESET=true:row_dropped_on_legal_traffic \
  pipeline_closed_gates_merge:pipeline:TAGS=2,FLAWED_RESET=true,DROP_CHECK=false:lane_written_with_data_of_another_load

.PHONY: model
model:
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (Debian package rumur)" >&2; exit 1; }
	@command -v timeout >/dev/null || { echo "model: timeout is not installed" >&2; exit 1; }
	@mkdir -p $(PROTOCOL_BUILD)
	@set -e; for run in $(PROTOCOL_RUNS); do \
	  set -- $$(echo $$run | tr ':' ' '); \
	  name=$$1; source=$(PROTOCOL_DIR)/$$2.m; outcome=$$(echo $$4 | tr '_' ' '); \
	  work=$(PROTOCOL_BUILD)/$$name; \
	  cp $$source $$work.m; \
	  for setting in $$(echo $$3 | tr ',' ' '); do \
	    key=$${setting%%=*}; value=$${setting#*=}; \
	    sed -i "s/^  $$key: [^;]*;/  $$key: $$value;/" $$work.m; \
	    grep -q "^  $$key: $$value;" $$work.m || { echo "model $$name: $$source has no constant $$key" >&2; exit 1; }; \
	  done; \
	  threads=$(PROTOCOL_THREADS); [ "$$outcome" = pass ] || threads=1; \
	  $(PROTOCOL_RUMUR) --threads $$threads --output $$work.c $$work.m; \
	  $(PROTOCOL_CC) -o $$work $$work.c -lpthread; \
	  status=0; \
	  timeout $(PROTOCOL_TIMEOUT) $$work > $$work.log 2>&1 || status=$$?; \
	  states=$$(sed -n 's/^\t\([0-9]*\) states, .* in \([0-9]*\)s\.$$/\1 states in \2 s/p' $$work.log); \
	  if [ $$status -eq 124 ]; then \
	    echo "model $$name: no result within $(PROTOCOL_TIMEOUT) s" >&2; exit 1; \
	  elif [ "$$outcome" = pass ]; then \
	    if [ $$status -ne 0 ] || ! grep -q 'No error found' $$work.log; then \
	      echo "model $$name: FAIL, see $$work.log" >&2; \
	      sed -n '/error trace for the error/{n;n;p;q}' $$work.log >&2; \
	      grep 'not hit' $$work.log >&2 || true; \
	      exit 1; \
	    fi; \
	    echo "model $$name: pass, $$states"; \
	  else \
	    found=$$(sed -n '/error trace for the error/{n;n;p;q}' $$work.log); \
	    case "$$found" in \
	      *": $$outcome") echo "model $$name: counterexample as expected ($$outcome), $$states" ;; \
	      *) echo "model $$name: FAIL, expected a counterexample to '$$outcome', got '$$found'" >&2; exit 1 ;; \
	    esac; \
	  fi; \
	done

# fjord-tpg build and test targets
PYTHON  ?= python3
BUILD   ?= build
SEED    ?= 5
SPEED   ?= 8
export PYTHONPATH := $(CURDIR)/model
# every script writes under $(BUILD), build/ when it is not set
export BUILD

RTL_FILES := $(shell sed -e 's/\#.*//' rtl/files.f)
SIM_MODELS := $(wildcard sim/ecp5/*.v)
UNIT_TESTS := io front framer histogram cluster rx rxcounters host spy
# single-domain resets in mid-traffic that the short run covers
RESET_DOMAINS := core ref tx rx_left rx_right

.PHONY: test lint model-test units top-short top-powerup powerup-seeds mutants synth pack figures cases readback-time model pnr pnr-seeds rx-seeds release clean

# continuous integration
STAGES := lint model-test $(addprefix unit-,$(UNIT_TESTS)) cells top-short top-powerup synth pack mutants
test: $(STAGES)
	@echo "make test: stages $(STAGES)"
	@echo "$(words $(STAGES)) passed, 0 failed"

lint:
	@$(call RUN_LOGGED,{ verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-PINCONNECTEMPTY \
	  --timing -Isim/ecp5 --timescale 1ps/1ps flow/lint.vlt $(RTL_FILES) $(SIM_MODELS) --top-module fjord_tpg_top \
	  && echo "lint clean"; })

model-test:
	@$(call RUN_LOGGED,$(PYTHON) -m pytest -q model/tests tools/tests host/tests)

# each stage logs to $(BUILD)/logs and prints its closing lines, so parallel runs stay readable
LOGS := $(BUILD)/logs
RUN_LOGGED = mkdir -p $(LOGS); log=$(LOGS)/$@.log; \
  if $(1) > $$log 2>&1; then echo "$@: passed ($$(tail -n 1 $$log))"; \
  else echo "$@: FAILED, last lines of $$log:"; tail -n 30 $$log; exit 1; fi

units: $(addprefix unit-,$(UNIT_TESTS))

unit-%:
	@$(call RUN_LOGGED,bash tb/$*/run.sh)

top-short:
	@$(call RUN_LOGGED,RESET_DOMAINS="$(RESET_DOMAINS)" bash tb/top/short.sh)

# Power-up from seeded register and RAM contents. Both seeds fail on the
# power-up faults mended in 4816f41, and the sweep runs outside CI.
POWERUP_SEEDS := 2 6 12
top-powerup:
	@$(call RUN_LOGGED,bash tb/top/powerup.sh $(POWERUP_SEEDS))

powerup-seeds:
	bash tb/top/powerup.sh $(shell seq 1 20)

# planted faults of tests/mutants.csv, each must be caught by its check
mutants:
	@$(call RUN_LOGGED,$(PYTHON) tools/mutate.py run)

# flow/synth.sh keeps the netlist while the sources' content is unchanged
synth:
	@$(call RUN_LOGGED,bash flow/synth.sh $(BUILD)/synth)

pack: synth
	@$(call RUN_LOGGED,bash flow/pnr.sh --pack-only --speed $(SPEED) --out $(BUILD)/pack)

# model figures over 10,000 crossings
figures:
	$(PYTHON) -m tpgmodel.figures --crossings 10000 --seed 1

cases:
	bash tests/cases/generate.sh

# spy window answer times and the input spy's read-back time at the bridge pins
readback-time:
	$(PYTHON) tools/readback_time.py

# protocol models, needs the rumur package
model:
	bash tools/run_murphi.sh

# full-size runs, outside CI
pnr: synth
	bash flow/pnr.sh --speed $(SPEED) --seed $(SEED) --out $(BUILD)/pnr_g$(SPEED)_s$(SEED)

pnr-seeds: synth
	bash flow/pnr_seeds.sh $(SPEED)

# receiver sweeps over many seeds and the receiver testbench's bad inputs; the
# drift sweep runs last, because it fails while seeds miss the 500 ps allowance
rx-seeds:
	bash tb/rx/run.sh
	$(PYTHON) tb/rx/lock_times.py --jobs 3
	$(PYTHON) tb/rx/scan_points.py --jobs 3
	bash tb/rx/bad_inputs.sh
	$(PYTHON) tb/rx/drift_sweep.py --jobs 3 --search

release: test figures release-checks
	$(MAKE) pnr-seeds SPEED=8
	$(MAKE) pnr-seeds SPEED=7

clean:
	rm -rf $(BUILD)/*

include flow/release.mk

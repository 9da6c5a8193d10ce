# Unit benches of the arithmetic units: lint, then one run per unit and lane count.
# make -C tb/unit [BUILD=folder] [RTL=folder] [SEED=n] [CORRUPT=1]

ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
RTL ?= $(ROOT)/rtl
SEED ?= 1
CORRUPT ?= 0
JOBS ?= 2

UNITS := gradient_lane correlation_accum shift_solver sample_correct satd_unit
RUNS := gradient_lane-8 correlation_accum-8 correlation_accum-4 shift_solver-8 sample_correct-8 satd_unit-8 satd_unit-4
VERILATOR := verilator -Wall --timing
CORRUPT_FLAG := $(if $(filter 1,$(CORRUPT)),--corrupt,)

.PHONY: all lint run $(RUNS)

all: lint run

LINT_FILES := $(ROOT)/tb/unit/lint.vlt $(RTL)/bdof_pkg.sv $(ROOT)/tb/unit/clock_gate.sv

lint:
	@for check in gradient_lane: shift_solver: sample_correct: correlation_accum:8 correlation_accum:4 \
	              satd_unit:8 satd_unit:4; do \
	  unit=$${check%%:*}; lanes=$${check#*:}; \
	  verilator --lint-only -Wall $${lanes:+-GLANES=$$lanes} $(LINT_FILES) $(RTL)/$$unit.sv \
	    --top-module $$unit > /dev/null || { echo "lint failed: $$check"; exit 1; }; \
	done
	@echo "lint clean: $(UNITS)"

run: $(RUNS)

$(RUNS):
	$(eval unit := $(word 1,$(subst -, ,$@)))
	$(eval lanes := $(word 2,$(subst -, ,$@)))
	$(eval dir := $(BUILD)/$(unit)_L$(lanes))
	python3 $(ROOT)/tb/unit/unit_vectors.py $(unit) --lanes $(lanes) --seed $(SEED) --out $(dir)/vectors \
	  --package $(RTL)/bdof_pkg.sv $(CORRUPT_FLAG)
	$(VERILATOR) --binary -j $(JOBS) --top-module unit_tb -GUNIT='"$(unit)"' -GLANES=$(lanes) \
	  --Mdir $(dir)/obj -o unit_tb $(ROOT)/tb/unit/lint.vlt $(RTL)/bdof_pkg.sv $(ROOT)/tb/unit/clock_gate.sv \
	  $(RTL)/$(unit).sv $(ROOT)/tb/unit/unit_tb.sv > $(dir)/verilate.log 2>&1 \
	  || { tail -30 $(dir)/verilate.log; exit 1; }
	$(dir)/obj/unit_tb +vectors=$(dir)/vectors

# ------------------------------------------------------------------
# Makefile  Tests, test blocks and full-size runs
# ------------------------------------------------------------------

PYTHON  ?= python3
SHELL   := /bin/bash
export TMPDIR ?= /tmp

FFT      := tests/cases/fft
FFT_RTL  := $(addprefix $(FFT)/rtl/,$(shell cat $(FFT)/rtl/files.txt))
CI_RTL   := $(patsubst %/rtl/fft_ram.sv,$(FFT)/rtl/ci/fft_ram.sv,$(FFT_RTL))
SIM_LIBS := $(FFT)/tb/asap7_cells.sv tests/cases/common/fakeram7.sv
REDUCED  := -GPASSES=3 -GDATA_W=10 -GTW_W=12 -GRAM_DEPTH=64 -GRAM_W=21
CI       := -GPASSES=3 -GDATA_W=3 -GTW_W=4 -GRAM_DEPTH=64 -GRAM_W=6

LDPC      := tests/cases/ldpc
LDPC_RTL  := $(addprefix $(LDPC)/rtl/,$(shell cat $(LDPC)/rtl/files.txt))
LDPC_LINT := verilator --lint-only -Wall --top-module ldpc_decoder $(LDPC)/rtl/lint.vlt \
             tests/cases/common/fakeram7.sv $(LDPC_RTL)

# The CI size is built at a core period where the stock flow leaves
# setup failing, so the tool's CI run times it at that period
CI_PERIOD := 540
CI_BUILD  := build/fft-ci-p$(CI_PERIOD)

# The reduced configuration, which CI ran before, is timed at a period
# of its own, which the flow writes into a copy of the SDC
REDUCED_PERIOD := 1600
REDUCED_BUILD  := build/fft-reduced-p$(REDUCED_PERIOD)

# The reduced start meets timing at its own period, so the tool's run
# times it at a tighter core period, which the mode SDC copies in
# sdc-eco hold, to give the repairs work
ECO_REDUCED_PERIOD := 1450

# Cores for each sign-off run
SIGNOFF_JOBS ?= 3

.PHONY: test lint unit bench bench-mutants bench-ldpc ldpc-bench-full constraints resets faults eco-ci fft-ci-synth fft-ci-start small \
        fft-reduced-start eco-reduced fft-bench-reduced fft-start fft-bench-full fft-eco \
        fft-drop-start fft-drop-eco fft-signoff-drop \
        reference-reduced reference-full fft-signoff-reduced fft-signoff-full neighbour-markers \
        mirrored-taps ldpc-lint ldpc-start ldpc-eco ldpc-signoff

# ==================================================================
# CI
# ==================================================================

# The constraint checks and the faults read the synthesized netlist alone,
# so under make -j they run while the layout is built
test: lint unit bench bench-mutants bench-ldpc fft-ci-start constraints resets faults eco-ci

lint:
	verilator --lint-only -Wall --top-module fft_engine $(FFT)/rtl/lint.vlt $(SIM_LIBS) $(FFT_RTL)
	verilator --lint-only -Wall --top-module fft_engine $(FFT)/rtl/lint.vlt $(REDUCED) $(SIM_LIBS) $(FFT_RTL)
	verilator --lint-only -Wall --top-module fft_engine $(FFT)/rtl/lint.vlt $(CI) $(SIM_LIBS) $(CI_RTL)
	verilator --lint-only -Wall --top-module fft_engine $(FFT)/rtl/lint.vlt -DFFT_ROUND_EVEN $(SIM_LIBS) $(FFT_RTL)
	$(LDPC_LINT) -GZ=11
	$(PYTHON) -m compileall -q tregaron_eco tests

unit:
	$(PYTHON) -m pytest -q tests/unit tests/judge tests/faults tests/tool tests/eco tests/signoff \
	  tests/constraints

bench:
	$(FFT)/tb/run.sh ci half_up
	$(FFT)/tb/run.sh ci even

# Each planted RTL fault must fail the bench with its own check's message
bench-mutants:
	$(FFT)/tb/mutants.sh

bench-ldpc:
	$(LDPC)/tb/run.sh ci

fft-ci-synth:
	FFT_ROUNDING=half_up FFT_SYNTH_ONLY=1 $(FFT)/flow/run_flow.sh ci $(CI_PERIOD)

fft-ci-start: fft-ci-synth
	FFT_ROUNDING=half_up $(FFT)/flow/run_flow.sh ci $(CI_PERIOD)
	mkdir -p $(CI_BUILD)/sdc
	for mode in func bringup; do \
	  sed "s/^set core_period .*/set core_period    $(CI_PERIOD)/" $(FFT)/sdc/$$mode.sdc > $(CI_BUILD)/sdc/$$mode.sdc; \
	done

constraints: fft-ci-synth
	tests/constraints/run.sh $(CI_BUILD)/results/asap7/fft_ci/base/1_2_yosys.v fakeram7_64x21

# Reset domains of the RTL, read in yosys alone
resets:
	$(PYTHON) tests/constraints/reset_domains.py

faults: fft-ci-synth
	$(PYTHON) tests/faults/run.py --netlist $(CI_BUILD)/results/asap7/fft_ci/base/1_2_yosys.v

eco-ci: fft-ci-start
	$(PYTHON) tests/eco/run_block.py $(FFT)/eco-check-ci.toml

# Small cases, each built, run through the tool and judged; outside CI
small:
	$(PYTHON) -m pytest -q tests/small

# ==================================================================
# Reduced size, outside CI
# ==================================================================

fft-reduced-start:
	FFT_ROUNDING=half_up $(FFT)/flow/run_flow.sh reduced $(REDUCED_PERIOD)
	mkdir -p $(REDUCED_BUILD)/sdc
	mkdir -p $(REDUCED_BUILD)/sdc-eco
	for mode in func bringup; do \
	  sed "s/^set core_period .*/set core_period    $(REDUCED_PERIOD)/" $(FFT)/sdc/$$mode.sdc > $(REDUCED_BUILD)/sdc/$$mode.sdc; \
	  sed "s/^set core_period .*/set core_period    $(ECO_REDUCED_PERIOD)/" $(FFT)/sdc/$$mode.sdc > $(REDUCED_BUILD)/sdc-eco/$$mode.sdc; \
	done

eco-reduced: fft-reduced-start
	$(PYTHON) tests/eco/run_block.py $(FFT)/eco-check-reduced.toml

fft-bench-reduced:
	$(FFT)/tb/run.sh reduced half_up
	$(FFT)/tb/run.sh reduced even

# The stock repair steps, run late on the reduced start and judged like
# the tool's result; outside CI
reference-reduced: fft-reduced-start
	tests/reference/run_reference.sh reduced

# Every sign-off group on the reduced start and the tool's result of
# make eco-reduced, each group in its own folder; outside CI
fft-signoff-reduced: fft-reduced-start
	$(PYTHON) tests/signoff/run_groups.py --start signoff/eco-fft-reduced-start.toml \
	  --result signoff/eco-fft-reduced.toml --out build/signoff/groups-reduced -j $(SIGNOFF_JOBS)

# ==================================================================
# Full size, outside CI
# ==================================================================

# The first start rounds half up. Its rebuild must give the frozen
# netlist and DEF, so the flow compares their digests at the end.
fft-start:
	FFT_ROUNDING=half_up FFT_DIGESTS=$(FFT)/flow/start-full.sha256 $(FFT)/flow/run_flow.sh full

fft-bench-full:
	$(FFT)/tb/run.sh full half_up
	$(FFT)/tb/run.sh full even

fft-eco: fft-start
	$(PYTHON) tests/eco/run_block.py $(FFT)/eco-check-full.toml

# The netlist drop rounds half to even and goes through the first
# start's frozen flow into build/fft-full-even, with the first start's
# placed pins, which make fft-start must have built. Its rebuild must give
# the drop's frozen netlist and DEF, checked as for the first start.
fft-drop-start:
	FFT_ROUNDING=even FFT_DIGESTS=$(FFT)/flow/start-drop.sha256 $(FFT)/flow/run_flow.sh full

fft-drop-eco: fft-drop-start
	$(PYTHON) tests/eco/run_block.py $(FFT)/eco-check-drop.toml

reference-full: fft-start
	tests/reference/run_reference.sh full

# Every sign-off group on the full-size start and the tool's result of
# make fft-eco, which must have run first. The bench reads the full-size
# vectors from the build folder. Where the result removed start buffers,
# make fft-eco wrote a configuration that names them as exceptions to
# frozen placement, and that one is judged.
FULL_RESULT = $(or $(wildcard build/eco/fft-full-check/eco-fft.toml),signoff/eco-fft.toml)

fft-signoff-full: fft-start
	$(PYTHON) $(FFT)/model/generate_vectors.py --size full --output build/fft/vectors/full
	$(PYTHON) tests/signoff/run_groups.py --start signoff/fft.toml \
	  --result $(FULL_RESULT) --out build/signoff/groups-full -j $(SIGNOFF_JOBS)

# Every sign-off group on the drop's start alone, until the tool has run
# on it
fft-signoff-drop: fft-drop-start
	$(PYTHON) $(FFT)/model/generate_vectors.py --size full --rounding even --output build/fft/vectors/full-even
	$(PYTHON) tests/signoff/run_groups.py --start signoff/fft-drop.toml \
	  --out build/signoff/groups-drop -j $(SIGNOFF_JOBS)

# ==================================================================
# LDPC decoder, full size outside CI
# ==================================================================

ldpc-lint:
	$(LDPC_LINT)
	$(LDPC_LINT) -GZ=11

# The rebuilt start must give the frozen netlist and DEF, so the flow
# compares their digests at the end
ldpc-start:
	LDPC_DIGESTS=$(LDPC)/flow/start-full.sha256 $(LDPC)/flow/run_flow.sh full

ldpc-bench-full:
	$(LDPC)/tb/run.sh full

ldpc-eco: ldpc-start
	$(PYTHON) tests/eco/run_block.py $(LDPC)/eco-check-full.toml

# Every sign-off group on the start, each in its own folder. The bench
# reads the full-size vectors from the build folder.
ldpc-signoff: ldpc-start
	$(PYTHON) $(LDPC)/model/generate_vectors.py --size full --output build/ldpc/vectors/full
	$(PYTHON) tests/signoff/run_groups.py --start signoff/ldpc.toml --out build/signoff/groups-ldpc -j $(SIGNOFF_JOBS)

# ==================================================================
# Kit data
# ==================================================================

# The front-end markers of the kit's masters and their junctions, which
# the tool reads; KLayout's own Python runs it, on two cores
PYTHON_EXE ?= python3

neighbour-markers:
	$(PYTHON_EXE) tools/neighbour_markers.py --out tregaron_eco/data/neighbour_markers.json --cores 2

# The left junction of the start's mirrored row-end taps, from its DEF
TAP_DEF ?= build/fft-full/results/asap7/fft_full/base/6_final.def

mirrored-taps:
	$(PYTHON_EXE) tools/mirrored_tap_junctions.py --def $(TAP_DEF) \
	  --out tregaron_eco/data/mirrored_tap_junctions.json --cores 2

# Simulator rules. Unit benches live in tests/unit/NAME.f with top NAME_tb.
SIM ?= poppy
SIM_CACHE ?= build/sim-cache

unit-%:
	mkdir -p $(SIM_CACHE)
	$(SIM) sim -f tests/unit/$*.f --top $*_tb --seed 1 --cache $(SIM_CACHE)

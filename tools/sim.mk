# Simulator rules. Unit benches live in tests/unit/NAME.f with top NAME_tb.
SIM ?= poppy
SIM_CACHE ?= build/sim-cache

# The benches are zero-delay, so the specify blocks of the timed cell and
# SRAM models stay off: their checks would see data change on the clock edge.
unit-%:
	mkdir -p $(SIM_CACHE)
	$(SIM) sim -f tests/unit/$*.f --top $*_tb --seed 1 --cache $(SIM_CACHE) -nospecify

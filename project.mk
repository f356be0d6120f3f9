# Project targets beside the flow: bench, sign-off runs and CI

SIGNOFF_CONFIG := signoff/greipaldin_eq.toml
SIGNOFF_JOBS ?= 8

.PHONY: design.json bench bench-poppy function ci

design.json:
	python3 scripts/design_json.py

# testbench runs in Verilator, as sign-off builds them
bench:
	tb/run_bench.sh -j 4

bench-poppy:
	tools/bench_poppy.sh -j 4

# lock, design and bench (mutants once the bench passes), on the sources alone
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only $(FUNCTION_CHECKS) --out build/signoff/function

ci:
	scripts/ci.sh

FUNCTION_CHECKS ?= lock,design,bench,mutants,coverage

print-%:
	@echo $($*)

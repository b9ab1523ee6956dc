# Top-level testbench targets, included by the top Makefile
TB_JOBS ?= 8

.PHONY: sim sim-long sim-x sim-self sim-cov
.PHONY: sim-rates

sim:
	python3 tb/run_tests.py --set ci --jobs $(TB_JOBS)

.PHONY: sim-b sim-g

sim-b:
	python3 tb/run_tests.py --variant B --set ci --jobs $(TB_JOBS)

sim-g:
	python3 tb/run_tests.py --variant G --set ci --jobs $(TB_JOBS)

sim-long:
	python3 tb/run_tests.py --set long --jobs $(TB_JOBS)

.PHONY: sim-x-a sim-x-b release-sim

sim-x: sim-x-a sim-x-b

sim-x-a:
	python3 tb/run_tests.py --set x --simulator icarus --variant A

sim-x-b:
	python3 tb/run_tests.py --set x --simulator icarus --variant B

sim-self:
	python3 tb/run_tests.py --set self --jobs $(TB_JOBS)

sim-cov:
	python3 tb/coverage.py --jobs $(TB_JOBS)

# Release simulations of both variants, outside CI. Every part runs even when another fails,
# and the target fails if any of them fails or cannot run.
release-sim:
	$(MAKE) -k sim-x sim-cov sim-netlist

# Full-length rate runs of both variants, outside CI
RATE_JOBS ?= 4

sim-rates:
	python3 tb/rates.py --jobs $(RATE_JOBS)

# Every scenario of the CI and long sets of both variants on each seed of
# tests/cases/tb/seeds.txt, outside CI. The table goes to build/seeds/seeds.md.
SEED_JOBS ?= 15

.PHONY: sim-seeds

sim-seeds:
	python3 tb/seed_regression.py --jobs $(SEED_JOBS)

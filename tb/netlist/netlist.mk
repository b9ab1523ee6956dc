# Smoke scenario on the synthesized netlist of variant A, a release check outside CI
NETLIST_JOBS ?= 8

.PHONY: sim-netlist

sim-netlist: synth-a
	python3 tb/netlist/run_netlist.py --jobs $(NETLIST_JOBS)

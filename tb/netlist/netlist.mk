# Smoke scenario on the synthesized netlist of each variant, a release check outside CI
NETLIST_JOBS ?= 8

.PHONY: sim-netlist sim-netlist-a sim-netlist-b

sim-netlist: synth-a synth-b
	python3 tb/netlist/run_netlist.py --variant A B --flow-dir $(BUILD) --jobs $(NETLIST_JOBS)

sim-netlist-a: synth-a
	python3 tb/netlist/run_netlist.py --variant A --flow-dir $(BUILD) --jobs $(NETLIST_JOBS)

sim-netlist-b: synth-b
	python3 tb/netlist/run_netlist.py --variant B --flow-dir $(BUILD) --jobs $(NETLIST_JOBS)

# Top-level scenarios on the synthesized netlist of each variant, a release check outside CI
NETLIST_JOBS ?= 4

.PHONY: sim-netlist sim-netlist-a sim-netlist-b

# Both variants side by side, each in its own work folder
sim-netlist:
	$(MAKE) -j2 sim-netlist-a sim-netlist-b

sim-netlist-a: synth-a
	python3 tb/netlist/run_netlist.py --variant A --flow-dir $(BUILD) --jobs $(NETLIST_JOBS)

sim-netlist-b: synth-b
	python3 tb/netlist/run_netlist.py --variant B --flow-dir $(BUILD) --jobs $(NETLIST_JOBS)

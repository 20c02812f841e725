# Release checks on the synthesized netlist and in four-state simulation, included by the Makefile

.PHONY: netlist-smoke fourstate cells release-checks

# top_clean on the synthesized netlist, then a corrupted expectation that must fail
netlist-smoke: synth
	@$(call RUN_LOGGED,{ bash flow/netlist.sh && bash flow/netlist.sh --self-test; })

# start-up in Icarus with unknown registers, then a copy of the RTL with a reset removed, which must fail
fourstate: synth
	@$(call RUN_LOGGED,{ bash tb/fourstate/run.sh && bash tb/fourstate/run.sh --planted; })

# fabric cell models against RTL, planted model faults and unsupported settings
cells:
	@$(call RUN_LOGGED,bash tb/netlist/run.sh)

release-checks: cells netlist-smoke fourstate

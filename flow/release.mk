# Release checks on the synthesized netlist, in four-state simulation and of line coverage, included by the Makefile

.PHONY: netlist-smoke fourstate cells coverage release-checks

# top_clean on the synthesized netlist, then a corrupted expectation that must fail
netlist-smoke: synth
	@$(call RUN_LOGGED,{ bash flow/netlist.sh && bash flow/netlist.sh --self-test; })

# start-up in Icarus with unknown registers, then a copy of the RTL with a reset removed, which must fail
fourstate: synth
	@$(call RUN_LOGGED,{ bash tb/fourstate/run.sh && bash tb/fourstate/run.sh --planted; })

# fabric cell models against RTL, planted model faults and unsupported settings
cells:
	@$(call RUN_LOGGED,bash tb/netlist/run.sh)

# line coverage of the top-level short run, bar 90 %, then a truncated run that must be refused
coverage:
	@$(call RUN_LOGGED,RESET_DOMAINS="$(RESET_DOMAINS)" bash tb/top/coverage.sh)

release-checks: cells netlist-smoke fourstate coverage

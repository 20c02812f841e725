`verilator_config
// Each domain's registers decode only their own address and data fields; the master decodes the rest
lint_off -rule UNUSEDSIGNAL -file "*rtl/tpg_regs_*.sv" -match "*access_address*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tpg_regs_*.sv" -match "*access_data*"

// The host reset is released synchronously in host_clk, so the bridge may clear its flops asynchronously and the spy control synchronously
lint_off -rule SYNCASYNCNET -file "*rtl/fjord_tpg_top.sv" -match "*host_reset*"

// The power-on flags of the core and the rx sides are initialised flip-flops on purpose
lint_off -rule PROCASSINIT -file "*rtl/fjord_tpg_top.sv" -match "*power_on*"

// The power-on reset clears the reset synchronizers asynchronously and is itself a plain register
lint_off -rule SYNCASYNCNET -file "*rtl/tpg_clocks.sv" -match "*power_on_reset*"

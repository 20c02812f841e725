`verilator_config
// Each domain's registers decode only their own address and data fields; the master decodes the rest
lint_off -rule UNUSEDSIGNAL -file "*rtl/tpg_regs_*.sv" -match "*access_address*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/tpg_regs_*.sv" -match "*access_data*"

// The core has no table port yet, so the table request lines end in the top level
lint_off -rule UNUSEDSIGNAL -file "*rtl/fjord_tpg_top.sv" -match "*table_request_*"

// The power-on flag is an initialised flip-flop on purpose
lint_off -rule PROCASSINIT -file "*rtl/fjord_tpg_top.sv" -match "*core_power_on*"

// The power-on reset clears the reset synchronizers asynchronously and is itself a plain register
lint_off -rule SYNCASYNCNET -file "*rtl/tpg_clocks.sv" -match "*power_on_reset*"

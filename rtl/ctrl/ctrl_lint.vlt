`verilator_config
// a register message is word 0 of its frame, the other words are dropped
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctrl/reg_bus.sv" -match "*reg_last*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctrl/reg_bus.sv" -match "*reg_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctrl/reg_bus.sv" -match "*write_data*"
// the walk starts only when some domain is due, so the none flag is not needed there
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctrl/stream_counters.sv" -match "*first_domain*"
// a domain without extra events ties its event input off
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctrl/stream_tally.sv" -match "*event_pulse*"

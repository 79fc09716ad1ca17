`verilator_config
// shared constants that a unit alone does not use
lint_off -rule UNUSEDPARAM -file "*rtl/rbp_pkg.sv"
// macro words wider than the fields kept in them
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/queue_context.sv" -match "*context_read_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/queue_context.sv" -match "*tail_read_data*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/free_space.sv" -match "*macro_read_data*"

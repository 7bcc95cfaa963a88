`verilator_config

// the package also holds the top level's constants, unused when the engine is linted alone
lint_off -rule UNUSEDPARAM -file "*rtl/rte_pkg.sv"

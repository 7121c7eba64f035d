# March C- runs at core_clk speed through the macros' BIST ports while firmware polls the control
# page on reg_clk, so clocks, port budgets and crossings are those of functional operation.
source [file join [file dirname [info script]] func.sdc]

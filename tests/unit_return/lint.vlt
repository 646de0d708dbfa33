`verilator_config
// Lint own code only, not the kit cell models or the shared packages
lint_off -file "*/asap7sc7p5t_SEQ_*"
lint_off -rule UNUSEDPARAM -file "*/sre_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/sre_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/sre_macro_hooks_pkg.sv"
lint_off -rule PROCASSINIT -file "*/sre_macro_hooks_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*/fakeram_256x64.sv"

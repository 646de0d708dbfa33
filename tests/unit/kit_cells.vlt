`verilator_config
// Lint own code only, not the kit cell models
lint_off -file "*/asap7sc7p5t_SEQ_*"

`verilator_config
// The memory models keep their arrays out of the activity file.
tracing_off -file "*RM_IHPSG13_*core_behavioral*"

# Release 1.3.1: a software abort of a waiting job, in metal alone

# Runs of the patched bench, as eco/abort/design.json lists them
CHANGE_BENCH_RUNS := workload interferer moving_paths frame_wrap core_reset,sw_abort_core fe_reset \
	fe_idle_reset,fe_release_edge,sw_abort_fe apb_reset_alone,apb_reset_phases,sw_abort_apb aborted_third \
	aborted_second windows_busy end_abort,sw_abort

# The release that the change makes, and the base it is laid on
CHANGE_RELEASE := 1.3.1
CHANGE_BASE := 1.3

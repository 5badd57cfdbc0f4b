# Release 1.3.2: the APB reset outcome of a held access, with release 1.3.1's abort, in metal alone

# Release 1.3.1's patches first, then this release's own
CHANGE_PATCHES := eco/abort/rtl.patch eco/abort/model.patch eco/abort/bench.patch eco/resets/rtl.patch eco/resets/bench.patch

# Runs of the patched bench, as eco/resets/design.json lists them
CHANGE_BENCH_RUNS := workload interferer moving_paths frame_wrap core_reset,sw_abort_core,fe_notice_core_reset \
	fe_reset fe_idle_reset,fe_release_edge,sw_abort_fe apb_reset_alone,apb_reset_phases,sw_abort_apb,apb_reset_held \
	aborted_third aborted_second windows_busy end_abort,sw_abort

# The release that the change makes, and the base it is laid on
CHANGE_RELEASE := 1.3.2
CHANGE_BASE := 1.3

# The change's own RTL mends, and its new bench cases, which fail without them (make change-unmended)
CHANGE_MENDS := eco/resets/rtl.patch
CHANGE_NEW_TESTS := apb_reset_held fe_notice_core_reset

# The spares that release 1.3.1 took, which the spare table marks with that release
CHANGE_EARLIER_TABLE := eco/abort/spares.csv
CHANGE_EARLIER_RELEASE := 1.3.1

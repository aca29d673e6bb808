// ============================================================================
// busy.f : file list of the workload run with the busy monitor
// ============================================================================

-f tb/bench.f

// Monitor, bound into the bench and into every clock gate
tb/busy_monitor.sv

+test=workload

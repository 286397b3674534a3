# ---------------------------------------------------------------
# pdsch_jd.faults.toml  planted faults of the design review findings
# ---------------------------------------------------------------
# Each function finding of the PDSCH_JD Design Review is planted in the RTL
# and named with the bench run that must fail on it. R5 has no entry because
# it concerns the cell count, which no bench run shows. R9 to R12 concern the
# layout and the power grid.

# ---------------------------------------------------------------
# First review
# ---------------------------------------------------------------
# R1 stale history after a front-end reset
[[fault]]
patch = "tests/faults/r1_stale_history.patch"
fails = "bench:run/test=reset_all,seed=1,verilator+rand+reset+2,verilator+seed+11"

# R2 history overwritten under back-pressure
[[fault]]
patch = "tests/faults/r2_history_overwrite.patch"
fails = "bench:run/test=stall"

# R3 next-symbol estimates read before they are formed
[[fault]]
patch = "tests/faults/r3_late_estimates.patch"
fails = "bench:run/test=workload"

# R4 estimate loop drained after each pass
[[fault]]
patch = "tests/faults/r4_loop_drain.patch"
fails = "bench:run/test=workload"

# R4 column order that exposes the estimate loop
[[fault]]
patch = "tests/faults/r4_column_order.patch"
fails = "bench:run/test=workload"

# R6 sliced soft-symbol output
[[fault]]
patch = "tests/faults/r6_sliced_output.patch"
fails = "bench:run/test=large"

# R7 channel table without slot tags
[[fault]]
patch = "tests/faults/r7_untagged_table.patch"
fails = "bench:run/test=channel"

# R7 start-up before the first update
[[fault]]
patch = "tests/faults/r7_start_without_gains.patch"
fails = "bench:run/test=channel"

# R8 cross terms kept for lags over 15 chips
[[fault]]
patch = "tests/faults/r8_wrapped_lag.patch"
fails = "bench:run/test=mixed"

# ---------------------------------------------------------------
# Second review
# ---------------------------------------------------------------
# S1 no resynchronisation after a drop
[[fault]]
patch = "tests/faults/s1_no_resync_after_drop.patch"
fails = "bench:run/test=stall"

# S2 engine left running by a front-end reset
[[fault]]
patch = "tests/faults/s2_engine_not_aborted.patch"
fails = "bench:run/test=reset_cross"

# S3 gain products not latched for the matrix stage
[[fault]]
patch = "tests/faults/s3_unlatched_gains.patch"
fails = "bench:run/test=channel"

# S4 core reset applied asynchronously to the register port
[[fault]]
patch = "tests/faults/s4_async_foreign_reset.patch"
fails = "bench:run/test=reset_cross"

# S5 modulation applied at once
[[fault]]
patch = "tests/faults/s5_immediate_modulation.patch"
fails = "bench:run/test=mixed"

# S6 next-symbol estimates taken across a gap
[[fault]]
patch = "tests/faults/s6_next_estimates_across_gap.patch"
fails = "bench:run/test=stall"

# ---------------------------------------------------------------
# Function mends
# ---------------------------------------------------------------
# Each plants the behaviour of the RTL before the mend of one cause.

# Chips of an abandoned symbol not skipped
[[fault]]
patch = "tests/faults/m1_chips_not_skipped.patch"
fails = "bench:run/test=mixed"

# Neighbours taken across an abandoned symbol
[[fault]]
patch = "tests/faults/m1_follows_across_abandon.patch"
fails = "bench:run/test=mixed"

# No restart after an abandoned frame-start symbol
[[fault]]
patch = "tests/faults/m1_no_restart_after_abandoned_start.patch"
fails = "bench:run/test=mixed"

# MODULATION taken after the slot's first word
[[fault]]
patch = "tests/faults/m2_modulation_at_marker.patch"
fails = "bench:run/test=channel"

# Drops on consecutive clk_fe edges counted once
[[fault]]
patch = "tests/faults/m3_drop_pulse.patch"
fails = "bench:run/test=registers"

# Start state of the code taken when the frame's first stored symbol enters
# the diagonal stage
[[fault]]
patch = "tests/faults/m4_code_at_diagonal.patch"
fails = "bench:run/test=stall"

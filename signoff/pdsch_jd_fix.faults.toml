# ---------------------------------------------------------------
# pdsch_jd_fix.faults.toml  planted faults of the counter fix
# ---------------------------------------------------------------
# Each fault patches the patched copy of jd_regs.sv and is named with the
# bench run that must fail on it.

# Coincident symbol lost on a clearing access
[[fault]]
patch = "tests/faults/fix_coincident_symbol_lost.patch"
fails = "bench:run/test=stall_counters"

# Counters cleared by writes only
[[fault]]
patch = "tests/faults/fix_read_not_clearing.patch"
fails = "bench:run/test=stall_counters"

# Read of DROP_COUNT clears LAG_COUNT
[[fault]]
patch = "tests/faults/fix_wrong_counter_cleared.patch"
fails = "bench:run/test=stall_counters"

# ID of the released block
[[fault]]
patch = "tests/faults/fix_id_unchanged.patch"
fails = "bench:run/test=stall_counters"

# ---------------------------------------------------------------
# Function mends
# ---------------------------------------------------------------
# Each plants the behaviour of the patched RTL before the mend of one
# cause.

# Chips of an abandoned symbol not skipped
[[fault]]
patch = "tests/faults/fix_m1_chips_not_skipped.patch"
fails = "bench:run/test=mixed"

# Neighbours taken across an abandoned symbol
[[fault]]
patch = "tests/faults/fix_m1_follows_across_abandon.patch"
fails = "bench:run/test=mixed"

# No restart after an abandoned frame-start symbol
[[fault]]
patch = "tests/faults/fix_m1_no_restart_after_abandoned_start.patch"
fails = "bench:run/test=mixed"

# MODULATION taken after the slot's first word
[[fault]]
patch = "tests/faults/fix_m2_modulation_at_marker.patch"
fails = "bench:run/test=channel"

# Drops on consecutive clk_fe edges counted once
[[fault]]
patch = "tests/faults/fix_m3_drop_pulse.patch"
fails = "bench:run/test=registers"

# Start state of the code taken when the frame's first stored symbol enters
# the diagonal stage
[[fault]]
patch = "tests/faults/fix_m4_code_at_diagonal.patch"
fails = "bench:run/test=stall_counters"

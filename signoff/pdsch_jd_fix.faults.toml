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

# ============================================================
# btbpf_ss.toml : power and static drop at the slow corner
# ============================================================

# The sign-off configuration measures power at the typical corner. Chip integration also
# needs the workload's power and drop at SS, so this run repeats it there.
include = "signoff/btbpf.toml"

[power]
corner = "SS"

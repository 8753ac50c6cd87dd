# ============================================================
# btbpf_eco_ss.toml : ECO power and static drop at SS
# ============================================================

# The ECO's sign-off measures power at the typical corner, and this run repeats it at SS.
include = "signoff/btbpf_eco.toml"

[power]
corner = "SS"

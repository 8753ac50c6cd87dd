# ============================================================
# btbpf_1g.sdc : core clock period of the 1 GHz grade
# ============================================================

# Read ahead of btbpf.sdc, which takes the period from here. Uncertainty, port budgets and
# the scan port budget stay those of the 900 MHz grade.
set ::btbpf_core_period 1000

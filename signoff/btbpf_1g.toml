# ============================================================
# btbpf_1g.toml : sign-off configuration of the 1 GHz grade
# ============================================================

include = ["signoff/btbpf_1g.limits.toml", "signoff/btbpf_common.toml"]

# The design file gives the core clock at 1.0 ns, so that the bench and the power workload
# run at the grade's period.
design = "design_1g.json"

[files]
synth = "build/1g/synth/btbpf.v"
def   = "build/1g/eco/btbpf.def"
gds   = "build/1g/eco/btbpf.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/btbpf_1g.sdc", "constraints/btbpf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btbpf_1g.sdc", "constraints/btbpf.sdc"]

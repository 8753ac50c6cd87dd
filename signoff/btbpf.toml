# ============================================================
# btbpf.toml : sign-off configuration of block btbpf
# ============================================================

include = ["signoff/btbpf.limits.toml", "signoff/btbpf_common.toml"]

[files]
synth = "build/synth/btbpf.v"
def   = "build/final/btbpf.def"
gds   = "build/final/btbpf.gds"

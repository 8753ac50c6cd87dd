# ============================================================
# btbpf.toml : sign-off configuration of block btbpf
# ============================================================

include = ["signoff/btbpf.limits.toml", "signoff/btbpf_common.toml", "signoff/btbpf_900.toml"]

[files]
synth = "build/synth/btbpf.v"
def   = "build/final/btbpf.def"
gds   = "build/final/btbpf.gds"

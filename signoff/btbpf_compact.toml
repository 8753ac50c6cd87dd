# ============================================================
# btbpf_compact.toml : sign-off of the short-strip derivative
# ============================================================

include = ["signoff/btbpf_compact.limits.toml", "signoff/btbpf_common.toml"]

# The derivative runs at 900 MHz, and its design file names the derivative's flow settings.
design = "design_compact.json"

# The landing ECO's layout, as for the 1 GHz grade; the bridge ECO that followed it up to
# release 1.4 is no longer built.
[files]
synth = "build/compact/synth/btbpf.v"
def   = "build/compact/eco/btbpf.def"
gds   = "build/compact/eco/btbpf.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/btbpf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btbpf.sdc"]

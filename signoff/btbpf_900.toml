# ============================================================
# btbpf_900.toml : design file and modes at 900 MHz
# ============================================================

design = "design.json"

[[mode]]
name = "func"
sdc  = ["constraints/btbpf.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/btbpf.sdc"]

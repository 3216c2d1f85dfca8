include = ["signoff/betanzos.limits.toml", "signoff/betanzos.design.toml"]

include = "signoff/tpp.limits.toml"
design = "design.json"

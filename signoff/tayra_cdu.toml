include = "signoff/tayra_cdu.limits.toml"
design = "design.json"

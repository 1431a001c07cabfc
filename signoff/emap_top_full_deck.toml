include = ["signoff/emap_top.limits.toml", "signoff/emap_top.setup.toml"]
name = "emap_top"

# The top with the kit's whole deck, extra rules included, for a DRC run of its own.

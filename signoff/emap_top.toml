include = ["signoff/emap_top.limits.toml", "signoff/emap_top.setup.toml"]

# DECKS
# The extra rules of the kit deck run on one core and take over an hour on this die, as a release leaves them out.
# signoff/emap_top_full_deck.toml runs them on the same layout.
[decks]
extra_rules = false

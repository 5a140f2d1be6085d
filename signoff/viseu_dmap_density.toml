include = ["signoff/viseu_dmap_140.toml"]

# DECKS
# The kit's density rules on the delivered GDS, which both grades share, run with --only drc.
[decks]
density = true

include = ["signoff/viseu_dmap.toml"]

# DECKS
# The kit's density rules on the delivered GDS, run with --only drc.
[decks]
density = true

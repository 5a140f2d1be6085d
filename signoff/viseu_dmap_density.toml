include = ["signoff/viseu_dmap_eco.toml"]

# DECKS
# The kit's density rules on the delivered GDS, which is the ECO's, run with --only drc.
[decks]
density = true

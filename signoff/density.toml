include = "signoff/uvite_ctc.toml"

[decks]
density = true

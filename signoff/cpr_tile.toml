include = "signoff/cpr_tile.limits.toml"
design = "designs/cpr_tile.json"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

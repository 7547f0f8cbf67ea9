include = [
    "signoff/brodick_cfr_1250.limits.toml",
    "signoff/brodick_cfr.power.toml",
    "signoff/brodick_cfr.faults.toml",
    "signoff/brodick_cfr.faultsim.toml",
    "signoff/brodick_cfr.macros.toml",
    "signoff/brodick_cfr.common.toml",
    "signoff/brodick_cfr.views.toml",
]
design = "designs/brodick_cfr_1250.json"

[files]
synth = "build/flow/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Speed grade, read by the constraints of every mode
[vars]
grade = "1250"

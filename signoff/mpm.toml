include = ["signoff/mpm.limits.toml", "flow/mpm/bumps.toml", "signoff/mpm_block.toml"]
design = "designs/mpm.json"

[files]
synth = "build/synth/mpm/mpm.v"
def = "build/mpm/results/asap7/mpm/base/6_final.def"
gds = "build/mpm/results/asap7/mpm/base/6_final.gds"

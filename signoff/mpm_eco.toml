# Release 1.2's top: release 1.1's routed top with the status register added by the ECO stage.
include = ["signoff/mpm.limits.toml", "flow/mpm/bumps.toml", "signoff/mpm_block.toml"]
design = "designs/mpm_eco.json"

[files]
synth = "build/synth/mpm_eco/mpm.v"
def = "build/mpm_eco/results/asap7/mpm/base/6_final.def"
gds = "build/mpm_eco/results/asap7/mpm/base/6_final.gds"

# THE ECO
# The start is release 1.1's routed top as make rebuilds it.
[frozen]
start = "build/mpm/results/asap7/mpm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# Release 1.1's margins less 2 ps (sign-off run top_whole21: setup +18.9 ps at SS, hold +5.4 ps at FF)
[[goal]]
figure = "setup_slack_ns"
min = 0.0169

[[goal]]
figure = "hold_slack_ns"
min = 0.0034

# Europa-TAG at 1.0 GHz, low-power variant: the 1.0 GHz grade's limits, and a ceiling on the
# power of the sustained workload at the typical corner.
include = "signoff/europa_tag_1g.limits.toml"

# 25% below the 1.0 GHz grade's 111.47 mW. The figure includes the 3.34 mW that [power] adds to
# each macro, 53.44 mW in all, so the design's own part must fall from 58.03 to 30.2 mW or less.
[[goal]]
figure = "power_mw"
max = 83.6

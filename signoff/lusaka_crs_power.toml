# ===================================================================
# lusaka_crs_power.toml - M9 feed points of the power grid
# ===================================================================

# Written by flow/pdn.tcl as build/flow/power_sources.toml and copied
# here; the check rebuilt compares the two.

[power.sources]
VDD = [
    ["M9", 20.910, 30.840],
    ["M9", 20.910, 80.840],
    ["M9", 20.910, 130.840],
    ["M9", 20.910, 180.840],
    ["M9", 70.910, 30.840],
    ["M9", 70.910, 80.840],
    ["M9", 70.910, 130.840],
    ["M9", 70.910, 180.840],
    ["M9", 120.910, 30.840],
    ["M9", 120.910, 80.840],
    ["M9", 120.910, 130.840],
    ["M9", 120.910, 180.840],
    ["M9", 170.910, 30.840],
    ["M9", 170.910, 80.840],
    ["M9", 170.910, 130.840],
    ["M9", 170.910, 180.840],
    ["M9", 220.910, 30.840],
    ["M9", 220.910, 80.840],
    ["M9", 220.910, 130.840],
    ["M9", 220.910, 180.840],
    ["M9", 270.910, 30.840],
    ["M9", 270.910, 80.840],
    ["M9", 270.910, 130.840],
    ["M9", 270.910, 180.840],
    ["M9", 320.910, 30.840],
    ["M9", 320.910, 80.840],
    ["M9", 320.910, 130.840],
    ["M9", 320.910, 180.840],
]
VSS = [
    ["M9", 8.410, 30.840],
    ["M9", 8.410, 80.840],
    ["M9", 8.410, 130.840],
    ["M9", 8.410, 180.840],
    ["M9", 58.410, 30.840],
    ["M9", 58.410, 80.840],
    ["M9", 58.410, 130.840],
    ["M9", 58.410, 180.840],
    ["M9", 108.410, 30.840],
    ["M9", 108.410, 80.840],
    ["M9", 108.410, 130.840],
    ["M9", 108.410, 180.840],
    ["M9", 158.410, 30.840],
    ["M9", 158.410, 80.840],
    ["M9", 158.410, 130.840],
    ["M9", 158.410, 180.840],
    ["M9", 208.410, 30.840],
    ["M9", 208.410, 80.840],
    ["M9", 208.410, 130.840],
    ["M9", 208.410, 180.840],
    ["M9", 258.410, 30.840],
    ["M9", 258.410, 80.840],
    ["M9", 258.410, 130.840],
    ["M9", 258.410, 180.840],
    ["M9", 308.410, 30.840],
    ["M9", 308.410, 80.840],
    ["M9", 308.410, 130.840],
    ["M9", 308.410, 180.840],
]

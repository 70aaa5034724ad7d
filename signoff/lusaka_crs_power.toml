# ===================================================================
# lusaka_crs_power.toml - M9 feed points of the power grid
# ===================================================================

# Written by flow/pdn.tcl as build/flow/power_sources.toml and copied
# here; the check rebuilt compares the two.

[power.sources]
VDD = [
    ["M9", 11.535, 30.840],
    ["M9", 11.535, 80.840],
    ["M9", 11.535, 130.840],
    ["M9", 11.535, 180.840],
    ["M9", 61.535, 30.840],
    ["M9", 61.535, 80.840],
    ["M9", 61.535, 130.840],
    ["M9", 61.535, 180.840],
    ["M9", 111.535, 30.840],
    ["M9", 111.535, 80.840],
    ["M9", 111.535, 130.840],
    ["M9", 111.535, 180.840],
    ["M9", 161.535, 30.840],
    ["M9", 161.535, 80.840],
    ["M9", 161.535, 130.840],
    ["M9", 161.535, 180.840],
    ["M9", 211.535, 30.840],
    ["M9", 211.535, 80.840],
    ["M9", 211.535, 130.840],
    ["M9", 211.535, 180.840],
    ["M9", 261.535, 30.840],
    ["M9", 261.535, 80.840],
    ["M9", 261.535, 130.840],
    ["M9", 261.535, 180.840],
    ["M9", 311.535, 30.840],
    ["M9", 311.535, 80.840],
    ["M9", 311.535, 130.840],
    ["M9", 311.535, 180.840],
]
VSS = [
    ["M9", 5.285, 30.840],
    ["M9", 5.285, 80.840],
    ["M9", 5.285, 130.840],
    ["M9", 5.285, 180.840],
    ["M9", 55.285, 30.840],
    ["M9", 55.285, 80.840],
    ["M9", 55.285, 130.840],
    ["M9", 55.285, 180.840],
    ["M9", 105.285, 30.840],
    ["M9", 105.285, 80.840],
    ["M9", 105.285, 130.840],
    ["M9", 105.285, 180.840],
    ["M9", 155.285, 30.840],
    ["M9", 155.285, 80.840],
    ["M9", 155.285, 130.840],
    ["M9", 155.285, 180.840],
    ["M9", 205.285, 30.840],
    ["M9", 205.285, 80.840],
    ["M9", 205.285, 130.840],
    ["M9", 205.285, 180.840],
    ["M9", 255.285, 30.840],
    ["M9", 255.285, 80.840],
    ["M9", 255.285, 130.840],
    ["M9", 255.285, 180.840],
    ["M9", 305.285, 30.840],
    ["M9", 305.285, 80.840],
    ["M9", 305.285, 130.840],
    ["M9", 305.285, 180.840],
]

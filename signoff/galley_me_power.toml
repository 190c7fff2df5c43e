# feed points of the supply, one on every M9 strap under each bump pad.
# Written by scripts/power_sources.tcl from the power grid; do not edit.
[power]
sources.VDD = [
    ["M9", 29.160, 25.000],
    ["M9", 21.960, 25.000],
    ["M9", 29.160, 75.000],
    ["M9", 21.960, 75.000],
    ["M9", 29.160, 125.000],
    ["M9", 21.960, 125.000],
    ["M9", 29.160, 175.000],
    ["M9", 21.960, 175.000],
    ["M9", 79.560, 25.000],
    ["M9", 72.360, 25.000],
    ["M9", 79.560, 75.000],
    ["M9", 72.360, 75.000],
    ["M9", 79.560, 125.000],
    ["M9", 72.360, 125.000],
    ["M9", 79.560, 175.000],
    ["M9", 72.360, 175.000],
    ["M9", 129.960, 25.000],
    ["M9", 122.760, 25.000],
    ["M9", 129.960, 75.000],
    ["M9", 122.760, 75.000],
    ["M9", 129.960, 125.000],
    ["M9", 122.760, 125.000],
    ["M9", 129.960, 175.000],
    ["M9", 122.760, 175.000],
    ["M9", 180.360, 25.000],
    ["M9", 173.160, 25.000],
    ["M9", 180.360, 75.000],
    ["M9", 173.160, 75.000],
    ["M9", 180.360, 125.000],
    ["M9", 173.160, 125.000],
    ["M9", 180.360, 175.000],
    ["M9", 173.160, 175.000],
    ["M9", 230.760, 25.000],
    ["M9", 223.560, 25.000],
    ["M9", 230.760, 75.000],
    ["M9", 223.560, 75.000],
    ["M9", 230.760, 125.000],
    ["M9", 223.560, 125.000],
    ["M9", 230.760, 175.000],
    ["M9", 223.560, 175.000],
    ["M9", 281.160, 25.000],
    ["M9", 273.960, 25.000],
    ["M9", 281.160, 75.000],
    ["M9", 273.960, 75.000],
    ["M9", 281.160, 125.000],
    ["M9", 273.960, 125.000],
    ["M9", 281.160, 175.000],
    ["M9", 273.960, 175.000],
    ["M9", 331.560, 25.000],
    ["M9", 324.360, 25.000],
    ["M9", 317.160, 25.000],
    ["M9", 331.560, 75.000],
    ["M9", 324.360, 75.000],
    ["M9", 317.160, 75.000],
    ["M9", 331.560, 125.000],
    ["M9", 324.360, 125.000],
    ["M9", 317.160, 125.000],
    ["M9", 331.560, 175.000],
    ["M9", 324.360, 175.000],
    ["M9", 317.160, 175.000],
]
sources.VSS = [
    ["M9", 54.360, 50.000],
    ["M9", 47.160, 50.000],
    ["M9", 54.360, 100.000],
    ["M9", 47.160, 100.000],
    ["M9", 54.360, 150.000],
    ["M9", 47.160, 150.000],
    ["M9", 54.360, 200.000],
    ["M9", 47.160, 200.000],
    ["M9", 104.760, 50.000],
    ["M9", 97.560, 50.000],
    ["M9", 104.760, 100.000],
    ["M9", 97.560, 100.000],
    ["M9", 104.760, 150.000],
    ["M9", 97.560, 150.000],
    ["M9", 104.760, 200.000],
    ["M9", 97.560, 200.000],
    ["M9", 155.160, 50.000],
    ["M9", 147.960, 50.000],
    ["M9", 155.160, 100.000],
    ["M9", 147.960, 100.000],
    ["M9", 155.160, 150.000],
    ["M9", 147.960, 150.000],
    ["M9", 155.160, 200.000],
    ["M9", 147.960, 200.000],
    ["M9", 205.560, 50.000],
    ["M9", 198.360, 50.000],
    ["M9", 205.560, 100.000],
    ["M9", 198.360, 100.000],
    ["M9", 205.560, 150.000],
    ["M9", 198.360, 150.000],
    ["M9", 205.560, 200.000],
    ["M9", 198.360, 200.000],
    ["M9", 255.960, 50.000],
    ["M9", 248.760, 50.000],
    ["M9", 255.960, 100.000],
    ["M9", 248.760, 100.000],
    ["M9", 255.960, 150.000],
    ["M9", 248.760, 150.000],
    ["M9", 255.960, 200.000],
    ["M9", 248.760, 200.000],
    ["M9", 306.360, 50.000],
    ["M9", 299.160, 50.000],
    ["M9", 306.360, 100.000],
    ["M9", 299.160, 100.000],
    ["M9", 306.360, 150.000],
    ["M9", 299.160, 150.000],
    ["M9", 306.360, 200.000],
    ["M9", 299.160, 200.000],
    ["M9", 349.560, 50.000],
    ["M9", 342.360, 50.000],
    ["M9", 349.560, 100.000],
    ["M9", 342.360, 100.000],
    ["M9", 349.560, 150.000],
    ["M9", 342.360, 150.000],
    ["M9", 349.560, 200.000],
    ["M9", 342.360, 200.000],
]

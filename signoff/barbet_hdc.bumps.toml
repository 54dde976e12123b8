# Bump feed points

# Written by signoff/bump_sources.tcl from 4_pdn.def.
[power.sources]
VDD = [
    ["M9", 25.600, 17.000],
    ["M9", 25.600, 21.000],
    ["M9", 25.600, 25.000],
    ["M9", 25.600, 29.000],
    ["M9", 25.600, 33.000],
    ["M9", 76.800, 17.000],
    ["M9", 76.800, 21.000],
    ["M9", 76.800, 25.000],
    ["M9", 76.800, 29.000],
    ["M9", 76.800, 33.000],
    ["M9", 128.000, 17.000],
    ["M9", 128.000, 21.000],
    ["M9", 128.000, 25.000],
    ["M9", 128.000, 29.000],
    ["M9", 128.000, 33.000],
    ["M9", 179.200, 17.000],
    ["M9", 179.200, 21.000],
    ["M9", 179.200, 25.000],
    ["M9", 179.200, 29.000],
    ["M9", 179.200, 33.000],
    ["M9", 230.400, 17.000],
    ["M9", 230.400, 21.000],
    ["M9", 230.400, 25.000],
    ["M9", 230.400, 29.000],
    ["M9", 230.400, 33.000],
    ["M9", 217.600, 17.000],
    ["M9", 217.600, 21.000],
    ["M9", 217.600, 25.000],
    ["M9", 217.600, 29.000],
    ["M9", 217.600, 33.000],
    ["M9", 281.600, 17.000],
    ["M9", 281.600, 21.000],
    ["M9", 281.600, 25.000],
    ["M9", 281.600, 29.000],
    ["M9", 281.600, 33.000],
    ["M9", 268.800, 17.000],
    ["M9", 268.800, 21.000],
    ["M9", 268.800, 25.000],
    ["M9", 268.800, 29.000],
    ["M9", 268.800, 33.000],
    ["M9", 25.600, 67.000],
    ["M9", 25.600, 71.000],
    ["M9", 25.600, 75.000],
    ["M9", 25.600, 79.000],
    ["M9", 25.600, 83.000],
    ["M9", 76.800, 67.000],
    ["M9", 76.800, 71.000],
    ["M9", 76.800, 75.000],
    ["M9", 76.800, 79.000],
    ["M9", 76.800, 83.000],
    ["M9", 128.000, 67.000],
    ["M9", 128.000, 71.000],
    ["M9", 128.000, 75.000],
    ["M9", 128.000, 79.000],
    ["M9", 128.000, 83.000],
    ["M9", 179.200, 67.000],
    ["M9", 179.200, 71.000],
    ["M9", 179.200, 75.000],
    ["M9", 179.200, 79.000],
    ["M9", 179.200, 83.000],
    ["M9", 230.400, 67.000],
    ["M9", 230.400, 71.000],
    ["M9", 230.400, 75.000],
    ["M9", 230.400, 79.000],
    ["M9", 230.400, 83.000],
    ["M9", 217.600, 67.000],
    ["M9", 217.600, 71.000],
    ["M9", 217.600, 75.000],
    ["M9", 217.600, 79.000],
    ["M9", 217.600, 83.000],
    ["M9", 281.600, 67.000],
    ["M9", 281.600, 71.000],
    ["M9", 281.600, 75.000],
    ["M9", 281.600, 79.000],
    ["M9", 281.600, 83.000],
    ["M9", 268.800, 67.000],
    ["M9", 268.800, 71.000],
    ["M9", 268.800, 75.000],
    ["M9", 268.800, 79.000],
    ["M9", 268.800, 83.000],
    ["M9", 25.600, 117.000],
    ["M9", 25.600, 121.000],
    ["M9", 25.600, 125.000],
    ["M9", 25.600, 129.000],
    ["M9", 25.600, 133.000],
    ["M9", 76.800, 117.000],
    ["M9", 76.800, 121.000],
    ["M9", 76.800, 125.000],
    ["M9", 76.800, 129.000],
    ["M9", 76.800, 133.000],
    ["M9", 128.000, 117.000],
    ["M9", 128.000, 121.000],
    ["M9", 128.000, 125.000],
    ["M9", 128.000, 129.000],
    ["M9", 128.000, 133.000],
    ["M9", 179.200, 117.000],
    ["M9", 179.200, 121.000],
    ["M9", 179.200, 125.000],
    ["M9", 179.200, 129.000],
    ["M9", 179.200, 133.000],
    ["M9", 230.400, 117.000],
    ["M9", 230.400, 121.000],
    ["M9", 230.400, 125.000],
    ["M9", 230.400, 129.000],
    ["M9", 230.400, 133.000],
    ["M9", 217.600, 117.000],
    ["M9", 217.600, 121.000],
    ["M9", 217.600, 125.000],
    ["M9", 217.600, 129.000],
    ["M9", 217.600, 133.000],
    ["M9", 281.600, 117.000],
    ["M9", 281.600, 121.000],
    ["M9", 281.600, 125.000],
    ["M9", 281.600, 129.000],
    ["M9", 281.600, 133.000],
    ["M9", 268.800, 117.000],
    ["M9", 268.800, 121.000],
    ["M9", 268.800, 125.000],
    ["M9", 268.800, 129.000],
    ["M9", 268.800, 133.000],
    ["M9", 25.600, 167.000],
    ["M9", 25.600, 171.000],
    ["M9", 25.600, 175.000],
    ["M9", 25.600, 179.000],
    ["M9", 25.600, 183.000],
    ["M9", 76.800, 167.000],
    ["M9", 76.800, 171.000],
    ["M9", 76.800, 175.000],
    ["M9", 76.800, 179.000],
    ["M9", 76.800, 183.000],
    ["M9", 128.000, 167.000],
    ["M9", 128.000, 171.000],
    ["M9", 128.000, 175.000],
    ["M9", 128.000, 179.000],
    ["M9", 128.000, 183.000],
    ["M9", 179.200, 167.000],
    ["M9", 179.200, 171.000],
    ["M9", 179.200, 175.000],
    ["M9", 179.200, 179.000],
    ["M9", 179.200, 183.000],
    ["M9", 230.400, 167.000],
    ["M9", 230.400, 171.000],
    ["M9", 230.400, 175.000],
    ["M9", 230.400, 179.000],
    ["M9", 230.400, 183.000],
    ["M9", 217.600, 167.000],
    ["M9", 217.600, 171.000],
    ["M9", 217.600, 175.000],
    ["M9", 217.600, 179.000],
    ["M9", 217.600, 183.000],
    ["M9", 281.600, 167.000],
    ["M9", 281.600, 171.000],
    ["M9", 281.600, 175.000],
    ["M9", 281.600, 179.000],
    ["M9", 281.600, 183.000],
    ["M9", 268.800, 167.000],
    ["M9", 268.800, 171.000],
    ["M9", 268.800, 175.000],
    ["M9", 268.800, 179.000],
    ["M9", 268.800, 183.000],
]
VSS = [
    ["M9", 57.600, 42.000],
    ["M9", 57.600, 46.000],
    ["M9", 57.600, 50.000],
    ["M9", 57.600, 54.000],
    ["M9", 57.600, 58.000],
    ["M9", 44.800, 42.000],
    ["M9", 44.800, 46.000],
    ["M9", 44.800, 50.000],
    ["M9", 44.800, 54.000],
    ["M9", 44.800, 58.000],
    ["M9", 96.000, 42.000],
    ["M9", 96.000, 46.000],
    ["M9", 96.000, 50.000],
    ["M9", 96.000, 54.000],
    ["M9", 96.000, 58.000],
    ["M9", 147.200, 42.000],
    ["M9", 147.200, 46.000],
    ["M9", 147.200, 50.000],
    ["M9", 147.200, 54.000],
    ["M9", 147.200, 58.000],
    ["M9", 198.400, 42.000],
    ["M9", 198.400, 46.000],
    ["M9", 198.400, 50.000],
    ["M9", 198.400, 54.000],
    ["M9", 198.400, 58.000],
    ["M9", 249.600, 42.000],
    ["M9", 249.600, 46.000],
    ["M9", 249.600, 50.000],
    ["M9", 249.600, 54.000],
    ["M9", 249.600, 58.000],
    ["M9", 57.600, 92.000],
    ["M9", 57.600, 96.000],
    ["M9", 57.600, 100.000],
    ["M9", 57.600, 104.000],
    ["M9", 57.600, 108.000],
    ["M9", 44.800, 92.000],
    ["M9", 44.800, 96.000],
    ["M9", 44.800, 100.000],
    ["M9", 44.800, 104.000],
    ["M9", 44.800, 108.000],
    ["M9", 96.000, 92.000],
    ["M9", 96.000, 96.000],
    ["M9", 96.000, 100.000],
    ["M9", 96.000, 104.000],
    ["M9", 96.000, 108.000],
    ["M9", 147.200, 92.000],
    ["M9", 147.200, 96.000],
    ["M9", 147.200, 100.000],
    ["M9", 147.200, 104.000],
    ["M9", 147.200, 108.000],
    ["M9", 198.400, 92.000],
    ["M9", 198.400, 96.000],
    ["M9", 198.400, 100.000],
    ["M9", 198.400, 104.000],
    ["M9", 198.400, 108.000],
    ["M9", 249.600, 92.000],
    ["M9", 249.600, 96.000],
    ["M9", 249.600, 100.000],
    ["M9", 249.600, 104.000],
    ["M9", 249.600, 108.000],
    ["M9", 57.600, 142.000],
    ["M9", 57.600, 146.000],
    ["M9", 57.600, 150.000],
    ["M9", 57.600, 154.000],
    ["M9", 57.600, 158.000],
    ["M9", 44.800, 142.000],
    ["M9", 44.800, 146.000],
    ["M9", 44.800, 150.000],
    ["M9", 44.800, 154.000],
    ["M9", 44.800, 158.000],
    ["M9", 96.000, 142.000],
    ["M9", 96.000, 146.000],
    ["M9", 96.000, 150.000],
    ["M9", 96.000, 154.000],
    ["M9", 96.000, 158.000],
    ["M9", 147.200, 142.000],
    ["M9", 147.200, 146.000],
    ["M9", 147.200, 150.000],
    ["M9", 147.200, 154.000],
    ["M9", 147.200, 158.000],
    ["M9", 198.400, 142.000],
    ["M9", 198.400, 146.000],
    ["M9", 198.400, 150.000],
    ["M9", 198.400, 154.000],
    ["M9", 198.400, 158.000],
    ["M9", 249.600, 142.000],
    ["M9", 249.600, 146.000],
    ["M9", 249.600, 150.000],
    ["M9", 249.600, 154.000],
    ["M9", 249.600, 158.000],
    ["M9", 57.600, 192.000],
    ["M9", 57.600, 196.000],
    ["M9", 57.600, 200.000],
    ["M9", 57.600, 204.000],
    ["M9", 57.600, 208.000],
    ["M9", 44.800, 192.000],
    ["M9", 44.800, 196.000],
    ["M9", 44.800, 200.000],
    ["M9", 44.800, 204.000],
    ["M9", 44.800, 208.000],
    ["M9", 96.000, 192.000],
    ["M9", 96.000, 196.000],
    ["M9", 96.000, 200.000],
    ["M9", 96.000, 204.000],
    ["M9", 96.000, 208.000],
    ["M9", 147.200, 192.000],
    ["M9", 147.200, 196.000],
    ["M9", 147.200, 200.000],
    ["M9", 147.200, 204.000],
    ["M9", 147.200, 208.000],
    ["M9", 198.400, 192.000],
    ["M9", 198.400, 196.000],
    ["M9", 198.400, 200.000],
    ["M9", 198.400, 204.000],
    ["M9", 198.400, 208.000],
    ["M9", 249.600, 192.000],
    ["M9", 249.600, 196.000],
    ["M9", 249.600, 200.000],
    ["M9", 249.600, 204.000],
    ["M9", 249.600, 208.000],
]

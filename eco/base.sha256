# Release 1.2 (18d7455), its release build: final DEF, and GDS with its time stamps cleared
def ef84e46742812d035c9f4f80a8f7e30d5ddad18cc18982fc33a7f315984d3c91
gds 096ce465636c8334c64b97a94033e889513edd39104fcc901608f66eef144f5c
